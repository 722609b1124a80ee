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

The picture shows the routed cells of release 1.3 (the release build of
commit ec50125, drawn by scripts/layout_picture.py): the SRAM copies (grey)
stand against the north and south edges of a central band, and the hatched
strips are the soft blockages over their channels. Flops are orange, logic
blue and buffers green. The spare-cell islands and the ID's tie cells are
red.

## Releases

| release | commit | run record |
|---|---|---|
| 1.0 | 62e0ff3 | runs/signoff_closing.rst |
| 1.1 | e7b2e73 | runs/release_1_1.rst |
| 1.2 | ed81f11 | runs/eco_clip_count.rst |
| 1.3 | ec50125 | runs/release_1_3.rst |
| 1.4 | f8f5a7f | runs/eco_clip_lost.rst |

Releases are named by commit. The repository holds no release tags.

Each release was built from a fresh clone of its commit beside the locked
limits, with `build/` linked to an empty folder: `make signoff` built the
design to GDS, passed the project's own checks and the views check, and
ended in SIGNOFF PASS with the locked files compared and `signoff/pending`
empty. `signoff run --release` of its configuration (signoff/ec_thp.toml,
or the ECO's for 1.2 and 1.4) on the same layout then passed too. After 1.1, commit 62e0ff3 was built once more from a fresh
clone and passed sign-off with the figures, views and record of 1.0
(runs/release_1_1.rst). The figures below are those of 1.3.

Release 1.4 adds CLIP_LOST (bit 16 of CLIP_COUNT) and the ID 0x4543_0104
of revision 1.4 of the interface to the routed 1.3 block, in metal alone.
Five spare cells of islands 18 and 31 make the flag, a spare flop linked
into scan chain 4, and its readback, and three ID bits move to the other
cell of their tie pairs. No cell is added, removed, moved or resized, and
M6 to M9 and V5 to V9 keep every shape of 1.3: 20 nets are routed again on
M2 to M5 with every other wire held (scripts/eco_spares.tcl,
scripts/eco_route.py, `make eco-lost`). Its patches are in eco/clip_lost,
applied to a copy of the locked sources in `build/eco_lost/src`, and its
sign-off configuration is signoff/ec_thp_clip_lost.toml, with `frozen`
holding the upper layers and `equiv` against the patched synthesis. The
plan's release 1.4 section gives the mapping onto the spares and the
routing method, and runs/eco_clip_lost.rst the runs.

![ECO layout](runs/eco_clip_lost_layout.png)

The picture shows the ECO layout of the working run, byte for byte the
release run's (drawn by
scripts/layout_picture.py): the five used spares are red and the 20 nets
routed again purple, from island 18 beside the clip counter up to island
31 by `rb_hold[16]` and the ID's tie cells.

Release 1.3 is a new base layout with the function of revision 1.2 and the
ID 0x4543_0103. It keeps the outline, pins, power grid, floorplan and
targets of 1.1, and the clip counter of 1.2 is now in the RTL, model and
bench. The ID's low byte comes from a pair of tie cells a bit, so that a
later release can change it in metal alone. 33 islands of spare cells
(561 gates of eleven kinds and 41 flops in all, with a tie cell in each
island) stand on a grid over the core, so that the next fix can be a metal-only ECO on the routed
1.3 database; every logic cell lies within 20 um of an island. The chains
are stitched again by the flow, and the routed repair loop is shared by the
base's ECO and the functional ECO's scripts. From a fresh clone of
ec50125 beside the lock, one `make signoff` ended in SIGNOFF PASS (31 checks
passed, `rebuilt`, `faults` and `record` among them). `signoff run
signoff/ec_thp.toml --release` on the same layout then passed too, as it
had on the rehearsal layout, whose `6_final.def` is byte for byte the
release run's (runs/release_1_3.rst). The
plan's release 1.3 section gives the spare plan and how a bit of the ID is
changed.

Release 1.2 adds the receive clip counter of revision 1.2 of the interface
(CLIP_COUNT at 0x194, CTRL[10] CLIP_CLEAR, ID 0x4543_0102) as a functional
ECO on the routed 1.1 database, with no new floorplan, placement, pins or
outline. Release 1.2 is built from its own commit (ed81f11): its patches
and its sign-off configuration are no longer on main, since 1.3 carries the
counter in its RTL. At ed81f11 the RTL, model, bench and flow of 1.1 are
unchanged and stand in the lock of that time. The change is a set of
patches in eco/clip_count, applied to a copy of the sources in
`build/eco_clip/src`, synthesised as the base is,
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

The lock of release 1.4 holds the specification's limits and the 1.3
sources (rtl/, tb/, model/, constraints/, flow/, design.json and a
pending list of the one row `*`), so only a commit with those sources
passes sign-off's `lock` beside it:

| release | commit | beside the present lock | last built from a fresh clone |
|---|---|---|---|
| 1.0 | 62e0ff3 | builds, but `lock` fails (its sources differ) | 2026-12-24, beside a lock of the limits alone (runs/release_1_1.rst) |
| 1.1 | e7b2e73 | builds, but `lock` fails | 2026-12-24, its release run |
| 1.2 | ed81f11 | builds, but `lock` fails (it locks the 1.1 sources) | 2026-12-25, its release run beside the lock of the 1.1 sources |
| 1.3 | ec50125 | yes, its sources are the locked ones | 2026-12-25, its release run, and again in the 1.4 release run of 2026-12-26 (same `6_final.def`, SIGNOFF PASS) |
| 1.4 | f8f5a7f | yes, it locks the 1.3 sources and patches a copy | 2026-12-26, its release run (runs/eco_clip_lost.rst) |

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
power record of 1.0 as its reason (commit 229d501). Release 1.3 folds in
the clip counter, takes the ID's low byte from tie cells and removes an
unused constant, with review rows B1 to B3 as their reasons (commit
2294bfb). The outline is the
frozen area at 4:3, 167.067 x 125.300 um (20,933.5 um2), at 46% starting
utilization.

## Targets

| target | limit | 1.3 | 1.1 |
|---|---|---|---|
| clk setup at SS 0.63 V 100 C, 5% OCV | 0 ps slack at 1.25 ns | +63.7 ps (func) | +29.9 ps |
| hold at SS, TT and FF | 0 ps | +29.1, +16.9, +10.0 ps (func and shift) | +23.3, +16.3, +9.9 ps |
| throughput, transmit and receive | 2.0 a cycle each | 2.0 and 2.0 (bench, `+test=workload`) | same |
| port budgets (PCS, ADC, error, DAC, FFE, AHB) | as the specification | met (sign-off slack, port skew 17 ps) | met (28 ps) |
| clk insertion delay | at most 350 ps | 320 ps SS, 206 ps FF | 329, 221 ps |
| clk skew | at most 80 ps | 40 ps SS, 33 ps FF | 51, 47 ps |
| slew, data and clock pins | 320 ps, 60 ps at TT | met (clock pins 25 ps at TT, SRAM pins included) | met (26 ps) |
| SLVT share of cells | at most 28% | 0.53% | 0.32% |
| signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | same |
| static IR drop per rail, SRAMs at 1.5 mW | at most 3% | 1.72% | 1.72% |
| outline | 4:3, at most 20,935 um2 | 167.067 x 125.300 um, 20,933.5 um2 | same |
| utilization at the floorplan | 46% | 45.99% (47.4% after routing) | 45.6% (46.6%) |
| cells | about 50,000 (ceiling 100,000) | 57,565 placed, 52,695 logic cells | 56,383, 52,114 |
| DRC and LVS | no error beyond a stock block's | pass | pass |

Release 1.4 keeps every target of 1.3 (its figures are in
runs/eco_clip_lost.rst) and adds its own, on the size of the ECO, as goals
in signoff/ec_thp_clip_lost.toml:

| release target | 1.3 | 1.4 target | 1.4 |
|---|---|---|---|
| cells_added, cells_removed, cells_resized, cells_moved | n/a | 0 each | 0, 0, 0, 0 |
| nets_rerouted | n/a | at most 100 | 20 |
| shapes on M6 to M9 and V5 to V9 | n/a | unchanged | unchanged (`frozen`) |
| setup slack at SS | +63.7 ps | at least 0 | +63.5 ps |
| hold slack at SS and FF | +29.1 / +10.0 ps | at least +6 ps | +29.1 / +10.0 ps |
| power_mw, sustained workload | 49.74 | at most 66.0 | 49.74 |
| cell_area_um2 | 7,379.4 | at most 7,400 | 7,379.4 |

The release targets of 1.3 are its own, not the specification's. Cell
area (spares included), power, hold and setup slack are goals in
signoff/ec_thp.toml, and the project's own scripts hold the hold-buffer
count and the SLVT share (`make check-hold-buffers`, `make check-slvt`):

| release target | 1.1 | 1.2 (ECO) | 1.3 target | 1.3 |
|---|---|---|---|---|
| cell_area_um2, spares included | 7,237.7 | 7,260.1 | at most 7,400 | 7,379.4 (spares 70.3) |
| power_mw, sustained workload | 49.5 | 49.5 | at most 66.0 | 49.7 |
| hold slack at SS and FF | +23.3 / +9.9 ps | +22.9 / +10.0 ps | at least +6 ps | +29.1 / +10.0 ps |
| setup slack at SS | +29.9 ps | +26.2 ps | at least 0 | +63.7 ps |
| SLVT share, hold buffers | 0.32%, 1,171 | 0.44%, 1,171 | at most 10%, 2,500 | 0.53%, 1,148 |
| spare gates, flops | none | none | at least 520 gates, 32 clk and 8 hclk flops | 561 gates, 33 clk and 8 hclk flops |
| farthest logic cell from a spare | n/a | n/a | at most 20 um | 16.2 um |
| longest clk chain over the mean | 0.07% | 2.40% | at most 1% | 0.15% |

The 1.3 figures come from the release run of commit ec50125
(runs/release_1_3.rst).

The release targets of 1.1 were its own, not the specification's:

| release target | 1.0 | 1.1 target | 1.1 |
|---|---|---|---|
| hold buffers on the routed block | 6,147 | at most 2,500 | 1,171 |
| cell_area_um2 | 7,632 | at most 7,300 | 7,237.7 |
| SLVT share of cells | 17.4% | at most 10% | 0.32% |
| power_mw, sustained workload | 67.6 | at most 66.0 | 49.5 |
| hold slack at SS and FF | +16.7 / +17.4 ps | at least +6 ps | +23.3 / +9.9 ps |

Release 1.2 kept the 1.1 targets and added two of its own, on the size of
the ECO, as goals in signoff/ec_thp_clip.toml of commit ed81f11:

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

Closed for 1.3: the clip counter in the RTL, model and bench, with every
check of the 1.2 bench kept; the ID 0x4543_0103 from tie-cell pairs, held
side by side (`make check-id-ties`); review row C3 of 1.2 and the other
bench cases that 1.2 left open (hresetn in every cycle of a TAPk, BW and
CLIP_COUNT read, a clear landing as the count stops, CLIP_CLEAR on the
first transfer after `rst_n`, clipping in the resets runs at three seeds);
the spare cells and their own check (`make check-spares`); eight chains,
balanced (`make check-chains`); one routed repair loop for both ECO
scripts, byte for byte the same layouts as before on the 1.1 and 1.2
inputs; the cause of 1.2's drop in shift-mode setup (runs/release_1_3.rst);
the review rows B1 to B18 as doc/design_review.rst closes them.

Closed for 1.4: CLIP_LOST and the ID 0x4543_0104 in
metal alone, with no cell added, removed, moved or resized and the upper
masks unchanged (`frozen`, `equiv` and `rtl` against the patched sources);
the bench cases of revision 1.4 (losses at the stop, a clear in and after
a loss, `rst_n` and `hresetn`, reads cut by either reset, the readback
guard `rb_live`) and three planted flag faults; the list of used spares,
read by `make eco-lost-check-spares`, `eco-lost-check-chains` and
`eco-lost-check-scan`, each with a planted fault (review row B12); the
first metal-only fix timed on the routed layout (review row B7, for a
change of this size); the release run, a fresh clone of f8f5a7f whose one
`make signoff` (2 h 43 min on 8 threads) signed off 1.3 and the ECO, and
whose `--release` of the ECO ended in SIGNOFF PASS with 32 checks; the drc
deck on every window that the changed nets cross (review row D9).

Open, and known limits:

- The router holds plain spacing to held wires but not their corner
  spacing, so the ECO's routing relies on keep-outs written from
  sign-off's routing check (eco/clip_lost/keepouts.tsv). A new change
  needs its own.
- The readback guard `rb_live` is exercised only with `hresetn` pulses
  below the specified minimum, and the default mutant draw put no mutant in
  the new flag logic; the planted faults stand in for it
  (doc/verification.rst).
- A change of the 1.2 size still fits the spares only with the next ring
  of islands (the plan's release 1.3 section).
- Release 1.2 was not built again beside the 1.3 or 1.4 lock (its own
  commit stays ed81f11).
- The SRAM timing and power are estimates from a typical-only view.
- Four mutants survive the bench, since no port shows them, one of them
  the always-open SRAM read gate, which only power shows. Each is caught by
  a unit bench of its own module (`make check-unit`), and each is planted
  as a `[[fault]]` (doc/verification.rst).
- The drc check draws some of the die's windows in each run. On 1.1, 68 of
  221 windows had never been drawn (runs/release_1_1.rst); on the 1.4
  layout, 65, none of them crossed by a changed net (runs/eco_clip_lost.rst).
- There is no at-speed capture mode.

## Hand-off

`make views` writes the views for the top level into `build/flow/views`:
GDS, LEF, SS and FF timing models, the scan-inserted netlist, SPEF and the
SDC of each mode, and `make check-views` checks them against each other and
the routed block. The LEF and both timing models are also committed in
`views/`, and sign-off compares them with the ones it builds. The LEF is
1.1's. `make eco-lost-views` writes those of the 1.4 ECO layout into
`build/eco_lost/views`; its timing models are committed in
`views/clip_lost` and its LEF is the same file. doc/integration.rst tells how the block is placed, powered, clocked
and tested.

## Repository

Repository layout: `rtl/` (the design, one module per file), `model/` (the
reference model), `tb/` (the testbench and the SRAM model), `constraints/`
and `flow/` (constraints by mode, the flow settings and its Tcl hooks),
`scripts/` (the project's own checks and the ECO tools), `signoff/` (the sign-off configurations and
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
signoff/ec_thp.toml and of signoff/ec_thp_clip_lost.toml side by side, the
unit benches and the four-state reset simulation on the 1.3 and the 1.4
sources (`make check-unit check-4state eco-lost-check-unit
eco-lost-check-4state`), then the flow through global placement with its
checks, `signoff run --early` on the placed database, and the floorplan
check. `make signoff` builds the whole flow to GDS, runs the project's own
checks (clock insertion and skew, signal layers, SLVT share, hold buffers,
scan shift, chain balance, spare cells, ID tie cells, the four-state reset
simulation and the unit benches), writes and checks the views, then runs
the 1.4 ECO on that layout with the same checks and views, and signs off
both configurations. It took 2 h 43 min on 8 threads in the 1.4 release run
and runs outside CI. `make measure` then groups the power and the hold buffers
of the layout and compares the flow's hold figures with sign-off's.
doc/verification.rst lists the bench runs and the limits of the checks.
