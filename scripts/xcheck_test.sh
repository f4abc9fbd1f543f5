#!/usr/bin/env bash
# Bad-input test of the four-state reset check
set -u
cd "$(dirname "$0")/.."

# copy the RTL from another folder when one is given
source_dir=${1:-rtl}
work=build/xcheck/bad
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# The check must pass on the RTL as it is
echo "xcheck_test: RTL from $source_dir"
if scripts/xcheck.sh "$source_dir" "$work/clean" > "$work/clean.log" 2>&1; then
  tail -n 2 "$work/clean.log" | head -n 1
  passed=$((passed + 1))
else
  grep -E '^xcheck: (Icarus|missing|simulation)|^XCHECK FAIL' "$work/clean.log" | head -n 5
  echo "  expected XCHECK PASS, see $work/clean.log"
  failed=$((failed + 1))
fi

# Delete the reset assignment of one output register in a copy and expect that output to be found unknown
expect_unknown() {
  local name=$1 file=$2 line=$3 signal=$4
  local copy=$work/$name/rtl
  echo "xcheck_test: $name: no reset of $signal in $file"
  mkdir -p "$copy"
  cp "$source_dir"/*.sv "$copy"/
  sed -i "/^${line}\$/d" "$copy/$file"
  if [ "$(diff "$source_dir/$file" "$copy/$file" | grep -c '^<')" -ne 1 ]; then
    echo "  the reset line was not found exactly once in $source_dir/$file"
    failed=$((failed + 1))
    return
  fi
  scripts/xcheck.sh "$copy" "$work/$name/run" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^XCHECK FAIL cycle [0-9]*: $signal is " "$work/$name.log" \
      && [ "$(tail -n 1 "$work/$name.log")" = "XCHECK FAIL" ]; then
    grep "^xcheck: unknown $signal " "$work/$name.log"
    passed=$((passed + 1))
  else
    grep -E '^xcheck: (Icarus|missing|simulation|unknown)|^XCHECK' "$work/$name.log" | head -n 5
    echo "  expected $signal to be reported unknown and a non-zero exit, got exit $status, see $work/$name.log"
    failed=$((failed + 1))
  fi
}

# bmp_valid reloads from stage_valid at every edge, so it is unknown only while the power-on reset is held
expect_unknown bmp_valid rxba_bitmap_stream.sv "      bmp_valid     <= 1'b0;" bmp_valid

# s_axi_bresp is loaded only when a write is accepted, so it stays unknown after the release
expect_unknown bresp rxba_axi_slave.sv "      s_axi_bresp   <= RESPONSE_OKAY;" s_axi_bresp

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
