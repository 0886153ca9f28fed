#!/bin/sh
# Runs the ECO's repair session (the command line given) again while its detailed routing stops on a pin
# without access point and lists one more such pin in $BUILD/eco_access_pins.txt; each attempt reroutes the
# listed pins' nets too (flow/openroad/eco.tcl). It fails on any other error, on an attempt that lists no
# new pin, and after six attempts.
pins="$BUILD/eco_access_pins.txt"
rm -f "$pins"
attempt=1
while :; do
  before=$(cat "$pins" 2>/dev/null | wc -l)
  if "$@"; then
    exit 0
  fi
  after=$(cat "$pins" 2>/dev/null | wc -l)
  if [ "$after" -le "$before" ] || [ "$attempt" -ge 6 ]; then
    echo "ECO attempt $attempt failed" >&2
    exit 1
  fi
  echo "ECO attempt $attempt stopped on a pin without access point, $after listed; next attempt"
  attempt=$((attempt + 1))
done
