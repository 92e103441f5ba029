#!/usr/bin/env bash
# Scan shift simulation of the final netlist
set -euo pipefail

netlist="$1"
chains="$2"
work="$3"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

# Take the simulator's build and run commands from the flow
if [ -z "${SCAN_SIM_BUILD:-}" ] || [ -z "${SCAN_SIM_RUN:-}" ]; then
  echo "scan shift: FAIL, SCAN_SIM_BUILD and SCAN_SIM_RUN must give the simulator's commands"
  exit 1
fi
read -r -a build_command <<< "$SCAN_SIM_BUILD"
read -r -a run_command <<< "$SCAN_SIM_RUN"

# Check the inputs
sources=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" model/sram/*.sv "$netlist" tests/scan_shift_tb.sv)
for input in "$chains" "${sources[@]}"; do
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

# Build the netlist with the kit's cell models, as logic without delays. Both commands run in the work
# folder, so the sources are passed with their full paths.
mapfile -t sources < <(realpath "${sources[@]}")
rm -rf "$work"
mkdir -p "$work"
cd "$work"
echo "scan shift: building in $work"
start=$SECONDS
"${build_command[@]}" "${sources[@]}" > build.log 2>&1 \
  || { tail -n 30 build.log; echo "scan shift: FAIL, the build stopped"; exit 1; }
echo "scan shift: built in $((SECONDS - start)) s"

# Shift from a random start state.
start=$SECONDS
"${run_command[@]}" "${plusargs[@]}" | tee run.log
echo "scan shift: ran in $((SECONDS - start)) s"
grep -q '^scan shift: PASS' run.log
