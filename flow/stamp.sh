#!/bin/sh
# usage: flow/stamp.sh STAMP FILE...
# STAMP is rewritten only when the content of the files changes, so that make reruns a stage on
# new content and never on a new date alone.
stamp=$1
shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new" || exit 1
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
