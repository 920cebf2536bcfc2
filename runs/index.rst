====
Runs
====

Each row is one run of the flow at the commit it names. Slack is at SS (0.63 V,
100 C) unless noted, hold at FF. A dash means the stage did not produce the
figure.

.. list-table::
   :header-rows: 1

   * - run
     - ways
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - area with macros (um2)
     - record
   * - synth-16
     - 16
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 7,586
     - `synthesis <synthesis.rst>`_
   * - place-16
     - 16
     - placement, global route
     - +48.4 (ideal clocks)
     - 0
     - -
     - 0
     - -
     - 8,508
     - none (superseded by place-20)
   * - synth-20
     - 20
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 8,335
     - `synthesis <synthesis.rst>`_
   * - place-20
     - 20
     - placement, global route
     - +9.1 (ideal clocks)
     - 0
     - -
     - 0
     - -
     - 9,398
     - `placement <placement.rst>`_
   * - cts-16 (trials 1 to 6)
     - 16
     - clock tree
     - -0.3 (cts-5)
     - -0.6
     - +4.8
     - -
     - -
     - 6,214 (cells only)
     - `clock tree <clock_tree.rst>`_
   * - cts-20
     - 20
     - clock tree, stitched chains
     - +0.5
     - 0
     - +12.2
     - -
     - -
     - -
     - `clock tree <clock_tree.rst>`_
   * - route-20 (global)
     - 20
     - global route with repair
     - -23.9
     - -426
     - +4.4
     - 0
     - -
     - 6,743 (cells only)
     - `clock tree <clock_tree.rst>`_
   * - route-20 (detailed)
     - 20
     - detailed route, iteration 7 of a run that did not finish
     - -
     - -
     - -
     - -
     - 39 router markers
     - -
     - `detailed route <detailed_route.rst>`_
   * - full-1 (clock tree)
     - 20
     - clock tree, commit ``09e385d``
     - +0.5
     - 0
     - +3.4
     - -
     - -
     - 6,711 (cells only)
     - `sign-off <signoff.rst>`_
   * - full-1 (global route)
     - 20
     - global route with repair, M2 0.6, M3 0.5, M4 0.3, 0.2 above
     - -0.4
     - -0.4
     - +5.0
     - 0
     - -
     - 6,734 (cells only)
     - `detailed route <detailed_route.rst>`_
   * - full-1 (routed)
     - 20
     - detailed route, fill, GDS, views, whole sign-off
     - +8.2 (sign-off, func)
     - 0
     - +0.5 (sign-off)
     - 0
     - 0 router, 4 M4.S.1, 6 shorts
     - 10,009 (design area)
     - `sign-off <signoff.rst>`_
   * - full-2 (clock tree)
     - 20
     - clock tree, commit ``0782aff``
     - +0.1
     - 0
     - +4.9
     - -
     - -
     - 6,706 (cells only)
     - `sign-off <signoff.rst>`_
   * - full-2 (global route)
     - 20
     - global route with repair
     - +0.3
     - 0
     - +4.7
     - 0
     - -
     - 6,732 (cells only)
     - `sign-off <signoff.rst>`_
   * - full-2 (routed)
     - 20
     - detailed route, fill, GDS, views, whole sign-off: SIGNOFF PASS
     - +9.0 (sign-off, func)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0
     - 9,998 (design area)
     - `sign-off <signoff.rst>`_
   * - full-3 (clean build)
     - 20
     - ``make signoff`` on a fresh clone of commit ``9232884``: synthesis to GDS, views, whole sign-off and own scripts
     - +9.0 (sign-off, func)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0
     - 9,998 (design area)
     - `sign-off <signoff.rst>`_
   * - full-4 (ECO of full-2)
     - 20
     - ECO stage on the routing of full-2 (six threshold-voltage swaps, no routing change), GDS, views, whole sign-off: SIGNOFF PASS
     - +9.0 (sign-off, func)
     - 0
     - +1.4 (sign-off); register file inputs +6.5
     - 0
     - 0
     - 9,998 (design area)
     - `ECO <eco.rst>`_, `sign-off <signoff.rst>`_
   * - full-5 (clean build)
     - 20
     - ``make signoff`` on a fresh clone of commit ``b9249af``: synthesis to GDS with the ECO stage, views, whole sign-off (SIGNOFF PASS) and own scripts (timing-model check open)
     - +9.0 (sign-off, func)
     - 0
     - +1.4 (sign-off); register file inputs +6.5
     - 0
     - 0
     - 9,998 (design area)
     - `sign-off <signoff.rst>`_
   * - full-6 (clean build)
     - 20
     - ``make views`` from an empty ``build/`` with the flow inputs of commit ``850a416``: synthesis to GDS with the ECO stage (the same six swaps), views with the completed timing models; then ``make signoff`` with ``--release`` at commit ``9d1fd9f`` (release 1.0): SIGNOFF PASS, every fault caught, every own script passing
     - +9.0 (sign-off, func)
     - 0
     - +1.4 (sign-off); register file inputs +6.5
     - 0
     - 0
     - 9,998 (design area)
     - `timing models <timing_model.rst>`_, `sign-off <signoff.rst>`_
   * - full-7 (clean build)
     - 20
     - ``make views`` on a fresh clone of commit ``70baf49`` with an empty ``build/``, fast-forwarded to ``ee07f75`` while routing ran (the ECO stage then ran with its incremental reroute branch, unused here); ``signoff run --release`` and every own script on the result: SIGNOFF PASS with ``--release`` (31 checks, 13 of 13 faults caught), DEF and views equal to full-6's, every own script passing
     - +9.0 (sign-off, func)
     - 0
     - +1.4 (sign-off); register file inputs +6.5
     - 0
     - 0
     - 9,998 (design area)
     - `sign-off <signoff.rst>`_
   * - eco-llc (release 1.1)
     - 20
     - ``flow/eco_llc_only.tcl`` on the final database of release 1.0 (14 cells added, none moved, 41 nets routed again in four rounds), the post-route ECO stage (no change), views; ``signoff run signoff/l2_prefetch_llc_only.toml --record``: 29 checks passed, ``frozen`` included, ``rebuilt`` failed on views of an earlier edit and passed alone after ``make llc-hand-off``; every own script passing; then ``--release``: SIGNOFF PASS (31 checks, ``frozen`` included)
     - +9.0 (sign-off, func)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0
     - 10,000 (design area)
     - `ECO llc-only <eco_llc_only.rst>`_, `sign-off <signoff.rst>`_
   * - full-8 (clean build, releases 1.0 and 1.1)
     - 20
     - ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit ``924d96d`` with an empty ``build/``, fast-forwarded to ``c64ee28`` while it routed and to ``f659b1f`` once its views were built: release 1.0's DEF and views equal to the committed ones, release 1.1's edit database and chain list equal to eco-llc's; the make's sign-off of 1.1 failed ``rebuilt`` on the derate order in the constraint files and was stopped; after the fix, ``--release`` of 1.1 SIGNOFF PASS (32 checks, 5 of 5 faults), 1.0 SIGNOFF PASS (31 checks, 16 of 16 faults), every own script passing on both
     - +9.0 (sign-off, func, both releases)
     - 0
     - +1.4 (sign-off, both releases)
     - 0
     - 0
     - 9,998 (1.0) and 10,000 (1.1), design area
     - `sign-off <signoff.rst>`_
   * - full-9 (clean build, release 1.1 commit)
     - 20
     - one ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit ``f659b1f`` with an empty ``build/``, with no stop: both releases' DEF and views equal to the committed ones, 1.0 SIGNOFF PASS (31 checks, 16 of 16 faults), 1.1 SIGNOFF PASS (32 checks, ``frozen`` and 5 of 5 faults), every own script passing on both; ``--record`` of both left ``runs/signoff.csv`` unchanged
     - +9.0 (sign-off, func, both releases)
     - 0
     - +1.4 (sign-off, both releases)
     - 0
     - 0
     - 9,998 (1.0) and 10,000 (1.1), design area
     - `sign-off <signoff.rst>`_
   * - eco-fix (release 1.2)
     - 20
     - ``flow/eco_reset_fix.tcl`` on the final database of release 1.1 (2 cells added, none moved, 7 nets routed and clean in the check around the new cells), the post-route ECO stage (no change), views; ``signoff run signoff/l2_prefetch_reset_fix.toml --record``: 28 checks passed, ``routing`` and ``drc`` failed on one M3 corner spacing marker 29 um from the new cells; the edit again with the check over every touched net's cells: 9 nets routed again in three repair rounds, clean
     - +9.0 (sign-off, func)
     - 0
     - +1.4 (sign-off)
     - 0
     - 1 (first edit), then 0
     - 10,000 (design area)
     - `ECO reset-fix <eco_reset_fix.rst>`_
   * - full-10 (releases 1.0, 1.1 and 1.2)
     - 20
     - the working checkout with an empty ``build/``, built by ``make`` in parts (release 1.0 to its final database in one make, then release 1.1's and 1.2's ECOs and the views of all three in makes side by side): release 1.0's DEF and the views of 1.0 and 1.1 equal to the committed ones; ``--release`` of 1.0 SIGNOFF PASS (31 checks, 16 of 16 faults) and of 1.1 SIGNOFF PASS (32 checks, 5 of 5 faults); release 1.2's ``--record`` and ``--release`` runs cut off by a machine stop, outcome not known
     - +9.0 (sign-off, func, all releases)
     - 0
     - +1.4 (sign-off, all releases)
     - 0
     - 0
     - 9,998 (1.0), 10,000 (1.1 and 1.2), design area
     - `ECO reset-fix <eco_reset_fix.rst>`_, `sign-off <signoff.rst>`_
   * - full-11 (releases 1.0, 1.1 and 1.2)
     - 20
     - one ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone, empty ``build/``, 141 min: release 1.0's DEF and the views of all three releases equal to the committed ones; SIGNOFF PASS for 1.0 (31 checks, 16 of 16 faults), 1.1 (32 checks, 5 of 5 faults) and 1.2 (32 checks, 2 of 2 faults, 2 cells added, 8 nets rerouted); every own script passing on each final database
     - +9.0 (sign-off, func, all releases)
     - 0
     - +1.4 (sign-off, all releases)
     - 0
     - 0
     - 9,998 (1.0), 10,000 (1.1 and 1.2), design area
     - `sign-off <signoff.rst>`_
