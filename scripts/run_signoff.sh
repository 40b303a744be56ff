#!/bin/sh
# Sign-off steps in order

mkdir -p "$SIGNOFF_SUMMARY"
rm -f "$SIGNOFF_SUMMARY"/*.rc

# run one step, keep its log and outcome
step() {
  name=$1
  shift
  echo "signoff: $name started $(date -u +%H:%M:%S)"
  "$@" > "$SIGNOFF_SUMMARY/$name.log" 2>&1
  rc=$?
  echo $rc > "$SIGNOFF_SUMMARY/$name.rc"
  echo "signoff: $name ended with exit code $rc $(date -u +%H:%M:%S)"
  grep -h "^SIGNOFF " "$SIGNOFF_SUMMARY/$name.log" | tail -1
}

# the tile to its clock tree and its early views, then its routing beside the top's
# synthesis, floorplan and placement, which read only the early views
step tile-early $MAKE --no-print-directory tile-early-views
step top-place $MAKE --no-print-directory top-place &
step tile-layout $MAKE --no-print-directory signoff-tile-layout
wait

# the tile's sign-off beside the top's layout, then the top's sign-off, which needs both
step tile-signoff signoff run signoff/tau_tile.toml --record -j "$SIGNOFF_JOBS" &
step top-layout $MAKE --no-print-directory signoff-top-layout
wait
step handoff $MAKE --no-print-directory handoff

# the top's sign-off beside the own checks that read only the flow's databases, the
# hand-off views and netlists written from the databases; the clock report and flat
# timing read the netlists and parasitics that the top's sign-off writes into a folder
# that it empties first, and the power comparison reads both sign-off reports, so those
# run after it
step top-signoff signoff run signoff/tau_top.toml --record -j "$SIGNOFF_JOBS" &
step layout-checks $MAKE --no-print-directory checks-layout
step views $MAKE --no-print-directory check-views
step scan-tile $MAKE --no-print-directory gate-scan-tile
step scan-top $MAKE --no-print-directory gate-scan-top
step four-state $MAKE --no-print-directory gate-xstate
step random-start $MAKE --no-print-directory gate-random
wait
step timing-checks $MAKE --no-print-directory checks-timing
step power-levels $MAKE --no-print-directory power-levels

# summary
passed=0
failed=0
for result in "$SIGNOFF_SUMMARY"/*.rc; do
  name=$(basename "$result" .rc)
  if [ "$(cat "$result")" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "signoff: $name failed, see $SIGNOFF_SUMMARY/$name.log"
  fi
done
echo "signoff: $passed steps passed, $failed failed"
test "$failed" -eq 0
