===============================
ECO llc-only: release 1.1
===============================

Release 1.1 adds CONTROL bit 2, "LLC only", to the routed and signed-off
database of release 1.0. While the core's copy of the bit is 1, every
request that loads into the output register has ``pf_target`` = 1. The bit
resets to 0, is read back, and reaches the core with the other control values
through the control handshake. The change to the RTL, the reference model,
the testbench and the documents is ``eco/llc_only.patch``, which make applies
to a copy under ``build/llc_only/src``. ``rtl/``, ``model/`` and ``tb/``
stay at release 1.0.

The ECO itself is ``flow/eco_llc_only.tcl``. It reuses the released gates by
net name, after checking each name against the cell that drives it, and adds
14 LVT cells. The post-route ECO stage of release 1.0 (``flow/eco.tcl``) then
runs on the result with its own rules.

Cells added
===========

.. list-table::
   :header-rows: 1

   * - cell
     - function
   * - ``u_apb_registers.control[2]`` (SDFHx1)
     - CONTROL bit 2, reset 0, with an inverter for the write enable and one
       for the stored bit, an AOI22 as the hold multiplexer and a NOR2 for
       the APB reset
   * - ``u_apb_registers.offer[8]`` (SDFHx1)
     - offer bit, loaded with the other offer bits (AND2, AOI21)
   * - ``u_control_crossing.copy[8]`` (SDFHx1)
     - the core's copy, loaded with the other copy bits (AND3, AOI21)
   * - ``eco_target_llc_only`` (AND2)
     - the L2 term of ``pf_target`` (pin B2 of ``_4444_``) holds only while
       the copy is 0
   * - ``eco_read_back_control_2`` (OR4), ``eco_read_data_2`` (AND2)
     - bit 2 of ``apb_prdata`` in the setup phase of a CONTROL read (pin B
       of ``_4190_``)

The flops take the scan enable of their neighbours and follow them in their
chains: ``control[2]`` after ``control[1]`` and ``offer[8]`` after
``offer[7]`` in chain 15 (66 to 68 flops), ``copy[8]`` after ``copy[7]`` in
chain 10 (476 to 477 flops). ``build/llc_only/edit/chains.txt`` gives the
new order, with the parity of every row equal to its order modulo 2. Each
flop takes the nearest leaf buffer of its neighbour's tree:
``clknet_3_0__leaf_apb_clk`` (3.89 um away), ``clknet_3_3__leaf_apb_clk``
(6.97 um) and ``clknet_leaf_59_clk_regs`` (1.84 um).

Placement
=========

Fill and decaps leave the rows, and every released cell is locked while the
new cells are legalized. The detailed router had run M2 wires over the fill,
and SDFHx1 has its D, SE and SI pins on M2, so the first placement put the
three flops under released M2 wires. Sign-off's LVS found five shorts there
(``_0058_ to the inside of u_apb_registers.control[2]``, ``net4754 to the
inside of u_control_crossing.copy[8]`` and three more). The released M1, V1
and M2 wiring within 15 um of the new cells now becomes placement blockages,
36 nm wider on each side, while the new cells are legalized (64,156
blockages), and LVS passed on the next run. The fill returns exactly as
released except in the 22 fill cells that gave way, whose spans take 41 new
fill cells.

Routing
=======

The detailed router of this OpenROAD finds every routed net of a loaded
database as its own. In its incremental mode it keeps their wires but still
checks and may rip up every net on each pass over the die. On the released
database, with the wires of the 36 touched nets destroyed, its first pass
reached 50% in 39 minutes at six threads (17 GB, 408 markers at 30%) and was
stopped, since a pass costs as much as routing the design again.

The ECO therefore holds every other net while the router runs
(``flow/hold_wires.tcl``). The DEF gives each held wire's shapes
(``flow/wire_shapes.py``, because the wire decoder gives no patch rectangles
in Tcl), the shapes become special wiring of the net, the wire is detached,
and the net is special until the router ends. The held nets' guides are set
aside, because the router reads the guides of special nets too
(``DRT-0218``), and the pin access catalog is cleared, because the router
crashed in ``dbITerm::setAccessPoint`` as it wrote a catalog that mixed the
released cells' access with that of the new cells. Afterwards the special
wiring is deleted and every wire goes back to its net unchanged.

.. code-block:: text

   llc_only: 36 nets touched, 36 lose their wires
   llc_only: 45052 routed nets held as special nets
   [INFO DRT-0199]   Number of violations = 67.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   time detailed_route           163 s
   llc_only: 0 router violations
   llc_only: 0 signal nets without wires

The 36 nets are the 14 new nets, the three clock leaf nets and three scan
enable nets that gain a flop, the scan nets around the insertions, and the
released nets that gain or lose a pin (``_2190_``, ``_0016_``, ``net78``,
``_2206_``, ``_2209_``, ``_1893_``, ``_0015_``, ``_1892_``, ``_2304_``,
``_2176_``, ``_2166_``, ``net66``, ``net67``).

The router checks its new wires against held ones as fixed shapes, and it
leaves corner spacing out there. Sign-off's routing check found four corner
spacing markers between new and held wires (M2 between ``_0023_`` and
``_2209_``, M3 between ``_0622_`` and ``net5593``, ``_1893_`` and
``u_event_counters/_0029_``, ``net5590`` and ``u_request_filter/_06446_``).
``flow/eco_reroute.tcl`` repairs them in rounds after the routing: the
router's own rule check over the new cells' box in one session, and in a
second session the nets of every marker that names a touched net lose their
wires, get fresh guides and are routed again with the rest held. The rule
check found the four markers in the first round. A first version ran the
check and the routing in one session, and the router then routed every net
again from the check's copy of the design, so the rounds run in two sessions.
On the database of this record the rounds ran as below, each check over the
new cells' box widened by 15 um, and each routing round in about 1.5
minutes. A check over the whole extent of the touched scan enable and clock
nets ran as slowly as a full pass of the router and was given up. The rounds
of this record ran from a shell loop of the same two steps, at six threads,
on the routed edit, because the stage's loop took its two-session form after
that edit was routed. 41 nets were routed again in all.

The committed stage was then run whole on the same released database at
eight threads (``openroad flow/eco_llc_only.tcl`` with the edit written to a
scratch folder): routing, then the repair rounds of the table below from its own
loop, in 816 s. Its database, chain list and list of touched nets came out
byte for byte equal to the ones of this record.

.. list-table::
   :header-rows: 1

   * - round
     - nets in markers on touched nets
     - nets added to the touched ones
   * - 2
     - 8
     - ``_0023_``, ``_0622_``, ``u_event_counters/_0029_``,
       ``u_request_filter/_06446_``
   * - 3
     - 2 (``_0023_`` and ``net67``, both touched)
     - none
   * - 4
     - 2
     - ``_2182_``
   * - 5
     - 0
     - none

Timing
======

The post-route ECO stage found nothing to repair on the edited database
(``eco: no change``). Both modes, sign-off constraints, on the extracted
parasitics of each state:

.. list-table::
   :header-rows: 1

   * - state
     - mode
     - setup WNS SS (ps)
     - setup WNS FF (ps)
     - hold WNS SS (ps)
     - hold WNS FF (ps)
   * - release 1.0
     - ``func``
     - +9.0
     - +291.7
     - +10.5
     - +1.4
   * - release 1.0
     - ``shift``
     - +572.2
     - +775.2
     - +23.2
     - +4.6
   * - after the edit
     - ``func``
     - +9.0
     - +291.7
     - +10.5
     - +1.4
   * - after the edit
     - ``shift``
     - +572.3
     - +775.1
     - +23.5
     - +4.7
   * - after the ECO stage
     - both
     - as after the edit
     -
     -
     -

TNS is 0 in every row (``make llc-eco-timing``, ``build/llc_only/eco/timing.txt``).
The ECO stage's own figures, with 5 ps of extra hold margin at the register
file inputs, are unchanged too: register file input hold +1.5 ps at FF and
+60.5 ps at SS in that stage's estimate, 44,278 cells, 4.77% hold buffers
and 1,363 SLVT cells.

Boundary timing
===============

The 1.1 models against 1.0's, largest change of any value of each port
group (ps). The abstract is equal to release 1.0's, byte for byte.

.. list-table::
   :header-rows: 1

   * - ports
     - SS
     - FF
   * - ``apb_psel``, ``apb_pwrite``, ``apb_penable``, ``apb_paddr`` (checks)
     - +24.2
     - +12.7
   * - ``apb_pwdata`` (checks)
     - +14.3
     - +6.0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - +1.4
     - +0.7
   * - ``scan_out``, ``scan_in``
     - -1.1
     - -0.6
   * - ``mshr_occupancy`` (checks)
     - +1.0
     - +0.4
   * - ``apb_clk`` tree, ``apb_rst_n``
     - +0.9 and -1.0
     - +0.9 and -0.9
   * - ``pf_valid``, ``dmd_ready``, ``fill_ready``, ``rst_n``
     - within 0.3
     - within 0.2
   * - ``pf_ready``, ``pf_target``, ``pf_line_addr``
     - within 0.03
     - within 0.05
   * - ``dmd_*`` and ``fill_*`` inputs, ``clk``
     - 0
     - 0

The APB inputs reach the new read-back and write-enable terms, which lengthen
their paths inside the 4 ns budget. The cell area grows by 2.1 um2.

Checks on the release 1.1 database
==================================

Sign-off of the configuration ``signoff/l2_prefetch_llc_only.toml`` with
``--record`` on this database passed 29 checks and failed one:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 350 s
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  lvs          7 of 7 items passed, 498 s
   PASS  routing      6 of 6 items passed, 1197 s
   PASS  drc          3 of 3 items passed, 1355 s
   PASS  mutants      2 of 2 items passed, 1400 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  rebuilt      1 of 5 items passed, 1 s
   SIGNOFF FAIL l2_prefetch_llc_only (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

``rebuilt`` failed because the views under ``views/llc_only/`` had been
copied from a build of an earlier edit (before the repair rounds). After
``make llc-hand-off`` the check alone passed (5 of 5), and a whole run with
``--release`` on the same database and views passed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  slack        36 of 36 items passed, 219 s
   PASS  frozen       7 of 7 items passed, 268 s
   PASS  equiv        6 of 6 items passed, 346 s
   PASS  lvs          7 of 7 items passed, 367 s
   PASS  routing      6 of 6 items passed, 757 s
   PASS  gatesim      24 of 24 items passed, 992 s
   PASS  drc          3 of 3 items passed, 1020 s
   PASS  mutants      2 of 2 items passed, 1077 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS l2_prefetch_llc_only: 31 passed; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
   * - cells added, moved, removed, resized (``frozen``)
     - 14, 0, 0, 0
   * - nets routed again (``frozen``)
     - 40
   * - setup WNS at SS, hold WNS at FF (``slack``)
     - +9.0 ps, +1.4 ps
   * - clock skew (sign-off), IR drop, power (estimates)
     - 56.8 ps, 1.90%, 190.9 mW
   * - cell area
     - 6,736.6 um2 (release 1.0: 6,734.5 um2)

The own scripts on the same database:

.. code-block:: text

   PASS clk flop_macro_skew: 61.1 ps over 7138 flops and 48 macro clock pins at ss, limit 80
   PASS clk insertion_delay: 211.4 to 272.5 ps at ss from the clk port pin, limit 350
   PASS apb_clk flop_skew: 2.9 ps over 68 flops at ss, limit 80
   PASS apb_clk insertion_delay: 52.9 to 55.8 ps at ss from the apb_clk port pin, limit 350
   PASS hold_buffer_share: 4.77% of cell area in 4389 cells, limit 10%
   PASS slvt_share: 3.1% (1363 of 44326 cells), limit 25%
   scan_sim: PASS 16 chains, 557 shift cycles
   reset_sim: PASS no output unknown after 6 apb_clk cycles of reset
   abstract check: 0 failed
   PASS model_ss: every port group within 2 ps or 2% of the flat slack
   PASS model_ff: every port group within 2 ps or 2% of the flat slack
   PASS sdc_func_ss, sdc_func_ff, sdc_shift_ss, sdc_shift_ff: self-contained, no warning, slacks as the source constraints
   path classes: every path classified (both modes, SS and FF)

Run full-8 built release 1.1 again from a fresh clone, with ``make signoff``
building release 1.0 and then the ECO on its final database. The edit's
database and chain list came out equal to the ones of this record byte for
byte, ``signoff run signoff/l2_prefetch_llc_only.toml --release`` ended in
``SIGNOFF PASS`` (32 checks, ``frozen`` and five planted faults included)
with the figures above, and every own script gave the figures above
(``runs/signoff.rst``).

Run full-9, one ``make signoff`` without a stop on a fresh clone of
``f659b1f``, gave the same database, views, sign-off and figures.
