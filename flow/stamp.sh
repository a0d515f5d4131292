#!/bin/sh
# Rewrites STAMP only when the content of its inputs changes, so that a new
# checkout with new file dates rebuilds nothing. Usage: stamp.sh STAMP SETTINGS FILE...
set -e
stamp=$1
settings=$2
shift 2
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done
digest=$( { printf '%s\n' "$settings"; for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file"; done; } | sha256sum | cut -c1-64)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$digest" > "$stamp"
  echo "stamp: $stamp changed"
fi
