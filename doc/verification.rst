ec_thp verification
===================

The testbench (tb/ec_thp_tb.sv) drives ``ec_thp`` at its ports only and
compares every DAC pair, every FFE pair, every register read and every tap
readback with the reference model (model/ec_thp_model.sv). Both were
written from doc/interface.rst, not from the RTL. The model holds no
pipeline. It follows the port activity about 160 cycles behind and
computes each output from the interface's equations, so a timing rule of
the interface that the RTL misses shows up as a mismatch.

Configuration transfers land at a moment that the ports don't show. When
one lands while traffic runs, the bench searches the landing window for the
cycle that explains the outputs, and any mixture of old and new fields
fails that search. Pairs in flight at a landing are judged as the
interface allows (the DAC pair as observed, the FFE pair from the ninth PCS
pair after the landing).

Runs
----

The bench has twelve runs, 2.8 s of simulation in all under Verilator.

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
                                             power-up with stale history as bait; seed 4
                                             drifts hclk to 4.988 ns
``+test=precoder``                           every tap, previous output and symbol (16 x 256 x
                                             4), against a function written from the
                                             requirement's sentence
``+test=extremes``                           the ends of every input and register range,
                                             saturated taps and baseline wander
============================================ ==================================================

Results of ``signoff run signoff/ec_thp.toml --only design,bench,coverage,mutants``
at commit f2beaf6: the bench passes 16 of 16 items, coverage reaches 99.57%
of lines and 97.79% of branches, and the mutants check catches 27 of 30
drawn mutants and 18 of 20 in control logic.

Mutants that survive
--------------------

Five drawn mutants survive. Each was run again against every run of the
bench. None of them changes anything that doc/interface.rst lets a port
show, for the reasons below, so they stand as known limits of a port-level
bench.

===================================================== ==========================================
mutant                                                why no port shows it
===================================================== ==========================================
SRAM write clock inverted (sram_2p_64x64)             address, data, mask and enable come from
                                                      rising-edge flops, so a write half a cycle
                                                      early stores the same word, and the legal
                                                      window range keeps every read off that row
reset of the history write flag lost (echo_history)   the extra write after a reset goes into the
                                                      slot of a pair from before the reset, which
                                                      reads as zero and is rewritten before any
                                                      window reaches it
byte-mask compare of copy 3 stuck (echo_history)      the wrongly written byte is overwritten by
                                                      the next pair before any window in the
                                                      legal range reads it
readback capture ignores its acknowledge (cfg_cdc)    the word is captured twice, one clk cycle
                                                      apart, and both fall inside the window that
                                                      the interface allows for a readback
holding copy reloads on every hclk edge (cfg_cdc)     the clk side takes the copy within three clk
                                                      edges, before the next hclk edge, at the
                                                      specified clock periods
===================================================== ==========================================

Other checks
------------

The project's own scripts cover what ``signoff`` does not measure:

================================ ===============================================
script                           checks
================================ ===============================================
scripts/sim_4state.sh            four-state power-up simulation in Icarus: no
                                 output is X or Z after both resets
scripts/scan_shift.sh            a shift through every scan chain of a netlist
scripts/check_slvt.tcl           SLVT share of the standard cells, at most 28%
scripts/check_clock.tcl          clk insertion delay at most 350 ps and skew at
                                 most 80 ps, one corner a session
scripts/check_layers.tcl         no signal above M7
scripts/check_floorplan.tcl      utilization, keep-outs, pin sides, macro band
                                 and orientation, layer settings
================================ ===============================================

Each was seen to fail once on a bad input. Two of them have limits of
their own. Icarus 13 can't read some of the RTL's packed-array assignments,
so the four-state simulation runs a Yosys elaboration of the RTL (no
optimisation). A multiplexer with an unknown select gives X there where the
RTL would take one branch, so it is more pessimistic than the RTL. The scan
shift runs in Verilator, which has no X, so a chain passes only when the
pattern pushed in comes out at the right length.
