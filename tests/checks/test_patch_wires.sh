#!/bin/sh
# Self-test of the patch stage's wire procedures (tests/checks/test_patch_wires.tcl): the small case is
# routed, one cell resized and its nets routed again with the rest held, and the wires spliced back must
# pass the stage's checks and its judge; then each fault must fail them.
PLATFORM=${PLATFORM:-$FLOW_HOME/platforms/asap7}
WORK=build/checks/selftest/patch
export PLATFORM WORK
rm -rf "$WORK"
mkdir -p "$WORK"
session() {
  TEST_STEP=$1 openroad -no_splash -no_init -threads 2 -exit tests/checks/test_patch_wires.tcl > "$WORK/$2.log" 2>&1
}
for step in build edit route; do
  if ! session $step $step; then
    tail -n 20 "$WORK/$step.log"
    echo "FAIL the self-test's $step session failed"
    exit 1
  fi
done
if ! WIRES=$WORK/wires.tcl session splice splice_good; then
  tail -n 20 "$WORK/splice_good.log"
  echo "FAIL the patched case failed the checks"
  exit 1
fi
echo "good case: $(grep '^RESULT' "$WORK/splice_good.log")"

# The faults, each a copy of the wires with one change (tests/checks/patch_faults.tcl).
status=0
tclsh tests/checks/patch_faults.tcl "$WORK/wires.tcl" "$WORK" || exit 1
for fault in open crossing short; do
  if WIRES=$WORK/wires_$fault.tcl session splice splice_$fault; then
    echo "MISSED $fault: the checks passed"
    status=1
  else
    echo "caught $fault: $(grep -m1 '^RESULT' "$WORK/splice_$fault.log")"
  fi
done
# The judge: the good case's markers are all found in the routed case too; the short is the patch's own.
if ! CHECK=$WORK/check_wires.tcl session judge judge_good; then
  tail -n 20 "$WORK/judge_good.log"
  echo "FAIL the judge found markers of its own in the patched case"
  exit 1
fi
echo "good case judged: $(grep '^RESULT' "$WORK/judge_good.log")"
if CHECK=$WORK/check_wires_short.tcl session judge judge_short; then
  echo "MISSED judge: the short was not judged the patch's own"
  status=1
else
  echo "caught judge: $(grep -m1 '^RESULT' "$WORK/judge_short.log")"
fi
# The comparison alone, on markers made up here (tests/checks/test_own_markers.tcl).
if ! tclsh tests/checks/test_own_markers.tcl > "$WORK/own_markers.log" 2>&1; then
  cat "$WORK/own_markers.log"
  echo "MISSED own_markers: the comparison gave a wrong count"
  status=1
else
  echo "own_markers: $(tail -n 1 "$WORK/own_markers.log")"
fi
printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 1.0) - (2.0, 2.0) on Layer M2\nthis line is no marker\n' \
  > "$WORK/markers_bad.rpt"
if MARKERS=$WORK/markers_bad.rpt session markers markers_bad; then
  echo "MISSED markers: a report with a line not understood was read"
  status=1
else
  echo "caught markers: $(grep -m1 'not understood' "$WORK/markers_bad.log")"
fi
[ $status -eq 0 ] && echo "PASS the patch's checks failed on all five faults"
exit $status
