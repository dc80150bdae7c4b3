#!/bin/bash
# usage: scripts/scan/cell_models.sh NETLIST MODELS
set -eo pipefail

netlist=$1
models=$2
platform=${PLATFORM:-build/platform/asap7}
here=$(dirname "$0")

if [ ! -r "$netlist" ]; then
  echo "cell_models: cannot read $netlist" >&2
  exit 1
fi

# plain cells from the slow corner Liberty of every flavour
libraries=()
for flavour in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    library=$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* 2>/dev/null | head -1)
    if [ -z "$library" ]; then
      echo "cell_models: no $group $flavour SS Liberty under $platform" >&2
      exit 1
    fi
    libraries+=("read_liberty -ignore_miss_func $library;")
  done
done
timeout 10m yosys -q -l "$models.log" -p "${libraries[*]} write_verilog -noattr $models"

# Yosys drops the clock gates, whose function is a statetable, so each one used gets the
# hand-written latch model. Physical-only cells get empty modules.
defined=$(grep -o '^module [A-Za-z0-9_]*' "$models" | cut -d' ' -f2 | sort -u)
used=$(grep -o '^ *[A-Za-z][A-Za-z0-9_]* ' "$netlist" | tr -d ' ' | sort -u | grep -v '^\(module\|input\|output\|inout\|wire\|assign\|endmodule\)$')
missing=0
for master in $used; do
  if grep -qx "$master" <<<"$defined"; then
    continue
  fi
  case $master in
    ICG*)
      sed "s/ICGx1_ASAP7_75t_R/$master/" "$here/clock_gate.v" >>"$models"
      ;;
    TAPCELL*|FILLER*|DECAP*)
      printf 'module %s ();\nendmodule\n\n' "$master" >>"$models"
      ;;
    fakeram*|fakeregfile*)
      ;;
    *)
      echo "cell_models: no model for $master" >&2
      missing=1
      ;;
  esac
done
exit $missing
