#!/bin/sh
# ============================================================================
# stamp.sh : content stamp of a stage's inputs
# ============================================================================

# Usage: stamp.sh STAMP [-s SETTING] [-c CONFIG SECTION] [-t SCRIPT] FILE...
# The stamp lists the sha256 of every input file and each setting. It is
# rewritten only when that list changes, so make reruns a stage on a change
# of content and never on a new date alone. With -c, only the settings file
# from its start to the end of the named section counts, so a later stage's
# setting does not rerun an earlier stage. With -t, a stage script counts
# together with every flow/ script that it sources, at any depth.

set -eu

if [ $# -lt 2 ]; then
    echo "usage: stamp.sh STAMP [-s SETTING] [-c CONFIG SECTION] [-t SCRIPT] FILE..." >&2
    exit 2
fi

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
listing="$stamp.new"
config=""

add_file() {
    if [ ! -f "$1" ]; then
        echo "stamp.sh: input $1 of $(basename "$stamp" .inputs.sha) does not exist" >&2
        rm -f "$listing"
        exit 1
    fi
    printf 'file %s %s\n' "$1" "$(sha256sum < "$1" | cut -c1-64)" >> "$listing"
}

# Sourced paths held in variables point into the kit or the library view,
# which the technology stamp covers
sourced_scripts() {
    queue=$1
    seen=""
    while [ -n "$queue" ]; do
        script=${queue%% *}
        queue=${queue#"$script"}
        queue=${queue# }
        case " $seen " in *" $script "*) continue ;; esac
        seen="$seen $script"
        [ "$script" = "$config" ] || echo "$script"
        [ -f "$script" ] || continue
        for found in $(sed -n 's/^[[:space:]]*source[[:space:]]\{1,\}\(flow\/[^[:space:];]*\).*/\1/p' "$script"); do
            queue="$queue $found"
        done
        queue=${queue# }
    done
}

: > "$listing"
while [ $# -gt 0 ]; do
    case $1 in
        -s)
            printf 'setting %s\n' "$2" >> "$listing"
            shift 2
            ;;
        -c)
            if [ ! -f "$2" ] || ! grep -Fqx "# $3" "$2"; then
                echo "stamp.sh: $2 has no section $3" >&2
                rm -f "$listing"
                exit 1
            fi
            part=$(awk -v title="# $3" '
                previous ~ /^# -+$/ && /^# [A-Za-z]/ {
                    if (found) exit
                    if ($0 == title) found = 1
                }
                { print; previous = $0 }
            ' "$2" | sha256sum | cut -c1-64)
            printf 'config %s through %s %s\n' "$2" "$3" "$part" >> "$listing"
            config=$2
            shift 3
            ;;
        -t)
            for script in $(sourced_scripts "$2"); do
                add_file "$script"
            done
            shift 2
            ;;
        *)
            add_file "$1"
            shift
            ;;
    esac
done

sort -o "$listing" "$listing"

if [ -f "$stamp" ] && cmp -s "$listing" "$stamp"; then
    rm -f "$listing"
    exit 0
fi

if [ -f "$stamp" ]; then
    echo "$(basename "$stamp" .inputs.sha): inputs changed"
    diff "$stamp" "$listing" | sed -n 's/^> /    /p' || true
fi
mv "$listing" "$stamp"
