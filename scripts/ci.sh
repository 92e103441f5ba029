#!/usr/bin/env bash
# Landing checks, run by make ci
set -uo pipefail

passed=0
failed=0
mkdir -p build/ci
threads="${THREADS:-8}"

# run one step and log it
step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
    grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF|^check:|^utilization:|^clock tree: (PASS|FAIL|MISS)|^miss:|^listed:" "build/ci/$name.log" | head -n 60
  else
    failed=$((failed + 1))
    echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 60 "build/ci/$name.log"
  fi
}

# function: the bench on the RTL, coverage and mutants
step function signoff run signoff/sanaga_oam.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# the added benches of the owed outputs and the bus resets
step interface make interface-bench

# the layout at full size through detailed routing, the ECO and the GDS
step flow make final THREADS="$threads"

# constraints and taps on the placed layout
step early make early THREADS="$threads"

# the spare cells against their plan, and the check failing on a layout without some of them
step spares scripts/listed.sh spare-check make spare-check THREADS="$threads"
step spares-fault make spare-check-fault THREADS="$threads"

# the pending list's judge failing on stand-in checks: a figure beyond or without its row, a check that
# cannot finish, and a stale or unreadable row
step listed-fault make listed-fault

# the final netlist against the RTL
step equivalence make equivalence-final THREADS="$threads"

# floorplan and scan targets on the final layout
step floorplan make floorplan-check THREADS="$threads"
step floorplan-fault make floorplan-check-fault THREADS="$threads"
step utilization scripts/listed.sh utilization make final-utilization THREADS="$threads"

# macros, supplies, routing, antennas, constraints and slack of the final layout; misses fail unless listed
step layout signoff run signoff/sanaga_oam.toml --only lock,macros,grid,routing,antenna,parasitics,slack,electrical,constrained,exceptions,sdc --out build/ci/layout

# insertion delay and skew of both clocks on the final layout, with the parasitics of the step above
step clock-tree scripts/listed.sh clock-tree-check make clock-tree-check THREADS="$threads" CLOCK_PARASITICS="$PWD/build/ci/layout/parasitics"

# The final revision: its sources, bench, coverage and mutants, its layout from the base's pins and places
# through detailed routing, and the same checks, with the frozen ports, pins and outline
step sources-final make sources REV=final
step function-final signoff run signoff/sanaga_oam_final.toml --only lock,design,bench,coverage,mutants --out build/ci/function-final
step interface-final make interface-bench REV=final
step flow-final make final REV=final THREADS="$threads"
step early-final make early REV=final THREADS="$threads"
step spares-final scripts/listed.sh spare-check-final make spare-check REV=final THREADS="$threads"
step equivalence-final make equivalence-final REV=final THREADS="$threads"
step floorplan-final make floorplan-check REV=final THREADS="$threads"
step utilization-final scripts/listed.sh utilization-final make final-utilization REV=final THREADS="$threads"
step layout-final signoff run signoff/sanaga_oam_final.toml --only lock,macros,grid,routing,antenna,parasitics,slack,electrical,constrained,exceptions,sdc,frozen --out build/ci/layout-final
step clock-tree-final scripts/listed.sh clock-tree-check-final make clock-tree-check REV=final THREADS="$threads" CLOCK_PARASITICS="$PWD/build/ci/layout-final/parasitics"

# The 125 MHz grade of the final revision, checked like the final revision
step sources-grade make sources REV=grade
step function-grade signoff run signoff/sanaga_oam_125.toml --only lock,design,bench,coverage,mutants --out build/ci/function-grade
step interface-grade make interface-bench REV=grade
step flow-grade make final REV=grade THREADS="$threads"
step early-grade make early REV=grade THREADS="$threads"
step spares-grade scripts/listed.sh spare-check-grade make spare-check REV=grade THREADS="$threads"
step equivalence-grade make equivalence-final REV=grade THREADS="$threads"
step floorplan-grade make floorplan-check REV=grade THREADS="$threads"
step utilization-grade scripts/listed.sh utilization-grade make final-utilization REV=grade THREADS="$threads"
step layout-grade signoff run signoff/sanaga_oam_125.toml --only lock,macros,grid,routing,antenna,parasitics,slack,electrical,constrained,exceptions,sdc,frozen --out build/ci/layout-grade
step clock-tree-grade scripts/listed.sh clock-tree-check-grade make clock-tree-check REV=grade THREADS="$threads" CLOCK_PARASITICS="$PWD/build/ci/layout-grade/parasitics"

# Metal revision 1 of the final revision: its sources and bench, the metal ECO on the final revision's
# routed layout, the frozen base layers and upper metals, equivalence with its synthesized RTL, the RTL
# check, and its spares in use
step sources-m1 make sources REV=final_m1
step function-m1 signoff run signoff/sanaga_oam_final_m1.toml --only lock,design,bench,coverage,mutants --out build/ci/function-m1
step interface-m1 make interface-bench REV=final_m1
step metal-m1 make metal REV=final_m1 THREADS="$threads"
step eco-m1 signoff run signoff/sanaga_oam_final_m1.toml --only lock,frozen,equiv,rtl,structure,routing,antenna --out build/ci/eco-m1
step spares-m1 scripts/listed.sh spare-check-final_m1 make spare-check REV=final_m1 THREADS="$threads"

echo "ci: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
