# Amber-SWAG

Amber-SWAG is the keyed sliding-window aggregation engine of a stream-offload ASIC. It takes events, watermarks and configuration packets on a 512-bit AXI4-Stream ingest, keeps a sum, a count and a maximum per key over a window of one to eight panes, and emits one result record per live key on a 256-bit AXI4-Stream each time a pane closes, with tag misses and late or early events on a 128-bit spill stream. It is built in ASAP7 for 850 MHz as a top, `swag`, over eight hardened slices, `swag_slice`, each holding 128 keys in 12 SRAM macros (96 in all).

![Placed top: eight slices in two rows, bus strips north and south](doc/images/swag_placed.png)

## Targets and results

The design is not signed off. The last clean rebuild, `make signoff` from an empty build folder at commit `f9ec908` (run record Clean rebuild 1), gives `SIGNOFF PASS` at both levels, but the project's own flat clock check misses the 100 ps skew limit by 0.1 ps, and the engine misses 4.00 events per cycle on a workload four times the sustained one. Figures below are from that rebuild unless another run is named. The flow at `92573f1` balances the clock after routing and passes the clock check (run record Top ECO 3), without a whole sign-off run yet. The RTL is the one frozen at `ef5b8f5`, with every assertion armed once its reset has held (design review, change 29), which leaves both synthesized netlists unchanged. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, with OCV | 1,176 ps, slack >= 0 | slice +82.1 ps; top +7.5 ps; flat across both levels +7.3 ps | Clean rebuild 1 |
| Hold at FF | slack >= 0 | slice +5.7 ps; top +9.2 ps; flat +6.1 ps | Clean rebuild 1 |
| Clock insertion, top port to every flop and SRAM | <= 595 ps, skew <= 100 ps | 530.9 ps at SS with **100.1 ps** of skew (miss), 383.0 ps at FF with 86.7 ps, flat | Clean rebuild 1 |
| SLVT share | <= 25% of cells | slice 5.8%, top 11.9%, engine 6.7% of 393,037 cells, routed | Clean rebuild 1 |
| Slice utilization | 54% | 54.0% at placement, 57.2% after clock tree and hold repair | Slice placement 2; Slice sign-off 3 |
| Slice outline | near square, frozen at 20,900 to 21,150 um2 | 145.0 x 145.0 um die, 21,030 um2 | Clean rebuild 1 |
| Top outline | 2:1, frozen at 260,500 to 263,100 um2 | 723.60 x 361.80 um, 261,798 um2 | Clean rebuild 1 |
| Channels between slices | <= 12 um | 11.88 um central, about 10 um between columns | Top placement 3 |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.21% VDD and 0.22% VSS; top 2.35% VDD and 1.87% VSS at the bump feed points | Clean rebuild 1 |
| Engine throughput, hashed keys | 4.00 events per cycle | 4.00 on the sustained workload (8,192 beats in 8,199 offered cycles); **3.99** over four times its length (miss) | engine testbench; Engine throughput 1 |
| Slice throughput | 1 per cycle, 0.5 in a sweep, sweep <= 300 cycles | 1.00, 0.51, 284 cycles | slice testbench, workload run |
| Planned size, synthesized | slice 32,000, top 41,000 cells (up to 1.5 times) | slice 32,249, top 41,516 | Clean rebuild 1 |
| Engine size as placed (requirements' estimate) | about 214,000 cells and 96 macros | 371,624 instances with 96 macros: 8 x 38,559 in the slices (3,258 of them taps) and 63,152 in the top (10,496 taps) | Clean rebuild 1 |
| Slice ports cycle-exact with the frozen RTL | every port, sustained workload | match over 8,768 cycles and 16,510 transfers, routed netlists and current RTL | Trace comparison 1 |
| ECO cells added or moved per slice | <= 300 | ECO not built; the patched RTL synthesizes to 130 cells more | ECO RTL 1 |

## What is closed and what is open

Closed:

- The specification, the interface chapter and the review table (`doc/`), the reference model (`model/`, which takes the revision as a setting) and the full RTL at its planned size (`rtl/`), frozen at commit `ef5b8f5` but for the arming of its assertions in simulation.
- Both testbenches pass every run on the RTL, with coverage and mutant analysis passing at both levels, and the reset runs pass with the whole slice and the whole engine started at random (run record Reset from a random start).
- Seven faults of the pane-combine loop (each forwarding distance, the second step's waits, the pending steps ahead of an event) each fail the slice bench (run record Slice faults 1).
- A clean `make signoff` rebuilds both levels with no hand step and gives `SIGNOFF PASS swag_slice` and `SIGNOFF PASS swag`. The slice repeats its recorded run byte for byte. Every stage of both levels reruns on a change of its inputs' content (run record Clean rebuild 1).
- The top repairs hold to the ECO's margin after the clock tree and global route, and its routed ECO now adds 962 cells instead of 2,687 (run record Top ECO 2).
- The port traces of all eight slices and of the engine over the sustained workload match the frozen RTL, for the routed netlists and for the current RTL (`make trace-compare`, run record Trace comparison 1).
- The ECO revision is planned, reviewed and written as patches in `eco/`, and its RTL passes every base case and its own saturation case (`make eco`, run record ECO RTL 1).
- Hand-off views of the base revision at both levels (`make handoff`).

Open (the first two with their figures in `signoff/pending`):

- The flat clock skew at SS, 100.1 ps against 100 ps on the clean rebuild. The central channel's registers arrive 50 to 60 ps sooner on extracted wires than on the global routes on which the branches are balanced (run record Clean rebuild 1). The ECO stage now balances the clock on extracted wires, and on the rebuilt top the check reads 85.4 ps (commit `92573f1`, run record Top ECO 3), with sign-off's slack and clocks groups passing (+18.0 ps setup, +9.2 ps hold), but that layout has had no whole sign-off run and no clean rebuild yet.
- The engine's throughput over a long run, 3.9937 events per cycle: keys that hash unevenly give two slices more than a sweep takes (run record Engine throughput 1).
- The netlist freeze, which waits for a clean rebuild that passes every own check.
- Surviving mutants: slice survivor 9 is proved only for a single-clock reading of it derived by hand (17 and 109 are proved at the slice's ports, 109 in functional mode), and engine survivors in the spill merge and the sweep cursor change only outcomes that the interface leaves free (run records Surviving mutants of the slice testbench and Engine mutants 1).
- The ECO revision's layout stage on the frozen slice, its sign-off configurations at both levels, their hand-off views and release 1.0.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests, checks that the generated test cases match their generators, runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, takes the slice through synthesis, floorplan and placement with its early sign-off run and an equivalence proof against the RTL, places the top on views of the placed slice, and holds both placed levels to the floorplan and scan targets. It takes about 20 minutes.

`make signoff-slice` rebuilds the slice from synthesis to GDS and runs its whole sign-off, and `make signoff-top` does the same for the top, whose flow ends with the timing ECO and the final stage. `make signoff` runs both and the project's own checks. `make handoff` gathers the views of both levels in `build/handoff/`. `make trace-compare` compares the port traces of the routed netlists and the current RTL with the frozen RTL, and `make eco` builds and tests the ECO revision's RTL from the patches in `eco/`. Proofs of surviving mutants and the long workload run outside CI (`tests/slice_proofs.mk`, `tests/engine_proofs.mk`). `make checks` runs the project's own checks of what the sign-off command does not measure (threshold flavours, unknown outputs after reset, scan shift through every chain, clock insertion and skew, flat timing, reset from random start states).

The project needs the `signoff` command on the machine, which is its sign-off, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions, plus OpenROAD, Verilator, KLayout and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of the top and the slice, file list in `rtl/files.f` |
| `tb/` | testbenches and the project's SRAM models |
| `model/` | transaction-level reference model |
| `tests/` | case generators and their cases, model tests, faults, mutant proofs |
| `eco/` | the saturation ECO's patches, its rules and its design description |
| `constraints/` | timing constraints by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and finishing scripts |
| `tools/` | tool include, synthesis script, tool notes |
| `scripts/` | the floorplan check, the project's own checks and the trace comparison |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and report excerpts |
