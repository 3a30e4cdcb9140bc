#!/usr/bin/env bash
# =============================================================================
# stage_stamp.sh : keep flow stages whose inputs' content is unchanged
# =============================================================================
# The stock flow decides by file dates, so a fresh checkout redoes every stage
# and a changed hook redoes none. Each finished stage gets a stamp, a hash of
# its inputs chained to the stages before it. Before a run, stages whose stamp
# matches are dated anew in their old order, and the first stage that differs
# is removed with every stage after it.
#
#   stage_stamp.sh prepare VARIANT
#   stage_stamp.sh record  VARIANT

set -euo pipefail

action=$1
variant=$2
work=build/flow
results=$work/results/asap7/cobar_mob/$variant
logs=$work/logs/asap7/cobar_mob/$variant
reports=$work/reports/asap7/cobar_mob/$variant
objects=$work/objects/asap7/cobar_mob/$variant

stages=(synth floorplan place cts route eco finish)

# -----------------------------------------------------------------------------
# Inputs by stage
# -----------------------------------------------------------------------------
# Flow files that no stage names count for synthesis, so that a new hook
# redoes everything until it is given its stage.

declare -A prefix=([synth]=1 [floorplan]=2 [place]=3 [cts]=4 [route]=5 [eco]=5_4 [finish]=6)
declare -A product=([synth]=1_synth.odb [floorplan]=2_floorplan.odb [place]=3_place.odb
                    [cts]=4_cts.odb [route]=5_route.odb [eco]=5_4_eco.odb [finish]=6_final.gds)
declare -A hooks=(
    [floorplan]="flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl"
    [place]="flow/set_rc.tcl flow/scan_stitch.tcl flow/place.tcl flow/place_report.tcl flow/path_summary.tcl"
    [cts]="flow/clock_prepare.tcl flow/clock_finish.tcl flow/clock_arrival.tcl flow/scan_reorder.tcl"
    [route]="flow/global_route.tcl flow/global_route_repair.tcl flow/global_route_report.tcl flow/detail_route.tcl"
    [eco]="flow/eco_extract.tcl flow/eco.tcl flow/eco_paths.tcl flow/eco_route.tcl"
    [finish]="flow/final_prepare.tcl flow/final_timing.tcl"
)

# Checks, pictures and the hand-off view scripts read a finished run and
# belong to no stage.
staged=" ${hooks[*]} "
unstaged=""
for file in flow/*.tcl; do
    case $file in flow/views_*.tcl|flow/pin_order.tcl|flow/check_place.tcl|flow/place_image.tcl|flow/layout_image.tcl) continue ;; esac
    case $staged in *" $file "*) ;; *) unstaged="$unstaged $file" ;; esac
done

rtl=${STAMP_VERILOG:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
hooks[synth]="$rtl flow/config.mk constraints/cobar_mob.sdc constraints/cobar_mob_flow.sdc
              $unstaged"

tools=$(openroad -version 2>/dev/null | head -n 1; yosys -V 2>/dev/null | head -n 1)

stage_key() {
    local previous=$1 stage=$2
    {
        echo "$previous $stage"
        [ "$stage" = synth ] && echo "$tools ${STAMP_SETTINGS:-} $rtl"
        for file in ${hooks[$stage]}; do
            [ -f "$file" ] || { echo "stage_stamp: $file is missing" >&2; exit 1; }
            echo "$file $(sha256sum < "$file")"
        done
    } | sha256sum | cut -d ' ' -f 1
}

# The ECO's files (5_4_*) share the routing prefix but are the eco stage's.
# Up to 9fee1bb the routing stage's exclusion of them applied to the eco
# stage too, which then found no file of its own: a changed ECO hook left the
# old 5_4_eco.odb in place, the next record stamped it with the new key, and
# the eco stage was kept (first seen on run 36's build folder).
stage_files() {
    if [ "$1" = route ]; then
        find "$results" "$logs" "$reports" -maxdepth 1 -type f -name "${prefix[$1]}_*" ! -name "5_4_*" 2>/dev/null || true
    else
        find "$results" "$logs" "$reports" -maxdepth 1 -type f -name "${prefix[$1]}_*" 2>/dev/null || true
    fi
    if [ "$1" = synth ]; then
        find "$results" -maxdepth 1 -type f \( -name mem.json -o -name clock_period.txt \) 2>/dev/null || true
    fi
}

# -----------------------------------------------------------------------------
# Prepare: redate matching stages, remove the rest
# -----------------------------------------------------------------------------

if [ "$action" = prepare ]; then
    key=""
    keep=1
    kept=()
    for stage in "${stages[@]}"; do
        key=$(stage_key "$key" "$stage")
        stamp=$results/.stamp_$stage
        if [ $keep -eq 1 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ] \
                && [ -f "$stamp.times" ] && [ -f "$results/${product[$stage]}" ]; then
            kept+=("$stamp.times")
            echo "stage_stamp: $variant $stage kept"
        else
            if [ $keep -eq 1 ] && [ -n "$(stage_files "$stage")" ]; then
                echo "stage_stamp: $variant $stage and later stages are redone"
            fi
            keep=0
            stage_files "$stage" | xargs -r rm -f
            rm -f "$stamp" "$stamp.times"
        fi
    done

    # Kept files get their recorded dates shifted to just before now, which
    # keeps their order and ties exactly. The kit's copies and the stages'
    # own inputs, whose content the stamps hold, go before them, so that a
    # checkout made after the run's start does not look newer.
    # Dates written by touch alone fall on a coarse clock and reorder them.
    [ ${#kept[@]} -gt 0 ] && cat "${kept[@]}" | python3 -c '
import os, sys, time
rows = [line.split(" ", 1) for line in sys.stdin.read().splitlines()]
shift = time.time_ns() - 1_000_000_000 - max(int(stamp) for stamp, _ in rows)
for stamp, path in rows:
    if not os.path.exists(path):
        sys.exit("stage_stamp: kept file %s is missing" % path)
    when = int(stamp) + shift
    os.utime(path, ns=(when, when))
earliest = min(int(stamp) for stamp, _ in rows) + shift - 1_000_000_000
for path in sys.argv[2:]:
    if os.path.isfile(path):
        os.utime(path, ns=(earliest, earliest))
for root, _, names in os.walk(sys.argv[1]):
    for name in names:
        os.utime(os.path.join(root, name), ns=(earliest, earliest))
' "$objects" ${hooks[*]} design.json
    exit 0
fi

# -----------------------------------------------------------------------------
# Record: stamp every finished stage
# -----------------------------------------------------------------------------

if [ "$action" = record ]; then
    key=""
    for stage in "${stages[@]}"; do
        key=$(stage_key "$key" "$stage")
        [ -f "$results/${product[$stage]}" ] || break
        echo "$key" > "$results/.stamp_$stage"
        stage_files "$stage" | xargs -r stat -c '%.9Y %n' | sed 's/\.//' > "$results/.stamp_$stage.times"
    done
    exit 0
fi

echo "stage_stamp: unknown action $action" >&2
exit 1
