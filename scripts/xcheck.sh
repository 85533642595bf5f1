#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=${XCHECK_WORK:-build/checks/xcheck}
bench=${XCHECK_BENCH:-tb/tkm_xcheck_tb.sv}
models=(tb/models/*.sv)

fail() {
    echo "FAIL $*"
    exit 1
}

for tool in iverilog vvp yosys python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in "$bench" "${models[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

simulate() {
    local name=$1
    shift
    local dir=$work/$name
    mkdir -p "$dir"
    for file in "$@"; do
        [ -f "$file" ] || fail "missing $file"
    done

    # The bench comes first so that its time scale also applies to the design files.
    if ! timeout 600 iverilog -g2012 -s tkm_xcheck_tb -o "$dir/xcheck.vvp" "$bench" "$@" "${models[@]}" \
        >"$dir/compile.log" 2>&1; then
        tail -20 "$dir/compile.log"
        fail "$name: iverilog failed, log in $dir/compile.log"
    fi
    local status=0
    timeout 600 vvp -n "$dir/xcheck.vvp" >"$dir/simulation.log" 2>&1 || status=$?
    grep '^XCHECK' "$dir/simulation.log" | sed "s/^/$name: /"
    [ "$status" -eq 0 ] || fail "$name: vvp exited with $status, log in $dir/simulation.log"
    if grep -q '^XCHECK FAIL' "$dir/simulation.log" || ! grep -qx 'XCHECK PASS' "$dir/simulation.log"; then
        fail "$name: control outputs unknown or access failed, log in $dir/simulation.log"
    fi
    echo "PASS $name"
}

# RTL
check_rtl() {
    local design=$1
    [ -f "$design" ] || fail "missing $design"
    local files
    files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
        || fail "cannot read the file list of $design"
    # shellcheck disable=SC2086
    simulate rtl $files
}

# NETLIST
# Cells take their function from the slow-corner Liberty. The project's models of the clock gate, the set/reset
# flop and the SRAM replace the Liberty ones, which lack the clock gate or differ in their pins.
check_netlist() {
    local netlist=$1
    [ -f "$netlist" ] || fail "missing $netlist"
    [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
    local lib=$FLOW_HOME/platforms/asap7/lib/NLDM
    local script=""
    for vt in LVT SLVT; do
        for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
            SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
            [ -f "$lib/asap7sc7p5t_$group" ] || fail "missing $lib/asap7sc7p5t_$group"
            script+="read_liberty -ignore_miss_func $lib/asap7sc7p5t_$group; "
        done
    done
    local own
    own=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "${models[@]}" | tr '\n' ' ')
    mkdir -p "$work/netlist"
    yosys -q -p "$script delete $own; write_verilog -noattr $work/netlist/cells.v" >"$work/netlist/yosys.log" 2>&1 \
        || fail "yosys could not write the cell models, log in $work/netlist/yosys.log"
    simulate netlist "$netlist" "$work/netlist/cells.v"
}

case "${1:-all}" in
    rtl) check_rtl "${2:-design.json}" ;;
    netlist) check_netlist "${2:-build/tkm/synth.v}" ;;
    all)
        check_rtl design.json
        check_netlist build/tkm/synth.v
        ;;
    *) fail "unknown argument $1, expected rtl [DESIGN_JSON] or netlist [NETLIST]" ;;
esac
