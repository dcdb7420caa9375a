#!/usr/bin/env bash
# Four-state reset check of the sar_slice RTL in Icarus.
# Usage: scripts/xcheck.sh [PATCH]. With a patch, the RTL is copied to the
# scratch folder and patched first. Exit 1 means an unknown control output or
# a failed access, exit 2 means the check could not run.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=${1:-}
work=$root/build/checks/xcheck${patch_file:+_patched}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$pdk/sg13g2_sram/verilog
cells=$pdk/sg13g2_stdcell/verilog

broken() {
    echo "xcheck: cannot run: $*" >&2
    exit 2
}

# Tools and kit models
command -v iverilog >/dev/null || broken "iverilog not found"
command -v vvp >/dev/null || broken "vvp not found"
models=(
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
)
for model in "${models[@]}"; do
    [ -f "$model" ] || broken "missing kit model $model"
done

# RTL, patched in a copy when asked
rm -rf "$work"
mkdir -p "$work"
rtl=$root/rtl
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || broken "missing patch $patch_file"
    cp -r "$root/rtl" "$work/rtl"
    patch -s -p1 -d "$work" < "$patch_file" || broken "patch $patch_file does not apply"
    rtl=$work/rtl
fi
sources=("$rtl"/common/*.v "$rtl"/port/*.v "$rtl"/slice/*.v)

# Compile
# The kit's cell models carry specify paths that Icarus does not support. Those
# messages are dropped, and any other message fails the compile.
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$work/xcheck.vvp" \
    "$root/tests/xcheck_tb.v" "${sources[@]}" "${models[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$work/compile.log" > "$work/compile_other.log"
if [ $status -ne 0 ] || [ -s "$work/compile_other.log" ]; then
    cat "$work/compile_other.log" >&2
    broken "compile failed (status $status)"
fi

# Simulate
(cd "$work" && timeout 600 vvp -n xcheck.vvp) > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && broken "simulation timed out, see $work/sim.log"
[ $status -ne 0 ] && broken "vvp exited with $status, see $work/sim.log"

grep '^XCHECK' "$work/sim.log"
if grep -qx 'XCHECK FAIL' "$work/sim.log" || grep -q '^XCHECK FAIL:' "$work/sim.log"; then
    echo "xcheck: FAIL${patch_file:+ with $patch_file}, see $work/sim.log" >&2
    exit 1
fi
grep -qx 'XCHECK PASS' "$work/sim.log" || broken "no verdict in $work/sim.log"
echo "xcheck: PASS"
