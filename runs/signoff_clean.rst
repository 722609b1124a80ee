Sign-off from a clean checkout
==============================

This was the first ``make signoff`` from a clean checkout (commit a835cbb,
8 threads): synthesis to GDS in 52 minutes, the project's checks, and the
whole ``signoff run`` in ``func`` and ``shift`` at SS, TT and FF in 20
minutes. Detailed routing took 31 minutes and 20 GB.

Removal in shift
----------------

The flow's constraints had taken no hold check from ``rst_n``, so nothing
delayed it to the reset synchroniser, whose asynchronous pins ``test_mode``
turns into timed endpoints in ``shift``. The flow now keeps the hold and
removal checks from ``rst_n`` (only ``func`` drops them), and hold repair
put four buffers ahead of the input buffer::

     2.57  234.78 ^ rst_n (in)
    13.07  247.85 ^ hold9427/Y (BUFx2_ASAP7_75t_R)
    ...
     0.07  320.95 ^ u_reset_sync.meta$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)

Removal in ``shift`` went from -20 ps (SS) and -23 ps (FF) to +85 ps and
+26 ps.

New misses
----------

From the sign-off report::

    fail slew/func/FF: 30 pins over; worst _073756_/B 0.3465 ns (at most 0.32)
    fail hold/func/FF: -0.001769 ns (at least 0), g_copy[3].u_aligner.odd_address[2]$_DFF_P_/QN
         to g_copy[3].u_history.u_odd.u_macro/raddr_in[2]
    fail slew/func/TT: 65.944 ps (at most 60), g_copy[2].u_aligner.even_address[2]$_DFF_P_/CLK;
         5 of 4227 pins over

The 30 slow pins are all loads of one broadcast net in the tap
accumulators, a BUFx10 driving 60 pins spread over about 35 x 35 um. Its
far pins stayed at 343 ps when the driver was sized up to BUFx16f in a
trial, so the wire sets the slew. Repair had judged the net from
placement and global-route estimates, which read under 320 ps.

The hold miss is an SRAM read address, where the macro asks for about
50 ps of hold. Repair had left 15 ps of margin after global routing, and
the routed wires took 17 ps of it.

The BUFx24 that the previous run's clock-slew fix gave each SRAM leaf
brought that leaf under 60 ps, but five registers on other SRAM leaves
stayed over it (66 ps at worst). The SRAM clock pins sit at the far end of
the leaf's wire, and with their load the edge at the registers beside them
is slow. Each SRAM now gets a buffer of its own beside its clock pins, fed
from the net that feeds the leaf, and the BUFx24 is gone. In a trial tree
on this placement (SS, placement estimates, no derates) the SRAM clock
pins' slew went from up to 88 ps to 49 ps, and their arrival moved by at
most 8 ps.

The next run also repairs with 15% of slew margin and 25 ps of hold margin.
At 25 ps, hold repair after the tree put in 6,033 buffers, against 3,215
at 15 ps.

Results
-------

================================== ============================ ===========
figure                             value                        limit
================================== ============================ ===========
setup slack, func, SS / TT / FF    +103 / +340 / +388 ps        0
hold slack, func, SS / TT / FF     +21 / +15 / -1.8 ps          0
removal slack, shift, SS / FF      +85 / +26 ps                 0
data slew at FF                    346 ps, 30 pins over         320 ps
clock-pin slew at TT               66 ps, 5 pins over           60 ps
clk insertion delay, SS / FF (own) 342 / 230 ps                 350 ps
clk skew, SS / FF (own)            68 / 58 ps                   80 ps
router violations, DRC, LVS        0, pass, pass
static IR drop                     2.56%                        3%
SLVT share (own)                   17.9%                        28%
cells, cell area                   58,897, 7,428 um2
================================== ============================ ===========

Every other check passed, and the ``record`` check failed only because
setup had moved from the recorded +154 ps to +103 ps. The project's own
checks (clock, layers, SLVT, scan shift through eight chains, four-state
reset simulation) all passed.
