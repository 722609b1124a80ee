First synthesis and the head length
===================================

The first synthesis took the full design at the planned 16 head taps (40
taps in all) through the flow's Yosys step at the slow corner, with LVT
first and the adder map left empty.

================================ ===========
figure                           value
================================ ===========
cells                            62,713
buffers (BUFx2, BUFx3)           5,204
flops (DFFHQNx1, DFFASRHQNx1)    4,477
cell area                        9,391.6 um2
================================ ===========

From the synthesis report (reports/synth_stat.txt)::

    62713 9.39E+03 cells
     4475  1304.91   DFFHQNx1_ASAP7_75t_L
    Chip area for module '\ec_thp': 9391.639280

The count is about 25% over the planned 50,000. The largest share is the
canceller (about 29,000 cells for 80 Booth products and their trees), and
each head tap adds two products, an accumulator and its share of the head
select, about 1,000 cells. At 12 head taps the estimate is about 58,000
cells with buffers and 53,000 without, the nearest to 50,000 that the
accepted range of 12 to 24 allows. ``HEAD_TAPS`` is therefore 12, the
canceller has 36 taps, and the head covers echo delays of 16 to 58
symbols. The count at 12 is recorded in the run table once that synthesis
has run.
