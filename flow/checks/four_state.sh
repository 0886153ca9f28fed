#!/bin/sh
# Arguments go to iverilog, such as -DXCHECK_SKIP_AXI_RESET.
set -u

work=${XCHECK_WORK:-build/checks/xstate}
timeout_seconds=${XCHECK_TIMEOUT:-600}
mkdir -p $work

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "FAIL $tool is not installed"; exit 1; }
done
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
for file in $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_AO_RVT_TT_201020.v \
            $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v views/mlse_pll.sv views/fakeregfile_128x64.sv \
            tb/mlse_tb_xcheck.sv designs/mlse_top.json; do
  [ -f $file ] || { echo "FAIL missing $file"; exit 1; }
done
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/mlse_top.json) || {
  echo "FAIL cannot read designs/mlse_top.json"; exit 1; }

# BUILD
# The kit's models serve the cells that the RTL instantiates: the clock gates, the mux and its inverter.
if ! iverilog -g2012 "$@" -o $work/xcheck.vvp -s mlse_tb_xcheck $rtl views/mlse_pll.sv \
     views/fakeregfile_128x64.sv tb/mlse_tb_xcheck.sv -v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v \
     -v $kit/asap7sc7p5t_AO_RVT_TT_201020.v -v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
     > $work/build.log 2>&1; then
  grep -i error $work/build.log | head -20
  echo "FAIL the bench does not build, see $work/build.log"
  exit 1
fi

# RUN
start=$(date +%s)
timeout $timeout_seconds vvp -n $work/xcheck.vvp > $work/run.log 2>&1
status=$?
grep -E "ERROR|judged" $work/run.log | head -20
if [ $status -eq 124 ]; then
  echo "FAIL the run took longer than $timeout_seconds s"
  exit 1
fi
result=$(grep -E "^XCHECK (PASS|FAIL)" $work/run.log | tail -1)
echo "${result:-XCHECK FAIL no verdict, see $work/run.log} ($(( $(date +%s) - start )) s)"
[ "$result" = "XCHECK PASS" ]
