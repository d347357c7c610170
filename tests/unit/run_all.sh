#!/bin/bash
cd "$(dirname "$0")/../.."
out=$PWD/build/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
engines=$(sed -n 's/^ *localparam int NUM_ENGINES = \([0-9]*\);.*/\1/p' rtl/durazno_pkg.sv)
limit=600                                               # seconds for one simulation

build() {
  local name=$1
  shift
  mkdir -p $out/$name
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --Mdir $out/$name/obj -o testbench "$@" > $out/$name/build.log 2>&1
}

simulate() {
  local name=$1
  shift
  timeout $limit $out/$name/obj/testbench "$@"
}

# BENCHES
# Registers behind a clock gate see no clock edge while the reset is held, and the synchronized reset starts low
# without a falling edge, so --x-initial-edge makes the edge at time zero that applies their reset values.
run_crossbar() {
  build crossbar --top-module crossbar_tb -DFUNCTIONAL --x-initial-edge \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v rtl/clock_gate.sv \
    rtl/durazno_pkg.sv rtl/bank_1024x64.sv rtl/bank_256x64.sv rtl/bank_256x32.sv rtl/crossbar.sv \
    tests/unit/crossbar_tb.sv || return 1
  simulate crossbar > $out/crossbar/run.log 2>&1
  grep -q "^PASS crossbar_tb" $out/crossbar/run.log
}

run_clocking() {
  build clocking --top-module clocking_tb $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
    rtl/clock_gate.sv rtl/clock_mux.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv \
    tests/unit/clocking_tb.sv || return 1
  simulate clocking > $out/clocking/run.log 2>&1
  grep -q "^PASS clocking_tb" $out/clocking/run.log
}

run_port() {
  local unit=$1
  build $unit --top-module ${unit}_tb --x-initial-edge $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
    rtl/clock_gate.sv rtl/durazno_pkg.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv rtl/$unit.sv \
    tests/unit/${unit}_tb.sv || return 1
  simulate $unit > $out/$unit/run.log 2>&1
  grep -q "^PASS ${unit}_tb" $out/$unit/run.log
}

run_sample_port() {
  run_port sample_port
}

run_host_port() {
  run_port host_port
}

# Each engine owns its own slot range, so the bench is built once per engine of the package.
run_correlator_engine() {
  local status=0
  for ((engine = 0; engine < engines; engine++)); do
    build correlator_engine/engine$engine -GENGINE=$engine --top-module correlator_engine_tb \
      $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v rtl/durazno_pkg.sv rtl/clock_gate.sv rtl/oscillator_tangent.sv \
      rtl/correlator_engine.sv tests/unit/correlator_engine_tb.sv || return 1
    simulate correlator_engine/engine$engine >> $out/correlator_engine/run.log 2>&1
    grep -q "correlator_engine_tb ENGINE=$engine: PASS" $out/correlator_engine/run.log || status=1
  done
  return $status
}

run_loop_engine() {
  local status=0
  local work=$out/loop_engine
  build loop_engine --top-module loop_engine_tb $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v rtl/clock_gate.sv \
    rtl/durazno_pkg.sv rtl/loop_engine.sv tests/unit/loop_engine_tb.sv || return 1
  for name in discriminators discriminators_stall data_bit unwrap weak_prompt threshold offset overrun epoch_done reset; do
    python3 tests/unit/loop_engine_cases.py make $name $work >> $work/run.log 2>&1 || status=1
    simulate loop_engine +ops=$work/$name.ops +log=$work/$name.log > $work/$name.out 2>&1 || status=1
    python3 tests/unit/loop_engine_cases.py check $name $work >> $work/run.log 2>&1 || status=1
  done
  return $status
}

run_attitude_engine() {
  local status=0
  local work=$out/attitude_engine
  python3 rtl/attitude_program.py $work/attitude_program.sv > /dev/null || return 1
  if ! cmp -s $work/attitude_program.sv rtl/attitude_program.sv; then
    echo "rtl/attitude_program.sv is stale, rerun rtl/attitude_program.py" > $work/run.log
    return 1
  fi
  python3 tests/unit/attitude_golden.py prepare $work > $work/prepare.log 2>&1 || return 1
  build attitude_engine --top-module attitude_engine_tb +incdir+$work -DBUILD_DIR=\"$work\" \
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v rtl/clock_gate.sv rtl/durazno_pkg.sv rtl/attitude_program.sv \
    rtl/attitude_engine.sv tests/unit/attitude_engine_tb.sv || return 1
  simulate attitude_engine > $work/sim.log 2>&1
  python3 tests/unit/attitude_golden.py check $work $work/sim.log > $work/run.log 2>&1 || status=1
  python3 tests/unit/attitude_crosscheck.py $work >> $work/run.log 2>&1 || status=1
  return $status
}

run_attitude_events() {
  build attitude_events --top-module attitude_events_tb $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v rtl/clock_gate.sv \
    rtl/durazno_pkg.sv rtl/attitude_program.sv rtl/attitude_engine.sv tests/unit/attitude_events_tb.sv || return 1
  simulate attitude_events > $out/attitude_events/run.log 2>&1
  grep -q "^BENCH PASS" $out/attitude_events/run.log
}

# RUN
benches=${*:-crossbar clocking sample_port host_port correlator_engine loop_engine attitude_engine attitude_events}
passed=0
failed=0

for bench in $benches; do
  rm -rf $out/$bench
  mkdir -p $out/$bench
  start=$EPOCHREALTIME
  if declare -F run_$bench > /dev/null && run_$bench; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%s %-18s %6.1f s\n" $verdict $bench $(awk "BEGIN { print $EPOCHREALTIME - $start }")
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
