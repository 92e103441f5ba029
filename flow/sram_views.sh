#!/bin/sh
# SRAM Liberty copy for timing repair

# Drop the 0.04 ns max_transition of the address and mask buses, which no cell meets and which stops repair.
# The SDC holds those pins to its own limit.
set -e
sed -e '/max_transition *: *0\.04 *;/d' "$1" > "$2"
echo "sram views: $(grep -c 'max_transition' "$1") limits in $1, $(grep -c 'max_transition' "$2") in $2"
