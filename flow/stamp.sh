#!/bin/sh
# ============================================================================
# stamp.sh
# Content stamp of a stage's inputs
# ============================================================================

# Usage: stamp.sh STAMP FILE...
# STAMP is rewritten only when the inputs' content changes, so make reruns
# a stage on content and not on timestamps.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
    [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done
md5sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
