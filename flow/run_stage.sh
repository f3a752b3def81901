#!/usr/bin/env bash
# ==============================================================================
# run_stage.sh: run a flow stage once per set of inputs
# ==============================================================================
# usage: run_stage.sh STAGE INPUT... -- COMMAND
#
# The stage's outputs are kept under FLOW_CACHE/STAGE-KEY, where KEY is a hash
# of the stage name, FLOW_KEY_EXTRA (the tool versions) and the content of
# every input. A stage whose key is already there is not run again, and its
# files are linked into FLOW_BUILD. FLOW_CACHE defaults to FLOW_BUILD/cache.

set -euo pipefail

stage=$1
shift
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    inputs+=("$1")
    shift
done
if [[ $# -lt 2 ]]; then
    echo "usage: run_stage.sh STAGE INPUT... -- COMMAND" >&2
    exit 2
fi
shift
command="$*"
build=${FLOW_BUILD:?FLOW_BUILD is not set}

# Key
for input in "${inputs[@]}"; do
    if [[ ! -r $input ]]; then
        echo "[$stage] input $input cannot be read" >&2
        exit 1
    fi
done
key=$({
    echo "$stage"
    echo "${FLOW_KEY_EXTRA:-}"
    for input in "${inputs[@]}"; do
        echo "$input $(sha256sum < "$input" | cut -d' ' -f1)"
    done
} | sha256sum | cut -c1-16)

cache=$(realpath -m "${FLOW_CACHE:-$build/cache}/$stage-$key")
mkdir -p "$(dirname "$cache")"

# Run
if [[ -f $cache/done ]]; then
    echo "[$stage] reused $cache"
else
    work=$cache.running
    rm -rf "$work"

    # A failed attempt is kept for study, under the time it was set aside
    if [[ -d $cache.failed ]]; then
        mv "$cache.failed" "$cache.failed.$(date +%s)"
    fi
    mkdir -p "$work"
    echo "[$stage] running, key $key, log $work/$stage.log"
    start=$(date +%s)
    if ! STAGE_DIR=$work bash -c "$command" > "$work/$stage.log" 2>&1; then
        mv "$work" "$cache.failed"
        tail -n 40 "$cache.failed/$stage.log" >&2
        echo "[$stage] FAILED, log $cache.failed/$stage.log" >&2
        exit 1
    fi
    echo $(( $(date +%s) - start )) > "$work/$stage.seconds"
    rm -rf "$cache"
    mv "$work" "$cache"
    touch "$cache/done"
    echo "[$stage] done in $(cat "$cache/$stage.seconds") s"
fi

# Link
for file in "$cache"/*; do
    name=$(basename "$file")
    [[ $name == done ]] && continue
    ln -sfn "$cache/$name" "$build/$name"
done
