#!/bin/bash
# Full build of both levels to GDS, the sign-off command at each level, then the project's own checks
cd "$(dirname "$0")/.."
cores=${NUM_CORES:-8}
out=build/signoff-full
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" >"$out/$name.txt" 2>&1; then
    passed=$((passed + 1))
    echo "ok   $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 12 "$out/$name.txt"
}

# A sign-off run counts here only with SIGNOFF PASS. An OPEN verdict is printed and counted as a miss.
signed_off() {
  local log=$1
  shift
  signoff run "$@" >"$log" 2>&1
  cat "$log"
  grep -q '^SIGNOFF PASS' "$log"
}

flow="make --no-print-directory -f flow/flow.mk NUM_CORES=$cores"

# both levels to GDS, the bank with its views
step bank_flow $flow LEVEL=qm_bank final gds abstract
step top_flow $flow LEVEL=revati_qm final gds
step handoff make --no-print-directory NUM_CORES=$cores handoff

# sign-off command, bank first
step bank_signoff signed_off "$out/bank_signoff.log" signoff/qm_bank.toml -j "$cores" --out build/signoff/qm_bank
step top_signoff signed_off "$out/top_signoff.log" signoff/revati_qm.toml -j "$cores" --out build/signoff/revati_qm

# own checks
step rtl_assert bash tests/rtl_assert/run.sh "$out/rtl_assert"
step reset_x bash tests/reset_x/run.sh "$out/reset_x"
step vt_bank openroad -python -no_splash -no_init tests/vt_share.py build/qm_bank/final.odb
step vt_top openroad -python -no_splash -no_init tests/vt_share.py build/revati_qm/final.odb
step scan_bank python3 tests/scan_shift/run.py build/qm_bank "$out/scan_bank"
step scan_top python3 tests/scan_shift/run.py build/revati_qm "$out/scan_top"
step flat_timing python3 tests/flat_timing/run.py build --out "$out/flat_timing" --jobs 4
step port_budget python3 tests/port_budget/run.py build --out "$out/port_budget"
step power_bank python3 tests/power_ratio/run.py build --level qm_bank --out "$out/power_bank"
step power_top python3 tests/power_ratio/run.py build --optimization=-O0 --out "$out/power_top"

echo
[ ${#failures[@]} -gt 0 ] && echo "missed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
