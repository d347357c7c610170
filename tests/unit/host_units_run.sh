#!/bin/bash
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/host
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $out
status=0

for unit in sample_port host_port; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial-edge \
    --top-module ${unit}_tb --Mdir $out/obj_$unit -o ${unit}_tb \
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $root/rtl/clock_gate.sv \
    $root/rtl/durazno_pkg.sv $root/rtl/synchronizer.sv $root/rtl/reset_synchronizer.sv \
    $root/rtl/$unit.sv $root/tests/unit/${unit}_tb.sv \
    > $out/build_$unit.log 2>&1 || { tail -20 $out/build_$unit.log; exit 1; }
  $out/obj_$unit/${unit}_tb > $out/run_$unit.log 2>&1 || true
  grep -E "^(RESULT|PASS|FAIL|.*ERROR)" $out/run_$unit.log | head -20
  grep -q "^PASS ${unit}_tb" $out/run_$unit.log || status=1
done
exit $status
