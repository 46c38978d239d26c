#!/usr/bin/env bash
# Run a build stage unless the content of its inputs and its command are unchanged.
# usage: flow/stage.sh NAME "INPUT FILES" OUTPUT -- COMMAND...
set -euo pipefail

name=$1
inputs=$2
output=$3
shift 3
[ "$1" = "--" ] && shift

stamps=build/stamps
mkdir -p "$stamps"
digest=$( { printf '%s\n' "$*"; for f in $inputs; do printf '%s\n' "$f"; cat "$f"; done; } | sha256sum | cut -d' ' -f1)

if [ -e "$output" ] && [ -f "$stamps/$name" ] && [ "$(cat "$stamps/$name")" = "$digest" ]; then
  echo "stage $name: inputs unchanged, kept $output"
  exit 0
fi

# A failed run must not leave the previous output behind as if it were this one's.
rm -f "$stamps/$name" "$output"
"$@"
[ -e "$output" ] || { echo "stage $name: $output was not produced" >&2; exit 1; }
echo "$digest" > "$stamps/$name"
