#!/bin/sh
# Routing rounds of ECO1: the changed nets routed with every other net held, then checked on the
# patched database. A check that takes out spare groups or adds keep-outs starts another round.
set -e
: > "$ECO1_ADJUSTMENTS"
round=1
while :; do
  echo "eco1: routing round $round"
  openroad -exit -no_init -threads "$NUM_CORES" flow/eco1_route.tcl
  rm -f "$OUT_DIR/eco1_again"
  openroad -exit -no_init -threads "$NUM_CORES" flow/eco1_timing.tcl
  if [ ! -f "$OUT_DIR/eco1_again" ]; then
    exit 0
  fi
  if [ "$round" -ge "$ECO1_ROUNDS" ]; then
    echo "eco1: markers on ECO1 objects are left after $round rounds"
    exit 1
  fi
  round=$((round + 1))
done
