Release 1.1: power and area recovery on the 1.0 outline
========================================================

Release 1.1 keeps the outline of 1.0 (167.067 x 125.300 um), its pins,
power grid, uncertainty, OCV, port budgets and exceptions, and takes back
area and power that no target asks for. runs/measure_1_0.rst measured what
1.0 spends. The changes, each with its derivation in the ec_thp plan and
its review in the ec_thp design review (rows U1 to U14):

- each SRAM port's clock pin is gated by that port's enable, by an
  ICGx8DC beside the pin on the leaf-feed net of the nearest register
  (1.0 spent 34.4 mW of its 35.5 mW of SRAM Liberty power on clock edges,
  enabled or not);
- hold is repaired to 10 ps over the 10 ps hold uncertainty (1.0: 25 ps),
  after setup repair, with the platform's hold cells HB1 to HB4 freed at
  the tree stage;
- the routed ECO changes SLVT cells to LVT wherever setup at SS keeps
  30 ps, then mends hold under 10 ps with HB2 cells;
- each port's buffer stands beside its pin, and the timing models carry the
  sign-off derates (review finding 1).

Build and sign-off
------------------

The release build was a fresh clone of commit e7b2e73 in a folder beside
the locked limits, with ``build/`` a link to an empty folder, and one call
of ``make signoff`` on 8 threads. It started at 16:49 and ended at 18:55,
126 minutes (detailed routing 34 minutes, peak 20 GB; the routed ECO 27
minutes; sign-off about 25). It ended in::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 532 s
    PASS  slack        36 of 36 items passed, 603 s
    PASS  gatesim      24 of 24 items passed, 916 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       9 of 9 items passed, 287 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ec_thp: 31 passed; not applicable: frozen, antenna, levels

``lock`` compared the limits, the bench and the model with the lock.
``signoff/pending`` is empty and there is no ``tb/pending``. The committed
views and runs/signoff.csv came from a trial build of commit 057bd02 (the
same flow inputs; e7b2e73 adds only the views, the record figures and the
cause found for the first attempt), whose ``signoff run --record`` also
ended in SIGNOFF PASS. The release build repeated the trial stage for stage: the same stage
metrics, the same ECO log lines, the same own-check output, a
byte-identical 6_final.def, and views equal to the committed ones
(``rebuilt``). Only the GDS files differ, in 1,158 bytes of their
time stamps.

On the same layout and in the same clone, ``signoff run
signoff/ec_thp.toml --release -j 8 --out build/flow/release`` took 25
minutes, with the release-only fault (a cut scan chain) planted too::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1096 s
    PASS  faults       10 of 10 items passed, 331 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ec_thp: 31 passed; not applicable: frozen, antenna, levels

Its figures equal those of ``make signoff``'s run. A third run on the same
layout, ``signoff run signoff/ec_thp.toml --record``, renewed
runs/signoff.csv from the release layout::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ec_thp: 30 passed; not applicable: frozen, antenna, levels, record

The file it wrote is byte-identical to the committed one, which the trial's
``--record`` run had written.

Stage figures
-------------

From the logs of the release build::

    [INFO FLW-0241] 171 port buffers moved beside their pins
    [INFO FLW-0222] 16 SRAM clock gates taken off the tree
    [INFO RSZ-0046] Found 1274 endpoints with hold violations.      (tree stage)
    [INFO RSZ-0032] Inserted 1043 hold buffers.
    [INFO RSZ-0046] Found 51 endpoints with hold violations.        (global routing)
    [INFO RSZ-0032] Inserted 51 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.                     (detailed routing)
    [INFO FLW-0238] 7676 of 7856 SLVT cells now LVT, setup 33.4 ps before and 30.2 ps after
    eco before: setup 30.2 ps, hold -2.3 ps, 0 slew misses
    eco repaired: setup 30.2 ps, hold 10.0 ps, 0 slew misses
    [INFO FLW-0231] 77 new cells, 154 nets changed, 77 of them lose their wires
    [INFO FLW-0240] every one of the 154 changed nets has a route guide
    [INFO DRT-0199]   Number of violations = 0.                     (routed ECO)

Global routing ended with no overflow on any layer (M2 37.3% used, M3
26.2%).

At the tree stage 1,043 hold buffers went in (1.0: 6,113). After the
routed ECO every one of the 77 new cells had a route guide, and detailed
routing ended with no violation and no open net (the cause of the open
nets of the first attempt is in runs/closing_1_1_attempt.rst). The setup
figures of the ECO are read with the flow's constraints, which leave
``test_mode`` free.

The project's own checks on the final layout (``make check-final``)::

    PASS clock: slow insertion delay 329.0 ps (limit 350.0), skew 50.5 ps (limit 80.0), clock-pin slew 36.8 ps
    PASS clock: fast insertion delay 220.9 ps (limit 350.0), skew 47.0 ps (limit 80.0), clock-pin slew 21.0 ps
    PASS clock: typical insertion delay 259.8 ps (limit 350.0), skew 47.4 ps (limit 80.0), clock-pin slew 25.8 ps
    PASS layers: every signal wire and via is on M7 or below
    slvt: counted 56383 cells: LVT 15566, RVT 40637, SLVT 180
    PASS slvt: SLVT share 0.32%, limit 10.0%
    hold buffers:     52 BUFx2_ASAP7_75t_R
    hold buffers:     77 HB2xp67_ASAP7_75t_R
    hold buffers:   1042 HB4xp67_ASAP7_75t_R
    PASS hold buffers: 1171 hold buffers, limit 2500
    PASS scan: 4227 flops in 8 chains
    PASS 4state: every output defined and at its reset value

The SRAM clock pins arrive from 290.5 to 327.7 ps at SS and have a 22.4 to
25.8 ps edge at TT.

Before and after
----------------

Release 1.0 is the closing run of runs/signoff_closing.rst (commit
62e0ff3), release 1.1 the release build above. Sign-off figures unless
marked (own) for the project's scripts or (measure) for ``make measure``.

============================== ======================= =======================
figure                         1.0                     1.1
============================== ======================= =======================
setup slack, func, SS/TT/FF    +107 / +336 / +388 ps   +29.9 / +262.2 / +331.7 ps
hold slack, SS/TT/FF           +16.7 / +20.1 / +17.4   +23.3 / +16.3 / +9.9 ps
                               ps
clk insertion, SS/FF (own)     333 / 214 ps            329.0 / 220.9 ps
clk skew, SS/FF (own)          57 / 42 ps              50.5 / 47.0 ps
clock-pin slew at TT (own)     not measured            25.8 ps (SRAM pins
                                                       included)
port skew                      23 ps                   28 ps
static IR drop                 2.61%                   1.72%
power, sustained workload      67.6 mW                 49.5 mW
SRAM power, Liberty (measure)  35.5 mW                 18.7 mW
leakage, all cells             1.17 mW                 1.06 mW
hold buffers (own)             6,147                   1,171
SLVT share (own)               17.4%                   0.32%
cells placed, cell area        61,783, 7,632 um2       56,383, 7,237.7 um2
wire length                    283,758 um              273,291 um
router violations, DRC, LVS    0, pass, pass           0, pass, pass
============================== ======================= =======================

The release targets:

================================ ============== ============== ======
figure                           target         1.1            met
================================ ============== ============== ======
hold buffers on the routed block at most 2,500  1,171          yes
cell_area_um2                    at most 7,300  7,237.7        yes
SLVT share of cells              at most 10%    0.32%          yes
power_mw, sustained workload     at most 66.0   49.452         yes
hold slack at SS and FF          at least +6 ps +23.3 / +9.9   yes
================================ ============== ============== ======

Setup at SS fell from +107 to +29.9 ps by design: the ECO stops changing
SLVT cells at a 30 ps floor (read with the flow's constraints, 30.2 ps).
The leakage of the standard cells fell from 0.135 to 0.031 mW; the SRAMs'
1.031 mW is unchanged. The hold-buffer count of 1.0 is that of its layout,
6,147 (runs/measure_1_0.rst), not the 6,068 of an earlier build. 1.1
counts 1,042 HB4 and 52 BUFx2 cells from the tree and global-routing stages
and 77 HB2 cells from the ECO, 115.8 um2 in all.

Measured breakdowns
-------------------

``make measure`` ran on the release layout and its sign-off run, with the
scripts of runs/measure_1_0.rst. Their hold group now also takes the
routed ECO's ``eco_hold_buffer_<number>`` cells, which the 1.0 layout does
not have, so the 1.0 tables stand. Its tables, as
``scripts/measure/tables.py`` printed them:

Power by group (mW)

=================================== ====== ======== ========= ======= ======
group                               cells  internal switching leakage total
=================================== ====== ======== ========= ======= ======
clock network                       917    2.054    1.639     0.002   3.695
registers                           4227   4.196    0.635     0.011   4.842
combinational (no hold buffers)     136608 4.607    5.488     0.017   10.113
hold buffers                        1171   0.053    0.044     0.000   0.097
SRAMs (Liberty)                     8      17.667   0.008     1.031   18.706
total (Liberty)                     142931 28.576   7.814     1.062   37.452
SRAMs, stated power (1.5 mW a copy) 8                                 12.000
total as sign-off counts it         142931                            49.452
=================================== ====== ======== ========= ======= ======

Hold buffers by the endpoint they serve

================== ============ ================================== ================ =================================
class              hold buffers of them also serving another class endpoints served of them without a func hold check
================== ============ ================================== ================ =================================
SRAM input pin     89           23                                 1127             0
scan input (SI)    967          54                                 987              0
from an input port 60           7                                  61               2
flop D / other     55           0                                  127              0
================== ============ ================================== ================ =================================

by endpoint class: scan 913, sram 66, other 55, scan+other 54, port 53, sram+scan 22, port+other 7, sram+scan+other 1
hold buffers whose chain passes a logic gate before its endpoints: 56
hold buffers in all: 1171

Clock arrivals and slack of the endpoints served (ps)

================== ====== ================================ =========== ============ ================ ============= ============
class              corner capture - launch, median (range) worst slack median slack bypassed, median bypassed, min bypassed < 0
================== ====== ================================ =========== ============ ================ ============= ============
SRAM input pin     SS     49 (26 .. 84)                    83.8        212          165              -31           6 of 1127
SRAM input pin     FF     34 (14 .. 60)                    10.5        73           54               -62           233 of 1127
scan input (SI)    SS     45 (10 .. 80)                    39.3        111          36               -38           68 of 987
scan input (SI)    FF     27 (6 .. 61)                     9.9         46           9                -51           222 of 987
from an input port SS     29 (17 .. 37)                    55.0        90           87               53            0 of 59
from an input port FF     19 (7 .. 28)                     22.3        38           36               15            0 of 59
flop D / other     SS     43 (-13 .. 77)                   57.6        109          35               -15           18 of 127
flop D / other     FF     25 (-6 .. 46)                    14.2        43           7                -22           32 of 127
================== ====== ================================ =========== ============ ================ ============= ============

15 worst hold endpoints at SS (ps)

============================================= ===== ======== ===== ========== ========= =========
endpoint                                      class sign-off GRT   routed ECO GRT - s/o ECO - s/o
============================================= ===== ======== ===== ========== ========= =========
g_copy[2].u_aligner.rotate_held[1]$_DFF_P_/SI scan  23.3     +31.5 +23.1      +8.2      -0.2
g_copy[2].u_aligner.keep_held[2]$_DFF_P_/D    other 27.7     +37.4 +27.6      +9.6      -0.2
g_copy[1].u_history.u_odd.held[31]$_DFF_P_/SI scan  27.9     +33.1 +27.9      +5.2      -0.1
g_copy[2].u_aligner.rotate_held[0]$_DFF_P_/D  other 28.1     +36.6 +27.9      +8.5      -0.2
u_sign_delay.line[413]$_DFF_P_/SI             scan  28.5     +28.0 +28.4      -0.5      -0.0
u_head_taps.accumulators[181]$_SDFF_PP0_/SI   scan  30.5     +33.1 +30.5      +2.6      +0.1
u_mac.sign_stage[151]$_DFF_P_/SI              scan  31.1     +32.2 +31.1      +1.0      +0.0
u_head_taps.accumulators[182]$_SDFF_PP0_/SI   scan  31.2     +32.9 +31.3      +1.7      +0.1
g_copy[0].u_aligner.samples[17]$_DFF_P_/SI    scan  31.3     +38.1 +31.1      +6.8      -0.2
u_ahb_regs.cfg_hclk[47]$_SDFFE_PN0P_/SI       scan  31.5     +37.2 +31.8      +5.7      +0.3
u_mac.signs[16]$_SDFF_PP0_/SI                 scan  31.7     +32.8 +31.7      +1.1      -0.0
u_head_line.by_age[269]$_SDFF_PN0_/SI         scan  31.7     +33.3 +32.0      +1.6      +0.3
u_sign_delay.line[754]$_DFF_P_/SI             scan  32.0     +33.5 +32.0      +1.5      -0.0
g_copy[0].u_history.u_odd.held[47]$_DFF_P_/SI scan  32.1     +32.6 +32.1      +0.4      +0.0
u_sign_delay.line[772]$_DFF_P_/SI             scan  32.3     +34.3 +32.0      +2.1      -0.3
============================================= ===== ======== ===== ========== ========= =========

15 worst hold endpoints at FF (ps)

=========================================== ===== ======== ===== ========== ========= =========
endpoint                                    class sign-off GRT   routed ECO GRT - s/o ECO - s/o
=========================================== ===== ======== ===== ========== ========= =========
u_head_line.by_age[168]$_SDFF_PN0_/SI       scan  9.9      +11.4 +11.8      +1.5      +1.9
u_sign_delay.line[420]$_DFF_P_/SI           scan  10.0     +11.7 +10.0      +1.7      +0.0
g_copy[3].u_aligner.samples[27]$_DFF_P_/SI  scan  10.0     +13.2 +10.0      +3.2      +0.0
u_head_taps.accumulators[199]$_SDFF_PP0_/SI scan  10.0     +11.1 +10.0      +1.1      +0.0
u_head_taps.accumulators[197]$_SDFF_PP0_/SI scan  10.1     +10.4 +10.1      +0.3      +0.0
u_cancel.difference_held[2]$_DFF_P_/SI      scan  10.1     +10.9 +10.1      +0.9      +0.0
u_mac.sign_stage[85]$_DFF_P_/SI             scan  10.1     +10.5 +10.1      +0.4      +0.0
u_mac.signs[16]$_SDFF_PP0_/SI               scan  10.1     +10.3 +10.1      +0.2      -0.0
u_cfg_cdc.hold[40]$_DFFE_PP_/SI             scan  10.1     +10.6 +10.1      +0.5      -0.0
g_copy[0].u_aligner.samples[17]$_DFF_P_/SI  scan  10.1     +13.5 +10.0      +3.3      -0.1
u_mac.stage2_sum[107]$_DFF_P_/SI            scan  10.2     +10.5 +10.2      +0.3      +0.0
u_head_line.by_age[269]$_SDFF_PN0_/SI       scan  10.2     +10.5 +10.3      +0.3      +0.1
u_sign_delay.line[768]$_DFF_P_/SI           scan  10.2     +10.8 +10.2      +0.6      +0.0
u_mac.stage2_carry[105]$_DFF_P_/SI          scan  10.2     +10.6 +10.2      +0.3      +0.0
u_head_taps.accumulators[181]$_SDFF_PP0_/SI scan  10.2     +11.5 +10.3      +1.3      +0.0
=========================================== ===== ======== ===== ========== ========= =========

Flow minus sign-off over the 200 worst sign-off hold endpoints (ps)

====== ========== ===== ======= ==== ===== ==== === === ====
corner stage      found missing mean max   min  > 2 > 5 > 10
====== ========== ===== ======= ==== ===== ==== === === ====
SS     GRT        200   0       +1.4 +17.3 -2.5 38  8   2
SS     routed ECO 200   0       -0.0 +0.7  -0.4 0   0   0
FF     GRT        200   0       +0.9 +22.7 -1.3 19  2   1
FF     routed ECO 200   0       +0.0 +2.3  -0.3 2   0   0
====== ========== ===== ======= ==== ===== ==== === === ====

margin on the GRT figure: 6 + max(0, +22.7) = 28.7 ps
margin on the routed ECO figure: 6 + max(0, +2.3) = 8.3 ps

The hold group counts the resizer's ``hold<number>`` cells and the 77 ECO
hold cells, 1,171 in all, as the hold-buffer check does. The
combinational count holds the fillers, decaps and taps, which draw no
power. The clock network has 917 cells (1.0: 890), the 16 SRAM clock
gates among them, and takes 3.69 mW (1.0: 3.72). The routed ECO reads hold within 2.3 ps of sign-off's at FF
over the 200 worst endpoints, and global routing up to 22.7 ps
optimistic, which the 10 ps margin of the tree stage does not cover: the
ECO mended the 77 endpoints that came out under 10 ps.

Recovery candidates
-------------------

Five ways to take back area and power were considered. Three were built
into the release and two were not tried, because the targets were met
without them and the tables above bound what they could still save.

=============================== ========= ==================================================
candidate                       outcome   figures
=============================== ========= ==================================================
hold cells HB1 to HB4 in place  kept      1,042 HB4 and 77 HB2 cells, where 1.0 placed 6,146
of buffer chains                          BUFx2 cells
repair margin from the measured kept      10 ps at the tree stage, and the routed ECO to 10 ps
correlation                               (its reading within 2.3 ps of sign-off's); hold
                                          +23.3 / +9.9 ps at SS / FF
SLVT to LVT, scripted in the    kept      7,676 of 7,856 SLVT cells changed, SLVT share
routed ECO                                0.32%, setup at SS stopped at the 30 ps floor
a deliberate skew at each SRAM  not tried the SRAM clock gates already put each SRAM pin on
clock pin                                 its nearest leaf's feed, and the SRAM input pins
                                          keep 89 hold buffers (about 9 um2, 1.0: 418)
scan chain order within a leaf  not tried scan inputs keep 967 hold buffers (about 96 um2,
                                          1.0: 5,349), and all 1,171 hold buffers draw
                                          0.097 mW
=============================== ========= ==================================================

The two untried candidates could save at most the area of the buffers
in their class, about 100 um2 of the 7,237.7 um2, and almost no power.
A new scan order or clock skew would also need a review of its own before
a layout, as the SRAM clock gates had, so both are left for a release that
needs the area.

Review findings of 1.0
----------------------

1. The timing models. The views check on the release layout::

     views: 208 setup arcs at the slow corner, model optimistic by -0.1 ps (rst_n fall) to 2.8 ps (hwdata[9] rise)
     views: 162 clk-to-output arcs at the slow corner, model optimistic by -0.9 ps (hrdata[0] rise) to -0.2 ps (dac_sample[10] rise)
     views: 206 hold arcs at the fast corner, model optimistic by -0.7 ps (hresetn rise) to 0.3 ps (err_sample[10] rise)
     views: 162 clk-to-output arcs at the fast corner, model optimistic by 1.1 ps (scan_out[3] rise) to 1.5 ps (hrdata[2] rise)
     PASS views: every arc of ec_thp_ss.lib is within 5.0 ps of the block on the optimistic side and 20.0 ps on the pessimistic side
     PASS views: every arc of ec_thp_ff.lib is within 5.0 ps of the block on the optimistic side and 20.0 ps on the pessimistic side

   The tolerance (5 ps optimistic, 20 ps pessimistic) was set before any
   figure was seen, and the planted fault ``views_optimistic_setup`` (a
   model 20 ps optimistic on one input) passed in ``faults``. The 1.0
   models were 19.6 to 37.4 ps optimistic in input setup; the causes
   (derates dropped by the model writer, clock latency taken off the
   ``rst_n`` bound, no input transition, port buffers away from their
   pins) are mended in flow/views.tcl and the placement hook. The top must
   derate the model instances by the SDC's global derate, as
   doc/integration.rst says.

2. The README names each release by its commit in a table and claims no
   tag. The repository holds none. runs/signoff_closing.rst said that
   commit 62e0ff3 carries the tag ``v1.0``; that line now says it does not.

3. The drc check. On the release layout, three runs of ``signoff run
   signoff/ec_thp.toml --only drc --seed S -j 7`` with S = 1, 2 and 3, each
   with its own ``--out``, drew 45 windows each and passed (0 violations;
   18,357, 17,301 and 16,939 markers in the rules that stock blocks break
   too, which sign-off does not judge)::

       PASS  drc          3 of 3 items passed, 340 s
       PASS  drc          3 of 3 items passed, 324 s
       PASS  drc          3 of 3 items passed, 332 s

   ``scripts/drc_windows.py`` finds each run's windows from its window
   files. The plain run and the release run drew the same 45 windows, and
   with the three seeds the deck has now run on 112 of the die's 221
   windows of this layout::

       signoff: 45 windows
       release: 45 windows
       drc_seed1: 45 windows
       drc_seed2: 45 windows
       drc_seed3: 45 windows
       windows drawn by more than one run: 62
       windows drawn in all: 112 of 221

   Nine more runs after the release, with S = 4 to 12 on the same layout
   and the same command, each took 295 to 324 s and passed. With them the
   deck has run on 153 of the 221 windows::

       windows drawn by more than one run: 134
       windows drawn in all: 153 of 221
       row 12  . . . . . . . . . . . . 3 2 2 . .
       row 11  . . . . . . 2 . . . 6 1 1 4 1 . .
       row 10  6 4 . 2 . 1 7 . . . 5 1 2 4 1 1 3
       row  9  1 2 1 2 8 7 8 2 5 5 9 3 8 1 3 7 3
       row  8  4 2 5 6 6 5 8 4 4 3 5 7 4 4 4 2 2
       row  7  3 2 2 6 5 8 3 3 6 7 3 8 7 3 2 6 2
       row  6  6 5 4 3 3 5 5 8 8 6 7 4 5 9 4 5 5
       row  5  6 9 4 6 7 5 6 5 5 5 3 6 5 7 6 2 1
       row  4  4 1 4 4 2 1 1 7 5 3 2 3 3 5 2 5 1
       row  3  3 3 3 5 8 4 4 2 4 4 6 5 2 5 7 8 3
       row  2  1 5 1 . . 1 4 . . . 6 4 2 2 2 3 .
       row  1  . . . . . 1 3 . . . . . . . . . .
       row  0  . . . . . . . . . . . . . . . . .

   The map counts the runs that drew each 10 um window, north row first.
   The 68 windows that no run drew lie in the north and south strips,
   where the SRAMs stand and the rows hold few cells besides fill, and no
   run drew a window of row 0. The draw favours the dense core, so more
   seeds add few new windows there (seeds 4 to 12 added 41). These 68
   windows have never been checked by the deck on this layout.

Release 1.0 rebuilt
-------------------

After the release, commit 62e0ff3 was built again from a fresh clone, as a
new user would, beside the lock of this release (which now holds the bench
and the model too) and with ``build/`` linked to an empty folder. One call
of ``make signoff`` on 8 threads took 92 minutes and ended in::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 298 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=7631.5 ... power_mw=67.613 period_ns=1.25 setup_slack_ns=0.10721 hold_slack_ns=0.016738 ...
    SIGNOFF PASS ec_thp: 31 passed; not applicable: frozen, antenna, levels

The 1.0 figures, its committed views and its runs/signoff.csv were all
matched, so release 1.0 still builds as it was. Its own checks gave the
1.0 figures too (insertion 333.3 / 213.8 ps, skew 57.3 / 41.7 ps, SLVT
17.41%). The ``--release`` run was not repeated on it.

What was not run
----------------

- The deck has not run on 68 of the 221 windows (above), all in the
  north and south strips.
- The views are judged by the project's own check only; sign-off has no
  check of its own for a block's views.
- The SRAM paths and power rest on a typical-only Liberty view with derates
  and stated power, so they are estimates, as in 1.0.
