#!/bin/bash
# Content stamp of a stage's inputs
# The stamp is rewritten only when the hash of its inputs changes, so make redoes a stage on a change of content
# and never on a change of date alone.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum -- "$@" | sha256sum > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
fi
