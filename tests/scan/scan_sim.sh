#!/bin/bash
cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/results/ihp-sg13g2/durazno_chip/base/6_final.v}
out=${2:-build/scan_sim/final}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$pdk/sg13g2_stdcell/verilog
sram=$pdk/sg13g2_sram/verilog
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $pdk/sg13g2_io/verilog/sg13g2_io.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"

fail() {
  echo "FAIL $1"
  echo "scan sim: failed before the check"
  exit 1
}

# INPUTS
for file in $netlist $models; do
  [ -f $file ] || fail "missing $file"
done
command -v iverilog > /dev/null || fail "iverilog not found"
rm -rf $out
mkdir -p $out
start=$(date +%s)

# CHAINS FROM THE NETLIST
python3 tests/scan/scan_chains.py prepare $netlist $out || fail "netlist walk"
cycles=$(python3 -c "import json; print(json.load(open('$out/chains.json'))['cycles'])")

# SIMULATION
# Icarus warns about every edge path in the kit's specify blocks that it cannot take. Those paths have zero delay.
iverilog -g2012 -DFUNCTIONAL -o $out/scan_tb.vvp tests/scan/scan_tb.sv tests/scan/scan_cells.v $out/netlist.v \
  $models > $out/build.log 2>&1 || { grep -v "sorry: ifnone" $out/build.log | head -20; fail "iverilog build"; }
limit=${SCAN_SIM_LIMIT:-900}                            # seconds
timeout $limit vvp -n $out/scan_tb.vvp +cycles=$cycles +stimulus=$out/stimulus.mem +trace=$out/trace.txt \
  > $out/simulation.log 2>&1
status=$?
[ $status = 124 ] && fail "simulation time-out after $limit s"
[ $status = 0 ] || fail "simulation ended with status $status"
echo "INFO $cycles shift cycles simulated, $(( $(date +%s) - start )) s in all"

# CHECK
python3 tests/scan/scan_chains.py check $out
