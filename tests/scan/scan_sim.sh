#!/usr/bin/env bash
# ============================================================================
# scan_sim.sh
# Builds and runs the shift test of one netlist
# ============================================================================

set -o errexit -o nounset -o pipefail

# Settings come from tests/scan.mk
: "${OUT:?}" "${TOP:?}" "${NETLISTS:?}" "${CHAINS:?}" "${ORDER:?}" "${SUMMARY:?}" "${SDC:?}"
: "${MACRO_MODEL:?}" "${LIBERTY:?}" "${THREADS:?}" "${MARGIN:?}" "${TIMEOUT:?}" "${SEED:?}"
: "${TIE_HIGH:?}"
BLOCK_ORDER=${BLOCK_ORDER:-}
BLOCK_SUMMARY=${BLOCK_SUMMARY:-}
BLOCK_CHAINS=${BLOCK_CHAINS:-0}
EXPECT_FAIL_CHAIN=${EXPECT_FAIL_CHAIN:-}
here=$(dirname "$0")

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for file in $NETLISTS $ORDER $SUMMARY $BLOCK_ORDER $BLOCK_SUMMARY $SDC $MACRO_MODEL $LIBERTY; do
  [ -s "$file" ] || fail "missing input $file"
done
rm -rf "$OUT"
mkdir -p "$OUT"

# ----------------------------------------------------------------------------
# Cell models, wrapper and expected chains
# ----------------------------------------------------------------------------
netlist_args=()
for netlist in $NETLISTS; do
  netlist_args+=(--netlist "$netlist")
done
python3 "$here/cell_models.py" --out "$OUT/cells.v" "${netlist_args[@]}" \
  --source "$MACRO_MODEL" $LIBERTY || fail "cell models"

block_args=()
if [ -n "$BLOCK_ORDER" ]; then
  block_args=(--block-order "$BLOCK_ORDER" --block-summary "$BLOCK_SUMMARY" --block-chains "$BLOCK_CHAINS")
fi
python3 "$here/scan_prepare.py" --netlist "${NETLISTS%% *}" --top "$TOP" --chains "$CHAINS" \
  --order "$ORDER" --summary "$SUMMARY" "${block_args[@]}" --sdc "$SDC" --tie-high "$TIE_HIGH" \
  --wrapper "$OUT/scan_dut.sv" --expect "$OUT/chains.txt" --probes "$OUT/scan_probes.svh" \
  | tee "$OUT/prepare.log" || fail "expected chains"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Every flop starts from a random value, so that no chain passes on a
# simulator's zero start.
timeout "$TIMEOUT" verilator --binary --timing -j "$THREADS" --top-module scan_tb -GCHAINS="$CHAINS" \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -Wno-UNOPTFLAT -Wno-COMBDLY -Wno-LATCH -Wno-NOLATCH -Wno-ZERODLY -I"$OUT" --Mdir "$OUT/obj" -o scan_sim \
  "$OUT/cells.v" "$MACRO_MODEL" $NETLISTS "$OUT/scan_dut.sv" "$here/scan_tb.sv" \
  > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; fail "build, see $OUT/build.log"; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
status=0
timeout "$TIMEOUT" "$OUT/obj/scan_sim" +chains="$OUT/chains.txt" +margin="$MARGIN" \
  +verilator+rand+reset+2 +verilator+seed+"$SEED" > "$OUT/sim.log" 2>&1 || status=$?
cat "$OUT/sim.log"
[ "$status" -ne 124 ] || fail "simulation did not end within $TIMEOUT s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if [ -z "$EXPECT_FAIL_CHAIN" ]; then
  [ "$status" -eq 0 ] || fail "simulation exit status $status"
  grep -q '^SCAN PASS' "$OUT/sim.log" || fail "no SCAN PASS line"
  exit 0
fi

# A planted fault passes only when the run ended with its verdict and the
# broken chain, alone among all chains, failed.
failing=$(sed -n 's/^chain \([0-9]*\): FAIL$/\1/p' "$OUT/sim.log" | xargs)
checked=$(grep -cE '^chain [0-9]+: (FAIL|pass)$' "$OUT/sim.log" || true)
if [ "$status" -ne 0 ] && grep -q 'SCAN FAIL: 1 of' "$OUT/sim.log" \
    && [ "$failing" = "$EXPECT_FAIL_CHAIN" ] && [ "$checked" -eq "$CHAINS" ]; then
  echo "FAULT SEEN: chain $EXPECT_FAIL_CHAIN fails, the other $((CHAINS - 1)) chains pass"
  exit 0
fi
fail "fault in chain $EXPECT_FAIL_CHAIN not seen (exit status $status, failing chains: ${failing:-none})"
