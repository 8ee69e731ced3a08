#!/usr/bin/env bash
# make signoff, once the GDS and views are built
set -u

# The layout is built by the time this runs. Its files are held (make -o), so that the own checks
# never restart a stage while the command reads it.
hold="-o $BUILD/final.odb -o $BUILD/floorplan.odb -o $BUILD/final.v -o $BUILD/final.spef \
-o $BUILD/final_slow.spef -o $BUILD/final_fast.spef -o $BUILD/final.gds"

own_checks() {
  local failed=0
  for check in $OWN_CHECKS; do
    echo "== $check"
    # shellcheck disable=SC2086
    if $MAKE --no-print-directory $hold $check $FINAL_CHECKS; then
      echo "-- $check: pass"
    else
      failed=$((failed + 1))
      echo "-- $check: FAIL"
    fi
  done
  echo "own checks: $failed failed"
  return $failed
}

mkdir -p "$BUILD"
failed=0
# shellcheck disable=SC2086
signoff run signoff/rtt_engine.toml -j "$SIGNOFF_JOBS" $SIGNOFF_ARGS > "$BUILD/signoff.log" 2>&1 &
command=$!
own_checks > "$BUILD/own_checks.log" 2>&1 || failed=$((failed + 1))
tail -n 1 "$BUILD/own_checks.log"
wait $command || failed=$((failed + 1))
tail -n 1 "$BUILD/signoff.log"

echo "make signoff: $failed failed"
[ "$failed" -eq 0 ]
