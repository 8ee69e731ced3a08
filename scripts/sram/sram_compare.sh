#!/usr/bin/env bash
# usage: scripts/sram/sram_compare.sh OUT_DIR
set -uo pipefail

out=$1
steps=${SRAM_STEPS:-40000}
seed=${SRAM_SEED:-1}
macros="RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist"

fail() {
  echo "SRAM COMPARE FAIL: $*"
  exit 1
}

# the kit's models are read in place
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_models="$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
own_models="tb/sram/rtt_sram_array.sv"
for macro in $macros; do
  kit_models="$kit_models $kit/$macro.v"
  own_models="$own_models tb/sram/$macro.sv"
done
for file in $kit_models $own_models; do
  [ -r "$file" ] || fail "$file cannot be read"
done

rm -rf "$out"
mkdir -p "$out"

# the same stimulus on both, one trace line a step
compare() {
  local name=$1
  cmp -s "$out/kit.$name.trace" "$out/own.$name.trace" || {
    diff "$out/kit.$name.trace" "$out/own.$name.trace" | head -4 | cut -c1-160
    fail "$name: the traces differ"
  }
  [ "$(wc -l < "$out/kit.$name.trace")" -eq "$steps" ] || fail "$name: the trace does not hold $steps steps"
  echo "$name: $steps steps alike"
}

# icarus, four-state, with and without unknown inputs
runs=""
for side in kit own; do
  models=kit_models
  [ $side = own ] && models=own_models
  iverilog -g2012 -DFUNCTIONAL -s sram_compare_tb -o "$out/$side.vvp" scripts/sram/sram_compare_tb.sv ${!models} \
    > "$out/$side.iverilog.log" 2>&1 || { tail -20 "$out/$side.iverilog.log"; fail "iverilog on the $side models"; }
  vvp -n "$out/$side.vvp" +seed=$seed +steps=$steps +trace="$out/$side.known.trace" > "$out/$side.known.log" 2>&1 &
  runs="$runs $!"
  vvp -n "$out/$side.vvp" +seed=$seed +steps=$steps +unknown_per_mille=20 +trace="$out/$side.unknown.trace" \
    > "$out/$side.unknown.log" 2>&1 &
  runs="$runs $!"
done
for run in $runs; do
  wait "$run" || fail "a vvp run ended with an error (logs in $out)"
done
compare known
compare unknown

# verilator, two-state from zeros, as the bench is built
for side in kit own; do
  models=kit_models
  [ $side = own ] && models=own_models
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 3 --Mdir "$out/$side.obj" \
    --top-module sram_compare_tb -o sim scripts/sram/sram_compare_tb.sv ${!models} \
    > "$out/$side.verilator.log" 2>&1 || { tail -20 "$out/$side.verilator.log"; fail "verilator on the $side models"; }
  "$out/$side.obj/sim" +seed=$seed +steps=$steps +trace="$out/$side.twostate.trace" > "$out/$side.twostate.log" 2>&1 \
    || { tail -20 "$out/$side.twostate.log"; fail "the verilator run on the $side models"; }
done
compare twostate

echo "SRAM COMPARE PASS"
