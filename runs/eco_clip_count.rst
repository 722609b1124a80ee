Release 1.2: clip counter ECO
=============================

Release 1.2 puts the receive clip counter of revision 1.2 (CLIP_COUNT,
CTRL.CLIP_CLEAR and the new ID) into the routed release 1.1 block as a
functional ECO. The outline, pins, placement of every 1.1 cell and the
clock tree stay as they were, and the RTL, constraints and flow of 1.1 are
unchanged. The change is the set of patches in eco/clip_count, and its
plan is the clip counter section of the ec_thp plan.

Runs
----

Three runs built the ECO, all from the same committed scripts, each on a
1.1 block rebuilt from committed files:

============ ============================================================
run          what it was
============ ============================================================
trial        the first scripts by hand on the 1.1 release build: AND-OR
             selectors of one gate and no buffering of shared nets
rehearsal    ``make eco-flow`` on the 1.1 block rebuilt in the working
             checkout, then the checks, the views and
             ``signoff run signoff/ec_thp_clip.toml --record``
release      one ``make signoff`` in a fresh clone of commit ed81f11
============ ============================================================

In the release run, ``make signoff`` took 2 h 45 min on 8 threads (1.1
from RTL to its sign-off, and the ECO from its patched synthesis to its
sign-off) and ended with:

::

    SIGNOFF PASS ec_thp_clip: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS ec_thp: 31 passed; not applicable: frozen, antenna, levels

``signoff run signoff/ec_thp_clip.toml --release``, started on the same
layout once its views were checked, ended in
``SIGNOFF PASS ec_thp_clip: 32 passed``. The ``record`` check of both runs
compared the figures with the rows that ``--record`` wrote on the
rehearsal layout (18 of 18 within 2%). ``signoff run
signoff/ec_thp_clip.toml --record`` on the release layout afterwards
(SIGNOFF PASS, 31 checks) wrote a runs/signoff.csv identical to the
committed one.

The 1.1 block rebuilds exactly. ``6_final.def`` of the 1.1 release build,
of the rehearsal's rebuild and of the release run's rebuild have the same
SHA-256, ``dc832696f68d252bff1f7544c35126cfab4de828f0f5f85fb9810f11874a17c1``.
So does the ECO: the release run's ECO ``6_final.def`` equals the
rehearsal's (``b6e55544c173fbc08a5963d37e3f40f1aa54044dd47741b8982b33ca63d96582``),
and the figures below hold for both.

.. image:: eco_clip_layout.png

The ECO layout of the release run, drawn by scripts/layout_picture.py with
the cells that the ECO added in red: flops orange, logic blue, buffers
green, SRAMs grey.

The patch
---------

scripts/eco_patch.py compares the routed 1.1 netlist with the patched
synthesis (57,489 cells against 57,148) and writes the odb patch. Its
report on the rehearsal (eco_patch.txt among the ECO's reports):

::

    endpoints changed: 20
    endpoints new: 40
    endpoints proved unchanged (ABC cec): 9698
    cells added: 216 (20 flop, 196 logic)
    nets reused: 101 by structure, 1 by function
    cells removed: 32
    endpoints of the patched netlist proved equal in the patched layout (ABC cec): 9758
    inputs u_cfg_cdc.rb_data_hclk\[1\]/D: selector of 5 gates in place of a copy of 26

The changed endpoints are the readback word bits 0 to 15, ``hrdata[1]``
(the ID), ``read_state[0]``, ``read_state[1]`` and ``hreadyout`` (0x194
joins the readback range). Random simulation found 19 of them, and ABC's
proof found ``read_state[0]``, whose change shows only on a read of 0x194.
In the first attempt three endpoints took a net whose simulated function
matched but was not equal. The proof of the patched layout caught them, and
the second attempt built them without such matches. ABC restructured the
readback select in the patched synthesis, so a copy of each bit would have
cost 5 to 27 gates. Each bit instead takes a selector in front of its old
net. Six layout nets that would have fed four to 15 new gates feed one new
buffer each.

The 20 new flops are scan flops on the leaf of their nearest flop of the
same clock, each put into that flop's chain just ahead of it:

========= ======= ========== ==========================================
chain     clock   flops      added
========= ======= ========== ==========================================
2         clk     576 to 577 one count bit
3         clk     575 to 576 one count bit
4         clk     576 to 592 14 count bits and both ``clipped_held``
7         hclk    198 to 200 ``clip_clear_hclk``, ``hold_clip_clear``
========= ======= ========== ==========================================

The scan shift check walks all eight chains at these lengths (4,247 flops).
The chains of odd growth (2 and 3) change their inversion, which the
netlist carries.

Layout
------

The edit phase of scripts/eco_functional.tcl on the rehearsal:

::

    [INFO FLW-0301] ECO patch: 216 cells added, 32 removed
    [INFO FLW-0302] ECO placement: 216 cells legalised, 1750 fill cells taken out, at most 9.51 um from the target
    eco pre-route repair before: setup 2.5 ps, hold 10.0 ps, 0 slew misses
    [INFO FLW-0312] ECO pre-route repair: 31 cells on failing setup paths to SLVT
    [INFO FLW-0303] ECO routing: 355 nets changed, 139 of them lose their wires
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DPL-0001] Placed 1692 filler instances.

and the routed repair after extraction:

::

    eco routed repair before: setup -0.3 ps, hold 10.0 ps, 0 slew misses
    [INFO FLW-0312] ECO routed repair: 4 cells on failing setup paths to SLVT
    eco routed repair repaired: setup 22.0 ps, hold 10.0 ps, 0 slew misses
    eco: nothing to repair where the patch touched the block

No hold buffer was needed. The flow's slack reads the test pins as free,
which sign-off holds by case analysis, so its setup figure is lower than
sign-off's. The new cells went beside what they drive, in the north-east
quarter of the die around the configuration crossing and the register
file (x 75 to 163 um, y 59 to 122 um). The count flops lie at x 99 to
127 um and y 81 to 106 um.

``frozen`` compares the ECO layout with the rebuilt 1.1 database:

=============== ====== ===================================================
figure          value  what
=============== ====== ===================================================
cells_added     216    20 flops, 196 gates and buffers (goal: at most 400)
cells_removed   32     the replaced readback and read-state logic
cells_resized   32     start cells turned to SLVT by the setup repair
cells_moved     0
nets_rerouted   570    goal: at most 1,000
=============== ====== ===================================================

Fill and decap cells are not start cells for the check. 1,750 were taken
out around the new cells and 1,692 put back as ``ECO_FILL_*``.

Before and after
----------------

Sign-off figures of the 1.1 release run and of the ECO layout, in the func
mode at each corner unless the row says otherwise:

============================== =============== ===============
figure                         1.1             1.2
============================== =============== ===============
setup slack SS / TT / FF       +29.9 / +262.2  +26.2 / +261.7
                               / +331.7 ps     / +333.1 ps
setup slack in shift, SS       +942 ps         +675 ps
hold slack SS / TT / FF        +23.3 / +16.3   +22.9 / +16.5
                               / +9.9 ps       / +10.0 ps
clk insertion SS / FF          295 / 185 ps    295 / 185 ps
clock skew                     45.6 ps         45.5 ps
clock-pin slew                 24.1 ps         28.4 ps
port skew                      28.4 ps         28.0 ps
power, sustained workload      49.452 mW       49.484 mW
cell area                      7,237.7 um2     7,260.1 um2
placed cells                   56,383          56,567
registers (scan flops)         4,227           4,247
hold buffers                   1,171           1,171
SLVT share                     0.32%           0.44%
IR drop                        1.72%           1.72%
wire length                    273,291 um      276,255 um
DRC (kit deck)                 0               0
LVS                            pass            pass
============================== =============== ===============

The project's own checks on the ECO layout (``make eco-check-final`` and
``make eco-check-views``) all pass: clock insertion 328.4 / 220.3 ps at SS
and FF with skew 50.3 / 47.0 ps, signal layers M2 to M7, SLVT 0.44%, 1,171
hold buffers, all eight chains shifted, the four-state reset simulation and
the four unit benches on the patched sources, the patched layout netlist
proved equal to the patched synthesis at 9,758 endpoints, and the views
(the LEF equal to 1.1's, both models within their bounds arc by arc).

Left open
---------

- Review row C3: no bench case puts ``hresetn`` inside the wait states of
  a CLIP_COUNT read. Only the ``extremes`` run makes samples clip, and the
  other gaps of the bench are listed under Revision 1.2 in the
  verification notes.

- The shift-mode setup slack at SS fell from +942 to +675 ps. It is far
  from binding, and no reason was looked for.
- Sign-off's drc check draws its windows at random. The windows that hold
  the new cells were not drawn on purpose.
- The selector of each readback bit stands at the mean of what it connects
  to, not beside its flop. The routed repair recovers the select paths with
  SLVT cells (review row C7).
