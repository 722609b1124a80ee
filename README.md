# ec_thp

`ec_thp` is the echo canceller and Tomlinson-Harashima precoder of one
2.5GBASE-T1 automotive PHY port, hardened as one flat ASAP7 macro at
800 MHz. It precodes two PAM4 symbols a cycle for the transmit DAC, keeps
1,024 precoded symbols in eight 64x64 two-port SRAMs, and subtracts an
adaptive 36-tap echo estimate and a baseline-wander estimate from two ADC
samples a cycle before they go to the FFE. An AHB-Lite register file on a
200 MHz clock sets the precoder tap, the delays and the step sizes, and
reads the taps back.

![Routed design](runs/routed_layout.png)

The picture shows the routed design's cells: the SRAM copies (grey) stand
against the north and south edges of a central band, flops are orange,
logic blue and buffers green.

The design is not signed off. On the first routed layout `signoff run`
passes 26 checks and leaves two open, removal in the shift mode (-23 ps)
and the clock-pin slew at the typical corner (77 ps against 60), which
stand in `signoff/pending` with their figures. runs/signoff.csv holds that
run's figures. That run was made in a build folder
of its own, not yet by `make signoff` from a clean checkout.

The RTL is frozen at commit 826abfd. The outline that 46% starting
utilization gives is 166.40 x 125.80 um (die_area_um2 20,934), from the
first routed run. A later RTL change needs a reason from a report, a review
or a failing test.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clk setup at SS 0.63 V 100 C, 5% OCV | 0 ps slack at 1.25 ns | +154 ps (func) | runs/route_first.rst |
| hold at SS and FF | 0 ps | +17 ps SS, +10 ps FF (func); removal -23 ps (shift) | runs/route_first.rst |
| throughput, transmit and receive | 2.0 a cycle each | 2.0 and 2.0 | bench, `+test=workload` |
| port budgets (PCS, ADC, error, DAC, FFE, AHB) | as the specification | met (sign-off slack, port skew 25 ps) | runs/route_first.rst |
| clk insertion delay | at most 350 ps | 334 ps SS, 218 ps FF | runs/route_first.rst |
| clk skew | at most 80 ps | 60 ps SS, 48 ps FF | runs/route_first.rst |
| SLVT share of cells | at most 28% | 17.8% | runs/route_first.rst |
| signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | runs/route_first.rst |
| static IR drop per rail, SRAMs at 1.5 mW | at most 3% | 2.56% | runs/route_first.rst |
| utilization at the floorplan | 46% | 46% | runs/place_first.rst |
| cells | about 50,000 (ceiling 100,000) | 58,958 placed, 52,673 logic cells | runs/route_first.rst |
| DRC and LVS | no error beyond a stock block's | pass | runs/route_first.rst |

The figures come from the flow of commit 7fcb330 on the RTL of commit
826abfd. The design has one level, so flat timing across a hierarchy does
not apply.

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
on the placed database, and the floorplan check. `make signoff` builds the
whole flow to GDS, runs `signoff run signoff/ec_thp.toml` and the project's
own checks (clock insertion and skew, signal layers, SLVT share, scan shift
and the four-state reset simulation). It takes about an hour and a half on
8 threads and runs outside CI. doc/verification.rst lists the bench runs
and the limits of the checks.
