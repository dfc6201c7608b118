#!/bin/bash
# checks the message model; with --self-test, also checks that two broken variants are caught
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-${TMPDIR:-/tmp}/dsu_model_messages}
mkdir -p "$work"

for tool in rumur cc timeout; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

check() {
  local source=$1 name=$2
  rumur "$source" --output "$work/$name.c"
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread
  timeout 300 "$work/$name" --threads 2 > "$work/$name.log" 2>&1 || true
  if grep -q "No error found" "$work/$name.log"; then
    echo "pass"
  elif grep -q "error trace" "$work/$name.log"; then
    echo "error: $(grep -m1 -E 'failed|deadlock' "$work/$name.log" | sed 's/^[[:space:]]*//')"
  else
    echo "undecided"
  fi
}

verdict=$(check "$here/messages.m" messages)
echo "messages: $verdict"
[ "$verdict" = pass ] || exit 1

if [ "${1:-}" = "--self-test" ]; then
  # the L1 kept out of rst_n (review R6) and credits sent by pulse after reset
  for variant in "L1_SHARES_RESET: true/L1_SHARES_RESET: false" "CREDITS_BY_PULSE: false/CREDITS_BY_PULSE: true"; do
    sed "s/$variant/" "$here/messages.m" > "$work/variant.m"
    verdict=$(check "$work/variant.m" variant)
    echo "messages with ${variant#*/}: $verdict"
    case "$verdict" in
      error:*) ;;
      *) echo "FAIL: the broken variant was not caught"; exit 1 ;;
    esac
  done
fi
