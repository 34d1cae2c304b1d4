#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=8.68
runs=(smoke workload config backpressure bist edges back2back stalls malformed
      reset_core reset_host reset_both)
if [ $# -gt 0 ]; then
    runs=("$@")
fi

# BUILD
mkdir -p $out
rm -rf $out/obj
echo "building tsf_tb in $out/obj"
if ! verilator --binary --timing -Wno-fatal -DFUNCTIONAL -j 4 \
        --top-module tsf_tb -Mdir $out/obj -o tsf_tb \
        rtl/common/*.v rtl/strip_engine/*.v rtl/tsf_top/*.v tb/models/sg13g2_slgcp_1.v \
        $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        tb/tsf_tb.sv > $out/build.log 2>&1; then
    tail -20 $out/build.log
    echo "BUILD FAIL (see $out/build.log)"
    exit 1
fi

# RUNS
failed=0
total=0
for run in "${runs[@]}"; do
    log=$out/$run.log
    start=$(date +%s.%N)
    timeout 300 $out/obj/tsf_tb +test=$run +period_ns=$period_ns > $log 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)

    # the verdict is the last line the bench prints; Verilator's own trailer lines start with "- "
    last=$(grep -v '^- ' $log | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $log; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf "%-14s %7.2f s  %s\n" "test=$run" "$seconds" "$verdict"
    grep '^FIGURE' $log | sed 's/^/               /'
    if [ $verdict = FAIL ]; then
        grep -m 5 'ERROR\|BENCH FAIL' $log | sed 's/^/               /'
    fi
done
printf "%-14s %7.2f s  %d of %d runs failed\n" "all" "$total" "$failed" "${#runs[@]}"
[ $failed -eq 0 ]
