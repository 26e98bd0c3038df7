#!/usr/bin/env bash
# Earlier release rebuilt at its own commit
#
# Usage: scripts/build_at.sh COMMIT FOLDER TARGET [MAKE_ARGUMENTS...]
#
# Exports COMMIT's tree into FOLDER/tree, with FOLDER as its build folder, and
# runs make TARGET there. A release whose scripts have since changed is built
# this way, from its committed files alone.

set -euo pipefail
commit=$1
folder=$2
target=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)

# Export the tree of the commit
echo "build_at: $target at $(git -C "$root" rev-parse "$commit") in $folder"
rm -rf "$folder"
mkdir -p "$folder/tree"
git -C "$root" archive "$commit" | tar xf - -C "$folder/tree"
ln -s .. "$folder/tree/build"

# Build the target with the commit's own Makefile
make -C "$folder/tree" --no-print-directory "$target" "$@"
echo "build_at: $target at $commit built"
