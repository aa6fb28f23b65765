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

# Start a named check in the background, its output in build/signoff_checks/NAME.log
declare -A background_pid background_start
start_check() {
  local name=$1
  shift
  mkdir -p build/signoff_checks
  echo "signoff_checks: start $name in the background (build/signoff_checks/$name.log)"
  "$@" > "build/signoff_checks/$name.log" 2>&1 &
  background_pid[$name]=$!
  background_start[$name]=$SECONDS
}

# Wait for a check started in the background and keep its outcome
finish_check() {
  local name=$1
  if wait "${background_pid[$name]}"; then
    passed=$((passed + 1))
    results+=("pass  $name ($((SECONDS - background_start[$name])) s)")
  else
    failed=$((failed + 1))
    results+=("FAIL  $name ($((SECONDS - background_start[$name])) s)")
  fi
  echo "signoff_checks: ${results[-1]}"
  tail -3 "build/signoff_checks/$name.log"
}

# signoff's verdict line under the release bars: only SIGNOFF PASS passes here, so that OPEN and PARTIAL stay
# visible as misses
signoff_level() {
  local level=$1 jobs=$2
  signoff run "signoff/$level.toml" --release -j "$jobs" --out "build/signoff/$level" > "build/signoff/$level.log" 2>&1
  grep -q '^SIGNOFF PASS' "build/signoff/$level.log"
}

# signoff's drc without the release bars, which runs the kit's extra rules that a release of this size leaves
# out, the filler width and space among them; the run is PARTIAL, so its drc line decides
signoff_drc_extra() {
  local level=$1 jobs=$2
  signoff run "signoff/$level.toml" --only drc -j "$jobs" --out "build/signoff/$level.drc_extra" \
    > "build/signoff/$level.drc_extra.log" 2>&1
  grep -A3 '^[A-Z/]* *drc ' "build/signoff/$level.drc_extra.log"
  grep -q '^PASS  drc ' "build/signoff/$level.drc_extra.log"
}

# Pass only where the command ran and found a fault (exit status 1, not 2 for a check that could not run)
expect_failure() {
  "$@"
  local status=$?
  if [ "$status" -ne 1 ]; then
    echo "signoff_checks: $* ended with status $status on a bad input, not 1"
    return 1
  fi
}

outline_check_fails_on_bad_input() {
  if TKX_CHECK_ODB=build/tkx_top/6_final.odb TKX_SPOIL=1 openroad -no_init -exit flow/scripts/check_outline.tcl; then
    echo "signoff_checks: the outline check passed a spoiled top"
    return 1
  fi
}

# The partition first. Its signoff run, which drc makes about two hours long, then runs beside the top's build
# and the checks that need no signoff result. Its drc uses one thread for most of that time, so it gets four, and
# its drc with the extra rules goes beside it on two.
run_check build-part make --no-print-directory part-final part-abstract
mkdir -p build/signoff
start_check signoff-tkx_part signoff_level tkx_part 4
start_check drc-extra-tkx_part signoff_drc_extra tkx_part 2

# The top, and the views of both levels with the checksums of the large ones
run_check build-top make --no-print-directory views

# Floorplan and scan targets of the routed partition, and outline and channels of the top
run_check part-floorplan-targets env TKX_CHECK_ODB=build/tkx_part/6_final.odb TKX_CHECK_CONFIG=flow/tkx_part/config.mk \
  TKX_CHECK_STAGE=routed openroad -no_init -exit flow/scripts/check_floorplan.tcl
run_check top-outline env TKX_CHECK_ODB=build/tkx_top/6_final.odb openroad -no_init -exit flow/scripts/check_outline.tcl
run_check top-outline-fails-on-bad-input outline_check_fails_on_bad_input

# Scan shift through every chain of both final netlists, and the check's own failure on a cut chain
run_check part-scan-shift bash scripts/run_scan_shift.sh tkx_part build/tkx_part/6_final.odb
run_check top-scan-shift bash scripts/run_scan_shift.sh tkx_top build/tkx_top/6_final.odb build/tkx_part/6_final.odb
run_check top-scan-shift-fails-on-bad-input bash scripts/run_scan_shift.sh --fault=16 tkx_top build/tkx_top/6_final.odb \
  build/tkx_part/6_final.odb

# Antenna ratios of the partition's GDS under a strict copy of the kit's deck, and the check's own failure on a bare gate
run_check part-strict-antenna bash scripts/check_strict_antenna.sh build/tkx_part/6_final.gds tkx_part
run_check strict-antenna-fails-on-bad-input bash scripts/check_strict_antenna.sh --fault

# The top's slow and fast timing models against the routed top, and the check's own failure on a changed arc
run_check top-timing-model bash scripts/check_timing_model.sh
run_check timing-model-fails-on-bad-input bash scripts/check_timing_model.sh --fault

# The partition's slow and fast timing models against the routed partition, and the same fault at its level
run_check part-timing-model bash scripts/check_timing_model.sh --level tkx_part
run_check part-timing-model-fails-on-bad-input bash scripts/check_timing_model.sh --level tkx_part --fault

# Setup and hold of both levels and flat with the metal fill held at ground in the extraction, and the
# check's own failure when the fill extraction adds nothing
run_check fill-parasitics make --no-print-directory part-fill-parasitics top-fill-parasitics
run_check fill-timing bash scripts/fill_timing.sh
run_check fill-timing-fails-on-bad-input expect_failure bash scripts/fill_timing.sh --fault --part-only

# Supply pins, footprint area and leakage of both levels' views, and the check's own failure on release 1.2's
# views, which have none of them
run_check view-supply bash scripts/check_view_supply.sh
run_check view-supply-fails-on-bad-input expect_failure bash scripts/check_view_supply.sh --commit 9388c7a \
  --out build/view_supply_release_1.2

# The fill stage on a test layout against the kit's filler rules, and its two planted faults
run_check fill-rules bash scripts/check_fill_rules.sh
run_check fill-rules-fails-on-bad-input bash scripts/check_fill_rules.sh --fault tests/faults/fill_opening_only.patch
run_check fill-grid-fails-on-bad-input bash scripts/check_fill_rules.sh --fault tests/faults/fill_cut_off_grid.patch

# Reset to known control outputs in a four-state simulation
run_check reset-x bash scripts/run_reset_x_sim.sh
run_check reset-x-fails-on-bad-input bash scripts/run_reset_x_sim.sh --fault
run_check current-density-fails-on-bad-input python3 scripts/check_current_density.py --fault

# The top's signoff run reads the partition's verdict, so it waits for it. The top's strict antenna run, about
# half an hour on four threads, goes beside it.
finish_check signoff-tkx_part
start_check signoff-tkx_top signoff_level tkx_top "$THREADS"
start_check drc-extra-tkx_top signoff_drc_extra tkx_top 4
run_check part-current-density python3 scripts/check_current_density.py --ir build/signoff/tkx_part/ir
run_check top-strict-antenna bash scripts/check_strict_antenna.sh build/tkx_top/6_final.gds tkx_top
finish_check signoff-tkx_top
finish_check drc-extra-tkx_part
finish_check drc-extra-tkx_top

# Flat timing of the whole design at the slow and fast corners, from signoff's netlists and parasitics, and the
# top's current density
run_check flat-timing bash scripts/flat_timing.sh
run_check flat-timing-fails-on-bad-input bash scripts/flat_timing.sh --fault
run_check top-current-density python3 scripts/check_current_density.py --ir build/signoff/tkx_top/ir

echo
printf '%s\n' "${results[@]}"
echo "signoff_checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
