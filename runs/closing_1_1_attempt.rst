Release 1.1, first closing attempt
==================================

The attempt was built by ``make flow check-final views check-views`` from a
fresh clone of commit 229d501 beside the lock, with ``build/`` linked to an
empty folder and 8 threads. It carries the SRAM clock gates, hold repair to
10 ps with the RVT hold cells, port buffers beside their pins, SLVT
recovery in the routed ECO and the derated timing models. It stopped in the
routed ECO, which then ended with an error because nets were left
unrouted. Commit 4015fe7 adds a second router pass to the ECO. The same
clone was moved to that commit and ``make`` went on from the ECO, since no
input of an earlier stage changed (the stamps matched). It stopped at the
same place, and no sign-off run was made on this layout.

What the stages showed
----------------------

From the logs of the attempt::

    [INFO FLW-0241] 171 port buffers moved beside their pins
    [INFO FLW-0222] 16 SRAM clock gates taken off the tree
    [INFO RSZ-0046] Found 1274 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1043 hold buffers.
    [INFO FLW-0238] 7676 of 7856 SLVT cells now LVT, setup 33.4 ps before and 30.2 ps after
    eco before: setup 30.2 ps, hold -2.3 ps, 0 slew misses
    eco repaired: setup 30.2 ps, hold 10.0 ps, 0 slew misses
    [INFO FLW-0231] 77 new cells, 154 nets changed, 77 of them lose their wires
    [INFO DRT-0199]   Number of violations = 0.
    [WARNING ODB-0232] Net eco_hold_net_737578 is not routed.
    Error: eco.tcl, 270 ECO left unrouted nets

The setup figures of the ECO are read with the flow's constraints, which
leave ``test_mode`` free and so time paths that no sign-off mode has. The
1.0 tree stage put in 6,113 hold buffers with the 25 ps margin and BUFx2.

At the tree stage, with the tree's M5 wire values, the latest clk sink read
362.4 ps at SS without derates, against 368.9 ps for 1.0 read the same way,
which signed off at 333.3 ps.

The miss
--------

After detailed routing with no violation, 32 of the 77 new nets, each from
a hold cell to the endpoint it serves, had no wire, and a second pass of
the router left the same 32 open. An earlier trial of the same ECO (hold
margin 10 ps, HB2 cells, before the SRAM clock gates) routed all 67 of its
new cells. The cause is not known. Nothing after the ECO ran: the final
report, the GDS, the project's checks, the views and sign-off.
