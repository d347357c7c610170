#!/bin/bash
cd "$(dirname "$0")/../.."
revision=$1                                             # a commit to measure instead of the working tree
out=${ACTIVITY_DIR:-$PWD/build/activity}/${revision:-work}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
limit=600                                               # seconds for one simulation
start=$(date +%s)

fail() {
  echo "FAIL $1"
  echo "activity: failed"
  exit 1
}

# INPUTS
for tool in verilator yosys python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
models="$lib/sg13g2_stdcell/verilog/sg13g2_udp.v $lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $lib/sg13g2_io/verilog/sg13g2_io.v $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
liberty="$lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $lib/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  $lib/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
  $lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
  $lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
for file in $models $liberty; do
  [ -f $file ] || fail "missing $file"
done

# SOURCES
# The sources are copied first, so that an edit during the run cannot mix two versions of the RTL.
rm -rf $out
mkdir -p $out/source
if [ -n "$revision" ]; then
  git archive $revision design.json rtl tb tests/cases | tar -x -C $out/source || fail "no sources at $revision"
else
  cp -r --parents design.json rtl tb tests/cases $out/source || fail "source copy"
fi
tools=$PWD/tests/power
cd $out/source
top=$(python3 -c "import json; print(json.load(open('design.json'))['top'])") || fail "design.json"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
commit=$(git -C $tools rev-parse --short ${revision:-HEAD} 2> /dev/null)
echo "activity: RTL of ${revision:-the working tree} (commit ${commit:-unknown})"

# REGISTER LIST
# The second netlist keeps the load enables that opt_dff finds, named by autoname, so that a run of it can
# show how often each enable is true.
reads=$(for file in $liberty; do echo -n "read_liberty -lib $file; "; done)
yosys -q -l $out/yosys.log -p "$reads
  read_slang --top $top $files; hierarchy -top $top; proc; flatten; memory_collect;
  write_json $out/registers.json;
  opt_expr; opt_clean; opt_dff -nosdff; autoname;
  write_json $out/enables.json;
  bwmuxmap; bmuxmap; demuxmap;
  write_verilog -noattr $out/enables.v" > /dev/null 2>&1 || fail "yosys, see $out/yosys.log"

# BUILDS
# The kit's input pad model declares its pad pin inout, which Verilator takes for a write to the chip's input.
build() {
  local name=$1
  shift
  verilator --binary --timing --trace --trace-max-array 1024 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module trace_top --Mdir $out/$name -o testbench \
    $models "$@" $bench $tools/trace_top.sv > $out/$name.build.log 2>&1
}

build rtl $files &
rtl_build=$!
build enables $out/enables.v &
enables_build=$!
wait $rtl_build || fail "RTL build, see $out/rtl.build.log"
wait $enables_build || fail "netlist build, see $out/enables.build.log"

# RUNS
simulate() {
  local name=$1
  timeout $limit $out/$name/testbench +test=workload +waveform=$out/$name.vcd +period_ns=$period > $out/$name.log 2>&1
}

simulate rtl &
rtl_run=$!
simulate enables &
enables_run=$!
wait $rtl_run
rtl_status=$?
wait $enables_run
enables_status=$?

for name in rtl enables; do
  status=$rtl_status
  [ $name = enables ] && status=$enables_status
  [ $status = 124 ] && fail "$name run: time-out after $limit s"
  [ $status = 0 ] || fail "$name run: exit status $status, see $out/$name.log"
  grep -q "^BENCH FAIL" $out/$name.log && fail "$name run: $(grep -m1 '^BENCH FAIL' $out/$name.log)"
  grep -q "^BENCH PASS$" $out/$name.log || fail "$name run: no BENCH PASS, see $out/$name.log"
  [ -s $out/$name.vcd ] || fail "$name run: no waveform $out/$name.vcd"
done
echo "activity: BENCH PASS on the RTL and on the enable netlist"
grep "^FIGURE" $out/rtl.log

# ACTIVITY
python3 $tools/register_activity.py --registers $out/registers.json --waveform $out/rtl.vcd \
  --enables $out/enables.json --enable-waveform $out/enables.vcd --top $top --tsv $out/activity.tsv \
  | tee $out/summary.txt
[ ${PIPESTATUS[0]} = 0 ] || fail "activity table"

# STEADY EPOCHS
# The bench marks the epochs that the engines correlate back to back, without the host's setup around them.
steady_from=$(sed -n 's/^FIGURE steady_from_ns //p' $out/rtl.log)
steady_to=$(sed -n 's/^FIGURE steady_to_ns //p' $out/rtl.log)
[ -n "$steady_from" ] && [ -n "$steady_to" ] || fail "no steady window in $out/rtl.log"
echo
echo "steady epochs, $steady_from to $steady_to ns"
python3 $tools/register_activity.py --registers $out/registers.json --waveform $out/rtl.vcd \
  --enables $out/enables.json --enable-waveform $out/enables.vcd --top $top --tsv $out/activity_steady.tsv \
  --window $steady_from $steady_to --brief | tee $out/summary_steady.txt
[ ${PIPESTATUS[0]} = 0 ] || fail "steady activity table"
echo "activity: passed in $(( $(date +%s) - start )) s"
