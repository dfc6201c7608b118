#!/bin/sh
# Checks the tag pipeline model. With --self-test it also checks that each
# broken variant of the protocol fails.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$here/../build/work/formal/tag_pipeline}
threads=${MODEL_THREADS:-4}

for tool in rumur cc; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "error: $tool not found (the model checker is the rumur package)" >&2
    exit 2
  fi
done

mkdir -p "$work"

# build and run one model, leaving its log in $work/NAME.log; a cover that is
# never hit fails the run, so a model that cannot reach its cases fails too
check() {
  name=$1
  model=$2
  rumur --deadlock-detection off --threads "$threads" --output "$work/$name.c" "$model"
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread
  set +e
  "$work/$name" >"$work/$name.log" 2>&1
  status=$?
  set -e
  grep -E "cover|error|failed|violated|Assertion|states," "$work/$name.log" | grep -v "states explored" || true
  return $status
}

echo "== tag_pipeline"
if ! check tag_pipeline "$here/tag_pipeline.m"; then
  echo "FAIL: tag_pipeline (log in $work/tag_pipeline.log)"
  exit 1
fi
grep -q "No error found" "$work/tag_pipeline.log" || { echo "FAIL: no verdict in the log"; exit 1; }
echo "PASS: tag_pipeline"

if [ "${1:-}" != "--self-test" ]; then
  exit 0
fi

# broken variants: each edit must change the model, and the model must then fail
broken() {
  name=$1
  shift
  sed "$@" "$here/tag_pipeline.m" >"$work/$name.m"
  if cmp -s "$here/tag_pipeline.m" "$work/$name.m"; then
    echo "FAIL: the edit for $name matched nothing"
    exit 1
  fi
  echo "== $name"
  if check "$name" "$work/$name.m"; then
    echo "FAIL: $name passed"
    exit 1
  fi
  echo "PASS: $name failed as it must"
}

# lookups keep issuing while a partition waits for a way
broken no_wait_gate -e '/& !waiting_queued()$/d'

# the new tag is written by the fill instead of the allocation; the duplicate-line
# invariant is dropped so that the stale hit of the review's case is what fails
broken tag_at_fill \
  -e '/tag\[candidate\] := tag_line;/d' \
  -e '/^invariant "a line is held by one way at most"/,+1d' \
  -e 's/data\[fill_way\] := fill_line;/data[fill_way] := fill_line; tag[fill_way] := fill_line;/'

# the compare uses the stale word that the tag macro returns
broken no_forwarding -e '/then return tag\[w\]; endif;$/d'

echo "PASS: every broken variant failed"
