#!/usr/bin/env bash
# Runs a session that routes a changed database again when OpenROAD's
# detailed route stops with DRT-1231 on a pin of a net that the session did
# not change. The error ends the process, so each new pin joins REROUTE_PINS
# and the whole session runs again; routed.tcl then routes those pins' nets
# again with the changed ones.
set -uo pipefail
log=$1
shift

pins=""
for attempt in 1 2 3 4 5; do
  REROUTE_PINS="$pins" "$@"
  status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | head -1)
  if [ -z "$pin" ] || [[ " $pins " == *" $pin "* ]]; then
    exit $status
  fi
  cp "$log" "$log.$attempt"
  echo "route_retry: $pin had no access point, the session runs again with its net routed again" | tee -a "$log.$attempt"
  pins="$pins $pin"
done
exit 1
