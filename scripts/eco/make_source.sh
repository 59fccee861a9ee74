#!/bin/bash
# Copies the frozen sources to an ECO's source folder and applies its patches.
# Usage: make_source.sh FOLDER PATCH... (patches for patch -p1, in order)
set -euo pipefail

folder=$1
shift
if [ $# -eq 0 ]; then
  echo "make_source: no patch given" >&2
  exit 1
fi

# The benches, the reference model and synthesis read these; the constraints
# and the flow are not patched.
sources="rtl tb model formal macros tests/cases"

# Each patch must exist, apply in whole and without fuzz. Offsets are allowed.
for patch in "$@"; do
  if [ ! -s "$patch" ]; then
    echo "make_source: $patch is missing or empty; the ECO is not built without it" >&2
    exit 1
  fi
done

# A failed attempt leaves no copy behind that could pass for the ECO's.
work=$folder.new
rm -rf "$folder" "$work"
mkdir -p "$work"
for source in $sources; do
  cp -a --parents "$source" "$work"
done

for patch in "$@"; do
  log=$work/$(basename "$patch").log
  if ! patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d "$work" -i "$(realpath "$patch")" > "$log" 2>&1; then
    cat "$log"
    echo "make_source: $patch does not apply; $work is left as it stands" >&2
    exit 1
  fi
  if grep -q -i -E "fuzz|reject|ignored|skipping" "$log"; then
    cat "$log"
    echo "make_source: $patch applied only in part; $work is left as it stands" >&2
    exit 1
  fi
  echo "make_source: $patch: $(grep -c '^patching file' "$log") files"
done

leftovers=$(find "$work" -name '*.rej' -o -name '*.orig' | head -5)
if [ -n "$leftovers" ]; then
  echo "make_source: patch left $leftovers" >&2
  exit 1
fi

rm -rf "$folder"
mv "$work" "$folder"
