#!/usr/bin/env bash
# =============================================================================
# cq_flush_equiv.sh : prove a flush-search mutant of mob_cq inert
# =============================================================================
# Usage: tests/formal/cq_flush_equiv.sh [drawn|node|release]

set -u -o pipefail

fail() {
    echo "CQ FLUSH PROOF FAIL: $*"
    exit 1
}

variant=${1:-drawn}
work=${FORMAL_WORK:-build/formal}/cq_flush_$variant
# Unloaded the proof takes 5 to 8 minutes. A clean-clone run of the CI on a
# machine shared with a 14-thread routing run reached no verdict within
# 900 s, so the limit is 1800 s; a time-out still fails.
timeout_seconds=${FORMAL_TIMEOUT:-1800}
here=tests/formal

case $variant in
    drawn|node|release) ;;
    *) fail "unknown variant $variant" ;;
esac
for tool in yosys sby yosys-abc yices-smt2 python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "cannot create $work"

depth=$(sed -n 's/^ *parameter int BANK_DEPTH *= *\([0-9]*\).*/\1/p' rtl/cobar_mob.sv)
[ -n "$depth" ] || fail "BANK_DEPTH not found in rtl/cobar_mob.sv"

# -----------------------------------------------------------------------------
# Mutant
# -----------------------------------------------------------------------------
# drawn is the sign-off mutant: in the search from the head, node 0 of the
# second level ignores slots 0 and 1. node clears the whole node, so slots 0
# to 3 are ignored, which a legal flush reaches. release keeps the drawn
# mutant and lifts the rule that only committed stores are released. The
# probe holds the original and mutated searches alone.
python3 - "$variant" rtl/mob_cq.sv "$work" <<'PYTHON' || fail "could not write the mutant"
import sys

variant, source, work = sys.argv[1:]
text = open(source).read()
begin = "  function automatic logic [5:0] lowest_set("
end = "  function automatic logic [4:0] ring_next("
node = "      found2[node] = found1[2*node] || found1[2*node+1];\n"
stuck = {
    "drawn":   "      found2[node] = (node != 0 && found1[2*node]) || found1[2*node+1];\n",
    "release": "      found2[node] = (node != 0 && found1[2*node]) || found1[2*node+1];\n",
    "node":    "      found2[node] = node != 0 && (found1[2*node] || found1[2*node+1]);\n",
}[variant]
for pattern in (begin, end, node):
    if text.count(pattern) != 1:
        sys.exit(f"the text to change is not found once in {source}")

helpers = text[text.index(begin):text.index(end)]
mutated = helpers.replace(node, stuck)
mutated = mutated.replace("lowest_set(", "lowest_set_mutant(").replace("first_from(", "first_from_mutant(")
mutated = mutated.replace("whole_search = lowest_set_mutant(vector)", "whole_search = lowest_set(vector)")
text = text.replace(end, mutated + end)
for old, new in (("assign flush_search = first_from(", "assign flush_search = first_from_mutant("),
                 ("module mob_cq #(", "module mob_cq_mutant #(")):
    if text.count(old) != 1:
        sys.exit(f"the text to change is not found once in {source}")
    text = text.replace(old, new)
open(f"{work}/mob_cq_mutant.sv", "w").write(text)

functions = text[text.index(begin):text.index(end)]
probe = ("module cq_search_probe (\n"
         "  input  logic [31:0] vector,\n"
         "  input  logic [4:0]  start,\n"
         "  output logic [5:0]  original,\n"
         "  output logic [5:0]  result\n"
         ");\n\n" + functions +
         "  assign original = first_from(vector, start);\n"
         "  assign result   = first_from_mutant(vector, start);\n\n"
         "endmodule\n")
open(f"{work}/cq_search_probe.sv", "w").write(probe)
PYTHON

# -----------------------------------------------------------------------------
# Both copies, macros cut
# -----------------------------------------------------------------------------
# Every register and the searches become outputs, so the miter compares the
# whole state of the two copies, and every register starts at zero.
searches="flush_search slot_flushed head_search staying"
timeout "$timeout_seconds" yosys -q -l "$work/prepare.log" -p "
    read_slang $here/mob_rf_32x46_cut.sv rtl/mob_cq.sv $work/mob_cq_mutant.sv $work/cq_search_probe.sv \
        --top mob_cq --top mob_cq_mutant --top cq_search_probe -G BANK_DEPTH=$depth -G CLUSTER=2
    proc
    expose -evert -sep __ mob_cq/t:mob_rf_32x46 mob_cq_mutant/t:mob_rf_32x46
    expose $(for name in $searches; do echo -n "mob_cq/$name mob_cq_mutant/$name "; done)
    expose -dff mob_cq mob_cq_mutant
    setundef -zero -init mob_cq mob_cq_mutant
    opt_clean
    select -assert-none mob_cq/t:mob_rf_32x46 mob_cq_mutant/t:mob_rf_32x46
    miter -equiv -make_outputs -flatten mob_cq mob_cq_mutant cq_miter
    select cq_miter cq_search_probe
    write_verilog -noattr -selected $work/copies.v" > /dev/null 2>&1 \
    || fail "yosys could not prepare the two copies, see $work/prepare.log"
grep -q "^module cq_miter" "$work/copies.v" || fail "the miter is missing from $work/copies.v"

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------
# search  the original search returns the first set slot from its start, and
#         the mutant's agrees with it on every single run of set slots
# base    the invariants hold from reset
# step    from any state that meets them, the invariants hold a cycle later
# copies  while the two searches agree, so do the copies
# trace   the copies agree from reset for 12 cycles under the assumptions
# The step starts from free registers, so their initial values are removed
# once proc has turned them into attributes.
defines=""
[ "$variant" = release ] && defines="-DFREE_RELEASE"
cat > "$work/equiv.sby" <<SBY
[tasks]
search
base
step
copies
trace

[options]
search: mode prove
search: depth 1
base: mode bmc
base: depth 8
step: mode bmc
step: depth 2
copies: mode prove
copies: depth 1
trace: mode bmc
trace: depth 12
timeout $timeout_seconds

[engines]
search: smtbmc yices
base: smtbmc yices
step: abc bmc3
copies: smtbmc yices
trace: smtbmc yices

[script]
read_verilog -formal copies.v
step: verilog_defines -DSTEP
copies: verilog_defines -DCOPIES
trace: verilog_defines -DTRACE
read_verilog -formal -sv $defines cq_flush_equiv.sv
chparam -set DEPTH $depth cq_flush_equiv cq_search_check
step: hierarchy -top cq_flush_equiv
step: proc
step: attrmap -remove init
search: prep -flatten -top cq_search_check
~search: prep -flatten -top cq_flush_equiv
setundef -undriven -anyseq

[files]
$work/copies.v
$here/cq_flush_equiv.sv
SBY

failures=0
for task in search base step copies trace; do
    start=$SECONDS
    timeout $((timeout_seconds + 60)) sby -f "$work/equiv.sby" $task > "$work/$task.log" 2>&1
    status=$?
    verdict=$(awk '{print $1}' "$work/equiv_$task/status" 2>/dev/null)
    [ $status -eq 124 ] && verdict=TIMEOUT
    echo "$task: ${verdict:-none} in $((SECONDS - start)) s"
    grep -h "Assert failed\|failed assertion" "$work/$task.log" | sed 's/^.*\] //' | head -n 2
    [ "$verdict" = PASS ] || failures=$((failures + 1))
done
[ $failures -eq 0 ] || fail "$failures of 5 checks without a pass for variant $variant, see $work"
echo "cq_flush_equiv: variant $variant gives the same outputs as mob_cq"
