ec_thp integration notes
========================

``ec_thp`` is delivered as a hard macro of 167.067 x 125.300 um (4:3), and
the PHY places four copies, one per port. This page is for the owner of the
top level. The ports and registers are specified in the ec_thp interface,
and the floorplan and clocking in the ec_thp plan. Every figure here comes
from the closing run at commit 62e0ff3, recorded in
runs/signoff_closing.rst.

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

Static IR drop inside the block is 2.61% of the supply (18.3 mV), with
each SRAM taken at 1.5 mW and the activity of the sustained workload, and
the block's M9 straps taken as ideal sources. The drops of the two levels
add, so 0.39% of the 3% limit is left for the top's drop from its bumps to
these straps.

One copy takes 67.6 mW on the sustained workload at 800 MHz (TT), of which
47.5 mW is in the eight SRAMs and 1.2 mW is leakage. The SRAM figure rests
on a typical-only Liberty view, so the total is an estimate.

Clocks
------

``clk`` (800 MHz) enters at the southwest corner and ``hclk`` (200 MHz) on
the north edge. The two clocks are asynchronous, and the block's own
crossings are signed off. The insertion delay from the ``clk`` pin to the
registers is 333 ps at SS and 214 ps at FF at most, with a skew of 57 and
42 ps. The mean arrival at the registers, which the port budgets count
from, is 294 ps at SS and 184 ps at FF (``hclk``: 144 and 83 ps).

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
modes: the worst setup slack is +107 ps (func, SS) and the worst hold
slack +16.7 ps (SS). Registers at the ports lie within 23 ps of the mean
arrival.

Resets
------

At power-up both resets must be held low together for at least 4 hclk
cycles with both clocks running.

``rst_n`` is asynchronous. Both of its edges pass a two-flop synchroniser
on ``clk``, so ``clk`` must run for the reset to act. The outputs clear at
the third ``clk`` edge after ``rst_n`` falls (the fourth when the fall meets
an edge's setup and hold window), and the clk domain is ready again within
8 hclk cycles (40 ns) after ``rst_n`` rises. The minimum low time is 20 ns.
``hresetn`` is synchronous to ``hclk``, acts at the next ``hclk`` edge and
must be low for at least 4 hclk cycles. Each reset clears its own domain
alone, as the interface describes.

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

======= ======== ========
chain   clock    flops
======= ======== ========
0 to 6  ``clk``  576, 575, 576, 575, 576, 575, 576
7       ``hclk`` 198
======= ======== ========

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
input drivers and the output loads to the top, and take the transition
that the SDC's driver gives at the clock pins. The SRAM has a Liberty view
at the typical corner only, and the block's constraints stand it in at
both corners with derates of 0.90 and 1.10, so every arc through an SRAM is
an estimate.

The views check (``make check-views``) holds the views to each other and
to the routed block. All five views name the same 191 signal pins with the
same directions and widths, the LEF is the size of the die, and each model
in a one-instance wrapper with the func port budgets gives the same sign
of setup slack (SS) and hold slack (FF) at every port as the block's own
timing. Its clock-to-output delays lie within 5% of the block's (10 ps at
the least). Three limits of the models are known:

- Hold slack seen through the FF model is 4 to 11 ps better than the
  block's own at every port (``pcs_sym`` the most), because the model
  keeps one clock-to-output figure for each output, the latest, and its
  arcs are not derated. The block's smallest hold slack at a port is 21 ps
  (``haddr``), so the top should keep about 11 ps of hold margin at the
  block's pins.
- An output whose last wire is long is the furthest off: ``dac_sample[6]``,
  with 38 ps of wire after its port buffer, is 13 ps (4.2%) early in the FF
  model.
- Setup slack at the inputs seen through the SS model is 23 to 38 ps
  better than the block's own, for the same reason. ``rst_n`` has a setup
  arc against ``clk`` from its bound in the SDC.
