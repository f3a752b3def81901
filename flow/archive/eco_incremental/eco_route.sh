#!/usr/bin/env bash
# ==============================================================================
# eco_route.sh: detailed routing of the ECO stage, each attempt a new session
# ==============================================================================
# usage: eco_route.sh OPENROAD-COMMAND...
#
# Runs flow/eco_route.tcl up to three times. An attempt that stops with
# DRT-1231 leaves STAGE_DIR/eco_route.retry, and the next attempt starts from
# the repaired database of eco.tcl again, with the wires of the named pins'
# nets destroyed as well. Any other failure, or a third DRT-1231, fails the
# stage. With nothing repaired eco.tcl writes no eco_repaired.odb, and there
# is nothing to route.

set -euo pipefail
dir=${STAGE_DIR:?STAGE_DIR is not set}

if [[ ! -f $dir/eco_repaired.odb ]]; then
    echo "eco_route: no repaired database, nothing to route"
    exit 0
fi
rm -f "$dir/eco_reroute.nets" "$dir/eco_route.retry"
for attempt in 1 2 3; do
    echo "eco_route: attempt $attempt"
    if "$@" flow/eco_route.tcl; then
        exit 0
    fi
    if [[ ! -f $dir/eco_route.retry ]]; then
        echo "eco_route: attempt $attempt failed" >&2
        exit 1
    fi
    rm -f "$dir/eco_route.retry"
done
echo "eco_route: detailed routing stopped with DRT-1231 in all three attempts" >&2
exit 1
