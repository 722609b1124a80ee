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

## Releases

| release | commit | run record |
|---|---|---|
| 1.0 | 62e0ff3 | runs/signoff_closing.rst |

Releases are named by commit. The repository holds no release tags.

From a fresh clone of commit 62e0ff3, beside the locked limits, `make signoff`
built the design to GDS, passed the project's own checks and the views check,
and ended in SIGNOFF PASS with the locked limits compared and `signoff/pending`
empty. `signoff run signoff/ec_thp.toml --release` on the same layout then
passed too (runs/signoff_closing.rst). The figures below are those of 1.0.

Release 1.1 (power and area recovery, stricter timing models) is in work on
main and has no signed-off layout yet. Its changes are in the plan and the
review table: SRAM clock gates, hold repair to 10 ps with the platform's
hold cells, SLVT recovery in the routed ECO, port buffers beside their pins,
and timing models that carry the sign-off derates. runs/measure_1_0.rst
measures what 1.0 spends. The closing attempt of 1.1 stopped in the routed
ECO, where the detailed router left 32 of the new hold-buffer nets open
(see Status).

The RTL was frozen at commit 826abfd. One change followed, with a review
as its reason: the reset synchroniser takes both edges of `rst_n` through
plain flops (commit 626ca6b). Release 1.1 adds SRAM clock gates, with the
power record of 1.0 as its reason. The outline is the frozen area at 4:3,
167.067 x 125.300 um (20,933.5 um2), at 46% starting utilization.

## Targets

| target | limit | measured |
|---|---|---|
| clk setup at SS 0.63 V 100 C, 5% OCV | 0 ps slack at 1.25 ns | +107 ps (func) |
| hold at SS, TT and FF | 0 ps | +16.7, +20.1, +17.4 ps (func and shift) |
| throughput, transmit and receive | 2.0 a cycle each | 2.0 and 2.0 (bench, `+test=workload`) |
| port budgets (PCS, ADC, error, DAC, FFE, AHB) | as the specification | met (sign-off slack, port skew 23 ps) |
| clk insertion delay | at most 350 ps | 333 ps SS, 214 ps FF |
| clk skew | at most 80 ps | 57 ps SS, 42 ps FF |
| slew, data and clock pins | 320 ps, 60 ps at TT | met (clock pins 22 ps) |
| SLVT share of cells | at most 28% | 17.4% |
| signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 |
| static IR drop per rail, SRAMs at 1.5 mW | at most 3% | 2.61% |
| outline | 4:3, at most 20,935 um2 | 167.067 x 125.300 um, 20,933.5 um2 |
| utilization at the floorplan | 46% | 45.96% (48.6% after routing) |
| cells | about 50,000 (ceiling 100,000) | 61,783 placed, 52,592 logic cells |
| DRC and LVS | no error beyond a stock block's | pass |

Every figure comes from the closing run at commit 62e0ff3
(runs/signoff_closing.rst). Paths through an SRAM rest on its typical-only
Liberty view, derated at SS and FF, and are estimates, and so is the power
of 67.6 mW on the sustained workload. The design has one level, so flat
timing across a hierarchy does not apply.

## Status

Closed for 1.0: every target above, in one signed-off run from a fresh
clone on the frozen outline; the review cases S3 and S4
(doc/design_review.rst); the hand-off views, judged by `[[rebuilt]]` and
the views check; a planted fault for each of the project's own checks.

Open on main (release 1.1):

- `make signoff` stops in the routed ECO. On the closing attempt from a
  fresh clone of commit 229d501 (build resumed at 4015fe7 from the ECO),
  the ECO changed 7,676 of 7,856 SLVT cells to LVT with 30.2 ps of setup
  left at SS (flow constraints), repaired hold to 10 ps with 77 HB2 cells,
  and routed with no violation, but 32 nets from the hold cells to their
  endpoints (`eco_hold_net_*`) stayed unrouted after a second router pass.
  The cause is not found yet.
- The committed views and runs/signoff.csv are still those of 1.0, so
  `[[rebuilt]]` and `record` will fail on a 1.1 layout until they are
  renewed from it.
- The release targets of 1.1 (cell area, power, hold slack, hold buffers,
  SLVT share) have no routed figure. The tree stage of the closing attempt
  put in 1,043 hold buffers (6,113 in 1.0).
- Known limits of 1.0 that stay: the SRAM timing and power are estimates
  from a typical-only view; four mutants survive that no port shows
  (doc/verification.rst); there is no at-speed capture mode.

## Hand-off

`make views` writes the views for the top level into `build/flow/views`:
GDS, LEF, SS and FF timing models, the scan-inserted netlist, SPEF and the
SDC of each mode, and checks them against each other and the routed block
(`make check-views`). The LEF and both timing models are also committed in
`views/`, and sign-off compares them with the ones it builds.
doc/integration.rst tells how the block is placed, powered, clocked and
tested.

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
four-state reset simulation), writes and checks the views and runs
`signoff run signoff/ec_thp.toml`. It takes about an hour and a half on 8 threads
and runs outside CI. doc/verification.rst lists the bench runs
and the limits of the checks.
