#!/bin/bash
# Rewrites a stamp file only when the content of its inputs changes, so that
# make rebuilds a stage after an edit and not after a fresh checkout.
set -euo pipefail

stamp=$1
shift

for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "content_stamp: missing input $input" >&2
        exit 1
    fi
done

mkdir -p "$(dirname "$stamp")"
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
fi
