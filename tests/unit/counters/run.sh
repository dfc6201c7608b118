#!/usr/bin/env bash
# usage: run.sh

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${COUNTERS_WORK:-$root/build/work/unit/counters}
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
  echo "counters: 0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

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

# simulate NAME EXPECT FILELIST ARGS...: EXPECT is pass, which needs exit 0 and
# the bench's closing line, or the error (an extended regex) that a run that
# must fail prints, along with a non-zero exit and the bench's error count
simulate() {
  local name=$1
  local expect=$2
  local list=$3
  shift 3
  $simulator -f "$list" --top tb_counters "$@" > "$work/$name.log" 2>&1
  local status=$?
  local clean=0
  local dirty=0
  grep -q "counter unit bench: all checks passed" "$work/$name.log" && clean=1
  grep -qE "counter unit bench: [0-9]+ errors" "$work/$name.log" && dirty=1
  if [ "$clean" = 0 ] && [ "$dirty" = 0 ]; then
    record "$name" "no closing line, exit $status"
  elif [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && [ "$clean" = 1 ]; then
      record "$name" ok
    else
      record "$name" "expected to pass, exit $status: $(grep -oE "counter unit bench: [0-9]+ errors" "$work/$name.log" | tail -1)"
    fi
  elif [ "$status" = 0 ] || [ "$dirty" = 0 ]; then
    record "$name" "expected to fail, exit $status"
  elif ! grep -qE "$expect" "$work/$name.log"; then
    record "$name" "failed without the error '$expect'"
  else
    record "$name" ok
  fi
}

# variant NAME FILE EDIT...: the file list with FILE replaced by a copy to which each
# EDIT (a sed script) is applied in turn, every one of which must change the text
variant() {
  local name=$1
  local file=$2
  shift 2
  local copy=$work/$name/$file
  mkdir -p "$(dirname "$copy")"
  cp "$file" "$copy"
  local edit
  for edit in "$@"; do
    sed -e "$edit" "$copy" > "$copy.next"
    if cmp -s "$copy" "$copy.next"; then
      echo "the edit for $name matched nothing: $edit" > "$work/$name.log"
      return 1
    fi
    mv "$copy.next" "$copy"
  done
  sed -e "s#^$file\$#$copy#" "$here/files.f" > "$work/$name/files.f"
}

# mutant NAME EXPECT EDIT...: a copy of the counters with one fault, which must fail
counters=rtl/spine/dsu_event_counters.sv
mutant() {
  local name=$1
  local expect=$2
  shift 2
  if variant "$name" "$counters" "$@"; then
    simulate "$name" "$expect" "$work/$name/files.f" +seed=1
  else
    record "$name" "edit matched nothing"
  fi
}

lint() {
  local log=$1
  verilator --lint-only -Wall --top-module dsu_event_counters "$counters" > "$log.full" 2>&1
  grep -E "^%(Warning|Error)" "$log.full" | grep -v "^%Error: Exiting due to" > "$log"
  [ ! -s "$log" ]
}

check lint lint "$work/lint.warnings"

for seed in 1 2 3 4; do
  simulate "seed$seed" pass "$here/files.f" +seed=$seed
done

# the release 1.1 counters, which wrap: the same file without the saturation term in
# either place
count_term='s/if (events\[index\] \&\& !saturated\[index\]) begin/if (events[index]) begin/'
next_term='s/= (events\[index\] \&\& !saturated\[index\]) ?/= events[index] ?/'
mutant release_1_1 "counter [0-7] wrapped from 0xffffffff to 0x00000000, [0-9]+ cycles? after a preset" \
  "$count_term" "$next_term"

# saturation decoded from part of the count
flag='saturated\[index\] <= low_full_next\[index\] \&\& (\&high\[index\]);'
mutant saturation_without_low_full "counter [0-7] missed an event at 0xffff[0-9a-f]{4}" \
  "s/$flag/saturated[index] <= \&high[index];/"
mutant saturation_to_bit_14 "counter [0-7] missed an event at 0x7fffffff" \
  's/(\&high\[index\]);/(\&high[index][14:0]);/'
mutant saturation_on_bit_15 "counter [0-7] missed an event at 0xfffeffff" \
  's/(\&high\[index\]);/high[index][15];/'
mutant saturation_without_high "counter [0-7] missed an event at 0x0000ffff" \
  "s/$flag/saturated[index] <= low_full_next[index];/"
mutant saturation_one_early "counter [0-7] missed an event at 0xfffffffe" \
  "s/$flag/saturated[index] <= (low[index] == 16'hFFFE) \&\& (\&high[index]);/"
mutant saturation_of_neighbour "counter [0-7] wrapped from 0xffffffff" \
  's/(\&high\[index\]);/(\&high[index ^ 1]);/'

# the flag a cycle late, dropped at the maximum, or left set by a clear or a reset
mutant saturation_from_low_full "counter [0-7] missed an event at 0x00000000, 1 cycle after an event" \
  "s/$flag/saturated[index] <= low_full[index] \&\& (\&high[index]);/"
mutant saturation_not_held "counter [0-7] wrapped from 0xffffffff to 0x00000000, 3 cycles after an event" \
  "s/: low_full\[index\];/: 1'b0;/"
mutant saturation_kept_by_clear "counter [0-7] missed an event at 0x00000000, 1 cycle after a clear" \
  "/end else if (clear) begin/,/end else begin/{/saturated <= '0;/d}"
mutant saturation_kept_by_reset "counter [0-7] missed an event at 0x00000000, 1 cycle after reset" \
  "/if (!rst_n) begin/,/end else if (clear) begin/{/saturated <= '0;/d}"

# saturation applied in the wrong place
mutant events_or_saturated "counter [0-7] counted without an event" \
  's/if (events\[index\] \&\& !saturated\[index\]) begin/if (events[index] || !saturated[index]) begin/' \
  's/= (events\[index\] \&\& !saturated\[index\]) ?/= (events[index] || !saturated[index]) ?/'
mutant saturated_high_half_only "counter [0-7] wrapped from 0xffffffff to 0xffff0000" \
  "$count_term" "$next_term" \
  's/if (low_full\[index\]) begin/if (low_full[index] \&\& !saturated[index]) begin/'
mutant saturation_stops_count_only "counter [0-7] wrapped from 0xffffffff to 0x00000000, 2 cycles after a preset" \
  "$next_term"
mutant clear_blocked_by_saturation "counter [0-7] not cleared from 0xffffffff" \
  "s/end else if (clear) begin/end else if (clear \&\& saturated == 8'd0) begin/"

# faults in the clear and the reset, which the change left alone
mutant clear_keeps_event "counter [0-7] counted the event of its clear cycle" \
  "/end else if (clear) begin/,/low_full <= '0;/s/low <= '0;/for (int index = 0; index < 8; index++) low[index] <= 16'(events[index]);/"
mutant reset_counts_events "counter [0-7] reads 0x[0-9a-f]{8} after reset" \
  "0,/if (!rst_n) begin/b
s/if (!rst_n) begin/if (!rst_n \&\& events == 8'd0) begin/"

echo "counters: $passed passed, $failed failed"
[ "$failed" = 0 ]
