#!/usr/bin/env bash
# Scan shift simulation of the final netlist
set -euo pipefail

netlist="$1"
chains="$2"
work="$3"
threads="${THREADS:-4}"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

for input in "$netlist" "$chains" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  if [ ! -r "$input" ]; then
    echo "scan shift: FAIL, cannot read $input"
    exit 1
  fi
done

# Take each chain's length from the stitching report, and check that the chains hold every scan flop of
# the netlist.
plusargs=()
total=0
while read -r chain clock length first last; do
  plusargs+=("+chain$chain=$length")
  total=$((total + length))
  echo "scan shift: chain $chain on $clock, $length flops"
done < "$chains"
flops=$(grep -c '^ *sky130_fd_sc_hd__sdf' "$netlist" || true)
echo "scan shift: $total flops in ${#plusargs[@]} chains, $flops scan flops in $netlist"
if [ "${#plusargs[@]}" -ne 16 ] || [ "$total" -ne "$flops" ]; then
  echo "scan shift: FAIL, the chains do not hold every scan flop"
  exit 1
fi

# Build the netlist with the kit's cell models, as logic without delays.
rm -rf "$work"
mkdir -p "$work"
echo "scan shift: building in $work"
start=$SECONDS
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" model/sram/*.sv "$netlist" tests/scan_shift_tb.sv \
  > "$work/build.log" 2>&1 || { tail -n 30 "$work/build.log"; echo "scan shift: FAIL, the build stopped"; exit 1; }
echo "scan shift: built in $((SECONDS - start)) s"

# Shift from a random start state.
"$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" | tee "$work/run.log"
grep -q '^scan shift: PASS' "$work/run.log"
