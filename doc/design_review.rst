ec_thp design review
====================

The plan was reviewed against the requirements before design work, by
readers who had no part in it and worked concrete cases through it. A second
reading of the plan added cases S1 to S4. Each row gives the failing case,
its severity, the fix now in the specification (the ec_thp plan and the
ec_thp interface) and the bench run or flow run that covers it. Bench runs
are named by their ``+test=`` plusarg.

==== ========================================= ======== ============================================ ==========================
id   failing case                              severity fix                                          covered by
==== ========================================= ======== ============================================ ==========================
R1   the echo budget counted cycles as         high     delays are counted in pairs from the DAC     ``gaps``, ``workload``
     strobes, so with 225 strobes in 256                port, ``HEAD_DELAY`` runs from 16, and the
     cycles an echo 10 cycles after its DAC             estimate pipeline has seven advance stages
     pair arrived before its products
R2   the precoder had a fixed latency while    high     one advance signal moves the PCS register,   ``gaps``
     the head line and the history loaded on            the precoder, the DAC register and every
     the strobe, so a gap stored a pair twice           echo-side register
R3   the SRAMs were read on every edge, so     high     reads only on advance cycles, and the SRAM   ``gaps``
     after a gap the rotate stage took the              wrapper holds its read data
     next pair's rows
R4   the sign delay left out the error's port  high     the delay is ``ERR_DELAY`` + 4 cycles,       ``adapt0``, ``adapt16``
     register and its re-register, so errors            counting every register on the error path
     met the signs of a later estimate
R5   registered AHB inputs left the slave      high     the slave decodes the address phase into     ``ahb``, flow timing on
     unable to answer in the data phase                 registered ``hrdata`` and ``hreadyout``      ``haddr`` to ``hrdata``
R6   gated flops never saw their synchronous   high     every clock-gate enable is ORed with its     ``resets`` (power-up and
     reset                                              domain's reset                               ``rst_n`` alone)
R7   stale history after reset reached the     medium   samples from before the reset read as zero,  ``resets`` (random and X
     taps and the sign-data update                      and the head line resets to zero             start, ``WIN_DELAY`` 600)
R8   after ``rst_n`` alone the clk side ran    medium   the clk ports stay idle until the first      ``resets``
     on its reset configuration while the               configuration transfer after the reset
     register file held others                          has landed
R9   ``hresetn`` through a synchroniser        medium   ``hresetn`` is synchronous and taken         ``ahb``, ``resets``
     dropped the first transfers after it               directly by the slave
R10  the precoder rounded the product, not     medium   y = (128 x - t y + 2) >>> 2 modulo 256       ``precoder``
     the output (t = 0.25, y = 2/32, x = +1
     gave 31 for 32)
R11  two SRAM copies did not fit the middle    medium   the copies stand in a central band about     floorplan stage and its
     third of the core                                  70 um wide, derived from the outline         check script
S1   a read in the data phase of a write to    medium   such a read gets one wait state and returns  ``ahb``
     the same register returned the old                 the written value
     value
S2   ``hresetn`` in mid-transfer could give    medium   the holding copy is never reset and reloads  ``resets``
     the clk copy a mixture of fields, and              only while the handshake is idle, and a
     the two copies then differed                       transfer of the reset values follows every
                                                        ``hresetn``
S3   ``rst_n`` falling just before a clk edge  high     both edges of ``rst_n`` pass a synchroniser  ``resets`` (seeds 1, 2 and
     reached, through the synchroniser's                of two plain flops, and only its output      4): ``rst_n`` at random
     asynchronous clear, the D logic of every           drives the synchronous resets and the        phases of clk in traffic,
     synchronous-reset flop (the output valids          clock-gate enables; the outputs clear at the in a transfer and in a tap
     among them) and the clock-gate enables at          second clk edge after the first flop takes   read, its clearing edge
     any point of the cycle, so ``dac_valid``           the fall, and the minimum reset length       and the clk ports' change
     and ``ffe_valid`` could go metastable              counts that latency                          times checked
     while the DAC path and the FFE, not in
     reset, sampled them
S4   a TAPk or BW read waits on the clk side,  medium   the specification answers such a read with   ``resets``: TAPk and BW
     so a read issued while the clk domain is           OKAY and 0 within the 12 hclk cycles of wait reads with their address
     in reset, or one that ``rst_n``                    states of every TAPk or BW read, and states  phase while ``rst_n`` is
     interrupts, could wait for an answer that          which reads ``rst_n`` turns into 0           low, reads that ``rst_n``
     does not come, or take a stale one                                                              interrupts, and a live
                                                                                                     read after each
==== ========================================= ======== ============================================ ==========================

The changed reset scheme of S3 was reviewed in the same way before it was
built into a layout. The reader worked ``rst_n`` near a clk edge, in
mid-traffic, during a configuration transfer, during a tap read, at
power-up with both clocks running, as a glitch, and in ``test_mode``
through the RTL. The crossings, the readback path, the clock gates and the
constraints held in every case. Three faults were found.

==== ========================================= ======== ============================================ ==========================
id   failing case                              severity fix                                          covered by
==== ========================================= ======== ============================================ ==========================
T1   the outputs now clear at the third clk    high     the specification states the clearing edge   ``resets`` (seeds 1, 2 and
     edge after ``rst_n`` falls, while the              (E + 2), which inputs are still taken, and   4), four-state simulation
     specification, the bench and the                   the power-up window; the model, the bench    from the third clk edge
     four-state simulation expected the first           and the four-state bench follow it
T2   a ``rst_n`` pulse of one to five clk      low      none in the RTL: the minimum length of 20 ns ``resets`` (every third
     cycles left sign-delay stages from                 holds the clk domain in reset for at least   reset at exactly 20 ns)
     before the reset, which fed three tap              15 cycles, which flushes the line
     updates
T3   ``scan_out`` follows the last flop of its low      the port table says what the netlist does    scan shift check
     chain in functional use, where the port
     table said it was 0
==== ========================================= ======== ============================================ ==========================

SRAM clock gates of release 1.1
-------------------------------

Release 1.1 clocks each SRAM port through a clock gate of its own, enabled
by the port's enable, because the SRAM's Liberty view charges every clock
edge whether the port is used or not. We reviewed the RTL against the
locked macro model and timed a trial layout with the change at global
routing, at SS and FF (TT for slew), against the 1.0 layout read the same
way at the same stage. All layout figures are estimates from global-route
parasitics, and 1.0 read its latest SRAM clock pin 52.6 ps later there at
SS than at sign-off.

==== ========================================= ======== ============================================ ==========================
id   failing case                              severity fix or finding                               covered by
==== ========================================= ======== ============================================ ==========================
U1   can any bench run tell gated SRAM clocks  none     No. A copy of the RTL with a second macro    every bench run,
     from the 1.0 wiring, with the locked               beside each SRAM, clocked straight from clk, ``workload`` to
     macro model                                        matched ``read_data`` in every clk cycle of  ``resets``, beside the 1.0
                                                        all twelve runs (4.16 million SRAM cycles, 0 wiring
                                                        mismatches), and every run ends in BENCH
                                                        PASS. The ports see the same values in every
                                                        cycle. In the workload run each read port is
                                                        clocked on 4,000 of 5,852 edges and each
                                                        write port on 2,000.
U2   a read in the cycle of a write to the     none     The gated macro keeps its last word between  every bench run, same-row
     same row, and the read word held between           reads where the model gave X. The wrapper    count beside the 1.0
     reads                                              takes the macro output only in the cycle     wiring
                                                        after a read and shows ``held`` otherwise,
                                                        so ``read_data`` is unchanged. A read of the
                                                        row being written stays undefined, and no
                                                        run makes one (0 cases). The two gates of
                                                        one SRAM clock its pins within 1 ps of each
                                                        other at GRT, and the Liberty view has no
                                                        check between ``rclk`` and ``wclk``.
U3   power-up with the gate's latch unknown,   none     The latch is open only while clk is low, so  four-state simulation, and
     an enable that changes while clk is high,          a change in the high phase waits for the     the wrapper run in Icarus
     and glitches on the gated clocks                   next low phase and the gated clock cannot    (not kept in the
                                                        glitch. After power-up the latch takes the   repository)
                                                        enable in the first low phase, and the
                                                        synchronous resets of ``advance`` and
                                                        ``write_pending`` hold both enables low from
                                                        the first clk edge in reset, so the ports
                                                        take no edge after it. A stray edge before
                                                        that can only write rows that the pre-reset
                                                        mask hides (R7). A four-state run of the
                                                        wrapper against the 1.0 wiring, with X
                                                        enables for three cycles and enables toggled
                                                        twice in the high phase of 100,000 of
                                                        200,000 cycles, gave 0 mismatches and no
                                                        gated edge outside the high phase of clk.
U4   setup and hold at the SRAM inputs         medium   The SRAM pins are clocked after the          trial layout at global
     (address, data, mask, enables) against             registers that launch into them by 30 to 72  routing, SRAM pin hold at
     the gated clocks                                   ps at FF (mean 47, 1.0 43) and 59 to 108 ps  FF, then the routed ECO
                                                        at SS (mean 82, 1.0 70), derates included.   and sign-off hold
                                                        Setup keeps at least 468.8 ps at SS. Hold at
                                                        FF was repaired only to the new 10 ps
                                                        margin, with 10.7 ps at ``raddr_in[0]`` of
                                                        copy 0 odd, where the worst SRAM pin of 1.0
                                                        read 25.5 ps at the same stage. In 1.0
                                                        global routing read these pins 9 to 11 ps
                                                        optimistic against sign-off at FF, so some
                                                        may reach sign-off at 0 or below and be left
                                                        to the routed ECO. Before a routed layout is
                                                        built, the hold margin at global routing
                                                        should cover that optimism at the SRAM pins.
U5   paths from the SRAM outputs into          none     The read paths keep 489.9 ps of setup at SS  trial layout at global
     registers                                          (1.0 520.3 ps). Hold keeps 180.6 ps at FF    routing, paths through
                                                        (1.0 184.3 ps).                              ``rdata_out``
U6   enable setup and hold at the gates        none     The enables come straight from registers     trial layout at global
     (clock-gating checks)                              (``advance``, ``write_pending`` and          routing, ENA checks at SS
                                                        ``write_slot[2]``). The worst setup is 404.6 and FF
                                                        ps at SS and the worst hold 138.1 ps at FF,
                                                        both at write gates. Each gate takes its
                                                        clock one buffer ahead of a leaf, so it is
                                                        clocked about when the registers that launch
                                                        its enable are (196.7 against 201.4 ps at FF
                                                        on the worst hold path). These are the ICG's
                                                        own Liberty checks, which sign-off times
                                                        with setup and hold, as for the three gates
                                                        of 1.0.
U7   clk insertion delay, the latest register  high     The latest sink is still ``rclk`` of copy 2  trial layout at global
     or SRAM clock pin, at most 350 ps                  even, at 399.3 ps at SS against 385.9 ps for routing, SS insertion,
                                                        1.0 read the same way, so the gates add 13.4 then ``make check-clock``
                                                        ps. Its gates hang on a feed net with a 120
                                                        ps edge at SS (97 ps in 1.0) and take 80.0
                                                        ps to the pin where the BUFx12 took 73.8 ps.
                                                        1.0 signed off at 333.3 ps on this pin, so
                                                        the same increase would leave about 3 ps.
                                                        With the 16 gates resized to ICGx5 in the
                                                        timer, without new placement, the pin comes
                                                        to 390.4 ps, 4.5 ps over 1.0. Before
                                                        routing, the gates should be ICGx5, and the
                                                        gates of copy 2 even should also be fed from
                                                        a net with an earlier and sharper edge than
                                                        the nearest register's feed, until the SS
                                                        insertion at global routing is no later than
                                                        1.0's. FF reads 256.3 ps (1.0 250.1 ps).
U8   clk skew, at most 80 ps                   low      Skew runs from the latest SRAM pin to the    trial layout at global
                                                        earliest register. It is 75.4 ps at SS and   routing, skew at SS and
                                                        51.9 ps at FF, against 64.4 and 46.6 ps for  FF, then ``make
                                                        1.0 at the same stage, which signed off at   check-clock``
                                                        57.3 and 41.7 ps. The same increase leaves
                                                        about 12 ps at SS. With ICGx5 gates the SS
                                                        skew at global routing is 66.4 ps.
U9   clock-pin slew at the SRAM pins, at most  medium   ICGx3 drives each SRAM pin with a 53.3 to    trial layout at global
     60 ps at TT                                        55.5 ps edge at TT (81 to 84 ps at SS, 39 to routing, TT slew at the
                                                        41 ps at FF), where the BUFx12 gave 37 to 40 SRAM clock pins
                                                        ps at TT. That leaves 4.5 ps. Sign-off's
                                                        clock-slew limit leaves macro pins out, and
                                                        ``check_clock.tcl`` measures no slew, so a
                                                        miss here would pass unseen. With ICGx5, as
                                                        the other gates have, the edge is 34.9 to
                                                        37.4 ps at TT (52.2 to 54.9 ps at SS), and
                                                        the slew at the SRAM pins should be added to
                                                        a check.
U10  clock slew at the gates' own CLK pins     low      The gates sit on feed nets, one level above  trial layout at global
                                                        the leaves. The feed of the gates of copy 2  routing, TT slew at the
                                                        even has a 113.6 ps edge at TT, and those of gate CLK pins
                                                        copy 3 have 74 to 76 ps. In 1.0 the same
                                                        nets fed the BUFx12 inputs (89.9 ps at TT
                                                        for copy 2 even). Sign-off limits slew at
                                                        register clock pins only, so this shows as
                                                        gate delay (U7) rather than as a failed
                                                        check.
U11  port budgets                              none     Budgets count from the mean arrival at the   trial layout at global
                                                        registers, and sign-off's procedure leaves   routing, port slacks at SS
                                                        block masters out. No port path passes       and FF, then sign-off port
                                                        an SRAM gate, so the gates change nothing at skew
                                                        the ports. The trial's port slacks do differ
                                                        from 1.0's (``pcs_*`` setup at SS 123.1
                                                        against 244.6 ps, AHB input hold at FF 11.4
                                                        against 24.6 ps), but because of the other
                                                        changes built into it, not the gates.
U12  scan shift at 100 MHz and capture, with   none     The SRAMs are on no chain. In shift,         ``make check-scan``, trial
     gates that take no test enable                     ``advance``, ``write_pending`` and           layout at global routing
                                                        ``write_slot[2]`` carry scan data, so each   in mode shift
                                                        port is clocked in some shift cycles and
                                                        reads or writes junk, as it did in every
                                                        cycle before. No chain takes the macro
                                                        output in shift, and capture sees the macro
                                                        as before. In mode shift at FF the read-side
                                                        SRAM pins keep 10.7 ps of hold, as in func,
                                                        and the gate enables that could be timed
                                                        keep 165.4 ps. The SRAMs now take fewer
                                                        edges in shift.
U13  the gate's placement beside the SRAM pin  none     Each gate is placed just outside the pin     trial layout at global
                                                        edge at the pin's height. The two clock pins routing, gate locations
                                                        of an SRAM are 96 nm apart, so both gates    and delays
                                                        land on one spot and legalisation puts them
                                                        in neighbouring rows (56.376 um across,
                                                        120.960 and 121.230 um up for copy 0 even).
                                                        The wire to the pin stays short, and the
                                                        spread of the gate delay (70 to 80 ps at SS)
                                                        follows the edge at the gate input, not the
                                                        placement.
U14  power with the gated ports                none     From the edge counts of the workload run,    ``workload`` edge counts,
                                                        the SRAM clock pins now see 51% of their     then sign-off power
                                                        edges. The SRAMs' Liberty power of 34.4 mW
                                                        would fall to about 17.7 mW and the block
                                                        from 67.6 to about 51 mW, before the gates'
                                                        own power. This is an estimate, and
                                                        sign-off's power run has not been made on
                                                        the change.
==== ========================================= ======== ============================================ ==========================

The main figures at global routing are below, in ps. Insertion, skew and
slew are read without derates, and slacks with the func constraints.

============================================= ====== ============ ============
figure                                        corner 1.0          trial
============================================= ====== ============ ============
clk insertion (``rclk`` of copy 2 even)       SS     385.9        399.3
clk insertion (``rclk`` of copy 2 even)       FF     250.1        256.3
clk skew                                      SS     64.4         75.4
clk skew                                      FF     46.6         51.9
slew at the SRAM clock pins                   TT     37.2 to 39.7 53.3 to 55.5
slew at the SRAM clock pins                   SS     51.4 to 53.9 81.2 to 83.9
delay from feed net to SRAM pin, copy 2 even  SS     73.8         80.0
worst hold at an SRAM input                   FF     25.5         10.7
worst setup at an SRAM input                  SS     451.6        468.8
setup from the SRAM outputs                   SS     520.3        489.9
hold from the SRAM outputs                    FF     184.3        180.6
gate enable setup                             SS                  404.6
gate enable hold                              FF                  138.1
============================================= ====== ============ ============

The ICGx5 figures of U7 to U9 come from resizing the gates in the timer
alone. Before a routed layout is built on the change, U7 must be mended,
and U4 and U9 should be. Some things were not checked. Sign-off's gate-level
simulation, mutants and coverage were not run on the change, and neither
was its power run. No routed or extracted figure existed at the time of the review. In mode shift
the registers behind the three existing gates carried no clock in our
session, on 1.0 as well, so the SRAM write address, data and mask pins
were not timed in shift. Hold at TT was not examined.

The flow answers U7, U9 and U10 as follows. The SRAM gates are ICGx8DC,
the kit's strongest, and stay on the leaf-feed nets. A trial that fed them
one level higher slowed that whole branch, and its latest register came
15 ps later at the tree stage. On the first closing attempt of release 1.1
the latest clk sink read 362.4 ps at SS at the tree stage, against 368.9 ps
for 1.0 read the same way, which signed off at 333.3 ps.
``scripts/check_clock.tcl`` now limits clock-pin slew at TT to 60 ps with
the SRAM pins included, and a planted fault with weak SRAM clock drivers
shows it failing. U4 is left to the routed ECO, as the hold-repair
derivation in the plan sets out.

Routed figures of release 1.1, from the layout built at commit e7b2e73
(runs/release_1_1.rst): the project's clock check and sign-off's timing,
power and the ``make measure`` tables, in ps unless named.

==== ================================================ ================= =================
row  figure                                           1.0               1.1
==== ================================================ ================= =================
U4   worst hold at an SRAM input, FF (sign-off)       18.4              10.5
U4   worst setup at an SRAM input, SS (sign-off)      504.6             477.0
U7   clk insertion at SS, latest sink (own check)     333.3             329.0
U8   clk skew at SS and FF (own check)                57.3, 41.7        50.5, 47.0
U9   slew at the SRAM clock pins at TT (own check)    not measured      22.4 to 25.8
U11  ``pcs_*`` setup at SS, AHB input hold at FF      253.1, 21.1       129.4, 11.0
U11  port skew (sign-off)                             23                28
U14  power on the sustained workload (sign-off), mW   67.6              49.5
U14  SRAM Liberty power (``make measure``), mW        35.5              18.7
==== ================================================ ================= =================

Every figure passes its limit. U4: the hold cells of the tree stage and
the routed ECO bring every SRAM input to at least 10 ps at FF. U11: the
``pcs_*`` setup fell by 124 ps because the port buffers now stand beside
their pins (review finding 1 of 1.0), not because of the gates. U14: the
estimate of about 51 mW before the change is met at 49.5 mW.

