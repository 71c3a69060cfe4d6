#!/usr/bin/env bash
# ============================================================================
# stage_key.sh : content key of one flow stage's inputs
# ============================================================================
# Usage: stage_key.sh KEY INPUT... with the stage's settings in STAGE_VARS.
# The key is rewritten only when the hash of an input or a setting changes,
# so that make redoes the stage for content and never for a date alone.
set -euo pipefail

key=$1
shift
mkdir -p "$(dirname "$key")"
new=$(mktemp "$key.XXXXXX")
trap 'rm -f "$new"' EXIT

{
  printf 'settings %s\n' "${STAGE_VARS:-}"
  for input in "$@"; do
    if [ ! -f "$input" ]; then
      echo "stage_key: input $input of $key not found" >&2
      exit 1
    fi
    sha256sum "$input"
  done
} > "$new"

if ! cmp -s "$new" "$key"; then
  mv "$new" "$key"
  echo "stage key changed: $key"
fi
