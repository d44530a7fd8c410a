#!/bin/bash
# usage: content_key.sh KEY_FILE FILE.. -- WORD..
# the key file changes only when the sums of the files or the words change, so make redoes a stage on
# content, not dates
set -euo pipefail
key=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift
mkdir -p "$(dirname "$key")"

# a name of its own, since two makes on one build folder may check the same key at once
new="$key.new.$$"
trap 'rm -f "$new"' EXIT
{
  for file in "${files[@]}"; do
    sum=$(sha256sum < "$file")
    printf '%s  %s\n' "${sum%% *}" "$file"
  done
  printf 'setting  %s\n' "$@"
} > "$new"
if cmp -s "$new" "$key"; then
  rm "$new"
else
  mv "$new" "$key"
fi
