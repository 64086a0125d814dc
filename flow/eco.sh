#!/bin/sh
# Dianthus hold ECO: both parts, with the detailed route attempted up to three times
# flow/eco_route.tcl exits with status 3 when the router stopped at a pin without an access point, after adding
# the nets named in the errors to the list that the next attempt reads.
set -e
rm -f "$FLOW_DIR/reports/5_3_eco_access_nets.txt"
$OPENROAD -no_init -threads "$THREADS" -exit flow/eco.tcl
attempt=1
while :; do
  status=0
  $OPENROAD -no_init -threads "$THREADS" -exit flow/eco_route.tcl || status=$?
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  if [ "$status" -ne 3 ] || [ "$attempt" -eq 3 ]; then
    echo "eco: detailed route attempt $attempt failed with status $status"
    exit 1
  fi
  attempt=$((attempt + 1))
done
