ec_thp integration notes
========================

``ec_thp`` is delivered as a hard macro of 166.40 x 125.80 um, and the PHY places
four copies, one per port. This page is for the owner of the top level. It
lists the views, how the block is placed, powered and clocked, and what the
timing views rest on. The ports and registers are specified in the interface
description, and the floorplan and clocking in the plan.

Views
-----

``make views`` writes every view into ``build/flow/views`` from the routed
database, and ``make signoff`` builds them on the way to the sign-off run.
Each timing model is written in a session that loads only its own corner,
so the fast model never takes slow-corner delays.

==================== ==========================================================
file                 content
==================== ==========================================================
ec_thp.gds           layout, with the SRAMs as empty cells, because the kit
                     has no layout for ``fakeregfile_64x64``
ec_thp.lef           abstract, signal pins on M4 and M5, supply pins on M8
                     and M9
ec_thp_ss.lib        timing model at SS (0.63 V, 100 C), func constraints
ec_thp_ff.lib        timing model at FF (0.77 V, 0 C), func constraints
ec_thp.v             scan-inserted netlist, without fill and tap cells
ec_thp.spef          parasitics of the routed block
ec_thp_func.sdc      func constraints, written flat
ec_thp_shift.sdc     shift constraints, written flat
==================== ==========================================================

The timing models contain the clock tree, so each arc counts from the
``clk`` or ``hclk`` pin of the block. They are written without the input
driving cell of the block's own SDC, so the top's driver is counted once.
The SRAM has a Liberty view at the typical corner only, and the block's
constraints stand it in at both corners with derates of 0.90 and 1.10, so
every arc through an SRAM is an estimate.

Sign-off does not judge the views. They were only read by eye: from
``clk`` to ``dac_valid`` at the smallest load the models give 469 ps at SS
and 267 ps at FF.

Placement
---------

The pins lie on all four edges (west: PCS in and DAC out; east: ADC in, FFE
out, errors in; north: AHB-Lite; south, west end: ``clk``, reset and test).
The block is meant to be placed unrotated (R0) or mirrored about its
vertical axis (MY), which swaps the west and east edges. A copy that is
rotated by 90 degrees puts the M4 side pins on horizontal edges, where the
top routes them against the preferred direction.

Signals use M1 to M7 only, and M8 and M9 carry only the supply straps.
The abstract obstructs M1 to M9 over the whole outline, so the top routes
no signal across the block.

Power
-----

The block has one supply, ``VDD`` at 0.7 V, and ``VSS``. Its pins are the
straps of its own grid: 1.6 um wide on M8 and M9, in VDD and VSS pairs at a
pitch of 21.6 um. The top joins them with its own vias and adds no grid of
its own over the block. Static IR drop inside the block was 2.56% of the
supply with each SRAM at 1.5 mW and the sustained workload's activity; the
top's drop to the straps comes on top of it.

Clocks and resets
-----------------

``clk`` (800 MHz) enters at the southwest corner and ``hclk`` (200 MHz) on
the north edge. The clocks are asynchronous, and the block's own crossings
are signed off. Insertion delay from ``clk`` to the registers was
318 ps at SS and 201 ps at FF, which the timing models carry. The
port budgets of the func SDC count from the mean clock arrival at the
registers, so the top must deliver each input within its budget after that
arrival:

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

``rst_n`` may be asserted at any time, and the block releases its clk
domain on the second ``clk`` edge after ``rst_n`` rises. ``hresetn`` must be
synchronous to ``hclk``.

Test
----

In function, ``scan_en`` and ``test_mode`` are tied low. For scan shift both
are held high and both clocks run at 100 MHz. ``test_mode`` then passes
``rst_n`` straight to the clk domain, so ``rst_n`` must be held high while a
pattern shifts. There are eight chains, ``scan_in[k]`` to ``scan_out[k]``:
chains 0 to 6 shift on ``clk`` and chain 7 on ``hclk``. The chains are
stitched by placement and their order is in the netlist. The scan flop has
only an inverting output, so a chain inverts the data of every flop behind
it. There is no capture mode, so at-speed capture is not signed off.

The figures on this page are from the run recorded in
runs/signoff_eco.rst.
