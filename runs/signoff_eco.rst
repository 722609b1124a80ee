SRAM clock buffers, repair margins and the routed ECO
=====================================================

This run followed the clean-checkout run (runs/signoff_clean.rst) with
three changes, made together because each answered a miss of that run:
each SRAM's clock pins get a buffer of their own, repair keeps 15% of slew
margin, and hold repair keeps 25 ps instead of 15. It was built by
``make signoff`` from synthesis to GDS at commit e040813 (8 threads), and
then carried through the new ECO stage and the rest of ``make signoff`` at
commit 1f9837c, which changes nothing before the routed database.

Before the ECO
--------------

Clock-pin slew, data slew and removal all passed, and so did every other
check except one hold path::

    fail hold/func/SS: -0.018996 ns (at least 0), scan_in[5] to
         g_copy[3].u_aligner.samples[45]$_DFF_P_/SI; 1 of 9583 endpoints miss

The input's budget counts from the mean clock arrival (273 ps at SS), and
this flop's clock arrives at 329 ps, on a late leaf under the echo
pipeline's clock gate. The flow's hold repair, which works from estimated
wires, did not see the miss.

With 25 ps of hold margin the tree stage put in 6,068 hold buffers (3,215
at 15 ps in the previous run), and cell area grew from 7,428 to 7,638 um2.
Own clock checks improved with the SRAM buffers: insertion 319 ps at SS and
202 ps at FF (342 and 230 before), skew 43 and 30 ps (68 and 58).

ECO stage
---------

The resizer could not serve on the routed block. It re-estimates each net
it touches with its own wire model, and read the previous run's 1.8 ps
hold miss as 10 ps of slack and changed nothing. Extraction and detailed
routing in one session also failed: the router then read the routed block
as 660,000 violations and began to route it again. So the ECO extracts in
one session, writes the SPEF, and in a second session reads it into both
corners, puts buffers in front of each pin over the slew limit and each
hold endpoint under 10 ps, legalises only the new cells, and routes the
changed nets with incremental global routing and the detailed router.

On the previous run's database, as a trial, it cleared 30 slew misses with
one BUFx12 and the hold miss with three BUFx2, and the detailed router
ended its first pass with 144 violations. The trial process was ended
early in the second pass and not repeated, so its routed result and its
sign-off figures do not exist. On this run::

    eco before: setup 36.9 ps, hold -19.0 ps, 0 slew misses
    [INFO FLW-0236] g_copy[3].u_aligner.samples[45]$_DFF_P_/SI: 4 hold buffers, hold slack 18.2 ps
    [INFO FLW-0231] 4 new cells, 5 nets changed, 1 of them lose their wires

The slack after repair is read without wires on the new nets. The ECO's
extracted hold figure before repair equals the sign-off figure.

Results
-------

The ECO stage took about 18 minutes, most of it in the detailed router,
which ended with no violations and no antenna violations. Final report,
GDS, the project's checks, the hand-off views and the whole sign-off run
followed. Every sign-off check passed; the run failed only on the two
pending rows, which nothing failed under any more, and on the record of the
first routed run, which the figures below replace.

================================== ============================ ===========
figure                             value                        limit
================================== ============================ ===========
setup slack, func, SS / TT / FF    +119 / +333 / +382 ps        0
hold slack, func, SS / TT / FF     +32 / +27 / +18 ps           0
removal slack, shift, SS / FF      +96 / +34 ps                 0
data slew, clock-pin slew          within limits                320, 60 ps
clk insertion delay, SS / FF (own) 318 / 201 ps                 350 ps
clk skew, SS / FF (own)            44 / 31 ps                   80 ps
clock latency, skew (sign-off)     294 ps, 43 ps
port skew (sign-off)               21 ps
router violations, DRC, LVS        0, pass, pass
static IR drop                     2.56%                        3%
power, sustained workload          67.6 mW (47.5 mW in SRAMs)
SLVT share (own)                   17.0%                        28%
cells, cell area                   61,777, 7,639 um2
utilization after routing          48.8%
================================== ============================ ===========

The project's own checks (clock, layers, SLVT, scan shift through eight
chains, four-state reset simulation) all passed on the final database.

With the two rows taken out of ``signoff/pending``, a second whole run on
the same layout, with ``--record``, ended in::

    SIGNOFF PASS ec_thp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote runs/signoff.csv. In that build folder there were no locked
limits to compare with (``lock`` not applicable), and ``record`` wrote the
figures instead of comparing them. CI runs ``lock`` with the locked limits.
