#!/bin/sh
# SRAM LEF copy with antenna gate areas

# The kit's SRAM LEFs give no input pin a gate area, so neither the antenna check nor repair sees the nets
# that end on them. Give every input pin 0.06 um2 of gate, which makes repair protect those nets as it
# does nets into cells.
set -e
awk '
/^ *PIN / { in_pin = 1 }
/^ *END / && in_pin && $2 != "" { in_pin = 0 }
in_pin && /DIRECTION INPUT/ { print; print "      ANTENNAGATEAREA 0.06 ;"; added++; next }
{ print }
END { printf "sram views: %d input pins given a gate area\n", added > "/dev/stderr" }
' "$1" > "$2"
