#!/usr/bin/env bash
# Run a flow stage only when its inputs have changed
set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: $0 NAME STAMP LOG INPUT... -- COMMAND..." >&2
  exit 2
fi
name=$1
stamp=$2
log=$3
shift 3

# Split the inputs from the command
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "$name: no command given" >&2
  exit 2
fi
shift

# Hash the inputs' content and the command
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "$name: input $input is missing" >&2
    exit 1
  fi
done
digest=$( { sha256sum "${inputs[@]}" | cut -d' ' -f1; echo "$*"; } | sha256sum | cut -d' ' -f1)

# Keep the result of an earlier run of the same inputs
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$name: inputs unchanged, kept"
  exit 0
fi

# Run the stage, and stamp it only once it has passed
echo "$name: running, log in $log"
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -40 "$log"
  echo "$name: FAILED after $(( $(date +%s) - start )) s"
  exit 1
fi
echo "$digest" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
