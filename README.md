# ec_thp

`ec_thp` is the echo canceller and Tomlinson-Harashima precoder of one
2.5GBASE-T1 automotive PHY port, hardened as one flat ASAP7 macro at
800 MHz. It precodes two PAM4 symbols a cycle for the transmit DAC, keeps
1,024 precoded symbols in eight 64x64 two-port SRAMs, and subtracts an
adaptive 40-tap echo estimate and a baseline-wander estimate from two ADC
samples a cycle before they go to the FFE. An AHB-Lite register file on a
200 MHz clock sets the precoder tap, the delays and the step sizes, and
reads the taps back.

The design is not signed off. See the targets table and `signoff/pending`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clk period, setup at SS 0.63 V 100 C, 5% OCV | 1.25 ns | not yet measured | |
| hold at SS and FF | 0 ps | not yet measured | |
| throughput, transmit and receive | 2.0 a cycle each | not yet measured | |
| clk insertion delay | at most 350 ps | not yet measured | |
| clk skew | at most 80 ps | not yet measured | |
| SLVT share of cells | at most 28% | not yet measured | |
| static IR drop per rail | at most 3% | not yet measured | |
| utilization at the floorplan | 46% | not yet measured | |
| signal layers | M1 to M7 | not yet measured | |

## Layout

Repository layout: `rtl/` (the design, one module per file), `model/` (the
reference model), `tb/` (the testbench and the SRAM model), `constraints/`
and `flow/` (constraints by mode, the flow settings and its Tcl hooks),
`scripts/` (the project's own checks), `signoff/` (the sign-off
configuration and open items), `doc/` (the specification, the interface and
the review table) and `runs/` (the run table and records).

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus
Verilog and KLayout.

## Test

The test command, which CI runs after copying in the locked limits, is

    make ci

It runs `signoff run signoff/ec_thp.toml --only lock,design,bench,mutants`,
the flow through global placement with its checks, `signoff run --early`
on the placed database, and the floorplan check.
