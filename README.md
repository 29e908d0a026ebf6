# Amber-SWAG

Amber-SWAG is the keyed sliding-window aggregation engine of a stream-offload ASIC. It takes events, watermarks and configuration packets on a 512-bit AXI4-Stream ingest, keeps a sum, a count and a maximum per key over a window of one to eight panes, and emits one result record per live key on a 256-bit AXI4-Stream each time a pane closes, with tag misses and late or early events on a 128-bit spill stream. It is built in ASAP7 for 850 MHz as a top, `swag`, over eight hardened slices, `swag_slice`, each holding 128 keys in 12 SRAM macros (96 in all).

![Placed top: eight slices in two rows, bus strips north and south](doc/images/swag_placed.png)

## Targets and results

Figures are from the RTL at commit `a5b9f98` (the RTL frozen at `ef5b8f5`, with every assertion armed once its reset has held, which leaves both synthesized netlists unchanged) and the runs named beside them, whose records are in `runs/`. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, with OCV | 1,176 ps, slack >= 0 | slice +82.1 ps; top +19.2 ps; flat across both levels +10.5 ps | Slice sign-off 4; Top sign-off 2; Top ECO 1 |
| Hold at FF | slack >= 0 | slice +5.7 ps; top +11.4 ps; flat +6.1 ps | Slice sign-off 4; Top sign-off 2; Top ECO 1 |
| Clock insertion, top port to every flop and SRAM | <= 595 ps, skew <= 100 ps | 536.5 ps at SS with 83.9 ps of skew, 383.5 ps at FF with 79.1 ps, flat | Top ECO 1 |
| SLVT share | <= 25% of cells | slice 5.8%, top 11.9%, engine 6.7% of 391,867 cells, routed | Top route 2; Top ECO 1 |
| Slice utilization | 54% | 54.0% at placement, 57.2% after clock tree and hold repair | Slice placement 2; Slice sign-off 3 |
| Slice outline | near square | 145.0 x 145.0 um die | Slice sign-off 3 |
| Top outline | 2:1 | 723.60 x 361.80 um | Top placement 3 |
| Channels between slices | <= 12 um | 11.88 um central, about 10 um between columns | Top placement 3 |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.21% VDD and 0.22% VSS; top 2.35% VDD and 1.87% VSS at the bump feed points, on the final layout | Slice sign-off 4; Top sign-off 2 |
| Engine throughput, hashed keys | 4.00 events per cycle | 4.00 | engine testbench, workload run |
| Slice throughput | 1 per cycle, 0.5 in a sweep, sweep <= 300 cycles | 1.00, 0.51, 284 cycles | slice testbench, workload run |
| Planned size, synthesized | slice 32,000, top 41,000 cells (up to 1.5 times) | slice 32,249, top 41,516 | Slice sign-off 4; Top sign-off 2 |
| Engine size as placed (requirements' estimate) | about 214,000 cells and 96 macros | 371,624 instances with 96 macros: 8 x 38,559 in the slices (3,258 of them taps) and 63,152 in the top (10,496 taps) | placed stages of the layouts of Slice sign-off 4 and Top sign-off 2 |

## What is closed and what is open

Closed:

- The specification, the interface chapter and the review table (`doc/`), the reference model (`model/`) and the full RTL at its planned size (`rtl/`), frozen at commit `ef5b8f5` but for the arming of its assertions in simulation (design review, change 29).
- Both testbenches pass every run on the RTL, with coverage and mutant analysis passing at both levels (run record CI function checks 1), and the reset runs pass with the whole slice and the whole engine started at random (run record Reset from a random start).
- The slice is routed to GDS and passes its whole sign-off run (`SIGNOFF PASS swag_slice`, run record Slice sign-off 4).
- The top is routed to GDS on the slice's signed-off views, with a scripted timing ECO on the routed database (`make eco-top`, run record Top ECO 1). Its whole sign-off run passes: `SIGNOFF PASS swag`, 29 checks passed (run record Top sign-off 2).
- The project's own checks pass on both routed levels: flat timing in both modes at SS and FF, flat insertion and skew, SLVT share, the scan shift of every chain of both levels, and unknown outputs after reset (`make checks`).
- Hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF written one corner to a session, the final netlist, SPEF and constraints (`make handoff`).

Open (each with its figure in `signoff/pending`):

- The functional ECO (saturating sums and counts and the overflow bit), its sign-off variant and the port-trace comparison that it needs, which have not been started.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests, checks that the generated test cases match their generators, runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, takes the slice through synthesis, floorplan and placement with its early sign-off run and an equivalence proof against the RTL, places the top on views of the placed slice, and holds both placed levels to the floorplan and scan targets. It takes about 20 minutes.

`make signoff-slice` rebuilds the slice from synthesis to GDS and runs its whole sign-off, and `make signoff-top` does the same for the top, whose flow ends with the timing ECO and the final stage. `make signoff` runs both and the project's own checks. `make handoff` gathers the views of both levels in `build/handoff/`. `make checks` runs the project's own checks of what the sign-off command does not measure (threshold flavours, unknown outputs after reset, scan shift through every chain, clock insertion and skew, flat timing, reset from random start states).

The project needs the `signoff` command on the machine, which is its sign-off, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions, plus OpenROAD, Verilator, KLayout and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of the top and the slice, file list in `rtl/files.f` |
| `tb/` | testbenches and the project's SRAM models |
| `model/` | transaction-level reference model |
| `tests/` | case generators and their cases, model tests |
| `constraints/` | timing constraints by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and finishing scripts |
| `tools/` | tool include, synthesis script, tool notes |
| `scripts/` | the floorplan check and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and report excerpts |
