Route of an ECO's changed nets among kept wires
===============================================

The ECO stage routes every net again after its edits (``ECO_ROUTE_SCOPE =
all``), which costs a whole detailed route twice in each clean run (2,756 s
and 2,825 s on 12 threads in B14). The form that keeps the wires of all
unchanged nets (``ECO_ROUTE_SCOPE = changed``) had failed twice: in B9 with
1,649 violations after iteration 10, and in B11 on pins without access point
on reset nets that the ECO had not touched, then 4,081 violations after
iteration 4. This record looks for the cause on B14's ECO, with the flow of
commit 8b05550 and B14's own databases.

Set-up
------

The input is B14's ``5_5_eco_shift_hold.odb``: the routed stage after the
ECO's four edit passes (1,528 changed cells). ``flow/eco_route.tcl`` put
681 diodes beside the gate pins that broke the antenna rule, fitted them into
their rows (698 neighbours shifted), ran the incremental global route, and
took the wires off the nets of the 2,903 changed cells: 7,142 nets to route,
of which 3,267 still had wires. The other 35,483 signal nets kept theirs.

Kept wires and pins before the route
------------------------------------

The router's own check (``drt::check_drc``) was run on two databases:

.. list-table::
   :header-rows: 1

   * - database
     - markers
   * - B14's routed stage (``5_route.odb``)
     - 5 (4 li1 NS Metal, 1 met1 spacing)
   * - the ECO's database with the changed nets' wires taken off, before
       detailed routing
     - 188 (101 shorts, 86 metal spacing, 1 NS Metal; 187 on met1)

So the kept wires fit the moved and new cells, apart from 188 markers
beside them. No route in this record stopped on a pin without access point
(DRT-1231). The preferred access points of B11's failing pin
(``u_channel1.u_fifo.u_reader.capture_pointer[35]_reg/RESET_B``, an
sdfrbp_1 in orientation MX) read the same before and after the ECO's edits:
two on li1 at (6.59, 1.87) and (10.03, 1.87) um and one on met1 at
(9.89, 1.53) um in the cell's frame.

The route
---------

The installed router reads every kept wire as initial routing and, in its
first three iterations, routes only the nets without one. Three forms were
run, each from the same database:

.. list-table::
   :header-rows: 1

   * - form
     - threads
     - violations after iteration 0
     - later iterations
   * - route of every net (B14's ECO route, for comparison)
     - 12
     - 71,261
     - 41,574, 38,324, 12,252, 4,845 ... 0 after 22 iterations
   * - changed nets, guides on every net (the flow's ``changed`` form)
     - 3
     - 64,491
     - stopped in iteration 1
   * - changed nets, guides taken off every kept net
     - 3
     - 71,110
     - 27,501 after iteration 1

Track assignment confirms that the guides were taken off in the third form
(66,916 vertical wires against 242,433), yet iteration 0 ended with as many
violations as the route of every net. The markers written after iteration 1
of the third form (15,809 in the report) were sorted by the state of the
nets they name:

.. code-block:: text

   3687 Short          kept net  / routed net
   2520 Short          routed    / routed
   1270 Metal Spacing  kept      / routed
    977 Metal Spacing  routed    / routed
    804 Metal Spacing  routed    / supply
    709 Metal Spacing  routed alone
    436 Short          kept      / net not matched by name
   (70% on met1, 23% on met2)

Nearly every marker names a net that the route itself laid. Routing 17% of
the nets among fixed wires, the router's first iterations lay them as
densely as they lay every net in a full route, and the violations then have
to be cleared against wires that only later iterations may rip up.

Diagnosis
---------

The failure is not in the access points of the kept pins and not in the
kept wires: both were clean before the route. It lies in the router's
iterations on 7,142 changed nets spread over the whole block, 17% of the
signal nets. Why the router clears their violations against kept wires more
slowly than in a route of every net was not found. The form stays off
(``ECO_ROUTE_SCOPE = all``), and the route of every net keeps its time in
the clean run.

What follows from it is to make the ECO smaller before its route, so that
the changed form has few nets to lay and can be tried again. In B14 the
setup pass changed 1,445 cells and the diodes added 681 more. The setup
sizing belongs in the RTL (the crossbar's index fan-out, see
runs/backend_thirteenth_pass.rst), and most diodes in the placement of the
flag input registers (runs/antenna_map_b12.rst).

Full run of the changed form
----------------------------

The flow's changed form was started once more on 6 threads, to record its
violations per iteration as far as the session allowed:

ITERATIONS
