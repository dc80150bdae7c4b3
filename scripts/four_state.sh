#!/bin/bash
# usage: scripts/four_state.sh [--no-reset core|ilk|cfg] [--models DIR] [NETLIST | DATABASE]
# Four-state Icarus simulation of a gate-level netlist (default build/rawson_dma/1_synth.v),
# since Icarus cannot parse the assertions in the RTL. scan_out is tied off until the chains
# are stitched, so give a stitched database to check it.
set -o pipefail

plusargs=()
models=models
while [ $# -gt 1 ]; do
  case $1 in
    --no-reset) plusargs+=("+no_reset=$2"); shift 2 ;;
    --models) models=$2; shift 2 ;;
    *) break ;;
  esac
done
netlist=${1:-${BUILD:-build/rawson_dma}/1_synth.v}
design=$netlist

work=${FOUR_STATE_WORK:-${BUILD:-build/rawson_dma}/four_state}
here=$(dirname "$0")
mkdir -p "$work"
rm -f "$work"/{netlist.v,chains.txt,cells.v,four_state.vvp,four_state.log}

fail() {
  echo "four_state: FAIL, $*"
  exit 1
}

[ -r "$netlist" ] || fail "cannot read $netlist"
if [[ $netlist == *.odb ]]; then
  SCAN_DB=$netlist SCAN_DIR=$work timeout 20m openroad -no_init -exit "$here/scan/netlist.tcl" >"$work/netlist.log" 2>&1 ||
    fail "openroad could not write the netlist of $netlist (see $work/netlist.log)"
  netlist=$work/netlist.v
fi
ls "$models"/*.sv >/dev/null 2>&1 || fail "no SRAM models in $models"
"$here/scan/cell_models.sh" "$netlist" "$work/cells.v" || fail "cell models incomplete"

timeout 20m iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb "$here/four_state/four_state_tb.sv" \
  "$netlist" "$work/cells.v" "$models"/*.sv >"$work/compile.log" 2>&1 || fail "iverilog failed (see $work/compile.log)"
timeout 30m vvp -n "$work/four_state.vvp" "${plusargs[@]}" >"$work/four_state.log" 2>&1 || fail "simulation did not finish (see $work/four_state.log)"
grep -v '^VCD\|finish called' "$work/four_state.log"

grep -q '^four_state: 0 failures$' "$work/four_state.log" || fail "control outputs unknown after reset in $design"
echo "four_state: PASS, $design"
