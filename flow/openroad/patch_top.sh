#!/bin/sh
# Runs the patch's sessions (flow/openroad/patch_top.tcl) with the openroad command line given: the edit and
# its two hold guards at FF, and then the rounds: each round routes the listed nets, splices their wires into
# the edited database and compares the checker's markers there with the ECO's database, and a round that
# leaves markers of the patch's own routes the nets held beside them too in the next. It stops at the first round
# with none, or after four, and takes the round with the fewest as $BUILD/patch.odb; the markers left are
# judged by sign-off. With no net to route, the edited database is taken. It fails on any error of a session.
set -e

# EDIT AND GUARD
# The edit runs again without the cells whose hold at FF falls short in a guard session, which lists them
# in $BUILD/patch_exclude.tcl; it fails on an attempt that lists no new cell, and after four.
rm -f "$BUILD/patch_exclude.tcl"
attempt=1
while :; do
  PATCH_STEP=edit "$@"
  before=$(cat "$BUILD/patch_exclude.tcl" 2>/dev/null | wc -l)
  if PATCH_STEP=guard_func "$@" && PATCH_STEP=guard_shift "$@"; then
    break
  fi
  after=$(cat "$BUILD/patch_exclude.tcl" 2>/dev/null | wc -l)
  if [ "$after" -le "$before" ] || [ "$attempt" -ge 4 ]; then
    echo "patch: the guard failed on attempt $attempt with no new cell to leave out" >&2
    exit 1
  fi
  echo "patch: attempt $attempt left $after cells short of hold at FF; the edit runs again without them"
  attempt=$((attempt + 1))
done

# ROUNDS
if grep -q '^nets to route: 0$' "$BUILD/reports/patch_edit.rpt"; then
  echo "no net to route: the edited database is taken as it stands" | tee "$BUILD/reports/patch.rpt"
  cat "$BUILD/reports/patch_edit.rpt" >> "$BUILD/reports/patch.rpt"
  cp "$BUILD/patch_edit.odb" "$BUILD/patch.odb"
  exit 0
fi
best=""
best_markers=""
round=1
while [ "$round" -le 4 ]; do
  PATCH_STEP=route PATCH_ROUND=$round "$@"
  PATCH_STEP=splice PATCH_ROUND=$round "$@"
  PATCH_STEP=judge PATCH_ROUND=$round "$@"
  markers=$(sed -n 's/^new markers: \([0-9][0-9]*\)$/\1/p' "$BUILD/reports/patch_round_$round.rpt")
  if [ -z "$markers" ]; then
    echo "round $round: no marker count in $BUILD/reports/patch_round_$round.rpt" >&2
    exit 1
  fi
  echo "round $round: $markers new markers"
  if [ -z "$best" ] || [ "$markers" -lt "$best_markers" ]; then
    best=$round
    best_markers=$markers
  fi
  if [ "$markers" -eq 0 ]; then
    break
  fi
  round=$((round + 1))
done
echo "round $best taken, $best_markers new markers" | tee "$BUILD/reports/patch.rpt"
cat "$BUILD/reports/patch_edit.rpt" "$BUILD/reports/patch_round_$best.rpt" >> "$BUILD/reports/patch.rpt"
cp "$BUILD/patch_round_$best.odb" "$BUILD/patch.odb"
