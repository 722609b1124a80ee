First placement at 800 MHz
==========================

The full design at ``HEAD_TAPS`` 12 was taken through synthesis, the
floorplan, the power grid and global placement (``make place``, 8
threads). The SRAM copies stand in the central band as planned, the
precoder and head line fill the west half, and the register file sits
under the AHB pins in the northeast (runs/place_global.png).

================================ =======================
figure                           value
================================ =======================
synthesis cells                  57,692
standard cells after placement   54,542 (taps excluded)
flops                            4,227
SLVT cells                       10,323 (18.9%)
core                             159.57 x 119.34 um
die                              163.63 x 123.72 um
utilization at the floorplan     46%
stage times                      synthesis 2:00, floorplan and grid 1:10, global placement 2:56
================================ =======================

Timing was read in ``func`` by a separate OpenSTA session on the placed
database, with the design's SDC, the slow Liberty of all three Vt flavours,
5% derates and placement parasitics::

    worst slack max 131.4
    tns max 0.0
    Endpoint: u_mac.stage2_sum[7]$_DFF_P_
                                 131.4   slack (MET)

The worst register path ends in the canceller's stage-2 partial sums, where
the taps meet the Booth rows. The flow's own report at this stage reads
-21.6 ps, because the flow times the design with ``test_mode`` free so that
repair sees the shift paths too. Its worst path starts at ``test_mode``
(625 ps of input delay) and runs through the reset bypass into the tap
accumulators. Case analysis holds ``test_mode`` at 0 in ``func`` and the
path is timed at 10 ns in ``shift``, so it is not a functional miss.

Hold is -19 ps before the tree, on the SRAM read-address pins against the
macro's 50 ps hold time. It is left to hold repair after the clock tree.

Not included yet: the scan flop's delay (about 18 ps on ASAP7), the clock
tree and routing. The 131 ps of slack leaves room for them.
