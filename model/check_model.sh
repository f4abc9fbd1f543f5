#!/bin/bash
# Murphi model check run
set -u -o pipefail

# expect is pass (no error may be found) or fail (the checker must report one)
name=$1
source=$2
expect=$3
deadlock=$4
shift 4
out=${MODEL_BUILD:-build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-1}
mkdir -p "$out"

# set the configuration constants
cp "$source" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: [0-9]*;" "$out/$name.m"; then
    echo "FAIL $name: constant $constant not found in $source"
    exit 1
  fi
  sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$out/$name.m"
done

# generate and compile the verifier
echo "model $name: generating verifier ($*)"
rumur --threads "$threads" --deadlock-detection "$deadlock" --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1 || {
  echo "FAIL $name: rumur failed, see $out/$name.rumur.log"
  exit 1
}
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || {
  echo "FAIL $name: compile failed"
  exit 1
}

# run it under the time limit
echo "model $name: checking on $threads thread(s), limit $limit s"
start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "FAIL $name: ran past $limit s, cut the model down"
  exit 1
fi
if grep -q "No error found" "$out/$name.log" && [ $status -eq 0 ]; then
  verdict="no error found"
elif grep -q "error(s) found" "$out/$name.log"; then
  message=$(grep -A2 "error trace for the error" "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  verdict="error: $message"
else
  echo "FAIL $name: no verdict in $out/$name.log (exit $status)"
  exit 1
fi

if [ -z "$states" ]; then
  echo "FAIL $name: no state count in $out/$name.log"
  exit 1
fi

if [ "$expect" = pass ] && [ "$verdict" = "no error found" ]; then
  echo "PASS $name: $verdict, $states in $seconds s"
elif [ "$expect" = fail ] && [ "$verdict" != "no error found" ]; then
  echo "PASS $name: checker reports the fault, $verdict, $states in $seconds s"
else
  echo "FAIL $name: $verdict, $states in $seconds s (expected $expect), trace in $out/$name.log"
  exit 1
fi
