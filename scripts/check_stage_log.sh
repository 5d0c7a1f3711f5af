#!/usr/bin/env bash
# ============================================================================
# check_stage_log.sh : fail a stage on unmatched names or constraints
# ============================================================================

# A constraint that matches nothing and an unconstrained endpoint are only
# warnings in OpenSTA, so the stage log is read for them.
log=$1
if [ ! -s "$log" ]; then
    echo "check_stage_log: $log is missing or empty"
    exit 2
fi

# STA-1111 is a Liberty arc that one corner's file lacks, not a constraint
status=0
if grep -E '\[WARNING STA-[0-9]+\].* not found|no valid objects specified' "$log" | grep -v 'STA-1111'; then
    echo "check_stage_log: $log has a constraint or a name that matches nothing"
    status=1
fi

# insert_buffer with no load pins warns and goes on, inserting nothing
if grep -E 'RSZ-3015' "$log"; then
    echo "check_stage_log: $log has a buffer insertion with no loads"
    status=1
fi
if grep -E 'There (is|are) [0-9]+ unconstrained endpoint' "$log"; then
    echo "check_stage_log: $log has unconstrained endpoints"
    status=1
fi
exit $status
