#!/usr/bin/env bash
# make signoff, once the GDS and views are built
set -u

# The layout is built by the time this runs. The stages' signatures and the GDS are held (make -o),
# so that the own checks never restart a stage while the command reads it. Holding the layout
# files themselves would also keep what the checks derive from them: on a build whose hold stage
# had changed the final database, the power check read the earlier layout's tables.
hold="-o $BUILD/final.gds"
for stage in synth floorplan grid placed cts groute routed eco hold final; do
  hold="$hold -o $BUILD/$stage.sig"
done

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
