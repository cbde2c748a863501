#!/bin/bash
# Detailed routing of an ECO's globally routed database: each attempt is an
# OpenROAD session of its own (flow/gme_top_eco/droute.tcl), and a session
# that stopped on DRT-1231 (status 3) is followed by another, at most four.
# usage: droute.sh PREFIX OUT TITLE OPENROAD-COMMAND...
set -u
prefix=$1 out=$2 title=$3
shift 3
rm -f "${prefix}_no_access.txt" "${prefix}_failed.odb" "$out.odb" "$out.spef"
for attempt in 1 2 3 4; do
  ECO_ROUTE_PREFIX=$prefix ECO_ROUTE_OUT=$out ECO_ROUTE_TITLE=$title ECO_ROUTE_ATTEMPT=$attempt \
    "$@" -log "${prefix}_attempt$attempt.log" flow/gme_top_eco/droute.tcl
  status=$?
  if [ $status -ne 3 ]; then
    exit $status
  fi
done
echo "detailed routing of $prefix stopped on DRT-1231 in each of 4 attempts" >&2
exit 1
