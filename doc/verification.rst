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
