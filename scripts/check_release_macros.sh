#!/usr/bin/env bash
# Elaborate the partition against the release's memory views
set -euo pipefail
cd "$(dirname "$0")/.."

bash scripts/release_platform.sh
platform=build/platform/ihp-sg13g2
work=build/release_check
mkdir -p "$work"

# Read every released memory Liberty as a black box, then require every module to be defined
{
  for lib in "$platform"/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib; do
    echo "read_liberty -lib $lib"
  done
  echo "read_liberty -lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  echo "read_slang $(grep -v '^\s*\(#\|$\)' flow/tkx_part.files | tr '\n' ' ')"
  echo "hierarchy -check -top tkx_part"
} > "$work/check.ys"

echo "release_check: elaborating tkx_part against $platform"
if ! yosys -q -s "$work/check.ys" > "$work/check.log" 2>&1; then
  grep -i "error\|not part of the design\|missing" "$work/check.log" | head -5
  echo "release_check: tkx_part uses a memory or cell that the release does not have"
  exit 1
fi
if ls "$platform"/*/RM_IHPSG13_1P_512x64* >/dev/null 2>&1; then
  echo "release_check: the withdrawn 512x64 views are still in $platform"
  exit 1
fi
echo "release_check: every memory of tkx_part is in the release"
