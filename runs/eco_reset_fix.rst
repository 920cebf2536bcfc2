==============================
ECO reset-fix: release 1.2
==============================

Release 1.2 mends two RTL faults of releases 1.0 and 1.1 on the routed
database of release 1.1. The change to the RTL, the testbench and the
documents is ``eco/reset_fix.patch``, which make applies to a copy under
``build/reset_fix/src`` after release 1.1's patch. ``rtl/``, ``model/`` and
``tb/`` stay at release 1.0, and release 1.1's patch is unchanged, so make
still rebuilds both earlier releases.

Faults
======

``apb_pready`` came straight from the response register, which the
synchronous APB reset clears only at the edge after the reset takes effect.
A response registered at that edge (a counter answer arriving, or the setup
phase of a write from a master that the APB reset does not reset) held
``apb_pready`` high for one cycle inside the reset, and the transfer
completed there. ``apb_pready`` is now the response register ANDed with the
last stage of the APB reset synchronizer, as ``pf_valid`` is with the core's.
The transfer decode keeps the register's own value, because every register
that it enables is in reset whenever the two differ.

A core reset cleared the counter crossing's acknowledge. A read that the
core had already answered, and whose acknowledge was still crossing to the
APB side, was then answered again, and the held error flag changed from 0
to 1 at a ``clk`` edge with no relation to the ``apb_clk`` edge at which
the 33 capturing flops of ``apb_prdata`` and ``apb_pslverr`` load. The read
could return part of the count as zero, or an error with data. The core
reset now keeps a raised acknowledge until the request falls, so no request
is answered twice, and the held count and error flag stay unchanged from
the acknowledge until the core has seen the request low. A request that the
core had not answered before the reset is still answered with the error
flag, with the held count unchanged. The RTL assertion ``held_stable`` in
``counter_crossing`` checks the rule in every simulation of the RTL,
across core resets. Synthesis removes it with its state.

Tests
=====

Both new bench sections fail on release 1.1's RTL and pass on release 1.2's:

.. list-table::
   :header-rows: 1

   * - run
     - section
     - on release 1.1's RTL
   * - ``test=reset_apb``
     - a CONTROL write whose setup phase is sampled one edge before, at, or
       one edge after the edge at which an APB reset takes effect, and a
       PF_ISSUED read with the reset taking effect at each edge from 1 to 8
       of the transfer, from a master that the reset does not reset. No
       transfer may complete after that edge, and the read sweep must see
       both abandoned and completed reads.
     - ``BENCH FAIL ... APB write at 000 completed at edge 1, after the APB
       reset took effect at edge 0``, and with the write sweep left out,
       ``APB read at 010 completed at edge 4, after the APB reset took
       effect at edge 3``
   * - ``test=reset_core``
     - 35 PF_USED reads, each cut by a core reset of 3 ``clk`` cycles
       started at every ``clk`` cycle from 0 to 25 after the setup phase,
       or of 12 cycles at every third. Each read must return the count
       before the reset or an error with zero data, and the sweep must see
       both.
     - ``Assertion failed in l2_prefetch_tb.dut.u_counter_crossing.held_stable``
       (a 3-cycle reset started one cycle after the setup phase). The
       existing cut-read section of ``test=apb`` fails on it too.

On release 1.2's RTL the read sweep of ``test=reset_apb`` abandons the read
when the reset takes effect at edges 1 to 3 and completes it from edge 4
on, and the reads of ``test=reset_core`` return the count 33 times and the
error twice, both at start 0, where the reset acts before the core
answers. The outcome checks at the ports pass on the faulty RTL as well,
since a zero-delay simulation cannot show the tear, so the gate-level runs
of this section, which have no assertion, check only the outcomes.

Two bad inputs under ``tests/cases/`` undo the mends in the patched copy
and are release faults of the configuration: ``apb_pready`` without the
reset term fails ``test=reset_apb``, and the acknowledge cleared by the core
reset fails ``test=reset_core`` and ``test=apb`` on ``held_stable``, in a
bench run of each on the patched copy.

The bench of the patched copy passes all 12 runs (6.51 s of simulation
against 6.34 s before). Coverage is 100% of lines (482) and branches (179).
The default mutant draw caught 29 of 30 and 19 of 20. It placed two mutants
in the new logic: ``acknowledge & request_sync`` stuck at 1 was caught by
``test=apb``, and ``~acknowledge`` inverted in the answer term by
``test=reset_core``. The survivors are the control crossing loading while
its request is high and the counter select loaded on every APB cycle, both
in the README's table of unobservable survivors. One mutant,
``~request_sync`` stuck at 1 in ``armed``, was proved equivalent: with the
acknowledge held, an answer after a core reset can come only in the first
cycle after it, while ``armed`` still holds its reset value.

The edit
========

``flow/eco_reset_fix.tcl`` opens release 1.1's final database with the
steps that it shares with the LLC-only edit (``flow/eco_edit.tcl``), checks
every released net and gate that it uses against its driver, and adds two
LVT cells. No flop is added, so the clock tree and the scan chains are
those of release 1.1, and the chain list is copied.

.. list-table::
   :header-rows: 1

   * - cell
     - function
   * - ``eco_pready_reset`` (NOR2x1)
     - QN of the response register (``_0017_``) and the APB reset
       (``_0016_``, QN of ``u_apb_reset_sync.q``), driving the
       ``apb_pready`` port buffer in place of ``_2363_``
   * - ``eco_acknowledge_hold`` (AND2x2)
     - the core reset (the net on ``_4374_/B``, traced back through its
       buffers to ``u_core_reset_sync.q``) and the acknowledge's QN
       (``_0013_``), in place of the reset on ``_4374_/B``, so that the
       acknowledge's next state is ``request_sync & (~reset | acknowledge)``

The new cells were legalized beside ``_2363_`` and ``_4374_`` under 23,386
placement blockages over the released M1, V1 and M2 wiring, three fill
cells gave way and seven were placed in the rest of their spans, and the
seven touched nets were routed with every other net held:

.. code-block:: text

   reset_fix: placed eco_pready_reset      NOR2x1_ASAP7_75t_L  at 136.188 1.350
   reset_fix: placed eco_acknowledge_hold  AND2x2_ASAP7_75t_L  at 127.980 5.670
   reset_fix: 7 nets touched, 7 lose their wires
   reset_fix: 45083 routed nets held as special nets
   reset_fix: 0 router violations

The touched nets are the two new nets, the QN nets of the response register
(``_0017_``), of the APB reset synchronizer (``_0016_``) and of the
acknowledge (``_0013_``), the port buffer's input (``net208``) and the
buffered core reset (``net5542``).

In the first edit the repair rounds checked only the new cells' box, widened
by 15 um, found nothing there and stopped after round 2 (192 s in all). A
sign-off run with ``--record`` on that database then failed two checks on
one marker, 29 um east of the new AND2, where the rerouted core reset met a
held wire:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1814 s
         fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net5542 and u_request_filter/_02406_ at 156.987 9.390 um
   FAIL  drc          3 of 4 items passed, 1982 s
         fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (156.99, 9.39) in l2_prefetch; stock blocks have none
   SIGNOFF FAIL l2_prefetch_reset_fix (not signed off): 28 passed; failed: routing, drc

The other 28 checks passed, ``equiv`` and ``frozen`` among them. The two
reset nets reach cells far from the new ones, unlike the nets that the
LLC-only edit touched beyond its own box (scan enables and clock leaves,
whose whole extent costs a full pass of the router to check).
``eco_finish`` in ``flow/eco_edit.tcl`` now takes nets whose cells widen
the check box, and the reset-fix edit gives it every touched net; the
LLC-only edit gives none and runs as before. The edit was run again:

.. list-table::
   :header-rows: 1

   * - round
     - nets in markers on touched nets
     - nets added to the touched ones
   * - 2
     - 2
     - ``u_request_filter/_02406_``
   * - 3
     - 2
     - ``u_prefetch_queue/_5134_``
   * - 4
     - 0
     - none

Nine nets were routed again in all, and the stage took 720 s at twelve
threads. In that build the release 1.1 stages were not run again after the
change of ``flow/eco_edit.tcl``: make was told that they were current
(``make -t``), since the LLC-only edit passes no nets and its commands are
unchanged. Run full-11 then ran both edits from a fresh clone with the
shared steps as committed. The LLC-only edit repaired in its earlier rounds,
the reset-fix edit in the rounds above, and the views of both releases equal
the committed ones byte for byte.

Timing
======

The post-route ECO stage found nothing to repair (``eco: no change``). Both
modes with the sign-off constraints on the extracted parasitics of each state
(``make fix-eco-timing``), TNS 0 in every row:

.. list-table::
   :header-rows: 1

   * - state
     - mode
     - setup WNS SS (ps)
     - setup WNS FF (ps)
     - hold WNS SS (ps)
     - hold WNS FF (ps)
   * - release 1.1
     - ``func``
     - +9.0
     - +291.7
     - +10.5
     - +1.4
   * - release 1.1
     - ``shift``
     - +572.3
     - +775.1
     - +23.5
     - +4.7
   * - after the edit and the ECO stage
     - ``func``
     - +9.0
     - +291.9
     - +10.5
     - +1.4
   * - after the edit and the ECO stage
     - ``shift``
     - +572.2
     - +775.1
     - +23.6
     - +4.7

The ECO stage's own figures are those of release 1.1 with the two cells:
44,280 cells, 4.77% hold buffers, 1,363 SLVT cells, and register file input
hold +1.5 ps at FF and +60.5 ps at SS in that stage's estimate.

Boundary timing
===============

The abstract and both constraint files equal release 1.1's byte for byte.
In the timing models the clock-to-output arc of ``apb_pready`` grows by
101.2 ps at SS and 51.7 ps at FF: the port now follows a NOR2 whose other
input is the APB reset synchronizer's QN, a net of 15 loads, and the model
keeps the longest arc. Against release 1.1 ``pf_valid``, whose
AND gate takes the rerouted core reset, moves by up to 2.1 ps at SS and 1.9
ps at FF, the other APB values by at most 1.05 ps (``apb_pwdata[2]``), and
every other value by at most 0.4 ps (``pf_ready``).

Sign-off
========

In run full-11, ``signoff run signoff/l2_prefetch_reset_fix.toml --release``
on a fresh clone's build ended in ``SIGNOFF PASS`` with 32 checks
(antenna and levels not applicable). ``frozen`` found ports, pins, pin
order, outline, placement and clock tree unchanged, with 2 cells added and 8
nets routed again, ``goals`` passed 6 of 6, both planted faults were caught,
and ``routing`` and ``drc`` passed with no marker. Setup is +9.0 ps at SS
and hold +1.4 ps at FF, as in release 1.1.
