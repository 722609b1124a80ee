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
new cells. Nothing after the ECO ran: the final report, the GDS, the
project's checks, the views and sign-off.

Cause and fix
-------------

The ECO inserted its buffers first and started incremental global routing
after them. The global router marks a net for routing when it sees a change
to it, so the new nets whose cell the legaliser then moved got a guide, and
the others got none. The detailed router routes only inside guides, so
those nets stayed open in every pass. Commit 057bd02 starts incremental
global routing before the first buffer goes in, as the kit's ECO notes
order it, and makes the ECO stop before the detailed router if any changed
net has no guide. Run again on the same routed database (same clone, ECO
stage only), the ECO made the same 77 cells and routed them::

    [INFO FLW-0231] 77 new cells, 154 nets changed, 77 of them lose their wires
    [INFO FLW-0240] every one of the 154 changed nets has a route guide
    [INFO DRT-0199]   Number of violations = 0.

and no net was left open. The release run that follows is in its own
record.
