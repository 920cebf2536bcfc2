=========================================
First detailed route of the 20-way design
=========================================

``make route`` at eight threads took the 20-way clock-tree database through
global routing with repair (setup WNS -23.9 ps, TNS -426 ps at SS, hold
+4.4 ps at FF, no overflow, 4,230 hold buffers), filled every row with decap
and filler cells, and started detailed routing. The setup figure was inside
the stage's floor of -30 ps, so the run went on.

The router's violations by iteration (``build/route/route.log``):

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time
   * - 0
     - 14,095
     - 23 min
   * - 1
     - 1,944
     - 29 min
   * - 2
     - 1,460
     - 20 min
   * - 3
     - 82
     - 14 min
   * - 4
     - 40
     - under 1 min
   * - 5 to 7
     - 39
     - about 1 min each

Iteration 0 left most markers on M2 and M3 (4,272 end-of-line keep-out and
1,236 shorts on M2, 1,433 rechecks on M3):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0    727      0    121      0     52      0     11
   Metal Spacing      115    334      0    846      0    240      0    131
   Recheck             15   2347      0   1433      0    402      0     53
   Short                0   1236     44    376      9    120     14     51
   eolKeepOut           0   4272      0    456      0    251      0     57

The wiring stays low: of 279 mm of wire, 70 mm is on M2 and 117 mm on M3,
while M5 to M7 carry 33 mm. Global routing loaded M2 to 40% and M3 to 37%
with the same 0.25 adjustment on every layer, and M5 and M6 to 6 and 7%.
From the fifth iteration on, 39 markers stayed, all on M3, V3 and M4 (12
metal spacing, 10 shorts and 8 end-of-line keep-out on M4). M4 carries the
macros' pins, so they are likely at the pin edges in the history channels,
but their places were not read. The run was still in its later iterations
when the working session ended, so no routed database, GDS or whole
sign-off run came of it. The next run should reserve
more of M2 and M3 in global routing (a higher adjustment there and a lower
one on M4 to M6), so that the detailed router starts from fewer markers, and
judge the change at global route by the layer usage and the iteration-0
count.

The next ``make route`` (route-4) ran to zero violations after its eleventh
iteration, but its database was lost: ``flow/route.tcl`` was edited while
the run was reading it, OpenROAD reads a script as it goes, and the tail
failed with ``can not find channel named "file4"`` before ``write_db``. No
script is edited while a stage reads it since then.

Second detailed route (full-1)
==============================

Global routing was tried with three layer adjustments on the same clock-tree
database, global route only, 23 s each. Demand in thousands of edges:

.. list-table::
   :header-rows: 1

   * - adjustment
     - M2
     - M3
     - M4
     - M5
     - M6
     - wire (mm)
   * - 0.25 on every layer
     - 142.8
     - 193.4
     - 81.5
     - 39.6
     - 21.7
     - 355.4
   * - M2 0.5, M3 0.4
     - 109.8
     - 169.4
     - 108.1
     - 63.7
     - 27.4
     - 356.8
   * - M2 0.6, M3 0.5, M4 0.3, 0.2 above
     - 86.5
     - 155.4
     - 120.0
     - 76.1
     - 37.8
     - 357.0

The last was taken. It moves two fifths of the M2 demand up for 0.5% more
wire. With it the global route with repair ended at setup WNS -0.4 ps and
hold +5.0 ps at FF, no overflow, and the detailed router started from
11,506 markers after the first pass (14,095 before), reached 52 after the
fourth iteration and zero after the eleventh, in 113 minutes at eight
threads. The routed design went on to GDS and the first whole sign-off run
(`sign-off <signoff.rst>`_).
