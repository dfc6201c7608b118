#!/usr/bin/env bash
# usage: run.sh

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BANK_WORK:-$root/build/work/unit/bank}
mkdir -p "$work"
cd "$root" || exit 1

# The simulator command comes from the tool settings: it takes file lists (-F),
# --top NAME and plusargs, and runs four-state.
simulator=${SIM_RUN:-}
if [ -z "$simulator" ]; then
  simulator=$(printf 'show:\n\t@echo $(SIM_RUN)\n' | make --no-print-directory -s ROOT="$root" -f tools/tools.mk -f - show 2>/dev/null)
fi
if [ -z "$simulator" ]; then
  echo "FAIL no simulator command: SIM_RUN is set neither in the environment nor in tools/tools.mk"
  echo "bank: 0 passed, 1 failed"
  exit 1
fi

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL FLOW_HOME is not set, so the kit's cell models cannot be found"
  echo "bank: 0 passed, 1 failed"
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
# no failure in the summary, or the error (an extended regex) that a run that
# must fail prints, along with a non-zero exit and a failure in the summary
simulate() {
  local name=$1
  local expect=$2
  local list=$3
  shift 3
  $simulator -F "$list" --top tb_bank "$@" > "$work/$name.log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E "^tb_bank: [0-9]+ passed, [0-9]+ failed" "$work/$name.log" | tail -1)
  if [ -z "$summary" ]; then
    record "$name" "no summary, exit $status"
  elif [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && echo "$summary" | grep -q " 0 failed"; then
      record "$name" ok
    else
      record "$name" "expected to pass, exit $status: $summary"
    fi
  elif [ "$status" = 0 ] || echo "$summary" | grep -q " 0 failed"; then
    record "$name" "expected to fail, exit $status: $summary"
  elif ! grep -qE "^ERROR at cycle [0-9]+: .*($expect)" "$work/$name.log"; then
    record "$name" "failed without the error '$expect'"
  else
    record "$name" ok
  fi
}

# variant NAME FILE SED...: a file list with FILE replaced by an edited copy,
# kept under the same relative path so that the lint waivers still apply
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
  sed -e "s#^\.\./\.\./\.\./$file\$#$work/$name/$file#" \
      -e "s#^\.\./\.\./\.\./#$root/#" \
      -e "s#^tb_bank.sv\$#$here/tb_bank.sv#" "$here/files.f" > "$work/$name/files.f"
}

bank_files="rtl/bank/dsu_bank.sv rtl/bank/bank_req_fifo.sv rtl/bank/bank_tag_pipe.sv rtl/bank/bank_tag_compare.sv rtl/bank/bank_out_queue.sv"
others="rtl/bank/bank_decoder.sv rtl/bank/bank_bist_seq.sv rtl/bank/mem_rf_32x46.sv rtl/bank/mem_rf_64x64.sv rtl/bank/mem_ram_64x256.sv rtl/common/cell_clock_gate.sv sim/macros/fakeregfile_32x46.sv sim/macros/fakeregfile_64x64.sv sim/macros/fakeram7_64x256.sv"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# lint; the kit's cell models are read as a library and their own warnings are not counted
lint() {
  local log=$1
  shift
  verilator --lint-only -Wall --top-module dsu_bank "$here/lint.vlt" "$@" $others -v "$cells" > "$log.full" 2>&1
  grep -v "asap7sc7p5t" "$log.full" | grep -E "^%(Warning|Error)" | grep -v "^%Error: Exiting due to" > "$log"
  [ ! -s "$log" ]
}

check lint lint "$work/lint.warnings" $bank_files

# lint and every case at the other accepted queue depths
design_depth=6
for depth in 2 3 4 5; do
  if variant "depth$depth" rtl/bank/dsu_bank.sv -e "s/OUTPUT_QUEUE_DEPTH = $design_depth;/OUTPUT_QUEUE_DEPTH = $depth;/"; then
    check "lint_depth$depth" lint "$work/lint_depth$depth.warnings" "$work/depth$depth/rtl/bank/dsu_bank.sv" ${bank_files#rtl/bank/dsu_bank.sv }
    simulate "cases_depth$depth" pass "$work/depth$depth/files.f" +seed=1 +queue_depth=$depth
  else
    record "lint_depth$depth" "edit matched nothing"
    record "cases_depth$depth" "edit matched nothing"
  fi
done

# every case, at three seeds
for seed in 1 2 3; do
  simulate "cases_seed$seed" pass "$here/files.f" +seed=$seed +queue_depth=$design_depth
done

# fills with the id of a request not yet sent, in every cycle around its allocation
for seed in 1 2; do
  simulate "early_fill_seed$seed" pass "$here/files.f" +case=early_fill +seed=$seed +queue_depth=$design_depth
done

# the bench must fail on a wrong fill and on each broken protocol rule
simulate corrupt_fill "differs from the reference" "$here/files.f" +corrupt
if variant no_wait_gate rtl/bank/bank_tag_pipe.sv -e 's/ \&\& !any_waiting//'; then
  simulate no_wait_gate "r1: bank did not drain" "$work/no_wait_gate/files.f" +case=review_r1
  simulate no_wait_gate_joins "r1 joins: bank did not drain" "$work/no_wait_gate/files.f" +case=review_r1_joins
else
  record no_wait_gate "edit matched nothing"
  record no_wait_gate_joins "edit matched nothing"
fi
if variant no_forwarding rtl/bank/bank_tag_pipe.sv -e "s/forward_here\[resource_forward_way\] = 1'b1/forward_here[resource_forward_way] = 1'b0/"; then
  simulate no_forwarding "same line: bank did not drain|one missing pair made" "$work/no_forwarding/files.f" +case=same_line
else
  record no_forwarding "edit matched nothing"
fi
if variant no_fresh_read rtl/bank/bank_tag_pipe.sv -e 's/data_valid \&\& data_fresh \&\& !hold/data_valid \&\& !hold/'; then
  simulate no_fresh_read "differs from the reference" "$work/no_fresh_read/files.f" +queue_depth=$design_depth
else
  record no_fresh_read "edit matched nothing"
fi

# and on fills judged against a slot that is reserved but not yet written
if variant fill_reads_reserved rtl/bank/bank_tag_pipe.sv \
     -e '/assign fill_hit = /s/slot_busy\[fill_index_q\]/slot_reserved[fill_index_q]/' \
     -e '/fill_dropped <= /s/slot_busy\[fill_index_q\]/slot_reserved[fill_index_q]/'; then
  simulate fill_reads_reserved "early fill at [0-9]+ cycles to slot [0-3], (resource|sampler) line: bank did not drain" \
    "$work/fill_reads_reserved/files.f" +case=early_fill +seed=1 +queue_depth=$design_depth
else
  record fill_reads_reserved "edit matched nothing"
fi

if variant idle_without_pipeline rtl/bank/dsu_bank.sv -e 's/ \&\& pipe_idle//'; then
  simulate idle_without_pipeline "inv_idle high with" "$work/idle_without_pipeline/files.f" +case=same_line
else
  record idle_without_pipeline "edit matched nothing"
fi

echo "bank: $passed passed, $failed failed"
[ "$failed" = 0 ]
