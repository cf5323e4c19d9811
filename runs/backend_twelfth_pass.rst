Back end, twelfth pass
======================

Run B12 repeats run B11 with the flow of commit 335c2ef, which adds a touch
pass that sizes gates for setup in func_high at ss on the ECO's own wires,
and makes no antenna round by default. It starts from the same B10 ECO
database, copied from B10's build with its stamps set by hand as in B11
(runs/backend_eleventh_pass.rst), and ran as ``make signoff
SIGNOFF_JOBS=12`` in a clone.

Touch passes
------------

The func_low pass made the same edits as in B11 (38 cells resized, the
scan clock's repeater to clkbuf_16, 28 repeaters on 9 nets, one cell
upsized for setup). The new pass then repaired setup in func_high:

.. code-block:: text

   tns max -44.457
   wns max -1.085
   [INFO RSZ-0094] Found 225 endpoints with setup violations.
   [INFO RSZ-0051] Resized 107 instances: 107 up, 0 up match, 0 down, 0 VT
   tns max -23.364
   wns max -0.968

These are the flow's view on B10's ECO wires. The hold passes added the
same one buffer at csi_pull as in B11. The passes changed 261 cells (B11:
109), and the touch route put 350 diodes beside the gate pins that broke
the antenna rule, as in B11.

Route of every net
------------------

.. list-table:: Violations after each iteration
   :header-rows: 1

   * - iteration
     - 0
     - 3
     - 5
     - 10
     - 16
     - 17
     - 21
     - 26
   * - B11
     - 58,414
     - 5,030
     - 1,012
     - 148
     - 38
     - 38
     - 0
     - 
   * - B12
     - 59,342
     - 5,979
     - 1,468
     - 520
     - 182
     - 758
     - 17
     - 0

The route took 3,976 s on 12 threads (part of it beside a CI run) and left
205 nets that break the antenna rule at 230 gate pins (B11: 210 and 240).
The antenna pass only reported them.

Sign-off
--------

``make signoff SIGNOFF_JOBS=12`` in a clone of commit 335c2ef (back end
4,254 s from B10's ECO database, hand-off 135 s, ``signoff run`` 1,576 s on
12 jobs)::

   SIGNOFF OPEN frostfish_evr (not signed off): 25 passed; open: antenna,
   slack, electrical; not applicable: lock, frozen, rebuilt, levels,
   faults, record

check-scan, fourstate, check-clocks and check-floorplan pass. The figures
are in runs/signoff.csv.

.. list-table:: Sign-off figures, B11 against B12
   :header-rows: 1

   * - item
     - B11
     - B12
   * - setup at ss, func_high
     - -0.912 ns, 201 endpoints, TNS -39.21 ns
     - -0.870 ns, 96 of 30,773 endpoints, TNS -26.79 ns, the same worst
       path (input_occupancy[0] into the crossbar's select[90])
   * - setup at ss, func_low
     - +0.026 ns
     - +0.014 ns
   * - hold, worst of every mode and corner
     - +0.036 ns, scan shift at ff
     - +0.027 ns, scan shift at ff, scan_in[3] into a skid flag's SCD pin
   * - slew at ss, every mode
     - 105 pins, worst 1.18 ns
     - 125 pins, worst 1.126 ns at ``_17906_``, the same driver
   * - capacitance
     - none over
     - none over; worst 27.36 fF at an SRAM read pin against 27.56 fF
   * - antenna
     - 210 nets
     - 205 nets (worst ``_03555_`` on met3, ratio 715 against 400)
   * - routing, DRC, LVS
     - clean
     - clean (LVS compared 490,130 instances)
   * - scan_clk port registers from the mean, ss
     - 0.870 ns
     - 0.867 ns (limit 1.2)
   * - clock-pin slew at tt
     - 139.5 ps
     - 140.05 ps
   * - core_clk skew / insertion at ss (check-clocks)
     - 0.477 / 3.050 ns
     - 0.482 / 3.058 ns (3.100 ns in scan shift)
   * - link_clk skew / insertion at ss
     - 0.246 / 2.578 ns
     - 0.245 / 2.583 ns
   * - Gray bus skew at ss, worst mode
     - 1.262 ns
     - 1.263 ns
   * - cell area (sign-off figure)
     - 752,850 um2
     - 753,380 um2

The sizing gained 0.04 ns of worst setup and halved the failing endpoints,
about what the flow's view promised (-1.085 to -0.968 ns). The worst path is
the same encoder path, and sizing alone will not close its 0.87 ns. The 107
upsized gates added 20 slew pins on the new wires. The slew pins stand on
gates that were sized on B10's ECO wires, and each route of every net moves
those wires again, so a touch pass that precedes that route cannot clear
them all.
