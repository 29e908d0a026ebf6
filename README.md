# Amber-SWAG

Amber-SWAG is the keyed sliding-window aggregation engine of a stream-offload ASIC. It takes events, watermarks and configuration packets on a 512-bit AXI4-Stream ingest, keeps a sum, a count and a maximum per key over a window of one to eight panes, and emits one result record per live key on a 256-bit AXI4-Stream each time a pane closes, with tag misses and late or early events on a 128-bit spill stream. It is built in ASAP7 for 850 MHz as a top, `swag`, over eight hardened slices, `swag_slice`, each holding 128 keys in 12 SRAM macros (96 in all).

![Routed top of release 1.2, the layout of run record Top placement 5: eight slices in two rows, bus strips north and south](doc/images/swag_routed.png)

## Release 1.0

Release 1.0 delivers two revisions of the engine: the base revision, whose pane sums and counts wrap as today's host library expects, and the ECO revision, which saturates them and sets the record's overflow bit. The ECO is made on the frozen routed base slice, and both revisions share the top's layout.

**Release 1.0 is signed off, both revisions at both levels.** At commit `687cf3f`, all four sign-off configurations give `SIGNOFF PASS` under the release bars (`signoff run --release`, nothing open on the pending list) on the databases that `make` rebuilds at that commit: the base slice, the base top, the ECO slice and the ECO top (run record Release runs 2). Those databases are the ones of Clean rebuild 4, one `make signoff` from a clean clone and an empty build folder at `18a3d93`, which `make` found nothing to redo in, and every own check passes on both revisions. The ECO top has no frozen check of its own, since its own layout is the base top's routed DEF itself; the frozen check of the change is made at the slice, and `make eco-top-frozen` compares the top cell's own shapes and placements in the two revisions' GDS (same, Release runs 2). The engine's throughput over long runs misses its target in this release (see below), a figure that no sign-off check judges. `make handoff` turns these databases into the views of both revisions. Figures that rest on the SRAMs' typical-only views are estimates.

Release 1.0 stays buildable from its commit: `git checkout 687cf3f`, then `make signoff SIGNOFF_FLAGS=--release ECO_SLICE_SIGNOFF_FLAGS=--release ECO_TOP_SIGNOFF_FLAGS=--release` and `make handoff` in an empty build folder. `make release-1.0-top` rebuilds its routed top in `build/release_1_0` from any later commit.

| Target | Limit | Base revision | Run | ECO revision | Run |
|---|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, with OCV | 1,176 ps, slack >= 0 | slice +82.1 ps; top +18.0 ps; flat across both levels +6.2 ps | Clean rebuild 4 | slice +29.3 ps; top +18.0 ps; flat +6.2 ps | ECO layout 2; Clean rebuild 4 |
| Hold at FF | slack >= 0 | slice +5.7 ps; top +9.2 ps; flat +6.1 ps | Clean rebuild 4 | slice +4.3 ps; top +9.2 ps; flat +5.0 ps | ECO layout 2; Clean rebuild 4 |
| Clock insertion, top port to every flop and SRAM | <= 595 ps, skew <= 100 ps | 531.0 ps at SS with 85.4 ps of skew, 383.1 ps at FF with 79.0 ps, flat | Clean rebuild 4 | 531.0 ps at SS with 86.0 ps, 383.1 ps at FF with 79.0 ps, flat | ECO layout 2 |
| SLVT share | <= 25% of cells | slice 5.8%, top 11.9%, engine 6.7% of 393,001 cells, routed | Clean rebuild 4 | slice 5.8%, engine 6.7% of 394,641 cells | ECO layout 2 |
| Slice utilization | 54% | 54.0% at placement, 57.2% after clock tree and hold repair | Slice placement 2; Slice sign-off 3 | the base's, with 294 cells added and 89 removed | ECO layout 2 |
| Slice outline | near square, frozen at 20,900 to 21,150 um2 | 145.0 x 145.0 um die, 21,030 um2 | Clean rebuild 4 | the same outline and pins; the clock tree the base's but for 19 base registers behind two new clock gates, which the frozen check excepted (mended in release 1.2) | ECO layout 2 |
| Top outline | 2:1, frozen at 260,500 to 263,100 um2 | 723.60 x 361.80 um, 261,798 um2 | Clean rebuild 4 | the base top's layout, its own shapes compared (`make eco-top-frozen`) | Release runs 2 |
| Channels between slices | <= 12 um | 11.88 um central, about 10 um between columns | Top placement 3 | the same | |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.21% VDD and 0.22% VSS; top 2.35% VDD and 1.87% VSS at the bump feed points | Clean rebuild 4 | slice 0.21% and 0.22%; top 2.35% VDD and 1.87% VSS | ECO layout 2; Clean rebuild 4 |
| Engine throughput, hashed keys | 4 events per cycle | 3.9961 on release 1.0's sustained workload (8,192 beats in 8,199 offered cycles), which its bench printed as 4.00; **3.9937** over four times its length, and 3.9757 to 3.9999 on the four long runs of the present bench (miss) | Engine throughput 1; Engine throughput 2 | the base's top | |
| Slice throughput | 1 per cycle, 0.5 in a sweep, sweep <= 300 cycles | 1.00, 0.51, 284 cycles | slice testbench, workload run | 1.00, 0.51, 284 cycles | ECO layout 2 |
| Planned size, synthesized | slice 32,000, top 41,000 cells (up to 1.5 times) | slice 32,249, top 41,516 | Clean rebuild 4 | slice 32,386 | ECO layout 2 |
| Engine size as placed (requirements' estimate) | about 214,000 cells and 96 macros | 371,624 instances with 96 macros: 8 x 38,559 in the slices (3,258 of them taps) and 63,152 in the top (10,496 taps) | Clean rebuild 1 | 8 x 205 cells more (294 added, 89 removed) | ECO layout 2 |
| Slice ports cycle-exact with the frozen RTL | every port, sustained workload | match over 8,768 cycles and 16,510 transfers, routed netlists and current RTL | Trace comparison 1 | match, routed netlists; a saturating workload matches the ECO model | ECO layout 2 |
| ECO cells added or moved per slice | <= 300 | | | 299 (294 added, 5 moved) | ECO layout 2 |

The figures come from the layouts that Clean rebuild 4 made from a clean clone of commit `18a3d93`, which Release runs 2 signed off again at `687cf3f` without rebuilding anything: its base layouts equal those of Clean rebuild 2 (commit `a229a55`, at which the base netlists are frozen), and its ECO slice equals the one of ECO layout 2 (commit `6642d6b`), byte for byte in their DEF and shape for shape in their GDS.

## Release 1.1

Release 1.1 sizes the top's command queues from the traffic, so that the engine sustains four events per cycle over long runs for most key sets, by changing the top alone; the slices of both revisions stay those of release 1.0, byte for byte. **Release 1.1 is signed off, both revisions at both levels, and still misses its throughput target on a few key sets.** At commit `23f6d04` a clean clone built both revisions from an empty build folder, and the base slice, the base top, the ECO slice and the ECO top each gave `SIGNOFF PASS` under the release bars, with the eight own checks passing on both revisions (run record Clean rebuild 5). `make signoff` ran its first two steps there, and its last five ran as the same make targets in the same folder, the ECO top's sign-off beside the others, so that the run ended within its session. Its layouts equal the working build's byte for byte, among them the routed top (DEF md5 `6396595e`). The engine's throughput on the worst key sets, which no sign-off check judges, stays a listed miss (see below). Release 1.1 stays buildable from its commit: `git checkout 23f6d04`, then `make signoff SIGNOFF_FLAGS=--release ECO_SLICE_SIGNOFF_FLAGS=--release ECO_TOP_SIGNOFF_FLAGS=--release` and `make handoff` in an empty build folder.

- The command queues were sized from the traffic with a queue model calibrated on the RTL's refused cycles of release 1.0 (`make queue-model`, chapter Command queues in `doc/`, run record Queue model 1), and the plan was reviewed by a reviewer who read only the requirements, the specification and the plan (Design review, section Review of the command queue plan). The model refuses the release 1.1 RTL's cycles on the bench's long cases, cycle for cycle (`make queue-model-bench`).
- Each slice's queue holds 32 commands that any ingest lane can fill, in place of four lane banks of four. The top synthesizes to 57,272 cells against its limit of 61,500; queues of 36 would synthesize to 61,431.
- The engine bench prints the throughput with four decimals over a window after the configuration beat and fails on any refused cycle there; the sustained workload closes a pane every 1,024 beats. On the 1.1 RTL it takes 4.0000, and so do three of the four long runs of 32,768 beats (`make engine-throughput-long`). The 256-key set whose busiest slice holds 54 keys refuses 133 cycles, 3.9838 events per cycle: the model puts its need at 61 entries, beyond the cell limit, so this stays a listed miss (run record Engine throughput 2). That figure belongs to this one set and the bench's draw of its events, and bounds no other key set of the traffic that the specification states.
- The spill merge's share between backlogged slices is specified as built and tested over a spill storm, and the engine bench catches the mutant that broke it (run record Engine throughput 2). Directed cases cover the review's far-watermark, late and early, and refused-run findings, and assertions hold each slice's credits plus its queue's entries at the depth (run record Command queue review tests).
- The top is laid out again on release 1.0's floorplan, with the same outline, pins, pin order and slice places, which the frozen check of both top configurations holds against release 1.0's routed top, rebuilt by `make release-1.0-top` from its commit byte for byte.
- A third organisation, an overflow queue per bus strip that its four slices share, was modelled and written in RTL after the release: it removes every refused cycle of the long runs, but misses the clock by 481 ps at global route, and is not part of release 1.1 (run records Queue model 2 and Pooled queues RTL 1).

| Target | Limit | Base revision, release 1.1 | Run | Commit |
|---|---|---|---|---|
| Setup at SS with OCV | 1,176 ps, slack >= 0 | top +47.7 ps; flat across both levels +41.9 ps | Clean rebuild 5 | 23f6d04 |
| Hold at FF | slack >= 0 | top +10.3 ps; flat +6.1 ps | Clean rebuild 5 | 23f6d04 |
| Clock insertion, top port to every flop and SRAM | <= 595 ps, skew <= 100 ps | 495.2 ps at SS with 80.3 ps of skew, 346.1 ps at FF with 64.7 ps, flat | Clean rebuild 5 | 23f6d04 |
| Top outline, pins and pin order | frozen against release 1.0 | 723.60 x 361.80 um, 0 changes of pins, pin order or outline, base and ECO top | Clean rebuild 5 | 23f6d04 |
| Static IR drop | 2.5% top | 2.26% VDD and 1.88% VSS at the bump feed points that make writes | Clean rebuild 5 | 23f6d04 |
| Planned size, synthesized | top 41,000 cells (up to 1.5 times) | 57,272 | Clean rebuild 5 | 23f6d04 |
| Engine throughput, hashed keys | 4 events per cycle | 4.0000 on the sustained workload and three long runs; **3.9838** on the 256-key set of seed 949 (miss) | Engine throughput 2 | 2c6e76b |
| Slice ports cycle-exact with the frozen RTL | every port, sustained workload | match over 8,772 cycles and 18,626 transfers, routed netlists of both revisions and current RTL | Trace comparison 3 | ce45444 |

The release 1.1 layout is the one that `make` builds at `23f6d04` and that Clean rebuild 5 built from an empty folder there (DEF md5 `6396595e`). The slices' figures stay those of release 1.0 above, and the slice sign-off runs of the rebuild gave them again.

## Release 1.2

Release 1.2 mends two faults of release 1.1 and changes nothing else. The merge stages of the top now drain one record per cycle from each row of slices while that row has records waiting, where a row whose east slice shared a close with one other slice lost one cycle in four; and the saturation ECO keeps key-state bits 38 to 56 of the slice on their base clock leaves, where releases 1.0 and 1.1 put those 19 base registers behind two new clock gates. The base slice is release 1.0's, byte for byte. **Release 1.2 is signed off, both revisions at both levels.** The base slice, the base top, the ECO slice and the ECO top each give `SIGNOFF PASS` under the release bars on the layouts that one clone built from an empty build folder, with every own check passing on both revisions (run records Release runs 3 and Release runs 4). The ECO top's release run was made alone after the other three, in the same clone, since its first start did not end within its session.

- The merge stage registers its slice ready from the upstream stage's item of the next cycle, which the upstream stage gives for both outcomes of its pop, in the result and the spill chains (Specification, section Result merge and emit framing). Two directed cases of the engine bench, `row_pairs` and `spill_pairs` in `make engine-directed`, time every pair of slices of a row against a bound counted from the specification's registers: release 1.1's RTL misses it by 62 to 65 cycles on every pair with slice 3 or 7, and the mended RTL meets it on every pair (run record Merge stage rate).
- The top is laid out again from synthesis on the same floorplan, with the same outline, pins, pin order and slice places (run record Top placement 5); the frozen check of the base top holds them against release 1.0's routed top, rebuilt by `make release-1.0-top`.
- The ECO writes the hold of key-state bits 38 to 56 into their data path, so it adds no clock gate, and the ECO slice's frozen check excepts only the 22 flops that the ECO adds; it adds 293 cells and moves 2, 295 against the goal of 300 (run record ECO layout 3).
- The routed netlists of both revisions give the frozen slice RTL's port trace over the sustained workload (run record Trace comparison 4).
- The engine's throughput is release 1.1's: 4.0000 events per cycle on the sustained workload and on three of the four long runs, and 133 refused cycles (3.9838) on the 256-key set of seed 949 (`make engine-throughput-long` at `7dd7814`), a listed miss.

| Target | Limit | Base revision, release 1.2 | ECO revision, release 1.2 | Run | Commit |
|---|---|---|---|---|---|
| Setup at SS with OCV | 1,176 ps, slack >= 0 | slice +82.1 ps; top +16.4 ps; flat across both levels +7.4 ps | slice +21.0 ps; top +16.4 ps; flat +6.3 ps | Release runs 3 and 4; Top placement 5 (flat) | 60b064c; ECO top 31399bd |
| Hold at FF | slack >= 0 | slice +5.7 ps; top +12.6 ps; flat +6.1 ps | slice +4.2 ps; top +12.6 ps; flat +5.0 ps | Release runs 3 and 4; Top placement 5 (flat) | 60b064c; ECO top 31399bd |
| Clock insertion, top port to every flop and SRAM | <= 595 ps, skew <= 100 ps | 483.2 ps at SS with 77.7 ps of skew, 335.4 ps at FF with 60.8 ps, flat | 483.2 ps at SS with 77.7 ps of skew, 335.4 ps at FF with 60.8 ps, flat | Top placement 5; Release runs 3 | 60b064c |
| Scan shift clock | 100 MHz | met in shift mode at both levels: setup +6.7 ns slice, +6.9 ns top at SS | met: setup +6.7 ns slice at SS | Release runs 3 | 60b064c |
| Slice port register skew | 30 ps from the mean arrival | 17.8 ps | 18.0 ps | Release runs 3 | 60b064c |
| SLVT share | <= 25% of cells | slice 5.8%, top 22.7%, engine 9.3%, routed | slice 5.8%, engine 9.3% | Release runs 3 (own checks) | 60b064c |
| Top outline, pins and pin order | frozen against release 1.0 | 723.60 x 361.80 um, 0 changes of pins, pin order or outline | the base top's layout, its own shapes compared (`make eco-top-frozen`: same) | Release runs 3 | 60b064c |
| Slice clock tree, pins and outline | frozen against the base slice | release 1.0's slice | 0 changes but the 22 flops that the ECO adds | ECO layout 3; Release runs 3 | 60b064c |
| ECO cells added or moved per slice | <= 300 | | 295 (293 added, 2 moved) | Release runs 3 | 60b064c |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.22%; top 2.26% VDD and 1.88% VSS at the bump feed points that make writes | slice 0.22%; top 2.26% VDD and 1.88% VSS | Release runs 3 and 4 | 60b064c; ECO top 31399bd |
| Power, sign-off's estimate at TT | no limit | slice 94.0 mW; top 789.4 mW | slice 94.1 mW; top 790.2 mW | Release runs 3 and 4 | 60b064c; ECO top 31399bd |
| Planned size, synthesized | slice 32,000, top 41,000 cells (up to 1.5 times) | slice 32,249; top 57,236 | slice 32,316 | Release runs 3 | 60b064c |
| Emit and spill drain | one record per cycle from each row while it has records waiting | 278 or 279 cycles from the watermark beat to `tlast` for every pair of slices of a row with 128 keys each, against 280 due (RTL) | the base's top | Merge stage rate | 863eded |
| Engine throughput, hashed keys | 4 events per cycle | 4.0000 on the sustained workload and three long runs; **3.9838** on the 256-key set of seed 949 (miss), RTL | the base's top | Release runs 3 | 7dd7814 |
| Slice ports cycle-exact with the frozen RTL | every port, sustained workload | match over 8,771 cycles and 18,624 transfers, routed netlists and current RTL | match, routed netlists; the saturating workload matches the ECO model | Trace comparison 4 | 60b064c |

The layout, sign-off and own-check figures of this table come from the layouts that one clone of the repository built from an empty build folder for release 1.2, and from the runs on them there (run records Release runs 3 and Release runs 4); the inputs of those runs are those of commit `60b064c`, with the record of figures of `31399bd` for the ECO top's run, and the figures marked RTL come from simulations of the RTL at the commit given. The base slice is release 1.0's (DEF md5 `3c24dc94`), the top's DEF md5 is `b2cfb187` and the ECO slice's `97d3a119`.

## What is closed and what is open

Closed:

- The specification, the interface chapter and the review table (`doc/`), the reference model (`model/`, which takes the revision as a setting) and the full RTL at its planned size (`rtl/`), frozen at commit `ef5b8f5` but for the arming of its assertions in simulation.
- Both testbenches pass every run on the RTL, with coverage and mutant analysis passing at both levels, and the reset runs pass with the whole slice and the whole engine started at random (run record Reset from a random start).
- Seven faults of the pane-combine loop each fail the slice bench, in every whole sign-off run of the base slice (run records Slice faults 1 and Clean rebuild 2).
- The pane control's boundaries: the directed case `pane_crossings` has watermarks cross every number of panes from 1 to 12 at every window length, with events at the edges of each new pane, and puts each boundary P + iL, for i from 1 to 11, just past the largest time. It passes on the RTL and fails on a fault that marks boundary P + 7L past the largest time, which every sign-off bench run and every other directed case passes, since no other case crosses six, seven or eight panes; CI runs it on that fault (`make engine-directed-fault`, run record Pane crossings).
- Release 1.0: a clean `make signoff` rebuilds both revisions at both levels with no hand step, every own check passes on both revisions, and all four configurations give `SIGNOFF PASS` under the release bars at one commit; the base netlists are frozen at `a229a55` (run records Clean rebuild 2, Clean rebuild 4 and Release runs 2).
- Release 1.0: the port traces of all eight slices and of the engine over the sustained workload match the frozen RTL, for the routed netlists of both revisions and for the RTL (`make trace-compare`, `make eco-trace`, run record Trace comparison 1).
- Release 1.1: at commit `23f6d04` the base slice, the base top, the ECO slice and the ECO top each give `SIGNOFF PASS` under the release bars on the layouts that a clean clone built from an empty folder, with the top's outline, pins and pin order frozen against release 1.0's routed top, and every own check passes on both revisions (run record Clean rebuild 5).
- Release 1.1: the routed netlists of the 1.1 top, with the slices of either revision, give the frozen slice RTL's port trace over the sustained workload, and so does the 1.1 RTL (`make trace-compare`, `make eco-trace`, run record Trace comparison 3). The command queue model refuses the 1.1 RTL's cycles on the bench's long cases cycle for cycle (`make queue-model-bench`, run record Queue model 1).
- Release 1.2: the merge stages drain one record per cycle from each row while it has records waiting, which two directed cases check against a bound counted from the specification (run record Merge stage rate); the top is laid out again on the same floorplan (run record Top placement 5), and the base slice, the base top, the ECO slice and the ECO top give `SIGNOFF PASS` under the release bars, with every own check passing and the routed netlists of both revisions giving the frozen slice RTL's port trace (run records Release runs 3, Release runs 4 and Trace comparison 4).
- The ECO revision: planned and reviewed (design review, third table), written as patches in `eco/`, with slice and engine cases that each revision fails on the other's RTL (run records ECO RTL 1 and ECO engine 1), made by a scripted stage on the routed base slice with its pins and outline frozen (`make eco-layout`). In release 1.2 its clock tree is the base slice's with only the 22 flops that the ECO adds, 295 cells are added or moved against the goal of 300, and the frozen check excepts only those flops (run record ECO layout 3); in releases 1.0 and 1.1 it added or moved 299 cells and put 19 base registers behind two new clock gates, which that check excepted (run record ECO layout 2).
- Hand-off views of both revisions at both levels, with Liberty and SPEF per corner and constraints per mode written by the timer (`make handoff`, `doc/integration.rst`).

Open (with their figures in `signoff/pending` where they are the sign-off's):

- Release 1.2 was built from an empty folder and signed off as separate make targets in one clone, in the order that the machine's memory allowed, not by one uninterrupted `make signoff` (run records Release runs 3 and Release runs 4).
- The merge stage cases `row_pairs` and `spill_pairs` meet their bounds by one cycle or none, since the bounds are counted from the registers that the specification names: a register that timing closure adds on either path fails them although the rate still holds (run record Merge stage rate). The bench's `spill` case, run with both ports always ready, fails its own drain allowance twice on both revisions (64 records in 386 cycles against 112, and 3 in 169 against 82). The cause is the allowance. Each close waits behind the tag misses queued ahead of it, which leave by the one spill port at a record a cycle, and the allowance does not count the 386 and 177 spill records owed at those watermark beats (`make engine-spill-drain`, run record Spill drain allowance). The bench is left as it is, since it is an input of release 1.2's sign-off. Six of the twelve sign-off bench runs have a port below full ready and so check no upper drain bound.
- Release 1.1's sign-off rests on one clean rebuild whose `make signoff` was split after its second step, with the same targets run in the same folder (run record Clean rebuild 5); no single `make signoff` of release 1.1 has run from start to end. The hand-off views of release 1.1 were written by `make handoff` from the working build, whose layouts equal the rebuild's (run record Hand-off 2), and not in the rebuild's folder.
- The engine's throughput over long runs: release 1.0 takes 3.9937 events per cycle over four times its sustained workload (run record Engine throughput 1). The release 1.1 RTL takes 4.0000 on the sustained workload and on three of four long runs, and 3.9838 on the 256-key set whose busiest slice holds 54 keys, which needs 61 queue entries where the cell limit allows 32 (run record Engine throughput 2, chapter Command queues). Two depths were tried against the cell limit, 32 (built) and 36 (61,431 synthesized cells, 169.5 ps short at synthesis). A private queue of 61 entries per slice cannot fit at all, since its flops alone (8 x 61 x 63 = 30,744) and the rest of the top exceed the limit. A third organisation, an overflow queue per bus strip that the strip's four slices share, was modelled: 16 entries per slice and 48 per strip, with two moves per cycle into the private queues, refuse no cycle in any planned set, at about 57,500 cells estimated from unit costs; written in RTL outside the release, it takes 4.0000 events per cycle on all four long runs in 60,695 synthesized cells, but its room check, which crosses the die between the pane control and the bus strips, misses the clock by 481 ps at global route (run records Queue model 2 and Pooled queues RTL 1).
- The sign-off bench alone still passes the fault of boundary P + 7L: the case that catches it is a directed case, since the sign-off command caps its bench at twelve runs, and the sign-off command's mutant and coverage checks do not run the directed cases, which run in Verilator on the RTL only (run record Pane crossings).
- The RTL's assertions do not run in the four-state simulator: `check_arm` starts from an unknown reset there and never arms, so the four-state runs of the benches rest on their record comparisons alone (run record Command queue review tests). `check_arm` is shared with the frozen slice RTL and was left as it is.
- Surviving mutants: on the release 1.2 RTL the engine's mutant check catches 29 of 30 and 19 of 20 control mutants, one more control mutant set aside by the sign-off command's rule and redrawn; the survivors are the slice's settle reset and pane-read enable, which release 1.0 proved equal at the slice's ports (run record Release runs 3). On the ECO revision's RTL the ECO top's release run caught 29 of 30 and 18 of 20, the third survivor being the cursor wait below (run record Release runs 4). On release 1.1 it caught 29 of 30 and 18 of 20, with the cursor wait, which changes only when a record leaves, an outcome that the interface leaves free, among the survivors (run records Engine mutants 1 and Engine mutants 2). The spill merge's share mutant (survivor 93 of release 1.0) is caught by the spill share test. The slice's three survivors are proved equal to the RTL at its ports, 17 in both modes and 109 and 9 in functional mode only; the proofs of 9 and 109 do not cover shift mode (run record Surviving mutants of the slice testbench).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests, checks that the generated test cases match their generators, runs the engine's directed cases and shows that one of them fails on a planted fault of the pane control, runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, takes the slice through synthesis, floorplan and placement with its early sign-off run and an equivalence proof against the RTL, places the top on views of the placed slice, and holds both placed levels to the floorplan and scan targets. It takes about 20 minutes.

`make signoff-slice` rebuilds the slice from synthesis to GDS and runs its whole sign-off, and `make signoff-top` does the same for the top, whose flow ends with the timing ECO and the final stage. `make eco` builds and tests the ECO revision's RTL from the patches in `eco/`, `make eco-layout` makes the ECO on the routed base slice, and `make signoff-eco-slice` and `make signoff-eco-top` sign off the ECO revision (`flow/slice/eco.tcl`, with `flow/slice/eco_polarity.tcl` for the polarity of the new logic). `make signoff` runs all of these and the project's own checks on both revisions. `make handoff` gathers the views of both revisions at both levels in `build/handoff/base` and `build/handoff/eco`. `make trace-compare` and `make eco-trace` compare the port traces of the routed netlists and the current RTL with the frozen RTL, and `make eco-trace-saturate` checks a saturating workload on the ECO revision's netlists against its model. The directed engine cases (`make engine-directed`) and the planted fault that one of them must fail (`make engine-directed-fault`) are steps of CI. Proofs of surviving mutants, the long workloads (`make engine-throughput-long`), the split of the spill case's failed drains (`make engine-spill-drain`) and the command queue model (`make queue-model`) run outside CI (`tests/slice_proofs.mk`, `tests/engine_proofs.mk`, `tests/queue_model.mk`). `make checks` runs the project's own checks of what the sign-off command does not measure (threshold flavours, unknown outputs after reset, scan shift through every chain, clock insertion and skew, flat timing, reset from random start states).

The project needs the `signoff` command on the machine, which is its sign-off, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions, plus OpenROAD, Verilator, KLayout and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, command queue plan, design review, integration notes |
| `rtl/` | SystemVerilog of the top and the slice, file list in `rtl/files.f` |
| `tb/` | testbenches and the project's SRAM models |
| `model/` | transaction-level reference model and the command queue model |
| `tests/` | case generators and their cases, model tests, faults, mutant proofs |
| `eco/` | the saturation ECO's patches, its rules and its design description |
| `constraints/` | timing constraints by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and finishing scripts |
| `tools/` | tool include, synthesis script, tool notes |
| `scripts/` | the floorplan check, the project's own checks and the trace comparison |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and report excerpts |
