#!/bin/bash
# Deliberate bad input for check_chains.py: writes to $1 a netlist whose chain 0
# holds three flops and every other chain two.
set -eu
{
  echo "module ec_thp (clk, hclk, scan_in, scan_out);"
  echo "  input clk;"
  echo "  input hclk;"
  echo "  input [7:0] scan_in;"
  echo "  output [7:0] scan_out;"
  for chain in 0 1 2 3 4 5 6 7; do
    flops=2
    [ $chain = 0 ] && flops=3
    clock=clk
    [ $chain = 7 ] && clock=hclk
    echo "  BUFx2_ASAP7_75t_L scan_in${chain}_buffer (.A(scan_in[$chain]), .Y(scan_chain${chain}_in));"
    previous=scan_chain${chain}_in
    for flop in $(seq 1 $flops); do
      echo "  SDFHx1_ASAP7_75t_L flop_${chain}_${flop} (.CLK($clock), .D(zero), .SE(scan_en), .SI($previous), .QN(chain${chain}_q${flop}));"
      previous=chain${chain}_q${flop}
    done
    echo "  BUFx2_ASAP7_75t_L scan_out${chain}_buffer (.A($previous), .Y(scan_out[$chain]));"
  done
  echo "endmodule"
} > "$1"
