#!/bin/bash
# Runs the correlator engine testbench for every engine of the package in Verilator, engine 0 four-state in
# Icarus, and engine 0 again on a generic yosys netlist.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/corr
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
models="$cells/verilog/sg13g2_udp.v $cells/verilog/sg13g2_stdcell.v"
sources="$models $root/rtl/durazno_pkg.sv $root/rtl/clock_gate.sv $root/rtl/oscillator_tangent.sv
  $root/rtl/correlator_engine.sv $root/tests/unit/correlator_engine_tb.sv"
mkdir -p $out
status=0

engines=$(sed -n 's/^ *localparam int NUM_ENGINES = \([0-9]*\);.*/\1/p' $root/rtl/durazno_pkg.sv)

for ((engine = 0; engine < engines; engine++)); do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -GENGINE=$engine --top-module correlator_engine_tb \
    --Mdir $out/obj_engine$engine -o correlator_engine_tb $sources \
    > $out/build_engine$engine.log 2>&1
  $out/obj_engine$engine/correlator_engine_tb | tee $out/run_engine$engine.log
  grep -q "correlator_engine_tb ENGINE=$engine: PASS" $out/run_engine$engine.log || status=1
done

iverilog -g2012 -s correlator_engine_tb -o $out/correlator_engine_tb.vvp $sources > $out/build_icarus.log 2>&1
vvp -n $out/correlator_engine_tb.vvp | tee $out/run_icarus.log
grep -q "correlator_engine_tb ENGINE=0: PASS" $out/run_icarus.log || status=1

cat > $out/netlist.ys <<EOS
read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_slang $root/rtl/durazno_pkg.sv $root/rtl/clock_gate.sv $root/rtl/oscillator_tangent.sv $root/rtl/correlator_engine.sv \
  --top correlator_engine
synth -top correlator_engine -flatten
write_verilog -noattr $out/correlator_engine_netlist.v
EOS
TMPDIR=/tmp yosys -q -l $out/netlist.log -s $out/netlist.ys > /dev/null
# The netlist has lost its parameter, so it is given back for the testbench's instance.
sed -i 's/^module correlator_engine(/module correlator_engine #(parameter int ENGINE = 0) (/' $out/correlator_engine_netlist.v
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module correlator_engine_tb \
  --Mdir $out/obj_netlist -o correlator_engine_tb \
  $models $root/rtl/durazno_pkg.sv $out/correlator_engine_netlist.v $root/tests/unit/correlator_engine_tb.sv \
  > $out/build_netlist.log 2>&1
$out/obj_netlist/correlator_engine_tb | tee $out/run_netlist.log
grep -q "correlator_engine_tb ENGINE=0: PASS" $out/run_netlist.log || status=1

exit $status
