{
  "top": "gmtt_slice",
  "files": [
    "rtl/common/gmtt_pkg.sv",
    "rtl/common/gmtt_parity4.sv",
    "rtl/common/gmtt_sync.sv",
    "rtl/common/gmtt_reset_sync.sv",
    "rtl/common/gmtt_clock_gate.sv",
    "rtl/common/gmtt_clock_mux.sv",
    "rtl/common/gmtt_sram_256x64.sv",
    "rtl/common/gmtt_sram_256x128.sv",
    "rtl/common/gmtt_sram_64x256.sv",
    "rtl/slice/gmtt_slice_pkg.sv",
    "rtl/slice/gmtt_slice_ingress.sv",
    "rtl/slice/gmtt_slice_ctx.sv",
    "rtl/slice/gmtt_slice_desc.sv",
    "rtl/slice/gmtt_slice_divide.sv",
    "rtl/slice/gmtt_slice_split.sv",
    "rtl/slice/gmtt_slice_xlate.sv",
    "rtl/slice/gmtt_slice_miss.sv",
    "rtl/slice/gmtt_slice_egress.sv",
    "rtl/slice/gmtt_slice_inval.sv",
    "rtl/slice/gmtt_slice_mbist.sv",
    "rtl/slice/gmtt_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gmtt_tb",
    "files": [
      "rtl/common/gmtt_pkg.sv",
      "rtl/common/gmtt_parity4.sv",
      "rtl/common/gmtt_sync.sv",
      "rtl/common/gmtt_reset_sync.sv",
      "rtl/common/gmtt_clock_gate.sv",
      "rtl/common/gmtt_clock_mux.sv",
      "rtl/common/gmtt_sram_256x64.sv",
      "rtl/common/gmtt_sram_256x128.sv",
      "rtl/common/gmtt_sram_64x256.sv",
      "rtl/slice/gmtt_slice_pkg.sv",
      "rtl/slice/gmtt_slice_ingress.sv",
      "rtl/slice/gmtt_slice_ctx.sv",
      "rtl/slice/gmtt_slice_desc.sv",
      "rtl/slice/gmtt_slice_divide.sv",
      "rtl/slice/gmtt_slice_split.sv",
      "rtl/slice/gmtt_slice_xlate.sv",
      "rtl/slice/gmtt_slice_miss.sv",
      "rtl/slice/gmtt_slice_egress.sv",
      "rtl/slice/gmtt_slice_inval.sv",
      "rtl/slice/gmtt_slice_mbist.sv",
      "rtl/slice/gmtt_slice.sv",
      "rtl/top/gmtt_fetch_arbiter.sv",
      "rtl/top/gmtt_fetch_divide.sv",
      "rtl/top/gmtt_fetch_queue.sv",
      "rtl/top/gmtt_fetch_request.sv",
      "rtl/top/gmtt_fetch_response.sv",
      "rtl/top/gmtt_fetch_slot.sv",
      "rtl/top/gmtt_fetch.sv",
      "rtl/top/gmtt_xbar.sv",
      "rtl/top/gmtt_inval.sv",
      "rtl/top/gmtt_ring_node.sv",
      "rtl/top/gmtt_ring.sv",
      "rtl/top/gmtt_test.sv",
      "rtl/top/gmtt_top.sv",
      "tb/gmtt_tb_fault_pkg.sv",
      "tb/gmtt_ref_pkg.sv",
      "tb/gmtt_tb_clock_pkg.sv",
      "tb/gmtt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses",
      "+test=strided",
      "+test=inval",
      "+test=faults",
      "+test=parity",
      "+test=ring",
      "+test=mbist",
      "+test=reset",
      "+test=random",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/gmtt_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x64"
    },
    {
      "name": "fakeram_256x128"
    },
    {
      "name": "fakeram7_64x256"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gmtt_slice/setup.tcl",
    "sdc": [
      "constraints/gmtt_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_max_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
