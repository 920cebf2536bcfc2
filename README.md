# l2_prefetch

`l2_prefetch` is the L2 timely-delta prefetch engine of a 128-core server chip, one instance beside each private L2. It watches the demand accesses of the L2 tag pipeline, learns for every load PC the line deltas that would have brought a line in early enough to hide the measured fill latency, and issues prefetches for those deltas into the L2 or the LLC. It is one flat ASAP7 block at 1.0 GHz with 20 history macros (`fakeregfile_32x46`) and four delta-table macros (`fakeregfile_128x64`). The behaviour is specified in `doc/specification.rst` and the ports and registers in `doc/interface.rst`.

![routed layout](runs/routed_layout.png)

The picture is the routed design of run full-2, unchanged in its layout by the ECO of run full-4 (macros and signal wiring on M2 to M7): history rows along the north and south edges, the delta macros in a column at x = 102 to 118 um, the issue stage, filter and queue to the east, demand and fill pins on the west edge and prefetch pins on the east edge.

## Status

Release 1.2 is the release for the chip. It mends two RTL faults that releases 1.0 and 1.1 share, as an ECO on the routed database of release 1.1 (`runs/eco_reset_fix.rst`):

- `apb_pready` came straight from the response register, so a response registered at the edge at which an APB reset takes effect held it high for one cycle inside the reset, and the transfer completed there.
- A core reset cleared the counter crossing's acknowledge, so a read that the core had answered was answered again while its acknowledge was still crossing, and the held error flag changed while the APB side could be capturing it. Such a read could return part of the count as zero, or an error with data.

Releases 1.0 (commit `9d1fd9f`) and 1.1 (`f659b1f`) keep both faults, and the crossing waiver in their configurations says so. Run full-11 was one `make signoff SIGNOFF_FLAGS=--release` on a fresh clone with an empty `build/`: it built the three releases (release 1.0's DEF and the views of all three equal to the committed ones byte for byte), signed off each of them with `--release` and ran every own script on each final database, with the figures below (`runs/signoff.rst`). The ECO stage takes the routed design and gives every register file input 5 ps of hold margin beyond the uncertainty with six threshold-voltage swaps and no routing change. Figures that rest on the macros' typical-only timing and power views are estimates.

The RTL is frozen at commit `b1ff01e`, the last commit that changes `rtl/`. Every later change of the RTL is a release patch under `eco/`, made as an ECO on the routed database. The outline was fixed at the freeze: the die is 184.14 x 92.07 um (16,954 um2, also a goal of the locked limits) and the core, one row inside the die at the north and south edges, is 184.14 x 91.53 um (16,854 um2), at 51.9% starting utilization. Runs are listed in `runs/index.rst`.

| target | specification | release 1.2 (full-11) |
|---|---|---|
| fill searches per cycle | at least 1 | 1.000 (bench `test=workload`) |
| demand to first prefetch, no contention | at most 6 cycles | 5 (bench `test=workload`) |
| history ways | 12 to 20, nearest 50,000 cells | 20 (38,806 cells at synthesis of release 1.2, 38,858 at release 1.0's) |
| outline | 2:1 at 52% starting utilization | 184.14 x 92.07 um, 16,954 um2, 51.9% (fixed at RTL freeze) |
| setup at SS, 1.0 GHz | slack at least 0 | +9.0 ps (`func`), +572 ps (`shift`), extracted, 5% OCV (sign-off) |
| hold at FF and SS | slack at least 0 | +1.4 ps at FF, +10.5 ps at SS (sign-off) |
| hold at the register file inputs | 5 ps beyond the uncertainty | +6.5 ps beyond it at FF, +65.5 ps at SS, estimate (`make path-classes`) |
| skew, flop to flop and flop to macro clock pin | at most 80 ps | 61.1 ps over 7,138 flops and 48 macro clock pins (own script, SS) |
| insertion delay | at most 350 ps | 211.4 to 272.5 ps at SS from the `clk` pin (own script) |
| hold buffers | at most 10% of cell area | 4.77% (4,389 cells, own script) |
| SLVT share of cells | at most 25% | 3.1% (1,363 of 44,328, own script) |
| static IR drop | at most 3% per rail | 1.90% (12.0 mV), estimate (sign-off) |
| routing | M1 to M7, a third of M7 free | 0 router violations, DRC and LVS pass, 960 of 2,877 M7 tracks free in the abstract (sign-off, `make check-abstract`) |
| power at SS, workload activity | | 190.9 mW, estimate (sign-off) |
| ECO goals | no cell moved or removed, at least 2 added | 0 moved, 0 removed, 0 resized, 2 added, 8 nets rerouted; ports, pins, outline, placement and clock tree unchanged (sign-off `frozen`) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 32 checks passed, 2 of 2 planted faults caught (antenna and levels not applicable) |

Releases 1.0 and 1.1 were signed off in the same run with `--release`: `SIGNOFF PASS` with 31 checks and 16 of 16 faults caught for 1.0, and with 32 checks, `frozen` included, and 5 of 5 faults for 1.1, with the same setup, hold, IR drop and power figures as release 1.2.

### Release 1.1

Release 1.1 adds CONTROL bit 2, "LLC only": while the core's copy of the bit is 1, every request that loads into the output register targets the LLC. It is made as an ECO on the routed database of release 1.0 (`runs/eco_llc_only.rst`). The RTL, model, testbench and document changes are one patch, `eco/llc_only.patch`, which make applies to a copy under `build/llc_only/src`, so `rtl/`, `model/` and `tb/` stay at release 1.0 and `make signoff` still rebuilds release 1.0 byte for byte. `flow/eco_llc_only.tcl` adds 14 cells on the released database (three scan flops, their logic, the read-back and the target term), moves no placed cell, hooks each new flop to the nearest leaf buffer of its own tree, stitches it after its neighbour in that neighbour's chain, and routes only the nets that it touched, with every other net held as fixed wiring (41 nets routed again, with three repair rounds). Its configuration, `signoff/l2_prefetch_llc_only.toml`, includes the same locked limits and adds a `[frozen]` table with the released database as its start (ports, pins, pin order, outline, placement and the clock tree apart from the three new sinks are kept) and the ECO's own goals (no cell moved, none removed, at least 14 added).

### Release 1.2

Release 1.2 is release 1.1 with `apb_pready` ANDed with the last stage of the APB reset synchronizer and with the counter acknowledge kept through a core reset until the request falls, so that no request is answered twice. Its patch, `eco/reset_fix.patch`, applies to the copy under `build/reset_fix/src` after release 1.1's and changes the RTL, the testbench and the interface, specification and design review. The RTL assertion `held_stable` checks in every RTL simulation that the held count and error flag stay unchanged from the acknowledge until the core has seen the request low, across core resets, and synthesis removes it. `flow/eco_reset_fix.tcl` adds a NOR2 before the `apb_pready` port buffer and an AND2 into the acknowledge's next state on release 1.1's final database, with the steps that it shares with the LLC-only edit (`flow/eco_edit.tcl`). It moves no placed cell, adds no flop, and routes nine nets again, two of them in the repair rounds that clear a corner spacing fault between a rerouted reset wire and a held one. Its configuration, `signoff/l2_prefetch_reset_fix.toml`, has the same locked limits, a `[frozen]` table with release 1.1's database as its start, the ECO's own goals (no cell moved, none removed, at least two added) and two planted faults that undo the mends.

Nothing is open in `signoff/pending`. The weaknesses that remain are listed under Verification below, and the integration notes give the limits of the timing models (exact at the inputs only for the constraints' driving cell, nominal checks at the reset pins).

## Hand-off

The abstract, the timing models and the constraints of each mode are committed under `views/reset_fix/` (release 1.2, for the chip), `views/` (release 1.0) and `views/llc_only/` (release 1.1), with the same file and cell names, and compared by sign-off with the ones that `make fix-views`, `make views` and `make llc-views` rebuild. The abstract and constraints of release 1.2 equal release 1.1's, and the abstract of release 1.1 equals release 1.0's. In release 1.2's timing models the clock-to-output arc of `apb_pready` grows by 101 ps at SS (52 ps at FF) through the new NOR2, `pf_valid` moves by up to 2.1 ps, and no other value by more than 1.1 ps against release 1.1 (`doc/integration.rst`). Release 1.1's move by up to +24.2 ps at SS on the APB input checks and by at most 1.4 ps elsewhere against release 1.0 (`runs/eco_llc_only.rst`). Each timing model is written by `write_timing_model` and completed from the flat block's derated paths (`flow/timing_model.tcl`, `flow/timing_model_pins.tcl`), since the tool alone writes nominal checks and only the longest clock-to-output path (`runs/timing_model.rst`). The GDS, the netlist and the parasitics are build products: `build/reset_fix/final/l2_prefetch.gds`, `build/reset_fix/final/l2_prefetch.v` and `build/reset_fix/views/l2_prefetch_ss.spef` and `_ff.spef` for release 1.2, and the same names under `build/final/` and `build/views/` for release 1.0. The abstract leaves the 24 reserved M7 bands open to the chip router. The macro clock arrivals are in `runs/clock_arrivals.rst`, and pins, supply straps, bands, clocks, resets and scan in `doc/integration.rst`.

## Verification

The reference model (`model/`) and the testbench (`tb/`) were written from the specification, apart from the RTL. The model predicts the prefetch stream, the handshake readies and the counters every cycle, and the testbench compares them in twelve runs that are listed, with what each covers, in the testbench itself. All runs pass in about 2.7 s of simulation. `test=controls` changes the enables and the watermark by APB writes under traffic and accepts exactly the load edges that the interface's bound allows, and `test=learning` wraps the 16-bit time twice under sustained traffic, saturates the fill latency at 4,095 cycles and above, runs back-to-back searches that choose victims in full entries for one to four PCs, and picks among three to eight new deltas. Coverage is 100% of lines and branches. Sign-off's mutant check passes: 29 of 30 general mutants and 18 of 20 control mutants in the default draw, and 28 to 30 and 18 to 20 in the draws with seeds 1 to 4 (earlier testbench). The twelve runs pass on the synthesized and on the routed netlist, each from three random starts and from all ones (sign-off's gatesim, 24 of 24). A domain's outputs are judged once its reset pin has been low for three edges of its clock, because a netlist starts with random flop values and the synchronous reset acts only after the two synchronizer stages.

These survivors were analysed and change nothing at the ports under legal stimulus, so no test can catch them:

| mutant | why it is not observable |
|---|---|
| control crossing loads on every cycle the request is high | the APB side changes the offer only after the request has fallen, so the same values are reloaded |
| counter select loaded on every APB cycle | the core copies the counter while the read waits, when APB3 holds `paddr` stable |
| counter crossing answers with the acknowledge inverted | the value returned is still a count taken between the access phase and completion, which is all the interface promises |
| counter request raised before the acknowledge falls | it only shortens a read by one `apb_clk` cycle; the interface gives a maximum, not a minimum |
| offer register follows the control registers every cycle | the core may see a write's values sooner, but never before the write completes, which the interface allows |
| PC hash bit 8 inverted at the port register | every use of the hash comes from that register and bit 8 indexes nothing, so it only relabels PCs |
| an empty slot written with coverage 1 | an empty slot's coverage affects no victim choice and no state |
| counter bit 26 stuck at 0 | the counter must reach 2^26 events, which no run of the bench's length does |

Known weaknesses of the testbench: the clock crossings are checked through behaviour at the bounds; a control write under traffic is checked only when no earlier offer is in flight, because the wider bound of that case would need about 120 candidate models, and the candidate models assume one load edge for all traffic of a write; `pf_line_addr` and `pf_target` are not checked while `pf_valid` is low; the expected-prefetch checks of the pick and victim sections have no committed bad input of their own, since every fault tried there was caught earlier in `test=learning` by the stream traffic. Three bad inputs of release 1.0's bench are release faults of its configuration and each fails the bench: a control write loaded past the bound (`test=controls`), a fill latency that saturates too late and a timely window always taken as wrapped (`test=learning`). Counter bit 26 stuck at 0 stays a survivor: SEARCHES_DROPPED grows by at most 28 in 64 cycles, so 2^26 drops take 153 million cycles, 17 minutes of Verilator for the block alone, which is too long for a make target. The section of `test=learning` that wraps the time needs delta-table indices 0x50 to 0x59 and 0x5F unowned when it starts, which the bench does not state, so a section added ahead of it must use other indices.

Release 1.1's testbench is the same bench with the patch applied: `test=controls` sets and clears the LLC-only bit under traffic within the bound, `test=apb` reads it back and writes it during an earlier offer, `test=reset_apb` and `test=reset_core` cover the resets and the write cut by a core reset (review finding L1). It passes 12 of 12 runs, with coverage at 100% of lines and branches and 29 of 30 and 18 of 20 mutants caught, the same three survivors as release 1.0. The default mutant draw put no mutant in the new logic. The draws with seeds 1 to 3 on the same configuration caught 29, 30 and 28 of 30 and 19, 19 and 20 of 20, and seed 3 put one there (`llc_only` stuck at 1 in the target term), caught by `test=hop_queue`. Their survivors are of the kinds in the table above: the control crossing loading while the request is high and the counter request raised early (seed 1), counter bit 26 (seed 2), PC hash bit 8 and an empty slot written with coverage 1 (seed 3, the arm of `rtl/learner_merge.sv` for an entry started with one new delta). Five bad inputs under `tests/cases/` are planted in the patched copy as release faults of its configuration, and each fails the bench: the target term without the bit and the offer without it (each failing `test=controls`, `apb`, `reset_apb` and `reset_core`), the read-back without it (`test=apb`, `reset_apb`, `reset_core`), a reset value of 0x7 (11 of 12 runs) and a reload offer without it while a write's offer keeps it (`test=reset_core` alone). Its weaknesses: the first load after a core reset is not seen at the ports, only loads from the bound on; a write that changes the bit with the enables or the watermark during an offer is not checked under traffic.

Release 1.2's testbench is release 1.1's with two more sections. `test=reset_apb` runs transfers from a master that the APB reset does not reset, with a CONTROL write whose setup phase is sampled one edge before, at or one edge after the edge at which the reset takes effect, and a PF_ISSUED read with that edge at each of the transfer's edges 1 to 8, and fails on any transfer that completes after that edge. `test=reset_core` cuts 35 PF_USED reads by core resets of 3 and 12 cycles started at every `clk` cycle (every third for the long one) from the setup phase to the APB side's capture, and accepts only the count before the reset or an error with zero data. On release 1.1's RTL the first section fails (`APB write at 000 completed at edge 1, after the APB reset took effect at edge 0`) and the second fails on `held_stable`, as does the cut read of `test=apb`. The bench passes 12 of 12 runs (6.51 s of simulation), coverage is 100% of lines and branches, and the default mutant draw caught 29 of 30 and 19 of 20, with two mutants in the new logic caught (by `test=apb` and `test=reset_core`) and the survivors of the first two kinds in the table above. The two bad inputs of the configuration, `apb_pready` without the reset term and the acknowledge cleared by the core reset, fail `test=reset_apb`, and `test=reset_core` and `test=apb`. Its weaknesses: the torn count itself cannot show in a zero-delay simulation, so the second fault is seen only through `held_stable`, which the netlist runs of sign-off's gatesim do not have. Mutants are made from the RTL as Yosys reads it, without assertions, so a mutant that lets the core reset clear the acknowledge again would survive, since the port checks of the cut reads pass on the faulty RTL too.

The project's own simulations in run full-11: the scan shift simulation passes through all 16 chains of each release's routed netlist (556 shift cycles for release 1.0, 557 for 1.1 and 1.2), and the four-state reset simulation in Icarus finds no control output unknown after reset in any of them.

## Test command

    make test

`.ci/run` installs what is missing and calls it. Two groups of steps run side by side, each in order and stopping at its first failure. The testbench group runs `signoff run signoff/l2_prefetch.toml --only lock,design,bench,mutants,coverage`, then applies `eco/llc_only.patch` to a copy and runs release 1.1's testbench (`make llc-bench`: lock, design and bench of `signoff/l2_prefetch_llc_only.toml`), and then applies both patches to another copy and runs release 1.2's (`make fix-bench`, the same checks of `signoff/l2_prefetch_reset_fix.toml`). The flow group runs the flow through placement (`make synth floorplan scan place`), the placed-design gate (`flow/check_place.tcl`: no unconstrained endpoint, no unmatched constraint, legal macros, every supply pin connected), `signoff run --early` on the placed database, and the floorplan and scan check (`scripts/check_floorplan.tcl`). With the groups side by side, CI took 947 s, against 1,497 s with the steps one after the other.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenSTA, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout and ImageMagick (`convert`, for the pictures under `runs/`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `l2_prefetch` |
| `macros/` | behavioural models of the two macros with the kit LEF's pin names |
| `model/`, `tb/` | reference model and self-checking testbench (twelve runs) |
| `constraints/` | SDC of the `func` and `shift` modes, by clock and interface |
| `flow/` | ORFS synthesis configuration and the Tcl stages: floorplan, pins, macros, power grid, scan swap, placement, scan stitching, clock tree, routing, finishing, views |
| `scripts/` | the project's own checks: floorplan and scan rules, clock report, SLVT share, utilization, scan shift and four-state reset simulations |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and their records |
| `tests/cases/` | bad inputs that the own checks and the testbench must reject |
| `eco/` | the patches of releases 1.1 and 1.2 (RTL, model, testbench and documents), applied in that order |

## Make targets

| target | result |
|---|---|
| `make synth` | `build/synth/l2_prefetch.v` |
| `make floorplan scan place` | `build/floorplan/floorplan.odb`, `build/scan/scan.odb`, `build/place/place.odb` |
| `make stitch` | 16 scan chains, `build/stitch/stitch.odb` |
| `make bench`, `make early` | sign-off's bench checks, and its early checks on the placed database |
| `make check-floorplan`, `make check-place` | the floorplan and placed-design gates |
| `make scan-sim`, `make reset-sim` | scan shift through every chain, four-state reset simulation |
| `make clock-report`, `make cell-mix`, `make utilization` | skew, insertion, hold-buffer share and macro clock arrivals; SLVT share; utilization |
| `make cts route eco final views` | clock tree, routing, the post-route ECO, fill and GDS, and the hand-off views, each stage saving its database |
| `make eco-timing` | both modes of the sign-off constraints at SS and FF, before and after the ECO |
| `make hand-off` | the built abstract, timing models and constraints copied into `views/` |
| `make check-abstract`, `make check-model`, `make check-sdc` | the abstract's pins, bands and supply straps; the timing models and the hand-off constraints against the flat block |
| `make path-classes` | the 20 worst setup and hold paths and the worst slack by path class, in both modes at SS and FF |
| `make llc-source`, `make llc-synth`, `make llc-bench` | release 1.1's patched copy, its synthesis with the flow's settings, its testbench |
| `make llc-edit llc-eco llc-final llc-views` | release 1.1's ECO on the released database, the post-route ECO stage, finishing and views |
| `make llc-eco-timing`, `make llc-hand-off` | both modes at SS and FF before and after the ECO; release 1.1's views copied into `views/llc_only/` |
| `make fix-source`, `make fix-synth`, `make fix-bench` | release 1.2's patched copy, its synthesis, its testbench |
| `make fix-edit fix-eco fix-final fix-views` | release 1.2's ECO on release 1.1's database, the post-route ECO stage, finishing and views |
| `make fix-eco-timing`, `make fix-hand-off` | both modes at SS and FF before and after the ECO; release 1.2's views copied into `views/reset_fix/` |
| `make signoff` | the three releases from an empty `build/` to GDS and views, ECOs included, then the three sign-offs and every own script on each final database |
| `make pictures`, `make routed-picture` | the reduced pictures under `runs/` |

`build/` is a link to a folder outside the checkout, made by hand and never committed.
