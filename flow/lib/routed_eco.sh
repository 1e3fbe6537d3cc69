#!/bin/sh
# Rounds of the routed ECO, each on the layout that the round before routed. OPENROAD is the session command.
set -u
build=$BUILD_DIR
lib=$FLOW_DIR/lib
logs=$build/logs
base=17_fill
round=1

session() {
  log=$1
  script=$2
  shift 2
  env "$@" $OPENROAD -log $logs/$log.log $lib/$script
}

while :; do
  # TIMING ON READ-BACK PARASITICS
  session ${base}_extract extract.tcl EXTRACT_STAGE=$base || exit 1
  pids=""
  for mode in func scan_shift; do
    for corner in SS TT FF; do
      session ${base}_timing_${mode}_$corner eco_timing.tcl ECO_STAGE=$base ECO_MODE=$mode ECO_CORNER=$corner \
        >/dev/null &
      pids="$pids $!"
    done
  done
  for pid in $pids; do
    wait $pid || { echo "routed ECO: a timing session of $base failed"; exit 1; }
  done
  grep -h "^worst" $build/reports/${base}_timing_*.txt
  misses=$(cat $build/reports/${base}_timing_*.txt | awk '$1 == "setup" || ($1 == "hold" && $3 < 0)' | wc -l)
  slow_pins=$(cat $build/reports/${base}_timing_*.txt | awk '$1 == "slew"' | wc -l)
  failing_pins=$(cat $build/reports/${base}_timing_*.txt | awk -v limit=$ECO_CLOCK_SLEW_LIMIT_PS '$1 == "slew" && $3 > limit' | wc -l)

  # The first round always runs, for the hold margin. Later ones run only while setup or hold misses. Clock
  # pins over the slew target are listed and left to sign-off: routing a slow leaf again from its guides made
  # it longer in every round (run P14).
  if [ $round -gt 1 ] && [ $misses -eq 0 ]; then
    echo "routed ECO: setup and hold met on $base after $((round - 1)) rounds, $slow_pins clock pins over the slew target, $failing_pins over the limit"
    cp $build/$base.odb $build/18_eco.odb
    exit 0
  fi
  if [ $round -gt $ECO_ROUNDS ]; then
    echo "routed ECO: $misses endpoints of $base still miss setup or hold after $ECO_ROUNDS rounds, stopping"
    exit 1
  fi

  # EDIT
  session 18_eco_edit_$round routed_eco.tcl ECO_BASE=$base ECO_ROUND=$round || exit 1

  # ROUTE
  # The router can stop on a pin without access (DRT-1231) next to the ECO's cells. Each attempt adds the pin
  # that stopped the one before to the list whose nets are routed again, and a stop without a new pin fails.
  access_pins=$build/18_eco_access_pins_$round.txt
  : > $access_pins
  attempt=1
  until session 18_eco_route_${round}_$attempt eco_route.tcl ECO_ROUND=$round ECO_ACCESS_PINS=$access_pins; do
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' $logs/18_eco_route_${round}_$attempt.log | head -1)
    if [ -z "$pin" ] || grep -qxF "$pin" $access_pins || [ $attempt -ge $ECO_ROUTE_ATTEMPTS ]; then
      echo "routed ECO: round $round did not route"
      exit 1
    fi
    echo "$pin" >> $access_pins
    attempt=$((attempt + 1))
  done

  base=18_eco_$round
  round=$((round + 1))
done
