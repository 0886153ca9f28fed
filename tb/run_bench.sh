#!/bin/sh
# Builds the top-level testbench with Verilator and runs each of its runs.
# Usage: tb/run_bench.sh [run ...], from the checkout root. The kit's cell
# models are read as libraries for the cells that the RTL instantiates.
# BENCH_OUT names the build folder and BENCH_RTL another copy of rtl/.
set -e

out=${BENCH_OUT:-build/bench}
rtl=${BENCH_RTL:-rtl}
mkdir -p $out

runs="$*"
# The last four power up from random initial values (Verilator's own seeds), which sign-off gives only the
# netlists; power_up() then checks that clk_core_out is quiet from the fifth reference edge to the lock.
if [ -z "$runs" ]; then
  runs="test=workload test=random,seed=1 test=saturate test=collide,seed=2 test=freeze,seed=3
        test=pllcfg,then=reset_pair,seed=4 test=core_reset,seed=5 test=axi_reset,seed=6
        test=reset_min,reset=core,seed=7 test=reset_min,reset=axi,seed=8
        test=reset_min,reset=both,seed=9,then=reset_overlap test=testmode,seed=10
        test=workload,verilator+rand+reset+2,verilator+seed+1 test=workload,verilator+rand+reset+2,verilator+seed+3
        test=workload,verilator+rand+reset+2,verilator+seed+5 test=workload,verilator+rand+reset+2,verilator+seed+7"
fi

files="$rtl/mlse_pkg.sv $(ls $rtl/*.sv | grep -v mlse_pkg.sv) views/mlse_pll.sv views/fakeregfile_128x64.sv
       tb/mlse_tb_axi.sv tb/mlse_tb_score.sv tb/mlse_tb.sv"

kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells="-v $kit/asap7sc7p5t_AO_RVT_TT_201020.v -v $kit/asap7sc7p5t_OA_RVT_TT_201020.v
       -v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v -v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
       -v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 \
  --top-module mlse_tb -Mdir $out/obj $cells $files > $out/build.log 2>&1 || {
  tail -40 $out/build.log
  exit 1
}

status=0
for run in $runs; do
  args=$(echo "+$run" | sed 's/,/ +/g')
  start=$(date +%s.%N)
  $out/obj/Vmlse_tb $args +period_ns=4.70589 > $out/$run.log 2>&1 || true
  end=$(date +%s.%N)
  # Verilator's own report lines at $finish start with a dash.
  last=$(grep -v '^- ' $out/$run.log | tail -1)
  printf '%-34s %6.1f s  %s\n' "$run" "$(echo "$end - $start" | bc)" "$last"
  [ "$last" = "BENCH PASS" ] || status=1
done
exit $status
