#!/bin/sh
# Input stamp

# Hash the contents of every input and the settings in STAMP_SETTINGS, and
# rewrite the stamp only when a hash changes. The new stamp takes a name of its
# own, so that two make runs on one build folder do not collide.
stamp=$1
shift
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp: missing input $input" >&2
    exit 1
  fi
done
new=$(mktemp "$stamp.XXXXXX") || exit 1
{ sha256sum "$@"; printf '%s\n' "${STAMP_SETTINGS:-}" | sha256sum; } > "$new"
if cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
fi
