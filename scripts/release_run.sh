#!/usr/bin/env bash
# ============================================================================
# release_run.sh : build and sign off a commit from a clean checkout
# ============================================================================
#
# Usage: scripts/release_run.sh COMMIT FOLDER
#
# Clones the repository at COMMIT into FOLDER/src, links its build/ to the
# empty FOLDER/build, and runs each stage of the flow in turn with make, at
# the Makefile's pinned thread counts, up to `make signoff` and the views'
# comparison. Each stage's wall time and exit status go to
# FOLDER/stage_times.txt; the make output goes to FOLDER/make.log. The first
# stage that fails ends the run, with its status as the script's, except
# make signoff, whose open verdict still lets the later steps run and then
# gives the script's status.

set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: release_run.sh COMMIT FOLDER" >&2
    exit 2
fi
commit=$1
folder=$2
repository=$(git -C "$(dirname "$0")/.." rev-parse --show-toplevel)

if [ -e "$folder" ]; then
    echo "release_run.sh: $folder exists; the run starts from nothing" >&2
    exit 2
fi
mkdir -p "$folder/build"
git clone --quiet --no-hardlinks "$repository" "$folder/src"
git -C "$folder/src" checkout --quiet "$commit"
ln -s "$folder/build" "$folder/src/build"
cd "$folder/src"

times=$folder/stage_times.txt
printf '%-14s %-20s %-20s %8s %4s\n' stage start end seconds rc > "$times"
echo "commit $(git rev-parse HEAD)" >> "$times"

status=0
# RELEASE_STAGES may leave out the ECO stage, which only records its result
# while ECO=0 is the default
stages=${RELEASE_STAGES:-tech synth floorplan place cts grt route eco finish views signoff views-compare power-split}
for stage in $stages; do
    start=$(date -u +%FT%TZ)
    begin=$(date +%s)
    if [ "$stage" = signoff ]; then
        # The sign-off figures go to runs/signoff.csv in the checkout
        make signoff SIGNOFF_FLAGS=--record >> "$folder/make.log" 2>&1
    else
        make "$stage" >> "$folder/make.log" 2>&1
    fi
    rc=$?
    printf '%-14s %-20s %-20s %8d %4d\n' "$stage" "$start" "$(date -u +%FT%TZ)" \
        $(( $(date +%s) - begin )) $rc >> "$times"
    # An open verdict still lets the views be compared and the power split
    if [ $rc -ne 0 ] && [ "$stage" = signoff ]; then
        status=$rc
        continue
    fi
    if [ $rc -ne 0 ]; then
        echo "release_run.sh: make $stage failed ($rc), see $folder/make.log" >&2
        exit $rc
    fi
done
if [ $status -ne 0 ]; then
    echo "release_run.sh: make signoff ended with status $status, see $folder/make.log" >&2
    exit $status
fi
echo "release_run.sh: every stage ended with status 0, see $times"
