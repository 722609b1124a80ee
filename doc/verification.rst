ec_thp verification
===================

The testbench (tb/ec_thp_tb.sv) drives ``ec_thp`` at its ports only and
compares every DAC pair, every FFE pair, every register read and every tap
readback with the reference model (model/ec_thp_model.sv). Both were
written from the ec_thp interface, not from the RTL. The model holds no
pipeline. It follows the port activity about 160 cycles behind and
computes each output from the interface's equations, so a timing rule of
the interface that the RTL misses shows up as a mismatch.

Configuration transfers land at a moment that the ports don't show. When
one lands while traffic runs, the bench searches the landing window for the
cycle that explains the outputs, and any mixture of old and new fields
fails that search. Pairs in flight at a landing are judged as the
interface allows (the DAC pair as observed, the FFE pair from the ninth PCS
pair after the landing).

Resets follow the interface's Resets section. The bench samples ``rst_n``
at each clk edge, as the synchroniser's first flop takes it in a zero-delay
simulation, and the model holds the clk domain in reset from the second
edge after that. A reset watch judges each fall of ``rst_n`` on its own
terms: for a change within 30 ps of a clk edge, the window the bench takes
for the flop's setup and hold, it allows either edge that the Resets
section allows. ``dac_valid``, ``ffe_valid``, ``dac_sample`` and
``ffe_sample`` must be 0 from the clearing edge, with both valids still
high in the cycle before it when pairs go in at full rate, and must stay 0
until the clk domain has left the reset. A monitor fails any change of a
clk port off a rising clk edge, and of ``scan_out[7]`` off a rising hclk
edge. In the RTL ``scan_out`` is 0, but in the final netlist each bit
follows the last flop of its chain, and chain 7 shifts on hclk. The first
form of the monitor also watched ``scan_out[7]`` against clk, and gate-level
simulation of the final netlist failed every run on it. The hclk form
fails on an RTL copy whose ``scan_out[7]`` toggles on clk. A TAPk or BW read that meets ``rst_n`` must
end with OKAY within 12 wait states, and return 0 where the Resets section
says so. Each of these checks was seen to fail on a broken copy of the RTL
(the synchroniser's asynchronous clear put back, a third synchroniser
stage, a one-cycle reset pulse, the DAC and FFE port registers cleared
asynchronously, the DAC valid without its reset, the readback abort taken
out of the AHB slave), and the copies were discarded.

Runs
----

The bench has twelve runs, 3.0 s of simulation in all under Verilator.

============================================ ==================================================
run                                          what it covers
============================================ ==================================================
``+test=workload``                           sustained full rate with adaptation on and a
                                             six-tap echo over the head and the windows;
                                             prints the throughput figures
``+test=gaps``                               the 225-in-256 strobe at nine phases, gaps 0 to 3
                                             cycles after a marked pair, an echo 10 cycles
                                             after its pair leaves at ``HEAD_DELAY`` 16, an
                                             assertion that each FFE pair used E[j]
``+test=adapt0``, ``+test=adapt16``          convergence on head and window echoes at
                                             ``ERR_DELAY`` 0 and 16, and single errors with
                                             every accumulator read back
``+test=ahb`` (seeds 1, 3 and 4)             AHB-Lite protocol checker, zero-wait reads, a read
                                             right after a write of the same word, IDLE and
                                             BUSY, narrow writes, clamping, transfers in the
                                             first cycles after ``hresetn``, writes in every
                                             cycle of a transfer; seed 4 drifts hclk to
                                             5.012 ns
``+test=resets`` (seeds 1, 2 and 4)          each reset alone in mid-traffic and at its minimum
                                             length, both together, resets swept over a
                                             transfer, the first access after each reset, a
                                             power-up with stale history as bait; ``rst_n``
                                             falling and rising at random phases of clk, 1 to
                                             5 ps before or after an edge among them, in full
                                             traffic, in a transfer and in a tap read, each
                                             fall judged at its clearing edge; TAPk and BW
                                             reads with their address phase while ``rst_n``
                                             is low and reads that ``rst_n`` interrupts up to
                                             3.75 ns after their address phase, each answered
                                             0, and a live read after each reset; the seed
                                             moves the phases, and seed 4 drifts hclk to
                                             4.988 ns; from 1.3 also the clip counter,
                                             ``hresetn`` over TAPk, BW and CLIP_COUNT
                                             reads, and CLIP_CLEAR across ``rst_n``
``+test=precoder``                           every tap, previous output and symbol (16 x 256 x
                                             4), against a function written from the
                                             requirement's sentence
``+test=extremes``                           the ends of every input and register range,
                                             saturated taps and baseline wander; the clip
                                             counter from 1.2, and from 1.3 a CLIP_CLEAR
                                             that lands as the count reaches 65,535
============================================ ==================================================

Results of ``signoff run signoff/ec_thp.toml --only design,bench,coverage,mutants``
on the working tree after commit 626ca6b: the bench passes 16 of 16 items,
coverage reaches 100% of lines (461 of 461) and 98.88% of branches (177 of
179), and the mutants check catches 27 of 30 drawn mutants and 18 of 20 in
control logic. The two branches left are the reset synchroniser's
``test_mode`` bypass, which no run drives, and the register file's hold
branch, which its clock gate reaches only with ``scan_en`` high.

Mutants that survive
--------------------

Four drawn mutants survive (29 of 30 over all modules and 17 of 20 in
control logic are caught). Each was run again against every run of the
bench. None of them changes anything that the interface lets a port show,
for the reasons below, so the port-level bench can't catch them. The bench
is locked for release 1.1, so each got a unit bench of its own module
instead (``scripts/unit_tests.sh``, ``make check-unit``, the benches in
tests/unit). A unit bench checks what the module itself must do and may
look at its internal signals. Sign-off's mutants check still runs the
locked bench alone, so its figures above do not change.

===================================================== ========================================== ========================================
mutant                                                why no port shows it                       unit bench that catches it
===================================================== ========================================== ========================================
reset of the history write flag lost (echo_history)   the extra write after a reset goes into    ``history_reset``: no SRAM write in a
                                                      the slot of a pair from before the reset,  cycle after an edge with ``rst_n`` low,
                                                      which reads as zero and is rewritten       with an advance ending at the reset edge
                                                      before any window reaches it               in 36 of 48 resets
readback capture ignores its acknowledge (cfg_cdc)    the word is captured twice, one clk cycle  ``readback_capture``: one capture a
                                                      apart, and both fall inside the window     read, and ``rb_hold`` unchanged while
                                                      that the interface allows for a readback   ``rb_ack`` is high
holding copy reloads on every hclk edge (cfg_cdc)     the clk side takes the copy within three   ``config_hold``: ``hold`` unchanged at
                                                      clk edges, before the next hclk edge, at   every hclk edge while a transfer is in
                                                      the specified clock periods                flight
SRAM read clock gate always open (clock_gate in       the macro then reads on every edge, and    ``sram_read_gate``: the macro's read
sram_2p_64x64)                                        the wrapper still takes its output only    clock rises only in cycles with
                                                      in the cycle after an enabled read, so     ``read_enable`` high, and its write
                                                      only power changes                         clock only with ``write_enable`` high
===================================================== ========================================== ========================================

Each mutant is written as a patch (tests/cases/unit_*.patch), and each is
a ``[[fault]]`` of the sign-off configuration, so every sign-off run sees
its bench fail on it. Run by hand, each patch failed its own bench and
none of the others::

    FAIL unit history_reset: 36 SRAM writes in 769 cycles after a reset edge (48 resets, 36 of them on an advance)
    FAIL unit readback_capture: 240 of 240 reads captured other than once, 0 unanswered
    FAIL unit config_hold: hold changed at 201 of 635 and 257 of 731 hclk edges in flight (clk 1.25 and 6.25 ns)
    FAIL unit sram_read_gate: rclk rose 1181 times in cycles with read_enable low and missed 0 reads (1908 read cycles of 3089)

On the release 1.1 layout, ``signoff run signoff/ec_thp.toml --only faults``
at commit bdf987b planted all thirteen faults of a plain run, the four new
ones among them, and each failed its check (``PASS faults 13 of 13 items
passed``).

The patches are close to the drawn mutants but are not the sign-off
tool's own mutations. The read-gate patch gives ``u_read_gate`` a copy of
the clock gate whose latch is tied to 1, and leaves every other gate as it
is. The history bench shows its mutant only when an advance ends exactly
at the first reset edge, which it drives on purpose. ``config_hold``
treats ``cfg_req | cfg_ack_hclk`` as the handshake being busy, and it also
runs a phase with clk at 6.25 ns, slower than hclk and outside the
specified periods. At the specified periods only its ``hold`` check
catches the mutant. The benches use fixed stimulus and name internal
signals, so a renamed signal stops the build rather than passing.

Other checks
------------

The project's own scripts cover what ``signoff`` does not measure:

================================ ===============================================
script                           checks
================================ ===============================================
scripts/sim_4state.sh            four-state power-up simulation in Icarus: no
                                 output is X or Z once the resets have reached
                                 it (clk ports from the third clk edge, hclk
                                 ports from the first hclk edge), and from 1.3
                                 ID, BW and CLIP_COUNT read back exactly
scripts/unit_tests.sh            unit benches of echo_history, cfg_cdc and
                                 sram_2p_64x64 in Icarus, one for each
                                 mutant that survives the port-level bench
scripts/scan_shift.sh            a shift through every scan chain of a netlist,
                                 every scan flop but the spares on a chain
scripts/check_chains.py          the chains traced in the final netlist: one
                                 clock a chain (chain 7 on hclk), the longest
                                 clk chain at most 1% over their mean
scripts/check_spares.tcl         spare gates at least 1% of the logic cells,
                                 the required functions, at least 32 spare
                                 flops on clk and 8 on hclk by the register
                                 file, every logic cell within 20 um of a
                                 spare, inputs on tie nets, outputs open,
                                 holds, no spare moved or resized since
                                 insertion, at most 100 um2
scripts/check_id_ties.tcl        the 16 ID tie cells held, side by side, and
                                 the low byte that they give equal to the RTL's
scripts/check_slvt.tcl           SLVT share of the standard cells, at most 10%
                                 (the specification's 28% is a hard limit)
scripts/check_hold_buffers.tcl   hold buffers on the routed block, at most 2,500
scripts/check_clock.tcl          clk insertion delay at most 350 ps and skew at
                                 most 80 ps at SS, FF and TT, and clock-pin
                                 slew at most 60 ps at TT with the SRAM pins,
                                 one corner a session
scripts/check_layers.tcl         no signal above M7
scripts/check_floorplan.tcl      utilization 46% within 0.5, the die 4:3 within
                                 a site width and a row height, keep-outs, pin
                                 sides, macro band and orientation, layer
                                 settings
scripts/check_views.sh           the hand-off views against each other and the
                                 routed block: pins, die size, and every arc
                                 of each model in a wrapper (input setup at
                                 SS, input hold at FF, clk-to-output at both),
                                 at most 5 ps optimistic and 20 ps pessimistic
================================ ===============================================

The SLVT share of 10% and the 2,500 hold buffers are targets of release
1.1, not of the specification. A miss of either may stand in signoff/pending
under ``slvt_share`` or ``hold_buffers``, and the script then reports it as
open, with its figure, and does not fail. A row whose target is met fails
the script until it is removed.

Each has a bad design input in tests/cases (a cut chain, a lost reset, a
detour on M8, cells swapped to SLVT, a slow clock leaf, weak SRAM clock
gates, other buffers named as hold buffers, a die made taller, a renamed
pin in a timing model, a timing model 20 ps optimistic on one input, a
netlist with one chain longer than the rest, a spare island moved into a
corner, an ID bit moved to its other tie cell, an ID tie cell moved 20 um
from its partner), and signoff/ec_thp.toml lists each as a
``[[fault]]``, so every sign-off run plants it in a copy and shows that the
check fails on it. The scan chain fault runs only at a release, because a
shift takes about two minutes. Two of them have limits of
their own. Icarus 13 can't read some of the RTL's packed-array assignments,
so the four-state simulation runs a Yosys elaboration of the RTL (no
optimisation). A multiplexer with an unknown select gives X there where the
RTL would take one branch, so it is more pessimistic than the RTL. The scan
shift runs in Verilator, which has no X, so a chain passes only when the
pattern pushed in comes out at the right length.

Revision 1.2
------------

Revision 1.2 adds the receive clip counter (the ec_thp interface,
Revision 1.2). In release 1.2 its RTL, model and testbench changes were
patches on the release 1.1 sources, and ``scripts/eco_sources.sh
eco/clip_count build/eco_clip/src`` applied them to a copy, which the ECO's
own sign-off configuration checked. Release 1.3 carries them in the sources
(see Revision 1.3). The bench keeps its twelve runs and every 1.1 check.
The new checks sit at the end of the extremes run, after its 1.1 steps,
which therefore run as before.

The model counts clipped samples from its own differences a - E - bw, in
the cycle in which each pair is on the FFE port, and restarts the count
from that cycle's samples at a landing that carries CLIP_CLEAR. A
CLIP_COUNT read is judged like a TAPk read: the count must have stood at
the value read in some clk cycle of the read. Where the model takes an FFE
pair as seen after a landing, it can't tell a clipped 1023 from an
unclipped one, so it keeps the count as a range. The reads that the table
calls exact also fail when that range is wider than one value. A landing
that changes nothing the pairs in flight use (CTRL alone, with errors off
and traffic paused, or a clear bit alone) is modelled exactly, with no
pair taken as seen.

The extremes run first clears the taps and fills the history with +96
(symbol +3 at precoder tap 0), so that every tap sees the same signs and
single errors move all 36 taps alike. Taps at 1 with random symbols then
give estimates within about 20 of 0, which puts the ADC codes at each end
of the range right at the clip point. Taps at 511 with +96 samples give an
estimate of 27,594, so every sample clips.

======================================= ============================================================
check                                   how the extremes run makes it
======================================= ============================================================
both lanes, both signs                  bw at 511 with ADC codes -512 to -505, then bw at -512
                                        with codes 504 to 511, 1,600 cycles each; the run fails
                                        unless each lane has 100 clipped samples at each limit
1023 and -1024 that must not count      the same phases; the run fails unless each lane has 20
                                        unclipped outputs at each limit (61 to 95 in the run)
gaps in ``ffe_valid``                   the 225-in-256 strobe for half of each phase and at the
                                        stop, and paused traffic, where the last difference
                                        stays clipped in the pipeline
stop at 65,535                          30,000 cycles of clipped pairs, then 4,000 with the strobe,
                                        then an exact read of 65,535 (70 us of simulation in all)
clear with traffic paused               CTRL = 0x400 before the first phase and before the stop;
                                        exact reads of 0
landings without the clear              CTRL and STEP writes between phases; exact reads after
clear landing in clipped traffic        CLIP_CLEAR with TAP_CLEAR in one write while every sample
                                        clips; the bench searches the landing window for the cycle
                                        at which the cleared taps reach the FFE port, as for any
                                        landing, and the exact read afterwards must hold the
                                        clipped samples from the landing cycle on (about 20)
reads during a clear                    three CLIP_COUNT reads while that transfer lands
``rst_n``                               at 65,535 with every sample clipping: a read whose address
                                        phase ``rst_n`` follows by up to 3.75 ns, and reads while
                                        it is low, each 0; an exact read of 0 afterwards
``hresetn`` alone                       a THP_TAP transfer in flight and CLIP_CLEAR written behind
                                        it when ``hresetn`` falls; exact reads in the first hclk
                                        cycle after it and after the transfer, both unchanged
ID and CTRL[10]                         every ID and CTRL read of every run, through the model's
                                        register file
======================================= ============================================================

Results of ``signoff run signoff/ec_thp_clip.toml --only
design,bench,coverage,mutants`` on the patched copy: the bench passes 16
of 16 items, with 5.5 s of simulation in all against 3.7 s for 1.1 (the
extremes run takes 0.5 s of wall time, the precoder run 1.7 s), coverage reaches 100% of lines (481 of 481) and
98.97% of branches (193 of 195, the same two as 1.1), and the mutants
check catches 29 of 30 drawn mutants and 17 of 20 in control logic. Its
draw holds one mutant of the counter (the register file's CLIP_CLEAR
stuck at 0), which the extremes run catches, and the survivors are the
four of 1.1 above. The base still passes its own bench run, 16 of 16.

Faults
~~~~~~

Three patches in tests/cases plant a counter bug. In 1.2 they named the
patched copy. Applied to a copy of build/eco_clip/src and run through
``signoff run --only bench`` with a configuration pointing there, each
failed the extremes run and passed the other eleven (15 of 16 items):

======================= =============================== ===============================================================
patch                   bug                             what the extremes run prints
======================= =============================== ===============================================================
clip_no_enable.patch    the clipped flags are taken in  ``CLIP_COUNT read 1568 during cycles 16017..16041, model held
                        every cycle, ``ffe_valid`` or   1479..1479``, the first exact read after the -1024 phase, and 5
                        not                             errors in all
clip_no_clear.patch     CLIP_CLEAR never clears         ``CLIP_COUNT read 6522 during cycles 14353..14377, model held
                                                        0..0``, the read after the first clear, and 13 errors in all
clip_no_stop.patch      the count wraps past 65,535     ``CLIP_COUNT read 1882 during cycles 53213..53237, model held
                                                        65535..65535``, and 2 errors in all
======================= =============================== ===============================================================

Each patch was also a ``[[fault]]`` of the ECO's sign-off configuration,
applied from the project root (the patches then named build/eco_clip/src),
beside the fault of the patch check (``tests/cases/eco_patch_swapped_input.sed``,
which gives one count bit ``scan_en`` for its adder output in the final
netlist, and which ``make eco-check-patch`` must report). Sign-off's faults
check on the rehearsal ECO layout caught all four.

Ten more bugs, planted in a scratch copy and each selected by a plusarg in
one build, failed the extremes run too: unclipped outputs at a limit
counted, lane 1 not counted, the clear dropping the samples of its own
cycle, the stop stuck at 65,535, the count or the held flags without their
reset, the register file's CLIP_CLEAR kept through ``hresetn``, kept after
its transfer or set by every CTRL write, and the clear acting outside a
landing.

``scripts/unit_tests.sh`` and ``scripts/sim_4state.sh`` take the root of the
sources under test from ``SRC`` (the project root by default), so
``SRC=build/eco_clip/src`` ran them on the patched copy with the project's
own benches. Both passed on the copy and on the base, and each unit case
in tests/cases still failed its bench on the copy. The unit benches left
the new ``cfg_cdc`` ports unconnected, which Icarus accepts.

What the checks leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Only the extremes run, at seed 1 and hclk 5.0 ns, read CLIP_COUNT. The
resets runs clip too (28,164 to 32,166 clipped samples in their 1.2 steps,
by the model's count), but no other run read the count, and the ``rst_n``
checks of the counter are one fall at one random phase, not a sweep. A
clear that lands in the cycle the count reaches 65,535 was not driven, nor
``hresetn`` falling while a CLIP_COUNT read waits, nor a CLIP_CLEAR carried
by the first transfer after ``rst_n``. The clear in traffic relies on the
interface's timing of TAP_CLEAR in traffic, which 1.1 checked only with
traffic paused, so a fault in both would show as a failed landing search,
not as a wrong count. ``config_hold`` did not watch ``hold_clip_clear``,
which loads with ``hold``, and the four-state bench never read
CLIP_COUNT. Revision 1.3 adds a check for each of these except the
``rst_n`` sweep and the shared timing of the two clears.

Revision 1.3
------------

Release 1.3 is a new base layout whose RTL carries the clip counter, so
rtl/, model/ and tb/ now hold what the 1.2 patches added, and
signoff/ec_thp.toml checks them directly. The ID is 0x4543_0103, with its
low byte built from tie cells (the ec_thp interface, Revision 1.3). The
model's register file returns the new ID, which every ID read of every run
compares. The bench keeps its twelve runs and every check of the patched
1.2 bench. The new cases sit at the end of the extremes run and of the
three resets runs, after their 1.2 steps, which therefore run as before.
Sign-off allows no more than twelve runs, so the clipping at other seeds
went into the resets runs rather than into a run of its own.

Every new read is exact. Traffic is paused and errors are off while they
are made, so the taps, BW and the count stand still, and the landings in
between change nothing that a pair in flight uses. Each resets run makes
27 CLIP_COUNT reads, all of them exact.

=========================== ====================== ========================================================
case                        runs                   what it checks
=========================== ====================== ========================================================
clipping at other seeds     resets (seeds 1, 2 and taps at 511 and BW at 254 over a history of +96, then
                            4, hclk 4.988 ns at    600 cycles in which every sample clips, half of them
                            seed 4)                with the 225-in-256 strobe; exact reads after a clear,
                                                   after the traffic and after a CTRL landing without the
                                                   clear
``hresetn`` over reads      resets (seeds 1, 2 and a TAPk (k drawn by the seed), a BW and a CLIP_COUNT
                            4)                     read, each with ``hresetn`` falling at its minimum
                                                   length of 4 hclk cycles in each hclk cycle of the read
                                                   in turn, from its address phase to the one after its
                                                   answer. A read answered before the edge that takes
                                                   ``hresetn`` must return the exact value, and any other
                                                   must end with 0 in the cycle after that edge. In the
                                                   first hclk cycle after ``hresetn`` the next live
                                                   register (BW after TAPk, CLIP_COUNT after BW, TAPk after
                                                   CLIP_COUNT), THP_TAP and ID are read back to back, and
                                                   after the transfer that ``hresetn`` starts, every
                                                   register and both live registers. THP_TAP is written
                                                   before each fall, so that its reset shows.
CLIP_CLEAR after ``rst_n``  resets (seeds 1, 2 and CTRL = 0x401 written in the middle of an ``rst_n`` of 10
                            4)                     hclk cycles, so that the transfer which the register
                                                   file starts after it carries the clear. The taps then go
                                                   back to 511 and the samples clip. An exact read (588 at
                                                   every seed) is followed by a CTRL landing without the
                                                   clear, after which the count must read the same.
CLIP_CLEAR at the stop      extremes               a CLIP_CLEAR that lands in the cycle in which the count
                                                   reaches 65,535, as below
=========================== ====================== ========================================================

A landing can't be seen at the ports, so the extremes run first measures
one. A TAP_CLEAR written in clipped traffic lands where the cleared taps
reach the FFE port, and the landing search finds that cycle. A CTRL write
from an idle handshake is in force 14 clk cycles after the hclk edge that
starts its address phase. The delay is the same for every such write while hclk is a
whole number of clk periods, which is why this case runs at 5.0 ns. The
run then takes the count to exactly 65,534 (a clear, then 32,767 pairs
that clip in both lanes, counted out by the bench) and pauses. One more
such pair is accepted so that it is on the FFE port in the landing cycle
of a write of CLIP_CLEAR with TAP_CLEAR. The search places that landing
from the cleared taps, and the model counts the clears that land in the
cycle in which the count reaches the stop. The run fails unless there is
exactly one. The exact read afterwards must hold the 2 samples of the
landing cycle and those after it (20 in all), not 65,535. Note that E[j]
takes its taps from six PCS pairs earlier, so after the taps change with
traffic paused, a few pairs must go before the count can be planned.

Results
~~~~~~~

``signoff run signoff/ec_thp.toml --only design,bench,coverage,mutants -j 7``
on the working tree after commit ed5ff17, with the 1.3 sources in place:

========== ======================================================================
check      result
========== ======================================================================
design     14 of 14 items
bench      16 of 16 items, 3.6 s of simulation CPU time in all (5.5 s for the
           patched 1.2 copy in its own run)
coverage   100% of lines (482 of 482), 98.98% of branches (195 of 197, the same
           two as 1.1)
mutants    29 of 30 over all modules and 17 of 20 in control logic, one more
           proved equivalent (``adc_valid`` stuck at 1 in the enable of the ADC
           port register); the survivors are the four of 1.1 above (25, 94, 104
           and 108 of the draw)
========== ======================================================================

======================================== ======== =========
run                                      CPU time simulated
======================================== ======== =========
``+test=workload``                       0.03 s   7 us
``+test=gaps``                           0.03 s   9 us
``+test=adapt0``                         0.04 s   14 us
``+test=adapt16``                        0.04 s   14 us
``+test=ahb``                            0.25 s   15 us
``+test=resets``                         0.36 s   58 us
``+test=precoder``                       1.29 s   421 us
``+test=extremes``                       0.44 s   112 us
``+test=resets +seed=2``                 0.36 s   58 us
``+test=ahb +seed=3``                    0.24 s   15 us
``+test=ahb +seed=4 +hclk_ns=5.012``     0.20 s   15 us
``+test=resets +seed=4 +hclk_ns=4.988``  0.37 s   57 us
======================================== ======== =========

The draw holds one mutant of the counter, the register file's CLIP_CLEAR
stuck at 0, which a resets run now catches. No new mutant survives.

Faults
~~~~~~

The three 1.2 patches now name rtl/cancel_out.sv and apply with ``patch
-p1`` from the project root. Three new patches plant bugs that only the new
cases reach. Each patch was applied to a copy of rtl/, built with the bench
and run through all twelve runs. Each of the three new ones passes the
patched 1.2 bench in the extremes run and the three resets runs.

================================= ================================ ============== ====================================================
patch                             bug                              runs that fail first message
================================= ================================ ============== ====================================================
clip_no_enable.patch              clipped flags taken in every     extremes,      ``CLIP_COUNT read 15881 during cycles 13069..13093,
                                  cycle, ``ffe_valid`` or not      resets (3)     model held 6474..6474`` in extremes, and 27 errors
                                                                                  in each resets run
clip_no_clear.patch               CLIP_CLEAR never clears          extremes,      ``CLIP_COUNT read 6522 during cycles 14353..14377,
                                                                   resets (3)     model held 0..0`` in extremes, and 26 errors in each
                                                                                  resets run
clip_no_stop.patch                the count wraps past 65,535      extremes       ``CLIP_COUNT read 1882 during cycles 53213..53237,
                                                                                  model held 65535..65535``
clip_stop_over_clear.patch        the stop wins over a clear that  extremes       ``CLIP_COUNT read 65535 during cycles 89649..89673,
                                  lands in the same cycle                         model held 20..20``
clip_clear_kept_after_reset.patch CLIP_CLEAR stays pending through resets (3)     ``CLIP_COUNT read 0 during cycles 45451..45475,
                                  the transfer started after                      model held 588..588`` at seed 1
                                  ``rst_n``
hresetn_read_answered.patch       a read whose answer is due at    resets (3)     ``HRESETN: read of 130 answered 0007ffff in the
                                  the edge that takes ``hresetn``                 cycle after hresetn was taken, not 0`` at seed 1,
                                  is still answered                               once for each register, each beside the bus
                                                                                  checker's ``hrdata ... outside the last cycle of a
                                                                                  read``
================================= ================================ ============== ====================================================

``config_hold`` now drives ``clip_clear_hclk`` as the register file does
(set by half of the writes, taken by each transfer start, cleared by
``hresetn``). It fails when ``hold_clip_clear`` changes at an hclk edge
while a transfer is in flight, when ``clip_clear`` in a landing cycle
differs from what the start took, and when it is high in any other cycle.
tests/cases/unit_config_hold_clip.patch lets ``hold_clip_clear`` load on
every hclk edge, and that bench alone then fails::

    FAIL unit config_hold: hold_clip_clear changed at 115 of 655 and 111 of 733 hclk edges in flight (clk 1.25 and 6.25 ns)
    FAIL unit config_hold: clip_clear wrong in 0 and 45 clk cycles, 87 and 66 of 131 and 80 landings with a clear (clk 1.25 and 6.25 ns)

As for ``hold``, only the internal check catches it at the specified
periods. The four 1.1 unit cases still fail their own bench and no other.
The ``config_hold`` case now reports ``hold changed at 206 of 655 and 268
of 733``, because the bench draws more random numbers.

The four-state bench reads ID, BW and CLIP_COUNT after the idle period,
with the clk domain ready, so the two live reads take the readback
handshake (5 wait states). Each must be defined and exact (0x4543_0103, 0
and 0), and hrdata must be 0 in every wait state. The ID read goes through
the RTL's ``id_tie`` modules. tests/cases/4state_no_clip_count_reset.patch
takes the count's reset away, and the bench fails on the read
(``CLIP_COUNT is 0000xxxx (X or Z) read back``). The 1.1 case still fails,
with 529 samples.

signoff/ec_thp.toml plants the three clip_no patches as faults of the
bench. The other five patches are not faults of it yet, so sign-off's
faults check doesn't plant them, and each was run by hand only.

What the checks leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The clear at the stop needs the landing delay measured in the same run, so
it runs only in the extremes run at hclk 5.0 ns. It drives a count that
goes from 65,534 to the stop with two clipped samples, not one that lands
on 65,535 exactly from 65,533, since every pair clips in both lanes.

``hresetn`` over reads runs at its minimum length only. The readback's
guard against the answer of a request that outlives a cut read
(``rb_live`` in ``cfg_cdc``) is never needed there, because at 4 hclk
cycles that answer has come and gone before the first read after
``hresetn`` asks. A copy whose ``rb_done`` leaves the guard out
passed all twelve runs, so a fault in it goes unseen.

The clipping in the 1.2 steps of the resets runs is still not read as a
count, since the new reads start after a clear. The ``rst_n`` case writes
CLIP_CLEAR while ``rst_n`` is low. A clear written just before ``rst_n``
falls, whose transfer is lost in the reset, is not driven.

Gate-level simulation and sign-off's faults check were not run for this
change.

Revision 1.4
------------

Release 1.4 adds CLIP_LOST (CLIP_COUNT[16]) and the ID 0x4543_0104 as a
metal-only ECO. Its model and bench changes are patches in eco/clip_lost,
applied with the RTL patch to a copy of the sources in
``build/eco_lost/src``, and signoff/ec_thp_clip_lost.toml runs the patched
bench. The patch adds cases and removes none. Sign-off allows twelve runs,
which the bench already has, so the cases sit at the end of the extremes
run and of the three resets runs.

The model keeps the flag as a range beside the count, because it can be
unsure whether a sample clipped, and a read must match the count and the
flag of the same clk cycle. It also counts each way the flag is set, so
that the bench can fail a case that was never reached.

=============================== ====================== ========================================================
case                            runs                   what it checks
=============================== ====================== ========================================================
losses at the stop              extremes               three counts from a clear, each read exactly: 65,534
                                                       plus 2 reads 0x1FFFF; 65,534 plus 1 reads 0xFFFF and one
                                                       more sample 0x1FFFF; 65,533 plus 2 reads 0xFFFF (the
                                                       count reaches 65,535 with no loss) and two more 0x1FFFF
clear in a cycle with a loss    extremes               at the stop with the flag set and clipped traffic
                                                       running, a CLIP_CLEAR with TAP_CLEAR lands; the flag
                                                       reads 0 and the count is small
clear in the cycle after one    extremes               a clipped pair on the FFE port one cycle before the
                                                       clear lands and none in the landing cycle, placed from
                                                       the landing delay that the run measures
``hresetn`` keeps, ``rst_n``    extremes               a 4-cycle ``hresetn`` leaves 0x1FFFF; ``rst_n`` of
clears                                                 exactly 20 ns in clipped traffic then gives 0
reads cut by ``hresetn``        resets (3 runs)        ``hresetn`` of 1 to 4 hclk cycles in each of cycles 0 to
                                                       8 of a CLIP_COUNT read with the flag set, then a read in
                                                       the first hclk cycle after; the flag still reads 1
reads cut by ``rst_n``          resets (3 runs)        ``rst_n`` at its minimum length just after a CLIP_COUNT
                                                       read's address phase; that read returns 0, and a read
                                                       lands in the first hclk cycle after ``rst_n`` rises
readback guard ``rb_live``      resets (3 runs)        the ``hresetn`` pulses of 1 to 3 cycles above, shorter
                                                       than the specified 4, let a cut read's answer arrive
                                                       after the next read asks; with the guard taken out of
                                                       ``rb_done``, all three runs fail
four-state power-up             ``make eco-lost-       ID 0x4543_0104 and CLIP_COUNT, bit 16 included, read
                                check-4state``         known and 0 after reset (eco/clip_lost/4state_bench.diff
                                                       sets the new ID in the check's copy of the bench)
=============================== ====================== ========================================================

Three patches in tests/cases plant a flag bug in the patched copy, and
each is a ``[[fault]]`` of the bench in signoff/ec_thp_clip_lost.toml:
``lost_no_clear`` (a clear leaves the flag), ``lost_at_65535`` (the flag
sets when the count reaches 65,535 exactly) and ``lost_cleared_by_hresetn``
(which also wires ``hresetn`` into ``cancel_out``, since that module never
sees it). Run by hand, the first failed extremes with 12 errors, the second
with 4, and the third extremes and all three resets runs.

The used-spares list has its own faults in the same file. A used spare
left off the list fails ``make eco-lost-check-spares`` (its output drives
a net) and so does an unused spare put on it (its input is still on the
tie). The flag flop left off the list fails ``make eco-lost-check-chains``
(a spare flop stands in chain 4 that no list names) and ``make
eco-lost-check-scan`` (the chains hold 4,248 flops, the netlist 4,247).

What the checks leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The readback guard is exercised only below the specified ``hresetn``
minimum, where it is needed. The clear in the cycle after a loss needs the
measured landing delay, so it runs at hclk 5.0 ns only, and it comes after
losses with the flag already set: a flag that first rises one cycle before
a clear lands is not driven. Sign-off's mutant draw put no mutant in the
new flag logic or in bit 16 of the readback, so the planted faults stand in
for mutants there. The four known survivors of 1.1 remain.
