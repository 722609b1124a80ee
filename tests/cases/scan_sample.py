#!/usr/bin/env python3
"""Small scan netlist with ec_thp's ports, as OpenROAD writes one: python3 tests/cases/scan_sample.py OUT.v"""
import sys

# chain lengths, chain 7 on hclk and an inverter inside chain 2
LENGTHS = [7, 12, 5, 9, 14, 6, 8, 3]
HCLK_CHAIN = 7
INVERTED_CHAIN = 2

lines = []
wires = set()


def wire(name):
    wires.add(name)
    return name


def cell(master, name, **pins):
    ports = ", ".join(f".{pin}({net})" for pin, net in pins.items())
    lines.append(f"  {master} {name} ({ports});")


# clock tree
cell("BUFx4_ASAP7_75t_L", "clkbuf_0_clk", A="clk", Y=wire("clknet_0_clk"))
cell("ICGx2_ASAP7_75t_L", "u_gate", CLK="clknet_0_clk", ENA=wire("gate_enable"),
     SE="scan_en", GCLK=wire("clknet_gated"))
cell("BUFx4_ASAP7_75t_L", "clkbuf_0_hclk", A="hclk", Y=wire("clknet_0_hclk"))

# reset synchroniser, outside the chains
cell("DFFASRHQNx1_ASAP7_75t_L", "\\u_reset_sync.meta$_DFF_PN0_ ", CLK="clknet_0_clk",
     D="rst_n", QN=wire("meta_n"), RESETN="rst_n", SETN=wire("one"))
cell("TIEHIx1_ASAP7_75t_L", "tie_one", H="one")
cell("INVx1_ASAP7_75t_R", "enable_inv", A="meta_n", Y="gate_enable")

# chains, each flop's D from a NAND of its neighbours' outputs
for chain, length in enumerate(LENGTHS):
    clock = "clknet_0_hclk" if chain == HCLK_CHAIN else "clknet_gated"
    outputs = [wire(f"\\chain{chain}_q[{index}] ") for index in range(length)]
    scan_input = f"scan_in[{chain}]"
    for index in range(length):
        left = outputs[index - 1]
        right = outputs[(index + 1) % length]
        data = wire(f"_d{chain}_{index}_")
        cell("NAND2xp5_ASAP7_75t_SL", f"_g{chain}_{index}_", A=left, B=right, Y=data)
        cell("SDFHx1_ASAP7_75t_L", f"\\u_chain{chain}.q[{index}]$_DFF_P_ ", CLK=clock,
             D=data, SE="scan_en", SI=scan_input, QN=outputs[index])
        scan_input = outputs[index]
        if chain == INVERTED_CHAIN and index == 1:
            scan_input = wire(f"_inv{chain}_")
            cell("INVx1_ASAP7_75t_R", f"scan_inv{chain}", A=outputs[index], Y=scan_input)
    cell("BUFx2_ASAP7_75t_R", f"output{chain}", A=scan_input, Y=f"scan_out[{chain}]")

with open(sys.argv[1], "w") as out:
    out.write("module ec_thp (clk, rst_n, hclk, hresetn, scan_en, test_mode, scan_in, scan_out);\n")
    out.write("  input clk;\n  input rst_n;\n  input hclk;\n  input hresetn;\n")
    out.write("  input scan_en;\n  input test_mode;\n  input [7:0] scan_in;\n  output [7:0] scan_out;\n\n")
    for name in sorted(wires):
        out.write(f"  wire {name};\n")
    out.write("\n" + "\n".join(lines) + "\nendmodule\n")
