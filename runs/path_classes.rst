=====================
Path classes (full-2)
=====================

The margins of the routed design of run full-2 (``build/final/l2_prefetch.odb``)
were sorted by path class with ``scripts/path_classes.tcl``, on the parasitics
that ``make views`` extracted (``l2_prefetch_ss.spef`` and
``l2_prefetch_ff.spef``) and the sign-off constraints of each mode
(``constraints/func.sdc``, ``constraints/shift.sdc``) with the tree built. As at
sign-off, each mode and corner is timed in a session of its own, which gives
each corner its own reference register for the port budgets. Setup is timed at
SS, and hold at SS and FF. The TT corner was not run.

Every timed endpoint is counted once, in the class of its worst path. Paths
from a ``scan_in`` port, to a ``scan_out`` port or into a flop's ``SI`` pin
are scan paths. The clock-gate enables form a class of their own. A path that fits no class stops the script with a ``FAIL``
line, and so does a database, SPEF or constraint file that can't be read, or
a loaded net without parasitics.

Agreement with sign-off
=======================

The worst slacks equal sign-off's figures for run full-2 to the 0.1 ps that
the script prints: setup +9.0 ps in ``func`` and +572.2 ps in ``shift`` at SS,
hold +10.5 ps at SS and +1.4 ps at FF. The first paths of sign-off's path
reports end at the same endpoints with the same slack
(``pre_stored_found[7]`` at +9.0 ps, ``lookup_enable[9]`` at +1.4 ps,
``match_delta[4]`` at +10.5 ps).

In ``shift`` the kit's clock gate passes no rising edge while ``SE`` is held
at 1, because the timer takes the condition of its ``GCLK`` fall arc as true
and then drops the unconditional rise arc. With the kit's libraries only
3,211 setup endpoints are timed in ``shift``. A session on the database of
run full-6 with those libraries gave the same count at SS, and 3,162 hold
endpoints, with 777 ``SI`` pins in each. The script therefore reads
run-time copies of the sequential libraries without that condition, and
``shift`` then times the same 17,355 setup endpoints as ``func``.

Sign-off's own ``shift`` timing of run full-6 times every scan input. Its
endpoint lists (``build/signoff/full/timing/shift/SS/sta.tsv`` and
``FF/sta.tsv``) hold 17,255 setup and 17,174 hold checks at register and
macro pins, and 100 output ports, the same counts as in ``func``. All 7,203
``SI`` pins are among them, for setup and for hold, at SS and at FF. The
17,255 setup checks and the 100 outputs make up the 17,355 endpoints of the
script, whose scan class of 7,219 holds the 7,203 ``SI`` pins and the 16
``scan_out`` ports.

The two sessions read the same clock-gate arcs. Sign-off's session script
(``timing/shift/SS/sta.tcl``) reads the sequential libraries from copies
that sign-off writes under ``build/signoff/full/liberty/``. These differ from
the kit's files only in the ``when : "(ENA) + (!ENA * SE)"`` line of the
``GCLK`` fall arc, which is blanked in each of the 10 clock gates of every
file. Apart from the blank lines, the six SS and FF copies are equal to the
ones that the script writes under ``build/paths/``. The sessions differ in
the rest of their input, as listed below.

.. list-table::
   :header-rows: 1

   * - input
     - sign-off
     - ``scripts/path_classes.tcl``
   * - database
     - its own export, ``layout/final.odb``
     - ``build/final/l2_prefetch.odb``
   * - parasitics
     - its own extraction, ``parasitics/SS.spef`` and ``FF.spef``
     - ``build/views/l2_prefetch_ss.spef`` and ``_ff.spef``
   * - constraints
     - ``constraints/shift.sdc``, sourced with sign-off's wrappers around the constraint commands
     - ``constraints/shift.sdc`` by ``read_sdc``
   * - extra checks
     - recovery, removal and inferred clock gating turned on
     - the timer's defaults

Both read the SPEF once before and once after the constraints, and on the
full-6 database both give the worst slacks above.

Worst slack by class
====================

Slack in ps, with the number of endpoints in parentheses. No endpoint
violates in any class. Hold is the same in both modes to the 0.1 ps printed,
so it is given once. The macro classes rest on the macros' typical-only
views and are estimates.

.. list-table::
   :header-rows: 1

   * - class
     - setup, SS, ``func``
     - setup, SS, ``shift``
     - hold, SS
     - hold, FF
   * - flop to flop
     - +9.0 (6,904)
     - +572.2 (6,903)
     - +30.3 (7,029)
     - +4.9 (7,075)
   * - flop to clock gate
     - +42.9 (160)
     - +9,042.9 (160)
     - +146.0 (160)
     - +72.5 (160)
   * - port to flop
     - +79.3 (197)
     - +926.3 (198)
     - +41.8 (111)
     - +13.2 (112)
   * - flop to macro pin
     - +132.8 (2,624)
     - +9,132.8 (2,624)
     - +60.9 (2,624)
     - +1.7 (2,624)
   * - macro to flop
     - +163.1 (167)
     - +9,163.1 (167)
     - +143.9 (47)
     - none
   * - flop to port
     - +198.9 (84)
     - +5,598.9 (84)
     - +80.6 (84)
     - +38.4 (84)
   * - scan
     - +233.8 (7,219)
     - +5,633.8 (7,219)
     - +10.5 (7,219)
     - +1.4 (7,219)

At FF no endpoint has its worst hold path from a macro, since the flops there
are faster than the macros' typical view.

The thinnest setup class is flop to flop, where all of the first 20 paths
start at ``result_next_way[0]`` in the history store or at ``pre_chain`` in
the learner. At FF the thinnest hold classes are scan (+1.4 ps), flop to
macro pin (+1.7 ps) and flop to flop (+4.9 ps).

.. code-block:: text

   setup func ss: 20 worst of 17355 endpoints
   rank     slack  class              startpoint                                           endpoint
      1      +9.0  flop to flop       u_search_engine.u_history_store/result_next_way[0]$_DFF_P_/QN u_search_engine.u_learner/pre_stored_found[7]$_DFF_P_/D
      2     +10.3  flop to flop       u_search_engine.u_history_store/result_next_way[0]$_DFF_P_/QN u_search_engine.u_learner/pre_stored_found[6]$_DFF_P_/D
      9     +24.0  flop to flop       u_search_engine.u_learner/pre_chain$_DFF_P_/QN       u_search_engine.u_learner/merge_new_valid[1]$_DFF_P_/D
     20     +33.6  flop to flop       u_search_engine.u_learner/pre_chain$_DFF_P_/QN       u_search_engine.u_learner/write_entry[32]$_DFF_P_/D

   hold func ss: 20 worst of 17274 endpoints
      1     +10.5  scan               u_issue_stage.request_line[24]$_DFF_P_/QN            u_search_engine.u_history_store/way[0].u_way.match_delta[4]$_DFF_P_/SI
      2     +15.6  scan               occupancy[3]$_DFF_P_/QN                              u_prefetch_queue/g_entry[28].offset[4]$_DFF_P_/SI
     20     +22.5  scan               u_search_engine.u_miss_tracker/entry[12].stored[25]$_DFF_P_/QN u_search_engine.u_miss_tracker/entry[24].stored[25]$_DFF_P_/SI

   hold func ff: 20 worst of 17274 endpoints
      1      +1.4  scan               u_issue_stage.candidate_page[35]$_DFF_P_/QN          u_search_engine.u_history_store/lookup_enable[9]$_DFF_P_/SI
      2      +1.7  flop to macro pin  u_search_engine.u_search_scheduler.search_valid$_SDFF_PN0_/QN u_search_engine.u_history_store/way[16].u_way.u_sram/u_macro/ren_in
      3      +2.2  scan               u_search_engine.u_history_store/lookup_valid$_SDFF_PN0_/QN u_search_engine.u_history_store/pending_way[0]$_DFF_P_/SI
     18      +4.0  flop to macro pin  u_search_engine.u_learner/write_entry[49]$_DFF_P_/QN u_search_engine.u_delta_table/u_copy_a_low/u_macro/wdata_in[49]
     20      +4.0  scan               u_search_engine.u_history_store/set[6].next_way[4]$_DFF_P_/QN u_search_engine.u_history_store/set[4].next_way[4]$_DFF_P_/SI

Of the 20 worst hold paths at FF, 18 are scan paths and two end at a macro
pin.

Hold at the macro inputs
========================

The post-route ECO aims at 5 ps of hold slack at every data, address, mask
and enable pin of the register files, beyond the 10 ps of hold uncertainty
that the slack already contains. Of the 2,656 such pins, 2,624 are timed and 32 are
tied to a constant. At SS the worst is +60.9 ps (``wmask_in[0]`` of history
way 14). At FF three pins miss the target, in both modes:

.. list-table::
   :header-rows: 1

   * - pin
     - hold slack at FF (ps)
   * - ``u_search_engine.u_history_store/way[16].u_way.u_sram/u_macro/ren_in``
     - +1.7
   * - ``u_search_engine.u_delta_table/u_copy_a_low/u_macro/wdata_in[49]``
     - +4.0
   * - ``u_search_engine.u_history_store/way[14].u_way.u_sram/u_macro/wmask_in[0]``
     - +4.1

These are estimates, because the hold requirement of the macro pins comes
from the typical-only view.

Failing inputs
==============

The script must stop on a database or SPEF that it can't use. Three bad
inputs are kept as faults of ``signoff/l2_prefetch.toml``, which sign-off's
``faults`` check plants in a copy of the build. Each fault runs
``make -o build/final/l2_prefetch.odb path-classes``, so that make does not
rebuild the final stage over the planted file.

.. list-table::
   :header-rows: 1

   * - fault
     - bad input
     - made by
   * - ``paths_unknown_register``
     - the first learner register by name (``merge_empty[0]``) swapped for
       ``SDFLx1_ASAP7_75t_L``, a register type that the classes do not know
     - ``tests/cases/paths_unknown_register.tcl``
   * - ``paths_spef_truncated``
     - the SS SPEF cut off at 20,000,000 bytes, with the FF SPEF intact
     - ``tests/cases/paths_spef_truncated.tcl``
   * - ``paths_spef_missing``
     - both SPEFs removed
     - the fault's own ``rm``

On copies of the full-6 database and SPEF, each ended with exit status 2 from
make, and ``make path-classes`` on the build itself passed in 3 min 33 s. The
swapped register stops every session: 151 ``FAIL`` lines in ``func`` at SS,
131 in ``shift`` at SS, and at FF the hold path from the register to itself.
The cut SPEF stops the two SS sessions while the FF sessions pass, so the
target fails on one bad corner.

.. code-block:: text

   FAIL setup func ss: no class for flop to other (SDFLx1_ASAP7_75t_L): u_search_engine.u_learner/pre_chain$_DFF_P_/QN to u_search_engine.u_learner/merge_empty[0]$_DFF_P_/D
   FAIL setup func ss: no class for other (SDFLx1_ASAP7_75t_L) to flop: u_search_engine.u_learner/merge_empty[0]$_DFF_P_/QN to u_search_engine.u_learner/merge_new_valid[1]$_DFF_P_/D
   FAIL hold func ff: no class for other (SDFLx1_ASAP7_75t_L) to other (SDFLx1_ASAP7_75t_L): u_search_engine.u_learner/merge_empty[0]$_DFF_P_/QN to u_search_engine.u_learner/merge_empty[0]$_DFF_P_/D
   [ERROR STA-1670] build/views/l2_prefetch_ss.spef line 694860, syntax error
   FAIL input: STA-1670
   FAIL input: 'build/views/l2_prefetch_ss.spef' cannot be read (mode func, corner ss)

The three faults are planted only at a release, and ``signoff run`` does not
take ``--release`` together with ``--only``. The ``faults`` check was
therefore run alone on a copy of the checkout with the full-6 database and
SPEF in which the three entries were not marked for release. It passed
(3 of 3 in 612 s). They have not yet run in a whole release run.

.. list-table::
   :header-rows: 1

   * - fault
     - command time in the ``faults`` check
     - sign-off's item
   * - ``paths_unknown_register``
     - 359 s
     - exited with 2 and printed ``no class for other (SDFLx1_ASAP7_75t_L)``
   * - ``paths_spef_truncated``
     - 369 s
     - exited with 2 and printed ``FAIL input: STA-1670``
   * - ``paths_spef_missing``
     - 1 s
     - exited with 2 and printed ``cannot be read``

After the ECO stage
===================

``make path-classes`` on the final database of run full-4 (the ECO stage on
the routing of full-2, six threshold-voltage swaps) with the parasitics that
``make views`` extracted from it. Only the register file inputs moved: their
hold class rose from +1.7 to +6.5 ps at FF and from +60.9 to +65.5 ps at SS,
so every input has at least 5 ps beyond the 10 ps uncertainty. Every other
class is as in the table above, setup at SS included.

.. code-block:: text

   class hold  func  ff flop to macro pin  worst     +6.5 ps,  2624 endpoints, 0 violating
   class hold  func  ss flop to macro pin  worst    +65.5 ps,  2624 endpoints, 0 violating
   macro_pin_hold func  ff worst +6.5 ps at u_search_engine.u_history_store/way[17].u_way.u_sram/u_macro/wmask_in[2] (flop to macro pin), 0 of 2624 timed input pins under +5.0 ps, 32 tied
   class hold  func  ff scan               worst     +1.4 ps,  7219 endpoints, 0 violating
   class hold  func  ff flop to flop       worst     +4.9 ps,  7075 endpoints, 0 violating
   class setup func  ss flop to flop       worst     +9.0 ps,  6904 endpoints, 0 violating
