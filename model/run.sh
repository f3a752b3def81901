#!/bin/sh
# ===========================================================================
# run.sh: build and check the Murphi models
# ===========================================================================
#
# Usage: model/run.sh [--variants]
# With --variants, every rule choice of the models is also flipped in turn,
# and each such run must end with an error.

set -u

MODEL_DIR=$(cd "$(dirname "$0")" && pwd)
BUILD_DIR=${BUILD_DIR:-$MODEL_DIR/../build/model}
THREADS=${THREADS:-4}
mkdir -p "$BUILD_DIR"

status=0

check() {
    name=$1
    source=$2
    expect=$3
    deadlock=$4
    rumur --quiet --deadlock-detection "$deadlock" --threads "$THREADS" \
        --output "$BUILD_DIR/$name.c" "$source" || return 1
    cc -O2 -mcx16 -o "$BUILD_DIR/$name" "$BUILD_DIR/$name.c" -lpthread || return 1
    start=$(date +%s)
    "$BUILD_DIR/$name" > "$BUILD_DIR/$name.log" 2>&1
    seconds=$(( $(date +%s) - start ))
    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$BUILD_DIR/$name.log" | tail -1)
    if grep -q 'No error found' "$BUILD_DIR/$name.log"; then
        result=pass
    else
        result=$(grep -A2 -m1 'error trace for the error' "$BUILD_DIR/$name.log" \
            | tail -1 | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: //')
        result="error ($result)"
    fi
    printf '%-44s %-10s %8s s  %s\n' "$name" "${states%% states*}" "$seconds" "$result"
    case $expect in
        pass) [ "$result" = pass ] ;;
        fail) [ "$result" != pass ] ;;
    esac
}

printf '%-44s %-10s %10s  %s\n' model states time result

check region_protocol "$MODEL_DIR/region_protocol.m" pass stuck || status=1
check lookup_pipeline "$MODEL_DIR/lookup_pipeline.m" pass stuttering || status=1

if [ "${1:-}" = --variants ]; then
    for choice in PARK_BEHIND_OWN_ONLY HOLD_REPLAY_IN_QUEUE ABORT_WAITS_INFLIGHT \
                  PASS_WAITS_OLD_COPIES RELEASE_ON_RETIRE; do
        sed "s/^\( *$choice *:\) true;/\1 false;/" "$MODEL_DIR/region_protocol.m" \
            > "$BUILD_DIR/region_protocol.$choice.m"
        check "region_protocol.$choice" "$BUILD_DIR/region_protocol.$choice.m" fail stuck \
            || status=1
    done
    # The queue overflows only when it is smaller than the writes that can
    # wait at once, so the reservation is checked with a single slot.
    for choice in A_SLOT_MATCH_IN_C WALKER_MATCH_PAST_H ACK_MATCH_PAST_H \
                  COMMIT_BYPASS_AT_C REDECIDE_CORRECTED RESERVE_AT_ACCEPT; do
        sed "s/^\( *$choice *:\) true;/\1 false;/" "$MODEL_DIR/lookup_pipeline.m" \
            > "$BUILD_DIR/lookup_pipeline.$choice.m"
        if [ $choice = RESERVE_AT_ACCEPT ]; then
            sed -i "s/^\( *PARK_SLOTS *:\) 2;/\1 1;/" "$BUILD_DIR/lookup_pipeline.$choice.m"
        fi
        check "lookup_pipeline.$choice" "$BUILD_DIR/lookup_pipeline.$choice.m" fail stuttering \
            || status=1
    done
fi

exit $status
