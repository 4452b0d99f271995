#!/bin/sh
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
# A file of its own for each call, since the release run checks the same stamps from two makes at once.
new=$(mktemp "$stamp.XXXXXX")
{
  printf 'settings: %s\n' "${STAMP_SETTINGS:-}"
  sha256sum "$@"
} >"$new"
# The stamp keeps its date unless a hash changed, so make reruns a stage on content only.
if cmp -s "$new" "$stamp"; then
  rm "$new"
else
  mv "$new" "$stamp"
  echo "stamp: $stamp changed"
fi
