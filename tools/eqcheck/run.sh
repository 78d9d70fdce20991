#!/usr/bin/env bash
# =============================================================================
# run.sh  eqcheck of a netlist against the RTL
# =============================================================================
# Usage: run.sh NETLIST STAGES OUT_DIR RTL_FILE...
# RTL_TOP names the top (oec_top unless set). RTL_INCLUDE and RTL_DEFINES may
# hold include folders and NAME=VALUE defines.
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: run.sh NETLIST STAGES OUT_DIR RTL_FILE..." >&2
    exit 2
fi
netlist=$1
stages=$2
out_dir=$3
shift 3
top=${RTL_TOP:-oec_top}
here=$(cd "$(dirname "$0")" && pwd)

for tool in gatesyn eqcheck python3; do
    command -v "$tool" >/dev/null || { echo "run.sh: $tool not found" >&2; exit 1; }
done
[ -f "$netlist" ] || { echo "run.sh: no netlist $netlist" >&2; exit 1; }
[ -d "$stages" ]  || { echo "run.sh: no synthesis stages in $stages" >&2; exit 1; }

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Every flavour that layout repair may place, and the macros last.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
                "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libraries+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram_256x64.lib")

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with every input one folder below.
rm -rf "$out_dir"
mkdir -p "$out_dir/inputs"
work=$(realpath "$out_dir")

read_options=()
for library in "${libraries[@]}"; do read_options+=(--lib "$library"); done
for folder in ${RTL_INCLUDE:-}; do read_options+=(-I "$folder"); done
for define in ${RTL_DEFINES:-}; do read_options+=(-D "$define"); done

# The reference is the RTL as Yosys word cells, without the scan outputs that layout rewires.
gatesyn ref --top "$top" "${read_options[@]}" --remove-port scan_out \
    -o "$work/inputs/ref.v" --findings "$work/inputs/ref.found" "$@" > "$work/ref.log" 2>&1 \
    || { cat "$work/ref.log" >&2; exit 1; }

python3 "$here/drop_outputs.py" "$netlist" "$work/inputs/netlist.v" scan_out
cp -r "$stages" "$work/inputs/stages"

# An x in the RTL may take any value in the netlist. The findings that cause it are printed.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/inputs/ref.found"; then
    golden_x=dont_care
    echo "run.sh: the RTL leaves values open, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/inputs/ref.found" | sed 's/^/  /'
fi

liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" "$here/job.yaml" > "$work/$top.yaml"

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------
cd "$work"
eqcheck --config "$top.yaml" > run.log 2>&1 || status=$?
grep -E 'Verdict|ERROR|error' run.log || tail -20 run.log
exit "${status:-0}"
