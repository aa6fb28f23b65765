#!/bin/sh
# Slew-mend trial on the top's routed database: a driver's own output pin over its limit, which the ECO
# stage must stop on (FLW 92) rather than buffer

set -e
if [ $# -ne 2 ]; then
  echo "usage: runs/eco_slew_trial/run_driver_trial.sh BUILD TRIAL (a build of both levels, a folder for the outputs)" >&2
  exit 2
fi
checkout=$(pwd)
build=$(readlink -f "$1")
mkdir -p "$2"
trial=$(readlink -f "$2")
driver='u_registers/wire8022'

# Give each step a checkout of its own whose build holds the settings and one database, as run_trial.sh does
make_tree() {
  mkdir -p "$1/build/tkx_top/logs" "$1/build/tkx_top/reports"
  for name in flow constraints views runs; do
    ln -sfn "$checkout/$name" "$1/$name"
  done
  ln -sfn "$build/platform" "$1/build/platform"
  sed -E -e "s#/[^ {}]*/build/platform/#$build/platform/#g" -e "s#/[^ {}]*/views/#$checkout/views/#g" \
    "$build/tkx_top/vars.tcl" > "$1/build/tkx_top/vars.tcl"
}

run_openroad() {
  env -i PATH=/usr/local/bin:/usr/bin:/bin:/opt/eda/bin HOME="${HOME:-/tmp}" PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
    TKX_LEVEL=tkx_top QT_QPA_PLATFORM=offscreen DRIVER="$driver" MISS=driver_miss \
    /usr/bin/time -f 'flow: %e s, peak memory %M kB' openroad -no_init -exit -threads 3 "$@"
}

# Make the miss on the routed database
echo "trial: driver miss on $build/tkx_top/route.odb"
make_tree "$trial/make"
ln -sfn "$build/tkx_top/route.odb" "$trial/make/build/tkx_top/route.odb"
(cd "$trial/make" && run_openroad runs/eco_slew_trial/make_slew_miss.tcl > "$trial/make_driver_miss.log" 2>&1)
grep '^trial: ' "$trial/make_driver_miss.log"

# Run the ECO stage on it as make top-eco does; it must stop with FLW 92 on the driver's pin
echo "trial: ECO stage"
make_tree "$trial/eco"
cp "$trial/make/build/tkx_top/driver_miss.odb" "$trial/eco/build/tkx_top/route.odb"
status=0
(cd "$trial/eco" && run_openroad flow/scripts/eco.tcl > build/tkx_top/logs/eco.log 2>&1) || status=$?
grep -E '^eco: |FLW-0092|^flow: ' "$trial/eco/build/tkx_top/logs/eco.log" || true
if [ "$status" -ne 0 ] && grep -q "FLW-0092.*$driver/X" "$trial/eco/build/tkx_top/logs/eco.log"; then
  echo "trial: the ECO stage stopped on the driver's own pin (exit $status)"
  exit 0
fi
echo "trial: the ECO stage did not stop on the driver's own pin (exit $status)"
exit 1
