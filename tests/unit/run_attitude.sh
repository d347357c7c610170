#!/bin/bash
set -eo pipefail
cd "$(dirname "$0")/../.."
build=build/att
mkdir -p $build

python3 rtl/attitude_program.py $build/attitude_program.sv > /dev/null
if ! cmp -s $build/attitude_program.sv rtl/attitude_program.sv; then
  echo "rtl/attitude_program.sv is stale, rerun rtl/attitude_program.py"
  exit 1
fi

python3 tests/unit/attitude_golden.py prepare $build

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  +incdir+$build -DBUILD_DIR=\"$PWD/$build\" \
  --top-module attitude_engine_tb -Mdir $build/obj \
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v rtl/clock_gate.sv \
  rtl/durazno_pkg.sv rtl/attitude_program.sv rtl/attitude_engine.sv tests/unit/attitude_engine_tb.sv \
  > $build/verilate.log 2>&1 || { tail -30 $build/verilate.log; exit 1; }

$build/obj/Vattitude_engine_tb > $build/sim.log 2>&1 || true
python3 tests/unit/attitude_golden.py check $build $build/sim.log | tee $build/results.md
python3 tests/unit/attitude_crosscheck.py $build | tee -a $build/results.md
