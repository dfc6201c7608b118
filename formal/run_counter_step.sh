#!/bin/bash
# proves one step of the event counters' next state, then checks that the proof fails
# on the counters of release 1.1
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
work=${MODEL_WORK:-$root/build/work/formal/counter_step}
mkdir -p "$work"

for tool in sby yosys yosys-smtbmc yices-smt2 python3; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# prove NAME FILE: the proof on FILE as the counters, leaving the job in $work/NAME
prove() {
  local name=$1 counters=$2
  cat > "$work/$name.sby" <<EOF
[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
read_slang dsu_event_counters.sv counter_step.sv --top counter_step
prep -top counter_step

[files]
$counters
$here/counter_step.sv
EOF
  local start=$SECONDS
  sby -f "$work/$name.sby" > "$work/$name.log" 2>&1 || true
  local took=$((SECONDS - start))
  if grep -q "DONE (PASS" "$work/$name.log"; then
    echo "pass in $took s"
  elif grep -q "DONE (FAIL" "$work/$name.log"; then
    echo "fail in $took s"
  else
    echo "undecided in $took s: $(grep -E "DONE|ERROR" "$work/$name.log" | tail -1 | sed 's/^SBY *[0-9:]* //')"
  fi
}

verdict=$(prove counters "$root/rtl/spine/dsu_event_counters.sv")
echo "counter step: $verdict"
case "$verdict" in
  pass*) ;;
  *) echo "FAIL: the proof did not pass, log in $work/counters.log"; exit 1 ;;
esac

# the release 1.1 counters are the current file without the saturation term, which
# appears in the counting condition and in low_full_next
copy=$work/release_1_1_rtl/dsu_event_counters.sv
mkdir -p "$(dirname "$copy")"
cp "$root/rtl/spine/dsu_event_counters.sv" "$copy"
for edit in 's/if (events\[index\] \&\& !saturated\[index\]) begin/if (events[index]) begin/' \
            's/= (events\[index\] \&\& !saturated\[index\]) ?/= events[index] ?/'; do
  sed -e "$edit" "$copy" > "$copy.next"
  if cmp -s "$copy" "$copy.next"; then
    echo "FAIL: the edit for release 1.1 matched nothing: $edit"
    exit 1
  fi
  mv "$copy.next" "$copy"
done
verdict=$(prove release_1_1 "$copy")
echo "counter step on release 1.1: $verdict"
log=$work/release_1_1.log
trace=$work/release_1_1/engine_0/trace.vcd
case "$verdict" in
  fail*) ;;
  *) echo "FAIL: the release 1.1 counters were not caught, log in $log"; exit 1 ;;
esac
if ! grep -qE "failed assertion counter_step\.\\\\counter\[[0-7]\]\.held at .* step [0-9]+" "$log" || [ ! -s "$trace" ]; then
  echo "FAIL: the release 1.1 counters failed without a counterexample to the hold at 0xFFFF_FFFF, log in $log"
  exit 1
fi
grep -E "failed assertion .* step [0-9]+" "$log" | sed 's/^SBY .*summary: *//'

# the counterexample's last step, for the first counter whose hold failed in it; the
# induction's failures, which come without a step number, have no trace here
index=$(grep -m1 -oE "counter\[[0-7]\]\.held at .* step [0-9]+" "$log" | cut -d] -f1 | tr -dc 0-7)
python3 - "$trace" "$index" <<'PYTHON'
import sys

path, index = sys.argv[1], sys.argv[2]
wanted = {f"counter<{index}>.previous", f"counter<{index}>.count", "counted", "cleared", "rst_n"}
codes = {}
values = {}
scope = []
for line in open(path):
    words = line.split()
    if not words:
        continue
    if words[0] == "$scope":
        scope.append(words[2])
    elif words[0] == "$upscope":
        scope.pop()
    elif words[0] == "$var":
        name = ".".join(scope[1:] + [words[4]])
        if name in wanted:
            codes[words[3]] = name
    elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
        values[codes[words[1]]] = int(words[0][1:], 2)
    elif words[0][0] in "01" and words[0][1:] in codes:
        values[codes[words[0][1:]]] = int(words[0][0])
print(f"counterexample, counter {index}: 0x{values[f'counter<{index}>.previous']:08x} to "
      f"0x{values[f'counter<{index}>.count']:08x} with events {values['counted']:08b}, "
      f"clear {values['cleared']}")
PYTHON
