#!/usr/bin/env bash
# ============================================================================
# stamp.sh  Content digest of a stage's inputs
# ============================================================================
# Usage: stamp.sh STAMP_FILE INPUT...
# The stamp is rewritten only when the digest of the inputs' content changes,
# so make redoes a stage on a change of content and never on a change of date.
set -euo pipefail

stamp=$1
shift

mkdir -p "$(dirname "$stamp")"
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp.sh: missing input $input" >&2
    exit 1
  fi
done

# Written beside the stamp and renamed over it, so that the make of another
# part, which may stamp the same input at the same time, never reads a stamp
# half written
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  written=$stamp.$$.tmp
  trap 'rm -f "$written"' EXIT
  echo "$digest" > "$written"
  mv -f "$written" "$stamp"
fi
