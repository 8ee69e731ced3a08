#!/usr/bin/env bash
set -uo pipefail

views=${VIEW_DIR:?}
logs=${VIEW_LOGS:?}
database=${VIEW_ODB:?}
openroad=${OPENROAD:-openroad}
python=${PYTHON_EXE:-python3}
export VIEW_DIR VIEW_LOGS VIEW_ODB QT_QPA_PLATFORM=offscreen TMPDIR=/tmp
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/ports_*.txt

fail() {
  echo "VIEW FAIL $*"
  exit 1
}

# tools and views
for tool in "$openroad" sta tclsh "$python"; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done
"$python" -c "import klayout.db" || fail "tool: $python has no klayout module"
for view in rtt_engine.gds rtt_engine.lef rtt_engine.v rtt_engine_physical.v rtt_engine_slow.lib rtt_engine_fast.lib \
    rtt_engine_slow.spef rtt_engine_typ.spef rtt_engine_fast.spef \
    rtt_engine_func.sdc rtt_engine_shift.sdc rtt_engine_capture.sdc rtt_engine_mbist.sdc; do
  [ -s "$views/$view" ] || fail "view $views/$view missing or empty"
done
[ -s "$database" ] || fail "database $database missing or empty"

# One read-back a log, three at a time. Each must end on its own pass line.
pids=()
names=()
start() {
  local name=$1
  shift
  env "$@" > "$logs/$name.log" 2>&1 &
  pids+=($!)
  names+=("$name")
  if [ ${#pids[@]} -ge 3 ]; then
    finish
  fi
}
finish() {
  local index
  local statuses=()
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    statuses[$index]=$?
  done
  for index in "${!pids[@]}"; do
    local name=${names[$index]}
    if [ "${statuses[$index]}" -ne 0 ] || ! grep -q '^VIEW PASS' "$logs/$name.log"; then
      grep -E '^VIEW FAIL|ERROR|Error' "$logs/$name.log" | sort -u | head -n 10
      fail "$name: read-back failed, see $logs/$name.log"
    fi
  done
  pids=()
  names=()
}

start abstract "$openroad" -no_init -exit scripts/views/check_abstract.tcl
start antenna "$openroad" -python -no_init -exit scripts/views/check_antenna.py
start gds "$python" scripts/views/check_gds.py
for corner in slow fast; do
  for mode in func shift capture mbist; do
    start "liberty_${corner}_$mode" VIEW_CORNER=$corner VIEW_MODE=$mode sta -no_init -no_splash -exit scripts/views/check_liberty.tcl
  done
done
start netlist_logic VIEW_NETLIST=rtt_engine.v VIEW_CORNER=slow VIEW_MODE=func \
  "$openroad" -no_init -exit scripts/views/check_netlist.tcl
for run in func_slow func_typ func_fast shift_slow capture_slow mbist_slow; do
  start "netlist_$run" VIEW_NETLIST=rtt_engine_physical.v VIEW_MODE=${run%_*} VIEW_CORNER=${run#*_} \
    "$openroad" -no_init -exit scripts/views/check_netlist.tcl
done
finish

# the same ports in every view
for list in ports_liberty_slow_func ports_liberty_fast_func ports_rtt_engine_func_slow ports_rtt_engine_physical_func_slow; do
  sort "$logs/$list.txt" | diff -q - <(sort "$logs/ports_lef.txt") > /dev/null \
    || fail "ports: $list.txt differs from the abstract's"
done

# summary
{
  echo "ports: $(wc -l < "$logs/ports_lef.txt") signal ports alike in the abstract, both Liberty views and both netlists"
  for log in "$logs"/*.log; do
    [ "$log" = "$logs/views.log" ] && continue
    grep -hE '^(VIEW PASS|macro|pins |antenna|obstructed|signal pins|top cells|bounding|Metal|TopMetal|cells |Found|timing |worst slack|timed paths|cell rtt_engine)' "$log"
  done
} > "$logs/views.log.new"
mv "$logs/views.log.new" "$logs/views.log"
cat "$logs/views.log"
echo "VIEWS PASS"
