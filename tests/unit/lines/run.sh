#!/usr/bin/env bash
# usage: run.sh

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${LINES_WORK:-$root/build/work/unit/lines}
mkdir -p "$work"
cd "$root" || exit 1

# The simulator command comes from the tool settings: it takes file lists (-f),
# --top NAME and plusargs, and runs four-state.
simulator=${SIM_RUN:-}
if [ -z "$simulator" ]; then
  simulator=$(printf 'show:\n\t@echo $(SIM_RUN)\n' | make --no-print-directory -s ROOT="$root" -f tools/tools.mk -f - show 2>/dev/null)
fi
if [ -z "$simulator" ]; then
  echo "FAIL no simulator command: SIM_RUN is set neither in the environment nor in tools/tools.mk"
  echo "lines: 0 passed, 1 failed"
  exit 1
fi

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL FLOW_HOME is not set, so the kit's cell models cannot be found"
  echo "lines: 0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
start=$SECONDS

record() {
  if [ "$2" = ok ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1 ($2, log in $work/$1.log)"
  fi
}

check() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    record "$name" ok
  else
    record "$name" "exit $?"
  fi
}

# simulate NAME EXPECT FILELIST ARGS...: EXPECT is pass, which needs exit 0 and the
# bench's clean closing line, or the error (an extended regex) that a run that must
# fail prints, along with a non-zero exit and the bench's error count. A run that
# ends without a closing line, crashes or outlives its time limit fails either way.
simulate() {
  local name=$1
  local expect=$2
  local list=$3
  shift 3
  timeout 300 $simulator -f "$list" --top tb_lines "$@" > "$work/$name.log" 2>&1
  local status=$?
  local clean=0
  local dirty=0
  grep -q "^lines bench: all checks passed" "$work/$name.log" && clean=1
  grep -qE "lines bench: [0-9]+ errors" "$work/$name.log" && dirty=1
  if [ "$status" = 124 ]; then
    record "$name" "killed after 300 s"
  elif [ "$clean" = 0 ] && [ "$dirty" = 0 ]; then
    record "$name" "no closing line, exit $status"
  elif [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && [ "$clean" = 1 ] && ! grep -q "^ERROR" "$work/$name.log"; then
      record "$name" ok
    else
      record "$name" "expected to pass, exit $status: $(grep -m 1 "^ERROR" "$work/$name.log")"
    fi
  elif [ "$status" = 0 ] || [ "$dirty" = 0 ]; then
    record "$name" "expected to fail, exit $status"
  elif ! grep -qE "^ERROR at cycle [0-9]+: .*($expect)" "$work/$name.log"; then
    record "$name" "failed without the error '$expect'"
  else
    record "$name" ok
  fi
}

# variant NAME FILE SED...: the file list with FILE replaced by an edited copy
variant() {
  local name=$1
  local file=$2
  shift 2
  mkdir -p "$work/$name/$(dirname "$file")"
  sed "$@" "$file" > "$work/$name/$file"
  if cmp -s "$file" "$work/$name/$file"; then
    echo "the edit for $name matched nothing" > "$work/$name.log"
    return 1
  fi
  sed -e "s#^$file\$#$work/$name/$file#" "$here/files.f" > "$work/$name/files.f"
}

# lint of the bench on the block with the real banks and control, under the bank's and the
# spine's own waivers. The kit's cell models are read as a library whose own warnings are
# not counted.
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint() {
  local log=$1
  verilator --lint-only -Wall --timing --top-module tb_lines \
    tests/unit/bank/lint.vlt tests/unit/spine/lint.vlt "$here/lint.vlt" \
    rtl/spine/*.sv rtl/bank/*.sv rtl/common/*.sv sim/macros/*.sv "$here/tb_lines.sv" -v "$cells" > "$log.full" 2>&1
  grep -v "asap7sc7p5t" "$log.full" | grep -E "^%(Warning|Error)" | grep -v "^%Error: Exiting due to" > "$log"
  [ ! -s "$log" ]
}

check lint lint "$work/lint.warnings"

# early fills for every ID of the bank, from 0 to 12 edges after the first miss, then the
# second miss 10, 20 or 30 edges after the last of them, for a descriptor and a sampler state
for slot in resource sampler; do
  for spacing in 10 20 30; do
    simulate "${slot}_spacing$spacing" pass "$here/files.f" +slot=$slot +spacing=$spacing
  done
  simulate "${slot}_held" pass "$here/files.f" +slot=$slot +spacing=20 +answer=4
done
simulate resource_bank5 pass "$here/files.f" +slot=resource +bank=5 +spacing=10
simulate sampler_bank7 pass "$here/files.f" +slot=sampler +bank=7 +spacing=30 +answer=4

# a fill at the edge that takes the request with its ID, with the answer 20 edges later
simulate resource_same_edge pass "$here/files.f" +slot=resource +same_edge +early=-1 +answer=20
simulate sampler_same_edge pass "$here/files.f" +slot=sampler +same_edge +spacing=20 +answer=20

# an invalidate written while the L1 holds a request that it answers 300 cycles after taking it
for slot in resource sampler; do
  simulate "${slot}_invalidate" pass "$here/files.f" +slot=$slot +invalidate +early=6 +no_second
  simulate "${slot}_invalidate_second" pass "$here/files.f" +slot=$slot +invalidate +early=9
done
simulate invalidate_without_early pass "$here/files.f" +slot=resource +invalidate +early=-1

# the bench must fail when early fills reach the bank, as they did before the fill path kept
# the record of the IDs that the L1 holds
if variant fill_ungated rtl/spine/dsu_fill_path.sv -e "s/ \&\& held\[{3'(bank), arrived_id\[1:0\]}\]//"; then
  simulate fill_ungated_record "record of half-wave B .* is wrong" "$work/fill_ungated/files.f" +slot=resource +spacing=10
  simulate fill_ungated_ids "offered while the L1 holds a request with that ID" "$work/fill_ungated/files.f" +slot=sampler +spacing=20 +answer=4
  simulate fill_ungated_reuse "offered at the edge after the fill that answered that ID" "$work/fill_ungated/files.f" +slot=sampler +spacing=10
  simulate fill_ungated_early "record of half-wave A left before the L1 answered" "$work/fill_ungated/files.f" +slot=sampler +early=8
  simulate fill_ungated_invalidate "invalidate ended .* while the L1 holds" "$work/fill_ungated/files.f" +slot=resource +invalidate +early=6 +no_second
  simulate fill_ungated_same_edge "record of half-wave A left before the L1 answered" "$work/fill_ungated/files.f" +slot=resource +same_edge +early=-1 +answer=20
else
  record fill_ungated "edit matched nothing"
fi

echo "run time $((SECONDS - start)) s"
echo "lines: $passed passed, $failed failed"
[ "$failed" = 0 ]
