#!/bin/sh
# Rewrite the stamp only when the content of its inputs (files, and the text in STAMP_VALUES)
# changes, so that make reruns a stage on a change of content and not of time.
stamp=$1
shift
sum=$({ printf '%s\n' "${STAMP_VALUES:-}"; sha256sum "$@"; } | sha256sum | cut -d ' ' -f 1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
