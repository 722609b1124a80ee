#!/bin/bash
# Unit benches of single modules in Icarus: [SRC=dir] scripts/unit_tests.sh [case.patch]
# SRC is the root of the rtl/ and tb/ under test (default: the project root); the
# benches in tests/ are the project's. A patch is applied to a copy in
# build/checks/unit, never to the tree itself.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/unit

fail() {
  echo "FAIL unit: $*"
  exit 1
}

src=$(cd "$root" && cd "${SRC:-.}" && pwd) || fail "no source root ${SRC:-}"
[ -d "$src/rtl" ] || fail "no rtl/ in $src"
rm -rf "$work"
mkdir -p "$work"

for tool in iverilog vvp patch timeout; do
  command -v $tool >/dev/null || fail "no $tool"
done

# sources, with a case applied to a copy
source_root=$src
test_root=$root
if [ $# -gt 0 ]; then
  [ -f "$1" ] || fail "no patch $1"
  patch_file=$(realpath "$1")
  source_root=$work/copy
  test_root=$source_root
  mkdir -p "$source_root"
  cp -r "$src/rtl" "$src/tb" "$root/tests" "$source_root/"
  (cd "$source_root" && patch -p1 --batch --quiet < "$patch_file") || fail "patch $1 does not apply"
  echo "unit: RTL with $1 applied, in $source_root"
fi
[ "$src" = "$root" ] || echo "unit: RTL from $src"

# benches and the sources each reads
declare -A sources=(
  [history_reset]="rtl/clock_gate.sv rtl/sram_2p_64x64.sv tb/fakeregfile_64x64.sv rtl/echo_history.sv"
  [readback_capture]="rtl/ec_thp_pkg.sv rtl/sync_2ff.sv rtl/cfg_cdc.sv"
  [config_hold]="rtl/ec_thp_pkg.sv rtl/sync_2ff.sv rtl/cfg_cdc.sv"
  [sram_read_gate]="rtl/clock_gate.sv rtl/sram_2p_64x64.sv tb/fakeregfile_64x64.sv"
)
benches="history_reset readback_capture config_hold sram_read_gate"
for bench in $benches; do
  for file in ${sources[$bench]}; do
    [ -f "$source_root/$file" ] || fail "missing $file"
  done
  [ -f "$test_root/tests/unit/${bench}_tb.sv" ] || fail "missing tests/unit/${bench}_tb.sv"
done

# build and run each bench
# A bench that can't be built or run counts as failed like one that prints
# FAIL, and the others still run, so a case shows which bench caught it.
failed=""
for bench in $benches; do
  echo "unit: $bench"
  (cd "$source_root" && iverilog -g2012 -o "$work/$bench.vvp" -s ${bench}_tb \
    ${sources[$bench]} "$test_root/tests/unit/${bench}_tb.sv") > "$work/$bench.build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$work/$bench.build.log"
    echo "FAIL unit: $bench: iverilog failed, see $work/$bench.build.log"
    failed="$failed $bench"
    continue
  fi

  timeout 60 vvp -n "$work/$bench.vvp" > "$work/$bench.log" 2>&1
  status=$?
  cat "$work/$bench.log"
  if [ $status -eq 124 ]; then
    echo "FAIL unit: $bench: no end within 60 s"
    failed="$failed $bench"
  elif [ $status -ne 0 ]; then
    echo "FAIL unit: $bench: vvp ended with status $status"
    failed="$failed $bench"
  elif grep -q '^FAIL unit' "$work/$bench.log"; then
    failed="$failed $bench"
  elif ! grep -q "^PASS unit $bench:" "$work/$bench.log"; then
    echo "FAIL unit: $bench: no verdict in the log"
    failed="$failed $bench"
  fi
done

[ -z "$failed" ] || fail "failed:$failed"
echo "PASS unit: $(echo $benches | wc -w) benches"
