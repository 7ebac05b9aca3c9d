#!/bin/bash
# The bench's tests on the RTL with its assertions compiled in (Verilator --assert)
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/own/rtl_assert}
rtl=${2:-rtl}
mkdir -p "$out" || exit 1

tests=(allocation capacity forwarding mbist mbist_fault mbist_traffic pages registers resets workload random:1 random:2)

sources=(
  "$rtl/common/qm_pkg.sv"
  $(ls "$rtl"/common/*.sv | grep -v '/qm_pkg\.sv$')
  "$rtl"/bank/*.sv
  "$rtl"/top/*.sv
  tb/models/qm_sram_fault_pkg.sv
  tb/qm_tb_pkg.sv
  tb/models/fakeram7_*.sv
  tb/cells/ICGx1_ASAP7_75t_R.sv
  tb/revati_qm_tb.sv
  tests/rtl_assert/qm_wq_gate_check.sv
)

# build
if ! verilator --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DFUNCTIONAL --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module revati_qm_tb -o bench \
    --x-initial unique --x-assign unique -I"$rtl/common" -I"$rtl/bank" -I"$rtl/top" -Itb -Itb/models \
    "${sources[@]}" >"$out/build.log" 2>&1 ||
   ! make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >>"$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "RTL ASSERT FAIL: the bench does not build"
  exit 1
fi

# every test side by side
for entry in "${tests[@]}"; do
  name=${entry%%:*}
  seed=1
  [ "$entry" != "$name" ] && seed=${entry#*:}
  timeout 900 "$out/obj/bench" +verilator+seed+$seed +test=$name +seed=$seed +period_ns=1 +gate_counts \
    >"$out/$name.$seed.log" 2>&1 &
done
wait

failed=0
for entry in "${tests[@]}"; do
  name=${entry%%:*}
  seed=1
  [ "$entry" != "$name" ] && seed=${entry#*:}
  log=$out/$name.$seed.log
  if grep -q 'Assertion failed' "$log"; then
    echo "RTL ASSERT FAIL $name seed $seed: $(grep -m1 'Assertion failed' "$log")"
    failed=1
  elif ! grep -q '^BENCH PASS' "$log"; then
    echo "RTL ASSERT FAIL $name seed $seed: no BENCH PASS ($log)"
    grep -m1 '^ERROR' "$log"
    failed=1
  else
    echo "pass $name seed $seed"
  fi
done

if [ $failed -eq 0 ]; then
  echo "RTL ASSERT PASS: ${#tests[@]} tests"
else
  echo "RTL ASSERT FAIL"
fi
[ $failed -eq 0 ]
