#!/bin/bash
# Puts the databases that flow/save_db.sh saved in runs/db back under build/, for a machine whose build folder
# lacks them. A file that is already there is left alone if its content matches the manifest and is an error
# if it does not; a restored file whose SHA-256 differs from the manifest's is removed and is an error.
# Usage, from the project's root: flow/restore_db.sh [FILE...]   (no FILE: every file of runs/db/MANIFEST)
set -euo pipefail
manifest=runs/db/MANIFEST
[ -f "$manifest" ] || { echo "$manifest: no such file" >&2; exit 1; }
wanted=("$@")
found=0
while read -r file sum run commit; do
  [ -n "$file" ] || continue
  if [ ${#wanted[@]} -gt 0 ] && [[ ! " ${wanted[*]} " == *" $file "* ]]; then
    continue
  fi
  found=$((found + 1))
  if [ -f "$file" ]; then
    if [ "$(sha256sum "$file" | cut -d' ' -f1)" = "$sum" ]; then
      echo "$file: present, content of run $run ($commit)"
      continue
    fi
    echo "$file: present with other content than run $run's; not replaced" >&2
    exit 1
  fi
  mkdir -p "$(dirname "$file")"
  zstd -q -d --long=27 "runs/db/${file#build/}.zst" -o "$file"
  if [ "$(sha256sum "$file" | cut -d' ' -f1)" != "$sum" ]; then
    rm -f "$file"
    echo "$file: restored content does not match the manifest" >&2
    exit 1
  fi
  echo "$file: restored, run $run ($commit)"
done < "$manifest"
if [ ${#wanted[@]} -gt 0 ] && [ "$found" -ne ${#wanted[@]} ]; then
  echo "not every file asked for is in $manifest" >&2
  exit 1
fi
[ "$found" -gt 0 ] || { echo "$manifest lists no file" >&2; exit 1; }
