#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# content_stamp.sh : rewrite a stamp only when its inputs' content changes
# ----------------------------------------------------------------------------
# A make rule depends on OUT in place of the files, so a touched but unchanged
# input does not rebuild the stage.
set -euo pipefail

if [ "$#" -lt 2 ]; then
    echo "usage: $0 OUT FILE..." >&2
    exit 2
fi

out=$1
shift

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "content_stamp.sh: missing input $file" >&2
        exit 1
    fi
done

# name and content of each file, in the order given
digest=$(for file in "$@"; do
    printf '%s  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
done | sha256sum | cut -d' ' -f1)

if [ -f "$out" ] && [ "$(cat "$out")" = "$digest" ]; then
    exit 0
fi

mkdir -p "$(dirname "$out")"
printf '%s\n' "$digest" > "$out.tmp"
mv "$out.tmp" "$out"
