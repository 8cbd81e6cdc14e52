#!/usr/bin/env bash
# Long counter run: the bench's +test=counters_long on the RTL and on a copy with
# sign-off's mutant 3 (bit 20 of the CN0 activity counter never sets). The RTL
# must pass, and the copy must fail with a CN0 read of engine 1 that falls.
# Outside CI and outside sign-off's list of runs, since one run takes about
# 3.3 million cycles (minutes in Verilator).
set -u
cd "$(dirname "$0")/.."

build=build/checks/mutant_long
rm -rf "$build"
mkdir -p "$build"
period=0.941
start=$(date +%s)

python3 tests/cases/mutant_long/gen_copy.py "$build/mutant/ldpc_activity.sv" || { echo "mutant-long: FAIL (no copy)"; exit 1; }

common=(rtl/ldpc_pkg.sv rtl/ldpc_code_pkg.sv rtl/common/*.sv rtl/top/*.sv tb/models/*.sv tb/ldpc_tb.sv)
engine_rtl=(rtl/engine/*.sv)
engine_mutant=()
for file in "${engine_rtl[@]}"; do
  if [ "$(basename "$file")" = ldpc_activity.sv ]; then
    engine_mutant+=("$build/mutant/ldpc_activity.sv")
  else
    engine_mutant+=("$file")
  fi
done

build_bench() {
  local name=$1; shift
  mkdir -p "$build/$name/obj"
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module ldpc_tb -o ldpc_tb --Mdir "$build/$name/obj" \
    "$@" > "$build/$name.build.log" 2>&1
}

command -v verilator > /dev/null || { echo "mutant-long: FAIL (verilator not found)"; exit 1; }
build_bench rtl "${common[@]:0:2}" "${engine_rtl[@]}" "${common[@]:2}" & rtl_build=$!
build_bench mutant "${common[@]:0:2}" "${engine_mutant[@]}" "${common[@]:2}" & mutant_build=$!
failed=0
wait $rtl_build || { echo "mutant-long: the RTL bench did not build ($build/rtl.build.log)"; failed=1; }
wait $mutant_build || { echo "mutant-long: the mutant bench did not build ($build/mutant.build.log)"; failed=1; }
[ $failed -eq 0 ] || { echo "mutant-long: FAIL"; exit 1; }

timeout 3600 "$build/rtl/obj/ldpc_tb" +test=counters_long +period_ns=$period > "$build/rtl.log" 2>&1 & rtl_run=$!
timeout 3600 "$build/mutant/obj/ldpc_tb" +test=counters_long +period_ns=$period > "$build/mutant.log" 2>&1 & mutant_run=$!
wait $rtl_run; rtl_status=$?
wait $mutant_run; mutant_status=$?

for name in rtl mutant; do
  echo "mutant-long: $name: $(grep -m 1 '^counters_long:' "$build/$name.log" || echo 'no summary line')"
  echo "mutant-long: $name: $(grep '^BENCH' "$build/$name.log" | tail -1 || true)"
done
[ $rtl_status -eq 124 ] && { echo "mutant-long: the RTL run timed out"; failed=1; }
[ $mutant_status -eq 124 ] && { echo "mutant-long: the mutant run timed out"; failed=1; }
if [ "$(grep '^BENCH' "$build/rtl.log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$build/rtl.log"; then
  echo "mutant-long: the RTL passes as it must"
else
  echo "mutant-long: the RTL does not pass"; failed=1
fi
if grep -q '^BENCH FAIL' "$build/mutant.log" && grep -q 'ACTIVITY CN0 of engine 1 fell' "$build/mutant.log"; then
  echo "mutant-long: mutant 3 is caught: $(grep -m 1 'ACTIVITY CN0 of engine 1 fell' "$build/mutant.log")"
else
  echo "mutant-long: mutant 3 is not caught"; failed=1
fi
echo "mutant-long: $(( $(date +%s) - start )) s"
[ $failed -eq 0 ] && echo "mutant-long: PASS" || { echo "mutant-long: FAIL"; exit 1; }
