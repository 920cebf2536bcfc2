===========================
l2_prefetch design review
===========================

Each row is a fault that a review showed with a failing case (R1 to R9 on
the plan, S1 to S3 on the added search stage and the crossings, V1 to V4 on
the hand-off views, L1 to L3 on the LLC-only control of release 1.1 and its
ECO plan), with its
fix and the run that covers it, marked planned where it has not been run. The testbench runs named here pass at the commit that sets 20 history ways.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the target fixed when a request enters the queue, 32 L2
       requests wait behind a low ``pf_ready`` while occupancy rises above
       the watermark, and then all leave for the L2.
     - high
     - The queue keeps the slot state, and the target is chosen when a
       request loads into the output register, from the registered
       occupancy and the watermark.
     - ``test=queue_full`` (passes)
   * - R2
     - A registered ``pf_ready`` takes the same request on two edges, or
       loses one, when ready goes low and high on consecutive cycles, which
       repeats a line that is still in the filter and miscounts.
     - high
     - ``pf_ready`` drives the output register's load enable and the queue's
       read pointer directly, within its 450 ps budget.
     - ``test=random_ready`` (passes), timing of the ``pf_ready`` paths
       (met at placement, run place-20, and at sign-off on the routed
       design, run full-2)
   * - R3
     - Two PCs that share a delta index alternate, each search restarts the
       entry, and neither ever leaves state none or prefetches.
     - medium
     - A 2-bit ownership counter is added. A foreign search lowers it, the
       owner raises it, and only a search that finds it at zero takes the
       entry.
     - ``test=aliasing`` (passes)
   * - R4
     - A core reset of a few ``clk`` cycles between two ``apb_clk`` edges
       goes unseen by the APB side, and the core runs on the default
       watermark while the register reads the programmed one.
     - high
     - After its own reset the core holds a reload request until the APB
       side offers its registers, and neither learns nor issues before the
       first load.
     - ``test=reset_core`` (passes)
   * - R5
     - During a core reset, a fill port without ready discards fills, and a
       registered ``dmd_ready`` falls a cycle late and loses a demand.
     - medium
     - ``fill_ready`` added, and both readies are the last stage of the core
       reset synchronizer.
     - ``test=reset_core``, ``test=reset_apb`` (both pass)
   * - R6
     - With no delays in ``shift``, and none on the scan ports in ``func``,
       the scan ports and every functional port are unconstrained, and
       scan-in hold at FF is never checked.
     - medium
     - Every port other than the clocks and resets has 4 ns in ``shift``,
       the scan ports 400 ps in ``func``, and the resets reach only their
       synchronizers under a bound with a written reason.
     - ``signoff run --early`` in both modes (passes in CI on the placed
       database), and the whole run's ``constrained`` and ``slack`` in both
       modes (pass, run full-2)
   * - R7
     - With regions by thirds, the issue stage, filter and queue sit at 83%
       local density while the west third is 17% full, and at 18 ways the
       east logic no longer fits.
     - high
     - Regions sized from their contents: ports 0 to 20 um, history rows
       20 to 104 um, delta macros 104 to 125 um, east logic 125 to 182 um,
       and an odd way count puts the extra way in the north row.
     - placement density and congestion maps at the first placement with
       the project's floorplan check (run place-20, both maps in
       ``runs/placement.rst``)
   * - R8
     - Filter lookup, room test, compaction and write in one stage take
       about 21 cell levels, over the period at SS before any wire.
     - medium
     - The lookup is registered at edge 3 and the admission at edge 4, a
       lookup also compares with the previous demand's admitted
       candidates, and SLVT is allowed there within the 25% cap.
     - ``test=filter`` (passes), timing at SS of the filter stages (met at
       placement, run place-20, and at sign-off, run full-2)
   * - R9
     - A 4 um channel between a facing pair of history macros carries 214
       nets against about 176 tracks, and in the south row the read data
       sits at the channel's closed end.
     - medium
     - Channels of 8 um, the north row R0 and MY and the south row MX and
       R180, so the read data faces each channel's mouth.
     - global-route overflow and congestion map at the history rows
       (no overflow in runs place-20, route-20 and full-2, and no router
       violation in full-2)
   * - S1
     - Without a stage before the merge, the matches against copy A fall in
       the loop. Two back-to-back searches of one PC that both find the new
       delta +3 insert it twice, because copy A was read before the first
       write.
     - high
     - A search stage at s+3 removes duplicates, orders the deltas and
       matches them against copy A and the new deltas of the three older
       searches, so an entry never holds one delta twice.
     - ``test=learning`` (passes)
   * - S2
     - A miss that merges into an outstanding MSHR overwrites its tracker
       entry, so the fill measures the latency from the later miss and
       learns deltas that are not timely.
     - medium
     - ``dmd_mshr_alloc`` added, and a merged miss leaves the tracker
       entry alone.
     - ``test=learning`` (passes)
   * - S3
     - A core reset during a counter read lets the core answer the stale
       request again and change the held counter while the APB side
       captures it.
     - medium
     - The held register has no reset, and the core ignores a counter
       request until it has seen it low after its reset. A request that the
       core has not yet seen low is answered with an error flag, so the read
       ends with an error and zero data.
     - ``test=apb`` (passes)
   * - V1
     - The abstract written with ``write_abstract_lef
       -bloat_occupied_layers`` covers M7 with one obstruction over the
       whole block, so the chip router gets none of the 960 M7 tracks
       reserved for the core-to-L2 buses.
     - high
     - ``flow/abstract.tcl`` writes the abstract itself: M1 to M6 and M8
       obstructed whole, M7 only between the bands over the block's own
       shapes, supply pins on the M9 straps.
     - ``make check-abstract`` (bands and share rules), failing on the old
       abstract and on the faults that ``tests/cases/abstract_faults.py``
       plants
   * - V2
     - The constraints handed over (``constraints/func.sdc``) source a file
       of the sign-off tool's installation, so they can't be read where
       that tool is not installed.
     - medium
     - ``make views`` writes one self-contained SDC a mode from the timer
       (``l2_prefetch_func.sdc``, ``l2_prefetch_shift.sdc``).
     - ``make check-sdc``, failing on the SDC that
       ``tests/cases/handoff_sdc_faults.tcl`` writes
   * - V3
     - The integration notes put every pin on M4, but the south pins
       (APB, scan, clocks and resets) are on M5, so a chip router that
       trusts the notes can't reach them.
     - medium
     - The notes list the pins by edge and layer as the abstract gives them.
     - ``make check-abstract`` (ports rule: every pin on its edge and layer)
   * - V4
     - The timing models are written with nominal arcs, the data inputs'
       driving cell and load counted in, and without the 5% OCV of the
       flat block, and with only the longest clock-to-output path, so their
       hold slack at the ports reads 10 to 59 ps better than the flat
       block's at SS and 6 to 28 ps better at FF.
     - high
     - ``flow/timing_model.tcl`` measures each input's setup and hold
       margin on the derated flat block and each output's shortest
       clock-to-output path, and ``flow/timing_model_pins.tcl`` writes those
       into the model without the drivers' delays at the pins and adds a
       shortest-path arc to every output.
     - ``make check-model`` (passes at SS and FF), failing on the model
       that ``tests/cases/model_clock_driver.tcl`` writes with the clock
       port's driving cell counted in
   * - L1
     - CONTROL is 0x3. A write of 0x7 completes and the core reset is
       asserted 1.5 ns later, before the core acknowledges the offer. A
       write of 0x3 completes during the core reset. When the reset ends the
       core loads the cut offer first (LLC only and issue enable set) and
       takes 0x3 only 59 cycles later, so 58 requests in state L2 leave for
       the LLC at occupancy 0 while CONTROL reads 0x3. The draft text said
       that the first load after a core reset carries the current
       registers.
     - medium
     - The specification and the interface now say that the first load
       after a core reset may carry an offer that the reset cut, that loads
       up to the bound for the first load may use any value the registers
       held since that offer began, and that the copies equal the registers
       from the bound on. The RTL is unchanged (release 1.0 behaves the same
       for the enables).
     - ``test=reset_core`` of the patched testbench (a write cut by a core
       reset and CONTROL written back during the reset, both ways, with
       every load after the bound checked), passes
   * - L2
     - The change came without a model or testbench change, so the
       register run of release 1.0 reads 0x4 where it expected 0x0 after
       writing 0xFFFF_FFFC, and no run checks a target with the bit set. A
       mutant that drops the bit would survive.
     - high
     - The patch in ``eco/`` changes the reference model and the testbench
       with the RTL, and the testbench checks the bit set and cleared under
       traffic within the bound.
     - ``test=controls``, ``test=apb``, ``test=reset_apb`` and
       ``test=reset_core`` of the patched testbench (``make llc-bench``),
       pass, and each fails on a copy of the RTL whose target ignores the
       bit, whose offer drops it or whose read-back loses it (release
       faults of ``signoff/l2_prefetch_llc_only.toml``, with a reset value
       of 0x7 and a reload offer without the bit)
   * - L3
     - The ECO adds a flop to chain 10 (476 to 477 flops, which then
       inverts) and two to chain 15 (66 to 68), but the plan named no chain
       list for the ECO's netlist, so the scan shift simulation would read
       the list of release 1.0 and fail both chains. The plan also said that
       the parities after an insertion flip, which is wrong for chain 15
       after its second insertion.
     - medium
     - ``flow/eco_llc_only.tcl`` writes its own chain list with the new
       flops after their neighbours and every parity set to the order modulo
       2, and the scan shift simulation of release 1.1 reads it. The
       integration notes give the new chain lengths.
     - ``make scan-sim`` on the release 1.1 netlist with
       ``build/llc_only/edit/chains.txt``

