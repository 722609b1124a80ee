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
                                             4.988 ns
``+test=precoder``                           every tap, previous output and symbol (16 x 256 x
                                             4), against a function written from the
                                             requirement's sentence
``+test=extremes``                           the ends of every input and register range,
                                             saturated taps and baseline wander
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
                                 ports from the first hclk edge)
scripts/unit_tests.sh            unit benches of echo_history, cfg_cdc and
                                 sram_2p_64x64 in Icarus, one for each
                                 mutant that survives the port-level bench
scripts/scan_shift.sh            a shift through every scan chain of a netlist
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
pin in a timing model, a timing model 20 ps optimistic on one input), and signoff/ec_thp.toml lists each as a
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
Revision 1.2). Its RTL, model and testbench changes are patches on the
release 1.1 sources, and ``scripts/eco_sources.sh eco/clip_count
build/eco_clip/src`` applies them to a copy, which
``signoff/ec_thp_clip.toml`` checks. The bench keeps its twelve runs and
every 1.1 check. The new checks sit at the end of the extremes run, after
its 1.1 steps, which therefore run as before.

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

Three patches in tests/cases plant a counter bug in the patched copy.
Applied to a copy of build/eco_clip/src and run through ``signoff run
--only bench`` with a configuration pointing there, each fails the
extremes run and passes the other eleven (15 of 16 items):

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

Each patch is also a ``[[fault]]`` of signoff/ec_thp_clip.toml, applied
from the project root (the patches name build/eco_clip/src), beside the
fault of the patch check (``tests/cases/eco_patch_swapped_input.sed``,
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
``SRC=build/eco_clip/src`` runs them on the patched copy with the
project's own benches. Both pass on the copy and on the base, and each unit
case in tests/cases still fails its bench on the copy. The unit benches
leave the new ``cfg_cdc`` ports unconnected, which Icarus accepts on both.

What the checks leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Only the extremes run, at seed 1 and hclk 5.0 ns, drives clipping. The
other runs read CLIP_COUNT only as 0, because channel traffic never clips,
and the ``rst_n`` checks are one fall at one random phase, not a sweep. A
clear that lands in the cycle the count reaches 65,535 is not driven, nor
``hresetn`` falling while a CLIP_COUNT read waits, nor a CLIP_CLEAR carried
by the first transfer after ``rst_n``. The clear in traffic relies on the
interface's timing of TAP_CLEAR in traffic, which 1.1 checked only with
traffic paused, so a fault in both would show as a failed landing search,
not as a wrong count. ``config_hold`` does not watch ``hold_clip_clear``,
which loads with ``hold``, and the four-state bench never reads
CLIP_COUNT.
