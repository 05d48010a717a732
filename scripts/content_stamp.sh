#!/bin/sh
# Rewrite the stamp file only when the content of the listed files changes,
# so that make reruns a stage on a change of content, not of date.
set -eu
stamp=$1
shift
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$digest" > "$stamp"
