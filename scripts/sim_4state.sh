#!/bin/bash
# Four-state power-up of the RTL in Icarus: [SRC=dir] scripts/sim_4state.sh [case.patch]
# SRC is the root of the rtl/, tb/ and design.json under test (default: the project
# root); the bench in tests/ is the project's. A patch is applied to a copy in
# build/checks/4state, never to the tree itself.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/4state

fail() {
  echo "FAIL 4state: $*"
  exit 1
}

src=$(cd "$root" && cd "${SRC:-.}" && pwd) || fail "no source root ${SRC:-}"
[ -f "$src/design.json" ] || fail "no design.json in $src"
rm -rf "$work"
mkdir -p "$work"

for tool in yosys iverilog vvp python3; do
  command -v $tool >/dev/null || fail "no $tool"
done

# sources, with a case applied to a copy
source_root=$src
test_root=$root
if [ $# -gt 0 ]; then
  patch_file=$(realpath "$1") || fail "no patch $1"
  source_root=$work/copy
  test_root=$source_root
  mkdir -p "$source_root"
  cp -r "$src/rtl" "$src/tb" "$root/tests" "$src/design.json" "$source_root/"
  (cd "$source_root" && patch -p1 --quiet < "$patch_file") || fail "patch $1 does not apply"
  echo "4state: RTL with $1 applied, in $source_root"
fi
[ "$src" = "$root" ] || echo "4state: RTL from $src"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  "$source_root/design.json") || fail "can't read design.json"
[ -n "$files" ] || fail "design.json lists no files"
for file in $files tb/fakeregfile_64x64.sv; do
  [ -f "$source_root/$file" ] || fail "missing $file"
done
[ -f "$test_root/tests/ec_thp_4state_tb.sv" ] || fail "missing tests/ec_thp_4state_tb.sv"
echo "4state: $(echo $files | wc -w) RTL files from design.json, tb/fakeregfile_64x64.sv, tests/ec_thp_4state_tb.sv"

# elaborate
# Icarus can't assign to packed arrays at a loop index, which the RTL does,
# so the slang front end elaborates it and we simulate its Verilog. Only proc
# runs: no optimisation may remove an X or tie a register.
(cd "$source_root" && yosys -q -l "$work/yosys.log" -p "
  read_slang $files tb/fakeregfile_64x64.sv --top ec_thp --blackboxed-module fakeregfile_64x64
  proc
  bwmuxmap
  write_verilog -noattr $work/ec_thp_rtl.v") > /dev/null 2>&1 \
  || { tail -20 "$work/yosys.log"; fail "yosys failed, see $work/yosys.log"; }

# build and run
iverilog -g2012 -o "$work/sim.vvp" -s ec_thp_4state_tb "$work/ec_thp_rtl.v" \
  "$source_root/tb/fakeregfile_64x64.sv" "$test_root/tests/ec_thp_4state_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "iverilog failed, see $work/build.log"; }
timeout 600 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -q '^PASS 4state' "$work/sim.log" || { grep -q '^FAIL 4state' "$work/sim.log" || fail "no verdict in the log"; exit 1; }
