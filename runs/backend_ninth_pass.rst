Back end, ninth pass
====================

Run B9 takes B6's routed database through the ECO of commit fa503fa. B8's
route of the same repairs held 239 markers in two knots after 147 minutes,
and the router kept one core busy from its ninth iteration, because every
marker lay in one of two small areas. This pass finds why the knots formed
and fits the changed cells into their rows before the route.

Cause
-----

The ECO's edit passes resize cells in place and add repeaters and hold
buffers. B8 then legalized the changed cells with every other cell locked,
so a cell that had grown, or a new cell without a free site next to it, was
pushed along the row to the nearest gap. Measured on B8's database against
B6's:

.. list-table:: Displacement of the changed cells from their place before
   legalization
   :header-rows: 1

   * - area
     - B8 median
     - B8 largest
   * - north knot (channel 0's FIFO reader, cell density 76%)
     - 21.8 um
     - 79 um
   * - south knot (channel 0's crossbar, 56%)
     - 0.9 um
     -

In the north knot a cell that moved 20 um or more left its nets crossing
those of its old neighbours, and the router met those crossings on met1
and met2. Letting the detailed placer move the neighbours too was tried on
B8's database and moved 597 unchanged cells, 123 of them more than 10 um,
which takes wires off nets that have no reason to change. Incremental
detailed placement gave the same displacement as the locked form.

Fix
---

``flow/eco_cells.tcl`` now fits the changed cells into their rows before the
detailed placer sees them. Each row is modelled as its cells in order, and
a changed cell goes in at its own place while its unlocked neighbours are
shifted along the row by a clustering row placement (Abacus), at most
``ECO_ROOM_DISPLACEMENT`` um (10) for any cell, and three times that in a
second try. The shifted neighbours count as changed, so their nets are
routed again. Every fitted cell is then locked, and only the cells left
over go to the detailed placer. The reset multiplexer's other loads now
move beside it, and the route writes its markers after every iteration.

On B8's database the changed cells moved more than 10 um fell from 62 to
32.

The build machine was replaced before this run, and B6's stages were built
again from an empty build folder at commit fa503fa (synthesis to the
detailed route in about an hour, the route in 1,989 s on 12 threads). Every
figure that B6's record gives for them came out the same: setup -0.039 ns
after the tree, -1.201 ns (TNS -90.4 ns) on the final global routes, and 0
router violations. The edit passes of the new flow reproduced B8's setup figure (-0.781 ns,
TNS -23.884 ns at ss in func_high, flow's view). The setup pass fitted 890
cells with 339 shifts of neighbours and left 58 to the detailed placer;
1,382 cells were changed after the four edit passes, and the routing pass
added 692 diodes, fitted with 734 more shifts (2,793 changed cells).

.. list-table:: Displacement of the changed cells, B8 against B9
   :header-rows: 1

   * - area
     - B8 median
     - B9 median
   * - north knot
     - 21.76 um
     - 4.14 um
   * - south knot
     - 0.92 um
     - 0.46 um

Route
-----

Two forms of the route ran side by side on 7 threads each, from the same
edit passes: the changed cells' nets and their row neighbours' nets (6,418
nets, 1,432 of which still had wires after the incremental global route),
and every signal net (37,466 nets). Both ran as one round of up to 64
iterations.

.. list-table:: Violations after each iteration
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 3
     - 6
     - 9
     - 15
     - 23
   * - B8, changed nets, 14 threads
     - 49,041
     - 15,496
     - 5,897
     - 2,641
     - 1,379
     - 239
     - 
   * - B9, changed nets
     - 62,065
     - 22,773
     - 8,422
     - 4,606
     - 2,785
     - 
     - 
   * - B9, every net
     - 64,914
     - 32,755
     - 10,127
     - 3,939
     - 1,782
     - 401
     - 186

The route of the changed nets was stopped after iteration 10 (1,649
violations), about 75 minutes in, to give its cores to run B10. The route of
every net was stopped after iteration 23 (186 violations, a
little over two hours in), when B10's routes had passed it. Neither wrote a
database, since a round writes its database only when it ends.

The markers stayed in the same two places as in B8. After iteration 5
of the route of every net, 3,069 of its 4,840 markers lay in x
1,500 to 1,700, y 1,400 to 1,600 and 1,206 in x 1,100 to 1,300, y 200 to
300. The fit of the changed cells took the displacement away, and the knots
stayed, so the displacement was not their cause.

The north knot had another cause, found by the cell density of the rows
there (run B10's record): the link domain's cells that the flow lifts from
the south band were packed into a strip of 40 um, at more than the rows can
hold. The south knot, in channel 0's encoder and crossbar, stands at 40 to
60% cell density, where the ECO's setup repair resized about 85 of the 967
cells in 140 x 120 um; it is not explained by density alone.

What B9 leaves open
-------------------

B9 wrote no routed database and so has no sign-off figures. The fit of the
changed cells into their rows stays in the flow, since it keeps the median
move of the north knot's changed cells at 4.1 um instead of 21.8 um, and
shifts only unlocked neighbours within 10 um (30 um in a second try), where
a free detailed placement moved 123 unchanged cells more than 10 um.
