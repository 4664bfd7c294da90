#!/bin/sh
# Build and check one scope of a Murphi model.
#   run_scope.sh MODEL.m OUT_DIR NAME [CONSTANT=VALUE ...]
# Exit status: 0 no error, 1 the verifier found an error, 2 the scope could not run.

model=$1
out=$2
name=$3
shift 3

command -v rumur > /dev/null || { echo "$name: rumur not found"; exit 2; }
command -v "${CC:-cc}" > /dev/null || { echo "$name: ${CC:-cc} not found"; exit 2; }
mkdir -p "$out" || exit 2

# scope constants
cp "$model" "$out/$name.m" || exit 2
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$out/$name.m"; then
    echo "$name: $model has no constant $constant"
    exit 2
  fi
  sed -i -E "s/^(  $constant:) [^;]*;/\1 $value;/" "$out/$name.m"
done

rumur --quiet --deadlock-detection stuck --threads "${MODEL_THREADS:-2}" \
  --output "$out/$name.c" "$out/$name.m" || exit 2
"${CC:-cc}" -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 2

"$out/$name" > "$out/$name.log" 2>&1
status=$?

# The verifier prints "N states, M rules fired in S s." at the end.
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$out/$name.log" | tail -n 1)
states=$(echo "$summary" | awk '{ print $1 }')
seconds=$(echo "$summary" | sed -E 's/.* in ([0-9]+)s\./\1/')

if grep -q 'No error found' "$out/$name.log" && [ "$status" -eq 0 ]; then
  echo "$name: no error, $states states, $seconds s"
  exit 0
elif grep -q -E 'error\(s\) found' "$out/$name.log"; then
  reason=$(sed -n '/error trace/,/fired/p' "$out/$name.log" | grep -v -E 'error trace|^[[:space:]]*$' | head -n 1 | sed -E 's/^[[:space:]]+//; s/^[^ ]*:[0-9]+\.[0-9]+-[0-9]+: //')
  echo "$name: ERROR after ${states:-?} states, ${seconds:-?} s: $reason (trace in $out/$name.log)"
  exit 1
else
  echo "$name: the verifier stopped with status $status and no result, see $out/$name.log"
  exit 2
fi
