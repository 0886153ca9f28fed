#!/bin/sh
# Runs the patch's rounds (flow/openroad/patch_top.tcl) with the openroad command line given: each round
# routes the listed nets and splices their wires into the edited database, and a round whose checker finds
# markers of the patch's own routes the nets held beside them too in the next. It stops at the first round
# with none, or after four, and takes the round with the fewest as $BUILD/patch.odb; the markers left are
# judged by sign-off. With no net to route, the edited database is taken. It fails on any error of a session.
set -e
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
