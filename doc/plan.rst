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
product c y                      17       10-bit tap, 8-bit sample, \|c y\| at
                                          most 2^16
sum S of 36 products             23       36 x 2^16 < 2^22
estimate E = (S + 32) >>> 6      17
a - E - bw                       18       before saturation to 11 bits
tap update                       19       \|e_0 s_0 + e_1 s_1\| <= 256, shifted
                                          by at most 10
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
4 to 20, in a line of 45 bits (the 17 head samples and 7 samples of each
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
where the extracted block keeps at least 30 ps of setup slack at SS. The
twins share a footprint, so no wire changes. On the 1.0 layout, 10,675 of
its 10,757 SLVT cells could go back, and setup at SS fell from 107 to 65 ps.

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
build/eco_clip/src.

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
