#!/bin/sh
# Content stamp of a stage's inputs
#
# stamp.sh STAMP FILE... [-- WORD...] rewrites STAMP only when the sha256 of the
# files' contents and of the words changes, so make redoes a stage on content alone.

set -eu
stamp=$1
shift
# Give each writer its own temporary file. Two makes that share a build folder can stamp the same stage at once, and
# with one shared file their lines interleaved and the stamp changed.
new="$stamp.new.$$"
: > "$new"
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
        echo "stamp: missing input $1" >&2
        rm -f "$new"
        exit 1
    fi
    printf '%s  %s\n' "$(sha256sum < "$1" | cut -d' ' -f1)" "$1" >> "$new"
    shift
done
[ $# -gt 0 ] && shift
for word in "$@"; do
    printf 'setting %s\n' "$word" >> "$new"
done
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    mv "$new" "$stamp"
    echo "stamp: $stamp changed"
fi
