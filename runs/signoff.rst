===================
Whole sign-off runs
===================

full-1: the first routed design
===============================

The first design taken to GDS (run full-1) came from ``make route final
views`` at commit ``09e385d`` with the global-route layer adjustments of the
second detailed route (M2 0.6, M3 0.5, M4 0.3, 0.2 above). Global routing
with repair ended at setup WNS -0.4 ps at SS and hold +5.0 ps at FF with no
overflow. The detailed router reached zero violations after its eleventh
iteration in 113 minutes at eight threads, with 11,506 markers after the
first pass, against 14,095 with the stock adjustment of 0.25.

``signoff run signoff/l2_prefetch.toml --out build/signoff/full -j 8`` took
about 11 minutes and ended with ``SIGNOFF FAIL``: 20 checks passed and nine
failed.

.. code-block:: text

   FAIL  structure    fail unread_input: 28 unread inputs not listed under [[allow]]
   FAIL  electrical   fail slew/func/SS: 5 pins over; worst u_request_filter/g_entry[22].u_gate.gate_cell/SE 0.3219 ns (at most 0.32)
   FAIL  slack        fail setup/shift/SS: -3.3932 ns (at least 0), scan_in[15] to u_apb_reset_sync.sync_stage1$_DFF_P_/SI
   FAIL  crossings    fail unlisted/func: 146 crossings with no [[crossing]] entry
   FAIL  lvs          fail shorts: 1 shorts: VSS to mshr_occupancy[4] to pf_line_addr[12] to pf_line_addr[19]
   FAIL  routing      fail shorts: 6 shorts: VSS to mshr_occupancy[4] on M4 at 183.950 22.953 um, ...
   FAIL  drc          fail rule/M4.S.1: 4 of 'Min. vertical spacing between M4 : 24nm' at (183.95, 58.08) ...
   FAIL  gatesim      fail synth/test=workload: fails from seed1, seed2, ones: BENCH FAIL test=workload cycle=1 prefetch 3bc6eb33a2c3 outside the page of every demand
   ERROR record       error run: runs/signoff.csv has no row for l2_prefetch

Setup held at every corner in ``func`` (+8.2 ps at SS), hold at FF was
+0.5 ps, static IR drop 2.12% (13.4 mV), clock skew 45.7 ps and the mean
clock latency at SS 280.4 ps. Equivalence, the RTL comparison, coverage,
mutants, the power grid and IR drop passed.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - check
     - cause
     - fix
   * - routing, lvs, drc
     - the last M5 supply pair stood at x = 183.84 um, and its rail vias
       put M4 on six east pins, which end 0.192 um inside the die edge
     - M5 core straps centred on the die with 1 um clear of both sides
       (``flow/pdn.tcl``)
   * - electrical
     - ``scan_en`` reached five clock gates' SE pins at 0.322 ns after
       extraction, where the estimates had passed
     - slews repaired 10% inside the limit after the tree and at global
       route
   * - slack (shift only)
     - ``scan_in[15]`` and ``scan_out[15]`` belong to the ``apb_clk`` chain
       but were timed against ``clk``
     - both timed against ``apb_clk`` in both modes
   * - crossings, structure
     - no ``[[crossing]]`` and ``[[allow]]`` entries yet
     - six synchroniser levels, three qualified crossings and the two reset
       pins listed; the unread APB bits listed with their reason
   * - gatesim
     - the testbench judged the prefetch port before the power-up reset had
       passed the synchronizer, while the netlist's flops held random values
     - outputs of a domain judged only after its reset pin has been low for
       three of its clock edges
   * - record
     - no recorded run yet
     - the release run is recorded

The same database was checked again with the corrected configuration and
testbench: structure, crossings, slack (36 of 36 items) and gatesim (22 of
22) passed, and only routing, lvs, drc, electrical and record still failed,
all of them from the layout.

The project's clock report on the routed full-1 database with its extracted
parasitics gave a flop skew of 48.2 ps, 60.9 ps with the macro clock pins,
insertion delay of 261.6 to 322.4 ps at SS, and hold buffers at 4.61% of the
cell area. The earlier figure of 196 to 254 ps came from placement estimates
on the clock-tree database and is superseded. Its 90 ps difference from the
stage report was not traced.

full-2: signed off
==================

Run full-2 rebuilt the level from the floorplan with the fixes above (flow of
commit ``0782aff``). The clock tree ended at setup WNS +0.1 ps and hold
+4.9 ps at FF, with flop arrivals of 264.4 to 319.9 ps and macro clock pins
at 260.0 to 322.2 ps at SS (stage report, estimated parasitics). Global
routing with repair went from setup WNS -31.9 ps to +0.3 ps and from hold
-11.1 ps to +4.7 ps at FF, without overflow, ending at 44,264 cells with
4.78% of the cell area in hold buffers. Detailed routing on twelve threads
went 11,503, 1,350, 783, 14 and 0 violations over its first five iterations,
in 67 minutes.

``signoff run signoff/l2_prefetch.toml --record --out build/signoff/full
-j 8`` took 12 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 138 s
   PASS  slack        36 of 36 items passed, 140 s
   PASS  crossings    7 of 7 items passed, 156 s
   PASS  lvs          7 of 7 items passed, 176 s
   PASS  routing      6 of 6 items passed, 605 s
   PASS  gatesim      22 of 22 items passed, 641 s
   PASS  drc          3 of 3 items passed, 670 s
   PASS  ir           2 of 2 items passed, 686 s
   SIGNOFF PASS l2_prefetch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - full-1
     - full-2
   * - setup slack at SS, ``func``
     - +8.2 ps
     - +9.0 ps
   * - setup slack at SS, ``shift``
     - -3,393 ps
     - +572 ps
   * - hold slack at FF
     - +0.5 ps
     - +1.4 ps
   * - pins over the slew limit
     - 5 at SS, 7 at FF
     - 0
   * - shorts, DRC markers
     - 6, 4
     - 0, 0
   * - clock skew, sign-off
     - 45.7 ps
     - 56.8 ps
   * - mean clock latency at SS, sign-off
     - 280.4 ps
     - 264.8 ps
   * - static IR drop (estimate)
     - 2.12%
     - 1.90% (12.0 mV)
   * - power at SS (estimate)
     - 190.9 mW
     - 190.9 mW
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

The project's own scripts on the same database all pass: flop skew 61.1 ps
including the macro clock pins, insertion delay 245.6 to 306.7 ps, hold
buffers 4.77% of the cell area (clock report on the extracted parasitics),
SLVT 3.1% of the cells, 51.9% starting utilization, the floorplan and scan
check, the scan shift simulation through all 16 chains of the routed
netlist, and the four-state reset simulation. The macro clock arrivals are
in `macro clock arrivals <clock_arrivals.rst>`_.

The power figure and the IR drop count the macros at what their typical
Liberty states, about 7 mW for each history macro and 8 mW for each delta
macro (172 mW of the 191 mW), well above the 1.5 mW and 2.5 mW of the
specification, so both are estimates and the drop is pessimistic. The DRC deck runs on 38 of the die's 190 windows, which
sign-off draws by a seed. It passed in the whole run and again with seeds 1
to 4 (``signoff run ... --only drc --seed N``), five draws of 38 windows
each, which need not cover every window. Each draw left 26,764 to 27,881
markers in rules that stock blocks break too, which it does not judge.

full-3: one clean build
=======================

``make signoff`` ran on a fresh clone of commit ``9232884`` with an empty
``build/``, from synthesis to GDS and views (about 100 minutes, most of it
detailed routing on twelve threads), then the whole sign-off and every own
script. The synthesized netlist, the routed DEF and the final netlist are
identical to run full-2 (same checksums), and the run ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS l2_prefetch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   clock report: all passed
   PASS slvt_share: 3.1% (1363 of 44312 cells), limit 25%
   PASS utilization: 51.9% of 16854 um2 core (cells 5589 um2, macros 3166 um2), target 52% within 1
   floorplan check: all passed
   scan_sim: PASS 16 chains, 556 shift cycles
   reset_sim: PASS no output unknown after 6 apb_clk cycles of reset
   signoff: every step passed

The lock check was not applicable there, because the clone stood outside
the folder that holds the locked limits. It passes in the working copy
(runs full-1 and full-2).

full-4: the ECO stage on full-2
===============================

The ECO stage (``make eco``, run eco-1 in the ECO record) took the routed
database of full-2, swapped six cells to RVT to give every register file
input 5 ps of hold margin beyond the uncertainty, and changed no placement
or routing. ``make final views`` then rebuilt the GDS and the views from it,
and ``signoff run signoff/l2_prefetch.toml --record`` ran whole on that
database in a working copy of commit ``6135fdb``, with the committed views
compared against the rebuilt ones:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  slack        36 of 36 items passed, 138 s
   PASS  lvs          7 of 7 items passed, 175 s
   PASS  drc          3 of 3 items passed, 674 s
   PASS  ir           2 of 2 items passed, 719 s
   PASS  mutants      2 of 2 items passed, 728 s
   SIGNOFF PASS l2_prefetch: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every recorded figure equals full-2's, so ``runs/signoff.csv`` did not
change: setup +9.0 ps at SS in ``func``, hold +1.4 ps at FF (a scan input),
IR drop 1.90% (12.0 mV, estimate), power 190.9 mW (estimate). The swaps
moved only the register file inputs, whose worst hold is now +6.5 ps at FF
and +65.5 ps at SS. The faults are planted only at a release, so that check
was not applicable here.

The own scripts on the same database:

.. code-block:: text

   PASS clk flop_macro_skew: 61.1 ps over 7137 flops and 48 macro clock pins at ss, limit 80
   PASS clk insertion_delay: 211.4 to 272.5 ps at ss from the clk port pin, limit 350
   PASS hold_buffer_share: 4.77% of cell area in 4389 cells, limit 10%
   PASS slvt_share: 3.1% (1363 of 44312 cells), limit 25%
   floorplan check: all passed
   scan_sim: PASS 16 chains, 556 shift cycles
   reset_sim: PASS no output unknown after 6 apb_clk cycles of reset
   abstract check: 0 failed
   PASS sdc_func_ss: self-contained, no warning, slacks as the source constraints
   FAIL model_ss: 10 of 14 rows outside the limit
   FAIL model_ff: 7 of 14 rows outside the limit
   path classes: every path classified

The timing models miss the project's tolerance against the flat block and
stand in ``signoff/pending``. The integration notes give the cause and tell
the chip to take port hold from the netlist and SPEF.

Own checks as faults
====================

Each own check is a ``[[fault]]`` of the sign-off configuration with
``release = true``: a build step plants its bad input in sign-off's copy of
the project, and the check's make target must pass on a clean copy and fail
on the planted one. ``--release`` refuses ``--only``, so the faults were run
alone from a copy of the configuration without the release flags
(``signoff run --only faults``). The first run caught 8 of 9. The hand-off
SDC check failed on the clean copy too, because the copy lacked the final
netlist, which the fault now names under ``needs``. Run alone, that fault was
then caught.

.. code-block:: text

   ERROR faults       8 of 9 items passed, 359 s
           error handoff_sdc_faults: the command fails without the fault: make: *** [Makefile:313: check-sdc] Error 1
   PASS  faults       1 of 1 items passed, 868 s

The timing-model check has no fault, because it fails on the clean design.
No whole ``--release`` run was made, since that check is open.

full-5: one clean build with the ECO stage
==========================================

``make signoff`` ran on a fresh clone of commit ``b9249af`` in a folder
beside the locked limits, with an empty ``build/``: synthesis 106 s,
placement 406 s, clock tree 230 s, routing 4,128 s on twelve threads, the
ECO stage in three sessions (about 270 s), finishing 17 s and the views.
The routed database, the final DEF and netlist, and all five committed
views came out identical to those of run full-4, byte for byte, and the ECO
stage made the same six swaps. The whole sign-off ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS l2_prefetch: 30 passed; not applicable: frozen, antenna, levels, faults

Every own script passed except the timing-model check, which is open, so
the target ended with ``signoff: failed: check-model``:

.. code-block:: text

   clock report: all passed
   PASS slvt_share: 3.1% (1363 of 44312 cells), limit 25%
   floorplan check: all passed
   scan_sim: PASS 16 chains, 556 shift cycles
   reset_sim: PASS no output unknown after 6 apb_clk cycles of reset
   abstract check: 0 failed
   FAIL model_ss: 10 of 14 rows outside the limit
   FAIL model_ff: 7 of 14 rows outside the limit
   PASS sdc_shift_ff: self-contained, no warning, slacks as the source constraints
   path classes: every path classified
   signoff: failed: check-model

The testbench of the clone was the earlier one, with eleven runs. The
twelve runs of commit ``464c483`` then passed sign-off's bench, coverage,
mutants (29 of 30 and 18 of 20) and gatesim (24 of 24) on the database of
run full-4, with ``--record``, and the recorded figures did not change.

full-6: release 1.0
===================

Run full-6 built the level from an empty ``build/`` in a new checkout, with
the flow inputs of commit ``850a416`` (the completed timing models):
``make views`` ran synthesis to GDS, the ECO stage and the views. The
commits up to ``9d1fd9f`` then changed no flow input, only the committed
views, the documents, the fault list of the sign-off configuration and the
pending list, which they removed. At ``9d1fd9f``, with a clean working tree
beside the locked limits, ``make signoff SIGNOFF_FLAGS=--release`` ran the
whole sign-off with the release bars and every own script on the final
database. The checkout was not a fresh clone of ``9d1fd9f`` itself, since a
second build of about four hours would not have ended within the session
on this machine.

Routing took 9,600 s at twelve threads (4,128 s in run full-5 on another
machine) and ended with zero router violations after the fourth iteration.
The ECO stage made the same six swaps as runs full-4 and full-5, the LEF
abstract and the two constraint files came out equal to the committed ones,
and every recorded figure equals run full-5's, so ``runs/signoff.csv`` did
not change. The whole sign-off:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  slack        36 of 36 items passed, 185 s
   PASS  drc          3 of 3 items passed, 1132 s
   PASS  gatesim      24 of 24 items passed, 1134 s
   PASS  mutants      2 of 2 items passed, 1218 s
   PASS  faults       10 of 10 items passed, 1047 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS l2_prefetch: 31 passed; not applicable: frozen, antenna, levels

Every planted fault was caught, the new one on the timing models included
(``model_clock_driver``: "the command exited with 2 and printed 'FAIL
model_ss'"). The own scripts on the same database:

.. code-block:: text

   PASS clk flop_macro_skew: 61.1 ps over 7137 flops and 48 macro clock pins at ss, limit 80
   PASS clk insertion_delay: 211.4 to 272.5 ps at ss from the clk port pin, limit 350
   PASS hold_buffer_share: 4.77% of cell area in 4389 cells, limit 10%
   PASS slvt_share: 3.1% (1363 of 44312 cells), limit 25%
   floorplan check: all passed
   scan_sim: PASS 16 chains, 556 shift cycles
   reset_sim: PASS no output unknown after 6 apb_clk cycles of reset
   abstract check: 0 failed
   PASS model_ss: every port group within 2 ps or 2% of the flat slack
   PASS model_ff: every port group within 2 ps or 2% of the flat slack
   PASS sdc_shift_ff: self-contained, no warning, slacks as the source constraints
   macro_pin_hold shift ff worst +6.5 ps at u_search_engine.u_history_store/way[17].u_way.u_sram/u_macro/wmask_in[2] (flop to macro pin), 0 of 2624 timed input pins under +5.0 ps, 32 tied
   path classes: every path classified
   signoff: every step passed

Not run in this release: the mutant draws with other seeds (the default
draw passed), and the counter bit-26 survivor stays as listed in the
README.

full-7: release 1.0 from a fresh clone
======================================

A fresh clone of commit ``70baf49`` with an empty ``build/`` ran ``make
views`` and the stages before sign-off (routing 2 hours 27 minutes at twelve
threads). While it routed, the clone was fast-forwarded to commit
``ee07f75``, which changes the post-route ECO stage (an incremental reroute
branch that release 1.0 does not take, since its ECO makes only threshold
voltage swaps) and adds release 1.1's flow. The ECO stage then ran with the
new script and made the same six swaps. The final DEF equals the one of run
full-6 byte for byte, and so do all five views under ``views/``.
``signoff run signoff/l2_prefetch.toml --release`` then ran in the clone at
that commit, with the three new faults of the path class script, and every
own script ran on the same database.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  slack        36 of 36 items passed, 376 s
   PASS  drc          3 of 3 items passed, 1438 s
   PASS  gatesim      24 of 24 items passed, 1405 s
   PASS  mutants      2 of 2 items passed, 1513 s
   PASS  faults       13 of 13 items passed, 1339 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS l2_prefetch: 31 passed; not applicable: frozen, antenna, levels

All 13 planted faults were caught, the three of the path class script
(``paths_unknown_register``, ``paths_spef_truncated``,
``paths_spef_missing``) included.

The own scripts gave the figures of run full-6: skew 61.1 ps over 7,137 flops
and 48 macro clock pins, insertion 211.4 to 272.5 ps, hold buffers 4.77%,
SLVT 3.1%, utilization 51.9%, the floorplan check, the scan shift and reset
simulations, the abstract, model and constraint checks, and every path
classified. This is not yet the clean build of release 1.1's commit that
the release needs: the clone built release 1.0 only, and release 1.1 was
built in the working checkout (run eco-llc).

eco-llc: release 1.1
====================

``flow/eco_llc_only.tcl`` on the final database of release 1.0 in the
working checkout (14 cells added, none moved, 41 nets routed again), the
post-route ECO stage (no change), finishing and views, then ``signoff run
signoff/l2_prefetch_llc_only.toml --record`` (``runs/eco_llc_only.rst``).

The ``--record`` run passed 29 checks, ``frozen`` included, and failed
``rebuilt``, whose committed views came from an earlier edit. After ``make
llc-hand-off`` a whole run with ``--release`` passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 268 s
   PASS  routing      6 of 6 items passed, 757 s
   PASS  drc          3 of 3 items passed, 1020 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS l2_prefetch_llc_only: 31 passed; not applicable: antenna, levels, faults

Every own script passed on that database (``runs/eco_llc_only.rst``). The
build was made stage by stage in the working checkout, and no fresh clone
has built release 1.1 yet.

full-8: releases 1.0 and 1.1 from a fresh clone
===============================================

A fresh clone of commit ``924d96d`` with an empty ``build/`` and the locked
limits beside it ran ``make signoff SIGNOFF_FLAGS=--release``, which builds
release 1.0, then release 1.1 as the ECO on its final database, runs both
sign-offs side by side and then every own script on both final databases.
While it placed and routed, the clone was fast-forwarded to commit
``c64ee28``. The two commits between add the testbench's release faults to
both sign-off configurations with their bad inputs under ``tests/cases/``,
and change the design review, so no stage that had run had changed inputs.
The patched copy's synthesis (``make llc-synth``) was made by a second make
in the clone while routing ran, and the main make then found it up to date.
Its netlist equals the working checkout's apart from the build folder's
name in the source attributes.

Routing took 8,743 s at twelve threads. Release 1.0's final DEF and all five
views came out equal to the committed ones byte for byte, and the ECO stage
made the same six swaps. ``flow/eco_llc_only.tcl`` ran whole in 784 s (41
nets routed again, repair rounds 2 to 4 and a clean check in round 5), and
its database and chain list equal those of run eco-llc byte for byte.

Release 1.1's sign-off then failed ``rebuilt`` on both constraint files:

.. code-block:: text

   FAIL  rebuilt      3 of 5 items passed, 1 s
           fail views/llc_only/l2_prefetch_func.sdc: differs from build/llc_only/views/l2_prefetch_func.sdc
           fail views/llc_only/l2_prefetch_shift.sdc: differs from build/llc_only/views/l2_prefetch_shift.sdc

The only difference was the order of the two macros' derate lines.
``write_sdc`` gives the lines of a ``get_lib_cells`` pattern in no fixed
order, and the committed files came from an earlier session that wrote
``fakeregfile_128x64`` first. ``flow/views.tcl`` now writes those lines in
the order of the flow's macro list (commit ``f659b1f``), and the committed
constraints of release 1.1 are the ones of this build. The fixed script,
run on the clone's two final databases, wrote all four constraint files
equal to the clone's byte for byte, release 1.0's equal to the committed
ones. That sign-off run was stopped, so the make reports it as failed, the clone
was fast-forwarded to ``f659b1f``, and ``signoff run
signoff/l2_prefetch_llc_only.toml --release`` ran on the same build beside
the make, which went on with release 1.0's sign-off and the own scripts.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 207 s
   PASS  slack        36 of 36 items passed, 482 s
   PASS  bench        16 of 16 items passed, 1322 s
   PASS  routing      6 of 6 items passed, 1456 s
   PASS  drc          3 of 3 items passed, 1537 s
   PASS  mutants      2 of 2 items passed, 1598 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 318 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS l2_prefetch_llc_only: 32 passed; not applicable: antenna, levels

Release 1.0's sign-off in the make, whose configuration and views are the
same at both commits:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  gatesim      24 of 24 items passed, 1415 s
   PASS  mutants      2 of 2 items passed, 1549 s
   PASS  faults       16 of 16 items passed, 1257 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS l2_prefetch: 31 passed; not applicable: frozen, antenna, levels

All 16 planted faults of release 1.0 and all five of release 1.1 were
caught, the eight bench faults among them. A ``--record`` run of release
1.1 on the same build (``SIGNOFF PASS``, 30 checks) wrote the figures that
``runs/signoff.csv`` already held, with no change. Release 1.1's figures
equal run eco-llc's: 14 cells added, 0 moved, 0 removed, 0 resized, 40 nets
routed again, setup +9.0 ps at SS, hold +1.4 ps at FF, clock skew 56.8 ps,
IR drop 1.90% and power 190.9 mW (estimates).

The own scripts passed on both final databases: on release 1.1 skew 61.1 ps
over 7,138 flops and 48 macro clock pins, insertion 211.4 to 272.5 ps, hold
buffers 4.77%, SLVT 3.1% (1,363 of 44,326 cells), the scan shift through 16
chains in 557 cycles, the reset simulation, the abstract, model and
constraint checks, and every path classified; on release 1.0 the figures of
run full-7 (skew 61.1 ps over 7,137 flops and 48 macro clock pins, hold
buffers 4.77%, SLVT 3.1% of 44,312 cells, 556 shift cycles), utilization
51.9% and the floorplan check.
Release 1.1's own scripts ran once beside the make, from a script of the
same make calls, and then again in the make. The make ended as follows,
with the stopped sign-off of 1.1 as its only failure:

.. code-block:: text

   path classes: every path classified
   signoff: failed: signoff-llc-only

Not done: one ``make signoff`` that passes from a fresh clone of
``f659b1f`` without a stop. The build of this record is that commit's in
every input, with the constraint files written by the earlier script and
equal to the fixed script's output, but its make reported release 1.1's
stopped sign-off as failed.

full-9: one make signoff from a fresh clone of release 1.1
==========================================================

A fresh clone checked out at commit ``f659b1f`` (release 1.1), with an empty
``build/`` and the locked limits beside it, ran ``make signoff
SIGNOFF_FLAGS=--release`` once, from 04:00 to 08:20, with no stop and no
second make beside it. The make built release 1.0, then release 1.1 as the
ECO on its final database and the patched copy's synthesis, ran both
sign-offs side by side and then every own script on both final databases.

.. code-block:: text

   synth: 176 s
   place: 630 s
   cts: 379 s
   route: 8215 s
   route: 0 router violations
   llc-edit: 551 s
   llc_only: 41 nets routed again in all
   llc-synth: 104 s
   SIGNOFF PASS l2_prefetch: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS l2_prefetch_llc_only: 32 passed; not applicable: antenna, levels
   signoff: every step passed

Routing took 8,215 s at twelve threads. Release 1.0's final DEF has the
checksum of the working build, and its five views equal the committed ones
byte for byte. The ECO script repaired in rounds 2 to 4 and was clean in
round 5, as in run full-8, and release 1.1's final database and five views
equal the working build's and the committed ones byte for byte. Both
sign-offs ran with ``--release``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 1060 s
   PASS  mutants      2 of 2 items passed, 1138 s
   PASS  faults       16 of 16 items passed, 1016 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS l2_prefetch: 31 passed; not applicable: frozen, antenna, levels

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 235 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  gatesim      24 of 24 items passed, 1092 s
   PASS  mutants      2 of 2 items passed, 1191 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 278 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS l2_prefetch_llc_only: 32 passed; not applicable: antenna, levels

Release 1.1's report gives 14 cells added, 0 moved, 0 removed, 0 resized and
40 nets routed again. Both releases have setup +9.0 ps at SS and hold +1.4 ps
at FF, with IR drop 1.90% and power 190.9 mW as estimates.

The own scripts passed on both final databases with the figures of run
full-8: skew 61.1 ps over 7,137 flops (1.0) and 7,138 flops (1.1) and 48
macro clock pins, insertion 211.4 to 272.5 ps, hold buffers 4.77%, SLVT
3.1% (1,363 of 44,312 and of 44,326 cells), the scan shift through 16 chains
in 556 and 557 cycles, the reset simulation, the abstract, model and
constraint checks, every path classified in both modes at SS and FF,
utilization 51.9% and the floorplan check.

A ``--record`` run of each configuration on the same build then ended in
``SIGNOFF PASS`` (29 and 30 checks) and wrote the figures that
``runs/signoff.csv`` already held, with no change.

full-10: releases 1.0, 1.1 and 1.2 in the working checkout
==========================================================

The working checkout, with an empty ``build/`` and the locked limits beside
it, built release 1.0 in one make (synthesis to the final database and its
abstract) and then, in makes side by side, release 1.0's remaining views,
the ECOs of releases 1.1 and 1.2 and their views, the syntheses of both
patched copies and the timing before and after each ECO. Routing ran at
twelve threads beside short testbench runs and took 9,846 s. It was not one
``make signoff``, and no fresh clone was used.

.. code-block:: text

   route: 0 router violations
   route: 9846 s
   llc-edit: 882 s
   llc_only: 41 nets routed again in all
   fix-edit: 720 s
   reset_fix: 9 nets routed again in all

Release 1.0's final DEF has the checksum of runs full-8 and full-9, and its
five views equal the committed ones byte for byte. The LLC-only edit, now
built from the shared steps of ``flow/eco_edit.tcl``, repaired in the same
rounds, and release 1.1's five views equal the committed ones byte for byte.
Releases 1.0 and 1.1 were signed off again with ``--release``, side by side:

.. code-block:: text

   PASS  faults       16 of 16 items passed, 1527 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS l2_prefetch: 31 passed; not applicable: frozen, antenna, levels

   PASS  frozen       7 of 7 items passed, 313 s
   PASS  faults       5 of 5 items passed, 724 s
   SIGNOFF PASS l2_prefetch_llc_only: 32 passed; not applicable: antenna, levels

The ``--record`` and ``--release`` runs of release 1.2 on the second edit's
database were cut off when the machine stopped. Every check that had ended
by then had passed, but their outcome is not known. Run full-11 builds and
signs off the three releases again.

full-11: one make signoff of releases 1.0, 1.1 and 1.2 from a fresh clone
=========================================================================

A fresh clone of commit ``93abb94``, with an empty ``build/`` and the locked
limits beside it, ran ``make signoff SIGNOFF_FLAGS=--release`` once, from
00:14 to 02:35, with no stop. While it routed, the clone was brought to
``72bb870``, which adds release 1.2's committed views, its integration
notes and run records and changes no input of the build. The make built
release 1.0, the ECOs of releases 1.1 and 1.2 and the syntheses of both
patched copies, ran the three sign-offs side by side and then every own
script on the three final databases. This host ran routing in a third of
run full-10's time.

.. code-block:: text

   synth: 61 s
   place: 268 s
   cts: 170 s
   route: 3057 s
   route: 0 router violations
   llc-edit: 341 s
   llc_only: 41 nets routed again in all
   reset_fix: 220 s
   reset_fix: 9 nets routed again in all
   signoff: every step passed
   real	141m22.313s

Release 1.0's final DEF has the checksum of runs full-8 to full-10, and the
five views of each release equal the committed ones byte for byte. Both
edits repaired in the rounds of run full-10 (LLC-only: rounds 2 to 4, clean
in round 5; reset-fix: rounds 2 and 3, clean in round 4). All three
sign-offs ran with ``--release``:

.. code-block:: text

   PASS  faults       16 of 16 items passed, 588 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS l2_prefetch: 31 passed; not applicable: frozen, antenna, levels

   PASS  frozen       7 of 7 items passed, 135 s
   PASS  faults       5 of 5 items passed, 160 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS l2_prefetch_llc_only: 32 passed; not applicable: antenna, levels

   PASS  frozen       6 of 6 items passed, 121 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 108 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS l2_prefetch_reset_fix: 32 passed; not applicable: antenna, levels

Release 1.2's report gives 2 cells added, 0 moved, 0 removed, 0 resized and
8 nets routed again, where the edit counts 9 nets that it routed, with ports, pins, pin order, outline, placement
and clock tree unchanged. All three releases have setup +9.0 ps at SS and
hold +1.4 ps at FF, with IR drop 1.90% and power 190.9 mW as estimates.
Release 1.2's figures equal the rows of ``runs/signoff.csv`` that the record
run of the first edit wrote, to the precision of the file, so no record run
was needed.

The own scripts passed on the three final databases:

.. list-table::
   :header-rows: 1

   * - script
     - release 1.0
     - release 1.1
     - release 1.2
   * - skew, ``clk``, flops and 48 macro clock pins
     - 61.1 ps, 7,137 flops
     - 61.1 ps, 7,138 flops
     - 61.1 ps, 7,138 flops
   * - insertion delay, ``clk``
     - 211.4 to 272.5 ps
     - 211.4 to 272.5 ps
     - 211.4 to 272.5 ps
   * - hold buffers
     - 4.77%
     - 4.77%
     - 4.77%
   * - SLVT share
     - 3.1% (1,363 of 44,312)
     - 3.1% (1,363 of 44,326)
     - 3.1% (1,363 of 44,328)
   * - scan shift, 16 chains
     - 556 cycles
     - 557 cycles
     - 557 cycles
   * - reset simulation, abstract, models, constraints, path classes
     - pass
     - pass
     - pass

Utilization (51.9%) and the floorplan check passed once, on release 1.0's
floorplan, which the ECOs keep. In release 1.2 the worst hold at the
register file inputs (flop to macro pin) is +6.5 ps at FF and +65.5 ps at
SS, and the worst setup in ``func`` at SS is +9.0 ps, flop to flop.
