===============================
l2_prefetch integration notes
===============================

The block is placed once beside each private L2, with its west edge facing
the tag pipeline and its east edge facing the L2 miss queue. It is a flat
ASAP7 hard block with its own clock tree and power grid. The function is
given in "l2_prefetch: L2 timely-delta prefetch engine" and the ports and
registers in "l2_prefetch interface".

Views
=====

The abstract, the timing models and the constraints are committed under
``views/reset_fix/`` for release 1.2, the release for the chip, and under
``views/`` and ``views/llc_only/`` for releases 1.0 and 1.1. ``make views``
builds release 1.0's from a clean checkout together with the layout, netlist
and parasitics, and ``make hand-off`` copies the built ones into ``views/``.
``make fix-views`` and ``make fix-hand-off`` do the same for release 1.2,
whose layout, netlist and parasitics are ``build/reset_fix/final/l2_prefetch.gds``,
``build/reset_fix/final/l2_prefetch.v`` and
``build/reset_fix/views/l2_prefetch_ss.spef`` and ``_ff.spef``. Sign-off compares the committed views with the ones
it has just built.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - built by
   * - abstract
     - ``views/l2_prefetch.lef``
     - ``flow/abstract.tcl``
   * - timing model, SS and FF
     - ``views/l2_prefetch_ss.lib``, ``views/l2_prefetch_ff.lib``
     - ``flow/timing_model.tcl`` and ``flow/timing_model_pins.tcl``, one
       session each a corner
   * - constraints, ``func`` and ``shift``
     - ``views/l2_prefetch_func.sdc``, ``views/l2_prefetch_shift.sdc``
     - ``flow/views.tcl``, one session a mode
   * - layout
     - ``build/final/l2_prefetch.gds``
     - ``flow/finish.tcl``
   * - netlist
     - ``build/final/l2_prefetch.v``
     - ``flow/finish.tcl``
   * - parasitics, SS and FF
     - ``build/views/l2_prefetch_ss.spef``, ``build/views/l2_prefetch_ff.spef``
     - ``flow/views.tcl``

ASAP7 has one set of extraction rules, so the two SPEF files hold the same
parasitics. Each constraint file is written by the timer from the mode's
sources under ``constraints/`` and sources nothing. The reason for each
exception is given beside it in those sources.

Outline, pins and routing
=========================

The die is 184.14 x 92.07 um (2:1), with the core one row inside it at the
north and south edges. Every pin lies at the die edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west, 15% to 85% of the height
     - M4
     - ``dmd_*``, ``fill_*``
   * - east, 20% to 80% of the height
     - M4
     - ``pf_*``, ``mshr_occupancy``
   * - south, between the south history row and the delta macros
     - M5
     - ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``
   * - south, under the east logic
     - M5
     - ``apb_*``, ``scan_*``

Signals use M1 to M7. A third of the M7 tracks is free for the core-to-L2
buses that cross the block. The block keeps out of 24 bands, each 2.528 um
(40 tracks) wide over the whole height, one at the start of every 7.68 um
(120 tracks) from x = 0: 0 to 2.528 um, 7.68 to 10.208 um, 15.36 to
17.888 um and so on up to 176.64 to 179.168 um. The abstract obstructs M1
to M6 and M8 over the whole block and M7 only between the bands, where it
covers the block's own M7 wiring. That wiring stays at least 0.096 um from
every band, so all 960 band tracks are open to the chip router.

VDD and VSS are pins on the M9 straps only: 34 straps a net, 1.6 um wide,
each net's straps at a 5.4 um pitch over y = 0.261 to 91.809 um, the first
VSS strap at x = 1.2 um and the first VDD strap at x = 3.2 um. The chip grid
must land on these straps. M8 and M9 carry only the supply mesh.

Power
=====

The block's own static IR drop, with the M9 pins held at the ideal supply, is
1.90% (12.0 mV) at SS in run full-2. It is an estimate, and a pessimistic
one, because the macros draw what their typical Liberty states (about 7 mW
for each history macro and 8 mW for each delta macro), well above the
1.5 mW and 2.5 mW that the specification gives them. The drops of the chip
grid and of the block add, so the chip grid may drop at most the remaining
1.10% of 0.63 V (6.9 mV) down to these pins.

Clocks
======

``clk`` and ``apb_clk`` are asynchronous. The block's tree reaches every
flop and the ``rclk`` and ``wclk`` pins of all 24 macros from the ``clk``
pin. Insertion delay is counted from the ``clk`` pin with an ideal edge
there, because the chip's own tree delivers the edge to that pin and counts
its last buffer. In the routed design after the ECO, the register clock pins
arrive 211.4 to 272.5 ps after the ``clk`` pin at SS (late, 5% OCV). The
arrival at every macro's ``rclk`` and ``wclk`` at SS and FF is listed in the
macro clock arrival record under ``runs/``.

Timing models
=============

Each model describes the routed block at one corner as a single Liberty
cell. Delay arcs are nominal, so the chip's own derates apply to them.
Setup and hold values at the inputs already hold the block's 5% OCV (late
data against an early clock for setup, the reverse for hold), because the
chip's derates of cell and net delays leave check values as they are.

No arc holds a driving cell. The chip's timer adds its own driver's delay
at each pin, computed into the pin capacitance that the model gives, so the
models take out the delay of the constraints' driving cell as the timer
computes it at the model's pin. Whatever the block's wiring adds beyond
that stays in the arcs.

The clock tree lies inside the arcs against ``clk`` and ``apb_clk``. A
setup or hold value at an input is the data delay less the tree delay to
the capturing register, so most setup values are negative. Each output
has two clock-to-output arcs from the rising edge, both through the tree to
the launching register and out: the longest path, and a copy shifted to the
shortest path that carries ``sdf_cond : "shortest_path"``. The condition
only keeps the two arcs apart, since a timer keeps one of two arcs that
match in pins, role and conditions. Neither arc has a ``when``, so both
apply, the longer sets the chip's setup and the shorter its hold. The tree
itself appears as ``min_clock_tree_path`` and ``max_clock_tree_path`` on
each clock pin: 199.1 to 268.4 ps from the rising edge of ``clk`` at SS
and 128.4 to 182.1 ps at FF, nominal, with the block's wire from the pin
but without a driver. The chip clocks its port registers
against these, or against the mean register latency that sign-off gives
(264.8 ps at SS and 168.5 ps at FF, with its port driver counted).

``make check-model`` places each model in a wrapper with the block's
constraints and compares the worst setup and hold slack of every port
group with the flat routed block's, within 2 ps or 2% of the flat slack.
In run full-6 every group passed at both corners. The input groups agree
to 0.00 ps, and the output groups to within +2.00 ps (setup of the
``pf_*`` outputs at FF, against a limit of 7.56 ps) and -0.19 ps.

The inputs are exact only for the constraints' driving cell (``BUFx2``).
Another driver sees the same pin capacitance, but the block's wire
resistance behind the pin changes its delay there by a few picoseconds
that the model does not hold. The reset pins keep the nominal check
values of ``write_timing_model``, since they have no budget in the
constraints.

Resets
======

Both resets are asynchronous at the pin and synchronized inside in two
stages, so a reset pulse must last at least two cycles of its own clock.
At power-up, when the flops start at random values, a domain's outputs are
defined from the third edge of its clock at which its reset pin is low, and
the reset must be held at least that long. ``dmd_ready``, ``fill_ready``
and ``pf_valid`` are low while the core is in reset, and ``apb_pready`` is
low while the APB side is in reset. A reset of one domain alone is
described in the specification's section on resets.

Scan
====

There are 16 chains, stitched by placement, from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 14 are in the ``clk`` domain (475 or 476 flops
each) and chain 15 in the ``apb_clk`` domain (66 flops). Every flop is an
``SDFH``, whose only output is inverted. Chains 2, 7 and 12 have an odd
number of flops and invert the data from ``scan_in`` to ``scan_out``, and
the other chains pass it unchanged. ``build/stitch/chains.txt`` lists each
chain's order and the parity at every flop. In release 1.1 chain 10 has 477
flops and inverts too, and chain 15 has 68. Its list is
``build/llc_only/edit/chains.txt``. ``scan_en`` = 1 shifts and
opens every clock gate, and shift runs at 100 MHz on both clocks.

Release 1.1
===========

Release 1.1 adds CONTROL bit 2 (LLC only) by an ECO on the routed database
of release 1.0. For the chip:

* Outline, pins, abstract and supply straps are unchanged. The abstract is
  equal to release 1.0's, byte for byte.
* No placed cell moved or was removed. 14 cells were added, and 36 nets
  were routed again.
* The timing models move by up to +24.2 ps at SS on the checks of the APB
  inputs, whose budget is 4 ns, by up to 1.4 ps on the other APB and scan
  pins and ``mshr_occupancy``, and by at most 0.3 ps on the other core
  ports. The ``dmd_*`` and ``fill_*`` checks are unchanged.
* Chain 10 is one flop longer and inverts, and chain 15 is two flops
  longer.
* Release 1.1's views are under ``views/llc_only/``, with the same file and
  cell names as release 1.0's under ``views/``.

Release 1.2
===========

Release 1.2 gates ``apb_pready`` with the APB reset and holds the counter
crossing's acknowledge through a core reset, by an ECO on the routed
database of release 1.1. Releases 1.0 and 1.1 let ``apb_pready`` stay high
in the first cycle of an APB reset, and a counter read cut by a core reset
could return a torn count. For the chip:

* Outline, pins, abstract, supply straps, clock tree and scan chains are
  those of release 1.1. The abstract and both constraint files are equal to
  release 1.1's, byte for byte, and the chain list is
  ``build/reset_fix/edit/chains.txt``, a copy of release 1.1's.
* No placed cell moved or was removed. Two cells were added, and nine nets
  were routed again.
* ``apb_pready`` now leaves a NOR2 after the response register, so its
  clock-to-output arc in the timing models grows by 101 ps at SS and 52 ps
  at FF, inside its 4 ns budget. ``pf_valid``, which shares the rerouted
  core reset, moves by up to 2.1 ps, the other APB pins by at most 1.1 ps
  and every other pin by at most 0.4 ps.
* Release 1.2's views are under ``views/reset_fix/``, with the same file
  and cell names as the earlier releases'.

Estimates
=========

The macros have a typical timing and power view only. Every check at a
macro pin (setup and hold at the inputs, clock-to-output at ``rdata_out``),
the timing models' arcs through the macros, the power and the IR drop rest
on those views and are estimates. The ECO stage gives every macro input
5 ps of hold margin beyond the 10 ps uncertainty for that reason.
