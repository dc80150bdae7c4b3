#!/bin/bash
# usage: eco/eco1_copy.sh FOLDER PATCH...
# Copies the design's sources into FOLDER, applies each patch there (patch -p1) and points the
# copy's design.json at the copied files.
set -euo pipefail
folder=$1
shift

rm -rf "$folder"
mkdir -p "$folder"
cp -r design.json rtl tb tests models model "$folder"/
for patch in "$@"; do
  patch --quiet --forward --batch -p1 -d "$folder" < "$patch"
done

jq --arg root "$folder/" '.files |= map($root + .) | .bench.files |= map($root + .) | .model = $root + .model' \
  "$folder/design.json" > "$folder/design.json.new"
mv "$folder/design.json.new" "$folder/design.json"
