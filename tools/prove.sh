#!/bin/bash
# Equivalence of a layout netlist with the RTL, scan held off
#
# tools/prove.sh TOP FILE_LIST NETLIST STAGES WORK_DIR "CLOCKS" "SCAN_OUTPUTS" SCAN_ENABLE
set -euo pipefail
top=$1
file_list=$2
netlist=$3
stages=$4
work=$5
clocks=$6
scan_outputs=$7
scan_enable=$8
threads=${THREADS:-4}
root=$(pwd)

# The checker refuses links and inputs in its own folder, so it runs in the real folder with its inputs below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "prove: $top, netlist $netlist, in $work"

# Collect the SS Liberty of every flavor and the SRAMs
libs=$(tclsh <<TCL
set ::env(FLOW_HOME) {$FLOW_HOME}
source $root/flow/common/kit.tcl
puts [join [concat [kit_libs SS] \$sram_libs] " "]
TCL
)
lib_args=""
lib_yaml=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
  lib_yaml="$lib_yaml, '$lib'"
done
lib_yaml="[${lib_yaml#, }]"

# Write the reference without the scan outputs
remove_args=""
for port in $scan_outputs; do
  remove_args="$remove_args --remove-port $port"
done
files=$(grep -v '^#' "$file_list" | sed "s|^|$root/|" | tr '\n' ' ')
gatesyn ref --top "$top" $lib_args --threads "$threads" $remove_args -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }
echo "prove: reference written"

# Copy the netlist with the scan outputs turned into wires
python3 "$root/tools/hooks/drop_ports.py" "$netlist" "$work/in/net.v" $scan_outputs
cp -r "$stages" "$work/in/stages"

# Job: every clock, scan enable held at 0
clock_yaml=$(printf "'%s', " $clocks)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $lib_yaml
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_yaml%, }]
constants: {$scan_enable: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 3000
threads: $threads
YAML
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
  0) echo "prove: $top equivalent" ;;
  1) echo "prove: $top NOT equivalent"; exit 1 ;;
  *) echo "prove: $top undecided or refused (exit $status)"; exit 1 ;;
esac
