#!/usr/bin/env bash
# usage: run.sh [--verilator]

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BANKDP_WORK:-$root/build/work/unit/bankdp}
mkdir -p "$work"
cd "$root" || exit 1

with_verilator=0
if [ "${1:-}" = "--verilator" ]; then
  with_verilator=1
fi

# The simulator command comes from the tool settings: it takes file lists (-F),
# --top NAME and plusargs, and runs four-state.
simulator=${SIM_RUN:-}
if [ -z "$simulator" ]; then
  simulator=$(printf 'show:\n\t@echo $(SIM_RUN)\n' | make --no-print-directory -s ROOT="$root" -f tools/tools.mk -f - show 2>/dev/null)
fi
if [ -z "$simulator" ]; then
  echo "FAIL no simulator command: SIM_RUN is set neither in the environment nor in tools/tools.mk"
  echo "bankdp: 0 passed, 1 failed"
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

# check NAME COMMAND...: the command must exit 0
check() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    record "$name" ok
  else
    record "$name" "exit $?"
  fi
}

# simulate NAME EXPECT COMMAND...: EXPECT pass needs exit 0 and a summary with
# no failure; EXPECT fail needs a non-zero exit and a summary that counts one
simulate() {
  local name=$1
  local expect=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E ": [0-9]+ passed, [0-9]+ failed" "$work/$name.log" | tail -1)
  if [ -z "$summary" ]; then
    record "$name" "no summary, exit $status"
  elif [ "$expect" = pass ] && [ "$status" = 0 ] && echo "$summary" | grep -q " 0 failed"; then
    record "$name" ok
  elif [ "$expect" = fail ] && [ "$status" != 0 ] && ! echo "$summary" | grep -q " 0 failed"; then
    record "$name" ok
  else
    record "$name" "expected to $expect, exit $status: $summary"
  fi
}

# variant NAME FILE SED...: the wrapper file list with FILE replaced by an edited copy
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
      -e "s#^\([a-z_]*\.sv\)\$#$here/\1#" "$here/wrappers.f" > "$work/$name/wrappers.f"
}

# golden vectors are current
check vectors_generate python3 "$here/decoder_golden.py" --output "$work/decoder_vectors.hex"
check vectors_current cmp "$work/decoder_vectors.hex" tests/cases/decoder_vectors.hex

# lint
check lint_decoder verilator --lint-only -Wall rtl/bank/bank_decoder.sv
check lint_bist_seq verilator --lint-only -Wall rtl/bank/bank_bist_seq.sv
check lint_rf_32x46 verilator --lint-only -Wall --top-module mem_rf_32x46 rtl/bank/mem_rf_32x46.sv sim/macros/fakeregfile_32x46.sv
check lint_rf_64x64 verilator --lint-only -Wall --top-module mem_rf_64x64 rtl/bank/mem_rf_64x64.sv sim/macros/fakeregfile_64x64.sv
check lint_ram_64x256 verilator --lint-only -Wall --top-module mem_ram_64x256 rtl/bank/mem_ram_64x256.sv sim/macros/fakeram7_64x256.sv

# decoder against the golden vectors
for seed in 1 2 3; do
  simulate "decoder_seed$seed" pass $simulator -F "$here/decoder.f" --top tb_bank_decoder +seed=$seed
done

# march c-, clean and with a stuck bit of each kind of memory
bist="$simulator -F $here/bist.f --top tb_bank_bist"
simulate bist_clean pass $bist
simulate bist_res_tag pass $bist +stuck_bank=2 +stuck_memory=res_tag +stuck_bit=45 +stuck_value=1
simulate bist_smp_tag pass $bist +stuck_bank=5 +stuck_memory=smp_tag +stuck_bit=0 +stuck_value=0
simulate bist_desc pass $bist +stuck_bank=2 +stuck_memory=desc +stuck_bit=255 +stuck_value=0
simulate bist_smp_lo pass $bist +stuck_bank=5 +stuck_memory=smp_lo +stuck_bit=63 +stuck_value=1
simulate bist_smp_hi pass $bist +stuck_bank=2 +stuck_memory=smp_hi +stuck_bit=17 +stuck_value=0
simulate bist_other_bank pass $bist +stuck_bank=3 +stuck_memory=desc +stuck_bit=1 +stuck_value=1
simulate bist_every_bank pass $bist +stuck_memory=smp_lo +stuck_bit=30 +stuck_value=1

# wrappers: functional, bist and test-mode observation paths
simulate wrappers pass $simulator -F "$here/wrappers.f" --top tb_mem_wrappers

# each bench must fail on a bad input
python3 - "$work/decoder_vectors.hex" "$work/decoder_vectors_bad.hex" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().splitlines()
assert lines[0].startswith("//")
lines[1501] = f"{int(lines[1501], 16) ^ (1 << 600):0173x}"
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON
simulate decoder_bad_vector fail $simulator -F "$here/decoder.f" --top tb_bank_decoder +vectors="$work/decoder_vectors_bad.hex"
simulate bist_missed_fault fail $bist +stuck_bank=2 +stuck_memory=desc +stuck_bit=7 +stuck_value=1 +expect_clean
simulate wrappers_stuck_bit fail $simulator -F "$here/wrappers.f" --top tb_mem_wrappers +stuck_memory=smp_lo +stuck_bit=5 +stuck_value=1

# a tag register file whose macro reads in every cycle must fail on the read enable check
# itself, not only on the data it then returns
if variant wrappers_ren_high rtl/bank/mem_rf_32x46.sv -e "s/\.ren_in    (macro_ren),/.ren_in    (1'b1),/"; then
  simulate wrappers_ren_high fail $simulator -F "$work/wrappers_ren_high/wrappers.f" --top tb_mem_wrappers
  check wrappers_ren_high_reason grep -q "macro read enable 1 with no read asked" "$work/wrappers_ren_high.log"
else
  record wrappers_ren_high "edit matched nothing"
fi

# the same benches in Verilator
if [ "$with_verilator" = 1 ]; then
  for bench in decoder:tb_bank_decoder bist:tb_bank_bist wrappers:tb_mem_wrappers; do
    list=${bench%%:*}
    top=${bench##*:}
    check "verilator_build_$list" verilator --binary --timing -Wno-fatal -j 4 --top-module "$top" \
      -Mdir "$work/verilator_$list" -F "$here/$list.f"
  done
  simulate verilator_decoder pass "$work/verilator_decoder/Vtb_bank_decoder"
  simulate verilator_bist_desc pass "$work/verilator_bist/Vtb_bank_bist" +stuck_bank=2 +stuck_memory=desc +stuck_bit=128 +stuck_value=1
  simulate verilator_wrappers pass "$work/verilator_wrappers/Vtb_mem_wrappers"
fi

echo "bankdp: $passed passed, $failed failed"
[ "$failed" = 0 ]
