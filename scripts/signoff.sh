#!/usr/bin/env bash
# Full sign-off: both levels to GDS, a whole sign-off run of each, then the project's own checks
set -u
cd "$(dirname "$0")/.."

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

exec bash scripts/run_checks.sh build/signoff_all 30 "${steps[@]}"
