#!/usr/bin/env bash
# Scan shift simulation of a placed, stitched netlist in Icarus.
# Usage: scripts/scan_shift.sh port|slice [CASE]. CASE is an OpenROAD script
# that edits the database before the netlist is written. SCAN_PORT_DB and
# SCAN_SLICE_DB name a later database than the placed one. Exit 1 means a
# chain failed, exit 2 means the check could not run.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
case_script=${2:-}
scratch=$root/build/checks/scan
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$pdk/sg13g2_sram/verilog
cells=$pdk/sg13g2_stdcell/verilog

broken() {
    echo "scan_shift: cannot run: $*" >&2
    exit 2
}

[ "$level" = port ] || [ "$level" = slice ] || broken "usage: $0 port|slice [CASE]"
[ -z "$case_script" ] || [ -f "$case_script" ] || broken "missing case $case_script"
case_script=${case_script:+$(cd "$(dirname "$case_script")" && pwd)/$(basename "$case_script")}
for tool in openroad iverilog vvp; do
    command -v $tool >/dev/null || broken "$tool not found"
done
for model in "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$cells"/sg13g2_stdcell.v "$cells"/sg13g2_udp.v; do
    [ -f "$model" ] || broken "missing kit model $model"
done

# Cell models with a delay on Q
# The kit's models have no delays in Icarus. Behind a clock tree, a register
# with more buffers ahead of its clock pin than its neighbour can then take
# the neighbour's new Q on the same edge and lose a bit. A scratch copy of
# the models with 100 ps on every register output keeps each shift to one bit.
work=$scratch/$level${case_script:+_case}
rm -rf "$work"
mkdir -p "$work"
cell_models=$work/sg13g2_stdcell_qdelay.v
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$cell_models"
outputs=$(grep -cE '^\s*buf \((Q|Q_N), ' "$cells/sg13g2_stdcell.v")
delayed=$(grep -cE '^\s*buf #0.1 \((Q|Q_N), ' "$cell_models")
[ "$outputs" -gt 0 ] && [ "$outputs" -eq "$delayed" ] || broken "Q delay applied to $delayed of $outputs outputs"

# Netlist, expected lengths and DUT instance of one level
write_level() {
    local database=$1 out=$2 log=$2/scan_chains.log
    [ -f "$database" ] || broken "missing $database"
    mkdir -p "$out"
    SCAN_DB=$database SCAN_OUT=$out SCAN_CHAINS=$3 SCAN_CLOCKS=$4 SCAN_FIXED=$5 SCAN_CASE=$6 \
        openroad -no_init -no_splash -exit "$root/scripts/scan_chains.tcl" > "$log" 2>&1 ||
        { tail -20 "$log" >&2; broken "netlist of $database not written, see $log"; }
    grep -q '^\[ERROR' "$log" && { grep '^\[ERROR' "$log" >&2; broken "errors in $log"; }
    [ -f "$out/scan_chains.vh" ] && [ -f "$out/scan_dut.vh" ] || broken "no include in $out"
}

# Chains of one partition, indices 0 and 1
port_case=
[ "$level" = port ] && port_case=$case_script
port_out=$work/sar_port
write_level "${SCAN_PORT_DB:-$root/build/sar_port/3_place.odb}" "$port_out" "core_clk 0 line_clk 1" "core_clk line_clk" "" "$port_case"
netlists=("$port_out/sar_port.v")
out=$port_out

# The top's own chains are 8 to 11, and partition n carries 2n and 2n+1.
if [ "$level" = slice ]; then
    core_length=$(sed -n 's/^chain 0: \([0-9]*\) flip-flops expected$/\1/p' "$port_out/scan_chains.log")
    line_length=$(sed -n 's/^chain 1: \([0-9]*\) flip-flops expected$/\1/p' "$port_out/scan_chains.log")
    [ -n "$core_length" ] && [ -n "$line_length" ] || broken "no partition chain lengths in $port_out/scan_chains.log"
    fixed=
    for port in 0 1 2 3; do
        fixed="$fixed $((2 * port)) $core_length $((2 * port + 1)) $line_length"
    done
    out=$work/sar_slice
    write_level "${SCAN_SLICE_DB:-$root/build/sar_slice/3_place.odb}" "$out" "core_clk 8 axi_clk 9 rx_clk_a 10 rx_clk_b 11" \
        "scan_clk" "$fixed" "$case_script"
    netlists+=("$out/sar_slice.v")
fi
grep '^chain ' "$out/scan_chains.log"

# Compile
# Messages about the specify paths of the kit's models are dropped, and any
# other message fails the compile.
iverilog -g2012 -DFUNCTIONAL -I "$out" -s scan_shift_tb -o "$out/scan_shift.vvp" \
    "$root/tests/scan_shift_tb.sv" "${netlists[@]}" "$cell_models" "$cells/sg13g2_udp.v" \
    "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    > "$out/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$out/compile.log" > "$out/compile_other.log"
if [ $status -ne 0 ] || [ -s "$out/compile_other.log" ]; then
    head -20 "$out/compile_other.log" >&2
    broken "compile failed (status $status), see $out/compile.log"
fi

# Simulate
(cd "$out" && timeout 3600 vvp -n scan_shift.vvp) > "$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && broken "simulation timed out, see $out/sim.log"
[ $status -ne 0 ] && broken "vvp exited with $status, see $out/sim.log"

grep '^SCAN' "$out/sim.log"
if grep -q '^SCAN FAIL' "$out/sim.log"; then
    echo "scan_shift: $level FAIL${case_script:+ with $case_script}, see $out/sim.log" >&2
    exit 1
fi
grep -q '^SCAN PASS' "$out/sim.log" || broken "no verdict in $out/sim.log"
echo "scan_shift: $level PASS"
