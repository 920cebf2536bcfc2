===============================
l2_prefetch integration notes
===============================

The block is placed once beside each private L2, with its west edge facing
the tag pipeline and its east edge facing the L2 miss queue. It is a flat
ASAP7 hard block with its own clock tree and power grid.

Views
=====

``make final views`` builds the hand-off views from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/final/l2_prefetch.gds``
   * - abstract
     - ``build/views/l2_prefetch.lef``
   * - timing models, one corner each
     - ``build/views/l2_prefetch_ss.lib``, ``build/views/l2_prefetch_ff.lib``
   * - netlist
     - ``build/final/l2_prefetch.v``
   * - parasitics
     - ``build/views/l2_prefetch_ss.spef``, ``build/views/l2_prefetch_ff.spef``
   * - constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` with the files
       they source

Each timing model is written in a session with one corner loaded and from
the constraints without a driving cell on the clock port, so that the
model's clock-to-output at FF is the fast one and the driver is not counted
twice at the top. The macros have a typical timing view only, so every
figure that rests on them is an estimate.

Outline, pins and routing
=========================

The die is 184.14 x 92.07 um (2:1), with the core one row inside it at the
north and south edges. Pins are on M4 at the die edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west, 15% to 85% of the height
     - ``dmd_*``, ``fill_*``
   * - east, 20% to 80% of the height
     - ``pf_*``, ``mshr_occupancy``
   * - south, between the south history row and the delta macros
     - ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``
   * - south, under the east logic
     - ``apb_*``, ``scan_*``

Signals use M1 to M7. A third of the M7 tracks is free for the core-to-L2
buses that cross the block: the block keeps out of a 2.528 um band (40
tracks) at the start of every 120 tracks, from x = 0, over the whole height.
M8 and M9 carry only the supply mesh. The M9 straps (1.6 um wide, 5.4 um
pitch) are the block's VDD and VSS pins, and the chip grid must land on
them.

The block's own static IR drop, with the M9 pins held at the ideal supply, is
1.90% (12.0 mV) at SS in run full-2. It is an estimate, and a pessimistic
one, because the macros draw what their typical Liberty states (about 7 mW
for each history macro and 8 mW for each delta macro), well above the
1.5 mW and 2.5 mW that the specification gives them. The chip grid's drop down to these pins
adds to it, so the chip's share is what remains of the 3% limit.

Clocks and resets
=================

``clk`` and ``apb_clk`` are asynchronous. The block's tree reaches every
flop and the ``rclk`` and ``wclk`` pins of all 24 macros from the ``clk``
pin, so the L2 integration needs only the block's insertion delay to
balance its port registers against the block's. In the routed design of run
full-2 the register clock pins arrive at 245.6 to 306.7 ps at SS (late, with
5% OCV) and sign-off's mean latency at the registers is 264.8 ps at SS and
168.5 ps at FF. The arrival at every macro's ``rclk`` and ``wclk`` is listed
in the macro clock arrival record under ``runs/``.

Both resets are asynchronous at the pin and synchronized inside in two
stages, so a reset pulse must last at least two cycles of its own clock.
``dmd_ready`` and ``fill_ready`` are low while the core is in reset, and
``apb_pready`` is low while the APB side is in reset. A reset of one domain
alone is described in the specification's section on resets.

Scan
====

There are 16 chains, stitched by placement: ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 14 are in the ``clk`` domain (about 476 flops each at 20 ways)
and chain 15 in the ``apb_clk`` domain. Every flop is an ``SDFH``, whose
only output is inverted, so a chain inverts the data an odd or even number
of times. ``build/stitch/chains.txt`` lists each chain's order and parity.
``scan_en`` = 1 shifts and opens every clock gate. Shift runs at 100 MHz on
both clocks.
