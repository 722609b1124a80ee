# ec_thp

`ec_thp` is the echo canceller and Tomlinson-Harashima precoder of one
2.5GBASE-T1 automotive PHY port, hardened as one flat ASAP7 macro at
800 MHz. It precodes two PAM4 symbols a cycle for the transmit DAC, keeps
1,024 precoded symbols in eight 64x64 two-port SRAMs, and subtracts an
adaptive 36-tap echo estimate and a baseline-wander estimate from two ADC
samples a cycle before they go to the FFE. An AHB-Lite register file on a
200 MHz clock sets the precoder tap, the delays and the step sizes, and
reads the taps back.

![Placed design](runs/place_global.png)

The picture shows the placed design: the SRAM copies (grey) stand against
the north and south edges of a central band, flops are orange, logic blue
and buffers green.

The design is not signed off. It is placed at 800 MHz on its designed
floorplan; the scan chains, clock tree, routing and the sign-off run are
still open, and the table says which targets have a figure yet.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clk setup at SS 0.63 V 100 C, 5% OCV, after placement | 1.25 ns period | +131 ps slack (func) | runs/place_first.rst |
| clk setup and hold after routing, SS and FF | 0 ps | not yet measured | |
| throughput, transmit and receive | 2.0 a cycle each | 2.0 and 2.0 (bench workload) | bench, `+test=workload` |
| cells | about 50,000 (ceiling 100,000) | 54,542 after placement | runs/place_first.rst |
| clk insertion delay | at most 350 ps | not yet measured | |
| clk skew | at most 80 ps | not yet measured | |
| SLVT share of cells | at most 28% | 18.9% after placement | runs/place_first.rst |
| static IR drop per rail | at most 3% | not yet measured | |
| utilization at the floorplan | 46% | 46% (159.6 x 119.3 um core) | runs/place_first.rst |
| signal layers | M1 to M7 | M2 to M7 set in the flow, not yet routed | |

The figures come from the placement of commit 826abfd and later commits that
changed no RTL or flow setting.

## Repository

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

It runs `signoff run signoff/ec_thp.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks, `signoff run --early`
on the placed database, and the floorplan check.
