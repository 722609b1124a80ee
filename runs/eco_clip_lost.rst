Release 1.4: CLIP_LOST as a metal-only ECO
==========================================

Release 1.4 adds CLIP_LOST (CLIP_COUNT[16]) and the ID 0x4543_0104 of
revision 1.4 of the interface to the routed 1.3 block, in metal alone. Five
spare cells from islands 18 and 31 make the flag and its readback, three ID
bits move to the other cell of their tie pairs, and 20 nets are routed
again on M2 to M5. No cell was added, removed, moved or resized, and M6 to
M9 and V5 to V9 keep every shape of 1.3. The plan is the release 1.4
section of the ec_thp plan, and the review rows are D1 onwards of the
design review.

Runs
----

============ ============================================================
run          what it was
============ ============================================================
routing 1    the working checkout on the 1.3 release build (its
             ``6_final.def`` byte for byte the release run's), ``make
             eco-lost`` with the changed nets routed among special wires,
             then ``signoff run --only logic,timing,layout``
trial        routings with keep-outs, a non-default rule and one
             neighbour net routed again, each read by ``signoff run
             --only routing``, before the review found that the held
             wires lacked their patches
routing 2-4  the same with the patches held, and keep-outs written again
             from nothing
working      routing 4, then the ECO's own checks and views and
             ``signoff run --record`` of every check
attempt      a fresh clone of commit 3eebe85 beside the lock, ``build/``
             linked to an empty folder, one ``make signoff``
after fix    the same clone at commit 99b7c09, ``make eco-lost-netlist``,
             then ``signoff run signoff/ec_thp_clip_lost.toml --release``
release      a fresh clone of commit f8f5a7f beside the lock, ``build/``
             linked to an empty folder, one ``make signoff``, then
             ``signoff run signoff/ec_thp_clip_lost.toml --release`` on
             the same layout
drc seeds    ``signoff run signoff/ec_thp_clip_lost.toml --only drc
             --seed S -j 4`` with S = 9 to 16 on the release layout,
             each with its own ``--out``
============ ============================================================

Routing 1 passed every check it ran but ``routing``: ``frozen`` (with
``base_layers`` and the held layers), ``equiv``, ``rtl``, ``slack``,
``clocks`` and the rest. The router had reported no violation, and sign-off
found ten::

    fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: _001354_ and spare_i31_low at 131.322 110.907 um, ...
    fail rules/Corner_Spacing/M3: 5 in .../routing/violations.txt: _004056_ and net4813 at 132.867 62.435 um, ...
    fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: _018367_ and net4485 at 139.394 70.416 um, ...

Each pairs a routed net with a held one, at a corner or a line end of the
held wire. A non-default rule with twice the spacing on the routed nets
was tried and stopped: the router was still at 72 violations after seven
iterations, all beside pins and rails that the wider spacing cannot clear.
Obstructions of 0.06 x 0.06 um on the layer of each finding then took the
findings to two, one and none, with one neighbour net (``_016107_``)
routed again beside ID bit 1.

The review (row D4) then found that odb's wire path iterator, which made
the special wires, leaves out a wire's patch rectangles, so the router had
never seen the 96,675 patches of the held nets. The three end-of-line
findings sat by such patches. scripts/eco_route.py now reads the patches
from a DEF of the block and holds them too, and the keep-outs were written
again from nothing (``eco/clip_lost/keepouts.tsv``):

============ ===================================================== ==========
routing      change                                                 sign-off
                                                                    findings
============ ===================================================== ==========
2            changed nets among special wires, patches held         6 (corner
                                                                    spacing)
3            six keep-outs                                          1
4            one more keep-out                                      0
============ ===================================================== ==========

So OpenROAD's router keeps the plain spacing to special wires but not
their corner spacing, which sign-off checks. No neighbour had to be routed
again this time, so ``eco/clip_lost/reroute.tsv`` is empty and 20 nets
change.

The working run on routing 4 ended in::

    PASS  frozen       16 of 16 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 483 s
    PASS  routing      6 of 6 items passed, 1148 s
    PASS  faults       7 of 7 items passed, 277 s
    SIGNOFF PASS ec_thp_clip_lost: 31 passed; not applicable: antenna, levels, record

and its ``--record`` rows are committed in runs/signoff.csv.

The attempt took 2 h 15 min on 8 threads. It built 1.3 again, whose
``6_final.def`` has the checksum of the 1.3 release build (SHA-256
``c8eec351…``), and signed it off (``SIGNOFF PASS ec_thp: 31 passed``). The
ECO it built has the working run's ``6_final.def`` byte for byte (SHA-256
``2632fcbd…``), and every check of the ECO's own passed. Its sign-off
failed four checks::

    error run: files.synth: there is no file build/eco_lost/flow/results/asap7/ec_thp/base/1_2_yosys.v
    fail measured: 1 recorded figures were not measured: synth_cells
    SIGNOFF FAIL ec_thp_clip_lost (not signed off): 28 passed; failed: gatesim, size, equiv, record; not applicable: antenna, levels

``make signoff`` never built the patched synthesis that ``equiv``,
``gatesim`` and ``size`` compare with: ``make eco-lost-netlist`` was no
prerequisite of the ECO's sign-off, and in the working checkout it had been
run by hand first. Commit 99b7c09 makes it one. The same clone, moved to
that commit, then built the patched synthesis and ran ``--release`` of the
ECO on the same layout, which ended in::

    PASS  equiv        6 of 6 items passed, 291 s
    PASS  gatesim      24 of 24 items passed, 824 s
    PASS  faults       7 of 7 items passed, 220 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ec_thp_clip_lost: 32 passed; not applicable: antenna, levels

The release run, a fresh clone of f8f5a7f (99b7c09 and two commits that
change only records), took 2 h 43 min on 8 threads for ``make signoff``.
It built 1.3 again, whose ``6_final.def`` again has SHA-256
``c8eec351…``, and the ECO, whose ``6_final.def`` again has SHA-256
``2632fcbd…``, and both sign-offs passed::

    SIGNOFF PASS ec_thp_clip_lost: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ec_thp: 31 passed; not applicable: frozen, antenna, levels

``signoff run signoff/ec_thp_clip_lost.toml --release`` on the same layout
took 32 min and ended in::

    PASS  frozen       16 of 16 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 425 s
    PASS  gatesim      24 of 24 items passed, 1355 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       7 of 7 items passed, 365 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ec_thp_clip_lost: 32 passed; not applicable: antenna, levels

Its figures equal the working run's record rows (setup 0.063524 ns, hold
0.010001 ns, power 49.741 mW, cell area 7,379.4 um2), so the record was not
written again. Release 1.4 is commit f8f5a7f.

Change
------

========================== ============================================
spare                      use
========================== ============================================
``spare_i18_flop_0``       the flag register (QN holds it inverted),
                           linked into chain 4 ahead of
                           ``clip_count[10]``
``spare_i18_nor2_0``       keep: NOR2(clip_clear, QN)
``spare_i18_oa21_0``       next: OA21(keep, carry, not in reset)
``spare_i18_aoi22_0``      read: NOR of the inverted CLIP_COUNT capture
                           select and QN, inputs in pairs
``spare_i31_ao21_0``       ``rb_hold[16]`` D: read OR the old next state
========================== ============================================

``make eco-lost-check-spares`` on the ECO layout, with the list that the
ECO wrote::

    spares: island 18, gates left 14 of 17, flops left 0 of 1, used: spare_i18_flop_0 spare_i18_nor2_0 spare_i18_oa21_0 spare_i18_aoi22_0
    spares: island 31, gates left 16 of 17, flops left 3 of 3, used: spare_i31_ao21_0
    spares: used 5 (gates 4, flops 1), unused 597 (gates 557, flops 40)
    PASS spares: 561 gates (1.06% of 53083 logic cells), 41 flops (33 clk, 8 hclk), 70.28 um2, 33 islands, farthest logic cell 16.15 um, used 5, unused 557 gates and 40 flops

The other 31 islands are untouched.

Layers and nets
---------------

Sign-off's ``frozen`` compared the ECO layout with the routed 1.3
database: ports, pins, pin order, outline, placement, clock tree and the
base layers (the same cells in the same places, fill too) are unchanged,
and so is every shape on M6, M7, M8, M9 and V5 to V9. The shapes that
changed are on M2 to M5 and V1 to V4, in the 20 nets below. None of them
had a shape on M6 or above in 1.3.

============================== ========== ===================== ==========================
net                            1.3 layers ECO layers            why
============================== ========== ===================== ==========================
``eco_lost_keep``, ``_next``   none       M2, M3                new
``eco_lost_n``                 none       M2 to M4              new (QN of the flag)
``eco_lost_read``              none       M2 to M5              new, island 18 to 31
``eco_lost_word16``            none       M2 to M4              new
``_002381_``                   M2 to M4   M2 to M4              SI of the flag added,
                                                                ``clip_count[10]`` SI off
``_004603_``                   M2, M3     M2 to M5              now ends at the AO21
``_017192_``                   M2 to M5   M2 to M4              one load more
``_025232_``                   M2 to M4   M2 to M4              one load more
``net4485``                    M2 to M4   M2 to M5              one load more
``net4813``                    M2 to M4   M2 to M5              one load more
``net6198``                    M2 to M5   M2 to M4              SE of the flag added
``spare_i18_low``              M2, M3     M2, M3                spare inputs off the tie
``spare_i31_low``              M2 to M4   M2, M3                spare inputs off the tie
``u_ahb_regs.g_id[0..2]``      M2 to M4   M2 to M4              ID bits 0 to 2; three
``.high`` and ``.low``                                          nets keep only their tie
                                                                cell's pin
============================== ========== ===================== ==========================

Timing
------

Read by ``make eco-lost-paths`` (scripts/measure/eco_paths.tcl) from the
sign-off runs of 1.3 (its release run) and of the ECO (the working run): the worst setup and hold path through
the driver of each changed net, in the func mode.

=================== ============ ============ ============ ============
net                 setup SS     setup SS     hold FF      hold FF
                    1.3          ECO          1.3          ECO
=================== ============ ============ ============ ============
``eco_lost_next``   n/a          +773.3 ps    n/a          +44.3 ps
``eco_lost_keep``   n/a          +990.4 ps    n/a          +44.3 ps
``eco_lost_n``      n/a          +954.0 ps    n/a          +23.4 ps
``eco_lost_read``   n/a          +484.0 ps    n/a          +68.3 ps
``eco_lost_word16`` n/a          +69.9 ps     n/a          +59.4 ps
``_004603_``        +113.5 ps    +69.9 ps     +39.4 ps     +59.4 ps
``_002381_``        +204.6 ps    +203.3 ps    +13.4 ps     +13.3 ps
``_017192_``        +397.6 ps    +376.2 ps    +116.8 ps    +125.1 ps
``_025232_``        +752.2 ps    +731.2 ps    +76.9 ps     +78.3 ps
``net4485``         +752.2 ps    +731.2 ps    +90.5 ps     +95.7 ps
``net4813``         +760.1 ps    +754.1 ps    +149.1 ps    +148.4 ps
=================== ============ ============ ============ ============

The readback bit 16 loses 43.6 ps of setup to the AO21 and the wire from
island 31, and keeps +69.9 ps. The flag's own paths have over 700 ps of
setup and at least 23.4 ps of hold at FF. ``_002381_`` now ends on the
flag's SI instead of ``clip_count[10]``'s, and both flops sit on clock
leaf ``clknet_leaf_124``, so its hold stays at +13.3 ps (13.4 before). In the
shift mode the two new scan paths, into the flag's SI and from its QN to
``clip_count[10]``'s SI, have +8.95 and +9.70 ns of setup at SS and +13.3
and +23.4 ps of hold at FF. The block's figures: setup at SS +63.5 ps
(1.3: +63.7), hold at SS, TT and FF +29.1, +16.9 and +10.0 ps
(unchanged), shift setup at SS +731.2 ps (1.3: +752.2), on the count
path through ``_025232_``, which now drives the flag's OA21 too.

Scan
----

The flag is in chain 4, between ``u_sign_delay.update_signs[37]`` and
``clip_count[10]``. ``make eco-lost-check-chains`` traced it and ``make
eco-lost-check-scan`` shifted through it::

    PASS scan: 4248 flops in 8 chains
    PASS chains: 4248 flops in 8 chains, longest clk chain 0.12% over the mean

ID
--

``make eco-lost-check-id-ties`` reads ``PASS id ties: low byte 0x04 from
16 held tie cells`` on the ECO layout, against the patched package, and
``make check-id-ties`` reads 0x03 on the 1.3 layout.

Figures
-------

Figures of the working run (sign-off of the ECO configuration), with
the 1.3 release run's beside them:

============================== ============ =========== =============
figure                         1.3          1.4 target  1.4 (working)
============================== ============ =========== =============
cells added, removed, resized,  n/a         0 each      0, 0, 0, 0
moved
nets rerouted                  n/a          at most 100 20
setup slack at SS              +63.7 ps     at least 0  +63.5 ps
hold slack at SS, TT, FF       +29.1,       at least    +29.1, +16.9,
                               +16.9,       +6 ps       +10.0 ps
                               +10.0 ps
power_mw, sustained workload   49.74        at most     49.74
                                            66.0
cell_area_um2                  7,379.4      at most     7,379.4
                                            7,400
static IR drop                 1.72%        at most 3%  1.72%
shift setup at SS              +752.2 ps    n/a         +731.2 ps
clock insertion, SS / FF       320 / 206 ps n/a         320 / 206 ps
============================== ============ =========== =============

The LEF of the ECO layout equals views/ec_thp.lef (1.1's) byte for byte,
and its SS and FF models are committed in views/clip_lost.

DRC over the change
-------------------

The drc deck runs on 45 of the die's 221 windows of about 10 um in a run,
and ``--seed`` draws others. scripts/measure/eco_windows.py finds the
windows that the routed segments of the changed nets reach in the ECO's
``6_final.def``, and which runs drew each, from their window files. On the
release layout, the release run's ``make signoff`` and ``--release`` and
twelve drc runs with S = 1 to 4 and 9 to 16 (483 to 575 s each, every one
``PASS  drc  3 of 3 items passed``) drew all 14::

    column 12 row  6: seed11, seed14, seed16
    column 13 row  5: seed1, seed3, seed9, seed11, seed12, seed16
    column 13 row  6: signoff, signoff_release, seed2, seed4, seed9, seed10, seed11, seed15
    column 13 row  7: seed1, seed4, seed9, seed13, seed14, seed15
    column 13 row  8: seed9, seed13, seed14
    column 13 row  9: seed14, seed15
    column 13 row 10: seed9, seed12, seed13
    column 13 row 11: seed1, seed10, seed11, seed16
    column 14 row  6: signoff, signoff_release, seed2, seed14, seed15
    column 14 row  7: seed1, seed3, seed13, seed14, seed16
    column 14 row  8: seed10, seed14
    column 14 row  9: seed10, seed13
    column 14 row 10: seed9, seed15
    column 14 row 11: seed2, seed4, seed15
    20 nets cross 14 windows; 14 drawn by 14 runs

Three of the 20 nets (``g_id[0].high``, ``g_id[1].high`` and
``g_id[2].low``, each left with one tie pin) have no routed segment. The
script reads paths and vias, not patch rectangles, which lie beside a path
point and so in its window. The same script with only seed 9's run fails
("never drawn: column 12 row 6 ..."). With all 14 runs the deck has run on
156 of the die's 221 windows (scripts/drc_windows.py). Of the 65 never
drawn, 63 lie in rows 0 to 2 and 10 to 12, the strips by the SRAMs, as on
1.1, and two in row 4, at columns 1 and 16.

Not run or not covered
----------------------

- The keep-outs answer this routing. A new change needs its own, found
  the same way, because the router does not hold corner spacing to
  special wires.
- The drc deck has not run on 65 of the die's 221 windows of this layout,
  none of them crossed by a changed net (DRC over the change).
- Sign-off's mutant draw put no mutant in the flag logic; the three
  planted flag faults stand in for it.
