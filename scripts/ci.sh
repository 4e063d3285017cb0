#!/usr/bin/env bash
# Landing checks, each a make target; a check that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

checks=(
  refmodel-check
  part-gpl-check
  part-equiv
  early-part
  top-sources
  bench-top
  bench-part
  early-top
  check-floorplan-part
  check-floorplan-bad
)

passed=0
failed=0
failed_names=()
for check in "${checks[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$check" > "build/ci/$check.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failed_names+=("$check")
    verdict=FAIL
  fi
  echo "$verdict $check ($(( $(date +%s) - start )) s)"
  tail -n 4 "build/ci/$check.log" | sed 's/^/    /'
done

for name in "${failed_names[@]}"; do
  echo "---- $name"
  tail -n 40 "build/ci/$name.log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
