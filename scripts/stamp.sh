#!/bin/sh
# Usage: stamp.sh STAMP FILE... (settings text on standard input)
# The stamp is rewritten only when the content of its inputs changes, so make
# redoes a stage on a change of content and never on a change of date alone.
# Paths are written relative to the checkout, so that a copy of a build folder
# in another checkout keeps its stamps.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sums=$(sha256sum "$@")
# A temporary name of this process's own, so that makes run side by side in one
# checkout do not write the same file
new="$stamp.new.$$"
{
    cat
    printf '%s\n' "$sums" | sed "s|  $(pwd)/|  |"
} >"$new"
if cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    mv "$new" "$stamp"
fi
