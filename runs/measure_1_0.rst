What release 1.0 spends: power, hold buffers and hold correlation
==================================================================

Measured on the 1.0 closing layout (commit 62e0ff3), built and signed off
in the build folder of its fresh clone, with nothing changed. The scripts
are in ``scripts/measure``: ``run.sh`` runs them all on a layout (BUILD,
OUT, PROJECT_ROOT; two OpenROAD sessions at a time, 4 threads each, one
corner per session), ``hold_sta.tcl`` is a one-corner hold session set up as
sign-off (``SESSION=signoff``), the flow after global routing (``grt``) or
the routed ECO (``eco``) sets up its timer, ``power_groups.tcl`` repeats
sign-off's power run and groups the result, and ``tables.py`` makes the
tables below. Outputs, logs and the full CSV tables are in
``build/flow/measure`` (``make measure``), which git does not track. The whole set runs
in about three minutes.

Before the tables were used, the sessions were checked against the tools
they copy. Per endpoint, the sign-off sessions match sign-off's own hold
slacks (its timing facts, 9,666 endpoints at SS and at FF) within 1e-13 ps.
Per instance, the power session matches sign-off's instance table exactly
(148,682 instances). The GRT session at FF reads 25.011 ps, the figure the
flow's own hold repair ended at in that stage.

Power by group
--------------

Sign-off's power run had no clocks. It used port loads only, the activity
script from the gate-level simulation of the sustained workload (every pin
annotated), the TT Liberty with the SRAM's clocked arcs made combinational,
and the TT SPEF. ``power_groups.tcl`` reads the same files into the same
session and computes each instance's power there. Only after that does it
read the func-mode sign-off SDC, to find the clock network. Groups are
assigned in order. SRAMs are the block masters. The clock network is every
cell with an output that carries a clock (sign-off's own rule, which also
counts inverters on the clock path). The SRAMs' arcs are disabled first, so
that no clock goes through them. Registers are ``all_registers -cells``.
Hold buffers are top-level instances named ``hold<number>``, which is the
resizer's name for its hold buffers. The prefix alone is not enough,
because the configuration crossing has registers named ``u_cfg_cdc.hold*``.
Everything else is combinational.

=================================== ======= ======== ========= ======= ======
group (mW, TT, sustained workload)  cells   internal switching leakage total
=================================== ======= ======== ========= ======= ======
clock network                       890     2.035    1.681     0.004   3.719
registers                           4,227   4.199    0.562     0.011   4.772
combinational, without hold buffers 50,519  5.098    5.628     0.119   10.845
hold buffers                        6,147   0.504    0.286     0.001   0.791
SRAMs, Liberty                      8       34.446   0.008     1.031   35.485
SRAMs, stated (1.5 mW a copy)       8                                  12.000
total                                       46.283   8.164     1.166   67.613
=================================== ======= ======== ========= ======= ======

The combinational group also has 86,891 fillers, decaps and taps, which
draw no power. Switching is charged to each net's driver, so the clock
group holds the tree's wires and the register clock-pin loads it drives.
The clock network counts 511 BUFx12 tree and SRAM clock buffers, the root
BUFx16f, 3 ICGs and 375 inverters.

The Liberty total is 55.613 mW. It is 12.000 mW, or 18%, below sign-off's
67.61 mW, and the difference is exactly the power that sign-off's limits
file states for each SRAM copy (``macro_mw.fakeregfile_64x64 = 1.5``).
Sign-off adds this to the Liberty figure, which the record's table does as
well. With it added, every group equals sign-off's figure to the last
digit. Sign-off's combinational 11.636 mW is 10.845 + 0.791 here. The hold
buffers cost 0.79 mW: 1.2% of the block and 6.8% of what sign-off counts as
combinational. Leakage of all groups is 1.166 mW, and 1.031 of it is in the
SRAMs::

    MEASURE group clock         cells    890  internal   2.0352  switching   1.6805  leakage   0.0036  total   3.7194 mW
    MEASURE group hold          cells   6147  internal   0.5044  switching   0.2864  leakage   0.0005  total   0.7913 mW
    MEASURE group sram          cells      8  internal  34.4458  switching   0.0079  leakage   1.0312  total  35.4849 mW
    MEASURE total 55.6128 mW
    sign-off report: "power_mw": 67.61282140335747, "macro_power_mw": 47.48493655398489,
                     "combinational_power_mw": 11.636070210782021, "clock_power_mw": 3.719368754602159

By the rule above, 6_final.odb has 6,147 hold buffers: 6,146 BUFx2_ASAP7_75t_R
and one that was sized up to BUFx8. This is the 6,113 from the tree stage
plus the 34 from global routing. The 6,068 in the ECO record belongs to that
record's earlier build, not to this layout. The flow names
BUFx2_ASAP7_75t_L as its hold buffer cell, but every hold buffer on this
layout is the RVT BUFx2::

    [INFO RSZ-0046] Found 5071 endpoints with hold violations.      (tree stage)
    [INFO RSZ-0032] Inserted 6113 hold buffers.
    [INFO RSZ-0032] Inserted 34 hold buffers.                       (global routing)
    MEASURE hold buffer cells BUFx2_ASAP7_75t_R 6146 BUFx8_ASAP7_75t_R 1

Hold buffers by the endpoint they serve
---------------------------------------

Each hold buffer was followed forward, through buffers and inverters, to the
pins its chain ends at. For 491 buffers the chain reaches a logic gate
first, and there the timing endpoints beyond the gate were taken. Each
endpoint was then put in one class:

- an SRAM input pin;
- the SI pin of a scan flop;
- fed from an input port, meaning sign-off's worst SS hold path to the
  endpoint starts at a port, or the buffer chain starts at one;
- another flop D pin or other endpoint.

A buffer whose endpoints fall in several classes is counted in the first
of them, in that order. Clock arrivals and slacks are from the sign-off
sessions (6_final.odb, sign-off's SPEF, func SDC, propagated clocks). For
each endpoint's worst hold path, launch is the early arrival at the
launching cell's clock pin, or for a port the reference arrival its input
delay counts from. Capture is the late arrival at the capturing pin. Both
include the 5% OCV derates, and the clock reconvergence credit is not
subtracted from "capture - launch" (sign-off's slack does include it). The
"bypassed" slack is sign-off's slack less the early cell delays of the hold
buffers on the buffer chain straight in front of the endpoint. It is a
simple estimate. It leaves the wires and the changed loads in place, and
it does not see hold buffers that sit before a logic gate.

================== ============ ======================= ================ ===============
class              hold buffers of them also serving    endpoints served no func hold
                                another class                            check
================== ============ ======================= ================ ===============
SRAM input pin     418          245 (with SI)           1,128            0
scan input (SI)    5,349        1,503 (with flop D)     3,775            0
from an input port 186          20 (with flop D)        106              2 (rst_n)
flop D / other     194          0                       1,176            0
all                6,147                                6,185
================== ============ ======================= ================ ===============

================== ====== ================ ======= ======= ================ ============
class              corner capture - launch worst   median  bypassed, median bypassed
                          median (range)   slack   slack   / min            < 0
================== ====== ================ ======= ======= ================ ============
SRAM input pin     SS     56 (42 .. 82)    103.7   213     153 / -53        78 of 1,128
SRAM input pin     FF     33 (24 .. 55)    18.4    80      51 / -62         261 of 1,128
scan input (SI)    SS     43 (9 .. 74)     49.5    77      38 / -39         115 of 3,775
scan input (SI)    FF     25 (5 .. 45)     17.4    32      14 / -38         287 of 3,775
from an input port SS     28 (17 .. 38)    65.9    94      82 / 51          0 of 104
from an input port FF     15 (5 .. 23)     21.1    35      31 / 13          0 of 104
flop D / other     SS     42 (-56 .. 72)   58.7    85      47 / -18         27 of 1,176
flop D / other     FF     25 (-31 .. 42)   21.5    36      18 / -21         44 of 1,176
================== ====== ================ ======= ======= ================ ============

Scan chains take the buffers: 87% serve an SI pin, and 1,503 of those sit on
a net that feeds a functional D input as well, so they delay a functional
path too. Every class is captured later than it is launched. The SRAMs show
it most: their clock pins hang on their own buffer after the tree, and they
are clocked a median of 56 ps (SS) and 33 ps (FF) after the registers that
launch their inputs. Median launch and capture are 274 and 330 ps at SS, and
172 and 206 ps at FF. The SI pins come next at 43 and 25 ps. The input
ports need the fewest. With their buffers bypassed, by the estimate above,
5,265 of the 6,183 timed endpoints would still have 6 ps of hold slack or
more at both corners, and 918 would not. Most of the buffers therefore buy
the 25 ps repair margin rather than mend a miss, and at FF the SI median
sits at 32 ps. Two hold buffer chains serve ``u_reset_sync.meta`` from
``rst_n``. The flow keeps that hold check on purpose, for shift mode, and
func does not time it.

Hold correlation: the flow against sign-off
-------------------------------------------

For each corner, the 200 worst hold endpoints are those of sign-off (func
mode), and they are compared with the same endpoints in two flow sessions
at that corner. Each flow session loads that corner's libraries as the flow
loads them (SLOW_LIB_FILES or FAST_LIB_FILES from vars.sh), but as the only
corner:

- GRT is 5_1_grt.odb with the stage's SDC (5_1_grt.sdc), ``setRC.tcl``,
  propagated clocks and ``estimate_parasitics -global_routing``.
- The routed ECO is 5_route.odb, set up as flow/eco.tcl sets it up: the
  stage SDC, then eco.spef, then the flow SDC read again with the tree
  built, and propagated clocks.
- Sign-off is 6_final.odb with sign-off's SS or FF SPEF, the sign-off
  Liberty (its SEQ copies drop the ``when`` conditions of the scan
  checks), the func SDC read as its timing scripts read it, and the SPEF
  read again.

The flow SDC times without a mode, so those sessions see 13,897 hold
endpoints to sign-off's 9,666. Every one of the 200 worst at each corner
was found in both flow sessions::

    MEASURE worst hold 41.811 ps, worst setup -23.067 ps      (GRT, SS)
    MEASURE worst hold 25.011 ps, worst setup 174.523 ps      (GRT, FF)
        final |       0 |      34 |            0 |    +0.0% |  25.011 |   0.000 | u_sign_delay.line[52]$_DFF_P_/SI
    MEASURE worst hold 16.738 ps, worst setup 11.485 ps       (routed ECO, SS)
    MEASURE worst hold 17.388 ps, worst setup 191.381 ps      (routed ECO, FF)
    eco before: setup 11.4 ps, hold 16.8 ps, 0 slew misses
    MEASURE worst hold 16.738 ps, worst setup 107.208 ps      (sign-off, SS)
    MEASURE worst hold 17.388 ps, worst setup 387.723 ps      (sign-off, FF)

Flow minus sign-off, in ps, over the 200 worst (positive means the flow was
more optimistic):

====== ========== ===== ===== ===== ===== ===== ===== =====
corner stage      mean  max   min   > 2   > 5   > 10  p99
====== ========== ===== ===== ===== ===== ===== ===== =====
SS     GRT        +3.8  +29.2 -0.6  166   31    5     +16.5
SS     routed ECO 0.0   0.0   0.0   0     0     0     0.0
FF     GRT        +2.8  +19.2 +0.3  92    22    5     +13.4
FF     routed ECO 0.0   0.0   0.0   0     0     0     0.0
====== ========== ===== ===== ===== ===== ===== ===== =====

Sign-off slack over these endpoints ranges from 16.7 to 62.7 ps at SS and
from 17.4 to 25.1 ps at FF. The routed ECO's reading equals sign-off's by
construction. eco.spef and sign-off's SS, TT and FF SPEF files are the same
bytes apart from the date line. The Liberty files differ only in the
dropped ``when`` conditions. For these endpoints the flow SDC and the func
SDC agree. So the ECO row confirms that the stage reads sign-off's figure.
It does not measure an estimate.

The worst 15 at each corner (ps):

====================================================== ===== ======== ===== ====== ======= =======
endpoint (SS)                                          class sign-off GRT   ECO    GRT-s/o ECO-s/o
====================================================== ===== ======== ===== ====== ======= =======
g_window_taps[3].u_taps.accumulators[76]$_SDFF_PP0_/SI scan  16.7     41.8  16.7   +25.1   0.0
g_copy[3].u_history.u_odd.held[29]$_DFF_P_/SI          scan  49.5     66.0  49.5   +16.5   0.0
u_mac.stage2_sum[106]$_DFF_P_/SI                       scan  51.7     64.9  51.7   +13.2   0.0
u_cfg_cdc.cfg[24]$_SDFFE_PN0P_/SI                      scan  57.5     64.0  57.5   +6.4    0.0
u_head_line.samples[90]$_DFF_P_/SI                     scan  58.0     64.0  58.0   +6.1    0.0
g_copy[0].u_aligner.samples[20]$_DFF_P_/SI             scan  58.0     62.3  58.0   +4.4    0.0
g_copy[2].u_aligner.keep_held[6]$_DFF_P_/D             other 58.7     68.5  58.7   +9.8    0.0
g_copy[1].u_aligner.samples[45]$_DFF_P_/SI             scan  58.9     61.3  58.9   +2.4    0.0
pair_count[1]$_SDFF_PN0_/SI                            scan  59.1     63.9  59.1   +4.8    0.0
g_copy[2].u_aligner.samples[18]$_DFF_P_/SI             scan  59.1     61.9  59.1   +2.7    0.0
g_window_taps[3].u_taps.accumulators[91]$_SDFF_PP0_/SI scan  59.7     69.6  59.7   +9.8    0.0
u_head_taps.accumulators[125]$_SDFF_PP0_/SI            scan  59.8     65.6  59.8   +5.8    0.0
g_copy[2].u_aligner.samples[20]$_DFF_P_/SI             scan  60.0     70.2  60.0   +10.2   0.0
u_sign_delay.line[637]$_DFF_P_/D                       other 60.0     62.7  60.0   +2.7    0.0
g_copy[0].u_aligner.samples[32]$_DFF_P_/SI             scan  60.1     62.1  60.1   +2.0    0.0
====================================================== ===== ======== ===== ====== ======= =======

======================================================= ===== ======== ===== ====== ======= =======
endpoint (FF)                                           class sign-off GRT   ECO    GRT-s/o ECO-s/o
======================================================= ===== ======== ===== ====== ======= =======
u_mac.stage2_sum[93]$_DFF_P_/SI                         scan  17.4     30.8  17.4   +13.4   0.0
g_copy[0].u_history.u_odd.u_macro/raddr_in[1]           sram  18.4     29.4  18.4   +11.0   0.0
g_window_taps[3].u_taps.accumulators[99]$_SDFF_PP0_/SI  scan  18.6     36.7  18.6   +18.1   0.0
g_window_taps[3].u_taps.accumulators[105]$_SDFF_PP0_/SI scan  18.7     25.0  18.7   +6.4    0.0
g_window_taps[3].u_taps.accumulators[61]$_SDFF_PP0_/SI  scan  19.3     25.4  19.3   +6.1    0.0
g_copy[0].u_history.u_even.u_macro/wen_in               sram  20.8     30.2  20.8   +9.4    0.0
u_ahb_regs.access_word[0]$_DFFE_PP_/D                   port  21.1     25.3  21.1   +4.2    0.0
g_window_taps[1].u_taps.accumulators[72]$_SDFF_PP0_/SI  scan  21.5     25.4  21.5   +3.9    0.0
g_copy[2].u_aligner.keep_held[6]$_DFF_P_/D              other 21.5     26.2  21.5   +4.7    0.0
g_window_taps[1].u_taps.accumulators[18]$_SDFF_PP0_/SI  scan  21.6     27.9  21.6   +6.3    0.0
g_window_taps[3].u_taps.accumulators[76]$_SDFF_PP0_/SI  scan  21.7     41.0  21.7   +19.2   0.0
g_copy[3].u_aligner.even_address[2]$_DFF_P_/SI          scan  21.9     28.6  21.9   +6.7    0.0
u_mac.stage4[7]$_DFF_P_/SI                              scan  21.9     25.3  21.9   +3.4    0.0
g_window_taps[0].u_taps.accumulators[10]$_SDFF_PP0_/SI  scan  22.1     26.8  22.1   +4.7    0.0
u_mac.stage2_sum[130]$_DFF_P_/SI                        scan  22.2     27.1  22.2   +4.9    0.0
======================================================= ===== ======== ===== ====== ======= =======

A few scan paths make the GRT tail. The largest differences are SI pins fed
from the ``scan_in`` ports:

- ``scan_in[5]`` at +25.1 ps at SS and +19.2 ps at FF;
- ``scan_in[4]`` at +16.5 ps;
- ``scan_in[6]`` at +13.2 ps.

The flow's input delays count from the register it chose at the tree stage,
``u_head_line.by_age[303]``, and sign-off's count from ``by_age[255]``.
Other large differences are SI pins of clk flops launched from the hclk
readback word ``u_cfg_cdc.rb_data_hclk``:

- +29.2 ps at ``u_mac.stage2_sum[93]`` at SS;
- +18.1 ps at ``accumulators[99]`` at FF.

Next come SRAM read-address and write-enable pins, at 9 to 11 ps at FF. Of
the 200 worst at SS, 138 are SI pins and 62 are flop D pins. At FF the
count is 136 SI, 50 D, 11 SRAM and 3 port endpoints.

Repair margin
-------------

For sign-off to read at least +6 ps, the repair margin must be at least 6
ps plus the largest amount by which the stage's reading was more
optimistic than sign-off. Those 6 ps are also what flat timing at a top
costs a block, 4 to 6 ps, so the margin keeps them:

=========== ============================= ================
stage read  largest optimism (SS, FF)     minimum margin
=========== ============================= ================
GRT         +29.2, +19.2 ps               6 + 29.2 = 35.2, so 36 ps
routed ECO  0.0, 0.0 ps                   6 ps
=========== ============================= ================

The margin should rest on the GRT figure, so 36 ps. The repair margin
(HOLD_SLACK_MARGIN) is applied by the resizer at the tree and
global-routing stages, where every one of the 6,147 buffers went in. What
it reads there is the estimate, not sign-off. The routed ECO's zero comes
from reading sign-off's own parasitics, so it only supports the ECO's own
target (10 ps in flow/eco.tcl, which covers the 6). That stage mends a
handful of endpoints by hand; it is not the stage to carry the margin. The
36 ps rests on five or fewer scan endpoints per corner over 10 ps. The
99th percentile would give 6 + 16.5 = 22.5 ps. Either figure is read only
against GRT, so the tree stage, which inserted 6,113 of the buffers against
placement parasitics, keeps its own error, which is not measured here.

Not checked
-----------

- The tree stage's figure. A GRT-style session on 4_cts.odb (the stage SDC
  and placement parasitics) read -9.6 ps at FF, where the flow's log at
  the end of that stage reads ``worst slack min 24.71``. The difference was
  not explained, so no tree-stage correlation is given. Its output is kept
  apart in the measure folder, under ``unreconciled``.
- Each flow session loads one corner, where the flow loads both. The stage
  SDCs fix the port reference register, so only the routed ECO's
  re-reading of the SDC could pick a different register. Its figures equal
  sign-off's, so this did not matter here.
- The bypassed slacks are an estimate (see above). They are not a re-run
  with the buffers removed.
- The endpoint classes use the SS sign-off startpoints. The FF startpoints
  were not compared.
- TT hold was not correlated. Power was measured at TT only, on sign-off's
  activity. The stated 1.5 mW per SRAM is not a measurement.
