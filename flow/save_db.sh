#!/bin/bash
# Saves built databases into runs/db, compressed with zstd, so that a later stage or a sign-off can start on
# a machine whose build folder is empty (flow/restore_db.sh puts them back). Usage, from the project's root:
#   flow/save_db.sh RUN FILE...      FILE under build/, e.g. build/biau/final.odb
# Each file goes to runs/db as its path below build/ with .zst added (build/biau/final.odb goes to
# runs/db/biau/final.odb.zst), and runs/db/MANIFEST gets one line for it: the file, the SHA-256 of its
# content, the run and the commit of the tree it is saved from. A file saved again replaces its line.
set -euo pipefail
[ $# -ge 2 ] || { echo "usage: $0 RUN FILE..." >&2; exit 2; }
run=$1
shift
commit=$(git rev-parse --short HEAD)
manifest=runs/db/MANIFEST
mkdir -p runs/db
touch "$manifest"
for file in "$@"; do
  case $file in
    build/*) ;;
    *) echo "$file: not under build/" >&2; exit 2 ;;
  esac
  [ -f "$file" ] || { echo "$file: no such file" >&2; exit 1; }
  out=runs/db/${file#build/}.zst
  mkdir -p "$(dirname "$out")"
  zstd -q -f -T8 -19 --long=27 "$file" -o "$out"
  sum=$(sha256sum "$file" | cut -d' ' -f1)
  grep -v "^$file " "$manifest" > "$manifest.new" || true
  echo "$file $sum $run $commit" >> "$manifest.new"
  sort "$manifest.new" > "$manifest"
  rm "$manifest.new"
  echo "saved $file ($(du -h "$out" | cut -f1) compressed) for run $run at $commit"
done
