#!/bin/bash
# Four-state reset check of revati_qm and qm_bank in Icarus
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/reset_x}
mkdir -p "$out" || exit 1

sources=(
  rtl/common/qm_pkg.sv
  $(ls rtl/common/*.sv | grep -v '/qm_pkg\.sv$')
  rtl/bank/*.sv
  rtl/top/*.sv
  tb/models/qm_sram_fault_pkg.sv
  tb/models/fakeram7_*.sv
  tb/cells/ICGx1_ASAP7_75t_R.sv
)

failed=0

for bench in reset_x_tb bank_reset_x_tb; do
  log=$out/$bench.log

  # Icarus warns about every constant select in always_comb, which only widens sensitivity, so
  # those lines are left out when a failed compile log is shown.
  if ! iverilog -g2012 -o "$out/$bench.vvp" -s "$bench" "${sources[@]}" "tests/reset_x/$bench.sv" \
      >"$out/$bench.compile.log" 2>&1; then
    grep -v 'sorry: constant selects' "$out/$bench.compile.log"
    echo "RESET-X FAIL $bench: compile failed"
    failed=1
    continue
  fi

  timeout 600 vvp -n "$out/$bench.vvp" >"$log" 2>&1
  status=$?
  cat "$log"
  if [ $status -ne 0 ] || ! grep -q '^RESET-X PASS' "$log"; then
    grep -q '^RESET-X FAIL' "$log" || echo "RESET-X FAIL $bench: simulation ended with status $status and no verdict"
    failed=1
  fi
done

[ $failed -eq 0 ]
