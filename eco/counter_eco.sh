#!/bin/sh
# Routing, timing and repair rounds of the counter ECO, each on the layout that the round before routed.
# OPENROAD is the session command.
set -u
build=$BUILD_DIR
logs=$build/logs
lib=$FLOW_DIR/lib
eco=$ECO_SCRIPTS
stage=20_counter_edit
round=1

session() {
  log=$1
  script=$2
  shift 2
  env "$@" $OPENROAD -log $logs/$log.log $script
}

# The router can stop on a pin without access (DRT-1231) beside a new cell. Each attempt adds the pin that
# stopped the one before to the list whose nets are routed again, and a stop without a new pin fails.
route() {
  pins=$build/reports/${stage}_access_pins.txt
  : > $pins
  attempt=1
  until session ${stage}_route_$attempt $eco/counter_route.tcl ECO_STAGE=$stage ECO_ACCESS_PINS=$pins; do
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' $logs/${stage}_route_$attempt.log | head -1)
    if [ -z "$pin" ] || grep -qxF "$pin" $pins || [ $attempt -ge $ECO_ROUTE_ATTEMPTS ]; then
      echo "counter ECO: $stage did not route"
      return 1
    fi
    echo "$pin" >> $pins
    attempt=$((attempt + 1))
  done
}

while :; do
  route || exit 1
  routed=${stage}_routed

  # TIMING ON READ-BACK PARASITICS
  session ${routed}_extract $lib/extract.tcl EXTRACT_STAGE=$routed || exit 1
  pids=""
  for mode in func scan_shift; do
    for corner in SS TT FF; do
      session ${routed}_timing_${mode}_$corner $lib/eco_timing.tcl ECO_STAGE=$routed ECO_MODE=$mode \
        ECO_CORNER=$corner >/dev/null &
      pids="$pids $!"
    done
  done
  for pid in $pids; do
    wait $pid || { echo "counter ECO: a timing session of $routed failed"; exit 1; }
  done
  grep -h "^worst" $build/reports/${routed}_timing_*.txt
  misses=$(cat $build/reports/${routed}_timing_*.txt | awk '$1 == "setup" || ($1 == "hold" && $3 < 0)' | wc -l)
  if [ $misses -eq 0 ]; then
    echo "counter ECO: setup and hold met on $routed after $((round - 1)) repair rounds"
    cp $build/reports/${routed}_added_cells.txt $build/reports/counter_added_cells.txt
    cp $build/$routed.odb $build/18_eco.odb
    exit 0
  fi
  if [ $round -gt $ECO_ROUNDS ]; then
    echo "counter ECO: $misses endpoints of $routed still miss setup or hold after $ECO_ROUNDS repair rounds"
    exit 1
  fi

  # REPAIR
  next=21_counter_fix_$round
  session $next $eco/counter_fix.tcl ECO_STAGE=$routed ECO_NEXT=$next || exit 1
  stage=$next
  round=$((round + 1))
done
