#!/usr/bin/env bash
# =============================================================================
# reset_xcheck.sh : four-state reset simulation in Icarus Verilog
# =============================================================================
# Usage: scripts/reset_xcheck.sh [NETLIST]
# Without a netlist the RTL of design.json is simulated.

set -u -o pipefail

fail() {
    echo "RESET X-CHECK FAIL: $*"
    exit 1
}

netlist=${1:-}
work=${CHECK_WORK:-build/checks/reset_x}
timeout_seconds=${CHECK_TIMEOUT:-1800}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

# -----------------------------------------------------------------------------
# Tools and kit models
# -----------------------------------------------------------------------------

command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
iverilog -V 2>&1 | head -n 1

kit_models=(
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    "$cells/empty.v"
)
for file in "${kit_models[@]}"; do
    [ -f "$file" ] || fail "kit model $file is missing"
done

macro_models=(tb/models/*.sv)
[ -f "${macro_models[0]}" ] || fail "no macro model in tb/models"

# -----------------------------------------------------------------------------
# Design sources
# -----------------------------------------------------------------------------

if [ -z "$netlist" ]; then
    work=$work/rtl
    mkdir -p "$work"
    rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
        || fail "design.json lists no RTL"
    read -r -a design <<< "$rtl"
    top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || fail "design.json names no top"
    command -v yosys > /dev/null || fail "yosys is not installed"

    # Icarus cannot elaborate variable selects into packed arrays of two or
    # more dimensions, which the crossbar and bank RTL use. The synthesis
    # front end elaborates the RTL instead and writes it out as plain
    # Verilog, with processes turned into registers and multiplexers and no
    # optimization. The macros and the clock gate cell stay black boxes here
    # and are simulated by their models.
    libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
    timeout "$timeout_seconds" yosys -q -l "$work/elaborate.log" -p "
        read_liberty -lib $libraries/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
        read_liberty -lib $libraries/fakeregfile_32x46.lib $libraries/fakeregfile_64x64.lib
        read_slang ${design[*]} --top $top
        hierarchy -check -top $top
        proc
        opt_clean
        write_verilog -noattr $work/rtl.v" > /dev/null 2>&1 \
        || fail "yosys could not elaborate the RTL, see $work/elaborate.log"
    sources=("$work/rtl.v" "${macro_models[@]}" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    echo "reset_xcheck: RTL, ${#design[@]} files from design.json, elaborated by yosys"
else
    [ -f "$netlist" ] || fail "netlist $netlist is missing"
    work=$work/netlist
    mkdir -p "$work"

    # The kit ships RVT models only. LVT and SLVT cells have the same
    # function, so a copy of the netlist names every cell by its RVT twin.
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v" \
        || fail "could not copy $netlist"
    sources=("$work/netlist.v" "${macro_models[@]}" "${kit_models[@]}")
    echo "reset_xcheck: netlist $netlist, cells mapped to their RVT models"
fi

for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "source $file is missing"
done

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

timeout "$timeout_seconds" iverilog -g2012 -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" \
    "${sources[@]}" tests/reset_xcheck_tb.sv > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects in always_\* processes" "$work/compile.log" | awk '!seen[$0]++' | head -n 60
widened=$(grep -c "sorry: constant selects in always_\* processes" "$work/compile.log")
[ "$widened" -eq 0 ] || echo "reset_xcheck: $widened processes made sensitive to whole vectors by iverilog (no effect on values)"
if [ $status -ne 0 ]; then
    errors=$(grep -c "error:" "$work/compile.log")
    fail "iverilog stopped with status $status and $errors errors, see $work/compile.log"
fi

# -----------------------------------------------------------------------------
# Simulate
# -----------------------------------------------------------------------------

timeout "$timeout_seconds" vvp -n "$work/reset_xcheck.vvp" > "$work/simulate.log" 2>&1
status=$?
grep -v "^VCD info" "$work/simulate.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $work/simulate.log"

verdict=$(grep "^reset_xcheck_tb: \(PASS\|FAIL\)" "$work/simulate.log")
case "$verdict" in
    "reset_xcheck_tb: PASS"*) ;;
    "reset_xcheck_tb: FAIL"*) fail "control outputs are unknown after reset" ;;
    *) fail "the bench ended without a verdict" ;;
esac

echo "RESET X-CHECK PASS: ${netlist:-RTL}"
