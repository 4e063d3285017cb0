#!/usr/bin/env bash
# Partition flow through placement, its checks, equivalence and the early sign-off
set -euo pipefail
cd "$(dirname "$0")/.."

make part-place
make part-gpl-check
make part-equiv
make part-def
signoff run signoff/ccu_part.toml --early build/ccu_part/8_placed.def
