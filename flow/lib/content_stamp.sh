#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# content_stamp.sh : rewrite a stamp only when its inputs' content changes
# ----------------------------------------------------------------------------
# A make rule depends on OUT in place of the files, so a touched but unchanged
# input does not rebuild the stage.
set -euo pipefail

if [ "$#" -lt 2 ]; then
    echo "usage: $0 OUT [FILE | --value NAME=VALUE]..." >&2
    exit 2
fi

out=$1
shift

# A make variable that a stage reads, such as the router's pass limit, is
# an input by its value: --value NAME=VALUE.
inputs=()
while [ "$#" -gt 0 ]; do
    if [ "$1" = "--value" ]; then
        if [ "$#" -lt 2 ] || [[ "$2" != *=* ]]; then
            echo "content_stamp.sh: --value needs NAME=VALUE" >&2
            exit 2
        fi
        inputs+=("value:$2")
        shift 2
    else
        if [ ! -f "$1" ]; then
            echo "content_stamp.sh: missing input $1" >&2
            exit 1
        fi
        inputs+=("file:$1")
        shift
    fi
done

# name and content of each file, and each value, in the order given; a
# stamp of files alone keeps the digest of the form before values.
digest=$(for input in "${inputs[@]}"; do
    case "$input" in
        file:*) file=${input#file:}
                printf '%s  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file" ;;
        value:*) printf 'value  %s\n' "${input#value:}" ;;
    esac
done | sha256sum | cut -d' ' -f1)

if [ -f "$out" ] && [ "$(cat "$out")" = "$digest" ]; then
    exit 0
fi

mkdir -p "$(dirname "$out")"
printf '%s\n' "$digest" > "$out.tmp"
mv "$out.tmp" "$out"
