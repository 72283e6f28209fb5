#!/bin/sh
# usage: eco/apply.sh DEST SET...
set -eu

if [ $# -lt 2 ]; then
  echo "usage: $0 DEST SET..." >&2
  exit 2
fi
dest=$1
shift
eco=$(cd "$(dirname "$0")" && pwd)

for set_name in "$@"; do
  if [ ! -d "$eco/$set_name" ]; then
    echo "apply: no patch set $set_name" >&2
    exit 1
  fi
done

rm -rf "$dest"
mkdir -p "$dest"
cp "$eco"/../rtl/*.sv "$dest"/

# a set may also patch the model, which is then copied to DEST/model
for set_name in "$@"; do
  if grep -qs '^--- model/' "$eco/$set_name"/*.patch; then
    mkdir -p "$dest/model"
    cp "$eco"/../model/*.py "$dest/model"/
    break
  fi
done

# sets in the order given, each with exact context only and no reject files:
# any hunk that does not apply stops the build
for set_name in "$@"; do
  set_dir=$eco/$set_name

  for file in "$set_dir"/*.patch; do
    [ -e "$file" ] || continue
    case $(sed -n 's|^--- \([^/]*\)/.*|\1|p' "$file" | head -n 1) in
      rtl) target=$dest ;;
      model) target=$dest/model ;;
      *)
        echo "apply: $file patches neither rtl/ nor model/" >&2
        exit 1
        ;;
    esac
    if ! patch -p1 -d "$target" --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet < "$file"; then
      echo "apply: $file does not apply" >&2
      exit 1
    fi
  done

  for file in "$set_dir"/*.sv; do
    [ -e "$file" ] || continue
    if [ -e "$dest/$(basename "$file")" ]; then
      echo "apply: $file would replace an existing file" >&2
      exit 1
    fi
    cp "$file" "$dest"/
  done
done
