ec_thp integration notes
========================

``ec_thp`` is delivered as a hard macro of 167.067 x 125.300 um (4:3), and
the PHY places four copies, one per port. This page is for the owner of the
top level. The ports and registers are specified in the ec_thp interface,
and the floorplan and clocking in the ec_thp plan. The body of this page
gives the figures of release 1.1, from the release run of commit e7b2e73
(runs/release_1_1.rst). Releases 1.2 and 1.3 keep its outline, pins, power
grid and LEF, and their own figures are in the sections at the end. Release
1.0 (commit 62e0ff3, runs/signoff_closing.rst) has the same outline, pins
and power grid too; its timing models and power differ.

Outline and placement
---------------------

The die is 167.067 x 125.300 um and the core lies about 2 um inside it.
Place the block unrotated (R0) or mirrored about its vertical axis (MY),
which swaps the west and east edges and moves ``clk`` to the southeast
corner. MX and R180 also keep every pin on a layer of its edge's routing
direction, but put ``clk`` at a north corner, away from the port PLL's
output buffer. A copy rotated by 90 degrees puts the M4 side pins on
horizontal edges, where the top would route them against the preferred
direction.

======================= ========================================================
edge                    pins
======================= ========================================================
west (M4)               ``pcs_sym``, ``pcs_valid``, ``dac_sample``, ``dac_valid``
east (M4)               ``adc_*``, ``ffe_*``, ``err_*``
north (M5)              AHB-Lite, ``hclk``, ``hresetn``
south, west end (M5)    ``clk`` (first, 3.0 um from the corner), ``rst_n``,
                        ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
======================= ========================================================

The exact pin boxes are in the LEF (views/ec_thp.lef). Each signal pin is
0.2 um deep at the die edge. Signals use M2 to M7, and M8 and M9 carry only
the supply straps. The abstract obstructs M1 to M9 over the whole outline,
so the top routes no signal across the block.

Power
-----

The block has one supply, ``VDD`` at 0.7 V, and ``VSS``. Its pins are the
straps of its own grid: eight VDD and eight VSS straps on M9, 1.6 um wide,
upright at a pitch of 21.6 um, over M8 straps of the same width and pitch
running across. The top joins them from its own M9 grid at the same pitch,
or with its own vias onto the M9 pin shapes, and runs no grid of its own
over the block.

Static IR drop inside the block is 1.72% of the supply (12.1 mV), with
each SRAM taken at 1.5 mW and the activity of the sustained workload, and
the block's M9 straps taken as ideal sources. The drops of the two levels
add, so 1.28% of the 3% limit is left for the top's drop from its bumps to
these straps (1.0: 2.61%, leaving 0.39%).

One copy takes 49.5 mW on the sustained workload at 800 MHz (TT), of which
30.7 mW is in the eight SRAMs (18.7 mW from their Liberty view and the
1.5 mW a copy that sign-off adds), 3.7 mW in the clock network, 4.8 mW in
the registers, 10.2 mW in the other logic and 1.1 mW leakage in all. Each
SRAM port's clock pin is gated by that port's enable, so an SRAM takes
clock edges only in the cycles that read or write it. Release 1.0 took
67.6 mW, 47.5 of it in the SRAMs. The SRAM figure rests on a typical-only
Liberty view, so the total is an estimate.

Clocks
------

``clk`` (800 MHz) enters at the southwest corner and ``hclk`` (200 MHz) on
the north edge. The two clocks are asynchronous, and the block's own
crossings are signed off. The insertion delay from the ``clk`` pin to the
registers and SRAM clock pins is 329 ps at SS, 260 ps at TT and 221 ps at
FF at most, with a skew of 51, 47 and 47 ps (1.0: 333 and 214 ps, 57 and
42 ps at SS and FF). The mean arrival at the registers, which the port
budgets count from, is 295 ps at SS and 185 ps at FF (``hclk``: 142 and
82 ps).

The timing models contain this insertion delay, so their arcs count from
the block's clock pins. The top balances its tree to the ``clk`` pins of
the four copies and to the PCS and FFE registers that face them, taking
each copy as a sink with that internal latency. The copies are equal, so
their ``clk`` pins must be reached within the top's own skew budget of one
another.

Port budgets
------------

The func SDC gives each port this share of the period, counted from the
mean clock arrival at the registers. The top must deliver each input
within its budget after that arrival and take each output no sooner.

=============== ============== ==============
ports           input (ps)     output (ps)
=============== ============== ==============
``pcs_*``       680
``dac_*``                      560
``adc_*``       500
``err_*``       625
``ffe_*``                      625
AHB-Lite        2,000          2,000
=============== ============== ==============

All setup and hold checks of the block pass at SS, TT and FF in both
modes: the worst setup slack is +29.9 ps (func, SS) and the worst hold
slack +9.9 ps (FF). Registers at the ports lie within 28 ps of the mean
arrival. Inside the budgets, the ports keep at least this much at SS
(setup) and FF (hold):

=============== ========== =========
ports           setup (ps) hold (ps)
=============== ========== =========
``pcs_*``       129        48
``adc_*``       404        31
``err_*``       235        31
``dac_*``       333        78
``ffe_*``       437        43
AHB-Lite        2,249      11
``scan_in``     259        9.9
=============== ========== =========

``pcs_*`` setup is 124 ps less than in 1.0, because each port's buffer now
stands beside its pin and the wire to the first registers lies inside the
block.

Resets
------

At power-up both resets must be held low together for at least 4 hclk
cycles with both clocks running.

``rst_n`` is asynchronous. Both of its edges pass a two-flop synchroniser on
``clk``, so ``clk`` must run for the reset to act. The outputs clear at the
third ``clk`` edge after ``rst_n`` falls (one edge earlier or later when the
fall meets an edge's setup and hold window), and the clk domain is ready
again within 8 hclk cycles (40 ns) after ``rst_n`` rises. The minimum low
time is 20 ns. ``hresetn`` is synchronous to ``hclk``, acts at the next
``hclk`` edge and must be low for at least 4 hclk cycles. Each reset clears
its own domain alone, as the interface describes.

Test
----

In functional use ``scan_en`` and ``test_mode`` are tied low. For scan
shift both are held high and both clocks run at 100 MHz. ``test_mode`` then
passes ``rst_n`` straight to the clk domain, so ``rst_n`` must be held high
while a pattern shifts. There is no capture mode, so at-speed capture is
not signed off.

Every flop is a scan flop, in eight chains from ``scan_in[k]`` to
``scan_out[k]``. The chains are stitched by placement, and their order is
in the netlist. The scan flop has only an inverting output, so a chain
inverts the data of every flop behind it. ``scan_out`` follows the last flop
of its chain in functional use too.

======= ======== =================================== =================================== ===================================
chain   clock    flops in 1.1                        flops in 1.2                        flops in 1.3
======= ======== =================================== =================================== ===================================
0 to 6  ``clk``  576, 575, 576, 575, 576, 575, 576   576, 575, 577, 576, 592, 575, 576   578, 578, 578, 579, 578, 578, 578
7       ``hclk`` 198                                 200                                 200
======= ======== =================================== =================================== ===================================

Release 1.2 added its 20 flops to four chains. Chains 2 and 3 then grew by
one flop each and changed their inversion, and chain 4, at 592 flops, set
the shift length. Release 1.3 stitches the chains again, and chain 3, at
579 flops, sets the shift length. Its spare flops are on no chain.

Modes and constraints
---------------------

There are two modes, ``func`` and ``shift``, both in constraints/ec_thp.sdc,
which branches on the mode. ``make views`` writes each mode's constraints
flat (ec_thp_func.sdc and ec_thp_shift.sdc). In ``func`` the test pins are
held low by case analysis. In ``shift`` both clocks have a 10 ns period,
the test pins are held high, and every port has half the period each way.
The only exceptions are the bounds on ``rst_n`` and on the configuration
and readback crossings, each with its reason in the file.

Views
-----

``make views`` writes every view into ``build/flow/views`` from the routed
database, and ``make signoff`` builds them and checks them. The LEF and the
two timing models are also committed in views/, and every sign-off run
compares them with the ones it has just built.

==================== ========= ==================================================
file                 committed content
==================== ========= ==================================================
ec_thp.lef           yes       abstract, signal pins on M4 and M5, supply pins
                               on M8 and M9
ec_thp_ss.lib        yes       timing model at SS (0.63 V, 100 C), func
                               constraints
ec_thp_ff.lib        yes       timing model at FF (0.77 V, 0 C), func
                               constraints
ec_thp.gds           no        layout, with the SRAMs as empty cells, because
                               the kit has no layout for ``fakeregfile_64x64``
ec_thp.v             no        scan-inserted netlist, without fill and tap cells
ec_thp.spef          no        parasitics of the routed block
ec_thp_func.sdc      no        func constraints, written flat
ec_thp_shift.sdc     no        shift constraints, written flat
==================== ========= ==================================================

Each timing model is written in a session that loads only its own corner,
so the fast model never takes slow-corner delays. The models leave the
input drivers and the output loads to the top, and take the transitions
that the SDC's driver gives at every input. The SRAM has a Liberty view
at the typical corner only, and the block's constraints stand it in at
both corners with derates of 0.90 and 1.10, so every arc through an SRAM is
an estimate.

The models carry the block's derates. Every setup and hold arc is timed
with the SDC's derates (5% OCV, and the SRAM derates above) and written as
it is. The clock-to-output arcs are written divided by the SDC's global
derate, so **the top must derate each ec_thp instance by the same global
derate as its own cells** (``set_timing_derate -early 0.95`` and
``-late 1.05``, as the block's SDC has them); the product is then the
block's own figure. A top that leaves the model instances underated reads
clock-to-output about 5% early at SS and late at FF. The SS model keeps
the latest clock-to-output of each output, and the FF model the earliest,
since the top reads that one for hold.

The views check (``make check-views``) holds the views to each other and
to the routed block. All five views name the same 191 signal pins with the
same directions and widths, and the LEF is the size of the die. Each model
is then timed in a one-instance wrapper with the func port budgets, and
every arc (input setup at SS, input hold at FF, clock-to-output at both)
is compared with the block's own timing of the same arc. The tolerance,
set before any figure was seen, is at most 5 ps optimistic and at most
20 ps pessimistic. On release 1.1:

=========================== ====== ===== ==================================
arcs                        corner count model optimistic by (ps)
=========================== ====== ===== ==================================
input setup                 SS     208   -0.1 (``rst_n`` fall) to 2.8
                                         (``hwdata[9]`` rise)
clock-to-output             SS     162   -0.9 to -0.2
input hold                  FF     206   -0.7 to 0.3
clock-to-output             FF     162   1.1 to 1.5
=========================== ====== ===== ==================================

A negative figure is pessimistic. The 1.0 models were 19.6 to 37.4 ps
optimistic in input setup and 3.7 to 12.3 ps in hold, because the
derates were left out and the clock latency was taken off the ``rst_n``
bound; those limits are gone. ``rst_n`` has a setup arc against ``clk``
from its bound in the SDC. Flat timing at the top reads hold inside a
block a few ps worse than the block alone (the kit's closing notes give 4
to 6 ps); the block's hold repair keeps 10 ps at FF, and the smallest hold
slack at a port is 9.9 ps (``scan_in``) and 11.0 ps (``haddr``).

Release 1.2
-----------

Release 1.2 is the 1.1 layout with the receive clip counter added as a
functional ECO. The outline, the pins and their order, the power grid, the
clock tree and the place of every 1.1 cell are unchanged, so a top that
places 1.1 takes 1.2 in the same slot with the same LEF.

The register change, in full under Revision 1.2 of the ec_thp interface:

========== ============ ===================================================
address    register     change
========== ============ ===================================================
0x000      ID           reads 0x4543_0102 (1.1: 0x4543_0100)
0x004      CTRL         [10] CLIP_CLEAR, write 1, reads 0, carried by the
                        next configuration transfer as TAP_CLEAR is
0x194      CLIP_COUNT   new, read-only: clipped samples on ``ffe_*`` since
                        the last clear, in [15:0], stopping at 65,535, read
                        through the tap readback handshake
========== ============ ===================================================

The driver must read CLIP_COUNT as a TAPk read, with its wait states. It
keeps counting through ``hresetn`` and is cleared by ``rst_n``.

At commit ed81f11, ``make eco-views`` writes the views of the ECO layout
into ``build/eco_clip/views``, and ``make eco-check-views`` checks them as
it checks 1.1's. The LEF is byte for byte 1.1's (views/ec_thp.lef), and the
1.2 timing models are committed there in views/clip_count. The views check
on the 1.2 models, from the rehearsal ECO layout:

=========================== ====== ===== ==================================
arcs                        corner count model optimistic by (ps)
=========================== ====== ===== ==================================
input setup                 SS     208   -0.1 (``rst_n`` fall) to 2.8
                                         (``hwdata[9]`` rise)
clock-to-output             SS     162   -0.9 to -0.2
input hold                  FF     206   -0.7 to 0.3
clock-to-output             FF     162   1.1 to 1.5
=========================== ====== ===== ==================================

The ranges are 1.1's to the tenth of a ps, and the port skew is 28.0 ps
(1.1: 28.4 ps). Power on the sustained workload is 49.48 mW
(1.1: 49.45 mW), IR drop 1.72%, and the smallest hold slack at FF is
10.0 ps.

Release 1.3
-----------

Release 1.3 is a new layout with the function of revision 1.2 and the ID
0x4543_0103. Its outline, pins and their order, power grid and LEF are
1.1's (views/ec_thp.lef is unchanged, byte for byte), so a top that places
1.1 or 1.2 takes 1.3 in the same slot. The timing models in views/ are
1.3's. The register map is that of revision 1.2, and only the ID differs:

========== ============ ===================================================
address    register     change
========== ============ ===================================================
0x000      ID           reads 0x4543_0103 (1.2: 0x4543_0102), the low byte
                        being the revision
========== ============ ===================================================

The low byte comes from a tie-high and a tie-low cell a bit, so a later
release may change it in metal alone. The top sees nothing of that, nor of
the spare cells: 33 islands of unused gates and flops inside the block,
with their inputs tied and their outputs open. The spare flops sit on the
block's clock trees, so they add a little clock load (41 flops of 4,288),
and none is on a scan chain.

Figures of the release run that the top uses:

=============================== ============================================
figure                          1.3 (1.1)
=============================== ============================================
power, sustained workload, TT   49.7 mW (49.5 mW), 30.7 mW of it in the
                                SRAMs, 3.8 mW in the clock network
static IR drop in the block     1.72% (1.72%), so 1.28% of the 3% is left
                                for the top
clk insertion delay             320 ps at SS, 206 ps at FF (329, 221 ps)
clk skew                        40 ps at SS, 33 ps at FF (51, 47 ps)
port skew                       16.6 ps (28.4 ps)
setup slack at SS               +63.7 ps (+29.9 ps)
hold slack at FF                +10.0 ps (+9.9 ps)
=============================== ============================================

The views check on the 1.3 models:

=========================== ====== ===== ==================================
arcs                        corner count model optimistic by (ps)
=========================== ====== ===== ==================================
input setup                 SS     208   -0.1 (``rst_n`` fall) to 2.8
                                         (``hwdata[22]`` rise)
clock-to-output             SS     162   -0.9 to -0.2
input hold                  FF     206   -0.7 to 0.3
clock-to-output             FF     162   1.1 to 1.6
=========================== ====== ===== ==================================


Release 1.4
-----------

Release 1.4 is the routed 1.3 block with revision 1.4 of the interface,
changed in metal alone. The outline, pins, placement, clock tree and LEF
are 1.3's (views/ec_thp.lef is unchanged, byte for byte), and so are every
cell and every shape on M6 to M9 and V5 to V9. The masks of M1 to M5 and
V1 to V4 change, so a top that holds the 1.3 GDS must take the 1.4 GDS.
The timing models of 1.4 are in views/clip_lost.

========== ============ ===================================================
address    register     change
========== ============ ===================================================
0x000      ID           reads 0x4543_0104 (1.3: 0x4543_0103)
0x194      CLIP_COUNT   bit 16 is CLIP_LOST, set when a clipped sample went
                        uncounted because the count had stopped, and
                        cleared with the count by CLIP_CLEAR and ``rst_n``;
                        bits 31 to 17 still read 0
========== ============ ===================================================

Software that reads CLIP_COUNT as a 16-bit count must now mask bit 16.
The flag is a spare flop linked into scan chain 4, which grows to 579
flops and changes its inversion:

======= ======== ===================================
chain   clock    flops in 1.4
======= ======== ===================================
0 to 6  ``clk``  578, 578, 578, 579, 579, 578, 578
7       ``hclk`` 200
======= ======== ===================================

Figures of the ECO layout that the top uses, from the release run of
commit f8f5a7f, which are those of 1.3 but for the setup slack:

=============================== ============================================
figure                          1.4 (1.3)
=============================== ============================================
power, sustained workload, TT   49.7 mW (49.7 mW)
static IR drop in the block     1.72% (1.72%)
clk insertion delay             320 ps at SS, 206 ps at FF (the same)
port skew                       16.6 ps (16.6 ps)
setup slack at SS               +63.5 ps (+63.7 ps)
hold slack at FF                +10.0 ps (+10.0 ps)
=============================== ============================================
