# l2_prefetch

`l2_prefetch` is the L2 timely-delta prefetch engine of a 128-core server chip, one instance beside each private L2. It watches the demand accesses of the L2 tag pipeline, learns for every load PC the line deltas that would have brought a line in early enough to hide the measured fill latency, and issues prefetches for those deltas into the L2 or the LLC. It is one flat ASAP7 block at 1.0 GHz with 20 history macros (`fakeregfile_32x46`) and four delta-table macros (`fakeregfile_128x64`). The behaviour is specified in `doc/specification.rst` and the ports and registers in `doc/interface.rst`.

![routed layout](runs/routed_layout.png)

The picture is the routed design of run full-2, unchanged in its layout by the ECO of run full-4 (macros and signal wiring on M2 to M7): history rows along the north and south edges, the delta macros in a column at x = 102 to 118 um, the issue stage, filter and queue to the east, demand and fill pins on the west edge and prefetch pins on the east edge.

## Status

The block is signed off. Release 1.0 is commit `9d1fd9f`, and release 1.1, commit `f659b1f`, adds the LLC-only control bit as an ECO on release 1.0's routed database and is described below. Run full-9, one `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of `f659b1f` with an empty `build/` and no stop, rebuilt both releases (DEF and views equal to the committed ones byte for byte) and ended in `SIGNOFF PASS` for each, with every planted fault caught and every own script passing (`runs/signoff.rst`). The ECO stage takes the routed design and gives every register file input 5 ps of hold margin beyond the uncertainty with six threshold-voltage swaps and no routing change. Figures that rest on the macros' typical-only timing and power views are estimates.

The RTL is frozen at commit `b1ff01e`, the last commit that changes `rtl/`. From then on an RTL change needs a reason from a report, a review or a failing test. The outline was fixed at the freeze: the die is 184.14 x 92.07 um (16,954 um2, also a goal of the locked limits) and the core, one row inside the die at the north and south edges, is 184.14 x 91.53 um (16,854 um2), at 51.9% starting utilization.

Run full-2 is the flow of commit `0782aff` (floorplan to routing). One clean build (`make signoff` on a fresh clone of commit `9232884`, run full-3) reproduced its netlists and routed DEF checksum for checksum. Run full-4 is the ECO stage and views of commit `6135fdb` on that routing. One clean build of commit `b9249af` (run full-5) reproduced the routed database, the final netlist and DEF and all five committed views byte for byte, and ended with `SIGNOFF PASS` (30 checks, lock and rebuilt included). Run full-6 (release 1.0) repeated the build with the completed timing models and gave the same swaps and figures. Runs are listed in `runs/index.rst`.

| target | specification | measured | run |
|---|---|---|---|
| fill searches per cycle | at least 1 | 1.000 | bench `test=workload` |
| demand to first prefetch, no contention | at most 6 cycles | 5 | bench `test=workload` |
| history ways | 12 to 20, nearest 50,000 cells | 20 (38,858 cells at synthesis) | synth-20 |
| outline | 2:1 at 52% starting utilization | 184.14 x 92.07 um, 16,954 um2, 51.9% | fixed at RTL freeze |
| setup at SS, 1.0 GHz | slack at least 0 | +9.0 ps (`func`), +572 ps (`shift`), extracted, 5% OCV | full-6, sign-off |
| hold at FF and SS | slack at least 0 | +1.4 ps at FF, +10.5 ps at SS | full-6, sign-off |
| hold at the register file inputs | 5 ps beyond the uncertainty | +6.5 ps at FF, +65.5 ps at SS, estimate | full-6, `make path-classes` |
| skew, flop to flop and flop to macro clock pin | at most 80 ps | 61.1 ps (own script, SS); sign-off's clock skew 56.8 ps | full-6 |
| insertion delay | at most 350 ps | 211.4 to 272.5 ps at SS from the `clk` pin (own script) | full-6 |
| hold buffers | at most 10% of cell area | 4.77% (4,389 cells) | full-6, own script |
| SLVT share of cells | at most 25% | 3.1% (1,363 of 44,312) | full-6, own script |
| static IR drop | at most 3% per rail | 1.90% (12.0 mV), estimate | full-6, sign-off |
| routing | M1 to M7, a third of M7 free | 0 router violations, DRC and LVS pass, 960 of 2,877 M7 tracks free in the abstract | full-6, sign-off and `make check-abstract` |
| power at SS, workload activity | | 190.9 mW, estimate | full-6, sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | full-6 |

### Release 1.1

Release 1.1 adds CONTROL bit 2, "LLC only": while the core's copy of the bit is 1, every request that loads into the output register targets the LLC. It is made as an ECO on the routed database of release 1.0, as a block owner changes a block that the chip has already placed and timed (`runs/eco_llc_only.rst`). The RTL, model, testbench and document changes are one patch, `eco/llc_only.patch`, which make applies to a copy under `build/llc_only/src`, so `rtl/`, `model/` and `tb/` stay at release 1.0 and `make signoff` still rebuilds release 1.0 byte for byte. The patched specification and interface are in that copy. `flow/eco_llc_only.tcl` adds 14 cells on the released database (three scan flops, their logic, the read-back and the target term), moves no placed cell, hooks each new flop to the nearest leaf buffer of its own tree, stitches it after its neighbour in that neighbour's chain, and routes only the nets that it touched, with every other net held as fixed wiring (41 nets routed again, with three repair rounds). Its configuration, `signoff/l2_prefetch_llc_only.toml`, includes the same locked limits and adds a `[frozen]` table with the released database as its start (ports, pins, pin order, outline, placement and the clock tree apart from the three new sinks are kept) and the ECO's own goals (no cell moved, none removed, at least 14 added).

Release 1.1 is commit `f659b1f`. Run full-8 built both releases from a fresh clone with an empty `build/` (`make signoff SIGNOFF_FLAGS=--release`, the clone made at `924d96d` and fast-forwarded while it ran, `runs/signoff.rst`). Release 1.0's final DEF and all five views came out equal to the committed ones byte for byte, and the ECO script, run whole, gave the database and chain list of run eco-llc byte for byte. On that build `signoff run signoff/l2_prefetch_llc_only.toml --release` ended in `SIGNOFF PASS` (32 checks passed: `frozen` with 14 cells added, 0 moved, 0 removed, 0 resized and 40 nets routed again, 5 of 5 planted faults caught, `rebuilt` and `record` among them), release 1.0's sign-off in the make ended in `SIGNOFF PASS` (31 checks, 16 of 16 faults caught), and every own script passed on both final databases. A `--record` run of 1.1 wrote the figures that `runs/signoff.csv` already held. The make's own sign-off of 1.1 had failed `rebuilt` first, because `write_sdc` writes the macros' derate lines in no fixed order and the committed constraints of 1.1 had them the other way round. `flow/views.tcl` now orders them, the committed files are the build's, and the fixed script reproduces all four constraint files of the build byte for byte. That sign-off was stopped. Run full-9 then ran one `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of `f659b1f` without a stop: both sign-offs ended in `SIGNOFF PASS` (31 and 32 checks, 16 of 16 and 5 of 5 faults) and every own script passed, with the figures below.

Release 1.0 was also rebuilt from a fresh clone in run full-7, with the same DEF and views (`SIGNOFF PASS` with `--release`, 13 of 13 faults then).

| target | specification | release 1.0 (full-9) | release 1.1 (full-9) |
|---|---|---|---|
| setup at SS, 1.0 GHz | slack at least 0 | +9.0 ps (`func`), +572 ps (`shift`) | +9.0 ps (`func`), +572 ps (`shift`) |
| hold at FF and SS | slack at least 0 | +1.4 ps at FF, +10.5 ps at SS | +1.4 ps at FF, +10.5 ps at SS |
| skew, flop to flop and flop to macro clock pin | at most 80 ps | 61.1 ps | 61.1 ps (7,138 flops, 48 macro clock pins) |
| insertion delay | at most 350 ps | 211.4 to 272.5 ps | 211.4 to 272.5 ps |
| hold buffers | at most 10% of cell area | 4.77% | 4.77% |
| SLVT share of cells | at most 25% | 3.1% (1,363 of 44,312) | 3.1% (1,363 of 44,326) |
| static IR drop | at most 3% per rail | 1.90%, estimate | 1.90%, estimate |
| cells moved or removed | none (ECO goal) | | 0 and 0 (sign-off `frozen`) |
| cells added | at least 14 (ECO goal) | | 14 |
| nets routed again | | | 40 (sign-off's count) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, `--release` (31 checks, 16 faults caught) | SIGNOFF PASS, `--release` (32 checks, `frozen` included, 5 faults caught) |

Nothing is open in `signoff/pending` for release 1.0. The weaknesses that remain are listed under Verification below, and the integration notes give the limits of the timing models (exact at the inputs only for the constraints' driving cell, nominal checks at the reset pins).

## Hand-off

The abstract, the timing models and the constraints of each mode are committed under `views/` (release 1.0) and `views/llc_only/` (release 1.1, the same file and cell names) and compared by sign-off with the ones that `make views` and `make llc-views` rebuild. The abstract of release 1.1 equals release 1.0's. Its timing models move by up to +24.2 ps at SS on the APB input checks and by at most 1.4 ps elsewhere (`runs/eco_llc_only.rst`). Each timing model is written by `write_timing_model` and completed from the flat block's derated paths (`flow/timing_model.tcl`, `flow/timing_model_pins.tcl`), since the tool alone writes nominal checks and only the longest clock-to-output path (`runs/timing_model.rst`). The GDS (`build/final/l2_prefetch.gds`), the netlist (`build/final/l2_prefetch.v`) and the parasitics (`build/views/l2_prefetch_ss.spef`, `_ff.spef`) are build products. The abstract leaves the 24 reserved M7 bands open to the chip router. The macro clock arrivals are in `runs/clock_arrivals.rst`, and pins, supply straps, bands, clocks, resets and scan in `doc/integration.rst`.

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

The project's own simulations on run full-4: the scan shift simulation passes through all 16 chains of the routed netlist (556 shift cycles), and the four-state reset simulation in Icarus finds no control output unknown after reset.

## Test command

    make test

`.ci/run` installs what is missing and calls it. Two groups of steps run side by side, each in order and stopping at its first failure. The testbench group runs `signoff run signoff/l2_prefetch.toml --only lock,design,bench,mutants,coverage`, then applies `eco/llc_only.patch` to a copy and runs release 1.1's testbench (`make llc-bench`: lock, design and bench of `signoff/l2_prefetch_llc_only.toml`). The flow group runs the flow through placement (`make synth floorplan scan place`), the placed-design gate (`flow/check_place.tcl`: no unconstrained endpoint, no unmatched constraint, legal macros, every supply pin connected), `signoff run --early` on the placed database, and the floorplan and scan check (`scripts/check_floorplan.tcl`). With the groups side by side, CI took 947 s, against 1,497 s with the steps one after the other.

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
| `eco/` | the patch of release 1.1 (RTL, model, testbench, specification and interface) |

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
| `make signoff` | both releases from an empty `build/` to GDS and views, ECOs included, then both sign-offs and every own script on both final databases |
| `make pictures`, `make routed-picture` | the reduced pictures under `runs/` |

`build/` is a link to a folder outside the checkout, made by hand and never committed.
