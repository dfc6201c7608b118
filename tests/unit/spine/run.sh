#!/usr/bin/env bash
# usage: run.sh

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${SPINE_WORK:-$root/build/work/unit/spine}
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
  echo "spine: 0 passed, 1 failed"
  exit 1
fi

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL FLOW_HOME is not set, so the kit's cell models cannot be found"
  echo "spine: 0 passed, 1 failed"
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
  $simulator -f "$list" --top tb "$@" > "$work/$name.log" 2>&1
  local status=$?
  local clean=0
  local dirty=0
  grep -q "spine unit bench: all checks passed" "$work/$name.log" && clean=1
  grep -qE "spine unit bench: [0-9]+ errors" "$work/$name.log" && dirty=1
  if [ "$clean" = 0 ] && [ "$dirty" = 0 ]; then
    record "$name" "no closing line, exit $status"
  elif [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && [ "$clean" = 1 ]; then
      record "$name" ok
    else
      record "$name" "expected to pass, exit $status: $(grep -oE "spine unit bench: [0-9]+ errors" "$work/$name.log" | tail -1)"
    fi
  elif [ "$status" = 0 ] || [ "$dirty" = 0 ]; then
    record "$name" "expected to fail, exit $status"
  elif ! grep -qE "$expect" "$work/$name.log"; then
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

# lint of the block with the real banks and control; the bank keeps its own waivers,
# and the kit's cell models are read as a library whose own warnings are not counted
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint() {
  local log=$1
  verilator --lint-only -Wall --top-module dsu_top tests/unit/bank/lint.vlt "$here/lint.vlt" \
    rtl/spine/*.sv rtl/bank/*.sv rtl/common/*.sv sim/macros/*.sv -v "$cells" > "$log.full" 2>&1
  grep -v "asap7sc7p5t" "$log.full" | grep -E "^%(Warning|Error)" | grep -v "^%Error: Exiting due to" > "$log"
  [ ! -s "$log" ]
}

check lint lint "$work/lint.warnings"

# every phase on the stub banks and control, at three seeds
for seed in 1 2 3; do
  simulate "cases_seed$seed" pass "$here/files.f" +seed=$seed
done

# the bench must fail on a fixed-priority miss arbiter, on a peel that ignores the sampler, on
# fills judged by the live port enable instead of the one sampled with them, on a credit not
# cut by rst_n, on a fill passed to its bank though the L1 holds no line request with its ID,
# on a line request that the next one overwrites while it waits, and on a spare entry lost
# when the head leaves
if variant fixed_priority rtl/spine/dsu_miss_arbiter.sv -e "s/if (preferred != 8'd0) begin/if (1'b0) begin/"; then
  simulate fixed_priority "miss grant [0-9]+ after bank [0-9]+, expected bank|miss burst: bank [0-9]+ followed bank" "$work/fixed_priority/files.f" +seed=1
else
  record fixed_priority "edit matched nothing"
fi
if variant peel_resource_only rtl/spine/dsu_peel.sv -e 's/ \&\& (in_sampler\[lane\] == in_sampler\[lead\])//'; then
  simulate peel_resource_only "record mismatch at cycle" "$work/peel_resource_only/files.f" +seed=1
else
  record peel_resource_only "edit matched nothing"
fi

if variant fill_live_enable rtl/spine/dsu_fill_path.sv -e 's/assign taken = arrived \& arrived_open;/assign taken = arrived \& ports_enable;/'; then
  simulate fill_live_enable "from a fill offered before the core left reset" "$work/fill_live_enable/files.f" +seed=1
else
  record fill_live_enable "edit matched nothing"
fi
if variant credit_ungated rtl/spine/dsu_fill_path.sv -e 's/assign fill_credit = returned \& ports_enable;/assign fill_credit = returned;/'; then
  simulate credit_ungated "fill_credit 1 as rst_n falls" "$work/credit_ungated/files.f" +seed=1
else
  record credit_ungated "edit matched nothing"
fi
if variant unheld_broadcast rtl/spine/dsu_fill_path.sv -e "s/ \&\& held\[{3'(bank), arrived_id\[1:0\]}\]//"; then
  simulate unheld_broadcast "though the L1 holds no line request with its ID" "$work/unheld_broadcast/files.f" +seed=1
else
  record unheld_broadcast "edit matched nothing"
fi
if variant head_overwritten rtl/spine/dsu_miss_arbiter.sv -e 's/assign head_load = head_free \&\& (spare_valid || advance);/assign head_load = spare_valid || advance;/'; then
  simulate head_overwritten "dropped or changed while miss_ready was low" "$work/head_overwritten/files.f" +seed=1
else
  record head_overwritten "edit matched nothing"
fi
if variant spare_lost rtl/spine/dsu_miss_arbiter.sv -e 's/head_valid_next = spare_valid || advance;/head_valid_next = advance;/'; then
  simulate spare_lost "sent out of order|sent, none formed" "$work/spare_lost/files.f" +seed=1
else
  record spare_lost "edit matched nothing"
fi

if variant request_repeated rtl/spine/dsu_miss_arbiter.sv -e 's/assign miss_valid = head_valid \& ~sent \& ports_enable;/assign miss_valid = head_valid \& ports_enable;/'; then
  simulate request_repeated "cycle after a line request was taken" "$work/request_repeated/files.f" +seed=1
else
  record request_repeated "edit matched nothing"
fi
echo "spine: $passed passed, $failed failed"
[ "$failed" = 0 ]
