#!/bin/sh
# Sessions of the threshold-voltage swap stage (flow/scripts/swap_vt.tcl): choose the swaps at SS with
# SWAP_CHOOSE_SDC, check their hold at FF with each of SWAP_CHECK_SDCS, one session each, and then make
# those that stand on the database. OPENROAD_COMMAND runs a script in OpenROAD.
set -eu
script=$(dirname "$0")/swap_vt.tcl
for name in OPENROAD_COMMAND SWAP_CHOOSE_SDC SWAP_CHECK_SDCS SWAP_LIST IN_ODB OUT_ODB LIB_FILES FAST_LIB_FILES; do
  eval "value=\${$name:-}"
  if [ -z "$value" ]; then
    echo "swap: $name is not set"
    exit 1
  fi
done
SWAP_PHASE=choose SWAP_SDC=$SWAP_CHOOSE_SDC $OPENROAD_COMMAND "$script"
for sdc in $SWAP_CHECK_SDCS; do
  SWAP_PHASE=check SWAP_SDC=$sdc LIB_FILES=$FAST_LIB_FILES $OPENROAD_COMMAND "$script"
done
SWAP_PHASE=apply SWAP_SDC=$SWAP_CHOOSE_SDC $OPENROAD_COMMAND "$script"
echo "swap: the list"
cat "$SWAP_LIST"
