#!/usr/bin/env bash
# ============================================================================
# reset_xcheck_fault.sh : RTL copy with the hreadyout reset removed
# ============================================================================

set -eu
output=$1
mkdir -p "$output"
cp rtl/*.sv "$output/"

# hreadyout holds its value while the bus is idle, so without its reset it
# stays unknown
file=$output/mdu_ahb_slave.sv
before=$(grep -c "hreadyout <= 1'b1;" "$file")
sed -i "0,/hreadyout <= 1'b1;/{/hreadyout <= 1'b1;/d}" "$file"
after=$(grep -c "hreadyout <= 1'b1;" "$file")
if [ "$after" -ne $((before - 1)) ]; then
    echo "reset_xcheck_fault.sh: the hreadyout reset was not found in $file"
    exit 2
fi
echo "reset_xcheck_fault.sh: $file without the hreadyout reset"
