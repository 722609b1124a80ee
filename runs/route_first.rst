First routed layout and sign-off run
====================================

The design was taken from global placement through scan stitching, the
clock tree, global and detailed routing, fill and GDS with the flow of
commit 7fcb330 (8 threads), and the whole ``signoff run`` was made on the
result, in ``func`` and ``shift`` at SS, TT and FF. This is the first run
to reach a GDS.

Clock tree
----------

The first tree put the three clock gates near the root and their enable
flops at the far leaves. The gating check from ``u_precoder.advance`` to
the echo pipeline's gate then lost about 300 ps (setup -135 ps after the
tree), and slow-corner insertion reached 505 ps::

     456.43 source latency u_precoder.advance$_SDFF_PN0_/CLK ^
    -139.68 target latency u_pipe_gate.u_icg/CLK ^
     345.85 setup skew

The gates were sized up to ICGx5 and moved to the centre of the registers
they feed before the tree is built. Setup after the tree went to -13 ps
and the insertion delay to 437 ps, which the routed database then brought
to 334 ps (below).

Results
-------

================================== =============================== ===========
figure                             value                           limit
================================== =============================== ===========
setup slack, func, SS / TT / FF    +154 / +341 / +390 ps           0
hold slack, func, SS / TT / FF     +17 / +19 / +10 ps              0
removal slack, shift, SS / FF      -20 / -23 ps                    0
clk insertion delay, SS / FF (own) 334 / 218 ps                    350 ps
clk skew, SS / FF (own)            60 / 48 ps                      80 ps
clock-pin slew at TT               77 ps                           60 ps
global-route overflow              0                               0
router violations                  0
DRC, LVS                           pass                            stock block
static IR drop                     2.56% (17.9 mV)                 3%
SLVT share (own)                   17.8%                           28%
standard cells, area               58,958, 7,431 um2
die                                166.40 x 125.80 um (20,934 um2)
utilization after routing          47.7%
signal wire on M8 / M9             0 / 0 um                        none
================================== =============================== ===========

Stage times: clock tree 3:06, global route 3:57, detailed route 25:54 (20 GB
peak), final report 3:28.

From the sign-off report::

    removal/shift/SS: -0.020087 ns (at least 0), rst_n to u_reset_sync.meta$_DFF_PN0_/RESETN
    slew/func/TT: 77.469 ps (at most 60), u_cfg_cdc.cfg[26]$_SDFFE_PN0P_/CLK; 13 of 4227 pins over

Every other check passed: the bench, coverage and mutants, gate-level
simulation on the synthesised and the final netlist, equivalence and the
RTL comparison, crossings (104), placement, macros, grid, routing, power,
IR drop, DRC, LVS, corners, parasitics, electrical, sdc, constrained,
exceptions and the goals. Structure failed on two items (``hresp``, which
is always OKAY, and ``htrans[0]``, which the slave does not need), now
listed under ``[[allow]]`` with their reasons. The record check had no
runs/signoff.csv to compare with.

The project's own checks on the same database (scripts/check_clock.tcl,
check_layers.tcl, check_slvt.tcl, scan_shift.sh and sim_4state.sh) all
passed. The scan shift found eight chains (575 or 576 flops on clk, 198 on
hclk, 4,225 in all).

Open
----

- Removal in ``shift``: in that mode ``test_mode`` times ``rst_n`` as a
  data input to the reset synchroniser, and with its 0 ps minimum input
  delay it arrives 20 ps before the propagated clock. Delay on that net is
  the fix.
- Clock-pin slew at TT on 13 flops of the configuration copy, on the leaf
  that also takes SRAM clock pins. The flow now gives that leaf a BUFx24
  driver (commit e7e9a6e), which no sign-off run has judged yet.
- The clock figures above are from the extracted SPEF. With the platform's
  wire estimate before routing, slow insertion reads about 437 ps, and the
  SRAM clock pins are the latest sinks by about 40 ps. Fast-corner hold has
  only 10 ps of margin.
- This run was made in a build folder of its own, with the stages after
  the clock tree called as ORFS targets directly, not by ``make signoff``
  from a clean checkout. A check of the committed flow end to end reached
  detailed routing (no overflow, setup +4.9 ps after repair) and was stopped
  for time.
