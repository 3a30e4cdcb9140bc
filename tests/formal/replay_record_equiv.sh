#!/usr/bin/env bash
# =============================================================================
# replay_record_equiv.sh : prove a record-address mutant of mob_replay inert
# =============================================================================
# Usage: tests/formal/replay_record_equiv.sh [hold|load] [macro]

set -u -o pipefail

fail() {
    echo "REPLAY RECORD PROOF FAIL: $*"
    exit 1
}

variant=${1:-hold}
macro=${2:-1}
[[ $macro =~ ^[0-9]+$ ]] || fail "macro $macro is not a number"
work=${FORMAL_WORK:-build/formal}/replay_record_${variant}_$macro
# Unloaded the proof takes 5 to 8 minutes. A clean-clone run of the CI on a
# machine shared with a 14-thread routing run reached no verdict within
# 900 s, so the limit is 1800 s; a time-out still fails.
timeout_seconds=${FORMAL_TIMEOUT:-1800}
here=tests/formal

for tool in yosys sby yosys-abc python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "cannot create $work"

# -----------------------------------------------------------------------------
# Mutant
# -----------------------------------------------------------------------------
# hold is the drawn mutant: bit 3 of record_bundle for one macro falls to 0
# in every cycle without a pick. load clears the same bit when a pick is
# taken, which changes the written address, and the proof must fail on it.
python3 - "$variant" "$macro" rtl/mob_replay.sv "$work/mob_replay_mutant.sv" <<'PYTHON' || fail "could not write the mutant"
import sys

variant, macro, source, target = sys.argv[1:]
text = open(source).read()
hold = """      if (pick_found) begin
        record_bundle[macro] <= pick_bundle;
        record_field[macro]  <= pick_field;
        record_upper[macro]  <= pick_upper;
      end
"""
edits = {
    "hold": (hold, hold.rstrip("\n") + f" else if (macro == {macro}) begin\n"
                   "        record_bundle[macro][3] <= 1'b0;\n      end\n"),
    "load": ("        record_bundle[macro] <= pick_bundle;\n",
             f"        record_bundle[macro] <= (macro == {macro}) ? (pick_bundle & 6'b110111) : pick_bundle;\n"),
}
if variant not in edits:
    sys.exit(f"unknown variant {variant}")
old, new = edits[variant]
for pattern, replacement in ((old, new), ("module mob_replay (", "module mob_replay_mutant (")):
    if text.count(pattern) != 1:
        sys.exit(f"the text to change is not found once in {source}")
    text = text.replace(pattern, replacement)
open(target, "w").write(text)
PYTHON

# -----------------------------------------------------------------------------
# Both copies, macros cut
# -----------------------------------------------------------------------------
# The macro wrappers become ports, and every register starts at zero.
timeout "$timeout_seconds" yosys -q -l "$work/prepare.log" -p "
    read_slang $here/mob_rf_64x64_cut.sv rtl/mob_replay.sv $work/mob_replay_mutant.sv \
        --top mob_replay --top mob_replay_mutant
    proc
    expose -evert -sep __ mob_replay/t:mob_rf_64x64 mob_replay_mutant/t:mob_rf_64x64
    setundef -zero -init mob_replay mob_replay_mutant
    opt_clean
    select -assert-none mob_replay/t:mob_rf_64x64 mob_replay_mutant/t:mob_rf_64x64
    write_verilog -noattr -selected $work/copies.v" > /dev/null 2>&1 \
    || fail "yosys could not prepare the two copies, see $work/prepare.log"
grep -q "^module mob_replay_mutant" "$work/copies.v" || fail "the mutant copy is missing from $work/copies.v"

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------
cat > "$work/equiv.sby" <<SBY
[options]
mode prove
timeout $timeout_seconds

[engines]
abc pdr

[script]
read_verilog copies.v
read_verilog -formal replay_record_equiv.v
prep -top replay_record_equiv

[files]
$work/copies.v
$here/replay_record_equiv.v
SBY

timeout $((timeout_seconds + 60)) sby -f "$work/equiv.sby" > "$work/sby.log" 2>&1
status=$?
verdict=$(cat "$work/equiv/status" 2>/dev/null | awk '{print $1}')
grep -E "summary|Assert failed|DONE" "$work/sby.log" | sed 's/^.*\] //' | tail -n 8
[ $status -ne 124 ] && [ "$verdict" != TIMEOUT ] || fail "no verdict within $timeout_seconds s"
[ "$verdict" = PASS ] || fail "verdict ${verdict:-none} for variant $variant, see $work/sby.log"
echo "replay_record_equiv: variant $variant on macro $macro gives the same outputs as mob_replay"
