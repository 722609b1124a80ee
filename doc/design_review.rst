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

Clip counter of release 1.2
---------------------------

Release 1.2 adds the receive clip counter (CLIP_COUNT at 0x194, CTRL[10]
CLIP_CLEAR and ID 0x4543_0102) as a functional ECO on the routed 1.1 block,
as the clip counter section of the ec_thp plan sets out. We read the RTL
change against the revision 1.2 section of the ec_thp interface, worked the
cases below through it, and ran all twelve bench runs under Verilator on
the patched sources with the patched bench and model. Every run ends in
BENCH PASS. The new checks sit in the ``extremes`` run, whose log reports
about 38,000 clipped samples in each lane, 47 to 85 unclipped samples at
each limit in each lane, and 18 CLIP_COUNT reads, 10 of them against a
count that the model knows exactly. Twelve faults, each planted alone in a
scratch copy of the patched RTL, fail that run (see the fault table
below), and the copies were discarded.

Layout figures come from a trial ECO layout that the committed patch
script built on the release 1.1 layout. It was read after its routed
repair and before the flow's last stage, with the flow's Liberty and the
trial's own extraction, in the func mode of the constraints unless a row
says otherwise. The same reading of the 1.1 layout gives 29.9 ps of setup
at SS, which is the 1.1 sign-off figure, so the two layouts are compared on
like terms. The trial is not the ECO layout that sign-off will judge,
because the patch script has changed since (see C13).

==== ========================================= ======== ============================================ ==========================
id   failing case                              severity fix or finding                               covered by
==== ========================================= ======== ============================================ ==========================
C1   a read of CLIP_COUNT that meets the       none     The read and the configuration transfer use  ``extremes``: three reads
     landing of a transfer that carries                 separate handshakes. The clk side takes the  issued in the landing
     CLIP_CLEAR                                         whole count into the readback word in one    window of CLIP_CLEAR with
                                                        cycle, so the read returns the count before  TAP_CLEAR in full traffic,
                                                        the landing edge or after it, restarted from judged at the landing
                                                        the samples of the landing cycle, never a    cycle that the bench's
                                                        mixture.                                     search fixed
C2   a read of CLIP_COUNT that meets a fall of none     Index 37 goes through the same handshake as  ``extremes``: from a count
     ``rst_n``                                          TAPk and BW, so the rules of S4 hold         of 65,535, a read
                                                        unchanged. The count is cleared at E + 2     interrupted 1 ps to 3.75
                                                        with the accumulators, by the synchronous    ns after its address
                                                        reset of ``cancel_out``. A read whose        phase, reads while
                                                        address phase comes while ``rst_n`` is low,  ``rst_n`` is low, and an
                                                        or at most 3.75 ns before the fall, returns  exact read of 0 after the
                                                        0 within 12 wait states.                     reset. A later fall is run
                                                                                                     for TAPk and BW only
                                                                                                     (``resets``), on the same
                                                                                                     path
C3   a read of CLIP_COUNT, or a CLIP_CLEAR not low      ``hresetn`` drops a CLIP_CLEAR that no       ``extremes``: ``hresetn``
     yet carried, that meets ``hresetn`` alone          transfer has taken, as it drops TAP_CLEAR,   with a THP_TAP transfer in
                                                        and never touches the count. A transfer in   flight and CLIP_CLEAR
                                                        flight carries its own copy of the bit, and  written behind it, exact
                                                        the transfer of reset values after           reads before and after the
                                                        ``hresetn`` carries none. A read abandoned   reset transfer. Open for a
                                                        by ``hresetn`` is left to complete on the    read in flight
                                                        clk side, and ``rb_live`` keeps its answer
                                                        from the next read. No bench run puts
                                                        ``hresetn`` inside the wait states of a
                                                        CLIP_COUNT read, nor of a TAPk or BW read.
                                                        Such a case should be added to ``resets``.
C4   the count at 65,534 with two clipped      none     The sum is 17 bits wide and stops at 65,535, ``extremes``: after a
     samples in one cycle                               so 65,534 + 2 gives 65,535 and the count     clear with traffic paused
                                                        then holds.                                  every pair adds 2, so the
                                                                                                     count is even and steps
                                                                                                     from 65,534 to 65,535 in
                                                                                                     one cycle of strobe
                                                                                                     traffic. The exact read
                                                                                                     after it gives 65,535
C5   a clear that lands in a cycle with two    none     The clear is the clk side's capture of the   ``extremes``: CLIP_CLEAR
     clipped samples on ``ffe_*``                       copy ANDed with the carried bit, in the      and TAP_CLEAR in full
                                                        cycle in which the transfer lands, so the    traffic with every sample
                                                        count becomes 0 + 2 at the landing edge.     clipping, exact read after
                                                                                                     the clipping ends
C6   pairs that leave partly under the old     none     ``clipped_held`` is taken from the same      ``extremes``, where a
     fields after a landing                             registered difference as ``ffe_sample``,     fault that counts one
                                                        under the same valid, so the count follows   stage early fails
                                                        each sample as it leaves on ``ffe_*``,
                                                        whatever mixture of estimate and bw it was
                                                        cancelled with. The model takes such pairs
                                                        as seen, and since a seen 1023 or -1024 may
                                                        or may not be clipped, it holds the count as
                                                        a range. Reads are judged inside the range,
                                                        and an exact read must find it closed. The
                                                        landing in traffic changes no configuration
                                                        field and the model knows the tap clear to
                                                        the cycle, so the count stays exact across
                                                        it.
C7   setup at SS from the saturation compare   medium   Every new path keeps at least 216 ps (figure trial layout at SS. Open
     into the count, and from the count into            table below). The plan's claim that the      until sign-off timing of
     the readback word                                  other paths into the readback word are       the ECO layout
                                                        unchanged is wrong. The selector sits behind
                                                        the old select tree on every bit, and the
                                                        patch script placed it at the mean of its
                                                        connections. On bit 15 the old last gate now
                                                        drives 4.3 fF to the selector where it drove
                                                        0.6 fF to the flop, and the selector drives
                                                        4.3 fF back, so the bit lost 107 ps, 76 ps
                                                        of it in the AO22. It went from +34.8 ps in
                                                        1.1 to -76.5 ps after the edit, and six bits
                                                        were negative. The routed repair then turned
                                                        124 cells to SLVT, after which the worst
                                                        readback bit keeps 66.8 ps. The selector
                                                        should stand beside the flop that it feeds,
                                                        and the plan should say that the readback
                                                        paths lengthen and how they are recovered.
C8   hold at SS and FF on every new scan input low      The new scan inputs keep at least 16.6 ps at trial layout at SS and FF,
     and on each net that the ECO cuts into             FF (``clip_count[0]``) and 47.7 ps at SS.    func and shift. Open until
                                                        The scan inputs whose nets were cut keep     sign-off hold of the ECO
                                                        21.2 ps (``cfg_req``, hclk) and 31.3 ps on   layout
                                                        clk at FF, and the new and changed D inputs
                                                        keep 26.6 ps. Shift mode reads the same
                                                        there, and its worst hold (8.8 ps at an
                                                        aligner scan input) is 1.1's. One endpoint
                                                        outside the change moved.
                                                        ``u_cfg_cdc.hold[52]`` SI fell from 12.0 to
                                                        9.5 ps at FF, because its leaf gained a sink
                                                        (``clip_clear_hclk``) and its driver lost a
                                                        load (a removed cell). That is above the 6
                                                        ps bar and below the flow's 10 ps target,
                                                        and the routed repair, which only acts under
                                                        6 ps, left it.
C9   chain lengths and the lockups of the new  low      Each new flop goes just before a flop on the netlist walk of the trial
     flops                                              same clock leaf, and takes that flop's old   patch. Open until ``make
                                                        scan input, hold cells included, so no chain eco-check-scan`` on the
                                                        changes clock or needs a lockup. The eleven  ECO netlist
                                                        count bits next to ``u_cfg_cdc.cfg[1]`` all
                                                        go into chain 3, which grows from 575 to 589
                                                        flops and sets the shift length. Every chain
                                                        grows by an even number, so no chain changes
                                                        its inversion. The chain table of the
                                                        integration notes must be renewed (tables
                                                        below).
C10  the frozen table against what the ECO     medium   With ``except`` empty the frozen check fails frozen check on the trial,
     touches                                            on the trial, in placement for the 32        with ``except`` empty and
                                                        removed cells and in clock_tree for the 20   with the present list.
                                                        new flops as added sinks. ``except`` must    Open until sign-off of the
                                                        name exactly these. The removed cells drove  ECO layout
                                                        nothing once the readback, read-state and
                                                        ``hrdata[1]`` inputs were rewired, so the
                                                        sweep took them out, and the flops are new
                                                        sinks on six leaf nets. The 2,025 fill and
                                                        decap cells taken out, the 116 start cells
                                                        turned to SLVT and the 557 rerouted nets are
                                                        not frozen items. The list now in the ECO's
                                                        sign-off configuration passes on the trial,
                                                        with no name left unmatched. The names of
                                                        the removed cells come from one build of the
                                                        1.1 layout and must be checked again on the
                                                        ECO layout.
C11  the clock tree after the new sinks        low      Leaf ``clknet_leaf_117`` goes from 7 to 19   the clock check script on
                                                        sinks, and all six leaves that gained sinks  the trial and on 1.1, SS,
                                                        are rerouted. The slowest clock-pin edge is  TT and FF; then ``make
                                                        now at ``clip_count[2]``, 40.0 ps at TT (1.1 eco-check-clock``
                                                        25.8 ps at an SRAM pin), under the 60 ps
                                                        limit. Insertion and skew move by less than
                                                        1 ps at every corner.
C12  the routed repair's setup step,           low      In the working copy it turns every cell on a reading of the script,
     ``scripts/eco_functional.tcl`` lines 260           path under 10 ps through a touched cell to   trial repair log
     to 298                                             SLVT, hold cells included (the pattern at
                                                        line 283 takes any ``_L`` or ``_R`` cell,
                                                        and HB cells have SLVT twins). It reads no
                                                        hold after the swaps, and it ends quietly
                                                        when setup is still under the margin. The
                                                        trial swapped no hold cell, and its FF hold
                                                        did not move. HB cells should be left out,
                                                        hold should be read again after the swaps,
                                                        and a negative setup slack should stop the
                                                        ECO.
C13  the patch script changed after the trial  medium   The working copy of ``scripts/eco_patch.py`` a new trial, then sign-off
                                                        builds the selector from an AND2 and an AO21 of the ECO layout
                                                        instead of the trial's AO22, and puts a
                                                        buffer in front of layout nets with more
                                                        than three new loads. Every layout figure in
                                                        C7 to C11 belongs to the trial and must be
                                                        read again on the layout that the new script
                                                        gives.
C14  the plan's hold trigger after routing     low      Step 4 of the plan's layout list says hold   reading of the plan and
                                                        buffers go ahead of each touched endpoint    the script
                                                        under 10 ps, but after routing the script
                                                        acts only under 6 ps (``routed_trigger``,
                                                        ``scripts/eco_functional.tcl`` line 352).
                                                        C8's 9.5 ps shows the difference. The plan
                                                        should give both triggers.
C15  unused and stale address constants        low      ``ADDR_BW`` is 0x1A0 in                      reading of the RTL
                                                        ``rtl/ec_thp_pkg.sv`` (line 42) while BW is
                                                        at 0x190, and the new ``ADDR_CLIP_COUNT`` is
                                                        not used either. Neither reaches the logic,
                                                        which decodes by index. ``ADDR_BW`` should
                                                        be 0x190, or both constants should go.
==== ========================================= ======== ============================================ ==========================

Line numbers in C12 and C14 are those of scripts/eco_functional.tcl at
commit ed81f11. From release 1.3 the repair loop of that script is in
flow/eco_repair.tcl.

The setup and hold figures of C7 and C8, in ps, read at SS for setup and at
FF for hold. The trial column is the layout after the edit, and the
repaired column is the same layout after the routed repair.

==================================================== ====== ====== ======= ========
path or endpoint                                     check  1.1    trial   repaired
==================================================== ====== ====== ======= ========
``difference_held`` to ``clipped_held``              setup                 787.2
beside it, into ``ffe_sample``                       setup                 682.5
``clipped_held`` to ``clip_count``                   setup                 216.5
``clip_count`` to ``clip_count``                     setup                 219.9
``hold_clip_clear`` to ``clip_count``, bound 1,250   setup                 617.5
``clip_count`` to the readback word                  setup                 867.9
worst readback word bit                              setup  32.5   -76.5   66.8
readback word bit 15                                 setup  34.8   -76.5   178.9
worst of the block                                   setup  29.9   -76.5   29.8
worst new scan input (``clip_count[0]``)             hold                  16.6
worst cut scan input (``cfg_req``)                   hold                  21.2
``u_cfg_cdc.hold[52]`` SI                            hold   12.0   9.5     9.5
worst of the block                                   hold   10.0   9.5     9.5
==================================================== ====== ====== ======= ========

The chains of the trial netlist, walked from each ``scan_in[k]``:

========== ======== ================== ==================
chain      clock    1.1 flops          trial flops
========== ======== ================== ==================
0, 1, 5, 6 ``clk``  576, 575, 575, 576 576, 575, 575, 576
2          ``clk``  576                578
3          ``clk``  575                589
4          ``clk``  576                578
7          ``hclk`` 198                200
========== ======== ================== ==================

Where each new flop went, in chain order. Each takes the clock leaf of the
flop that it stands before.

======================================================== ===== ======================== ======================================
new flop                                                 chain clock leaf               placed before
======================================================== ===== ======================== ======================================
``clip_count[14]``                                       2     ``clknet_leaf_20``       ``u_sign_delay.update_signs[18]``
``clip_count[15]``                                       2     ``clknet_leaf_20``       ``u_sign_delay.update_signs[15]``
``clip_count[10]`` to ``[13]``, then ``[3]`` to ``[9]``  3     ``clknet_leaf_117``      ``u_cfg_cdc.cfg[1]``
``clip_count[0]``                                        3     ``clknet_leaf_21``       ``g_copy[1].u_history.u_odd.held[1]``
``clip_count[1]``                                        3     ``clknet_leaf_21``       ``g_copy[1].u_history.u_odd.held[8]``
``clip_count[2]``                                        3     ``clknet_leaf_117``      ``u_sign_delay.update_signs[25]``
``clipped_held[0]`` and ``[1]``                          4     ``clknet_leaf_40``       ``g_copy[1].u_history.u_odd.held[4]``
``clip_clear_hclk``                                      7     ``clknet_4_3_0`` (hclk)  ``u_cfg_cdc.cfg_req``
``hold_clip_clear``                                      7     ``clknet_4_0_0`` (hclk)  ``u_cfg_cdc.hold[62]``
======================================================== ===== ======================== ======================================

The faults planted for C1 to C6, each alone, and what the ``extremes`` run
reported first:

================================================================== ==================================
fault                                                              first report of ``extremes``
================================================================== ==================================
the stop tested on the old count, so 65,534 + 2 wraps              read 1,882 where 65,535 was due
the clear restarts from 0, dropping the landing cycle's samples    read 18 where 20 was due
the clear one cycle late, in ``cancel_out`` or in ``cfg_cdc``      read 18 where 20 was due
samples counted at the saturation stage, a cycle before ``ffe_*``  read 18 where 20 was due
samples counted without ``ffe_valid``                              read 14,530 where 6,371 was due
outputs at 1023 or -1024 counted as clipped                        read 6,414 where 6,371 was due
one count per pair, however many samples clipped                   read 4,189 where 6,371 was due
the count left out of ``rst_n``                                    read 65,535 where 0 was due
the count sign-extended into bits [31:16]                          bits 31 to 16 not 0
0x194 left out of the readback range                               read 0 where 6,371 was due
a pending CLIP_CLEAR kept through ``hresetn``                      read 0 where 20 was due
================================================================== ==================================

What stays open is closed by later runs. The sign-off run of the ECO
layout closes C7, C8 and C10, and its equivalence check is the independent
proof of the patch that the script's own proof stands for until then.
``make eco-check-scan`` closes C9 and ``make eco-check-clock`` closes C11,
both on the ECO layout. C3 needs a bench case, and C12 to C15 need changes
to the scripts, the plan and the package. The four-state simulation of the
patched sources and the flow's last stage on the trial were not run for
this review, and neither were power and IR on the trial.

Closure on the ECO layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The rehearsal ECO layout (``make eco-flow`` on the rebuilt 1.1 block, with
the committed scripts that C12 to C14 asked for) was signed off with
``signoff run signoff/ec_thp_clip.toml``, SIGNOFF PASS with 31 checks, and
its figures are the ones below. The release run of the same commit repeats
them (runs/eco_clip_count.rst).

==== ======= ==============================================================
id   status  how it was closed
==== ======= ==============================================================
C3   open    No bench case puts ``hresetn`` inside the wait states of a
             CLIP_COUNT read. It is listed under the open items of the
             release.
C7   closed  Sign-off setup slack at SS is +26.2 ps (1.1: +29.9 ps). The
             ECO's setup step turned 35 cells to SLVT (31 before routing
             and 4 after), and sign-off counts 32 start cells resized. The
             selectors stay at the mean of what they connect to.
C8   closed  Sign-off hold slack is +22.9, +16.5 and +10.0 ps at SS, TT and
             FF, in func and in shift. No hold buffer was added.
C9   closed  ``make eco-check-scan`` shifted all eight chains, now 576,
             575, 577, 576, 592, 575, 576 and 200 flops. With the final
             script, 14 count bits and both ``clipped_held`` go into chain
             4, one count bit each into chains 2 and 3, which therefore
             change their inversion, and both hclk flops into chain 7.
             Each new flop takes the leaf of the flop that it stands
             before, so no lockup is needed.
C10  closed  The frozen check passes with the 32 removed cells and the 20
             new sinks in ``except``. The removed names are those of the
             rebuilt 1.1 block, whose DEF equals the 1.1 release build's.
C11  closed  ``make eco-check-clock`` passes: insertion 328.4, 220.3 and
             259.2 ps at SS, FF and TT, skew 50.3, 47.0 and 47.3 ps, and
             the slowest clock-pin edge 28.4 ps at TT.
C12  closed  Hold cells (HB) are left out of the SLVT step, hold is read
             after it in the same repair, and the stage stops with an
             error when a path through a touched cell stays under 0 ps.
C13  closed  The rehearsal used the committed script. Its patch adds 216
             cells (20 flops) and removes the same 32 cells.
C14  closed  The plan gives both triggers: 10 ps before routing, 6 ps
             after it.
C15  closed  ``ADDR_CLIP_COUNT`` is gone from the patch. ``ADDR_BW`` stays,
             because the 1.1 RTL is not changed outside the ECO's
             patches, and it reaches no logic.
==== ======= ==============================================================

Base with spare cells of release 1.3
------------------------------------

Release 1.3 folds the clip counter into the RTL, takes the ID's low byte
from tie cells, removes ``ADDR_BW`` and adds spare cells, as the release 1.3
section of the ec_thp plan sets out. Rows B1 to B3 give the reason for each
RTL change. Before the release run, the change was read against its
requirements by a reader who had no part in it, who worked the 1.2 patch, a
one-bit fix and a flip of ID bit 2 through it (rows B4 to B18). Layout
figures in those rows come from a trial layout of the change, read up to
global routing, which was built with an earlier ``flow/spares.tcl`` (21
gates and two clk flops an island, with the flops' QN on a net of their
own). The bench, model, interface and verification pages were still being
finished at the time and were read as they stood.

==== ============================================== ======== ============================================== ====================================
id   failing case or question                       severity proposed fix                                   checked by
==== ============================================== ======== ============================================== ====================================
B1   The next base must carry the 1.2 ECO in its    high     Fold the RTL, model and bench patches of 1.2   all bench runs, and the fold against
     RTL. Kept as patches beside the RTL, the clip           into rtl/, model/ and tb/ (cancel_out,         ed81f11 (B17)
     counter would be lost from any rebuild and              cfg_cdc, ahb_regs, ec_thp), unchanged in
     from every check that reads rtl/.                       function.
B2   The ID of a later release must be changeable   high     Each bit of the low byte comes from an id_tie  ``make check-id-ties``, faults
     in metal alone. A constant ID is spread by              pair (a TIEHIx1 and a TIELOx1 cell), kept by   id_tie_swapped and id_tie_apart
     synthesis into the readback logic, so a new             name through the flow, and the bit's logic
     value would need new gates.                             sits on one of them.
B3   ``ADDR_BW`` in the package is 0x1A0, which is  low      Remove it.                                     the design check and the ``ahb``
     not BW's address (0x190), and nothing uses it.                                                         runs
     A later change that took it would decode the
     wrong word.
B4   ``scripts/check_spares.tcl`` fails every       high     Leave tie cells out of the open-output rule.   ``make check-spares`` passes on a
     correct layout. Its rule that outputs stay              Their nets are judged further down in the same routed trial, and fails on distance
     open also runs over the tie cells, whose                loop.                                          alone after
     output must drive the island's tie net. On the                                                         tests/cases/spares_far_island.tcl
     trial layout after the tree it reports
     "spare_iNN_tie/L drives net spare_iNN_low, not
     left open" for all 33 islands, so ``make
     check-final`` stops there, and the
     ``spares_far_island`` fault has no passing
     check to fail.
B5   The unused cell of each ID pair is placed far  high     After global placement and before the spares   ``make check-id-ties`` on the trial,
     from its partner. It has no load, so global             go in, place each open cell on a free site     and the new planted case
     placement drops it anywhere. On the trial all           next to its partner and make both FIRM.
     eight open cells sit in the southwest corner            ``scripts/check_id_ties.tcl`` fails when the
     (x 4.8 to 14.3 um, y 13.5 to 22.7 um after the          two cells of a pair are more than a few um
     tree) while the used cells and their two loads          apart (3 um, say), with a planted case that
     are in the northeast corner, 212 to 237 um              moves one.
     (Manhattan) away, at 3_3, 4_cts and 5_1_grt
     alike. Flipping any bit then needs a net
     across the die and the SRAM band, and after
     1.3 neither cell can move.
B6   Cell area is at the 7,400 um2 bar before the   high     Decide before the base is frozen: recover area the goals check of sign-off on the
     routed stages. The trial at global routing has          in the flow, or trim the spare functions that  trial's final layout
     7,303.5 um2 of cells, 94.3 of spares and 1.5            the 1.2 table over-provides. One gate fewer
     of ID and other ties, 7,399.4 in all. Release           per island saves 1.9 (INV) to 2.9 um2 (NAND2),
     1.1 grew 5.6 um2 from global routing to the             and the 1% floor (531 gates) leaves room for
     final layout (7,232.1 to 7,237.7), which puts           about 160 fewer. Give the plan's area sum from
     1.3 near 7,405. The plan's sum starts from the          the trial's figures.
     7,260 of the 1.2 ECO layout, but the
     resynthesised counter and readback select add
     561 logic cells (66.9 um2) over 1.1 at the
     tree stage, where the ECO added 22.4 um2.
B7   Setup and hold of a metal-only fix are not     high     Time the one-bit fix and the 1.2 count and     a scripted spare-only ECO on a copy
     planned for. One spare AO21 (A1 and A2 joined)          readback paths on the trial's spares at SS and of the routed trial, timed by
     from the nearest island, put ahead of the D             FF, and put the result in the plan. Then       sign-off's slack check in its own
     pin of 25 random clk flops on the trial after           either raise the Vt recovery floor (90 ps,     output folder
     the tree, cost 22 to 91 ps at SS (median 52             say) on the likely targets or near the
     ps, placement parasitics), with the islands             islands, or give each island SLVT twins of the
     1.8 to 16.9 um away. On the released 1.1                AO21, AO22 and INV and one HB cell, inside the
     layout at SS, after the Vt recovery to its 30           area of B6.
     ps floor, 989 endpoints have under 90 ps and
     388 under 60 ps. A metal-only ECO can change
     no master (``base_layers``), every spare is
     LVT, and no spare is a hold cell, although 22
     of 74 spare SI pins took hold buffers in the
     in-chain trial. The 1.2 ECO itself needed 35
     SLVT swaps with its cells within 9.5 um of
     their targets.
B8   The spare mix misses the 1.2 case where it     medium   Make one NAND2 and one NOR2 of each island an  function counts of ``make
     matters. The plan's own table gives 99 AND,             AND2 and an AO21 (AND3x1 and OR2x2 are the     check-spares``, and the plan's table
     OR, AND-OR and OR-AND gates within reach of a           same width). That gives 121 of those kinds     rebuilt from spares.txt
     quarter against 120 in the patch (about 180             within reach of a quarter and leaves 22 NAND
     once mapped), while NAND and NOR have 44                and NOR, with no change of area or island
     against 14, AOI and OAI 22 against 11, and              width. Write the shortfall that remains after
     buffers 22 against 12. NAND2x1, NOR2x1, AND2x2          mapping down as accepted.
     and AO21x1 are all 0.324 um wide.
B9   Bit 2 flipped by the plan's steps: once        medium   Reorder the steps: start incremental global    the script on a trial copy, then
     ``ID_VALUE`` changes with the loads, nothing            routing, clear dont_touch, reconnect, destroy  ``make check-id-ties`` and a clean
     in ``check_id_ties.tcl``,                               the wires of both nets, end it, route and hold DRC report from the router
     ``check_spares.tcl``, the frozen                        again. Commit the flip as a script that takes
     ``base_layers`` check, equiv or rtl stops it.           the new byte and finds the pairs by name, and
     Step 3 starts incremental global routing                run it on a copy of the routed trial.
     "before the edit" but is listed after the edit
     in step 2. Done in the listed order, the moved
     nets get no guide, which is what left 32 nets
     open in the first 1.1 closing attempt. No
     script does the flip, so it has never run, and
     with B5 open it routes a net of over 200 um.
B10  Equiv, rtl and structure with the spares in    medium   Rebuild the trial with the present script and  that run
     have not run on any 1.3 netlist. The 74 spare           run sign-off on it with ``--only`` size,
     flops have QN open and the 693 gates drive              equiv, rtl, structure, crossings and
     nothing, so they should drop out as                     constrained, into its own output folder,
     unobservable, and the ID tie cells keep their           before the release run. List anything it finds
     names from ``files.synth`` to the final                 on the spares (tied D, SE and SI as
     netlist. The trial was built with an older              unconstrained pins, for example).
     ``flow/spares.tcl`` that gives each spare flop
     a one-pin QN net (74 RSZ-0104 warnings at
     global routing), so it is not the netlist that
     sign-off will judge.
B11  The shared repair loop can go stale or break   medium   Add ``flow/eco_repair.tcl`` to ``ECO_INPUTS``. ``make eco`` runs again after a
     unseen. ``ECO_INPUTS`` does not list                    Keep a target that runs the functional ECO's   change to ``flow/eco_repair.tcl``,
     ``flow/eco_repair.tcl``, so after an edit of            edit phase on a small case. Leave ``spare_*``  and the new target passes
     it the eco stage stays up to date with a                flops out of the candidates in
     layout from the old loop.                               ``clock_and_scan``.
     ``scripts/eco_functional.tcl`` has no make
     target any more, so nothing runs its use of
     the loop. ``scripts/eco_patch.py`` links a new
     flop into the chain just ahead of the nearest
     SDFH on the same clock root, and that can be a
     spare flop, whose SI is on a held tie net.
B12  A used spare fails the project's own checks.   low      Have the ECO write a list of used spares that  a planted case that links one spare
     After the planned metal ECO,                            both checks read, or count a spare whose       into chain 3 of a copy
     ``check_spares.tcl`` fails every spare that             inputs have left the tie net as used.
     was used (the plan says so), and
     ``scripts/scan_shift.sh`` counts spare flops
     out by name, so a spare linked into a chain as
     the plan describes gives "the chains hold N+1
     flops, the netlist N".
B13  ``check_spares.tcl`` has no setting for a      low      Add a tree stage (flops held, tie nets not yet the check on the trial's 4_cts and
     layout between the tree and detailed routing.           routed). Write a copy of the database right    5_1_grt
     ``STAGE=placed`` fails the spare flops held at          after ``flow/spares.tcl`` and use it as
     the tree, and the final stage fails the                 ``PLACED_ODB``.
     unrouted tie nets, so 4_cts and 5_1_grt can't
     be judged (the plan's pass after the tree used
     a copy of ``flow/cts_finish.tcl`` without the
     hold). ``PLACED_ODB`` in the Makefile is 3_5,
     after resizing and detailed placement, so a
     move in those steps goes unseen.
B14  The ID tie nets are not held. The 16 cells are low      Hold both nets of every pair in                ``make check-id-ties`` on the trial,
     dont_touch, their nets are not, while the               ``flow/floorplan_prepare.tcl``, and fail the   and a planted buffer
     spare tie nets are. A repair buffer on a bit's          check on an unheld net or a buffer among the
     net would still pass ``check_id_ties.tcl``,             loads.
     which counts the buffer as the load. The trial
     has none up to global routing.
B15  Figures and text. ``flow/config.mk`` says the  low      Correct the comment and the flop figures, add  reading
     chains are stitched after the spares, but               the AND2 to the example, write rows B1 to B3,
     ``flow/resize_prepare.tcl`` stitches first.             and bring the interface and verification pages
     The plan says 1.2 added 19 clk flops and one            to 1.3.
     hclk flop, but it added 18 on clk (16 count
     bits, two ``clipped_held``) and two on hclk
     (``clip_clear_hclk``, ``hold_clip_clear``),
     and chain 7 went from 198 to 200. The one-bit
     example has no synchronous reset, which takes
     an AND2. The plan cites rows B1 to B3, which
     are not in the review table yet. The interface
     page still covers 1.1 and 1.2 (ID
     0x4543_0102), and the verification notes still
     describe the 1.2 patch flow. Both are being
     finished.
B16  The new planted cases are not sign-off faults  low      Add the five ``[[fault]]`` entries, and say in ``signoff run ... --only faults``
     yet: ``clip_clear_kept_after_reset``,                   the verification notes that a dropped clear
     ``clip_stop_over_clear``,                               under ``rst_n`` is not observable.
     ``hresetn_read_answered``,
     ``4state_no_clip_count_reset`` and
     ``unit_config_hold_clip`` have no
     ``[[fault]]``. The three ``clip_no_*`` patches
     named build/eco_clip/src when the review began
     and now name rtl/cancel_out.sv and apply from
     the root. A CLIP_CLEAR written under ``rst_n``
     that is dropped can't be seen, since ``rst_n``
     clears the taps and the count and the count is
     0 at the landing either way. The bench catches
     a doubled clear only.
B17  Fold against 1.2. The ed81f11 patches, applied none     none                                           ``--only bench,coverage`` (16 of 16,
     to the ed81f11 sources, differ from the                                                                3 of 3), unit_tests.sh and
     working tree's RTL only in the ID tie cells,                                                           sim_4state.sh with and without the
     ID 0x4543_0103, the removed ``ADDR_BW`` and                                                            cases, on copies of the tree
     one comment, and in the model only by the
     count of clears at the stop. The bench (12
     runs, with the new hresetn, stop-clear and
     rst_n cases) and coverage pass. The unit and
     four-state benches pass, and fail with
     ``unit_config_hold_clip`` and
     ``4state_no_clip_count_reset``. Mutants were
     not run.
B18  Chains and spares on the trial.                none     none                                           ``check_chains.py`` and
     ``scripts/check_chains.py`` passes on its                                                              ``check_spares.tcl`` on the trial,
     netlist at global routing: seven clk chains of                                                         ``make check-scan`` on the final
     578 or 579 flops (0.15% over the mean) and 200                                                         layout
     on hclk, 4,247 in all, which is 4,321 scan
     flops less the 74 spares. Every spare flop is
     on a clock tree leaf with D, SE and SI on its
     island's tie net. The supply pins of all 800
     spares and 16 ID ties are connected, no tie
     net carries a buffer, the farthest logic cell
     is 16.15 um from a spare, and the 8 hclk
     spares lie within 17.96 um of a register-file
     or crossing flop. ``make check-scan`` was not
     run, since the trial has no final netlist.
==== ============================================== ======== ============================================== ====================================

The setup figures of B7 come from placement parasitics at SS with the
flow's Liberty and the trial's constraints, and from the 1.1 release layout
with its own extraction, whose worst slack (29.89 ps) equals the 1.1
sign-off figure. Not run for this review: mutants, ``make check-scan``,
sign-off's logic, timing and layout checks, and anything on the trial
after global routing.

The rows were closed on the release 1.3 layout (runs/release_1_3.rst),
whose rehearsal from a fresh clone gave the same figures.

==== ======= ==============================================================
id   status  how it was closed
==== ======= ==============================================================
B1   closed  All twelve bench runs pass on the folded RTL (16 of 16 bench
             items), and the fold equals the 1.2 patches (B17).
B2   closed  ``make check-id-ties`` passes (low byte 0x03 from 16 held
             tie cells), and fails on both planted cases.
B3   closed  ``ADDR_BW`` is gone; the design check and the bench pass.
B4   closed  Tie cells are left out of the open-output rule.
             ``make check-spares`` passes on the routed layout and fails
             on distance alone with tests/cases/spares_far_island.tcl.
B5   closed  After global placement the open cell of each pair goes beside
             its partner, detailed placement makes both legal, and both
             are FIRM from the tree on. The check fails a pair more than
             3 um apart (tests/cases/id_tie_apart.tcl fails it at
             20.70 um).
B6   closed  Islands hold 17 gates and one clk flop (70.3 um2 of spares in
             all). Cell area is 7,379.4 um2 against the 7,400 target.
B7   partly  The Vt recovery stops at 60 ps. On the release layout, read
             as sign-off reads it at SS, no endpoint is under 60 ps (worst
             +63.7 ps) and 270 are under 90 ps (1.1: 388 and 989), so a
             spare gate of median delay fits on any path. No spare is SLVT
             or a hold cell, since the area target leaves no room, and no
             metal-only fix was timed on the routed layout.
B8   closed  Each island holds 9 AND, AND-OR and OR-AND gates and one NAND2
             and one NOR2 (99 of those kinds within reach of a quarter).
             The plan's table shows what remains short of the 1.2 case.
B9   closed  The plan's steps start incremental global routing first, and
             scripts/eco_id_byte.tcl does the change. On a copy of the
             rehearsal layout it moved bits 0 to 2 (0x03 to 0x04) and the
             router ended with 0 violations. That copy was not signed off.
B10  closed  Structure, equiv and rtl pass with the spares in, on the trial
             and on the release layout.
B11  closed  ``ECO_INPUTS`` lists flow/eco_repair.tcl, and
             scripts/eco_patch.py leaves spare flops out of the chain
             candidates. The functional ECO's use of the shared loop was
             run on the 1.2 inputs and gave the 1.2 ECO layout byte for
             byte; it has no make target on main.
B12  open    A used spare fails ``check-spares``, and a spare linked into a
             chain fails ``check-scan``. The next ECO must give the checks
             its list of used spares.
B13  partly  ``PLACED_ODB`` is now the database written right after the
             spares go in. The check still has no stage between the tree
             and detailed routing.
B14  closed  The nets of the ID pairs are held from the floorplan, and the
             check fails an unheld net or a buffer among a bit's loads.
B15  closed  The comment, the flop figures (18 on clk, 2 on hclk), the
             reset AND2 of the one-bit example and rows B1 to B3 are in,
             and the interface and verification pages cover 1.3.
B16  closed  The five cases are ``[[fault]]`` entries, and the sign-off
             faults check passes with them. The verification notes say
             that a clear dropped under ``rst_n`` can't be seen.
B17  closed  No change needed.
B18  closed  ``make check-scan`` passes on the release layout (4,247 flops
             in 8 chains, the 41 spare flops outside them).
C3   closed  The resets runs cut TAPk, BW and CLIP_COUNT reads with
             ``hresetn`` in each of their cycles (row C3 of release 1.2).
C15  closed  ``ADDR_BW`` is removed (B3).
==== ======= ==============================================================

Metal-only ECO of release 1.4
-----------------------------

Release 1.4 adds CLIP_LOST (CLIP_COUNT[16]) and the ID 0x4543_0104 of
revision 1.4 to the routed 1.3 block, with five spares from islands 18 and
31, three ID bits moved to the other cell of their tie pairs and 21 nets
routed again, as the release 1.4 section of the ec_thp plan sets out. The
reader had no part in the change. We read the RTL patch, the spare table,
the scripts and the Makefile targets, evaluated the netlists of 1.3 and of
the ECO against the RTL and the specification's formula, and compared the
two DEFs net by net. We also read the routing trials (``--only routing``),
the ECO's own checks, and a sign-off run of the present layout that left
out the lock, design, bench, coverage, mutants, gate-level simulation,
rebuilt views, levels, faults and record checks (the working run below).
The faults check ran on its own on the same layout. Timing through the
changed nets comes from scripts/measure/eco_paths.tcl on the working run
and on the 1.3 release run, in func and shift at SS and FF.

==== ============================================== ======== ============================================== ====================================
id   failing case or question                       severity fix or answer                                  closed by
==== ============================================== ======== ============================================== ====================================
D1   Do the five spares make the flag and bit 16 of none     Yes. From the Liberty functions (SDFHx1 puts   cone evaluation of both final
     the readback word as revision 1.4 defines               !(SE ? SI : D) on QN, OA21 is (A1 + A2) B,     netlists with the kit's Liberty
     them? Each term is a net of the 1.3 layout,             AOI22 is !(A1 A2 + B1 B2) and AO21 is A1 A2 +  functions, exhaustive and
     and SDFHx1 has only QN.                                 B) the table gives keep = !clear & lost, next  three-valued (the evaluation scripts
                                                             = (keep | carry) & run, read = !x & lost and   are not kept in the repository), and
                                                             bit 16 = read | old, with lost = !QN. We       sign-off's equiv and rtl (D5)
                                                             evaluated each term over every value of the
                                                             registers behind it in the 1.3 netlist, taking
                                                             a register's value as the inverse of its QN.
                                                             ``_025232_`` equals clip_sum[16] in all
                                                             2,097,152 states of its 21 registers (28 of
                                                             them give 1). ``net4485`` equals cfg_req_clk &
                                                             !cfg_ack & hold_clip_clear, ``net4813`` equals
                                                             test_mode ? rst_n : the reset synchroniser's
                                                             held flop, ``_017192_`` equals !(rb_capture &
                                                             rb_index == 37) and ``net6198`` equals
                                                             scan_en. On the ECO netlist the D cone of the
                                                             spare flop equals the RTL next state in all
                                                             33,554,432 states of its 25 leaves, which
                                                             include rst_n, test_mode, a landing clear and
                                                             the three examples of the specification. Bit
                                                             16's D equals ``_004603_`` | (capture of index
                                                             37 & lost) over its 11 leaves. With the 38
                                                             accumulator and hold registers behind it left
                                                             unknown, ``_004603_`` is 0 in every state that
                                                             captures index 37 and equals rb_hold[16] in
                                                             every state without a capture, on 1.3 and on
                                                             the ECO. The two final netlists differ in
                                                             exactly 28 pins, which are the spare table and
                                                             the six ID loads.
D2   Setup and hold of the chosen spares at SS and  none     Met, with figures in the table below. The      scripts/measure/eco_paths.tcl on the
     FF, on the new paths and through the nets that          worst new path is bit 16 of the readback word  working run and the 1.3 release run,
     took new loads, against the release targets             at +69.9 ps of setup at SS. 1.3 had +113.5 ps  and the working run's slack check
     (setup at least 0, hold at least +6 ps).                into the same D pin, so the AO21 and its 7.7
                                                             um of wire cost 43.6 ps. The flag's own D
                                                             keeps +770.1 ps. The nets that took loads lose
                                                             at most 23.9 ps (``_025232_`` and ``net4485``
                                                             share the worst count path, +752.2 to +728.3
                                                             ps). Every new path keeps at least +13.4 ps of
                                                             hold at FF, which is the spare's SI on the
                                                             path that ended at clip_count[10] in 1.3. The
                                                             block's worst setup at SS moves from +63.67 to
                                                             +63.56 ps and hold at FF stays at +10.0 ps. In
                                                             shift mode the same count path sets the worst
                                                             setup at SS, now +728.3 ps against +752.2 ps.
D3   The flag linked into the chain of              low      The links hold. update_signs[37] to the        open: a ``[[fault]]`` that drops
     clip_count[10]. Shift timing of the two new             spare's SI keeps +8,953 ps of setup at SS and  spare_i18_flop_0 from the
     links, chain length and inversion, and whether          +13.4 ps of hold at FF in shift mode, and the  used-spares list for
     ``make eco-lost-check-scan`` really shifts              spare's QN to clip_count[10]'s SI keeps +9,704 ``make eco-lost-check-scan``, and
     through the spare.                                      ps and +23.3 ps. The spare and clip_count[10]  chain 4 (579 flops, inverted) in the
                                                             hang on ``clknet_leaf_124``. Chain 4 grows     integration notes
                                                             from 578 to 579 flops and now reads inverted,
                                                             since every SDFH inverts. That is 0.12% over
                                                             the clk chains' mean of 578.3, where the plan
                                                             says 0.13%. The shift check measured chain 4
                                                             at 579 flops, inverted, and
                                                             ``check_chains.py`` places the spare in chain
                                                             4. The only change in that chain is the moved
                                                             SI link, so the pattern passes through the
                                                             spare. Two gaps remain. Equiv compares with
                                                             scan_en = 0, so the spare's SE and SI are
                                                             judged by the shift check alone, and no fault
                                                             of the ECO shows that check failing on an
                                                             unlisted spare (chains_spare_unlisted plants
                                                             it for check-chains only). The integration
                                                             notes still give the 1.3 chains.
D4   Routing with M6 to M9 and V5 to V9 held. Is    medium   The result is sound, and the method has one    open: a routing of the same change
     the scratch DEF of special wires sound, can a           flaw. We compared the DEF of 1.3 with the      with the patches held, read by
     held layer change, are the keep-outs and                ECO's net by net. The other 57,177 nets keep   sign-off's routing check in its own
     ``_016107_`` justified, and does the splice             their routing text exactly, the supply nets    output folder
     copy exactly what was routed?                           are equal, and each of the 21 listed nets
                                                             carries exactly its routing from
                                                             ``eco_routed.def``. No listed net had a shape
                                                             above M5 in 1.3 or has one now (M1 to M5,
                                                             VIA12 to VIA45), and frozen reports 0 changes
                                                             on M6 to M9 and V5 to V9. The flaw is in the
                                                             hold phase. ``dbWirePathItr`` returns no patch
                                                             rectangles, so the 96,763 router patches of
                                                             39,262 held nets are missing from
                                                             ``eco_hold.def`` and the router never saw
                                                             them. The M4 end-of-line finding at (139.394,
                                                             70.428) lies 22 nm from an M4 patch of
                                                             ``_018367_``, so that keep-out answers a
                                                             hidden patch rather than a rule that the
                                                             router ignores. The final layout keeps every
                                                             patch, because the splice writes into the
                                                             edited database, and sign-off's routing check
                                                             passes. ``_016107_`` is justified by the M2
                                                             corner finding at pin A1 of ``_068181_`` in
                                                             routings 1 and 2, and its hold at FF moves
                                                             from +94.4 to +95.4 ps. The keep-outs fit this
                                                             one routing and are listed with their reasons.
                                                             Fix: write each held net's patches as special
                                                             boxes too (the Tcl ``dbWireDecoder`` returns
                                                             them), correct the reason of that keep-out
                                                             row, and drop the keep-outs that are then not
                                                             needed.
D5   Equiv and frozen with a spare as the new       none     No. Equiv compares the final netlist with      the working run's equiv, rtl and
     register. What does sign-off compare, and               files.synth, the patched RTL synthesised as    frozen checks, and equiv on the
     could matching registers by name hide a                 the base was, and rtl compares it with the     planted copy in its own output
     mistake when the register is spare_i18_flop_0?          patched RTL, register by register with scan_en folder
                                                             = 0. The spare can't match u_cancel.clip_lost
                                                             by name, so it is paired by function and its
                                                             next state is then proved, and hrdata[16] is
                                                             compared as a register of its own. In the
                                                             working run equiv proved 4,264 of 4,264 next
                                                             states and 74 of 74 outputs, rtl 4,635 of
                                                             4,635, and frozen found 0 changes to cells,
                                                             placement, the clock tree, pins and the held
                                                             layers, with 21 nets rerouted. We put
                                                             ``spare_i18_nor2_0/A`` back on the tie in a
                                                             copy of the ECO database, so that a clear no
                                                             longer drops the flag, and equiv failed with
                                                             "1 of 4262 registers' next states differ from
                                                             the synthesised netlist:
                                                             u_ahb_regs.hrdata[16]", leaving the spare and
                                                             rb_data_hclk[16] without a partner. Neither
                                                             check judges the RTL patch against the
                                                             specification, since both compare with it.
                                                             That is left to the bench (D7) and to D1.
D6   ID 0x4543_0104 by moving bits 0 to 2 to the    low      The move is right. Bits 0 and 1 take their two ``check_id_ties.tcl`` on both
     other cell of their tie pairs.                          loads each (``_068204_/A1`` and                layouts. Open until the script holds
                                                             ``_068443_/B``, ``_068181_/A1`` and            the left net and all six nets read
                                                             ``_068292_/A2``) to u_low, and bit 2 takes     dont_touch in the ECO database
                                                             ``_068151_/B2`` and ``_068318_/A1`` to u_high.
                                                             No other pin changed.
                                                             ``make eco-lost-check-id-ties`` reads 0x04 on
                                                             the ECO, and the same script reads 0x03 on 1.3
                                                             with the locked sources.
                                                             scripts/eco_id_swap.tcl holds both cells and
                                                             the net it connects again, but not the net it
                                                             leaves, so ``g_id[0].high``, ``g_id[1].high``
                                                             and ``g_id[2].low`` lost dont_touch, where 1.3
                                                             held all six. Fix: hold ``$from_net`` again in
                                                             the same loop.
D7   Is revision 1.4 verified in simulation?        high     No. eco/clip_lost holds only the RTL patch,    open: bench, coverage and mutants of
                                                             although the plan says that the model and      signoff/ec_thp_clip_lost.toml,
                                                             bench changes are patches there too. The model ``eco-lost-check-4state`` and
                                                             still answers ID 0x4543_0103 and has no        ``eco-lost-check-unit``, then a full
                                                             CLIP_LOST, the bench has no case for the flag, sign-off run
                                                             and tests/ec_thp_4state_tb.sv expects
                                                             0x4543_0103. ``make eco-lost-check-4state``
                                                             therefore fails ("ID is 45430104, 45430103
                                                             expected"), and that stopped the ECO's checks
                                                             before ``eco-lost-check-unit``. The working
                                                             run left out the bench, so its goals check
                                                             errs on the two bench figures and its verdict
                                                             is SIGNOFF FAIL. Fix: patch the model (the ID,
                                                             and the flag by the formula of revision 1.4)
                                                             and the bench, with cases for 65,534 plus two
                                                             clipped samples (flag 1), plus one (flag 0), a
                                                             clear landing with two clipped samples at the
                                                             stop (count 2, flag 0), rst_n, and hresetn
                                                             alone (flag kept). The 4-state bench should
                                                             take the ID from the package.
D8   Revision 1.4 of the specification is not in    medium   doc/interface.rst, which design.json names as  open: the interface page at revision
     the project.                                            the specification, still ends at revision 1.3  1.4
                                                             (no CLIP_LOST, ID 0x4543_0103). Fix: add
                                                             revision 1.4 there, with the flag's formula,
                                                             the clear and reset behaviour, the three
                                                             examples and bits 31 to 17 reading 0.
D9   Did the DRC deck see the change?               low      Only in part. The working run's deck ran on 45 open: drc runs with ``--seed`` until
                                                             of the die's 221 windows of about 10 um. By    every window that a listed net
                                                             the map of scripts/drc_windows.py, counted     crosses has been drawn
                                                             from 0 at the southwest corner, it drew the
                                                             windows at column 13 of row 6 and column 12 of
                                                             row 7, which hold part of the clip counter's
                                                             nets. It did not draw column 12 of row 6
                                                             (island 18) or any window of row 11 (island 31
                                                             and the ID pairs). Sign-off's routing check
                                                             runs the router's rules over the whole die and
                                                             passes.
D10  Text of the plan, the scripts and the run      low      The plan calls the readback register           open: the edits, checked by reading
     record.                                                 rb_hold[16], while the netlist and spares.tsv
                                                             name it ``u_cfg_cdc.rb_data_hclk[16]``, and
                                                             one sentence should say why. Its chain balance
                                                             should read 0.12% (D3). scripts/eco_spares.tcl
                                                             says that a net left with one pin is removed
                                                             from the list, but the code keeps it, routes
                                                             it and counts it (the three open ID nets are
                                                             among the 21). The plan gives about 80
                                                             violations for the non-default-rule trial, the
                                                             run record 72 after seven iterations. The
                                                             ``eco-lost-paths`` target measures func only,
                                                             and the shift figures of D2 and D3 came from a
                                                             run outside make.
==== ============================================== ======== ============================================== ====================================

Setup at SS and hold at FF through the changed nets, in ps, func mode
unless named, from the 1.3 release run and the working run:

============================================== ====== ======== ========
path or endpoint                               check  1.3      ECO
============================================== ====== ======== ========
readback bit 16, into ``rb_data_hclk[16]``     setup  113.5    69.9
readback bit 16, into ``rb_data_hclk[16]``     hold   39.4     59.4
flag D, through ``eco_lost_next``              setup           770.1
flag D, through ``eco_lost_next``              hold            44.3
``update_signs[37]`` to the spare's SI, shift  hold   13.4     13.4
spare's QN to ``clip_count[10]`` SI, shift     hold            23.3
through ``_025232_`` (count path)              setup  752.2    728.3
through ``net4813``                            setup  760.1    753.6
through ``_017192_``                           setup  397.6    376.1
through ``_017192_``                           hold   116.8    125.3
through ``_016107_``                           hold   94.4     95.4
worst of the block                             setup  63.67    63.56
worst of the block                             hold   10.0     10.0
worst of the block, shift                      setup  752.2    728.3
============================================== ====== ======== ========

The rows of release 1.3 that this change answers:

==== ======= ==============================================================
id   status  how it was closed
==== ======= ==============================================================
B7   closed  A metal-only fix has now been timed on the routed layout. The
             ECO's worst new path keeps +69.9 ps of setup at SS and +13.4
             ps of hold at FF (D2), so the 60 ps floor left room for one
             spare gate and 7.7 um of wire. A change of the 1.2 size is
             still untimed.
B12  closed  The ECO writes its list of used spares, which
             ``check-spares``, ``check-chains`` and ``check-scan`` read,
             and the faults spares_used_unlisted, spares_listed_unused and
             chains_spare_unlisted make check-spares and check-chains fail
             as planted (faults check, 3 of 3). The fault for check-scan
             came after the review (D3).
==== ======= ==============================================================

Not run for this review: the bench, coverage, mutants and gate-level
simulation of the patched sources, power and IR beyond the working run's
own checks, the views and their check, and a DRC deck over the ECO's
windows. The cone evaluation covers the terms and the two D pins that the
change touches, not the rest of the block, which equiv covers.

How D3 to D10 were answered before the release run, on the same netlist
change routed again (the final working run):

==== ======= ==============================================================
id   status  how it was closed
==== ======= ==============================================================
D3   closed  ``scan_spare_unlisted`` drops the flag flop from the list and
             ``make eco-lost-check-scan`` fails ("the chains hold 4248
             flops, the netlist 4247"), as a fault of the ECO's sign-off.
             The integration notes give the 1.4 chains (chain 4, 579
             flops).
D4   closed  scripts/eco_route.py now adds every held net's patches,
             read from a DEF of the block (96,675 of them), before it
             writes the scratch DEF. The keep-outs were then written again
             from nothing: the first routing broke corner spacing six
             times, the second once, the third passed sign-off's routing
             check. No end-of-line finding came back, and no neighbour net
             had to be routed again, so ``_016107_`` keeps its 1.3 wires
             and 20 nets are routed.
D6   closed  scripts/eco_id_swap.tcl holds the net it leaves too.
D7   closed  eco/clip_lost holds the model and bench patches, and the
             four-state bench takes the new ID from
             eco/clip_lost/4state_bench.diff. Bench, coverage and mutants
             pass in the ECO's sign-off, the three flag faults are caught,
             and ``make eco-lost-check-4state`` and
             ``eco-lost-check-unit`` pass (doc/verification.rst, Revision
             1.4).
D8   closed  doc/interface.rst has revision 1.4.
D9   closed  After the release run, on its layout (byte for byte the
             working run's): the ECO's sign-off in ``make signoff``, its
             ``--release`` and twelve drc runs with ``--seed`` drew all 14
             windows that the changed nets cross, and each passed.
             scripts/measure/eco_windows.py lists them
             (runs/eco_clip_lost.rst, DRC over the change).
D10  closed  The plan names ``u_cfg_cdc.rb_data_hclk[16]``, gives 0.12%
             and the trial's 72 to 80 violations; the script's comment is
             mended; ``make eco-lost-paths`` measures func and shift.
==== ======= ==============================================================
