===============================================
l2_prefetch: L2 timely-delta prefetch engine
===============================================

Function
========

The engine sits beside the private L2 of one core and watches the demand
accesses of the L2 tag pipeline. For every load PC it learns the line deltas
that would have brought a line in early enough to hide the measured fill
latency, and it issues prefetches for those deltas through the L2 miss queue,
either into the L2 or into the LLC only. The chip has 128 cores, and every L2
has its own copy of the block.

The scheme is the timely local-delta prefetcher of "Berti: an Accurate
Local-Delta Data Prefetcher" (Figures 4 to 6), moved from the L1D to the L2
and trained on physical line addresses. A line is 64 bytes and a page is
4 KB, so line address bits 5:0 select one of the 64 lines of a page. Every
delta stays inside the page of the access that produced it, and no prefetch
crosses a page.

The block is one flat ASAP7 design clocked at 1.0 GHz. It contains about
39,000 standard cells, the history store macros and four delta table macros.
It accepts one demand and one fill in every cycle and starts one history
search in every cycle. The ports, registers and the outcome of every
collision seen at the ports are specified in the companion document
"l2_prefetch interface".

Time
----

A 16-bit counter (``time_now``) is cleared by the core reset and counts every
``clk`` cycle. The time of a demand or fill accepted at clock edge *e* is the
value that ``time_now`` held in the cycle ending at *e*. The time ("now") of a
search is taken in the same way at the edge that starts it. All time
differences are taken modulo 2^16.

Learning
========

The demands and fills train the engine as follows. Plain hits neither train
nor issue.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 22 16

   * - event
     - miss tracker
     - history store
     - search
     - issue
   * - demand miss, ``dmd_mshr_alloc`` = 1
     - writes entry ``dmd_mshr_id``
     - writes
     - none (the fill searches)
     - yes
   * - demand miss, ``dmd_mshr_alloc`` = 0
     - unchanged
     - writes
     - none
     - yes
   * - demand hit on a prefetched line
     - unchanged
     - writes
     - hit-on-prefetched search
     - yes
   * - demand plain hit
     - unchanged
     - unchanged
     - none
     - no
   * - fill
     - reads and frees entry ``fill_mshr_id``
     - unchanged
     - fill search, if the entry was valid
     - no

A miss that merged into an outstanding MSHR (``dmd_mshr_alloc`` = 0) leaves
the tracker entry alone, so the latency that the fill measures runs from the
first miss on the line.

History writes
--------------

The history store has ``HISTORY_WAYS`` ways of 32 sets. The set is
``pc_hash[4:0]``. Each entry holds the tag ``pc_hash[9:5]``, line address
bits 24:0 and the time of the demand. Every training demand writes its set at
the way that the set's FIFO pointer names, and the pointer advances. A count
per set, saturating at ``HISTORY_WAYS``, marks the ways that hold data (way
*w* holds data when *w* is below the count), so the macro contents after
power-up never matter. Nothing is written while learning is disabled.

Searches
--------

A search carries a PC hash, line address bits 24:0, a reference time and a
latency *L*.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - search
     - PC hash and line
     - reference time
     - *L*
   * - fill
     - from the tracker entry
     - time of the miss
     - fill time minus miss time, saturated at 4095
   * - hit on a prefetched line
     - from the demand
     - time of the demand
     - ``dmd_fill_latency``

A way is timely for the search when every one of these holds:

* the way holds data,
* the way is not written at the edge at which the search reads the set,
* its tag equals the search's ``pc_hash[9:5]``,
* its page bits (line bits 24:6) equal the search's,
* ``age_way >= age_ref + L``, where ``age_way = (now - time_way) mod 2^16``
  and ``age_ref = (now - reference time) mod 2^16``, and the sum is formed
  in 17 bits so that it never wraps.

A prefetch sent when the way was written would have arrived *L* cycles later,
and it covers the reference access when ``time_way + L`` is not later than
the reference time. Taking both ages from the current time is the same test
and lets the 16-bit times wrap. A way written after the reference time has the
smaller age and never counts. Entries older than 65,535 cycles alias, which
is accepted because a busy set turns over much sooner. Only 19 page bits are
compared, so a way from a page that differs above line bit 24 can still
count. It can add a wrong delta to the training, but never a prefetch outside
the demand's page.

The delta of a timely way is the search's line bits 5:0 minus the way's, a
signed 7-bit value from -63 to +63. A zero delta is never learned. The set
*T* of a search is the distinct non-zero deltas of its timely ways, ordered
youngest first (most recently written way first). For the access sequence of
Figure 4(c) of the paper (lines 2, 5, 7, 10, 12 and 15 of one PC), a search
for line 15 in which only the accesses to lines 2 and 5 happened at least
*L* cycles before the reference time gives T = {+10, +13}.

Delta entries
-------------

The delta table has 128 entries indexed by ``pc_hash[6:0]``. An entry is
113 bits wide and stored in 128, with the unused bits at zero.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - bits
     - field
     - meaning
   * - 13i+6 : 13i (i = 0 to 7)
     - delta of slot i
     - signed, 0 marks an empty slot
   * - 13i+10 : 13i+7
     - coverage of slot i
     - searches of this round that found the delta, saturating at 15
   * - 13i+12 : 13i+11
     - state of slot i
     - 0 none, 1 LLC, 2 L2 (3 is never written)
   * - 107:104
     - search count
     - searches of the owner in this round
   * - 109:108
     - ownership counter
     - 0 to 3
   * - 112:110
     - tag
     - ``pc_hash[9:7]`` of the owner
   * - 127:113
     - zero
     -

A valid bit per entry is held in flops and cleared by the core reset.

Entry update
------------

Every search reads the entry of its PC, applies the rules below and writes
the entry back, changed or not. The searches take effect in their start
order, each on the entry as all earlier searches left it (sequential
semantics).

1. Entry invalid: the entry is started.
2. Tag differs, ownership counter above 0: the counter is decremented and
   nothing else changes.
3. Tag differs, ownership counter at 0: the entry is started.
4. Tag equal (the owner): the counter is incremented, saturating at 3, the
   search count is incremented, and the entry is updated.

To start an entry, its tag is set to the search's, the ownership counter to
1, the search count to 1 (the starting search counts) and every slot is
cleared, and then the insertion below runs. No coverage is raised in an
entry that was just started.

To update an entry, every non-empty slot whose delta is in *T* has its
coverage incremented, saturating at 15, and then the insertion runs.

Insertion takes the first two deltas of *T*, youngest first, that no slot
holds. Each is written with coverage 1 and state none into a victim slot:

* an empty slot, the lowest index first, else
* a slot in state none with the lowest coverage, taken before this search's
  increments, the lowest index on a tie.

A slot whose delta was found in this search is never a victim, and the
second new delta never takes the slot of the first. A delta that finds no
victim is not inserted. An entry never holds one delta in two slots.

On the sixteenth search of a round (the owner's search that finds the count
at 15), after the update and the insertion, every non-empty slot takes its
state from its coverage, and then every coverage and the search count return
to 0. Empty slots stay in state none.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - coverage
     - share of 16
     - state
   * - 11 to 15
     - above 65%
     - L2
   * - 6 to 10
     - 35% to 65%
     - LLC
   * - 0 to 5
     - below 35%
     - none

The thresholds of Figure 21 of the paper are turned into counts of 16
searches. 65% of 16 is 10.4 and 35% is 5.6, so above 65% means 11 or more
(68.75%) and 35% to 65% means 6 to 10 (37.5% to 62.5%). Neither threshold
falls on a whole count, so no tie rule is needed. Coverage includes the
search that inserted the delta and can reach 16 in a round. It saturates at
15, which still gives L2.

The ownership counter keeps two PCs that share an index from erasing each
other's training on every search. A foreign search only lowers the counter,
and only a foreign search that finds it at zero takes the entry. With two
such PCs interleaved, the owner keeps the entry and the other PC issues the
owner's deltas, because the tag is not checked at issue.

Issuing
=======

Every accepted demand that misses or hits a prefetched line reads its PC's
entry and valid bit, while issuing is enabled. An invalid entry gives no
candidates. Each slot in state L2 or LLC gives one candidate, in slot order,
with ``offset = line[5:0] + delta`` taken as a signed sum. A candidate is kept
when the offset lies from 0 to 63, and its address is ``{line[45:6],
offset[5:0]}``. It carries its slot's state.

A candidate is dropped when it equals one of the 32 addresses in the
recent-request filter, or one of the candidates that the demand accepted
one cycle earlier enters into the queue in the same cycle. The survivors
enter the prefetch queue in slot order, as many as there are free entries at
the start of the cycle. A request that leaves the queue in the same cycle
makes no room. Every candidate that enters the queue is written into the
filter in the same cycle, replacing the oldest entry. A candidate is
compared with the filter as it stands before the previous demand's admissions
are written, so an entry that they replace still drops it. Every dropped
candidate (filter match, match with the previous demand, or no room) is
counted. Disabling issue stops new candidates, and the requests already
queued still leave.

The output register takes the head of the queue whenever it is empty or
``pf_ready`` is high. The target is chosen at that load. A request in state
LLC always targets the LLC. A request in state L2 targets the LLC when the
registered ``mshr_occupancy`` is above the watermark, and the L2 otherwise.
The occupancy register samples the port at every ``clk`` edge, so the load at
edge *e* compares the value sampled at edge *e* - 1 with the core's copy of
the watermark. A request on the port keeps its address and target until it
is taken. Choosing the target at the load keeps every L2 prefetch that leaves
while occupancy is high away from the L2, even after the queue has waited
behind a low ``pf_ready``. This follows the practice that the survey of
multi-prefetcher management in current processors describes for Intel's L2
streamer (its section on industrial strategies), which prefetches only into
the LLC when many requests are outstanding.

The filter holds the last 32 addresses that entered the queue, and the queue
holds 32 requests, so no line is requested twice while it is in the filter.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - unit
     - function
     - storage
   * - miss tracker
     - indexed by MSHR id, records the PC hash, line bits 24:0 and time of
       each allocating miss, and yields the latency at the fill
     - 32 x 52 flops
   * - history store
     - ``HISTORY_WAYS`` ways, one ``sram_32x46`` each with its own compare
       logic, FIFO pointer and data count per set
     - ``HISTORY_WAYS`` macros (20), pointer and count per set in flops
   * - search scheduler
     - starts one search a cycle, holds up to four hit-on-prefetched
       searches that wait for a cycle without a fill search
     - 4-entry queue
   * - learner
     - removes duplicate deltas, orders them youngest first, matches them
       against the entry and merges one search a cycle with forwarding
     - three results in flight
   * - delta table
     - copy A read by the learner and copy B by the issue stage, both
       written together, with 128 valid bits
     - 4 ``sram_128x64``
   * - issue stage
     - forms up to eight candidates from copy B
     -
   * - recent-request filter
     - the last 32 admitted line addresses in full, FIFO replacement
     - 32 x 46 flops
   * - prefetch queue and output register
     - 32 requests of address and state, up to eight writes and one read a
       cycle, then the registered port
     - 32 x 47 flops
   * - APB registers and crossings
     - controls, watermark, status and counter reads, crossings to and from
       ``clk``
     -

Memories, clock gates and synchronizers are reached only through the
wrappers ``sram_32x46``, ``sram_128x64``, ``clock_gate`` and
``synchronizer``, which hold the kit's cell names.

Search scheduler
----------------

One search starts in each cycle. A fill that starts a search takes priority,
then the head of the
hit-on-prefetched wait queue, then a hit-on-prefetched demand accepted at the
last edge. A hit-on-prefetched demand that neither starts nor finds room in
the 4-entry queue is dropped and counted. Room is counted before the start of
the cycle, so a search leaving the queue in the same cycle makes no room.

While learning is disabled (``learn_enable`` = 0, or the core's copies not yet
loaded after a core reset), the history is not written, fills start no search
and no hit-on-prefetched demand is queued. Such a demand is neither searched
nor counted as dropped. Fills still free their tracker entries, and the
tracker still records misses. Searches already started complete, and the
queued ones wait until learning is enabled again.

Pipeline
========

Edges are numbered from the edge that accepts a demand or fill (edge 0). The
two paths run side by side.

.. list-table:: Issue path, demand accepted at edge 0
   :header-rows: 1
   :widths: 10 90

   * - edge
     - action
   * - 0
     - demand registered at the west edge with its time
   * - 1
     - copy B and the valid bits sample the index ``pc_hash[6:0]``
   * - 2
     - candidates registered
   * - 3
     - filter match vectors registered, against the filter and the
       candidates that the previous demand is admitting
   * - 4
     - survivors compacted and written into the queue and the filter
   * - 5
     - output register loaded, ``pf_valid`` high

Without contention (queue empty, output register free or ``pf_ready``
high), the first prefetch of a demand is valid 5 cycles after its accepting
edge, within the bound of 6.

.. list-table:: Search path, fill accepted at edge 0, search started at s = 1
   :header-rows: 1
   :widths: 10 90

   * - edge
     - action
   * - 0
     - fill registered at the west edge with its time
   * - s = 1
     - tracker read and freed, latency and arbitration, search and history
       read address registered
   * - s+1 = 2
     - every history way samples the set
   * - s+2 = 3
     - per-way compares (tag, data, page, timeliness) and deltas complete in
       the macros' read cycle and are registered, copy A samples the index
   * - s+3 = 4
     - duplicate removal, youngest-first order, match bits against copy A's
       slots and against the deltas that the three older searches may
       insert, registered
   * - s+4 = 5
     - merge registered (the one-cycle loop), write address and data
       registered
   * - s+5 = 6
     - the four delta macros write, the valid bit is set

A hit-on-prefetched search starts at s = 1 at the earliest, from the demand
register, and later when it waits in the queue. The demand writes its history
way at edge 2 (the pointer is read in cycle 0 to 1 and the write registered
at edge 1). The set's pointer and data count change at edge 2 as well. A
miss writes its tracker entry at edge 1.

Forwarding
----------

The merge is a loop, because the search that follows in the next cycle may
update the same entry and must merge into this search's result. Everything
that does not depend on the previous result is done at or before edge s+3,
so the loop holds only the selection and the update.

Copy A is sampled at s+2 and sees writes at edges before s+2 only. The three
searches started at s-1, s-2 and s-3 write at s+4, s+3 and s+2, so their
results are missing from the copy (the write at s+2 collides with the read
and is undefined in the macro). The learner therefore keeps the last three
results with their indices and merges into the youngest one with the same
index, or into copy A's data when none matches. The search started at s-4
writes at s+1 and is already in the copy.

Visibility
----------

These rules follow from the pipeline, and the reference model implements
them.

* A learner write at edge *w* is seen by an issue read that samples at edge
  *r* when *w* <= *r*. At *w* = *r* the delta table passes the write data and
  valid bit to the read. A fill accepted at edge *f* is therefore seen by a
  demand accepted at edge *f* + 5 or later.
* A history write at edge *w* is seen by a search that reads the set at edge
  *r* when *w* < *r*. At *w* = *r* the way written is excluded from the
  search, with neither its old nor its new contents, because the two-port
  macro returns undefined data for that collision. A demand accepted at edge
  *d* is seen by a fill accepted at edge *f* when *d* < *f*, and excluded
  from it when *d* = *f*.
* A miss accepted at edge *d* is seen by a fill accepted at edge *f* when
  *d* < *f*. At *d* = *f* on one MSHR id the fill reads the old entry, and
  the new miss's entry remains.
* Searches follow sequential semantics in start order, whatever their
  distance.

Control and clock crossings
===========================

The APB registers in the ``apb_clk`` domain hold the controls (issue enable,
learn enable) and the 6-bit occupancy watermark, and read back the 32-bit
counts of prefetches issued, prefetches used, dropped candidates and dropped
searches, which are kept in the ``clk`` domain. The register map, responses
and bounds are given in "l2_prefetch interface".

The controls cross to ``clk`` by a four-phase handshake into a held copy.
The APB side holds the offered values stable while its request is high. The
core synchronizes the request, loads its copy on the rising request and
raises its acknowledge, and both return to zero in turn. A write of a control
starts an offer of all control values, or is offered when the handshake in
flight ends. After its own reset the core holds a reload request until the
APB side answers with an offer of its current registers. Until that first
load the core accepts demands and fills but neither learns nor issues. The
end of an APB reset makes the APB side offer its default values.

A counter read is a four-phase request with the counter select held. The core
copies the counter into a held register, which has no reset, and raises its
acknowledge, and the APB side completes the transfer from the held register.
After a core reset the core ignores a counter request until it has seen the
request low, so the held register never changes while the APB side captures
it. A request that the core has not yet seen low is answered with an error
flag beside the held register, which the APB side turns into an error
response with zero data.

Resets
======

Each reset pin is active low and asynchronous at the pin. It passes through a
two-flop synchronizer in its own domain, whose last stage is the domain's
synchronous reset. When the pin is first sampled low at edge *e*, the reset
takes effect at edge *e* + 1, and it ends in the same way one edge after the
pin is first sampled high. A reset must be held low for at least two cycles
of its own clock. No flop has an asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - in its own domain
     - in the other domain
   * - ``rst_n``
     - ``dmd_ready``, ``fill_ready`` and ``pf_valid`` are low, so no demand,
       fill or prefetch handshake completes. Tracker, history and delta valid
       state, filter, queue, wait queue, output register, ``time_now`` and
       counters are cleared. After the reset the core accepts traffic at
       once, and learns and issues from the first load of its copies, which
       arrives within 6 ``apb_clk`` cycles plus 8 ``clk`` cycles of the
       first cycle with ``dmd_ready`` high, or of the end of an APB reset
       if that is later.
     - The APB registers keep their values. STATUS bit 0 follows the reset
       with a lag of up to 3 ``apb_clk`` cycles. Counter reads complete with
       an error while the core is in reset, and a read that the reset cuts
       completes with an error. Control writes complete normally and reach
       the core with the reload.
   * - ``apb_rst_n``
     - ``apb_pready`` is low, so no APB transfer completes. CONTROL and
       WATERMARK return to their defaults, and a cut transfer is abandoned.
     - The core keeps running on its copies and keeps its counters. Its
       copies return to the defaults within 6 ``apb_clk`` cycles plus
       8 ``clk`` cycles of the end of the APB reset.

Storage whose contents never matter after power-up (macros, tracker payload,
filter and queue payload, the held counter register) has no reset. Every
control bit (valid bits, pointers, counts, state machines) is reset.

Clocks, scan and modes
======================

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - clock
     - ``func``
     - ``shift``
     - use
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - core logic, macros, scan chains 0 to 14
   * - ``apb_clk``
     - 100 MHz
     - 100 MHz
     - APB registers, scan chain 15

The core clock is one eighth of the DDR5-8000 transfer rate, the ratio that
the uncore uses. The two clocks are asynchronous. Setup uncertainty is 30 ps
and hold uncertainty 10 ps in both modes. Cells and nets carry 5% OCV, and
the macros 10%, because their timing view is typical only. Every target holds
at SS (0.63 V, 100 C), and hold also holds at FF. In ``shift`` (``scan_en``
= 1) every port other than the clocks and resets has a 4 ns input or output
delay against its scan clock. In ``func`` the scan ports get 400 ps against
the clock of their chain (``apb_clk`` for ``scan_in[15]`` and
``scan_out[15]``), the budget of the west ports, so that no endpoint is unconstrained.
A 4 ns delay on a 1 ns clock would leave every stitched scan path 3 ns short
in ``func``, although no such path is used there.
The resets reach only their synchronizers, whose first stages are bounded
with a written reason.

Every flop is an ASAP7 ``SDFH`` scan flop with a synchronous reset, because
no ASAP7 scan flop has an asynchronous one. ``SDFH`` has only the inverted
output QN, so in shift each flop captures the inverse of its predecessor's
value, and a chain of *n* flops delivers its input inverted when *n* is odd.
There are 16 chains. Chains 0 to 14 lie in the ``clk`` domain, balanced at
about 460 flops each for the 6,950 flops of the estimate, and 600 at most.
Chain 15 holds the ``apb_clk`` domain. They are stitched by placement, none
crosses a domain, and none ends on a synchronizer's first stage.

Clock gates are ASAP7 ``ICGx1`` cells behind ``clock_gate``, with the test
enable on ``scan_en``, so every gated register shifts. Each gate serves a
group of flops that load together and rarely (tracker entries, filter
entries, queue entries, history set pointers, the held counter register).
The macros' ``rclk`` and ``wclk`` are never gated. They are sinks of the
register tree rather than of a separate macro tree, so that flop-to-flop and
flop-to-macro skew stay within 80 ps and insertion within 350 ps. A table of
the clock arrival at every macro is produced from the routed design.

Departures from the reference design
====================================

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - item
     - Berti (Figures 5 and 6)
     - here
     - reason
   * - level
     - L1D, virtual addresses
     - L2, physical line addresses
     - the L2 sees no virtual address
   * - delta range
     - 13 bits, may cross pages
     - 7 bits, confined to the 4 KB page
     - a physical page ends the known mapping, and 64 lines need only -63
       to +63
   * - prefetch levels
     - L1D and L2
     - L2, or LLC only
     - the trained cache and the level below it, as in the paper
   * - occupancy rule
     - MSHR occupancy moves L1D prefetches to L2
     - ``mshr_occupancy`` above a programmed watermark moves L2 prefetches
       to the LLC, at the output register
     - the target is chosen when the request leaves, so a long wait cannot
       make it stale
   * - history
     - 8 sets x 16 ways, 7-bit tag, 24 address bits
     - 32 sets x ``HISTORY_WAYS``, 5-bit tag, 25 line bits, one macro per way
     - one search a cycle, with all ways read at once
   * - delta table
     - 16 entries, fully associative, FIFO replacement, 16 deltas
     - 128 entries, direct mapped with a 3-bit tag and an ownership counter,
       8 deltas
     - one macro row per PC index, and Figure 22 shows that fewer deltas cost
       little while a smaller table costs much
   * - training
     - L1D fills and hits on prefetched lines
     - L2 fills and hits on prefetched lines, with the fill latency that the
       L2 tag array stores
     - the engine serves the L2
   * - thresholds
     - above 65% and 35% to 65% (Figure 21)
     - the same, as counts of 16
     -

Size and HISTORY_WAYS
=====================

The number of history ways sets the size of the block. ``HISTORY_WAYS`` is 16
in the plan, and 12 to 20 are accepted (16 to 24 macros). The first synthesis
sets it to the value whose cell count lies nearest 50,000, and the outline is
then fixed at RTL freeze. At 16 ways that synthesis gave 35,397 standard
cells and 7,064 flops, and each way adds about 850 cells, so even 20 ways stay
below 50,000. ``HISTORY_WAYS`` is therefore 20 (24 macros). The estimate of
about 50,000 cells assumed a filter that compares all 46 bits of every
candidate with every entry. Because the eight candidates of a demand share
its page, the filter compares the 40 page bits once per entry and only the
six offset bits per candidate, which halves it. At any value every way
has its own macro and compare logic and is read in the same cycle, so the
store completes one fill search in every cycle. Only eight bits a way (valid
and delta) reach the merge, so its input is 8 x ``HISTORY_WAYS`` bits (128 at
16 ways).

Sizes and margins
=================

Figures in this section are estimates made before synthesis. Those that rest
on the macros' typical-only timing view are marked as such.

Area and outline
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - count
     - unit area
     - area
   * - scan flops (``SDFHx1``)
     - 6,950
     - 0.36 um2
     - 2,500 um2
   * - other cells
     - 42,550
     - 0.08 um2
     - 3,400 um2
   * - ``fakeregfile_32x46`` (6.08 x 16.8 um)
     - 16
     - 102.1 um2
     - 1,634 um2
   * - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 4
     - 280.9 um2
     - 1,124 um2
   * - total
     -
     -
     - 8,660 um2

At 52% starting utilization the core is 16,650 um2. A 2:1 rectangle of that
area is 182.5 x 91.3 um, taken as 182 x 91 um. The outline was set again
from the synthesized area at RTL freeze, as the next section gives.

RTL freeze and the fixed outline
--------------------------------

The RTL is frozen at commit ``b1ff01e``, the last commit that changes
``rtl/`` (20 history ways). From then on an RTL change needs a reason from a
report, a review or a failing test, and is made as an ECO on the frozen
design.

The outline was fixed at the freeze from the 20-way netlist (run synth-20):
5,586 um2 of standard cells and 3,167 um2 of macros at 52% give a 2:1 die
whose height is rounded to whole rows. The core is one row short of the die
at the top and the bottom and reaches the die edge at the sides.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - size
     - area
   * - die
     - 184.14 x 92.07 um
     - 16,954 um2
   * - core
     - 184.14 x 91.53 um
     - 16,854 um2
   * - starting utilization
     -
     - 51.9%

Cell levels per stage
---------------------

At SS an LVT gate with a fanout of three takes about 41 ps, and clock-to-Q
plus setup about 80 ps (estimates). A stage of *n* levels then needs
30 ps + 80 ps + 1.05 x 41 ps x *n*. A stage that starts at a macro read
replaces the clock-to-Q with the read time of 240 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - stage
     - levels
     - time
     - margin in 1,000 ps
   * - merge loop (edge s+4)
     - 16
     - 800 ps
     - 200 ps for wire and skew
   * - filter in one stage
     - 21
     - 1,015 ps
     - none, fails before wire
   * - filter lookup (edge 3)
     - 9
     - 500 ps
     - 500 ps
   * - filter admission (edge 4)
     - 12
     - 630 ps
     - 370 ps
   * - way compares after the macro read (edge s+2)
     - 13
     - 870 ps
     - 130 ps (estimate on the typical-only view)

The merge loop closes only near 16 levels, so duplicate removal, the delta
subtraction and the matches against copy A and the older searches are done
at s+3 and the loop only selects and updates. The filter is split into a
lookup (compare of eight candidates with 40 addresses and the OR of the
matches) and an admission (room test, compaction, queue and filter write).
SLVT is allowed on these stages within the cap of 25% of cells. The macro
read takes about 218 ps in the typical view and 240 ps with the 10% derate
(estimate on the typical-only view).

Port budgets
------------

Budgets are input or output delays against the mean clock arrival at the port
registers, so insertion delay cancels. What remains of the 1,000 ps period
after the budget, the 30 ps uncertainty and about 40 ps of setup or
clock-to-Q is left for the port buffer and wire.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - budget
     - remaining
   * - ``dmd_*``, ``fill_*`` inputs
     - 400 ps
     - 530 ps to a register at the west edge
   * - ``dmd_ready``, ``fill_ready``
     - 400 ps
     - 530 ps from the reset synchronizer's last stage
   * - ``pf_valid``, ``pf_line_addr``, ``pf_target``
     - 450 ps
     - 480 ps from the output register
   * - ``pf_ready``
     - 450 ps
     - 480 ps to the output register's 48 load enables and the queue's
       read pointer, through a buffer tree
   * - ``mshr_occupancy``
     - 550 ps
     - 380 ps to a register at the east edge
   * - APB ports (``apb_clk``, 10 ns)
     - 4 ns
     - about 5.9 ns

Clock tree and cell mix
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - target
     - value
   * - setup uncertainty, hold uncertainty
     - 30 ps, 10 ps
   * - OCV on cells and nets, on the macros
     - 5%, 10%
   * - flop-to-flop and flop-to-macro-clock-pin skew
     - at most 80 ps
   * - insertion delay
     - at most 350 ps
   * - SLVT cells
     - at most 25% of cells
   * - hold buffers
     - at most 10% of cell area

Hold buffers
------------

The macros need 50 ps of hold on their inputs, 55 ps with the derate. The 16
history macros have 58 timed inputs each (read and write address and enable,
write data) and the four delta macros 80 each, 1,248 pins in all. With the
10 ps hold uncertainty and about 30 ps of clock-to-Q at FF, each pin needs
about 35 ps more, or three ``BUFx2`` of about 12 ps each at FF (0.073 um2
each). That is 270 um2, about 4.6% of the 5,900 um2 of cells (estimate on
the typical-only view). If the macro
clocks arrive 20 ps after their launching flops, each pin needs about two
buffers more, and the share rises to about 7.7% before the port and scan
hold buffers. The macro clocks therefore stay on the register tree.

Floorplan
=========

Data flows from west to east, and the regions are sized from what they hold.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - x from the west core edge
     - contents
     - cell area
   * - 0 to 20 um
     - port registers of the demand and fill ports
     - about 300 um2
   * - 20 to 104 um
     - history rows at the north and south edges, between them the miss
       tracker, scheduler, way compares and, at the east end, the learner
     - about 2,300 um2 in 4,800 um2
   * - 104 to 125 um
     - delta macros, two flush with each edge, their control between them
     -
   * - 125 to 182 um
     - issue stage, filter, queue and output register, the APB registers
       near their pins
     - about 3,000 um2 in 5,000 um2

Both macros have every pin on M4 along one long edge, with the read data at
the low end and the clocks at the high end. They stand with that edge
upright.

The history ways form two rows, flush with the north and south core edges,
of facing pairs whose pin edges share a channel of 8 um. About 214 nets leave
each channel by its mouth towards the band between the rows. The channel
offers about 350 usable vertical tracks on M3, M5 and M7, against about 176
in a 4 um channel. The north row is placed R0 and MY and the south row MX and
R180, so the read data pins sit at each channel's mouth. A pair is 20.2 um
wide, and four pairs take 81 um of the 84 um region. With an odd
``HISTORY_WAYS`` the north row takes the extra way, unpaired at its east end.
With more than 16 ways the rows grow west into the spare width of the port
region. The way compares sit at the channel mouths.

Each core edge holds one half of copy A, facing west towards the learner,
and one half of copy B, facing east towards the issue stage. Channels get
soft blockages, and macros touch the core edge so that no short row is left
without taps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - pins
   * - west
     - ``dmd_*``, ``fill_*`` (85 pins)
   * - east
     - ``pf_*``, ``mshr_occupancy`` (55 pins)
   * - south
     - APB and scan ports, and ``clk``, ``rst_n``, ``apb_clk`` and
       ``apb_rst_n`` between the history row and the delta macros

Signals use M1 to M7. M7 runs vertically, and a third of its tracks are
reserved for the core-to-L2 data buses that cross the block. The reservation
is a routing blockage over the whole height in narrow bands of 40 tracks
(2.56 um) in every 120 (7.68 um), so that no wide band cuts the power straps
or the access to one region's macros. M8 and M9 carry power only.

Power grid and IR drop
======================

The grid has M1 and M2 rails, an M5 and M6 mesh, and an M8 and M9 mesh whose
M9 straps are the block's supply pins. The M6 to M8 vias stand in the 80
free tracks between the reserved M7 bands. Each macro is reached by M5
straps across its M4 supply pins.

Static IR drop is held to 3% of 0.63 V, 18.9 mV per rail, at the SS corner,
measured from the M9 supply pins. The chip grid above those pins has its own
share of the chip's budget, because the drops of the levels add. The 20
history macros are taken at 1.5 mW each and the four delta macros at 2.5 mW
each, 40 mW of the roughly 60 mW (about 95 mA) that the block is expected to
draw (estimate). The history rows draw 15 mW each along the core edges, so
the mesh over them is no coarser than over the logic. A single wide M7 band
over a history row would raise the drop there to about 48 mV (estimate),
which is why the reservation is spread in narrow bands.
