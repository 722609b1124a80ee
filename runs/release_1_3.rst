Release 1.3: base with spare cells
==================================

Release 1.3 is a new base layout of ec_thp. It has the function of
revision 1.2 with the ID 0x4543_0103, keeps the outline, pins, power grid
and floorplan of 1.1, and carries spare cells so that the next fix can be a
metal-only ECO on its routed database. The plan is the release 1.3 section
of the ec_thp plan, and the review rows are B1 to B18 of the design review.

Runs
----

============ ============================================================
run          what it was
============ ============================================================
trial        the working checkout with an earlier spare script (21 gates
             and two clk flops an island, 693 gates and 74 flops in all),
             routed, then ``signoff run --only`` of the logic, layout and
             timing checks
rehearsal    ``make signoff`` in a fresh clone of commit 3b88d8f, then
             ``signoff run --record`` of the figure checks on its layout
release      ``make signoff`` in a fresh clone of commit ec50125, then
             ``signoff run --release`` on the same layout
============ ============================================================

The trial passed structure, equiv, rtl, crossings, placement, routing,
power, slack, clocks, electrical, constrained and exceptions with the
spares in, and failed one goal: cell area 7,403.9 um2 against the target
of 7,400. Each island therefore lost four gates and a clk flop (see Spare
cells below).

The rehearsal ended in SIGNOFF FAIL with two checks failed, both expected
or since mended. ``rebuilt`` compared the layout's new timing models with
the 1.1 models still committed at 3b88d8f, and ``faults`` failed because
the SLVT fault's build stopped on a spare cell::

    error slvt_swap: the fault's build failed, which is no catch ...
    [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_i32_tie

The case now leaves held cells alone. Its timing models (the LEF came out
byte for byte equal to 1.1's) and the record rows written on its layout
were committed, and the release run started from that commit. Every other
check of the rehearsal passed, the record among them (18 of 18 within 2%).

In the release run, ``make signoff`` took 2 h 6 min on 8 threads and
ended with::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  faults       25 of 25 items passed, 476 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ec_thp: 31 passed; not applicable: frozen, antenna, levels

Its ``6_final.def`` equals the rehearsal's, byte for byte (SHA-256
``c8eec351327c6bd3bb896837430415664eba3c05f7b9e085816627d7e475ca5d``), so
the figures below hold for both. ``signoff run signoff/ec_thp.toml
--release`` with the files of the release commit, run on the rehearsal's
copy of that layout, ended in ``SIGNOFF PASS ec_thp: 31 passed``, with the
26 faults (the scan chain cut among them) caught. The same run on the
release build, started when its ``make signoff`` ended, also ended in
``SIGNOFF PASS ec_thp: 31 passed``.

Figures
-------

============================= ============ ============ =========== ============
figure                        1.1          1.2 (ECO)    1.3 target  1.3
============================= ============ ============ =========== ============
cell_area_um2                 7,237.7      7,260.1      at most     7,379.4
                                                        7,400       (spares 70.3)
power_mw, sustained workload  49.45        49.48        at most     49.74
                                                        66.0
setup slack at SS             +29.9 ps     +26.2 ps     at least 0  +63.7 ps
hold slack at SS, TT, FF      +23.3, +16.3 +22.9, +16.5 at least    +29.1, +16.9,
                              +9.9 ps      +10.0 ps     +6 ps       +10.0 ps
SLVT share                    0.32%        0.44%        at most 10% 0.53%
hold buffers                  1,171        1,171        at most     1,148
                                                        2,500
shift setup at SS             +942.4 ps    +674.7 ps    at least 0  +752.2 ps
clk insertion, SS / FF        329 / 221 ps 328 / 220 ps at most 350 320 / 206 ps
clk skew, SS / FF             51 / 47 ps   50 / 47 ps   at most 80  40 / 33 ps
static IR drop                1.72%        1.72%        at most 3%  1.72%
logic cells                   52,114       52,481       n/a         52,695
registers in the chains       4,227        4,247        n/a         4,247
============================= ============ ============ =========== ============

Setup at SS rose from +26.2 to +63.7 ps because the routed ECO's Vt
recovery now stops at 60 ps (the plan's setup room for metal-only fixes).
Read at SS from the rehearsal's sign-off files in the func mode, no
endpoint is under 60 ps and 270 are under 90 ps, where 1.1 had 388 and
989. In the routed ECO,
9,132 of 9,439 SLVT cells went back to LVT, where the trial, at the old
floor of 30 ps, turned 9,332 of 9,433. Power rose by 0.26 mW over 1.2, and
leakage is 1.07 mW of it. The hold figure
at FF is the routed ECO's 10 ps target.

Spare cells
-----------

``flow/spares.tcl`` placed 33 islands on a 7 x 5 grid, 23.28 x 24.25 um
apart. The two points in the gaps between SRAM copies got none, and no
island had to be added for cover::

    [INFO FLW-0256] spare grid 7 x 5 at 23.28 x 24.25 um: 33 islands, 2 points in keep-outs, 0 islands added for cover
    [INFO FLW-0257] spares: 561 gates (53.89 um2), 41 flops (14.94 um2), 33 ties (1.44 um2)

``make check-spares`` on the final layout, compared with the database
written right after insertion:

::

    PASS spares: 561 gates (1.06% of 53083 logic cells), 41 flops (33 clk, 8 hclk), 70.28 um2, 33 islands, farthest logic cell 16.15 um

================================ ================================================
figure                           value
================================ ================================================
gates                            561 (17 an island): INVx2 66, NAND2x1 33,
                                 NOR2x1 33, AND2x2 99, AO21x1 132, AO22x1 33,
                                 OA21x2 33, AOI22x1 33, XOR2x2 33, BUFx2 33,
                                 BUFx4f 33
flops                            33 on clk (one an island), 8 on hclk (two in
                                 each of the four islands by the register
                                 file, at most 18.5 um from one of its flops)
tie cells                        33 TIELOx1, one an island
area                             53.89 um2 gates, 14.94 um2 flops, 1.44 um2
                                 ties, 70.28 um2 in all
farthest logic cell              16.15 um from a spare cell
spares moved or resized          none since insertion
================================ ================================================

The spare flops stand outside the chains with D, SE and SI on their
island's tie net. In the trial, with spare flops in the chains and held,
the tree stage's hold repair stopped with RSZ-3009 on a chain link into a
held spare flop, which decided it (the plan's Spare flops and scan).

ID tie cells
------------

``make check-id-ties``::

    id ties: bit 0 from the tie-high cell, 2 loads
    id ties: bit 2 from the tie-low cell, 2 loads
    PASS id ties: low byte 0x03 from 16 held tie cells

Each pair stands side by side in the northeast corner by its two loads. In
the trial, before the pairs were placed together, the eight open cells
went to the southwest corner, over 200 um from their partners (review row
B5).

A metal-only change of the byte was tried on a copy of the rehearsal
layout with scripts/eco_id_byte.tcl (0x03 to 0x04, so bits 0, 1 and 2
move). It moved two loads a bit, routed the six nets again in 26 minutes on
4 threads, and the router ended with 0 violations. ``check-id-ties`` on the
result then fails as it must, since the RTL still says 0x03::

    [INFO FLW-0403] ID low byte now 0x04, 6 nets routed again
    FAIL id ties: bit 0 reads 0, the RTL gives 1

No sign-off ran on that copy.

Scan chains
-----------

``make check-chains``::

    chains: clk chains mean 578.1, longest 579, 0.15% over the mean
    PASS chains: 4247 flops in 8 chains, longest clk chain 0.15% over the mean

========= ============================================ ========================
release   clk chains 0 to 6                            chain 7 (hclk)
========= ============================================ ========================
1.1       576, 575, 576, 575, 576, 575, 576            198
1.2       576, 575, 577, 576, 592, 575, 576            200
1.3       578, 578, 578, 579, 578, 578, 578            200
========= ============================================ ========================

``make check-scan`` shifted all eight chains (``PASS scan: 4247 flops in 8
chains``), with the 41 spare flops counted outside them.

Shift-mode setup at SS
----------------------

1.2's drop from +942.4 to +674.7 ps had nothing to do with scan. In shift
mode both clocks run at 10 ns, and the only setup bounds that stay tight
are the 1,250 ps max-delays of the configuration and readback crossings,
which the SDC sets with ``-ignore_clock_latency`` in every mode. The
shift-mode figure is therefore the slowest held-word path into clk. In 1.1
that was ``hold[64]`` to ``cfg[64]`` (0.288 ns of arrival, two gates and a
buffer). 1.2 added ``u_cfg_cdc.hold_clip_clear``, which the
``u_cfg_cdc.hold*`` bound covers, and the clear runs on through the clip
counter's next-state logic into every ``clip_count`` D pin. With the ECO's
gates, bit 14 arrived at 0.541 ns, and its last gate (AOI211x1) stood
30 um from its flop because it also took a reset net of the 1.1 block.

On the 1.3 layout the cause is the same and the path is shorter, since
synthesis and placement now treat the counter as any other logic. From
scripts/measure/shift_setup.tcl on the rehearsal's sign-off files:

::

    Startpoint: u_cfg_cdc.hold_clip_clear$_DFFE_PP_ (clocked by hclk)
    Endpoint: u_cancel.clip_count[5]$_SDFF_PN0_ (clocked by clk)
    Path Group: path delay
       0.0799 ^ u_cfg_cdc.hold_clip_clear$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       0.1087 v _078467_/Y (NOR2x1_ASAP7_75t_R)
       0.1537 v place4497/Y (BUFx2_ASAP7_75t_L)
       0.2452 v _078475_/Y (OR3x1_ASAP7_75t_R)
       0.3045 v _078476_/Y (OR4x1_ASAP7_75t_L)
       0.3883 ^ _078483_/Y (NOR2x1_ASAP7_75t_R)
       0.4420 ^ _078510_/Y (AO21x1_ASAP7_75t_R)
       0.4734 ^ _078511_/Y (AND2x2_ASAP7_75t_R)
       1.2257   data required time
       0.7522   slack (MET)

The scan shift paths themselves keep several ns of slack. Holding
``scan_en`` at 1 does not remove the D-pin setup checks of the scan flops,
which is why a functional path of the crossing appears in shift mode at
all.

Review rows
-----------

Rows B4 to B18 are closed as doc/design_review.rst gives, with the checks
of the release run. B7 (setup room for metal-only fixes) and B12 (a used
spare fails the project's checks) stay partly open.

What failed or went unchecked
-----------------------------

- The rehearsal's sign-off failed ``rebuilt`` (old models committed) and
  ``faults`` (the SLVT case on held cells), both above.
- No metal-only ECO using a spare gate or flop was run. The setup cost of a
  spare gate (22 to 91 ps at SS) comes from the trial with placement
  parasitics.
- Release 1.2 was not built again from a fresh clone of ed81f11 beside
  the 1.3 lock. The machine was taken by the 1.3 rehearsal and release
  runs.
- The ID change was routed on a copy but not signed off.
- The SRAM timing and power remain estimates from a typical-only view.
