#!/usr/bin/env bash
# usage: run.sh

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${CONTROL_WORK:-$root/build/work/unit/control}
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
  echo "control: 0 passed, 1 failed"
  exit 1
fi

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL FLOW_HOME is not set, so the kit's cell models cannot be found"
  echo "control: 0 passed, 1 failed"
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
# no failure in the summary, or the failed check (an extended regex) that a run
# that must fail prints, along with a non-zero exit and a failure in the summary
simulate() {
  local name=$1
  local expect=$2
  local list=$3
  shift 3
  $simulator -f "$list" --top tb_control "$@" > "$work/$name.log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E "^tb_control: [0-9]+ passed, [0-9]+ failed" "$work/$name.log" | tail -1)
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
  elif ! grep -qE "^FAIL at [0-9]+: .*($expect)" "$work/$name.log"; then
    record "$name" "failed without the check '$expect'"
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

# lint; the kit's cell models are read as a library and their own warnings are not counted
control_files="rtl/spine/dsu_control.sv rtl/spine/dsu_clock_reset.sv rtl/spine/dsu_axi_regs.sv rtl/spine/dsu_event_counters.sv rtl/spine/dsu_traffic_ctrl.sv rtl/spine/dsu_bist_ctrl.sv rtl/spine/dsu_tap.sv"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint() {
  local log=$1
  verilator --lint-only -Wall --top-module dsu_control "$here/lint.vlt" $control_files -y rtl/common -v "$cells" > "$log.full" 2>&1
  grep -v "asap7sc7p5t" "$log.full" | grep -E "^%(Warning|Error)" | grep -v "^%Error: Exiting due to" > "$log"
  [ ! -s "$log" ]
}

check lint lint "$work/lint.warnings"

# each test in a run of its own
for test in reset_and_first_access register_access counters counter_carries invalidate invalidate_against_traffic \
            invalidate_closing_cycle tap bist bist_and_invalidate trst_during_bist reset_during_bist \
            reset_mid_transfer read_pipeline short_reset; do
  simulate "$test" pass "$here/files.f" +test=$test
done

# the bench must fail on a core released a cycle early, on register-interface ports opened
# before their flops leave reset, on ports that a reset of three or four edges leaves open
# before their flops leave it, on a drain counted too short, on a counter whose low half
# never carries, on a read decoded from the live address, and on a second read taken before
# the first response
if variant early_release rtl/spine/dsu_clock_reset.sv -e 's/assign released_in_use = core_released | test_mode;/assign released_in_use = core_synchronized | test_mode;/'; then
  simulate early_release "core out of reset in the cycle that ends at the third edge" "$work/early_release/files.f" +test=reset_and_first_access
else
  record early_release "edit matched nothing"
fi
if variant no_release rtl/spine/dsu_axi_regs.sv -e 's/assign enable = port_rst_n \& released;/assign enable = port_rst_n;/'; then
  simulate no_release "first transfers after reset on edges" "$work/no_release/files.f" +test=reset_and_first_access
else
  record no_release "edit matched nothing"
fi
if variant release_without_rst_n rtl/spine/dsu_axi_regs.sv -e 's/if (!rst_n || !port_rst_n) begin/if (!rst_n) begin/'; then
  simulate release_without_rst_n "short reset, .* before the first transfer edge" "$work/release_without_rst_n/files.f" +test=short_reset
else
  record release_without_rst_n "edit matched nothing"
fi
if variant short_drain rtl/spine/dsu_traffic_ctrl.sv -e "s/DRAIN_CYCLES = 3'd5;/DRAIN_CYCLES = 3'd2;/"; then
  simulate short_drain "invalidate clear with work in flight" "$work/short_drain/files.f" +test=invalidate_closing_cycle
else
  record short_drain "edit matched nothing"
fi
if variant no_carry rtl/spine/dsu_event_counters.sv \
     -e "s/low_full\[index\] <= low\[index\] == 16'hFFFE;/low_full[index] <= (low[index] \\& (index == 4 ? 16'hFFFD : 16'hFFFF)) == 16'hFFFE;/"; then
  simulate no_carry "counter 4 across the carry" "$work/no_carry/files.f" +test=counter_carries
else
  record no_carry "edit matched nothing"
fi
if variant live_read_address rtl/spine/dsu_axi_regs.sv -e 's/case (read_word)/case (axi_araddr)/'; then
  simulate live_read_address "read [0-9]+ gave" "$work/live_read_address/files.f" +test=read_pipeline
else
  record live_read_address "edit matched nothing"
fi
if variant read_overlap rtl/spine/dsu_axi_regs.sv -e 's/assign axi_arready = enable \& ~read_pending \& ~read_valid;/assign axi_arready = enable \& ~read_valid;/'; then
  simulate read_overlap "second read taken before the first response" "$work/read_overlap/files.f" +test=read_pipeline
else
  record read_overlap "edit matched nothing"
fi

echo "control: $passed passed, $failed failed"
[ "$failed" = 0 ]
