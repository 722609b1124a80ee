#!/bin/bash
# Shift through every scan chain of a netlist: [USED_SPARES=LIST] scripts/scan_shift.sh NETLIST.v [case.sed]
# A sed case is applied to a copy of the netlist in build/checks/scan. A spare flop that
# the used-spares list of an ECO names counts as a scan flop.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/scan
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM

fail() {
  echo "FAIL scan: $*"
  exit 1
}

[ $# -ge 1 ] || fail "no netlist given"
[ -f "$1" ] || fail "no netlist $1"
for tool in yosys verilator; do
  command -v $tool >/dev/null || fail "no $tool"
done
rm -rf "$work"
mkdir -p "$work"

# netlist, with a case applied
netlist=$work/netlist.v
cp "$1" "$netlist"
echo "scan: read $1"
if [ $# -ge 2 ]; then
  sed -i -f "$2" "$netlist" || fail "case $2 does not apply"
  cmp -s "$1" "$netlist" && fail "case $2 changed nothing"
  echo "scan: case $2 applied to the copy in $netlist"
fi
# used spares
used_flops=0
if [ -n "${USED_SPARES:-}" ]; then
  [ -f "$USED_SPARES" ] || fail "no used-spares list $USED_SPARES"
  used=$(awk -F'\t' '
    function bad(message) { print FILENAME " " message; failed = 1; exit 1 }
    /^#/ || /^$/ { next }
    !header {
      if (NF != 2 || $1 != "cell" || $2 != "use") bad("line " NR " is not the header cell<TAB>use")
      header = 1; next
    }
    NF != 2 || $1 !~ /^[^ ]+$/ || $2 !~ /[^ ]/ { bad("line " NR " is not cell<TAB>use: " $0) }
    $1 in seen { bad("lists " $1 " twice") }
    { seen[$1] = 1; print $1 }
    END { if (!failed && !header) bad("has no header line cell<TAB>use") }
  ' "$USED_SPARES") || fail "$(echo "$used" | tail -1)"
  for name in $used; do
    [[ $name == spare_* ]] || fail "$name of the used-spares list is not a spare cell"
    grep -qE "^\s*\w+\s+$name\s*\(" "$netlist" || fail "$name of the used-spares list is not in the netlist"
    if grep -qE "^\s*SDF[HL]x[0-9]_ASAP7_75t_(L|R|SL)\s+$name\s*\(" "$netlist"; then
      used_flops=$((used_flops + 1))
    fi
  done
  echo "scan: $(echo $used | wc -w) used spares in $USED_SPARES, $used_flops of them flops"
fi

# Spare flops stand outside the chains, with their scan inputs tied, unless
# the list names them.
all_flops=$(grep -cE '^\s*SDF[HL]x[0-9]_ASAP7_75t_(L|R|SL)\s' "$netlist")
spare_flops=$(grep -cE '^\s*SDF[HL]x[0-9]_ASAP7_75t_(L|R|SL)\s+spare_' "$netlist")
scan_flops=$((all_flops - spare_flops + used_flops))
[ "$scan_flops" -gt 0 ] || fail "no SDFH or SDFL cells, the netlist has no scan"
echo "scan: $scan_flops scan flops, $used_flops of them used spares, and $((spare_flops - used_flops)) spare flops outside the chains"

# cell models from the slow Liberty of the three flavours
libs=$(ls "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_* 2>/dev/null)
[ "$(echo $libs | wc -w)" -eq 15 ] || fail "the 15 slow Liberty files are not all in $lib_dir"
read_libs=""
for lib in $libs; do
  read_libs+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$work/cells.log" -p "$read_libs write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || fail "yosys could not read the Liberty, see $work/cells.log"

# read_liberty leaves out the ICG, whose latch is a statetable: GCLK = CLK & IQ,
# with IQ = ENA | SE taken while CLK is low.
for name in $(zcat -f $libs | sed -nE 's/^\s*cell \((ICG\w+)\).*/\1/p'); do
  cat <<EOF
module $name (input CLK, input ENA, input SE, output GCLK);
  reg IQ;
  always @(CLK or ENA or SE)
    if (!CLK) IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule
EOF
done > "$work/icg.v"

# Physical cells carry no signal, so they get empty modules.
for name in $(grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*' "$netlist" | sort -u); do
  echo "module $name (); endmodule"
done > "$work/physical.v"

# build
# Verilator, because Icarus took 9 minutes for one pass of the whole design.
# It has no X, so a chain counts only where the pattern itself comes out.
verilator --binary --timing -j 4 -O1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$work/obj_dir" --top-module ec_thp_scan_tb -o scan_sim "$netlist" "$work/cells.v" "$work/icg.v" \
  "$work/physical.v" "$root/tb/fakeregfile_64x64.sv" "$root/tests/ec_thp_scan_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "verilator failed, see $work/build.log"; }

# shift
# One cycle for each scan flop and a margin covers the longest chain that the
# netlist could hold.
cycles=$((scan_flops + 100))
timeout 1800 "$work/obj_dir/scan_sim" +cycles=$cycles > "$work/sim.log" 2>&1
status=$?
grep '^scan:' "$work/sim.log"
[ $status -eq 0 ] || fail "the simulation ended with status $status"
broken=$(sed -nE 's/^scan: ([0-9]+) of 8 chains broken/\1/p' "$work/sim.log")
[ -n "$broken" ] || fail "no result in the log"
[ "$broken" -eq 0 ] || fail "$broken of 8 chains broken"

# every scan flop is on a chain
shifted=$(sed -nE 's/^scan: ([0-9]+) flops shifted in all/\1/p' "$work/sim.log")
[ -n "$shifted" ] || fail "no flop count in the log"
if [ "$shifted" -gt "$scan_flops" ]; then
  fail "the chains hold $shifted flops, the netlist $scan_flops, so a spare flop that no list names may stand in a chain"
elif [ "$shifted" -lt "$scan_flops" ]; then
  fail "the chains hold $shifted flops, the netlist $scan_flops, so a scan flop or a listed spare flop stands outside them"
fi
echo "PASS scan: $scan_flops flops in 8 chains"
