#!/bin/sh
# Input stamp

# Hash the contents of every input and the settings in STAMP_SETTINGS, and
# rewrite the stamp only when a hash changes
stamp=$1
shift
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp: missing input $input" >&2
    exit 1
  fi
done
{ sha256sum "$@"; printf '%s\n' "${STAMP_SETTINGS:-}" | sha256sum; } > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
