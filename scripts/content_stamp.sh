#!/usr/bin/env bash
set -euo pipefail

stamp=$1
settings=$2
shift 2

# The stamp is rewritten only when the hash of the settings and of the files' contents changes, so that make
# redoes a stage on a change of content and not of date.
hash=$( { printf '%s\n' "$settings"; sha256sum -- "$@"; } | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [[ ! -f $stamp || $(<"$stamp") != "$hash" ]]; then
  printf '%s\n' "$hash" > "$stamp"
fi
