#!/usr/bin/env bash
# Reset crossings of the host interface, simulated on a netlist of host_if in which
# every flip-flop sees the resets and its next-state logic with a delay of its own.
# Usage: scripts/reset_skew.sh WORK [REVISION]. With a commit or a checkout's folder,
# the RTL comes from there instead of the working tree; the bench always comes
# from the working tree.
# Exit 1 means a run failed, exit 2 means the check could not run.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:?usage: reset_skew.sh WORK [REVISION | FOLDER]}
revision=${2:-}
seeds=${RESET_SKEW_SEEDS:-1}
jobs=${RESET_SKEW_JOBS:-4}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

broken() {
    echo "reset_skew: cannot run: $*" >&2
    exit 2
}

# Tools and kit models
for tool in yosys yosys-config verilator python3 make; do
    command -v $tool >/dev/null || broken "$tool not found"
done
models=(
    "$pdk/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$pdk/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$pdk/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$pdk/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for model in "${models[@]}"; do
    [ -f "$model" ] || broken "missing kit model $model"
done
simcells=$(yosys-config --datdir)/simcells.v
[ -f "$simcells" ] || broken "missing $simcells"

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
cp "$simcells" "$work/simcells.v"

# Sources named by design.json
python3 - "$root/design.json" > "$work/sources.txt" <<'EOF' || broken "design.json has no file lists"
import json, sys
design = json.load(open(sys.argv[1]))
for path in design["files"]:
    print("rtl", path)
for path in design["bench"]["files"]:
    print("bench", path)
EOF
mapfile -t rtl_files < <(awk '$1 == "rtl" {print $2}' "$work/sources.txt")
mapfile -t bench_files < <(awk '$1 == "bench" {print $2}' "$work/sources.txt")
[ ${#rtl_files[@]} -gt 0 ] && [ ${#bench_files[@]} -gt 0 ] || broken "design.json lists no RTL or bench"
for file in "${rtl_files[@]}" "${bench_files[@]}" tb/reset_crossing_tests.svh tb/sar_slice_tests.svh; do
    [ -f "$root/$file" ] || broken "missing $file"
done

# RTL from the working tree, another checkout or a commit
source_rtl=$root
if [ -d "$revision" ]; then
    source_rtl=$(cd "$revision" && pwd)
elif [ -n "$revision" ]; then
    source_rtl=$work/revision
    for file in "${rtl_files[@]}"; do
        mkdir -p "$source_rtl/$(dirname "$file")"
        git -C "$root" show "$revision:$file" > "$source_rtl/$file" 2>/dev/null \
            || broken "$file is not in revision $revision"
    done
fi
for file in "${rtl_files[@]}"; do
    [ -f "$source_rtl/$file" ] || broken "missing $source_rtl/$file"
done

# Netlist of host_if in generic cells. Yosys reads every slice and common file and
# keeps what host_if instantiates, so a new submodule needs no change here.
yosys_files=()
for file in "${rtl_files[@]}"; do
    case $file in
        rtl/slice/*|rtl/common/reset_sync.v|rtl/common/sync_2ff.v) yosys_files+=("$source_rtl/$file") ;;
    esac
done
yosys -q -l "$work/yosys.log" -p "read_verilog -sv ${yosys_files[*]}; hierarchy -top host_if; \
    synth -flatten -top host_if; opt_clean -purge; stat; write_verilog -noattr -noexpr $work/host_if_generic.v" \
    > /dev/null 2>&1 || broken "synthesis of host_if failed, see $work/yosys.log"

# Bench sources: host_if and top_registers come from the netlist
sim_rtl=()
for file in "${rtl_files[@]}"; do
    case $file in
        rtl/slice/host_if.v|rtl/slice/top_registers.v) ;;
        *) sim_rtl+=("$source_rtl/$file") ;;
    esac
done
bench=()
for file in "${bench_files[@]}"; do
    bench+=("$root/$file")
done

# The two kit cells in the RTL, as the sign-off bench models them
cat > "$work/kit_cells.v" <<'EOF'
`timescale 1ns / 1ps
module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
    assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
    logic enable;
    always_latch
        if (!CLK)
            enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
EOF

# One bench per seed
build_seed() {
    local seed=$1
    local folder=$work/seed_$seed
    mkdir -p "$folder"
    python3 "$root/scripts/reset_skew_delays.py" "$work/host_if_generic.v" "$folder/host_if_skew.v" \
        --table "$folder/delays.csv" --seed "$seed" \
        --parameters-from "$source_rtl/rtl/slice/host_if.v" > "$folder/delays.log" 2>&1 || return 2
    (cd "$root" && verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
        --output-groups 4 --output-split-cfuncs 1000 --prefix Vbench -o bench \
        --Mdir "$folder/obj" --top-module sar_slice_tb -I"$root" -I"$root/tb" \
        "$work/kit_cells.v" "${models[@]}" "$work/simcells.v" "$folder/host_if_skew.v" \
        "${sim_rtl[@]}" "${bench[@]}") > "$folder/build.log" 2>&1 || return 2
    make -s -C "$folder/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
        >> "$folder/build.log" 2>&1 || return 2
    [ -x "$folder/obj/bench" ] || return 2
}

pids=()
for seed in $seeds; do
    build_seed "$seed" &
    pids+=($!)
done
for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || broken "bench build failed, see $work/seed_$(echo $seeds | cut -d' ' -f$((index + 1)))"
done

# Runs, a few at a time: each kind of access of the core reset sweep and each
# target of the AXI reset sweep (LOSS_FRAMES, ERR_LIMIT, EVENT_ENABLE and a
# calendar entry) on its own
runs=()
for kind in 0 1 2 3; do
    runs+=("core_reset_sweep kind=$kind")
done
for target in 4 6 7 8; do
    runs+=("axi_reset_sweep target=$target")
done
run_one() {
    local seed=$1 test=$2 choice=$3
    local log=$work/seed_$seed/${test}_${choice/=/}.log
    (cd "$root" && timeout 900 "$work/seed_$seed/obj/bench" +test="$test" +"$choice" +ready_settle_ns=3 \
        +period_ns=7.142) > "$log" 2>&1
    echo "$?" > "$log.status"
}
export -f run_one
export work root
for seed in $seeds; do
    for run in "${runs[@]}"; do
        echo "$seed $run"
    done
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1" "$2"'

# Verdict
failed=0
for seed in $seeds; do
    for run in "${runs[@]}"; do
        read -r test choice <<< "$run"
        log=$work/seed_$seed/${test}_${choice/=/}.log
        status=$(cat "$log.status" 2>/dev/null || echo missing)
        [ "$status" = 124 ] && broken "seed $seed $run timed out, see $log"
        grep -q '^SWEEP ' "$log" || broken "seed $seed $run printed no sweep summary (status $status), see $log"
        grep '^SWEEP ' "$log" | sed "s/^/seed $seed $choice: /"
        if [ "$status" = 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
            continue
        fi
        grep -qx 'BENCH FAIL' "$log" || broken "seed $seed $run ended without a verdict (status $status), see $log"
        grep -m 6 'ERROR' "$log" | sed "s/^/seed $seed $choice: /"
        failed=1
    done
done
if [ $failed -ne 0 ]; then
    echo "reset_skew: FAIL${revision:+ at $revision}, logs in $work" >&2
    exit 1
fi
echo "reset_skew: PASS"
