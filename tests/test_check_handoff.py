#!/usr/bin/env python3
"""The hand-off check passes a small good set of views and fails each broken copy of it."""
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_handoff.py")
CASES = os.path.join(ROOT, "tests", "cases", "check_handoff_faults.json")
WORK = os.path.join(ROOT, "build", "handoff", "test_cases")
VOLTAGES = {"SS": 0.63, "TT": 0.7, "FF": 0.77}

NETLIST = """module gmtt_top (core_clk,
    test_mode,
    phase_out,
    req_valid,
    spare_in,
    rsp_valid,
    req_data);
 input core_clk;
 input test_mode;
 output phase_out;
 input req_valid;
 input spare_in;
 output rsp_valid;
 input [1:0] req_data;

 gmtt_slice u_slice0 (.clk(core_clk),
    .req_valid(req_valid),
    .rsp_valid(rsp_valid));
endmodule
"""

LEF_PIN = """  PIN {name}
    DIRECTION {direction} ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 {y} 0.024 {top} ;
    END
  END {name}
"""

LIBERTY_HEAD = """library (gmtt_top_{corner}) {{
  time_unit : "1ps";
  nom_voltage : {voltage};
  cell ("gmtt_top") {{
    pin("core_clk") {{
      direction : input;
      clock : true;
    }}
    pin("test_mode") {{
      direction : input;
    }}
    pin("spare_in") {{
      direction : input;
    }}
    pin("phase_out") {{
      direction : output;
    }}
    pin("req_valid") {{
      direction : input;
      timing() {{
        related_pin : "core_clk";
        timing_type : setup_rising;
      }}
    }}
    pin("rsp_valid") {{
      direction : output;
      timing() {{
        related_pin : "core_clk";
        timing_type : rising_edge;
      }}
    }}
    bus("req_data") {{
      pin("req_data[1]") {{
        direction : input;
        timing() {{
          related_pin : "core_clk";
          timing_type : setup_rising;
        }}
      }}
      pin("req_data[0]") {{
        direction : input;
        timing() {{
          related_pin : "core_clk";
          timing_type : setup_rising;
        }}
      }}
    }}
  }}
}}
"""

SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "gmtt_top"
*T_UNIT 1 NS

*D_NET req_valid 0.0021
*CONN
*P req_valid I
*END
"""

SDC = {
    "func": "create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]\n"
            "set_case_analysis 0 [get_ports {test_mode}]\n",
    "shift": "create_clock -name scan_clk -period 2500.0000 [get_ports {core_clk}]\n"
             "set_case_analysis 1 [get_ports {test_mode}]\n",
}

ALLOW = """[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "a spare input"
"""


def gds(structures):
    def record(kind, payload=b""):
        return (4 + len(payload)).to_bytes(2, "big") + kind + payload

    data = record(b"\x00\x02", (600).to_bytes(2, "big"))
    for name in structures:
        encoded = name.encode() + (b"\0" if len(name) % 2 else b"")
        data += record(b"\x05\x02", bytes(24)) + record(b"\x06\x06", encoded) + record(b"\x07\x00")
    return data + record(b"\x04\x00")


def good_set():
    pins = [("core_clk", "INPUT"), ("test_mode", "INPUT"), ("phase_out", "OUTPUT"), ("req_valid", "INPUT"), ("spare_in", "INPUT"),
            ("rsp_valid", "OUTPUT"), ("req_data[1]", "INPUT"), ("req_data[0]", "INPUT")]
    lef = "MACRO gmtt_top\n  CLASS BLOCK ;\n  SIZE 20.0 BY 10.0 ;\n"
    for index, (name, direction) in enumerate(pins):
        lef += LEF_PIN.format(name=name, direction=direction, y=index, top=index + 0.1)
    lef += "  PIN VDD\n    USE POWER ;\n  END VDD\n  PIN VSS\n    USE GROUND ;\n  END VSS\nEND gmtt_top\n"
    views = {"gmtt_top.v": NETLIST, "gmtt_top.lef": lef, "gmtt_top.gds": gds(["gmtt_slice", "gmtt_top"]), "allow.toml": ALLOW}
    for corner, voltage in VOLTAGES.items():
        views[f"gmtt_top_{corner}.lib"] = LIBERTY_HEAD.format(corner=corner, voltage=voltage)
        views[f"gmtt_top_{corner}.spef"] = SPEF
    for mode, text in SDC.items():
        views[f"gmtt_top_{mode}.sdc"] = text
    return views


def write_case(folder, case):
    views = good_set()
    name = case.get("file")
    if "structures" in case:
        views[name] = gds(case["structures"])
    if "old" in case:
        if case["old"] not in views[name]:
            raise ValueError(f"{case['name']}: '{case['old']}' is not in {name}")
        views[name] = views[name].replace(case["old"], case["new"], 1)
    if case.get("empty"):
        views[name] = ""
    os.makedirs(folder, exist_ok=True)
    for view, content in views.items():
        if case.get("missing") and view == name:
            continue
        with open(os.path.join(folder, view), "wb" if isinstance(content, bytes) else "w") as stream:
            stream.write(content)


def main():
    with open(CASES) as stream:
        cases = json.load(stream)
    shutil.rmtree(WORK, ignore_errors=True)
    passed = failed = 0
    for index, case in enumerate(cases):
        folder = os.path.join(WORK, f"case{index:02d}")
        try:
            write_case(folder, case)
        except ValueError as error:
            print(f"FAIL {error}")
            failed += 1
            continue
        command = [sys.executable, SCRIPT, folder, "--design", "gmtt_top", "--block", "gmtt_slice", "--spef",
                   "--allow", os.path.join(folder, "allow.toml"), "--view-mode", "func",
                   "--mode", "func=core_clk", "--mode", "shift=scan_clk"]
        for port in case.get("held", ["phase_out"]):
            command += ["--held", port]
        result = subprocess.run(command, capture_output=True, text=True)
        lines = result.stdout.splitlines()
        last = lines[-1] if lines else ""
        verdict_ok = last.startswith("HANDOFF PASS" if case["expect"] == 0 else "HANDOFF FAIL")
        if result.returncode == case["expect"] and verdict_ok and case["text"] in result.stdout:
            print(f"pass {case['name']}: exit {result.returncode}, {last}")
            passed += 1
        else:
            print(f"FAIL {case['name']}: exit {result.returncode} (expected {case['expect']}), no '{case['text']}' in the output; "
                  f"last line: {last}")
            print(result.stdout + result.stderr)
            failed += 1
    print(f"{passed} passed, {failed} failed")
    print(f"TEST HANDOFF {'PASS' if not failed else 'FAIL'}: {passed} of {len(cases)} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
