#!/usr/bin/env bash
# Both levels from the sources, signoff in full, and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
results=()
passed=0
failed=0

# Run one named check and keep its outcome
run_check() {
  local name=$1
  shift
  local started=$SECONDS
  echo "signoff_checks: start $name"
  if "$@"; then
    passed=$((passed + 1))
    results+=("pass  $name ($((SECONDS - started)) s)")
  else
    failed=$((failed + 1))
    results+=("FAIL  $name ($((SECONDS - started)) s)")
  fi
}

# signoff's verdict line: only SIGNOFF PASS passes here, so that OPEN and PARTIAL stay visible as misses
signoff_level() {
  local level=$1
  signoff run "signoff/$level.toml" -j "$THREADS" --out "build/signoff/$level" 2>&1 | tee "build/signoff/$level.log"
  grep -q '^SIGNOFF PASS' "build/signoff/$level.log"
}

# Build every level
run_check build-part make --no-print-directory part-final part-abstract
run_check build-top make --no-print-directory top-final

# signoff, partition first, since the top's levels check reads its verdict
mkdir -p build/signoff
run_check signoff-tkx_part signoff_level tkx_part
run_check signoff-tkx_top signoff_level tkx_top

# Floorplan and scan targets of the routed partition, and outline and channels of the top
run_check part-floorplan-targets env TKX_CHECK_ODB=build/tkx_part/6_final.odb TKX_CHECK_CONFIG=flow/tkx_part/config.mk \
  TKX_CHECK_STAGE=routed openroad -no_init -exit flow/scripts/check_floorplan.tcl
run_check top-outline env TKX_CHECK_ODB=build/tkx_top/6_final.odb openroad -no_init -exit flow/scripts/check_outline.tcl
outline_check_fails_on_bad_input() {
  if TKX_CHECK_ODB=build/tkx_top/6_final.odb TKX_SPOIL=1 openroad -no_init -exit flow/scripts/check_outline.tcl; then
    echo "signoff_checks: the outline check passed a spoiled top"
    return 1
  fi
}
run_check top-outline-fails-on-bad-input outline_check_fails_on_bad_input

# Scan shift through every chain of both final netlists, and the check's own failure on a cut chain
run_check part-scan-shift bash scripts/run_scan_shift.sh tkx_part build/tkx_part/6_final.odb
run_check top-scan-shift bash scripts/run_scan_shift.sh tkx_top build/tkx_top/6_final.odb build/tkx_part/6_final.odb
run_check top-scan-shift-fails-on-bad-input bash scripts/run_scan_shift.sh --fault=16 tkx_top build/tkx_top/6_final.odb \
  build/tkx_part/6_final.odb

# Flat timing of the whole design at the slow and fast corners, from signoff's netlists and parasitics
run_check flat-timing bash scripts/flat_timing.sh
run_check flat-timing-fails-on-bad-input bash scripts/flat_timing.sh --fault

# Current density of each level's grid against the technology LEF's DC limits, from signoff's current files
run_check part-current-density python3 scripts/check_current_density.py --ir build/signoff/tkx_part/ir
run_check top-current-density python3 scripts/check_current_density.py --ir build/signoff/tkx_top/ir
run_check current-density-fails-on-bad-input python3 scripts/check_current_density.py --fault

# Antenna ratios of both GDS under a strict copy of the kit's deck, and the check's own failure on a bare gate
run_check part-strict-antenna bash scripts/check_strict_antenna.sh build/tkx_part/6_final.gds tkx_part
run_check top-strict-antenna bash scripts/check_strict_antenna.sh build/tkx_top/6_final.gds tkx_top
run_check strict-antenna-fails-on-bad-input bash scripts/check_strict_antenna.sh --fault

# Reset to known control outputs in a four-state simulation
run_check reset-x bash scripts/run_reset_x_sim.sh
run_check reset-x-fails-on-bad-input bash scripts/run_reset_x_sim.sh --fault

echo
printf '%s\n' "${results[@]}"
echo "signoff_checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
