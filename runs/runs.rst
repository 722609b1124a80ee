Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 40 ps of clk uncertainty, in the
``func`` mode unless the row says otherwise. Placement-stage parasitics are
estimated from the placement. Area is standard-cell area without the SRAMs.

============================= ================ ======== ========= ========== ========== ===== ========== =========================
run                           stage reached    WNS (ps) TNS (ps)  hold (ps)  overflow   DRC   area (um2) record
============================= ================ ======== ========= ========== ========== ===== ========== =========================
synth, HEAD_TAPS 16           synthesis        n/a      n/a       n/a        n/a        n/a   9,392      synth_head_taps.rst
place, HEAD_TAPS 12           global placement +131     0         -19 (1)    n/a        n/a   6,706      place_first.rst
route, first pass             GDS, sign-off    +154     0         +10 (2)    0          0     7,431      route_first.rst
clean checkout, make signoff  GDS, sign-off    +103     0         -1.8 (3)   0          0     7,428      signoff_clean.rst
SRAM clock buffers, margins   GDS, sign-off    +117     0         -19 (4)    0          0     7,638      signoff_eco.rst
same, after the routed ECO    GDS, sign-off    +119     0         +18 (5)    0          0     7,639      signoff_eco.rst
4:3 die, reset synchroniser   GDS, sign-off    +107     0         +16.7 (6)  0          0     7,632      signoff_closing.rst
closing run, fresh clone      GDS, release     +107     0         +16.7 (7)  0          0     7,632      signoff_closing.rst
1.1 closing attempt           routed ECO       (8)                                                       closing_1_1_attempt.rst
1.1 release, fresh clone      GDS, release     +29.9    0         +9.9 (9)   0          0     7,238      release_1_1.rst
1.0 rebuilt, fresh clone      GDS, sign-off    +107     0         +16.7 (10) 0          0     7,632      release_1_1.rst
1.2 clip ECO, trial           ECO, sign-off    +29.8    0         +9.5 (11)  0          n/a   7,259      eco_clip_count.rst
1.2 clip ECO, rehearsal       ECO, sign-off    +26.2    0         +10.0 (12) 0          0     7,260      eco_clip_count.rst
1.2 release, fresh clone      ECO, release     +26.2    0         +10.0 (13) 0          0     7,260      eco_clip_count.rst
1.3 trial, working checkout   GDS, sign-off    +32.1    0         +9.9 (14)  0          n/a   7,404      release_1_3.rst
1.3 rehearsal, fresh clone    GDS, sign-off    +63.7    0         +10.0 (15) 0          0     7,379      release_1_3.rst
1.3 release, fresh clone      GDS, release     +63.7    0         +10.0 (16) 0          0     7,379      release_1_3.rst
1.4 ECO, routing 1            ECO, sign-off    +63.5    0         +10.0 (17) 0          n/a   7,379      eco_clip_lost.rst
1.4 ECO, working run          ECO, sign-off    +63.5    0         +10.0 (18) 0          0     7,379      eco_clip_lost.rst
1.4 attempt, fresh clone      ECO, sign-off    +63.5    0         +10.0 (19) 0          0     7,379      eco_clip_lost.rst
1.4 release, fresh clone      ECO, release     +63.5    0         +10.0 (20) 0          0     7,379      eco_clip_lost.rst
============================= ================ ======== ========= ========== ========== ===== ========== =========================

(1) Ideal clocks, before the tree and hold repair: SRAM read-address pins
against the macro's 50 ps hold time.

(2) func at FF after routing. Removal in shift misses by 23 ps at FF
(open in that run, and met from the clean-checkout run on).

(3) func at FF, an SRAM read address. 30 pins over the slew limit at FF and
five clock pins over it at TT in the same run.

(4) func at SS, ``scan_in[5]`` into the first flop of its chain.

(5) func at FF. Every sign-off check passes in this run.

(6) func at SS, ``scan_in[5]`` into the scan input of a window tap
accumulator. Gate-level simulation of the final netlist failed in this run
on a bench monitor that watched ``scan_out[7]`` against clk.

(7) The same layout as the row above, rebuilt from a fresh clone at the
release commit. Every sign-off check passes, and so does the release run.

(8) Release 1.1 from a fresh clone. The routed ECO left 32 nets of its new
hold cells unrouted, so there is no final layout and no sign-off figure.

(9) func at FF, the scan input of a head-line register. Release 1.1 from a
fresh clone at commit e7b2e73: SRAM clock gates, hold repair to 10 ps with
hold cells, SLVT cells changed to LVT in the routed ECO down to a 30 ps
setup floor. Every sign-off check passes, and so does the release run.

(10) Commit 62e0ff3 (release 1.0) built again from a fresh clone beside the
lock of release 1.1, after 1.1 was signed off. Every sign-off check passes
with the same figures as the 1.0 closing run, the views and the record
among them.

(11) func at FF, the scan input of ``u_cfg_cdc.hold[52]``. The clip
counter ECO by hand on the 1.1 release build, with AND-OR selectors of one
gate and no buffering of shared nets. Sign-off ran only placement,
structure, parasitics, electrical, slack, corners, crossings, frozen,
equiv, clocks and routing. All passed except frozen, whose exceptions were
then written from its list.

(12) func at FF. ``make eco-flow`` on the 1.1 block rebuilt in the working
checkout (its ``6_final.def`` equal to the 1.1 release build's), then the
ECO's checks and views and ``signoff run signoff/ec_thp_clip.toml
--record``. Every check passes.

(13) func at FF. One ``make signoff`` from a fresh clone of commit ed81f11
builds 1.1 and the ECO and signs off both configurations; the ECO's
``--release`` run passes on the same layout.

(14) func at FF. The working checkout with 21 spare gates and two spare clk
flops an island. Sign-off ran only the logic, layout and timing checks
and the goals. All passed but the cell-area goal (7,403.9 against 7,400).

(15) func at FF. One ``make signoff`` from a fresh clone of commit 3b88d8f.
Every check passed except ``rebuilt`` (the 1.1 timing models were still
committed) and ``faults`` (the SLVT case tried to swap a held spare cell).
``signoff run --record`` of the figure checks on this layout wrote the
committed rows.

(16) func at FF. One ``make signoff`` from a fresh clone of commit ec50125,
SIGNOFF PASS with 31 checks. Its ``6_final.def`` equals the rehearsal's.
``--release`` on the same layout passed, as it had on the rehearsal's
copy.

(17) func at FF. ``make eco-lost`` on the 1.3 release build in the working
checkout: five spares rewired, three ID bits moved, 20 nets routed on M2
to M5 among special wires. ``signoff run --only logic,timing,layout``
passed all but ``routing``, which found ten corner-spacing and
end-of-line findings between routed and held wires.

(18) func at FF. The same change routed with the held wires' patches and
seven keep-outs, then the ECO's checks and views and ``signoff run
--record``. SIGNOFF PASS with 31 checks, ``frozen`` (M6 to M9 and V5 to V9
unchanged, no cell added, removed, moved or resized) among them.

(19) func at FF. One ``make signoff`` from a fresh clone of commit 3eebe85.
1.3 was built again (the same ``6_final.def``) and passed its 31 checks,
and the ECO layout equals the working run's. The ECO's sign-off failed
``gatesim``, ``size``, ``equiv`` and ``record``, since ``make signoff`` had
not built the patched synthesis. In the same clone at commit 99b7c09,
which makes that a prerequisite, ``--release`` of the ECO on the same
layout ended in SIGNOFF PASS with 32 checks.

(20) func at FF. One ``make signoff`` from a fresh clone of commit f8f5a7f
(2 h 43 min): 1.3 built again (the same ``6_final.def``) and SIGNOFF PASS
with 31 checks, the ECO layout equal to the working run's and SIGNOFF PASS
with 32 checks. ``--release`` of the ECO on the same layout passed with
32 checks.
