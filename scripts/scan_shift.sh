#!/bin/bash
# usage: scripts/scan_shift.sh [--cut CHAIN] DATABASE [LISTING]
# LISTING is the stitch's scan_chains.txt, by default the one beside DATABASE. --cut CHAIN
# breaks that chain in the simulated netlist, to see the check fail.
set -o pipefail

cut=""
if [ "$1" = "--cut" ]; then
  cut=$2
  shift 2
fi
database=$1
listing=${2:-$(dirname "$database")/scan_chains.txt}
if [ -z "$database" ]; then
  sed -n 's/^# usage: //p' "$0" >&2
  exit 2
fi
if [ -n "$2" ] && [ ! -r "$2" ]; then
  echo "scan_shift: FAIL, cannot read the listing $2"
  exit 1
fi

work=${SCAN_WORK:-${BUILD:-build/rawson_dma}/scan_shift}
here=$(dirname "$0")/scan
mkdir -p "$work"
rm -f "$work"/{netlist.v,chains.txt,chains.svh,cells.v,shift.vvp,shift.log,listed.*,traced.*}

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

# netlist and chains from the database
SCAN_DB=$database SCAN_DIR=$work SCAN_CUT=$cut timeout 20m openroad -no_init -exit "$here/netlist.tcl" \
  >"$work/netlist.log" 2>&1 || fail "openroad could not write the netlist (see $work/netlist.log)"
grep '^scan_shift:' "$work/netlist.log"
[ -s "$work/netlist.v" ] && [ -s "$work/chains.txt" ] || fail "no netlist or chain list in $work"

broken=$(grep '^chain [0-9]* broken' "$work/chains.txt")
if [ -n "$broken" ]; then
  echo "$broken"
fi
read -r total traced < <(sed -n 's/^scan flops \([0-9]*\) on chains \([0-9]*\)$/\1 \2/p' "$work/chains.txt")
[ -n "$total" ] || fail "chain list has no flop count"
if [ "$total" -ne "$traced" ]; then
  echo "scan_shift: $total scan flops, $traced of them on chains"
fi

# Each chain as traced must be the chain of the stitch's listing, flop for flop. The listing
# gives the length that the shift must take.
differ=""
if [ -r "$listing" ]; then
  for chain in 0 1 2 3 4 5 6 7 8 9; do
    awk -v chain=$chain '/^chain/ { on = ($2 == chain) } on && /^  / { print $1 }' "$listing" >"$work/listed.$chain"
    awk -v chain=$chain '/^chain/ { on = ($2 == chain) } on && /^  / { print $1 }' "$work/chains.txt" >"$work/traced.$chain"
    if ! cmp -s "$work/listed.$chain" "$work/traced.$chain"; then
      echo "chain $chain: differs from $listing, $(wc -l <"$work/traced.$chain") flops traced, $(wc -l <"$work/listed.$chain") listed"
      differ="$differ $chain"
    fi
  done
else
  echo "scan_shift: no listing at $listing, lengths come from the database alone"
fi

# Lengths and inversion for the testbench. A chain that could not be traced is still shifted
# at its listed length, or left out with length zero when there is no listing.
for chain in 0 1 2 3 4 5 6 7 8 9; do
  read -r length inverters < <(sed -n "s/^chain $chain length \([0-9]*\) inverters \([0-9]*\)$/\1 \2/p" "$work/chains.txt")
  if [ -r "$listing" ]; then
    length=$(wc -l <"$work/listed.$chain")
  fi
  echo "    length[$chain] = ${length:-0};"
  echo "    inverting[$chain] = $(( (${length:-0} + ${inverters:-0}) % 2 ));"
done >"$work/chains.svh"

"$here/cell_models.sh" "$work/netlist.v" "$work/cells.v" || fail "cell models incomplete"

timeout 20m iverilog -g2012 -o "$work/shift.vvp" -I "$work" -s scan_shift_tb "$here/scan_shift_tb.sv" \
  "$work/netlist.v" "$work/cells.v" models/*.sv >"$work/compile.log" 2>&1 || fail "iverilog failed (see $work/compile.log)"
timeout 60m vvp -n "$work/shift.vvp" >"$work/shift.log" 2>&1 || fail "simulation did not finish (see $work/shift.log)"
grep '^chain' "$work/shift.log"

# every chain must pass in the simulation and be whole in the database
failed=""
for chain in 0 1 2 3 4 5 6 7 8 9; do
  if ! grep -q "^chain $chain: PASS" "$work/shift.log"; then
    failed="$failed $chain"
  fi
done
if [ -n "$failed" ] || [ -n "$broken" ] || [ -n "$differ" ] || [ "$total" -ne "$traced" ]; then
  fail "chains that do not shift:${failed:- none}; not as listed:${differ:- none}; scan flops off the chains: $((total - traced))"
fi
echo "scan_shift: PASS, 10 chains, $traced scan flops"
