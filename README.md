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
against the north and south edges of a central band, and the hatched
strips are the soft blockages over their channels. Flops are orange,
logic blue and buffers green.

`make signoff` from a clean checkout builds the design to GDS, mends
the last slew and hold misses by an ECO on the routed database, runs the
project's own checks, writes the hand-off views and runs
`signoff run signoff/ec_thp.toml` in `func` and `shift` at SS, TT and FF.
The design is signed off: on the layout of that run `signoff run` ends in
SIGNOFF PASS, with 27 checks passed, `signoff/pending` empty and
runs/signoff.csv written from it (runs/signoff_eco.rst). That run did not
compare the locked limits, because its build folder had none next to it;
CI compares them on every run.

The RTL is frozen at commit 826abfd. The outline that 46% starting
utilization gives is 166.40 x 125.80 um (die_area_um2 20,934), from the
first routed run. A later RTL change needs a reason from a report, a review
or a failing test.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| clk setup at SS 0.63 V 100 C, 5% OCV | 0 ps slack at 1.25 ns | +119 ps (func) | runs/signoff_eco.rst |
| hold at SS, TT and FF | 0 ps | +32, +27, +18 ps (func and shift); removal +34 ps at FF (shift) | runs/signoff_eco.rst |
| throughput, transmit and receive | 2.0 a cycle each | 2.0 and 2.0 | bench, `+test=workload` |
| port budgets (PCS, ADC, error, DAC, FFE, AHB) | as the specification | met (sign-off slack, port skew 21 ps) | runs/signoff_eco.rst |
| clk insertion delay | at most 350 ps | 318 ps SS, 201 ps FF | runs/signoff_eco.rst |
| clk skew | at most 80 ps | 44 ps SS, 31 ps FF | runs/signoff_eco.rst |
| slew, data and clock pins | 320 ps, 60 ps at TT | met | runs/signoff_eco.rst |
| SLVT share of cells | at most 28% | 17.0% | runs/signoff_eco.rst |
| signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | runs/signoff_eco.rst |
| static IR drop per rail, SRAMs at 1.5 mW | at most 3% | 2.56% | runs/signoff_eco.rst |
| utilization at the floorplan | 46% | 46% (48.8% after routing) | runs/place_first.rst |
| cells | about 50,000 (ceiling 100,000) | 61,777 placed, 52,673 logic cells | runs/signoff_eco.rst |
| DRC and LVS | no error beyond a stock block's | pass | runs/signoff_eco.rst |

The figures come from the flow of commit 1f9837c on the RTL of commit
826abfd. Paths through an SRAM rest on its typical-only Liberty view,
derated at SS and FF, and are estimates. The design has one level, so flat
timing across a hierarchy does not apply.

## Hand-off

`make views` writes the views for the top level into `build/flow/views`:
GDS, LEF, SS and FF timing models, the scan-inserted netlist, SPEF and the
SDC of each mode. doc/integration.rst tells how the block is placed,
powered, clocked and tested.

## Repository

Repository layout: `rtl/` (the design, one module per file), `model/` (the
reference model), `tb/` (the testbench and the SRAM model), `constraints/`
and `flow/` (constraints by mode, the flow settings and its Tcl hooks),
`scripts/` (the project's own checks), `signoff/` (the sign-off
configuration and open items), `doc/` (the specification, the interface,
the review table, verification and integration notes) and `runs/` (the run table and records).

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus
Verilog and KLayout.

## Test

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/ec_thp.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks, `signoff run --early`
on the placed database, and the floorplan check. `make signoff` builds the
whole flow to GDS with the routed ECO, runs the project's own checks (clock
insertion and skew, signal layers, SLVT share, scan shift and the
four-state reset simulation), writes the views and runs
`signoff run signoff/ec_thp.toml`. It takes about an hour and three
quarters on 8 threads and runs outside CI. doc/verification.rst lists the bench runs
and the limits of the checks.
