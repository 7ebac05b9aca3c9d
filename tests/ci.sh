#!/bin/bash
# Landing checks: sign-off groups on the RTL, the bank through global placement, early constraint checks
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out/status"
mkdir -p "$out/status"

# Each step leaves ok or fail in its status file, so that steps in a background group are counted too.
# A step that never ran leaves no file and is counted as failed below.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.txt" 2>&1; then
    echo ok >"$out/status/$name"
    echo "ok   $name ($((SECONDS - start)) s)"
  else
    echo fail >"$out/status/$name"
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 15 "$out/$name.txt"
}

# a sign-off run passes here only if its verdict line is PASS, PARTIAL or an OPEN whose items are all pending
verdict() {
  local log=$1
  shift
  signoff run "$@" >"$log" 2>&1
  local rc=$?
  cat "$log"
  [ $rc -eq 0 ] && grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

steps=(lock rtl_assert top_function bank_flow bank_floorplan_check bank_early top_synth top_early)
start=$SECONDS
step lock signoff lock

# The RTL checks and the physical ones share no file, so they run side by side.
(
  step rtl_assert bash tests/rtl_assert/run.sh build/ci/rtl_assert
  step top_function verdict "$out/top_function.log" signoff/revati_qm.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci/top_function
) >"$out/function_group.txt" 2>&1 &
function_group=$!

step bank_flow make --no-print-directory -f flow/flow.mk LEVEL=qm_bank NUM_CORES=8 gpl
step bank_floorplan_check make --no-print-directory -f flow/flow.mk LEVEL=qm_bank NUM_CORES=8 check-gpl
step bank_early verdict "$out/bank_early.log" signoff/qm_bank.toml --early build/qm_bank/gpl.odb --out build/signoff-ci/bank_early
step top_synth env TOP_LINK_STAGE=floorplan make --no-print-directory -f flow/flow.mk LEVEL=revati_qm NUM_CORES=8 synth
step top_early verdict "$out/top_early.log" signoff/revati_qm.toml --early build/revati_qm/synth.v --out build/signoff-ci/top_early

wait $function_group
cat "$out/function_group.txt"

passed=0
failures=()
for name in "${steps[@]}"; do
  if [ "$(cat "$out/status/$name" 2>/dev/null)" = ok ]; then
    passed=$((passed + 1))
  else
    failures+=("$name")
  fi
done
echo
echo "wall time $((SECONDS - start)) s"
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]
