ec_thp interface
================

``ec_thp`` precodes the transmit symbols of one 2.5GBASE-T1 port and cancels
their echo from the receive samples. This page gives everything that can be
seen at its ports and registers, in enough detail to verify the block from
it. The reasons behind the numbers are in the ec_thp plan.

The page covers revisions 1.1 to 1.4. Revision 1.2 adds a receive clip
counter, its clear bit and a new ID. Revision 1.3 is revision 1.2 with
another ID, whose low byte is built from tie cells. Revision 1.4 adds a flag
beside the count, CLIP_LOST, which tells that clipped samples went uncounted
at the count's stop, and another ID. Every other port, register and output
behaves in 1.2, 1.3 and 1.4 as in 1.1, cycle for cycle. What a revision
adds is marked with it in the tables, holds in the later ones too, and is
given in full under its own heading.

Ports
-----

Sample 0 of each pair is in the low bits of its bus. All clk ports are
registered at the boundary.

============== ===== ===== ====== ===========================================
port           dir   width clock  function
============== ===== ===== ====== ===========================================
clk            in    1            datapath clock, 800 MHz
rst_n          in    1            clk-domain reset, active low, asynchronous;
                                  both edges pass a two-flop synchroniser
                                  on clk (see Resets)
hclk           in    1            AHB clock, 200 MHz, asynchronous to clk
hresetn        in    1     hclk   AHB-domain reset, active low, synchronous
pcs_sym        in    4     clk    two PAM4 symbols, [1:0] is the earlier
pcs_valid      in    1     clk    pcs_sym holds a pair
dac_sample     out   16    clk    two precoded samples, [7:0] is the earlier
dac_valid      out   1     clk    dac_sample holds a new pair
adc_sample     in    20    clk    two ADC samples, [9:0] is the earlier
adc_valid      in    1     clk    adc_sample holds a pair
ffe_sample     out   22    clk    two cancelled samples, [10:0] is the earlier
ffe_valid      out   1     clk    ffe_sample holds a new pair
err_sample     in    16    clk    two slicer errors, [7:0] belongs to sample 0
err_valid      in    1     clk    err_sample holds a pair
hsel           in    1     hclk   AHB-Lite slave select
haddr          in    12    hclk   byte address
htrans         in    2     hclk   IDLE, BUSY, NONSEQ, SEQ
hwrite         in    1     hclk   write
hsize          in    3     hclk   byte, halfword or word
hwdata         in    32    hclk   write data
hready         in    1     hclk   bus ready
hrdata         out   32    hclk   read data
hreadyout      out   1     hclk   slave ready
hresp          out   1     hclk   always OKAY (0)
scan_en        in    1            scan shift enable, 0 in functional use
test_mode      in    1            test mode, 0 in functional use
scan_in        in    8            scan chain inputs
scan_out       out   8            scan chain outputs; 0 in the RTL, the last
                                  flop of each chain in the netlist
============== ===== ===== ====== ===========================================

Formats
-------

=================== ===========================================================
signal              format
=================== ===========================================================
PAM4 symbol         2-bit code c with value 2c - 3 (00 is -3, 11 is +3)
precoder tap t      4-bit two's complement, Q2.2, range [-2, 1.75]
precoded sample y   8-bit two's complement, Q3.5, range [-4, 4)
canceller tap c     10-bit two's complement, bits [19:10] of its accumulator
ADC sample          10-bit two's complement, in ADC LSB
cancelled sample    11-bit two's complement, saturated
slicer error e      8-bit two's complement, in ADC LSB
=================== ===========================================================

Normal operation
----------------

Transmit
~~~~~~~~

A PCS pair is accepted in every cycle in which ``pcs_valid`` is high and the
clk domain is ready (see Resets). Accepted pairs are numbered q = 0, 1, 2, ...
from the moment the domain became ready, and T(q) is the cycle in which pair
q was accepted. Symbol n = 2q + i (i = 0, 1) has the value x[n] = 2c - 3.

Each symbol is precoded as

  y[n] = ((128 x[n] - t y[n-1] + 2) >>> 2) mod 256, read as two's complement,

with t the ``THP_TAP`` value and y[-1] = 0. This is the symbol minus the tap
times the previous output, rounded half up to Q3.5 and wrapped into [-4, 4).
For example t = 1 (0.25), y[n-1] = 2 and x[n] = +1 give 32 (0x20).

Pair q leaves in cycle T(q) + 2 with ``dac_valid`` high and
``dac_sample = {y[2q+1], y[2q]}``. ``dac_sample`` keeps its value in cycles
without ``dac_valid``.

Echo estimate
~~~~~~~~~~~~~

The canceller has 36 taps, 12 in the dense head and 6 in each of four
windows. Tap k has a delay d(k) in symbols:

========= =========================================
taps      delay d(k)
========= =========================================
0 to 11   ``HEAD_DELAY`` + k
12 to 17  ``WIN_DELAY0`` + (k - 12)
18 to 23  ``WIN_DELAY1`` + (k - 18)
24 to 29  ``WIN_DELAY2`` + (k - 24)
30 to 35  ``WIN_DELAY3`` + (k - 30)
========= =========================================

The estimate E[j] of pair j holds two values, i = 0, 1:

  E_i[j] = (S + 32) >>> 6,  S = sum over k of c(k) y[2j + i - d(k)],

where c(k) is the tap value, S is computed at full precision, and
y[m] = 0 for m < 0. The samples precoded before the clk domain last became
ready never count: the history reads as zero after every reset.

The taps used for E[j] are those in force in cycle T(j - 6) + 1, which
includes every update from errors accepted in cycles up to T(j - 6) - 2.
For j < 8 every sample index is negative, so E[j] is zero whatever the taps.

Receive
~~~~~~~

An ADC pair is accepted in every cycle A in which ``adc_valid`` is high and
the clk domain is ready. It is cancelled with E[j], where j is the number of
PCS pairs accepted in cycles before A, and with the baseline-wander estimate
bw in force in cycle A + 1 (bw includes every update from errors accepted in
cycles up to A - 2). Each output sample is

  f_i = sat11(a_i - E_i[j] - bw),

saturated to [-1024, 1023]. The pair leaves in cycle A + 3 with ``ffe_valid``
high and ``ffe_sample = {f_1, f_0}``; ``ffe_sample`` keeps its value in cycles
without ``ffe_valid``. The latency is fixed, so a gap in ``adc_valid`` never
moves later pairs. When ``adc_valid`` and ``pcs_valid`` are high in the same
cycles, as the PHY's gearbox drives them, ADC pair j meets E[j]. When they
differ, the rule above still decides the estimate.

Adaptation
~~~~~~~~~~

An error pair (e_0, e_1) is accepted in every cycle c in which ``err_valid``
is high and the clk domain is ready. It belongs to the FFE pair that left in
cycle c - ``ERR_DELAY``, and so to the ADC pair accepted in cycle
A = c - 3 - ``ERR_DELAY``, and it is paired with the signs of the samples
of that pair's estimate E[j]. j is the number of PCS pairs accepted in
cycles before A, also when no ADC pair was accepted in A (0 when A comes
before the clk domain became ready). For tap k, s_i(k) is -1 if
y[2j + i - d(k)] < 0 and +1 otherwise (a zero sample, and a sample from
before the reset, count as +1).

With ``TAP_ADAPT`` set, each tap accumulator takes

  acc(k) = sat20(acc(k) + ((e_0 s_0(k) + e_1 s_1(k)) << TAP_STEP)),

and with ``BW_ADAPT`` set the baseline-wander accumulator takes

  bw_acc = sat20(bw_acc + ((e_0 + e_1) << BW_STEP)),

where sat20 saturates to [-524288, 524287]. Both updates are made at the end
of cycle c + 2 and are in force from cycle c + 3. The tap value is
c(k) = acc(k) >>> 10 and bw = bw_acc >>> 10, both 10-bit. With an adapt bit
clear, errors leave that accumulator unchanged (freeze).

Throughput
~~~~~~~~~~

The block takes a PCS pair and an ADC pair in every cycle, without stalls,
and gives a DAC pair and an FFE pair for each. At 800 MHz that is 1.6 GS/s in
each direction, which carries the 1.40625 GBd line with valid gaps.

Registers
---------

The register file is on hclk, at byte addresses in a 4 KiB window. Every
register is 32 bits wide. Unused bits read 0.

========== ========== ==== ============ =====================================
address    name       type reset        fields
========== ========== ==== ============ =====================================
0x000      ID         RO   see fields   block identifier and version,
                                        0x4543_0100 in 1.1, 0x4543_0102 in
                                        1.2, 0x4543_0103 in 1.3 and
                                        0x4543_0104 in 1.4
0x004      CTRL       RW   0            [0] TAP_ADAPT, [1] BW_ADAPT,
                                        [8] TAP_CLEAR (write 1, reads 0),
                                        [9] BW_CLEAR (write 1, reads 0),
                                        [10] CLIP_CLEAR (1.2; write 1,
                                        reads 0)
0x008      STATUS     RO   0            [0] CLK_READY, [1] CFG_BUSY
0x010      THP_TAP    RW   0            [3:0] precoder tap t
0x014      HEAD_DELAY RW   16           [5:0] head delay, 16 to 47
0x018      ERR_DELAY  RW   0            [4:0] error delay, 0 to 16
0x01C      STEP       RW   0            [3:0] TAP_STEP, [11:8] BW_STEP,
                                        each 0 to 10
0x020      WIN_DELAY0 RW   32           [10:0] window delay, 28 to 1029
0x024      WIN_DELAY1 RW   38           [10:0] window delay, 28 to 1029
0x028      WIN_DELAY2 RW   44           [10:0] window delay, 28 to 1029
0x02C      WIN_DELAY3 RW   50           [10:0] window delay, 28 to 1029
0x100+4k   TAPk       RO   (live)       acc(k), 20 bits sign-extended,
                                        k = 0 to 35 (0x100 to 0x18C)
0x190      BW         RO   (live)       bw_acc, 20 bits sign-extended
0x194      CLIP_COUNT RO   (live)       1.2: [15:0] clipped samples since
                                        the last clear; 1.4: [16]
                                        CLIP_LOST; 0 above
========== ========== ==== ============ =====================================

In 1.1, CTRL[10] is ignored, and 0x194 is unmapped and reads 0 with no
wait state.

A write to HEAD_DELAY, ERR_DELAY or WIN_DELAYk stores the written word,
taken as unsigned, clamped into the field's range (a write of 0 to
HEAD_DELAY stores 16, a write of 0x100 stores 47). STEP clamps each of its
two fields to 10. THP_TAP and CTRL store their field bits and ignore the
rest. Writes to read-only and unmapped addresses are ignored, and unmapped
addresses read 0. STATUS.CLK_READY is the clk domain's ready flag, brought
to hclk through a synchroniser. STATUS.CFG_BUSY is set while a configuration
transfer is pending or in flight. It reads 1 in a STATUS read whose address
phase falls in the data phase of the write that makes the transfer pending.

AHB-Lite behaviour
~~~~~~~~~~~~~~~~~~

Every response is OKAY. A transfer with ``hsel``, ``hready`` and
``htrans`` NONSEQ or SEQ is taken in its address phase; IDLE and BUSY
transfers get a zero-wait OKAY. Byte and halfword writes change only the
bytes that ``hsize`` and ``haddr[1:0]`` select, and clamping applies to the
merged word. Reads return the whole word whatever ``hsize`` is.
``hrdata`` is 0 outside the last cycle of a read's data phase.

Reads and writes of every address other than TAPk, BW and CLIP_COUNT
complete with no wait state, with one exception: a read whose address phase
falls in the data phase of a write to the same word, read-only and unmapped
words included, gets one wait state and returns the word as that write left
it. A read of TAPk or BW is taken from the clk domain through a handshake
and has wait states, at most 12 hclk cycles in all. It returns the
accumulator as it stood in one clk cycle between its address phase and its
response. When STATUS.CLK_READY is 0 at the read's address phase, the read
returns 0. Reads that meet ``rst_n`` are under Resets. From 1.2 on, a read
of CLIP_COUNT takes the same path and follows every rule of this paragraph
and of Resets for a read of TAPk or BW.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The clk domain works from its own copy of the configuration fields. A write
to CTRL, THP_TAP, HEAD_DELAY, ERR_DELAY, STEP or WIN_DELAYk makes a transfer
pending. A pending transfer starts when the handshake is idle on both sides,
and carries a copy of every field taken at its start. All fields change in
the clk domain in the same cycle, and the new values are in force from the
next cycle. A transfer takes at most 8 hclk cycles from its start to the end
of CFG_BUSY. Writes made while a transfer is in flight are carried by the
next one, so the clk domain always ends with the register file's values.

A pair already in the pipeline when a transfer lands is finished partly with
the old and partly with the new fields, because each field is used at its
own stage. The outputs follow the new configuration exactly from the ninth
PCS pair accepted after the landing, and errors accepted from the second
cycle after it use the new step sizes, adapt bits and ``ERR_DELAY``.

TAP_CLEAR and BW_CLEAR are carried by the next transfer that starts after
they are written. When it lands, the cleared accumulators read 0 from the
second cycle after it, and the clear wins over an update in the same cycle.

Resets
------

Both resets are active low. At power-up both must be held low together for
at least 4 hclk cycles with both clocks running.

rst_n
~~~~~

``rst_n`` resets the clk domain alone: the precoder state, the history
(which then reads as zero), the head line, every pipeline, the tap and
baseline-wander accumulators, and the clk copy of the configuration. It is
asynchronous to ``clk``. Both of its edges pass a synchroniser of two clk
flops with no asynchronous clear, so the reset acts on the clk domain only
at clk edges.

Let E be the clk edge at which the synchroniser's first flop takes a change
of ``rst_n``. E is the first clk edge after the change; when the change
falls inside that flop's setup and hold window around an edge, E is that
edge or the next one. The clk domain takes the change at the second clk
edge after E (E + 2). For a fall clear of any edge's window that is the
third clk edge after ``rst_n`` falls.

The edge E + 2 of a fall starts the reset. From that edge ``dac_valid`` and
``ffe_valid`` are low, ``dac_sample`` and ``ffe_sample`` are 0, and the
accumulators read 0. Up to that edge the block runs as in normal operation,
so a valid that is high when ``rst_n`` falls stays high until E + 2. The
output registers take the reset synchronously, and the clk ports change
only at clk edges. ``pcs_valid``, ``adc_valid`` and ``err_valid`` are
ignored from the cycle that ends at E + 2. A pair accepted before that
cycle leaves as in normal operation when it is due before E + 2, and
otherwise never leaves.

The edge E + 2 of the rise ends the reset. The clk domain stays not ready
until the first configuration transfer after the rise has landed: the
valids are still ignored and the outputs stay low. The hclk domain starts
that transfer by itself, and the clk domain is ready no later than 8 hclk
cycles (40 ns) after ``rst_n`` rises, provided ``hresetn`` is high. The
first pair accepted after that is pair 0, with y[-1] = 0 and every older
sample at 0. The register file keeps its values.

The minimum length of ``rst_n`` low is 4 hclk cycles (20 ns). The
synchroniser delays both edges by the same two clk edges, so a 20 ns reset
holds the clk domain in reset for 16 clk cycles, and for at least 15 when
both edges fall inside a window. That clears everything that ``rst_n``
must clear. One cycle in reset clears every clk register that has a reset,
the clock-gate enables being ORed with it. The clk domain's ready flag is
low, and the acknowledges of the configuration and readback handshakes are
held high, for at least 15 clk cycles (18.75 ns, more than three hclk
cycles), so the hclk domain's synchronisers of all three take them: a
transfer or a readback request still standing is withdrawn,
STATUS.CLK_READY falls, and a read that waits sees the clk domain stop
being ready. At power-up the synchroniser holds no known value until it
has taken ``rst_n``, so the clk ports are defined from the third clk edge
with ``rst_n`` low.

A read of TAPk or BW ends with OKAY within the 12 hclk cycles of wait
states of every such read (see AHB-Lite behaviour), whatever ``rst_n``
does. It returns 0 when the hclk edge that takes its address phase comes
while ``rst_n`` is low, or when ``rst_n`` falls no later than 3.75 ns
(three clk periods) after that edge. When ``rst_n`` falls later, while the
read waits, the read returns 0 or the accumulator as it stood in a clk
cycle before E + 2 of that fall.

hresetn
~~~~~~~

``hresetn`` resets the hclk domain alone: every register returns to its
reset value, and a transfer whose address phase is sampled at the first hclk
edge that takes ``hresetn`` high is accepted. Its minimum length is 4 hclk
cycles. While it is low the slave accepts nothing and drives ``hreadyout``
high with OKAY. A read still in its data phase at the hclk edge that takes
``hresetn`` ends in the cycle after that edge and returns 0, even when its
answer was due at that edge. The clk domain keeps running on its present
configuration until, after ``hresetn`` rises, a transfer started by the hclk
domain itself brings it the reset values. That transfer lands within 12 hclk
cycles of ``hresetn`` rising, and traffic goes on through it: from the next
cycle the precoder tap is 0, the delays are at their reset values and
adaptation is frozen. The accumulators keep their values. A transfer in
flight when ``hresetn`` falls is completed with the data it started with,
because the copy it carries is never reset.

Revision 1.2
------------

Clip counter
~~~~~~~~~~~~

CLIP_COUNT counts the cancelled samples that left on ``ffe_sample``
clipped. A sample is clipped when its difference a_i - E_i[j] - bw (see
Receive) lies outside [-1024, 1023], so that saturation changed it. An
output of 1023 or -1024 from a difference in range is not clipped. For
example, a = 511, E = 0 and bw = -512 give exactly 1023, which does not
count, while a = 511, E = -1 and bw = -512 give 1024, which leaves as 1023
and counts.

Both lanes count, so a pair that leaves with ``ffe_valid`` adds 0, 1 or 2,
and a cycle without ``ffe_valid`` adds nothing. At every clk edge T the
count becomes

  count(T) = min(65535, (C ? 0 : count(T - 1)) + n(T)),

where n(T) is the number of clipped samples on ``ffe_sample`` (with
``ffe_valid`` high) in the cycle ending at T, and C is true when T is the
landing edge of a transfer that carries CLIP_CLEAR. The landing edge is
the clk edge at which the clk domain takes the configuration copy, so the
cycle ending at it is the cycle in which the transfer lands. The count
stops at 65,535 and does not wrap. CLIP_COUNT reads it in bits [15:0],
with 0 above.

CLIP_CLEAR
~~~~~~~~~~

Writing 1 to CTRL[10] clears the count. The bit reads 0 and, like
TAP_CLEAR, is carried by the next configuration transfer that starts after
it is written. The clear acts at the landing edge: the count becomes the
clipped samples that were on ``ffe_sample`` in the cycle in which the
transfer lands, and the cycles after add to it. A clipped sample is
therefore never lost or counted twice at a clear. With both samples of
every pair clipped and a pair in every cycle, the count is 2 at the
landing edge and 22 ten cycles later.

Resets and reads
~~~~~~~~~~~~~~~~

``rst_n`` clears the count together with the accumulators: it reads 0 from
the edge E + 2 that starts the reset (see rst_n), and the samples on
``ffe_sample`` in the cycle ending at E + 2 are not counted. ``hresetn``
alone leaves the count as it is. A CLIP_CLEAR that has been written but
not yet carried by a transfer is dropped by ``hresetn``, as TAP_CLEAR is,
and the transfer that the hclk domain starts after ``hresetn`` carries no
clear.

CLIP_COUNT is read through the tap readback handshake, as TAPk and BW are
(see AHB-Lite behaviour). A read has wait states, at most 12 hclk cycles,
and returns the count as it stood in one clk cycle between its address phase
and its response. When STATUS.CLK_READY is 0 at the read's address phase, it
returns 0, and a read that meets ``rst_n`` follows the rule for TAPk and BW
reads under Resets.

Revision 1.3
------------

Revision 1.3 is revision 1.2 with the ID 0x4543_0103. ID[31:8] keeps its
value, and ID[7:0] gives the revision, 0x03 for 1.3 (1.1 read 0x00 there
and 1.2 read 0x02).

Each of bits 7 to 0 is driven by its own pair of tie cells, one tie-high
and one tie-low, and the bit is connected to the cell its value names. A
later release can change a bit by a metal-only change that moves the bit's
connection to the other cell of its pair. For example, moving bit 2 to its
tie-high cell and bits 1 and 0 to their tie-low cells turns 0x03 into 0x04.

Revision 1.4
------------

CLIP_LOST
~~~~~~~~~

CLIP_COUNT[16] is CLIP_LOST, a sticky flag that tells that a clipped sample
went uncounted because the count had stopped. With the notation of the clip
counter, at every clk edge T

  lost(T) = (C ? 0 : lost(T - 1)) or ((C ? 0 : count(T - 1)) + n(T) > 65535).

The flag rises at the edge at which the sum passes 65,535, so a count that
reaches exactly 65,535 does not set it. It then stays set until a
CLIP_CLEAR lands or ``rst_n`` resets the clk domain. Starting with the flag
at 0:

============ ================= =========== =========
count before clipped samples n count after CLIP_LOST
============ ================= =========== =========
65,533       2                 65,535      0
65,534       1                 65,535      0
65,534       2                 65,535      1
65,535       1                 65,535      1
65,535       2                 65,535      1
============ ================= =========== =========

A CLIP_CLEAR clears the flag at the landing edge, together with the count.
The new count starts from the clipped samples of the landing cycle, and two
samples cannot pass 65,535, so CLIP_LOST reads 0 after every landing with a
clear. For example, a clear that lands in a cycle with two clipped samples
while the count stands at 65,534 or 65,535 gives count 2 and CLIP_LOST 0,
although without the clear those samples would have been lost.

Resets and reads
~~~~~~~~~~~~~~~~

``rst_n`` clears CLIP_LOST with the count: both read 0 from the edge E + 2
that starts the reset, and a loss in the cycle ending at E + 2 does not set
the flag. ``hresetn`` alone leaves it as it is.

CLIP_LOST is read with the count, from the same clk cycle and through the
same readback handshake, so a read never pairs a count with the flag of
another cycle. Bits 31 to 17 read 0. The rules for a CLIP_COUNT read under
Revision 1.2 hold for the whole word: a read that returns 0 because the clk
domain is not ready, or because of ``rst_n``, returns CLIP_LOST 0 as well.

ID
~~

The ID is 0x4543_0104. Bit 2 of its low byte is on its tie-high cell and
bits 1 and 0 on their tie-low cells (see Revision 1.3).

Requests that meet
------------------

=========================================== ==================================
case                                        outcome
=========================================== ==================================
window read and write of one SRAM row       cannot happen for window delays in
                                            the clamped range 28 to 1029
TAPk read and an update of tap k            the read returns the value before
                                            or after the update; the order is
                                            free
register write and a transfer in flight     the write is carried by the next
                                            transfer
clear and an update in one cycle            the clear wins
freeze (adapt bit clear) and an error       the accumulator is unchanged
``adc_valid`` differs from ``pcs_valid``    the ADC pair takes E[j] as
                                            defined under Receive
out-of-range register value                 clamped as under Registers
AHB read after a write of the same word     one wait state, new value
TAPk or BW read and a fall of ``rst_n``     OKAY, with 0 or a value from
                                            before the reset, as under Resets
CLIP_COUNT read or CLIP_CLEAR landing and   the read returns the count before
an update of the count (1.2)                or after the update; a clear
                                            keeps the clipped samples of the
                                            cycle in which it lands
CLIP_COUNT read and a loss (1.4)            count and CLIP_LOST both from
                                            before the loss or both from after
a loss and a CLIP_CLEAR landing in the      the clear wins: CLIP_LOST is 0 and
same cycle (1.4)                            the count holds that cycle's
                                            clipped samples
a loss in the cycle before a CLIP_CLEAR     CLIP_LOST is 1 for one cycle and 0
landing (1.4)                               from the landing edge
a loss and the edge E + 2 of a ``rst_n``    the reset wins: count and
fall (1.4)                                  CLIP_LOST read 0
a loss and ``hresetn`` (1.4)                CLIP_LOST is set as without
                                            ``hresetn``, which never clears it
=========================================== ==================================

Test ports
----------

``scan_en`` and ``test_mode`` are 0 in functional use. ``test_mode``
bypasses the reset synchroniser: ``rst_n`` then drives the clk domain's
synchronous resets and clock-gate enables directly and acts at the next clk
edge, so it must be steady around clk edges, as it is when held high while
a pattern shifts. ``scan_en`` opens every clock gate. Scan chains are added
in the layout: eight chains, seven in the clk domain and one in the hclk
domain, each from ``scan_in[k]`` to ``scan_out[k]``. The reset
synchroniser's two flops are scan flops like the others. In the RTL
``scan_out`` is 0. In the netlist each ``scan_out[k]`` follows the last
flop of its chain in functional use too, so the top must not take it as
constant.
