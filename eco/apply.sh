#!/bin/sh
# usage: eco/apply.sh REVISION DEST
set -eu

if [ $# -ne 2 ]; then
  echo "usage: $0 REVISION DEST" >&2
  exit 2
fi
revision=$1
dest=$2
eco=$(cd "$(dirname "$0")" && pwd)
set_dir=$eco/$revision

if [ ! -d "$set_dir" ]; then
  echo "apply: no patch set $revision" >&2
  exit 1
fi

rm -rf "$dest"
mkdir -p "$dest"
cp "$eco"/../rtl/*.sv "$dest"/

# exact context only, and no reject files: any hunk that does not apply stops the build
for file in "$set_dir"/*.patch; do
  [ -e "$file" ] || continue
  if ! patch -p1 -d "$dest" --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet < "$file"; then
    echo "apply: $file does not apply to rtl/" >&2
    exit 1
  fi
done

for file in "$set_dir"/*.sv; do
  [ -e "$file" ] || continue
  if [ -e "$dest/$(basename "$file")" ]; then
    echo "apply: $file would replace a file of rtl/" >&2
    exit 1
  fi
  cp "$file" "$dest"/
done
