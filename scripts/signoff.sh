#!/usr/bin/env bash
# make signoff, once the base's GDS and views are built
set -u

eco1_checks() {
  echo "SIM_NETLIST=$ECO1/final.v SIM_DIR=$ECO1/sim CLOCK_ODB=$ECO1/final.odb CLOCK_SPEF_SLOW=$ECO1/final_slow.spef \
CLOCK_SPEF_FAST=$ECO1/final_fast.spef CLOCK_DIR=$ECO1/clock MEASURE_ODB=$ECO1/final.odb MEASURE_SPEF=$ECO1/final.spef \
MEMDUTY_NETLIST=$ECO1/final.v MEASURE_NETLIST=$ECO1/final.v MEASURE_DIR=$ECO1/measure_final CHECK_ODB=$ECO1/final.odb \
CHECK_DIR=$ECO1/check CHECK_START_ODB=$BUILD/floorplan.odb $(eco1_workloads)"
}

# ECO 1's power and memory duty run its own patched bench and cases
eco1_workloads() {
  echo "MEASURE_BENCH=$ECO1/src/tb/rtt_engine_tb.sv MEASURE_CASES=$ECO1/src/tests/cases"
}

base_checks="SIM_NETLIST=$BUILD/final.v CLOCK_ODB=$BUILD/final.odb CLOCK_SPEF_SLOW=$BUILD/final_slow.spef \
CLOCK_SPEF_FAST=$BUILD/final_fast.spef MEASURE_ODB=$BUILD/final.odb MEASURE_SPEF=$BUILD/final.spef \
MEMDUTY_NETLIST=$BUILD/final.v MEASURE_NETLIST=$BUILD/final.v MEASURE_DIR=$BUILD/measure_final CHECK_ODB=$BUILD/final.odb"

# The base is built by the time this runs. Its files are held (make -o), so that the makes that run
# side by side never walk its stage signatures at once, which race on their temporary files.
hold="-o $BUILD/final.odb -o $BUILD/floorplan.odb -o $BUILD/final.v -o $BUILD/final.spef \
-o $BUILD/final_slow.spef -o $BUILD/final_fast.spef -o $BUILD/final.gds"

own_checks() {
  local name=$1
  shift
  local failed=0
  for check in $OWN_CHECKS; do
    echo "== $name $check"
    # shellcheck disable=SC2086
    if $MAKE --no-print-directory $hold $check "$@"; then
      echo "-- $name $check: pass"
    else
      failed=$((failed + 1))
      echo "-- $name $check: FAIL"
    fi
  done
  echo "$name own checks: $failed failed"
  return $failed
}

# base
mkdir -p "$BUILD" "$ECO1"
signoff run signoff/rtt_engine.toml -j "$SIGNOFF_JOBS" $SIGNOFF_ARGS > "$BUILD/signoff.log" 2>&1 &
base_signoff=$!
# shellcheck disable=SC2086
(
  own_checks base $base_checks
  status=$?
  # the base on ECO 1's workloads, for comparison in the run record
  echo "== base power on ECO 1's workloads"
  $MAKE --no-print-directory $hold power $base_checks MEASURE_DIR=$BUILD/measure_eco1_workloads $(eco1_workloads) \
    || { echo "-- base power on ECO 1's workloads: FAIL"; status=$((status + 1)); }
  exit $status
) > "$BUILD/own_checks.log" 2>&1 &
base_own=$!

# ECO 1 beside it
failed=0
# shellcheck disable=SC2086
if $MAKE --no-print-directory $hold eco1; then
  signoff run signoff/rtt_engine_eco1.toml -j "$SIGNOFF_JOBS" $SIGNOFF_ECO1_ARGS > "$ECO1/signoff.log" 2>&1 \
    || failed=$((failed + 1))
  tail -n 1 "$ECO1/signoff.log"
  # shellcheck disable=SC2046
  own_checks eco1 $(eco1_checks) > "$ECO1/own_checks.log" 2>&1 || failed=$((failed + 1))
  tail -n 1 "$ECO1/own_checks.log"
else
  echo "make signoff: ECO 1's flow failed"
  failed=$((failed + 1))
fi

wait $base_signoff || failed=$((failed + 1))
tail -n 1 "$BUILD/signoff.log"
wait $base_own || failed=$((failed + 1))
tail -n 1 "$BUILD/own_checks.log"

echo "make signoff: $failed failed"
[ "$failed" -eq 0 ]
