#!/bin/bash
# usage: run.sh TOP NETLIST SYNTH_DIR WORK_DIR
# EQ_MACRO_LIBS names the macros' Liberty, EQ_BLACKBOX the hardened blocks and
# EQ_CLOCKS the clocks.
set -euo pipefail
top=$1
netlist=$(realpath "$2")
synth=$(realpath "$3")
mkdir -p "$4"
work=$(realpath "$4")
here=$(dirname "$(realpath "$0")")
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$synth/stages" "$work/in/stages"

# libraries: the slow corner of every threshold, then the macros
libs=()
for vt in L R SL; do
  for group in INVBUF_${vt}VT_SS_nldm_220122 SIMPLE_${vt}VT_SS_nldm_211120 AO_${vt}VT_SS_nldm_211120 OA_${vt}VT_SS_nldm_211120; do
    gunzip -c "$platform/lib/NLDM/asap7sc7p5t_$group.lib.gz" > "$work/in/$group.lib"
    libs+=("in/$group.lib")
  done
  cp "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib" "$work/in/"
  libs+=("in/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
for macro in ${EQ_MACRO_LIBS:-}; do
  cp "$macro" "$work/in/"
  libs+=("in/$(basename "$macro")")
done

# reference without the scan outputs, from the same sources
mapfile -t sources < "$synth/sources.f"
rm -f "$work/reference.findings"
ref_libs=()
for lib in "${libs[@]}"; do
  ref_libs+=(--lib "$work/$lib")
done
("${SYNTH_EXE:-gatesyn}" ref --top "$top" "${ref_libs[@]}" --remove-port scan_out \
  ${EQ_BLACKBOX:+--blackbox $EQ_BLACKBOX} --findings "$work/reference.findings" \
  -o "$work/in/reference.v" "${sources[@]}") > "$work/reference.log" 2>&1

# A read past the end of an array (finding "x Index") makes the reference x
# where the netlist has a value, and the check then finds no relation at all.
# Such RTL is refused here, so that the claim stays golden_x free.
if [ ! -f "$work/reference.findings" ]; then
  echo "run.sh: no findings from the reference" >&2
  exit 4
fi
if grep -q '^x Index ' "$work/reference.findings"; then
  echo "run.sh: the RTL reads past the end of an array: $(grep '^x Index ' "$work/reference.findings" | tr '\n' ' ')" >&2
  exit 4
fi

# stitching rewires the scan inputs of hardened blocks, so both sides tie them low
blocks=()
for block in ${EQ_BLACKBOX:-}; do
  blocks+=(--block "$block")
done
if [ ${#blocks[@]} -gt 0 ]; then
  mv "$work/in/reference.v" "$work/in/reference_full.v"
  python3 "$here/prepare_netlist.py" "$work/in/reference_full.v" "$work/in/reference.v" --top "$top" --reference "${blocks[@]}"
fi
python3 "$here/prepare_netlist.py" "$netlist" "$work/in/netlist.v" --top "$top" "${blocks[@]}"

lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " ${EQ_CLOCKS:-clk})
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|${clock_list%, }|" "$here/job.yaml.in" > "$work/job.yaml"
cd "$work"
"${EQ_EXE:-eqcheck}" --config job.yaml
