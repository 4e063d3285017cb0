#!/usr/bin/env bash
# Make targets one after another, each logged in its own file; a target that cannot run counts as failed
# Arguments: log folder, lines of each failed log to print, targets
set -u
cd "$(dirname "$0")/.."
log_dir=$1
tail_lines=$2
shift 2
mkdir -p "$log_dir"

passed=0
failed=0
failed_names=()
for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failed_names+=("$target")
    verdict=FAIL
  fi
  echo "$verdict $target ($(( $(date +%s) - start )) s)"
  tail -n 4 "$log_dir/$target.log" | sed 's/^/    /'
done

for name in "${failed_names[@]}"; do
  echo "---- $name"
  tail -n "$tail_lines" "$log_dir/$name.log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
