#!/bin/sh
status=0
mkdir -p build/checks/selftest
for fault in XCHECK_SKIP_AXI_RESET XCHECK_SKIP_CORE_RESET XCHECK_UNKNOWN_BVALID; do
  if XCHECK_WORK=build/checks/selftest/xstate_$fault flow/checks/four_state.sh -D$fault \
       > build/checks/selftest/xstate_$fault.log 2>&1; then
    echo "MISSED $fault: the check passed"
    status=1
  else
    echo "caught $fault: $(grep -m1 ERROR build/checks/selftest/xstate_$fault.log | sed 's/^ *//')"
  fi
done
[ $status -eq 0 ] && echo "PASS the four-state check failed on all three faults"
exit $status
