#!/bin/sh
# ======================================================================
# run.sh
# Generate, compile and run one Murphi model variant
# ======================================================================
# usage: run.sh MODEL NAME EXPECT [CONST=VALUE ...]
# EXPECT is "pass" or the text of the error that must be reported.
# LIVENESS=off drops the liveness property, which is slow on big runs.

set -eu

model=$1
name=$2
expect=$3
shift 3

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../build/model}
mkdir -p "$out"

command -v rumur >/dev/null || { echo "FAIL $name: rumur is not installed"; exit 1; }

# constants
source_file=$out/$name.m
cp "$here/$model.m" "$source_file"
for setting in "$@"; do
  if [ "$setting" = LIVENESS=off ]; then
    sed -i '/^liveness/,/;$/d' "$source_file"
    continue
  fi
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant  *: " "$source_file" || { echo "FAIL $name: no constant $constant"; exit 1; }
  sed -i "s/^\(  $constant  *: \)[^;]*;/\1$value;/" "$source_file"
done

# generate and compile
rumur --threads 2 --pack-state off --set-capacity 3000000000 \
      --output "$out/$name.c" "$source_file"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# check
start=$(date +%s)
status=0
timeout "${MODEL_TIMEOUT:-300}" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: time-out after $seconds s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "PASS $name: $states in $seconds s"
    exit 0
  fi
  echo "FAIL $name: $(grep -A2 'error trace for' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -A2 -e 'error trace for' -e 'violated' "$out/$name.log" | grep -qF "$expect"; then
  echo "PASS $name: fails as expected ($expect) after $states in $seconds s"
  exit 0
fi
echo "FAIL $name: expected a failure on '$expect', see $out/$name.log"
exit 1
