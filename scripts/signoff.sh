#!/usr/bin/env bash
# Full sign-off: both levels to GDS, a whole sign-off run of each, then the project's own checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all

# The partition's whole run goes to sign-off's default folder, since the top's run
# reads the partition's verdict from there.
steps=(
  part-gds
  signoff-part
  views
  top-gds
  signoff-top
  $PROJECT_CHECKS
)

passed=0
failed=0
failed_names=()
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/signoff_all/$step.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failed_names+=("$step")
    verdict=FAIL
  fi
  echo "$verdict $step ($(( $(date +%s) - start )) s)"
  tail -n 4 "build/signoff_all/$step.log" | sed 's/^/    /'
done

for name in "${failed_names[@]}"; do
  echo "---- $name"
  tail -n 30 "build/signoff_all/$name.log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
