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
     - stopped in iteration 1 (run to its end below on 6 threads)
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

Full run of the changed form
----------------------------

The flow's changed form (``ECO_ROUTE_SCOPE = changed``, guides on every
net) was then run to its end on 6 threads from the same database. It
reached 0 violations after 13 iterations, in 50.5 minutes of detailed
routing:

.. code-block:: text

   changed nets    64491 26848 23673 9568 4242 2163 1274 724 510 377 57 29 0
   every net       71261 41574 38324 12252 4845 2606 1877 1167 793 606 270
                   89 56 18 13 13 2 2 2 1 1 0   (B14's ECO route, 12 threads)

   eco route: round 1, 0 violations
   [INFO ANT-0002] Found 165 net violations.

The flow's antenna check then read 165 nets, against 270 after B14's route
of every net, since the kept wires keep the diodes' earlier effect.

Diagnosis
---------

On this ECO the changed form works: the kept wires and pins were clean
before the route, no pin lost its access points, and the route converged
in 13 iterations against 22 for every net. The early iterations meet as
many violations as a route of every net because 17% of the signal nets,
spread over the whole block, are laid among fixed wires, and they clear
from iteration 3 on, when the router may rip up kept wires beside a marker.
The earlier failures (B9, B11) ran on older router settings and ECOs, and
were stopped after 4 to 20 iterations. This trial ran on a copy of the
build, outside ``make``: the flow still routes every net by default
(``ECO_ROUTE_SCOPE = all``). The next clean run can take the changed form
for the ECO's route and the touch route, after its timing on the kept wires
has been read, which this trial did not do.
