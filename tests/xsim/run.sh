#!/bin/bash
cd "$(dirname "$0")/../.."
mode=${1:-rtl}
out=$PWD/build/reset_xsim/$mode
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
netlist=$PWD/build/flow/results/ihp-sg13g2/durazno_chip/base/1_2_yosys.v
engines=$(sed -n 's/^ *localparam int NUM_ENGINES = \([0-9]*\);.*/\1/p' rtl/durazno_pkg.sv)
limit=120                                               # seconds for the simulation

rm -rf $out
mkdir -p $out
log=$out/run.log
start=$EPOCHREALTIME

finish() {
  local verdict=$1
  printf "reset xsim %s: %s (%.1f s)\n" $mode "$verdict" $(awk "BEGIN { print $EPOCHREALTIME - $start }") | tee -a $log
  [ "$verdict" = "all passed" ]
  exit
}

stop() {
  echo "FAIL $1" | tee -a $log
  finish failed
}

# SOURCES
models="$lib/sg13g2_io/verilog/sg13g2_io.v
        $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
        $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $lib/sg13g2_stdcell/verilog/sg13g2_udp.v
        $lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

for file in $models; do
  [ -f $file ] || stop "missing $file"
done
[ -n "$engines" ] || stop "no NUM_ENGINES in rtl/durazno_pkg.sv"

case $mode in
  rtl | negative)
    python3 tests/xsim/icarus_copy.py design.json $out > $out/copy.log 2>&1 || stop "RTL copy, see $out/copy.log"
    sources="-c $out/sources.f"
    ;;
  netlist)
    [ -f $netlist ] || stop "missing $netlist"
    sources="-DNETLIST $netlist"
    ;;
  *)
    stop "unknown mode $mode"
    ;;
esac

# The irq register loses its reset. It is loaded on the first clock after the release, so the run has to
# look at the outputs during reset as well.
if [ $mode = negative ]; then
  host=$out/rtl/host_port.sv
  sed -i '/^      irq <= 1.b0;$/d' $host
  removed=$(diff rtl/host_port.sv $host | grep -c "^<")
  [ "$removed" = 1 ] || stop "the irq reset was not removed exactly once from $host"
  echo "removed the reset of irq in $host" >> $log
fi

# BUILD AND RUN
iverilog -g2012 -DFUNCTIONAL -s reset_xsim_tb -P reset_xsim_tb.ENGINES=$engines -o $out/reset_xsim.vvp \
  tests/xsim/reset_xsim_tb.sv $sources $models > $out/compile.log 2>&1 || stop "compile, see $out/compile.log"

timeout $limit vvp -n $out/reset_xsim.vvp > $out/sim.log 2>&1
status=$?
grep "^PASS\|^FAIL\|^reset xsim:" $out/sim.log | tee -a $log
[ $status -eq 124 ] && stop "time-out after $limit s"
[ $status -eq 0 ] || stop "vvp exit status $status, see $out/sim.log"
grep -q "^reset xsim: [0-9]* passed, 0 failed" $out/sim.log || finish failed
finish "all passed"
