Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 40 ps of clk uncertainty, in the
``func`` mode unless the row says otherwise. Placement-stage parasitics are
estimated from the placement. Area is standard-cell area without the SRAMs.

============================= ================ ======== ========= ========= ========== ===== ========== =========================
run                           stage reached    WNS (ps) TNS (ps)  hold (ps) overflow   DRC   area (um2) record
============================= ================ ======== ========= ========= ========== ===== ========== =========================
synth, HEAD_TAPS 16           synthesis        n/a      n/a       n/a       n/a        n/a   9,392      synth_head_taps.rst
place, HEAD_TAPS 12           global placement +131     0         -19 (1)   n/a        n/a   6,706      place_first.rst
route, first pass             GDS, sign-off    +154     0         +10 (2)   0          0     7,431      route_first.rst
============================= ================ ======== ========= ========= ========== ===== ========== =========================

(1) Ideal clocks, before the tree and hold repair: SRAM read-address pins
against the macro's 50 ps hold time.

(2) func at FF after routing. Removal in shift misses by 23 ps at FF
(open, see the record).
