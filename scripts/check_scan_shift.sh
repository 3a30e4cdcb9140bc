#!/usr/bin/env bash
# =============================================================================
# check_scan_shift.sh : scan shift simulation of a stitched netlist
# =============================================================================
# Usage: scripts/check_scan_shift.sh NETLIST CHAIN_REPORT

set -u -o pipefail

fail() {
    echo "SCAN SHIFT CHECK FAIL: $*"
    exit 1
}

netlist=${1:-}
chains=${2:-}
work=${CHECK_WORK:-build/checks/scan_shift}
timeout_seconds=${CHECK_TIMEOUT:-3600}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

# -----------------------------------------------------------------------------
# Tools and inputs
# -----------------------------------------------------------------------------

command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "netlist '$netlist' is missing"
[ -n "$chains" ] && [ -f "$chains" ] || fail "chain report '$chains' is missing"
mkdir -p "$work" || fail "cannot create $work"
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

# The kit ships RVT models only, and LVT and SLVT cells have the same function.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v" || fail "could not copy $netlist"

# The models have no delays, so a flop behind more clock buffers would take
# its neighbour's new value. A run-time copy gives every flop output 1 ns, so
# all flops sample before any of them changes.
sequential=$work/$(basename "${kit_models[4]}")
sed 's/buf (QN, int_fwire_IQN);/buf #1 (QN, int_fwire_IQN);/' "${kit_models[4]}" > "$sequential" \
    || fail "could not copy the flop models"
delayed=$(grep -c 'buf #1 (QN, int_fwire_IQN);' "$sequential")
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in ${kit_models[4]}"
kit_models[4]=$sequential

# -----------------------------------------------------------------------------
# Expected chains
# -----------------------------------------------------------------------------
# One line a chain: index, clock, length, inversion (yes or no), first and
# last flop, after one header line.

plusargs=()
rows=0
while read -r index clock length inverts rest; do
    [[ "$index" =~ ^[0-9]+$ ]] || fail "unreadable line in $chains: $index $clock $length $inverts"
    case "$inverts" in
        yes) invert=1 ;;
        no)  invert=0 ;;
        *)   fail "chain $index: inversion '$inverts' is neither yes nor no" ;;
    esac
    plusargs+=("+length$index=$length" "+invert$index=$invert")
    rows=$((rows + 1))
done < <(tail -n +2 "$chains")
[ "$rows" -eq 16 ] || fail "$chains lists $rows chains, not 16"

flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_R\b' "$work/netlist.v")
[ "$flops" -gt 0 ] || fail "no scan flop in $netlist"
plusargs+=("+flops=$flops")
echo "check_scan_shift: $netlist, $flops scan flops, chains from $chains"

# -----------------------------------------------------------------------------
# Compile and simulate
# -----------------------------------------------------------------------------

timeout "$timeout_seconds" iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" \
    "$work/netlist.v" "${macro_models[@]}" "${kit_models[@]}" tests/scan_shift_tb.sv > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects in always_\* processes\|sorry: ifnone with an edge-sensitive path\|warning: Port .* is not connected\|warning: Instantiating module" \
    "$work/compile.log" | awk '!seen[$0]++' | head -n 40
[ $status -eq 0 ] || fail "iverilog stopped with status $status, see $work/compile.log"

timeout "$timeout_seconds" vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/simulate.log" 2>&1
status=$?
grep "^scan_shift_tb:" "$work/simulate.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $work/simulate.log"

verdict=$(grep "^scan_shift_tb: \(PASS\|FAIL\)" "$work/simulate.log")
case "$verdict" in
    "scan_shift_tb: PASS"*) ;;
    "scan_shift_tb: FAIL"*) fail "${verdict#scan_shift_tb: }" ;;
    *) fail "the bench ended without a verdict" ;;
esac

echo "SCAN SHIFT CHECK PASS: $netlist"
