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

The picture shows the routed cells of release 1.1 (the release build of
commit e7b2e73, drawn by scripts/layout_picture.py): the SRAM copies (grey) stand
against the north and south edges of a central band, and the hatched
strips are the soft blockages over their channels. Flops are orange,
logic blue and buffers green.

## Releases

| release | commit | run record |
|---|---|---|
| 1.0 | 62e0ff3 | runs/signoff_closing.rst |
| 1.1 | e7b2e73 | runs/release_1_1.rst |
| 1.2 | ed81f11 | runs/eco_clip_count.rst |

Releases are named by commit. The repository holds no release tags.

Each release was built from a fresh clone of its commit beside the locked
limits, with `build/` linked to an empty folder: `make signoff` built the
design to GDS, passed the project's own checks and the views check, and
ended in SIGNOFF PASS with the locked files compared (the limits; for 1.1
also the bench and the reference model) and `signoff/pending` empty. `signoff run signoff/ec_thp.toml --release` on
the same layout then passed too. After 1.1, commit 62e0ff3 was built once
more from a fresh clone and passed sign-off with the figures, views and
record of 1.0 (runs/release_1_1.rst). The figures below are those of 1.1.

Release 1.2 adds the receive clip counter of revision 1.2 of the interface
(CLIP_COUNT at 0x194, CTRL[10] CLIP_CLEAR, ID 0x4543_0102) as a functional
ECO on the routed 1.1 database, with no new floorplan, placement, pins or
outline. The RTL, model, bench and flow of 1.1 are unchanged, and now stand
in the lock. The change is a set of patches in eco/clip_count, applied to a
copy of the sources in `build/eco_clip/src`, synthesised as the base is,
and put into a copy of the routed 1.1 block by scripts/eco_patch.py and
scripts/eco_functional.tcl. One `make signoff` builds 1.1 (its `6_final.def`
has the checksum of the 1.1 release build), runs the ECO on it and signs
off both configurations:
signoff/ec_thp.toml on the 1.1 layout and signoff/ec_thp_clip.toml on the
ECO layout. The ECO's own sign-off adds `frozen` (nothing of 1.1 moved, 32
replaced cells removed, 20 new clock sinks) and `equiv` against the patched
synthesis.

From a fresh clone of ed81f11 beside the lock (which now also holds the
RTL, constraints, flow and design file of 1.1), one `make signoff` ended in
SIGNOFF PASS for both configurations: 31 checks for ec_thp and 32 for
ec_thp_clip, `frozen` and `record` among them. `signoff run
signoff/ec_thp_clip.toml --release` on the same layout passed too
(runs/eco_clip_count.rst). The ECO's record rows were written by `--record`
on the rehearsal layout, whose `6_final.def` equals the release run's.

Since the lock now holds 1.1's RTL, a rebuild of release 1.0 no longer
matches it, and 1.0 is judged without the lock beside it.

Release 1.1 keeps the outline, pins, power grid and every target of 1.0
and spends less: each SRAM clock pin is gated by its port's enable, hold is
repaired to 10 ps with the platform's hold cells, the routed ECO changes
SLVT cells to LVT wherever setup keeps 30 ps, and the port buffers stand
beside their pins. Its timing models carry the sign-off derates and are
checked arc by arc. runs/measure_1_0.rst measured what 1.0 spent, and
runs/release_1_1.rst has the before-and-after table.

The RTL was frozen at commit 826abfd. One change followed, with a review
as its reason: the reset synchroniser takes both edges of `rst_n` through
plain flops (commit 626ca6b). Release 1.1 adds SRAM clock gates, with the
power record of 1.0 as its reason (commit 229d501). The outline is the
frozen area at 4:3, 167.067 x 125.300 um (20,933.5 um2), at 46% starting
utilization.

## Targets

| target | limit | 1.1 | 1.0 |
|---|---|---|---|
| clk setup at SS 0.63 V 100 C, 5% OCV | 0 ps slack at 1.25 ns | +29.9 ps (func) | +107 ps |
| hold at SS, TT and FF | 0 ps | +23.3, +16.3, +9.9 ps (func and shift) | +16.7, +20.1, +17.4 ps |
| throughput, transmit and receive | 2.0 a cycle each | 2.0 and 2.0 (bench, `+test=workload`) | same |
| port budgets (PCS, ADC, error, DAC, FFE, AHB) | as the specification | met (sign-off slack, port skew 28 ps) | met (23 ps) |
| clk insertion delay | at most 350 ps | 329 ps SS, 221 ps FF | 333, 214 ps |
| clk skew | at most 80 ps | 51 ps SS, 47 ps FF | 57, 42 ps |
| slew, data and clock pins | 320 ps, 60 ps at TT | met (clock pins 26 ps at TT, SRAM pins included) | met |
| SLVT share of cells | at most 28% | 0.32% | 17.4% |
| signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | same |
| static IR drop per rail, SRAMs at 1.5 mW | at most 3% | 1.72% | 2.61% |
| outline | 4:3, at most 20,935 um2 | 167.067 x 125.300 um, 20,933.5 um2 | same |
| utilization at the floorplan | 46% | 45.6% (46.6% after routing) | 45.96% (48.6%) |
| cells | about 50,000 (ceiling 100,000) | 56,383 placed, 52,114 logic cells | 61,783, 52,592 |
| DRC and LVS | no error beyond a stock block's | pass | pass |

The release targets of 1.1 are its own, not the specification's. Cell
area, power and hold slack are goals in signoff/ec_thp.toml, and the
project's own scripts hold the hold-buffer count and the SLVT share
(`make check-hold-buffers`, `make check-slvt`):

| release target | 1.0 | 1.1 target | 1.1 |
|---|---|---|---|
| hold buffers on the routed block | 6,147 | at most 2,500 | 1,171 |
| cell_area_um2 | 7,632 | at most 7,300 | 7,237.7 |
| SLVT share of cells | 17.4% | at most 10% | 0.32% |
| power_mw, sustained workload | 67.6 | at most 66.0 | 49.5 |
| hold slack at SS and FF | +16.7 / +17.4 ps | at least +6 ps | +23.3 / +9.9 ps |

Release 1.2 keeps the 1.1 targets and adds two of its own, on the size of
the ECO. All five are goals in signoff/ec_thp_clip.toml:

| release target | 1.1 | 1.2 target | 1.2 |
|---|---|---|---|
| cells_added by the ECO | n/a | at most 400 | 216 (20 flops) |
| nets_rerouted by the ECO | n/a | at most 1,000 | 570 |
| cell_area_um2 | 7,237.7 | at most 7,300 | 7,260.1 |
| power_mw, sustained workload | 49.5 | at most 66.0 | 49.5 |
| hold slack at SS and FF | +23.3 / +9.9 ps | at least +6 ps | +22.9 / +10.0 ps |
| setup slack at SS | +29.9 ps | at least 0 | +26.2 ps |
| hold buffers, SLVT share | 1,171, 0.32% | at most 2,500, 10% | 1,171, 0.44% |

The 1.2 figures come from the ECO layout of the release run of commit
ed81f11 (runs/eco_clip_count.rst).

The 1.1 figures come from the release run of commit e7b2e73
(runs/release_1_1.rst), the 1.0 figures from runs/signoff_closing.rst.
The 1.0 hold-buffer count is that of its layout (runs/measure_1_0.rst).
Paths through an SRAM rest on its typical-only Liberty view, derated at SS
and FF, and are estimates, and so is the power on the sustained workload.
The design has one level, so flat timing across a hierarchy does not apply.

## Status

Closed for 1.0: every target above, in one signed-off run from a fresh
clone on the frozen outline; the review cases S3 and S4
(doc/design_review.rst); the hand-off views, judged by `[[rebuilt]]` and
the views check; a planted fault for each of the project's own checks.

Closed for 1.1: every release target above, with every 1.0 target still
met on the same outline; review finding 1 (the timing models carry the
derates, and the views check bounds every arc of both models to 5 ps
optimistic, with a planted fault); finding 2 (releases by commit, no tag
claimed); finding 3 (the drc check drawn with three more seeds on the
release layout, and nine more after it, runs/release_1_1.rst); the review rows U1 to U14 of the
SRAM clock gates, with routed figures.

Closed for 1.2: the clip counter, specified in revision 1.2 of the
interface and tested in the bench's `extremes` run (both lanes, both
signs, the limits from in-range differences, gaps, the stop, the clear in
its landing cycle, reads during a clear and the resets, ID); its ECO on the
routed 1.1 block with every 1.1 bench run still passing; the three count
faults and the patch check's fault; the review rows C1, C2 and C4 to C15
(doc/design_review.rst); both configurations signed off from one
`make signoff`, and the ECO's `--release` run.

Open, and known limits:

- Review row C3: no bench case puts `hresetn` inside the wait states of a
  CLIP_COUNT read (nor of a TAPk or BW read). Only the `extremes` run
  makes samples clip, and a clear landing as the count reaches 65,535 is
  not driven.
- The ECO moved the longest scan chain from 576 to 592 flops, and chains
  2 and 3 changed their inversion (doc/integration.rst).

- The SRAM timing and power are estimates from a typical-only view.
- Four mutants survive the locked bench, since no port shows them, one of
  them the always-open SRAM read gate, which only power shows. Each is
  caught by a unit bench of its own module (`make check-unit`), and each
  is planted as a `[[fault]]` (doc/verification.rst).
- The drc check has drawn 153 of the die's 221 windows of the 1.1 layout
  over fourteen runs. The 68 that no run drew lie in the sparse north and
  south strips (runs/release_1_1.rst).
- There is no at-speed capture mode.
- Setup slack at SS is now +29.9 ps, where 1.0 kept +107 ps: the routed ECO
  spends the rest on LVT cells, down to its 30 ps floor. `pcs_*` input
  setup at SS is 129 ps (1.0 253 ps), because the port buffers now stand
  beside their pins.

## Hand-off

`make views` writes the views of 1.1 for the top level into `build/flow/views`,
and `make eco-views` those of 1.2 into `build/eco_clip/views`:
GDS, LEF, SS and FF timing models, the scan-inserted netlist, SPEF and the
SDC of each mode, and checks them against each other and the routed block
(`make check-views`, `make eco-check-views`). The LEF and both timing
models are also committed in `views/` (1.2's models in `views/clip_count`;
its LEF is 1.1's), and sign-off compares them with the ones it builds.
doc/integration.rst tells how the block is placed, powered, clocked and
tested.

## Repository

Repository layout: `rtl/` (the design, one module per file), `model/` (the
reference model), `tb/` (the testbench and the SRAM model), `constraints/`
and `flow/` (constraints by mode, the flow settings and its Tcl hooks),
`eco/` (the patches of a functional ECO), `scripts/` (the project's own
checks and the ECO's tools), `signoff/` (the sign-off configurations and
open items), `doc/` (the specification, the interface,
the review table, verification and integration notes) and `runs/` (the run table and records).

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus
Verilog and KLayout.

## Test

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` of
signoff/ec_thp.toml and, on the patched sources, of
signoff/ec_thp_clip.toml, side by side; the unit benches on both
(`make check-unit eco-check-unit`); the flow through global placement with
its checks, `signoff run --early` on the placed database, and the floorplan
check. `make signoff` builds the whole flow to GDS with the routed ECO,
runs the project's own checks (clock insertion and skew, signal layers,
SLVT share, hold buffers, scan shift, the four-state reset simulation and
the unit benches), writes and checks the views, then runs the clip ECO on
that layout with the same checks and the patch check (`make eco-flow
eco-check-final eco-views eco-check-views`), and signs off both
configurations. It took 2 h 45 min on 8 threads in the release run and
runs outside CI. `make measure` then groups the power and the hold
buffers of the layout and compares the flow's hold figures with sign-off's. doc/verification.rst lists the bench runs
and the limits of the checks.
