#!/bin/bash
# Write STAMP with the content hash of every input, only when that differs from the
# stamp already there, so that make reruns a stage on a change of content, not of date.
# An input is a file, or name=value for a setting.
set -euo pipefail
stamp=$1
shift
next=$(mktemp "$stamp.XXXXXX")
chmod 644 "$next"
for input in "$@"; do
  if [[ -f $input ]]; then
    printf '%s %s\n' "$(sha256sum < "$input" | cut -c1-64)" "$input"
  elif [[ $input == *=* ]]; then
    printf 'setting %s\n' "$input"
  else
    echo "stamp: missing input $input" >&2
    rm -f "$next"
    exit 1
  fi
done > "$next"
if [[ -f $stamp ]] && cmp -s "$next" "$stamp"; then
  rm -f "$next"
else
  mv "$next" "$stamp"
  echo "stamp: $stamp changed"
fi
