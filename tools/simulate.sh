#!/usr/bin/env bash
# Four-state simulation for the project's own checks.
#   simulate.sh [--top NAME] [--cells FILE] [--gate] [--threads N]
#               [--activity SAIF --activity-scope PATH --activity-from PS]
#               FILE... [+PLUSARG...]
# FILE may also be a file list ending in .f. The exit status is the simulator's.
set -euo pipefail

args=(sim)
while [ $# -gt 0 ]; do
    case $1 in
        --top)            args+=(--top "$2"); shift 2 ;;
        --cells)          args+=(-v "$2"); shift 2 ;;
        --gate)           args+=(-nospecify); shift ;;
        --threads)        args+=(--threads "$2"); shift 2 ;;
        --activity)       args+=(--activity "$2"); shift 2 ;;
        --activity-scope) args+=(--activity-scope "$2"); shift 2 ;;
        --activity-from)  args+=(--activity-from "$2"); shift 2 ;;
        *.f)              args+=(-f "$1"); shift ;;
        *)                args+=("$1"); shift ;;
    esac
done

exec poppy "${args[@]}"
