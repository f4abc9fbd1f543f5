#!/usr/bin/env bash
# Abstract check on the block's own abstract, and on one opened too far
set -uo pipefail
cd "$(dirname "$0")/.."

lef=${1:?usage: abstract_check_test.sh ABSTRACT.lef LAYOUT.gds}
gds=${2:?usage: abstract_check_test.sh ABSTRACT.lef LAYOUT.gds}
python=${PYTHON_EXE:?PYTHON_EXE names no Python with the klayout module}
work=${ABSTRACT_TEST_WORK:-build/abstract_test}/check
rm -rf "$work"
mkdir -p "$work"
[ -s "$lef" ] || { echo "abstract_check_test: FAIL: no $lef"; exit 1; }
[ -s "$gds" ] || { echo "abstract_check_test: FAIL: no $gds"; exit 1; }

# Check the abstract as written
if ! "$python" scripts/abstract_check.py "$gds" "$lef" > "$work/good.log" 2>&1; then
  cat "$work/good.log"
  echo "abstract_check_test: FAIL: the abstract as written does not pass"
  exit 1
fi
echo "abstract_check_test: the abstract as written passes"

# Check a damaged abstract, which must fail with the given message
expect_failure() {
  local name=$1 pattern=$2
  "$python" scripts/abstract_check.py "$gds" "$work/$name.lef" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "FAIL.*$pattern" "$work/$name.log"; then
    echo "abstract_check_test: $name fails as expected: $(grep -m1 FAIL "$work/$name.log")"
  else
    cat "$work/$name.log"
    echo "abstract_check_test: FAIL: $name gave exit status $status"
    exit 1
  fi
}

# Remove the large Metal2 obstructions, which opens most of the block's own Metal2
awk '/^  OBS/ { obs = 1 } obs && /LAYER/ { metal2 = ($2 == "Metal2") }
  obs && metal2 && $1 == "RECT" && $4 - $2 > 100 { next } { print }' "$lef" > "$work/open_metal2.lef"
removed=$(( $(wc -l < "$lef") - $(wc -l < "$work/open_metal2.lef") ))
if ((removed < 1)); then
  echo "abstract_check_test: FAIL: the damaged abstract was not made"
  exit 1
fi
echo "abstract_check_test: $removed Metal2 obstructions removed"
expect_failure open_metal2 "in the abstract's openings"

# Leave Metal4 without obstruction
awk '/^  OBS/ { obs = 1 } obs && /LAYER/ { skip = ($2 == "Metal4") } !(obs && skip)' "$lef" > "$work/no_metal4.lef"
expect_failure no_metal4 "Metal4"
echo "abstract_check_test: PASS"
