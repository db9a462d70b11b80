#!/usr/bin/env bash
# Simulator call
set -u

# Split the arguments into top, include folder, sources and plusargs
top=$1
include=$2
shift 2
sources=()
plusargs=()
for argument in "$@"; do
    case $argument in
        +*) plusargs+=("$argument") ;;
        *) sources+=("$argument") ;;
    esac
done

# Compile and run with the kit's functional models
exec $SIM_TOOL sim --threads "$THREADS" $SIM_OPTIONS -DFUNCTIONAL -DUNIT_DELAY= -I "$include" \
    "${sources[@]}" --top "$top" "${plusargs[@]}"
