#!/bin/sh
# Build and run one Murphi model: check.sh MODEL OUTDIR [SWITCH [RUMUR-OPTION...]]
# With a switch the run must end in an error, without one in a full search and no error.
set -eu

model=$1
out=$2
shift 2
switch=${1:-}
[ $# -gt 0 ] && shift

command -v rumur >/dev/null || { echo "rumur not found" >&2; exit 2; }
command -v "${CC:-gcc}" >/dev/null || { echo "C compiler not found" >&2; exit 2; }

name=$(basename "$model" .m)
[ -n "$switch" ] && name="$name.$switch"
mkdir -p "$out"

# Mutant copies flip exactly one constant, and a switch that is not found is an error.
if [ -n "$switch" ]; then
  grep -q "^  $switch: false;" "$model" || { echo "$switch not in $model" >&2; exit 2; }
  sed "s/^  $switch: false;/  $switch: true;/" "$model" > "$out/$name.m"
else
  cp "$model" "$out/$name.m"
fi

rumur --threads "${THREADS:-4}" "$@" --output "$out/$name.c" "$out/$name.m"
"${CC:-gcc}" -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

status=0
start=$(date +%s)
timeout "${MODEL_TIMEOUT:-300}" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E "states, .* rules fired" "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ -z "$switch" ]; then
  if [ $status -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "FAIL $name (exit $status, ${seconds}s), see $out/$name.log" >&2
    exit 1
  fi
  echo "PASS $name: $summary, ${seconds}s wall"
else
  if [ $status -eq 124 ] || ! grep -q "error(s) found" "$out/$name.log"; then
    echo "FAIL $name: the broken rule was not caught (exit $status)" >&2
    exit 1
  fi
  reason=$(grep -A2 -E "error trace for|property .* violated" "$out/$name.log" | grep -v -E "^(--)?$|error trace for" | head -1 | sed 's/^[[:space:]]*//')
  echo "CAUGHT $name: $reason"
fi
