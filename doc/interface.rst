=======================
l2_prefetch interface
=======================

The block takes the demand accesses and fills of one private L2 at its west
edge, sends prefetch requests to the L2 miss queue at its east edge, and is
controlled through an APB3 slave at its south edge. The function behind the
ports is given in "l2_prefetch: L2 timely-delta prefetch engine". This
document states what is seen at the ports and registers.

A transfer on a valid/ready port takes place at a rising edge of ``clk`` at
which valid and ready are both high, and the transfer is said to be accepted
at that edge. The fields of a transfer are read only at its accepting edge.
Edges are numbered from the accepting edge (edge 0) wherever a case below
counts cycles.

Ports
=====

Budgets are input or output delays in the ``func`` mode against the mean
clock arrival at the port registers. In the ``shift`` mode every port other
than the clocks and resets has a 4 ns delay against its scan clock, and in
``func`` the scan ports have 400 ps against the clock of their chain
(``apb_clk`` for ``scan_in[15]`` and ``scan_out[15]``). Every output leaves a
register, except that ``pf_valid`` is the output register ANDed with the
last stage of the core reset synchronizer, so that the request is withdrawn
in the same cycle as ``dmd_ready``. No path runs from an input port to an
output port.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 10 46

   * - port
     - dir
     - width
     - edge
     - budget
     - meaning
   * - ``dmd_valid``
     - in
     - 1
     - west
     - 400 ps
     - demand valid
   * - ``dmd_ready``
     - out
     - 1
     - west
     - 400 ps
     - the last stage of the core reset synchronizer, high whenever the core
       is out of reset
   * - ``dmd_line_addr``
     - in
     - 46
     - west
     - 400 ps
     - physical line address (64-byte lines)
   * - ``dmd_pc_hash``
     - in
     - 10
     - west
     - 400 ps
     - load-PC hash
   * - ``dmd_hit``
     - in
     - 1
     - west
     - 400 ps
     - tag hit
   * - ``dmd_hit_prefetched``
     - in
     - 1
     - west
     - 400 ps
     - hit on a line that a prefetch brought in, only with ``dmd_hit`` = 1
   * - ``dmd_fill_latency``
     - in
     - 12
     - west
     - 400 ps
     - fill latency in ``clk`` cycles that the tag array stored with the
       line, read with ``dmd_hit_prefetched`` = 1
   * - ``dmd_mshr_id``
     - in
     - 5
     - west
     - 400 ps
     - MSHR of a miss, read with ``dmd_hit`` = 0
   * - ``dmd_mshr_alloc``
     - in
     - 1
     - west
     - 400 ps
     - 1 when the miss allocated ``dmd_mshr_id``, 0 when it merged into an
       outstanding MSHR, read with ``dmd_hit`` = 0
   * - ``fill_valid``
     - in
     - 1
     - west
     - 400 ps
     - fill valid
   * - ``fill_ready``
     - out
     - 1
     - west
     - 400 ps
     - the same synchronizer stage as ``dmd_ready``
   * - ``fill_mshr_id``
     - in
     - 5
     - west
     - 400 ps
     - MSHR being filled
   * - ``mshr_occupancy``
     - in
     - 6
     - east
     - 550 ps
     - MSHRs in use, sampled at every edge
   * - ``pf_valid``
     - out
     - 1
     - east
     - 450 ps
     - prefetch request valid
   * - ``pf_ready``
     - in
     - 1
     - east
     - 450 ps
     - the miss queue takes the request, used without a register
   * - ``pf_line_addr``
     - out
     - 46
     - east
     - 450 ps
     - prefetch line address
   * - ``pf_target``
     - out
     - 1
     - east
     - 450 ps
     - 0 fills the L2, 1 fills the LLC only
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - south
     - 4 ns
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - south
     - 4 ns
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - 4 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - 4 ns
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - south
     - 4 ns
     - transfer complete, error response
   * - ``scan_en``
     - in
     - 1
     - south
     - 400 ps
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - south
     - 400 ps
     - chain inputs, read by nothing in the RTL and stitched in the flow
   * - ``scan_out``
     - out
     - 16
     - south
     - 400 ps
     - chain outputs, 0 in the RTL and stitched in the flow
   * - ``clk``
     - in
     - 1
     - south
     - none
     - core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - none
     - core reset, active low, asynchronous at the pin
   * - ``apb_clk``
     - in
     - 1
     - south
     - none
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - south
     - none
     - APB reset, active low, asynchronous at the pin

Handshakes
==========

``dmd_ready`` and ``fill_ready`` are the last stage of the core reset
synchronizer and depend on nothing else. Out of reset they stay high, so one
demand and one fill are accepted in every cycle. If ``rst_n`` is first
sampled low at edge *e*, both fall at edge *e* + 1, the last edge at which a
demand or fill can be accepted. One accepted there is lost to the reset. They rise in the same way one edge after
``rst_n`` is first sampled high, in the first cycle in which the core runs.

``dmd_hit_prefetched`` = 1 with ``dmd_hit`` = 0 is not allowed at the port.

``pf_valid``, ``pf_line_addr`` and ``pf_target`` come from the output
register. Once ``pf_valid`` is high, the address and target hold until a
rising edge at which ``pf_ready`` is high. ``pf_ready`` may change in any
cycle. It drives the output register's load enable and the queue's read
pointer directly, so a request is taken exactly once. ``pf_valid`` falls
without a transfer only when a core reset takes effect, which withdraws the
request on the port.

The first prefetch of a demand accepted at edge 0 is valid from edge 5 when
the queue is empty and the output register is free or ``pf_ready`` is high.
Requests leave in the order in which they entered the queue, and the
candidates of one demand in slot order.

A request in state L2 that loads into the output register at edge *e* has
``pf_target`` = 1 when the ``mshr_occupancy`` sampled at edge *e* - 1 is
greater than the core's copy of the watermark, and 0 otherwise. A request in
state LLC always has ``pf_target`` = 1.

Registers
=========

The APB registers are word registers in the ``apb_clk`` domain. Only bits
11:2 of ``apb_paddr`` are decoded. The counters are 32 bits wide, are kept in
the ``clk`` domain, wrap, and are cleared by the core reset only.

.. list-table::
   :header-rows: 1
   :widths: 9 20 7 11 53

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CONTROL
     - RW
     - 0x3
     - [0] issue enable, [1] learn enable, [31:2] read as 0
   * - 0x004
     - WATERMARK
     - RW
     - 24
     - [5:0] occupancy watermark, [31:6] read as 0
   * - 0x008
     - STATUS
     - RO
     - see fields
     - [0] core in reset, as synchronized into ``apb_clk`` (up to 3 cycles
       late), [1] 1 from the completion of a CONTROL or WATERMARK write,
       the end of an APB reset or the start of a reload offer, until the APB
       side sees the core's acknowledge of the last offer fall, [31:2] 0
   * - 0x010
     - PF_ISSUED
     - RO
     - 0
     - prefetches taken (``pf_valid`` and ``pf_ready`` high at an edge)
   * - 0x014
     - PF_USED
     - RO
     - 0
     - accepted demands with ``dmd_hit_prefetched`` = 1
   * - 0x018
     - CANDIDATES_DROPPED
     - RO
     - 0
     - candidates dropped by a filter match, a match with the previous
       demand's admitted candidates, or no room in the queue
   * - 0x01C
     - SEARCHES_DROPPED
     - RO
     - 0
     - hit-on-prefetched searches dropped because the wait queue was full

The counters count whatever the enables are, except that candidates arise
only while issuing is enabled and searches are dropped only while learning
is enabled. A hit-on-prefetched demand that arrives while learning is
disabled is neither searched nor counted as dropped.

Responses
---------

An access that does not need the core completes in the first cycle of its
access phase (no wait state). A counter read needs the core, and
``apb_pready`` stays low until the answer arrives.

.. list-table::
   :header-rows: 1
   :widths: 44 20 12 24

   * - access
     - completes
     - ``apb_pslverr``
     - ``apb_prdata``
   * - read or write of CONTROL or WATERMARK, read of STATUS
     - no wait state
     - 0
     - register value
   * - write of STATUS or of a counter
     - no wait state, ignored
     - 0
     -
   * - read or write of an unmapped offset (0x00C, 0x020 to 0xFFC)
     - no wait state, write ignored
     - 1
     - 0
   * - read of a counter, core running
     - within 8 ``apb_clk`` cycles of the start of the access phase
     - 0
     - count
   * - read of a counter whose access phase begins while STATUS bit 0 is 1
     - no wait state
     - 1
     - 0
   * - read of a counter cut by a core reset
     - within 12 ``apb_clk`` cycles of the start of the access phase
     - 1, or 0 when the answer arrived first
     - 0, or the count captured before the reset

A counter read returns the count at one instant between the start of its
access phase and its completion. The count includes every event of traffic
accepted at least 6 ``clk`` cycles before the access phase begins, and no
event of traffic accepted after the read completes.

Controls
--------

A write of CONTROL or WATERMARK makes the APB side offer all control values to
the core. The core's copy takes them within 2 ``apb_clk`` cycles plus 4
``clk`` cycles of the completion of the write. Traffic accepted before the
write's access phase follows the old values, traffic accepted after the
bound follows the new ones, and traffic in between may follow either. A
hit-on-prefetched search waiting in the queue follows the learn enable in
force when it would start. The watermark applies to the loads of the output
register in the same way.

Bounds
------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - bound
   * - control write to the core's copy, no handshake in flight
     - 2 ``apb_clk`` + 4 ``clk`` cycles after the write completes
   * - control write made while a handshake is in flight
     - 10 ``apb_clk`` + 16 ``clk`` cycles after the write completes
   * - counter read, core running
     - 8 ``apb_clk`` cycles from the start of the access phase
   * - counter read cut by a core reset
     - 12 ``apb_clk`` cycles from the start of the access phase
   * - first load of the core's copies after a core reset
     - 6 ``apb_clk`` + 8 ``clk`` cycles after ``dmd_ready`` rises, or after
       the APB reset ends if that is later
   * - core's copies at their defaults after an APB reset
     - 6 ``apb_clk`` + 8 ``clk`` cycles after the APB reset ends
   * - STATUS bit 0 following the core reset
     - 3 ``apb_clk`` cycles

Resets
======

A reset takes effect one edge of its own clock after its pin is first sampled
low, ends one edge after the pin is first sampled high, and must be held low
for at least two cycles of its own clock.

While the core is in reset, ``dmd_ready``, ``fill_ready`` and ``pf_valid``
are low. The core's learned state, queues, filter, time and counters are
cleared. The APB registers keep their values, and a control write made during
the core reset completes normally and reaches the core with the reload. From
the first cycle after the reset the core accepts demands and fills, and the
tracker records misses, but the core neither learns nor issues until the
first load of its copies, which carries the current APB registers. A core
reset shorter than an ``apb_clk`` cycle may not show in STATUS bit 0, but it
is still followed by a reload. A counter read whose access phase begins
within 3 ``apb_clk`` cycles after the core reset ends may still complete
with the error response, because STATUS bit 0 lags the core.

While the APB domain is in reset, ``apb_pready`` is low and no APB transfer
completes. CONTROL and WATERMARK return to 0x3 and 24. The core keeps
running on the copies it holds, and its counters are unchanged. After the
APB reset the APB side offers the default values, and the core takes them
within the bound above.

Collisions and ordering
=======================

Where requests meet on one address or resource, the outcome is as follows.
Requests on different resources are independent, and their order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - history write and search of one set at the same edge
     - The way written is excluded from the search, with neither its old
       nor its new contents. A demand accepted at edge *d* is seen by a fill
       accepted at edge *f* when *d* < *f*, excluded when *d* = *f*, and
       not seen when *d* > *f*. A hit-on-prefetched search that starts from
       the demand register never sees the way its own demand writes.
   * - learner write and issue read of one delta row at the same edge
     - The read returns the write data and the new valid bit. The training
       of a fill accepted at edge *f* is used by every demand accepted at
       edge *f* + 5 or later, and by none accepted before edge *f* + 5.
   * - searches of one PC, or of PCs sharing a delta entry, back to back or
       at any distance
     - Each search is applied to the entry as all earlier searches left it,
       in start order (sequential semantics). A fill's search starts before
       that of a hit-on-prefetched demand accepted at the same edge.
   * - a fill and a miss on one MSHR id at the same edge
     - The fill reads the old entry and starts its search from it if it was
       valid. The new miss's entry remains valid, with the new PC hash, line
       and time.
   * - a merged miss (``dmd_mshr_alloc`` = 0)
     - The tracker entry is not touched, so the fill measures the latency
       from the first miss. The miss still writes the history and issues.
   * - a miss with ``dmd_mshr_alloc`` = 1 on a valid entry
     - The entry is overwritten.
   * - two fills of one MSHR id
     - The first frees the entry. The second finds it invalid and starts no
       search, unless a miss with ``dmd_mshr_alloc`` = 1 on that id was
       accepted before the second fill.
   * - candidates of consecutive demands on one line
     - For demands accepted on consecutive edges, a candidate of the second
       that equals a candidate that the first enters into the queue is
       dropped and counted. One that the first dropped for lack of room may
       enter with the second. Demands further apart meet in the filter with
       the same outcome. The candidates of one demand are always distinct.
   * - admission to a full queue
     - Room is counted at the start of the cycle, so a request that leaves
       in the same cycle makes no room, and the candidates beyond the room
       are dropped and counted.
   * - a hit-on-prefetched demand with the wait queue full
     - Its search is dropped and counted in SEARCHES_DROPPED. The demand
       still writes the history, issues, and counts in PF_USED. Room is
       counted at the start of the cycle.
   * - watermark change or occupancy change with a request on the port
     - The request keeps its target until it is taken. The next load uses
       the values of the cycle before it.
   * - APB access while the core is in reset
     - Counter reads complete with an error and zero data. Every other
       access completes normally, and control writes reach the core with the
       reload.
   * - traffic while the APB domain is in reset
     - Demands, fills and prefetches go on under the copies the core holds,
       until the defaults arrive after the APB reset.
   * - control write during a control handshake
     - The write completes with no wait state and is offered when the
       handshake ends. The core may first load the values of the earlier
       offer. Every set of values that the core loads equals the APB
       registers at some instant, and the last set equals the registers
       within the bound.
   * - counter read cut by a core reset
     - The read completes either normally, with the count captured before
       the reset, or with ``apb_pslverr`` = 1 and zero data. Which one
       depends on whether the answer or the reset reaches the APB side
       first. No other value is returned, because the held register does
       not change while the APB side captures it.
   * - core reset or APB reset during a control handshake
     - The interrupted offer may or may not load. Within the reset bounds
       above the core's copies equal the APB registers (after a core reset)
       or the defaults (after an APB reset).
