#!/bin/sh
# Slew-mend trial on the top's routed database

set -e
if [ $# -ne 2 ]; then
  echo "usage: runs/eco_slew_trial/run_trial.sh BUILD TRIAL (a build of both levels, a folder for the outputs)" >&2
  exit 2
fi
checkout=$(pwd)
build=$(readlink -f "$1")
trial=$(readlink -f "$2")
pin='u_merge/u_readout1/u_macro/A_DIN[8]'

# Give each step a checkout of its own whose build holds the settings and one database. The stage settings
# name the folder where synthesis ran, so their paths are moved to this checkout and build.
make_tree() {
  mkdir -p "$1/build/tkx_top/logs"
  for name in flow constraints views runs; do
    ln -sfn "$checkout/$name" "$1/$name"
  done
  ln -sfn "$build/platform" "$1/build/platform"
  sed -E -e "s#/[^ {}]*/build/platform/#$build/platform/#g" -e "s#/[^ {}]*/views/#$checkout/views/#g" \
    "$build/tkx_top/vars.tcl" > "$1/build/tkx_top/vars.tcl"
}

run_openroad() {
  env -i PATH=/usr/local/bin:/usr/bin:/bin:/opt/eda/bin HOME="${HOME:-/tmp}" PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
    TKX_LEVEL=tkx_top QT_QPA_PLATFORM=offscreen CHECK_ODB="$CHECK_ODB" CHECK_PIN="$pin" \
    /usr/bin/time -f 'flow: %e s, peak memory %M kB' openroad -no_init -exit -threads 3 "$@"
}

# Make the slew miss on the routed database
echo "trial: slew miss on $build/tkx_top/route.odb"
make_tree "$trial/make"
ln -sfn "$build/tkx_top/route.odb" "$trial/make/build/tkx_top/route.odb"
(cd "$trial/make" && run_openroad runs/eco_slew_trial/make_slew_miss.tcl > "$trial/make_slew_miss.log" 2>&1)
tail -2 "$trial/make_slew_miss.log"

# Run the ECO stage on it as make top-eco does
echo "trial: ECO stage"
make_tree "$trial/eco"
cp "$trial/make/build/tkx_top/slew_miss.odb" "$trial/eco/build/tkx_top/route.odb"
(cd "$trial/eco" && run_openroad flow/scripts/eco.tcl > build/tkx_top/logs/eco.log 2>&1)
grep '^eco: ' "$trial/eco/build/tkx_top/logs/eco.log"

# Time the pin before and after
for odb in "$trial/make/build/tkx_top/route.odb" "$trial/make/build/tkx_top/slew_miss.odb" \
  "$trial/eco/build/tkx_top/eco.odb"; do
  echo "trial: check $odb"
  log="$trial/check_$(basename "$(dirname "$(dirname "$(dirname "$odb")")")")_$(basename "$odb" .odb).log"
  (cd "$trial/make" && CHECK_ODB="$odb" run_openroad runs/eco_slew_trial/slew_check.tcl > "$log" 2>&1)
  grep '^check: ' "$log"
done
