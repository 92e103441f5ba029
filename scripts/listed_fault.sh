#!/usr/bin/env bash
# Fault test of the pending list's judge
set -uo pipefail

listed="$(cd "$(dirname "$0")" && pwd)/listed.sh"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
wrong=0
cases=0

# stand-in check: exits with its first argument after printing the others
cat > "$work/check" <<'EOF'
#!/usr/bin/env bash
status=$1
shift
printf '%s\n' "$@"
exit "$status"
EOF
chmod +x "$work/check"

# stand-in make targets, one recording its status as the flow's checks do and one not
cat > "$work/checks.mk" <<'EOF'
record = test -z "$${CHECK_STATUS_FILE:-}" || echo $$status >> "$$CHECK_STATUS_FILE"
recorded:
	@echo "miss: clk/slow/skew 0.490 ns over 0.25"; echo "miss: utilization 18.0 % under 53"; status=3; $(record); exit $$status
unrecorded:
	@echo "miss: clk/slow/skew 0.490 ns over 0.25"; echo "miss: utilization 18.0 % under 53"; exit 3
modes:
	@echo "miss: clk/slow/skew 0.490 ns over 0.25"; echo "miss: utilization 18.0 % under 53"; \
	status=3; $(record); status=2; $(record); exit $$status
EOF

# pending lists
cat > "$work/rows" <<'EOF'
sanaga_oam*:goals:die_area_um2    6,115,340 um2 against at most 4,646,000, the outline that 53% would give
stand-in:clk/slow/skew            0.490 ns over registers and SRAM clock pins against the specification's 0.25 ns
stand-in:utilization              18.0% of the core less the macros against the 53% floor of the base revision
stand-in-final:clk/slow/skew      0.100 ns against 0.25 ns in another configuration, which this key never reads
EOF
grep -v "^stand-in:utilization" "$work/rows" > "$work/skew-row"
grep -v "^stand-in:" "$work/rows" > "$work/no-rows"
sed 's/^stand-in:clk\/slow\/skew *0.490 ns/stand-in:clk\/slow\/skew  about half a nanosecond/' "$work/rows" > "$work/no-value"
sed 's/^stand-in:clk\/slow\/skew /stand-in /' "$work/rows" > "$work/no-figure"
{ cat "$work/rows"; grep "^stand-in:utilization" "$work/rows"; } > "$work/twice"
{ cat "$work/rows"; echo "stand-in:hclk/slow/skew  0.300 ns"; } > "$work/no-reason"

skew="miss: clk/slow/skew 0.490 ns over 0.25"
utilization="miss: utilization 18.2 % under 53"

# Run one case and compare the verdict with the one expected.
expect() {
  local verdict="$1" name="$2" rows="$3"
  shift 3
  cases=$((cases + 1))
  if PENDING_FILE="$rows" "$listed" stand-in "$@" > "$work/$cases.log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" = "$verdict" ]; then
    echo "listed fault: $name: $got, as expected"
    grep -m 1 "^listed: FAIL" "$work/$cases.log" | sed 's/^/    /'
  else
    echo "listed fault: FAIL, $name: $got where $verdict was expected; its output:"
    sed 's/^/    /' "$work/$cases.log"
    wrong=$((wrong + 1))
  fi
}

# misses within their rows, and a clean pass without rows
expect pass "misses within their listed values" "$work/rows" "$work/check" 3 "$skew" "$utilization"
expect pass "misses at exactly their listed values" "$work/rows" "$work/check" 3 "$skew" "miss: utilization 18.0 % under 53"
expect pass "a pass with no row" "$work/no-rows" "$work/check" 0 "check: PASS"
expect pass "misses through make, status recorded" "$work/rows" make -s -f "$work/checks.mk" recorded

# figures beyond their rows or without one
expect fail "a miss over its listed value" "$work/rows" "$work/check" 3 "miss: clk/slow/skew 0.491 ns over 0.25" "$utilization"
expect fail "a miss under its listed floor" "$work/rows" "$work/check" 3 "$skew" "miss: utilization 17.9 % under 53"
expect fail "an unlisted miss" "$work/rows" "$work/check" 3 "$skew" "$utilization" "miss: hclk/slow/skew 0.300 ns over 0.25"
expect fail "a miss in another unit" "$work/rows" "$work/check" 3 "miss: clk/slow/skew 490 ps over 250" "$utilization"
expect fail "a miss line that cannot be read" "$work/rows" "$work/check" 3 "miss: clk/slow/skew 0.490ns over 0.25" "$utilization"

# checks that could not finish
expect fail "status 2 with listed misses" "$work/rows" "$work/check" 2 "$skew" "$utilization" "check: FAIL, cannot read the layout"
expect fail "status 1 with listed misses" "$work/rows" "$work/check" 1 "$skew" "$utilization" "Error: check.tcl, 40 boom"
expect fail "status 3 without a miss line" "$work/no-rows" "$work/check" 3 "check: MISS, 1 figure over its limit"
expect fail "misses through make, status not recorded" "$work/rows" make -s -f "$work/checks.mk" unrecorded
expect fail "misses in one mode and a failure in the other" "$work/rows" make -s -f "$work/checks.mk" modes
expect fail "miss lines with status 0" "$work/rows" "$work/check" 0 "$skew" "$utilization"

# rows that must go or cannot be read
expect fail "a stale row" "$work/rows" "$work/check" 3 "$skew"
expect fail "a pass with rows left" "$work/rows" "$work/check" 0 "check: PASS"
expect fail "a row without a value" "$work/no-value" "$work/check" 3 "$skew" "$utilization"
expect fail "a row without a figure" "$work/no-figure" "$work/check" 3 "$skew" "$utilization"
expect fail "a row that stands twice" "$work/twice" "$work/check" 3 "$skew" "$utilization"
expect fail "a row without a reason" "$work/no-reason" "$work/check" 3 "$skew" "$utilization" "miss: hclk/slow/skew 0.300 ns over 0.25"
expect fail "a pending list that cannot be read" "$work/missing" "$work/check" 0 "check: PASS"

echo "listed fault: $cases cases, $wrong with the wrong verdict"
[ "$wrong" -eq 0 ]
