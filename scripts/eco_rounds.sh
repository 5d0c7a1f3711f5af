#!/usr/bin/env bash
# ============================================================================
# eco_rounds.sh : rounds of the ECO stage, keeping the best database
# ============================================================================
#
# Usage: scripts/eco_rounds.sh ROUNDS THREADS TARGET_PS
#
# Runs flow/eco.tcl once a round, each in a process of its own (a detailed
# route after an extraction in the same process diverged in run 013), the
# first on the routed database 5_route and its parasitics 5_route.spef,
# each later one on the best database so far and its parasitics. A round
# is scored by the worst of its setup slack at SS and its hold slack at FF
# and SS, on its own extraction, and must end with no router violation.
# The rounds stop when the score reaches TARGET_PS, after ROUNDS, or when a
# round does not better the best score so far; round 1 is the exception,
# since its size guard (40 um) holds cells that round 2's (80 um) may size:
# in run 022 round 1 could not touch the worst path and read -3.4 ps
# against the routed database's -3.1 ps, and the rounds ended there, where
# round 2 of run 021 had gained 13.5 ps with the wider guard. The best
# database, the routed one (round 0) included, becomes 5_3_eco.odb with its
# parasitics, and its reports are copied to their names without the
# round's tag. The rounds and the choice go to reports/eco_rounds.txt.
#
# TARGET_PS is the score at which the rounds stop. On run 022's routed
# database sign-off read setup at SS 4.5 ps and hold at SS 4.4 ps below the
# stage's own extraction (run 021's last round: setup 1.6 ps below), so a
# round that just reaches zero can still fail sign-off.
#
# BUILD_DIR is the flow's build folder (build/mdu by default), as in the
# Makefile. Any round that fails, or a report that cannot be read, ends the
# script with an error.

set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: eco_rounds.sh ROUNDS THREADS TARGET_PS" >&2
    exit 2
fi
rounds=$1
threads=$2
target=$3
if ! [[ $target =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "eco_rounds.sh: TARGET_PS '$target' is not a number of ps" >&2
    exit 2
fi
build=${BUILD_DIR:-build/mdu}
reports=$build/reports
logs=$build/logs
mkdir -p "$reports" "$logs"

# field FILE NAME: the value of a summary line "NAME VALUE"
field() {
    local value
    value=$(awk -v name="$2" '$1 == name { print $2; found = 1 } END { if (!found) exit 1 }' "$1") || {
        echo "eco_rounds.sh: no $2 in $1" >&2
        exit 1
    }
    if ! [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
        echo "eco_rounds.sh: $2 in $1 is '$value', not a number" >&2
        exit 1
    fi
    echo "$value"
}

# score FILE: the worst of setup at SS and hold at FF and SS
score() {
    local setup hold_ff hold_ss
    setup=$(field "$1" wns_setup_ss_ps) || exit 1
    hold_ff=$(field "$1" wns_hold_ff_ps) || exit 1
    hold_ss=$(field "$1" wns_hold_ss_ps) || exit 1
    awk -v a="$setup" -v b="$hold_ff" -v c="$hold_ss" \
        'BEGIN { m = a; if (b < m) m = b; if (c < m) m = c; printf "%.2f\n", m }'
}

better() {
    awk -v a="$1" -v b="$2" 'BEGIN { exit !(a > b + 0.005) }'
}

table=$reports/eco_rounds.txt
printf '%-6s %-12s %-12s %10s %10s %10s %10s %6s\n' \
    round from to setup_ss hold_ff hold_ss score drv > "$table"

from=5_route
best_round=0
best_score=""
best_db=5_route
round=1
while [ "$round" -le "$rounds" ]; do
    to=5_3_eco_r$round
    log=$logs/eco_r$round.log
    if ! ECO_ROUND=$round ECO_FROM=$from ECO_TO=$to THREADS=$threads \
            openroad -exit -no_init -threads "$threads" flow/eco.tcl > "$log" 2>&1; then
        echo "eco_rounds.sh: round $round failed, see $log" >&2
        tail -20 "$log" >&2
        exit 1
    fi
    scripts/check_stage_log.sh "$log" || exit 1

    if [ "$round" -eq 1 ]; then
        before=$reports/eco_before_r1.txt
        best_score=$(score "$before") || exit 1
        printf '%-6s %-12s %-12s %10s %10s %10s %10s %6s\n' 0 - 5_route \
            "$(field "$before" wns_setup_ss_ps)" "$(field "$before" wns_hold_ff_ps)" \
            "$(field "$before" wns_hold_ss_ps)" "$best_score" - >> "$table"
    fi
    after=$reports/eco_r$round.txt
    this_score=$(score "$after") || exit 1
    violations=$(field "$after" router_violations) || exit 1
    printf '%-6s %-12s %-12s %10s %10s %10s %10s %6s\n' "$round" "$from" "$to" \
        "$(field "$after" wns_setup_ss_ps)" "$(field "$after" wns_hold_ff_ps)" \
        "$(field "$after" wns_hold_ss_ps)" "$this_score" "$violations" >> "$table"

    if [ "$violations" -ne 0 ] || ! better "$this_score" "$best_score"; then
        if [ "$round" -eq 1 ] && [ "$round" -lt "$rounds" ]; then
            echo "round 1 does not better round $best_round ($this_score against $best_score ps, $violations router violations): round 2 starts from $best_db with the wider guard" >> "$table"
            from=$best_db
            round=$((round + 1))
            continue
        fi
        echo "round $round does not better round $best_round ($this_score against $best_score ps, $violations router violations): rounds end" >> "$table"
        break
    fi
    best_round=$round
    best_score=$this_score
    best_db=$to
    if awk -v s="$this_score" -v t="$target" 'BEGIN { exit !(s >= t) }'; then
        echo "round $round meets setup and hold by $target ps: rounds end" >> "$table"
        break
    fi
    from=$best_db
    round=$((round + 1))
done
if [ "$round" -gt "$rounds" ]; then
    echo "$rounds rounds run" >> "$table"
fi

echo "chosen: round $best_round ($best_db), score $best_score ps" >> "$table"
cp "$build/$best_db.odb" "$build/5_3_eco.odb.part" && mv "$build/5_3_eco.odb.part" "$build/5_3_eco.odb"
cp "$build/$best_db.spef" "$build/5_3_eco.spef"
if [ "$best_round" -eq 0 ]; then
    # The routed database stands: its summary is the first round's before
    { cat "$reports/eco_before_r1.txt"; echo "round 0 (the routed database) chosen"; } > "$reports/eco.txt"
else
    for name in eco eco_before eco_repaired eco_mended eco_setup eco_hold eco_electrical \
                eco_clock_slew eco_scan_enable eco_hold_mend; do
        cp "$reports/${name}_r$best_round.txt" "$reports/$name.txt"
    done
    echo "round $best_round chosen" >> "$reports/eco.txt"
fi
cat "$table"
