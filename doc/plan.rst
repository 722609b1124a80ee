ec_thp plan
===========

``ec_thp`` is the echo canceller and Tomlinson-Harashima precoder of one
2.5GBASE-T1 PHY port. It precodes two PAM4 symbols a cycle on their way to
the transmit DAC, keeps the last 1,024 precoded symbols, and subtracts an
adaptive 36-tap echo estimate and a baseline-wander estimate from two ADC
samples a cycle before they go to the FFE. It is hardened as one flat ASAP7
macro at 800 MHz, and the PHY places four of them, one per port.

This page is the specification. It gives the structure, derives the sizes
and margins, and states the floorplan, clocking and test plan. What is seen
at the ports and registers, cycle by cycle, is in doc/interface.rst.

Structure
---------

Data flows from west to east. The transmit side and the echo side move on
one internal advance signal, the registered PCS strobe, so a gap in
``pcs_valid`` stops them all in the same cycle and never shifts the symbol
alignment. The receive side is a fixed three-cycle pipeline that takes the
current estimate in the cycle after its ADC pair arrives.

================ ================ ===========================================
unit             module           function
================ ================ ===========================================
precoder         thp_precoder     the two-symbol recurrence, the DAC port
                                  register
history          echo_history     four copies of the precoded stream, each in
                                  two 64x64 SRAMs (even and odd rows of eight
                                  samples)
window aligners  window_aligner   one per copy, reads one even and one odd row
                                  and rotates out the seven samples of one
                                  six-tap window
dense head       head_line        flop delay line, 12 taps at ``HEAD_DELAY``
canceller        echo_mac         80 products of 10 x 8 bits, carry-save
                                  reduction, one rounding
adaptation       tap_lms          a 20-bit accumulator a tap, sign-data LMS
sign delay       sign_delay       the signs of each estimate's samples,
                                  delayed to meet their own errors
baseline wander  bw_integrator    the 20-bit integrator of the errors
output stage     cancel_out       subtraction, saturation, FFE port register
registers        ahb_regs         AHB-Lite slave and register file on hclk
crossing         cfg_cdc          configuration to clk in one handshake, tap
                                  readback back to hclk
wrappers         sram_2p_64x64,   the SRAM macro, the clock gate, the
                 clock_gate,      synchroniser and the reset synchroniser
                 sync_2ff,
                 reset_sync
================ ================ ===========================================

The number of head taps is the sizing parameter ``HEAD_TAPS`` (12 to 24 is
accepted). The window taps follow the head taps, so the taps number
``HEAD_TAPS`` + 24 in all. The first synthesis at the planned 16 head taps
gave 62,713 cells (57,500 without buffers), 4,477 flops and 9,392 um2 of
cells, against the planned 50,000 cells. Each head tap costs about 1,000
cells (two products, their share of the reduction, an accumulator and its
select), so ``HEAD_TAPS`` is set to 12, the value nearest 50,000, and the
canceller has 36 taps. The run record is runs/synth_head_taps.rst.

Estimate pipeline
~~~~~~~~~~~~~~~~~

The DAC port register is stage 0. Stages 1 to 7 advance with it:

===== ===================================================================
stage work
===== ===================================================================
1     head tap select from the head line, window rotation from the SRAM
      read data, zero for samples from before the reset
2     Booth partial products with the taps as they stand, one carry-save
      tree for each tap group, registered in carry-save form
3     central carry-save tree over the group sums
4     final Kogge-Stone add and rounding
5-6   the rounded estimate carried forward
7     estimate register, two 17-bit values
===== ===================================================================

Stages 5 and 6 hold no logic. They keep the estimate register seven
advances from the DAC register, which the interface's timing rests on, and
they give the reduction room to spread out if a later change needs it.

At the advance edge that ends cycle T(q) + 1, stage s loads the data of
estimate E[q + 8 - s]. The estimate register therefore holds E[j] in every
cycle after the advance that follows PCS pair j - 1, which is the estimate
that the interface assigns to an ADC pair.

Sizes and margins
-----------------

Precoder
~~~~~~~~

The output is bits [9:2] of 128 x - t y + 2, so the recurrence needs only
10-bit arithmetic. Each symbol is a 4 x 8 multiply-add in carry-save form and
one 10-bit carry-propagate add, and two of them stand in series in one cycle.
The wrap makes the recurrence nonlinear, so it can't be split over cycles or
computed ahead. It is the one path of the design that can't be pipelined.

Widths
~~~~~~

================================ ======== ====================================
quantity                         bits     reason
================================ ======== ====================================
product c y                      18       10-bit tap, 8-bit sample, c y from
                                          -65,408 to +2^16
sum S of 36 products             23       36 x 2^16 < 2^22
estimate E = (S + 32) >>> 6      17
a - E - bw                       18       before saturation to 11 bits
tap update                       20       \|e_0 s_0 + e_1 s_1\| <= 256, shifted
                                          by at most 10: up to +2^18
accumulator                      20       saturating, tap = bits [19:10]
================================ ======== ====================================

The step sizes stop at 10 because a larger shift would let one update span
the whole accumulator.

Echo budget
~~~~~~~~~~~

The echo of a precoded pair can reach the ADC 10 cycles after the pair
leaves the DAC port, which is 12 cycles after its PCS pair. The gearbox
drives ``pcs_valid`` and ``adc_valid`` high on the same cycles, 225 of every
256, with at most 2 gaps in any 10 consecutive cycles. The 11 cycles between
the PCS pair and the ADC pair therefore hold at least 8 other pairs, and the
shortest echo is 9 pairs (18 symbols) old.

The estimate register holds E[j] when ADC pair j meets it, and with seven
advance stages after the DAC register the newest pair that E[j] can contain
is pair j - 8, 16 symbols old. ``HEAD_DELAY`` therefore starts at 16, which
leaves one pair of margin below the shortest echo. A head at 16 to 47 with
12 taps covers echo delays of 16 to 58 symbols.

Window range
~~~~~~~~~~~~

Pair q is written into the history at the end of cycle T(q) + 2, as two bytes
of one row. The read for E[q + 7] is issued at the advance edge that ends
cycle T(q - 1) + 1, one advance before stage 1 takes its data. At that edge
the history holds every pair up to q - 3, and pair q - 2 may be written at
the same edge. The read takes two neighbouring rows, one even and one odd,
and the window uses samples 2q + 9 - w to 2q + 15 - w. Three conditions fix
the range of the window delay w:

- every sample of the window is written already, so w >= 20,
- neither row read is the row written at the same edge, so w >= 28 (and on
  the far side, after the 128 rows wrap, w <= 1029),
- no sample of the window has been overwritten, so w <= 1035.

The legal range is 28 to 1029, checked for every write position by a short
enumeration, and the register file clamps ``WIN_DELAYk`` into it. Because a
delay outside the range can't be stored, a read never meets the write of
its row.

Sign delay
~~~~~~~~~~

The signs of the samples behind an estimate must meet the errors of the
same ADC pair. From the estimate register (cycle A + 1 for an ADC pair
accepted in cycle A) the FFE pair leaves at A + 3, its error arrives
``ERR_DELAY`` cycles later, is registered at the east port and again near
the taps, and the accumulators take it at the end of the second cycle after
it arrives. The signs are therefore delayed by ``ERR_DELAY`` + 4 cycles,
4 to 20, in a line of 41 bits (the 13 head samples and 7 samples of each
window).

Clocks, resets and modes
------------------------

======= ======= ==================== ============================================
clock   port    period               domain
======= ======= ==================== ============================================
clk     clk     1.25 ns, 10 ns shift datapath, SRAMs, every east and west port
hclk    hclk    5.0 ns, 10 ns shift  AHB-Lite slave and register file
======= ======= ==================== ============================================

The clocks are asynchronous. The modes are ``func`` and ``shift``; in shift
both clocks run at 100 MHz and ``scan_en`` and ``test_mode`` are held at 1.
There is no capture mode, so at-speed capture is not signed off.

``rst_n`` is asynchronous, and both of its edges pass a reset synchroniser
of two plain clk flops with no asynchronous clear. Only its output drives
the clk domain's synchronous resets and, ORed in, the clock-gate enables, so
the reset reaches them only at a clk edge. An asynchronous clear would reach
the D logic of the synchronous-reset flops, the output valids among them, at
any point of the cycle, and ``dac_valid`` and ``ffe_valid`` could go
metastable while the DAC path and the FFE, which are not in reset, sample
them. The price is two clk edges of latency on the way in, as on the way
out: a change of ``rst_n`` acts on the clk domain at the second clk edge
after the one at which the synchroniser's first flop takes it, so the
outputs clear at the third clk edge after ``rst_n`` falls (one edge more or
less when it falls close to an edge), and the minimum reset length counts
that latency. Every other clk flop takes the synchronised reset
synchronously, or has no reset where it holds data qualified by a valid bit,
so that every functional flop, the synchroniser's two included, can become
an ASAP7 scan flop. ``hresetn`` is synchronous to hclk and goes straight to
the AHB slave. Every clock-gate enable is ORed with its domain's reset so
that the gated flops see it. ``test_mode`` bypasses the reset synchroniser.

The configuration crosses to clk in one four-phase handshake. The hclk side
sends a holding copy that no reset clears and that reloads only while the
handshake is idle on both sides, so the clk side never takes a mixture of
old and new fields, even when ``hresetn`` falls in mid-transfer. A transfer
starts after every register write, after ``hresetn`` ends, and whenever the
clk domain is not ready. The clk domain is not ready from ``rst_n`` until
the first transfer after it has landed, and in that time it accepts no pair.
The reset lengths and the bound on the time to the first accepted pair are
in doc/interface.rst.

Floorplan
---------

The outline is a 4:3 rectangle, wide, at 46% utilization at the floorplan.
At RTL freeze 46% gave a die of 20,934 um2, and the die keeps that area
with its own sides at 4:3: 167.067 x 125.300 um (20,933.5 um2). The core
starts at the first site and row that lie 2 um inside the die (2.052,
2.160 um) and holds 449 rows of 3,018 sites, 162.972 x 121.230 um, which
leaves about 2 um to every die edge. The scan netlist fills 45.96% of it at
the floorplan.

The precoder sits at the west edge beside its pins, with the head line and
its products just east of it. The four SRAM copies stand upright in a
central band, two against the north edge and two against the south edge.
The two SRAMs of a copy face each other, one mirrored, so that both pin
edges open onto one channel that holds that copy's write register and
aligner. The window products and their tap accumulators sit between the
north and south copies, the reduction in the centre, and the output stage
and the error registers at the east edge. The register file and the
crossing sit in the northeast corner under the AHB pins.

========================= ======================================================
side                      pins
========================= ======================================================
west                      ``pcs_sym``, ``pcs_valid``, ``dac_sample``, ``dac_valid``
east                      ``adc_*``, ``ffe_*``, ``err_*``
north                     AHB-Lite, ``hclk``, ``hresetn``
south, west end           ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
                          ``scan_out``
southwest corner          ``clk``
========================= ======================================================

Clock and power
---------------

The clock enters at the southwest corner and is carried on a buffered trunk
to the centre of the register mass, where the tree is built. Insertion delay
must stay at most 350 ps and skew at most 80 ps at every corner. Clock gates
on the register tree are few and large: the echo pipeline (enabled by the
advance), the tap accumulators and the register file. Flops and clock
buffers are LVT.

Each SRAM clock pin has a clock gate of its own, enabled by its port's
enable. The SRAM view charges 1.345 pJ at every rise and fall of either
clock pin, whether the port is enabled or not, which was 34.4 mW of the
67.6 mW of release 1.0 on the sustained workload (the measure record of
release 1.0). In that workload a read port is enabled in about two cycles of
three and a write port in one of three. The gates stand just outside the
SRAM's pin edge and join the register tree at the level of the leaf
buffers, fed from the net that feeds the leaf buffer of the nearest
register. The SRAM pins are then clocked about when that leaf's registers
are, and the SRAM load does not slow the clock edge at any register.

SLVT is kept to at most 10% of the cells, well inside the specification's
28%. Repair before routing uses SLVT where the estimated wires read a path
as slow, and the routed ECO changes every SLVT cell back to its LVT twin
where the extracted block keeps at least 30 ps of setup slack at SS (60 ps
from release 1.3, see Release 1.3). The twins share a footprint, so no wire
changes. On the 1.0 layout, 10,675 of its 10,757 SLVT cells could go back,
and setup at SS fell from 107 to 65 ps.

The power grid has M1 and M2 rails, M5 and M6 straps, sparse M7 straps, and
M8 and M9 straps that are the block's supply pins for the top. Each SRAM's
M4 supply pins are joined by M5 straps over it. Signals use M1 to M7. Static
IR drop must stay at most 3% on each rail, with each SRAM taken at 1.5 mW.

Hold repair
-----------

Hold is repaired twice. Before routing, the flow repairs every endpoint to
10 ps above the 10 ps hold uncertainty at SS and FF, with the platform's
hold cells (HB1xp67 to HB4xp67, RVT), which give more delay per area than a
buffer. After routing, the ECO extracts the block and repairs every endpoint
under 10 ps again, with the same extraction that sign-off reads. Sign-off
must show at least 6 ps, which keeps the 4 to 6 ps that flat timing at the
top costs a block.

The margin before routing comes from how well the flow's reading matches
sign-off's. Over the 200 worst hold endpoints of release 1.0, the reading
at global routing was a mean 3.8 ps (SS) and 2.8 ps (FF) more optimistic
than sign-off's, 31 and 22 endpoints by more than 5 ps and 5 by more than
10 ps, with the worst at 29 ps (scan inputs whose port budget counts from a
different register, and crossings into scan inputs). The routed ECO read
exactly sign-off's figures. A margin that covers the tail (about 36 ps)
would buy a buffer for nearly every scan input, as the 25 ps of release 1.0
did (6,147 hold buffers, 87% of them on scan inputs). At 10 ps the tail is
left to the routed ECO, which mended 67 endpoints on the trial layout.

Test
----

Every functional flop is a scan flop. There are eight chains, each of one
clock domain (seven on clk, one on hclk), stitched by placement after global
placement. The ASAP7 scan flop has only an inverting output, so the chains
invert. No chain ends on the first stage of a synchroniser.

RTL freeze
----------

The RTL was frozen at commit 826abfd, with ``HEAD_TAPS`` at 12. The first
routed run on it gave a die of 20,934 um2 at 46% starting utilization,
which is the outline's area for the hand-off. The die was then reshaped to
4:3 at that area (see Floorplan), since the top's slot is a 4:3 rectangle.
One RTL change followed, with the review of S3 as its reason: the reset
synchroniser takes both edges of ``rst_n`` through plain flops (commit
626ca6b). Release 1.1 adds the SRAM clock gates, with the power report of
release 1.0 as its reason (see Clock and power, and the review rows U1 to
U14). A later RTL change needs a reason from a report, a review or a
failing test.

Release 1.2: clip counter ECO
-----------------------------

Release 1.2 adds the receive clip counter (CLIP_COUNT, CTRL.CLIP_CLEAR and
the new ID, in doc/interface.rst). The top places the release 1.1 layout
four times, so the counter goes in as a functional ECO on the routed 1.1
database: no new floorplan, placement, pins or outline, and the RTL,
constraints and flow of 1.1 stay as they are. The change is a set of
patches in eco/clip_count, applied by ``make`` to a copy of the sources in
build/eco_clip/src. Release 1.3 folds the patches into the RTL, so 1.2 and
its ECO are built from their own commit (ed81f11), and the rest of this
section describes that commit.

RTL change
~~~~~~~~~~

================= ==========================================================
unit              change
================= ==========================================================
cancel_out        ``clipped_held`` (two flops) takes each lane's saturation
                  decision with ``ffe_sample``, and ``clip_count`` (16 flops)
                  adds them while they are on the port, restarts from them
                  on a clear and stops at 65,535
cfg_cdc           ``hold_clip_clear`` (one flop) is loaded with the
                  configuration copy, and the clear acts in the cycle in
                  which the clk side takes the copy
ahb_regs          ``clip_clear_hclk`` (one flop) is set by CTRL[10] and
                  dropped when a transfer starts, as TAP_CLEAR is; 0x194
                  joins the readback range; ID is 0x4543_0102
ec_thp            readback index 37 selects the count
================= ==========================================================

The clear stays out of ``cfg_t``, so that no register of the configuration
copy changes its name or bit. ``hold_clip_clear`` is named so that the
constraints' ``u_cfg_cdc.hold*`` crossing exception covers it, and the SDC
needs no change.

How the patch is made
~~~~~~~~~~~~~~~~~~~~~

The patched copy is synthesised as the base is, and that netlist is
``files.synth`` of the ECO. No tool computes a functional patch, so
scripts/eco_patch.py does it from three netlists: the routed 1.1 block, the
patched synthesis, and the Liberty functions of the cells.

1. Registers match by name, without the cell type that Yosys appends. An
   endpoint (a register or macro input, or an output port) has changed when
   its function over the registers and ports differs. Random simulation
   finds the candidates, and ABC's ``cec`` proves every other endpoint equal.
   A rare difference that simulation misses (the read of one address, say)
   is found by the proof and joins the changed list.
2. The logic of each new register is copied from the patched netlist gate
   by gate, down to nets that the layout already has, with the same
   structure or the same simulated function over old registers.
3. A changed register keeps its present logic where it can: its new input
   becomes ``s ? X : old``, with the select ``s`` one or two nets of the
   patched cone and ``X`` a net that agrees with the new function inside
   it. The late ``old`` passes one AND-OR gate, and ``s`` and ``X`` meet in
   an AND ahead of it. ABC restructured the readback select of the patched
   synthesis, so a copy of each readback bit costs 5 to 27 gates, and the
   selector costs 5 to 8.
4. A layout net that would feed more than three new gates feeds one new
   buffer instead, which feeds them, so that the paths already on it keep
   their timing. On the trial, one reset net of the clk domain took 15 new
   loads and slowed the tap clock gate's enable by 28 ps before this rule.
5. New flops become the layout's scan flop of the same drive and Vt. Each
   takes the clock leaf net of the nearest layout flop of the same clock
   (or clock gate), and goes into that flop's chain just before it, with
   its scan enable.
6. Layout cells that then drive nothing are removed.
7. The patched layout netlist is proved equal to the patched synthesis by
   ABC's ``cec`` at every endpoint. Where a match by simulation was wrong,
   the endpoint is built again without such matches.

The first trial on the release 1.1 layout (AND-OR selectors of one gate,
no buffering of shared nets) added 194 cells (20 flops) and removed 32,
and every one of 9,758 endpoints was proved equal. The present rules add
216 cells and remove the same 32.

Layout
~~~~~~

scripts/eco_functional.tcl works on a copy of the routed 1.1
``6_final.odb``:

1. Incremental global routing starts before the first edit.
2. The patch goes in. The fill within 1.5 um of each new cell's target (the
   mean of the cells that it connects to) and one row either way is taken
   out, every start cell is locked, and the legaliser places the new cells
   in the freed sites.
3. The routed ECO of 1.1 runs on what the patch touched, with the start's
   parasitics and no wire on the new nets: a buffer ahead of each pin over
   the slew limit, and hold buffers ahead of each endpoint under 10 ps at
   either corner until it reaches 10 ps, while setup allows. They are
   legalised as in step 2.
4. Every net whose pins changed loses its wires, incremental global routing
   ends, and the detailed router, the antenna repair and the fill of the
   route stage run. New fill takes the prefix ``ECO_FILL_``.
5. The block is extracted in a session of its own. Setup paths through
   touched cells under 10 ps at SS get the SLVT cell of the same footprint
   (hold buffers excepted), which needs no new wire, and the stage stops if
   one stays under 0 ps. Only hold under the release's 6 ps bar, or a slew
   miss, sends the touched part through buffers, legalisation and routing
   again. An endpoint that the patch did not touch is left as 1.1 had it.
6. The flow's last stage (report, GDS) runs on the result.

Timing of the change
~~~~~~~~~~~~~~~~~~~~

The count's adder starts at ``clipped_held``, a register, so the path from
the saturation compare ends at ``clipped_held`` and is as short as the one
into ``ffe_sample`` beside it. The count path is a 2-bit add, a 16-bit
increment and the stop, within one clk period. The count enters the
readback word through the selector ahead of ``rb_hold``. That gate also
sits at the end of the 38-way readback select, which the Vt recovery of 1.1
left at about 30 ps, so the select paths lose the selector's delay and the
routed repair gives them SLVT cells again. On the first trial, bit 15 went
from +34.8 to -76.5 ps before the repair. ``clip_clear_hclk`` and ``hold_clip_clear`` are hclk
registers on paths that the constraints already bound.

Each new flop adds one flop to a chain: the scan shift check walks every
chain at its new length. A new flop takes the clock leaf of a flop of its
own clock, so no chain changes clock and no lockup is needed.

Release 1.3: base with spare cells
----------------------------------

Release 1.3 is a new base layout. It keeps the outline, pins, power grid,
floorplan and targets of 1.1, carries the clip counter of revision 1.2 in
its RTL, and has spare cells placed into the floorplan. The release after
it is planned as a metal-only ECO on the routed 1.3 database, so every
choice below is judged by whether such an ECO can be done with it.

RTL change
~~~~~~~~~~

================ ============================================================
unit             change
================ ============================================================
cancel_out,      the clip counter of revision 1.2, as the 1.2 patches had it
cfg_cdc,         (see Release 1.2 above), now in the RTL, model and bench
ahb_regs,
ec_thp
ahb_regs,        ID 0x4543_0103, whose low byte comes from a tie-cell pair a
id_tie           bit
ec_thp_pkg       ``ADDR_BW`` removed: it was unused, and its value (0x1A0)
                 was not BW's address (0x190)
================ ============================================================

The reason for each change is in the review table (rows B1 to B3).

ID tie cells
~~~~~~~~~~~~

Each bit of the ID's low byte is an ``id_tie`` instance, which holds a
TIEHIx1 and a TIELOx1 cell (``u_high`` and ``u_low``). The bit's logic is
connected to the cell that its value names, and the other cell's output is
left open. Synthesis maps the RTL wrapper to the two cells and keeps them,
as it maps the clock gate, so the constant never enters the logic. The
floorplan's dead-logic removal would take away the open cell, and its tie
repair would give every load a tie cell of its own under a new name, so
flow/floorplan_prepare.tcl holds the 16 cells with dont_touch first. The
cells keep the names that synthesis gave them:

=========== =====================================================
bit k       cells
=========== =====================================================
0 to 7      ``u_ahb_regs.g_id[k].u_id_tie.u_high`` and ``u_low``
=========== =====================================================

In the database the brackets are escaped (``g_id\[2\]``), and a script
finds a pair with ``[$block findInst {u_ahb_regs.g_id\[2\].u_id_tie.u_high}]``.
Release 1.3 reads 0x03, so bits 0 and 1 use ``u_high`` and bits 2 to 7 use
``u_low``. ``make check-id-ties`` checks the 16 cells, their hold, and that
the byte that they give equals the RTL's.

A later release changes a bit by metal alone. For a low byte of 0x04, the
loads of bits 0 and 1 move from ``u_high`` to ``u_low`` and the loads of
bit 2 from ``u_low`` to ``u_high``:

1. Start incremental global routing, so that it follows the edit.
2. Clear dont_touch on the pair and its nets, since OpenROAD refuses to
   reconnect a pin of a held cell.
3. Disconnect every load pin from the net of the cell in use and connect it
   to the net of the other cell (create that net if the open cell has
   none).
4. Destroy the wires of both nets, end incremental global routing, and run
   the detailed router.
5. Hold the pair and its nets again, and change ``ID_VALUE`` in the RTL,
   so that the equivalence and RTL checks compare the same function.

The two cells of a pair stand side by side: after global placement the
open cell is put beside its partner, detailed placement makes both legal,
and both are FIRM from the clock tree on. ``make check-id-ties`` fails a
pair more than 3 um apart, and a bit's net that is not held or drives a
buffer.

No cell is added or moved, so sign-off's ``[frozen]`` check with
``base_layers`` holds.

Scan chains
~~~~~~~~~~~

The flow stitches the chains again on the 1.3 placement: eight chains,
seven of the clk flops and chain 7 of every hclk flop. The clk flops are
shared out in strips of equal count, so the clk chains differ by one flop
at most. The spare flops stand outside the chains (see Spare flops and
scan). ``make check-chains`` traces every chain in the final netlist from
``scan_in[k]`` to ``scan_out[k]`` through buffers, checks that each holds
flops of one clock only, and fails if the longest clk chain is more than
1% over their mean. ``make check-scan`` shifts a pattern through each.

Setup room for metal-only fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix can't change a cell's threshold voltage, so the setup
slack that routing leaves is all that a later fix has. On the trial layout,
one spare AO21 from the nearest island put ahead of the D pin of 25 random
clk flops cost 22 to 91 ps at SS (median 52 ps, placement parasitics). The
routed ECO's Vt recovery therefore stops at 60 ps instead of 30 ps: an SLVT
cell goes back to LVT only where every path through it keeps 60 ps. A path
that routing left above 60 ps then has room for a spare gate of median
delay. Paths that routing left under 60 ps keep what they had. On the
release 1.3 layout no endpoint is under 60 ps at SS and 270 are under
90 ps (1.1: 388 and 989).

Routed repair
~~~~~~~~~~~~~

The routed repair loop (slew buffers, hold buffers, legalising only the new
cells, rerouting the changed nets, antenna repair, fill) is in
flow/eco_repair.tcl. The base's routed ECO (flow/eco.tcl) and the
functional ECO (scripts/eco_functional.tcl) both source it, and each keeps
only what is its own: the Vt recovery of the base, and the patch and the
touched-net filter of the functional ECO. The repair never resizes, moves
or removes a held cell.

Spare cells
~~~~~~~~~~~

The release after 1.3 will be a metal-only ECO on the routed 1.3 database.
Sign-off's ``[frozen]`` check then keeps ``base_layers``, so that release
can add or move no cell, and every gate or register it needs must already
stand in the 1.3 layout. Release 1.3 therefore carries 33 islands of spare
cells on a regular grid over the core. Each island holds 17 gates, one scan
flop on clk and one tie cell, and the four islands nearest the register
file also hold two scan flops on hclk. flow/spares.tcl places them in the
PRE_RESIZE hook, after global placement and just after
flow/scan_stitch.tcl has stitched the chains, and lists every spare cell with its island, master
and place in ``spares.txt`` among the placement reports.

Functions
^^^^^^^^^

================== ===================== ========== ======
function           cell                  per island in all
================== ===================== ========== ======
inverter           INVx2_ASAP7_75t_L     2          66
NAND2              NAND2x1_ASAP7_75t_L   1          33
NOR2               NOR2x1_ASAP7_75t_L    1          33
AND2               AND2x2_ASAP7_75t_L    3          99
AND-OR             AO21x1_ASAP7_75t_L    4          132
AND-OR, two pairs  AO22x1_ASAP7_75t_L    1          33
OR-AND             OA21x2_ASAP7_75t_L    1          33
AOI                AOI22x1_ASAP7_75t_L   1          33
XOR                XOR2x2_ASAP7_75t_L    1          33
buffer             BUFx2_ASAP7_75t_L     1          33
buffer             BUFx4f_ASAP7_75t_L    1          33
scan flop, clk     SDFHx1_ASAP7_75t_L    1          33
scan flop, hclk    SDFHx1_ASAP7_75t_L    2 (four)   8
tie low            TIELOx1_ASAP7_75t_L   1          33
================== ===================== ========== ======

Every spare is LVT and none is on the flow's dont-use list, apart from the
scan flop that the flow uses for every register anyway. The mix follows
the functional ECO of release 1.2, whose gates were mostly AND, OR, AND-OR
and OR-AND gates (see How many spares).

The kit has no multiplexer, so a 2:1 mux is an AO22 with an inverter on the
select, or an AOI22 where the inverted output will do. Because every spare
input sits on a tie-low net, some spares stand in for functions that the
islands lack. An AO21 whose B input stays on the tie is an AND2, and with
A1 and A2 joined it is an OR2. An AOI22 with B1 and B2 joined is an AOI21.

The two buffers are the two drives that the flow put on long nets in the
routed 1.1 block. Of the resizer's buffers there that drive a single load
40 um or more away, 44 of 67 are BUFx2 and 9 are BUFx4f (the rest BUFx12f,
BUFx3, BUFx5 and BUFx6f). repair_design's own long-wire buffers of the
resize stage (``wire*``, 23 in all) are BUFx4f in 12 cases, each driving
37 to 53 um. scripts/check_spares.tcl prints the first count for any
layout it reads.

Islands
^^^^^^^

Every logic cell must lie within 20 um of a spare cell, measured from the
centre of the logic cell to the nearest point of any spare cell's box. A
logic cell here is a standard cell other than a buffer, a hold buffer, a
tie cell, a physical-only cell or a spare.

A square grid meets the 20 um when half the diagonal of its cell is under
20 um. We keep that half-diagonal to 17 um, so that an island may move
3 um off a strap or a tap and still cover its cell. The fewest points that
do so on this core are 7 columns by 5 rows, 23.28 um by 24.25 um apart,
with a half-diagonal of 16.8 um. Each point takes the nearest free spot
within 3 um. The two points that fall in the gaps between SRAM copies find
none and get no island, which leaves 33. If any logic cell, as globally
placed, were still more than 18 um from an island, the script would add an
island beside it. The 2 um between 18 and 20 um are kept for legalisation,
which moved cells by 5.1 um at most on the 1.1 placement but by 0.2 um on
average. No island had to be added on the 1.1 placement or on the 1.3
placement.

An island is four rows high (1.08 um) and 1.944 um wide, or 2.592 um with
hclk flops. Its cells abut, widest first, each in the row that is shortest
so far, at legal sites and in the orientation of each row. Four rows keep
an island well inside the 4.6 um between two strap keep-outs.

The islands stay off the following.

=========================== ================================== ========
keep-out                    found as                           margin
=========================== ================================== ========
SRAMs                       instances whose master is a block  3 um
gaps between SRAM copies    the soft placement blockages       none
port buffer strips          for each die edge, the stretch of  3 um
                            its pins, as deep as its deepest
                            port buffer
taps and other fixed cells  placement status                   none
M5 power straps             special wires on M5                0.25 um
=========================== ================================== ========

The margin at the SRAMs leaves their pin edges to the hold buffers of the
SRAM inputs and to the SRAM clock gates. The M2 rails meet the M5 straps
through stacked vias, and a spare pin under a stack can be left with no
access point for the router (DRT-1231), which would stop the ECO's detailed
route. The channel between the two SRAMs of a copy is not a keep-out. It
is 28 um deep and holds the write register and the aligner, so it needs an
island of its own.

How many spares
^^^^^^^^^^^^^^^

Two cases set the count: a one-bit fix anywhere, and a change as large as
the 1.2 ECO, and the release's cell-area target of 7,400 um2 bounds it.

A one-bit register fix needs a flop, a 2:1 mux for its load enable (an
AO22 and an inverter), an AND2 for its synchronous reset, a gate or two for
the enable, and an inverter on QN, because the scan flop has only an
inverting output. A mux fix needs the AO22 and an inverter. Every island
holds all of that, and its AOI22 with one more inverter makes a second mux,
so a one-bit fix takes the island nearest to it.

The 1.2 ECO added 196 gates and 20 flops (18 on clk and two on hclk) in
the northeast quarter. A change within a quarter can use the islands inside
it and those within 20 um of its edges, which is 11 islands for each
quarter of this grid, and the next ring (20 to 45 um from the quarter)
adds seven more. Mapped gate by gate onto the spare functions, the 1.2
patch takes about 260 spares, about 180 of them of the AND, OR, AND-OR and
OR-AND kinds, because a gate of a patch does not always map onto one spare
(an AND3 is two AND2, for example). The 18 clk flops of such a change take
one an island from the quarter and its next ring. The hclk registers of such a change sit in the register file and
the crossing, so the eight hclk spares stand in the four islands nearest to
them, all within reach of the northeast quarter.

A first mix of 21 gates and two clk flops an island (693 gates and 74
flops in all, 94.3 um2) put the trial layout's cell area at 7,399 um2
after routing, before the routed ECO, which added 5.6 um2 on 1.1. The
resynthesised counter came out 45 um2 larger than the 1.2 patch had been.
Each island therefore holds 17 gates, weighted to the AND, OR, AND-OR and
OR-AND kinds that the 1.2 patch used most, and one clk flop, which takes
the spares to about 71 um2.

============================== ========== ===================== ==================
kind                           1.2 patch  within reach of one   with the next ring
                                          quarter (11 islands)  (18 islands)
============================== ========== ===================== ==================
AND, OR, AND-OR, OR-AND        120        99                    162
AOI, OAI                       11         11                    18
NAND, NOR                      14         22                    36
inverter                       26         22                    36
XOR, XNOR                      12         11                    18
buffer                         12         22                    36
majority                       1          0                     0
all gates                      196        187                   306
flops                          20         11 on clk, and 8 on   18 on clk, and 8 on
                                          hclk in the northeast hclk
                                          quarter
============================== ========== ===================== ==================

That gives 561 gates, about 1.07% of the logic cells, against the 1% that
the release asks for. A one-bit or mux fix fits in any island. A change of
the 1.2 size fits only with the next ring of islands, and only after it is
mapped onto the spare functions (about 260 spares of the 306 there), and
its XOR gates would take 12 of the 18. The area target leaves no room for
more.

Spare flops and scan
^^^^^^^^^^^^^^^^^^^^

The spare flops are the layout's scan flop, and they stand outside the scan
chains. flow/spares.tcl connects CLK straight to the net of port ``clk`` or
``hclk`` before the tree is built (never behind a clock gate), and ties D,
SE and SI to the island's tie net. QN is left open. The chains are stitched
before the spares go in, so they hold only functional flops.

We first put the spare flops into the chains, so that an ECO would rewire
only D and the new register would be scan-tested without a chain edit. In
trials on the 1.1 and the 1.3 placements that failed in two ways. A spare in a chain is the end of
a timing path from the flop before it, and hold repair put buffers ahead of
22 spare SI pins. With the spare flops held by dont_touch, OpenROAD's hold
repair stopped (RSZ-3009, no loads left to buffer), and setup repair stopped
while rewiring the scan-enable tree (ODB-0370 on the SE pin of a held
flop). A spare in a chain must therefore stay free through every
repair, where a later stage may resize or move it. Outside the chains no
timing path ends on a spare flop, so no repair has a reason to touch one,
and every spare flop is held from the end of the tree onwards.

An ECO that uses a spare flop and wants it scan-tested links it into the
chain of its nearest functional flop by metal: the link into that flop's SI
is cut and taken to the spare's SI, the spare's QN drives the flop's SI, and
SE moves from the tie to the scan-enable net of that flop. The chain grows
by one and its inversion changes, which the scan shift check measures.

Gates and tie cells carry dont_touch from insertion, and so do the tie
nets, so no repair buffers a tie net or resizes a spare gate. The flops get
dont_touch in the tree stage's hook, right after the tree is built and
before any repair. Every spare is FIRM, so no detailed placement moves it.

Names
^^^^^

Islands are numbered row by row from the southwest corner. Every name
starts with ``spare_`` and the island number.

========================= ==========================================
object                    example
========================= ==========================================
gate                      ``spare_i07_nand2_1``
flop on clk               ``spare_i07_flop_0``
flop on hclk              ``spare_i25_hclk_flop_1``
tie cell                  ``spare_i07_tie``
tie net                   ``spare_i07_low``
========================= ==========================================

Flops match ``spare_*flop*`` and tie cells ``spare_*tie*``. Gate names match
neither.

Using a spare in an ECO
^^^^^^^^^^^^^^^^^^^^^^^

1. Take the spare of the function needed from the island nearest to the
   logic it joins (``spares.txt`` lists every spare and its place).
2. Clear dont_touch on the spare and on its island's tie net. OpenROAD
   refuses to reconnect a pin of a dont_touch cell (ODB-0369).
3. Disconnect each input that the change uses from the tie net, which cuts
   its tie connection, and connect the new net. A gate's output has no net
   until the ECO gives it one. Inputs that the function leaves unused stay
   on the tie.
4. Route as in the routed ECO: incremental global routing around the
   edits, the wires of every touched net destroyed (the tie net among
   them), then the detailed router.

For example, if a register must take ``x`` whenever ``en`` is high and
hold otherwise, the nearest spare flop gets D from an AO22 (A1 = ``en``,
A2 = ``x``, B1 = ``en`` inverted, B2 = the register's own output). One
inverter makes ``en`` inverted and a second turns QN into the register's
output for the AO22 and the new loads. That is one flop, one AO22 and two
inverters from a single island.

Checks
^^^^^^

scripts/check_spares.tcl judges a layout (``ODB``). Given the same layout
at placement as well (``PLACED_ODB``), it also fails any spare that moved,
changed master or orientation, or appeared or vanished since. With
``STAGE=placed`` it judges a layout before the clock tree. It ends with
``PASS spares`` or ``FAIL spares`` and exits non-zero on a fail or on any
state it cannot read.

================================ =============================================
rule                             bar
================================ =============================================
spare gates                      at least 1% of the logic cells
functions                        inverter, NAND2, NOR2, AOI or OAI, MUX or XOR,
                                 buffer
flops on clk                     at least 32, traced through the tree to the
                                 port, none behind a clock gate
flops on hclk                    at least 8 within 20 um of an hclk flop of
                                 ``u_ahb_regs`` or ``u_cfg_cdc``
spare area                       at most 100 um2
distance                         every logic cell within 20 um
connections                      every input, D, SE and SI on the island's
                                 tie net, every output open
holds                            every spare and tie net dont_touch (flops
                                 only after the tree), every spare FIRM
place                            on a row site in the row's orientation, no
                                 overlap, off every keep-out
final only                       tie nets routed
================================ =============================================

tests/cases/spares_far_island.tcl moves the island nearest the middle of
the north edge, which stands in the channel of the northwest SRAM copy, to
the northwest corner of the core. The check must then fail on distance.

Measured
^^^^^^^^

On the release layout (runs/release_1_3.rst), ``make check-spares`` gave
``PASS spares: 561 gates (1.06% of 53083 logic cells), 41 flops (33 clk,
8 hclk), 70.28 um2, 33 islands, farthest logic cell 16.15 um``, with no
spare moved or resized since insertion.

================================== ==========================================
figure                             value
================================== ==========================================
islands                            33 (7 x 5 grid, 2 points in the gaps)
spare gates                        561, 1.06% of 53,083 logic cells
spare flops                        33 on clk, 8 on hclk (18.5 um at most from
                                   a register-file or crossing flop)
area                               53.89 um2 gates, 14.94 um2 flops,
                                   1.44 um2 ties, 70.28 um2 in all
farthest logic cell                16.15 um from a spare cell
insertion                          2.6 s in the flow's resize stage
planted case                       ``FAIL spares: 335 logic cells lie over
                                   20 um from every spare cell``, on a copy
                                   of a 1.3 placement with one island moved
                                   to the northwest corner
================================== ==========================================

Before the release, the spares were tried on the 1.1 placement through the
flow's resize, detailed placement, clock tree and global routing steps,
then, with 21 gates and two clk flops an island, through a full trial of
the 1.3 flow. No spare moved or changed master in either, and in the trial
the structure, equivalence and RTL checks of sign-off passed with the
spares in.

Not run or not covered:

- No ECO has used a spare yet, so cutting a tie connection and rerouting
  it is untried. The ID change of scripts/eco_id_byte.tcl, which moves
  loads between tie cells in the same way, was routed on a copy of the
  rehearsal layout (runs/release_1_3.rst).
- After an ECO the check would fail every spare that the ECO used, since
  its inputs leave the tie net. It has no list of used spares yet.
- The two south corners and the northwest corner hold little logic. The
  six islands there are the nearest island for few standard cells, but
  they are kept, since a fix near the edge ports is as likely as any.

Release 1.4: CLIP_LOST by metal
-------------------------------

Revision 1.4 of the interface adds CLIP_LOST, bit 16 of CLIP_COUNT, and
changes the ID to 0x4543_0104. It is built on the routed 1.3 block without
adding, removing, moving or resizing a cell: five spares from two islands
make the flag and its readback, and three ID bits move to the other cell of
their tie pairs. The RTL, model and bench changes are patches in
``eco/clip_lost``, which ``make`` applies to a copy of the locked sources
in ``build/eco_lost/src``, and the layout change is ``make eco-lost``.

The flag
~~~~~~~~

In the RTL the flag is one register beside the count:

.. code-block:: systemverilog

   clip_lost <= (!clip_clear && clip_lost) || clip_sum[16];

``clip_sum[16]`` is the carry out of the count's adder, which is set
exactly when the sum passes 65,535. The routed 1.3 netlist already has
every term of the next state as a net, so the patch needs no new compare.
We found them by evaluating the function of each candidate net over every
value of its support (21 registers for the carry).

================== =========================================================
term               net of the 1.3 layout
================== =========================================================
clip_sum[16]       ``_025232_`` (NOR2 ``_078483_``), fanout 14, feeds the
                   count's stop
clip_clear         ``net4485`` (buffer ``place4497``), fanout 7
not in reset       ``net4813`` (buffer ``place4825``), the count's own
                   synchronous reset term, fanout 19
capture and index  ``_017192_`` (NAND2 ``_069359_``), low when the readback
37 (CLIP_COUNT)    captures the CLIP_COUNT word, fanout 10
old bit 16         ``_004603_`` (AOI21 ``_069351_``), the next state of
                   ``rb_hold[16]``, which reads 0 on a CLIP_COUNT capture;
                   synthesis names that register
                   ``u_cfg_cdc.rb_data_hclk[16]``
================== =========================================================

The spare flop has only QN, so the flag is kept inverted on its output.
With ``n`` for that output:

- keep = NOR2(clip_clear, n), the old flag when no clear lands;
- next = OA21(keep, clip_sum[16], not in reset);
- read = NOR2(_017192_, n), the flag during a CLIP_COUNT capture;
- bit 16 = AO21(read, read, old bit 16).

An island holds one NOR2, so the second NOR is the island's AOI22 with
its inputs in pairs, and the AO21 with both AND inputs on ``read`` is an
OR. The readback terms come from the clip counter's corner of the block,
while ``rb_hold[16]`` sits 42 um north of it, so the NOR for the readback
stands in island 18 with the flag, and only its output travels north.

======== ===================== ====================================== ==================
island   spare                 pins                                   net of the output
======== ===================== ====================================== ==================
18       ``spare_i18_flop_0``  D = next, SE = ``net6198``,            ``eco_lost_n``
         (SDFHx1)              SI = ``_002381_``, CLK unchanged
18       ``spare_i18_nor2_0``  A = ``net4485``, B = ``eco_lost_n``    ``eco_lost_keep``
18       ``spare_i18_oa21_0``  A1 = ``eco_lost_keep``,                ``eco_lost_next``
                               A2 = ``_025232_``, B = ``net4813``
18       ``spare_i18_aoi22_0`` A1, A2 = ``_017192_``,                 ``eco_lost_read``
                               B1, B2 = ``eco_lost_n``
31       ``spare_i31_ao21_0``  A1, A2 = ``eco_lost_read``,            ``eco_lost_word16``,
                               B = ``_004603_``                       to ``rb_hold[16]``
                                                                      D
======== ===================== ====================================== ==================

``eco/clip_lost/spares.tsv`` holds this table as ``scripts/eco_spares.tcl``
applies it. Island 18 (129.1, 62.4 um) is 7.9 um from the clip counter and
3.4 um from ``clip_count[10]``, the flop on the same clock leaf whose scan
input the flag takes, and island 31 (128.8, 110.7 um) is 7.7 um from
``rb_hold[16]``. Afterwards island 18 has 14 of its 17 gates and no flop
left, island 31 has 16 gates, and the other 31 islands are untouched.

Scan
~~~~

The flag is linked into the chain of ``clip_count[10]``, as "Spare flops
and scan" describes. Its SI takes ``_002381_`` (QN of
``u_sign_delay.update_signs[37]``, which fed ``clip_count[10]``), its QN
feeds ``clip_count[10]``'s SI, and SE moves from the tie to ``net6198``,
the scan enable of that flop. Both flops hang on the clock leaf
``clknet_leaf_124``, so the new shift path has no skew of its own. Left out
of the chain, the flag's D, its keep term and its readback would be
untestable by scan, and a tester could not set or observe it. The link
costs two pin moves and the scan-enable net, and it makes chain 4 579
flops long (0.12% over the mean of the clk chains) and changes its
inversion, which ``make eco-lost-check-scan`` measures by shifting.

ID
~~

0x03 to 0x04 changes bits 0, 1 and 2. Bits 0 and 1 move their two loads
from ``u_high`` to ``u_low`` of their pairs and bit 2 from ``u_low`` to
``u_high``. ``scripts/eco_id_swap.tcl`` does the move, for both
``scripts/eco_id_byte.tcl`` and the ECO.

Routing with the upper layers held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change may alter the masks of M1 to M5 and V1 to V4 only. OpenROAD's
detailed router rips and moves neighbours of the nets it routes, whatever
their wire type, so ``scripts/eco_route.py`` routes in a scratch copy
where it cannot:

1. ``scripts/eco_spares.tcl`` makes the connections on a copy of the routed
   1.3 database, removes the wires of every net whose pins changed, and
   writes the list of those nets and the list of used spares.
2. Every other net becomes a special net, with its shapes as special
   wires, and the block is written as DEF. The router never rips special
   wires. The wire path iterator of odb leaves out a wire's patch
   rectangles (the router's small fills at vias and line ends, 96,675 of
   them here), so those are read from a DEF of the block and added.
3. A fresh session reads that DEF, routes the listed nets on M2 to M5 and
   writes them as DEF. On the flow's routed database the router crashed
   while writing pin access back (signal 11 in
   ``updateDbAccessPoints``), which is why it starts from DEF.
4. The wiring of the listed nets is copied from that DEF into the edited
   database, whose other wires were never touched, and the flow's report
   and GDS steps run on the result.

The router keeps the plain spacing to special wires but not their corner
spacing. The first routing passed the router with no violation and broke
that rule six times in sign-off's routing check (ten times, three of them
end-of-line keep-outs, while the patches were still left out). We tried
doubling the spacing of the routed nets with a non-default rule; the
router then stalled at 72 to 80 violations next to pins and rails. Small
obstructions (0.06 um squares) on the layer of each finding, listed with
their reasons in ``eco/clip_lost/keepouts.tsv``, keep the routed nets away
from those corners. The second routing left one more finding, and the
third none. ``eco/clip_lost/reroute.tsv`` can name held nets to route
again with the change, where no keep-out leaves a pin reachable. It is
empty in 1.4: with the patches left out, one such net had been needed
beside ID bit 1.

============================== =============================================
nets routed again              why
============================== =============================================
``eco_lost_*`` (5)             new
``_002381_``, ``_004603_``,    a pin added or removed
``_017192_``, ``_025232_``,
``net4485``, ``net4813``,
``net6198``
``spare_i18_low``,             spare inputs taken off the tie
``spare_i31_low``
``u_ahb_regs.g_id[0..2].high`` ID bits 0 to 2 (three of these six nets keep
and ``.low`` (6)               only their tie cell's pin)
============================== =============================================

That is 20 nets. None of them had a shape on M6 or above in 1.3, and the
routed ones stay on M2 to M5.
