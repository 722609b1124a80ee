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

