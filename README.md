# Gasherbrum-LTM

Gasherbrum-LTM is the local tone-map temporal stabilizer of an automotive camera ISP.
It maps 20-bit linear RGB from four camera pipes to 12-bit RGB, one pixel per cycle per pipe, with a gain interpolated from a bilateral grid of 16 x 12 cells by 16 log-luminance bins.
Each pipe's grid is refreshed once per frame by a recursive blend of the previous grid with new statistics, so the gain changes smoothly from frame to frame.
The design is implemented in ASAP7 at 1.06 GHz under end-of-life derates: the partition `ltm_pipe` (one pipe, six 256x128 memories) is placed four times under the top `ltm_top` (grid stream receiver, three staging memories, blend engine, register file, AHB-Lite slave and another block's crossing bus).

![ltm_top routed](runs/ltm_top/route.png)

The design is **not signed off** as a whole. The partition `ltm_pipe` is: its whole `signoff` run gives SIGNOFF PASS, first in run pipe-final-5 (runs/ltm_pipe/07_hand_eco.rst) and again, with every figure the same, in `make signoff` from a clean clone (run clean-2, runs/make_signoff.rst). The top `ltm_top` is routed to GDS through its ECO round (run top-final-2: the ECO round of commit c62ce5b on the stage route of run clean-2, runs/ltm_top/08_eco_repair_order.rst), and its whole `signoff` gives SIGNOFF OPEN with the current pending list (run top-pending-2): setup -33.0 ps at SS (-37.2 ps at the output `gs_ready`), hold -26.8 ps at FF in both modes, slew, clock slew on one pin and port skew, 69 nets with short jogs on M8, static IR drop (2.58% at the top's own cells by the project's solve; the tool's 3.52% lumps each partition's current) and the n-well item open as a fault of the tool. Every miss is listed in `signoff/pending`.
The top's latest sign-off is run top-final-3 (the ECO round of commit 1feb495, runs/ltm_top/09_clock_balance.rst), which rebalanced the register tree's late west branch on routed wires: port skew 47.5 ps at SS (from 91.0 ps; 1 of 133 port registers over 47.2 ps), setup -50.0 ps at SS on 3 endpoints (from 20), output setup -18.0 ps at `gs_ready`, the pixel inputs' setup met; but hold -41.9 ps at FF on 385 endpoints (-14.6 ps at TT), from the east branch into the west one, whose clock that round's hold repair saw early on an estimated net, a clock transition of 100.3 ps at TT on one pin, 2 M8.S.5 markers in DRC (SIGNOFF FAIL on drc, the rest open as listed), and `make ir-partitions` 2.58% on VSS. Its `--record` rewrote `runs/signoff.csv`, and `signoff/pending` gives its figures first. The flow as committed (commit 417f3a8, without that round's move of the branch's clock) ran through its ECO round and final database (runs top-eco-14 and top-final-4) but was not signed off; the table below still gives the top's figures of run top-final-2 where it names that run.
The picture shows the routed top of run top-final-2 (cells and M6 and M7 wires): four partitions in two rows, crossed by the pixel buses on M7, around the spine, which holds the staging memories, the blend engine and the crossing-bus stages.

## Targets and results

Figures name the run that made them; the commit is the one that added the run record.

| Target | Limit | ltm_pipe | ltm_top | Run |
|---|---|---|---|---|
| Core clock 943 ps, SS 0.63 V 100 C, end-of-life derates | slack >= 0 | sign-off +4.3 ps at SS, +139.1 ps at TT, +191.8 ps at FF | sign-off -33.0 ps at SS (20 endpoints), -37.2 ps at the output `gs_ready`; flat across the hierarchy -97.5 ps | pipe-final-5 and clean-2, top-final-2 |
| Placed slack within 5% of the period | -47 ps | met | met | as above |
| Fabric clock 2.0 ns | slack >= 0 | | placed +536.0 ps | top-place-4 |
| Pixel latency | 20 cycles | 19 | 19 (pass-through) | bench `workload` |
| Grid update cycles x blend lanes | 3,200 | 3,126 x 1 | | bench `workload` |
| Cells (specification's estimate) | 26,000 / 17,000 | 36,623 synthesized | 29,553 synthesized, one lane; 64,498 routed | clean-2, top-final-2 |
| SLVT share of cells | 32% | 20.3% on the final layout | 6.6% on the final layout | `make slvt-share-pipe` (clean-2), `slvt-share-top` (top-final-2) |
| Hold, FF, end-of-life derates | slack >= 0 | sign-off +9.1 ps at FF (+25.9 ps at SS, +17.9 ps at TT) | sign-off, both modes: -23.5 ps at SS, -23.7 ps at TT, -26.8 ps at FF (one path behind a clock sink buffer at SS and TT, 55 endpoints at FF); flat -26.8 ps at FF | pipe-final-5 and clean-2, top-final-2 |
| Partition utilization | 54% at sign-off | 54.8% at sign-off | top 76.0% (cells, taps and macros over the core) | pipe-final-2, top-final-2 |
| Partition rectangle | near 1.6:1 | 1.60:1, core 206.064 x 128.520 um | | pipe-place-2 |
| Channels | at most 12 um | | 11.98 um | top-place-4 |
| Static IR drop | 0.5% / 2.5% | 0.44% (VDD), 0.31% (VSS) | `make ir-partitions` with each partition's current spread over its pins: top cells 2.58% (VDD), 2.33% (VSS), open; partitions' pins 0.93%; sign-off's own 3.52% (VDD), 3.53% (VSS) lumps each partition's current at one node | pipe-final-5 and clean-2, top-final-2 |
| Slew | 80 ps | 0 pins over, worst 78.2 ps at SS | 1,254 pins over at SS, worst 429.6 ps, open | pipe-final-5 and clean-2, top-final-2 |
| DRC, LVS (sign-off's own) | clean | pass (DRC on 59 of 294 windows) | DRC pass (327 of 1,634 windows; 4 markers of M8.S.5 in run clean-2); LVS fails on 3,208 n-wells inside the partitions, open as a tool fault (`make well-taps-top`: none of 4,513 n-wells without a tap) | pipe-final-5 and clean-2, top-final-2 |
| Clock wire above the leaf buffers on trunk layers | 95% | 85.7% on the final layout, open | 95.6% (`core_clk`), 96.9% (`fabric_clk`) | `make trunk-share-pipe` (clean-2), `trunk-share-top` (top-final-2) |
| Bench, coverage, mutants | pass | pass | pass | `make ci` |
| Four-state reset simulation | no unknown control output | | clean | `make reset-xcheck` |
| Scan flush | every chain shifts | 4 chains, 4,590 flops, final netlist | 22 chains, 25,948 flops, final netlist | `make scan-flush-pipe` (clean-2), `scan-flush-top` (top-final-2) |

Runs are listed in runs/runs.rst, with a record of each that decided something. The figures of both levels marked clean-2 come from one `make signoff` in a fresh clone with an empty build folder (runs/make_signoff.rst), whose last stages and both sign-off runs ran at commit 089c6ca; its `--record` wrote `runs/signoff.csv` (the partition's 16 figures unchanged from run pipe-final-5, the top's new). The partition's earlier sign-off figures (runs pipe-final-2 to pipe-final-5, the same timing) are from commits 1c8fba8 to 9184b5b; earlier placement figures from 8aba889 and 9826dcf; the bench figures from 62f2ef6. The top's figures marked top-final-2 come from its ECO round of commit c62ce5b run on the stage route of run clean-2 (whose inputs did not change), its final database and a whole `signoff run --record` on it, which rewrote the top's rows of `runs/signoff.csv` (runs/ltm_top/08_eco_repair_order.rst). The end-of-life records are runs/ltm_pipe/end_of_life.rst and runs/ltm_top/end_of_life.rst.
Figures that involve the memory rest on its typical-only view and are estimates, as are the top's placement, tree and global-route figures, which rest on estimated parasitics and the partition's early views.
The cell counts are off the specification's estimates: the partition by 41% and the top by 75% at the smallest lane count (BLEND_LANES = 1, chosen because it is nearest).
The top without partitions synthesizes to 35,407 cells at two lanes, 42,056 at three and 46,772 at four.

## Status

Closed: specification, reference model, RTL of both levels, the self-checking testbench (12 runs, about 20 s in Verilator), coverage and mutants at both levels (coverage in CI), constraints by mode, the automotive set-up, the partition's flow to GDS and hand-off views with SIGNOFF PASS (runs pipe-final-5 and clean-2), the top's flow to GDS through its ECO round, and `make signoff` end to end from a clean checkout (run clean-2: 4 h 14 min from the clone to the end of the project's checks, with two restarts on the same build folder).

**RTL freeze** is declared at commit a0e9667, the last change to `rtl/`. Any later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

Open (each miss is in `signoff/pending`, the project's own under `project:` keys):

- the top's sign-off (run top-final-2; runs/ltm_top/08_eco_repair_order.rst): setup -33.0 ps at SS on 20 endpoints (a pixel input into `u_pipe0`, and the grid stream's ready register to its port at -37.2 ps; -97.5 ps flat, inside a partition), hold -23.5 ps at SS and -26.8 ps at FF in both modes (from `u_regfile.write_data[9]` into `write_data[10]/SI`, whose clock pin the ECO round gave a buffer of its own; 55 endpoints at FF), 1,254 pins over the slew limit at SS (worst 430 ps, the inputs of port buffers at the end of pixel crossings over the partitions), a clock transition of 79.7 ps at TT at one synchronizer, port registers up to 91.0 ps from the mean, 69 nets with short jogs on M8 (the detailed router takes its layers from `set_routing_layers` alone and refuses its own top layer as deprecated; with an obstruction on M8 it did not converge, run top-ecodr-1), though the DRC deck finds no marker on its windows now, and a static drop of 2.58% at the top's own cells (`make ir-partitions`) against 2.5%. Against run clean-2 the ECO round of commit c62ce5b took setup from -99.1 ps to -33.0 ps, the scan inputs' shift-mode hold misses (-94.9 ps) away, the slew misses from 2,228 to 1,254 pins and the clock transition from 186.1 ps on 10 pins to 79.7 ps on one; function-mode hold, which had passed, now misses, and port skew grew from 67.2 ps to 91.0 ps;
- the partition's trunk share of 85.7% (runs/ltm_pipe/05_rebuild_ir_and_slew.rst);
- the top's global route leaves overflow: 173 in the stage's route (part of it in the spine over the staging memories, DR7) and 191 in the ECO round's route from scratch (117 in run clean-2); the stage's detailed route ended with two shorts on M6 against a partition's blockage, the ECO round's with none;
- the size estimates.

One of the top's `signoff` items is open as a fault of the tool, with a check of the project's own standing in (the row starting 'tool:' in `signoff/pending`), and a second item's figure is wrong in kind as well as missed. Both were tried again with signoff 1.6d (runs top-recheck-1, clean-2 and top-final-2) and gave the same results:

- `lvs` wells: at the top the check counts the n-wells inside the partitions' layout but not the partitions' taps. `make well-taps-top` (scripts/well_taps.py) merges the n-wells through both levels and counts the taps of both: none of 4,513 n-wells without a tap (runs clean-2 and top-final-2).
- `ir`: the top's analysis draws each partition's whole current from one node tied to the middle of each of its 24 M6 supply pins, so most of its 3.52% is current flowing along the partition's own pins. `make ir-partitions` (scripts/ir_partitions.py) solves the same network twice, with the current lumped as the tool has it and spread over the pins, and judges the spread case: the top's cells against 2.5%, the partitions' pins against 2.0% (the top's limit less the partition's own 0.5%). It uses a switching activity of its own (0.1), not the bench's. It passed on run top-final-1 (2.40% at the top's cells) and fails on run clean-2, the top after its ECO round: 2.63% at the root buffer of a blend FIFO entry's gated clock, so the item is a miss of the design too, and its row in `signoff/pending` leads with that figure; on run top-final-2 it gives 2.58% at the same kind of buffer.

The gate-level failure of the stress test on the top's final netlist in run top-final-1 was the bench's, not the netlist's (runs/bench_stress.rst): its stimulus depended on the simulator's order of two clock blocks, and its scoreboard could not follow an unresolved grid. Both are fixed in the bench, and with the fixed bench the top's gate-level check passes every run on the synthesized and the final netlist (run top-recheck-1).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants` at both levels, the partition flow through global placement with its checks, `signoff run --early` at both levels |
| `make signoff` | both levels from their sources to GDS, whole `signoff run` of each with `--record`, then the project's checks, at a fixed thread count (8); the top's stages run beside the partition's (on its early views) and both detailed routes may run at once (about 45 GB at the peak in run clean-2, the top's sessions first in line for the kernel's out-of-memory stop); `SIGNOFF_ROUTE_AFTER=build/ltm_pipe/6_final.odb` runs them one after the other |
| `make ltm_pipe` | partition flow to GDS, hand-off views (`ltm_pipe-views`), summaries, scan flush and pictures |
| `make ltm_pipe-views-early` | the partition's early views from its clock tree, on which the top is built |
| `make ltm_top` | top flow to GDS: floorplan, placement, stitch, tree, global and detailed route on the early views; ECO, final database and GDS on the final views (`LTM_TOP_FINAL_FROM=5_2_route` finalizes without the ECO) |
| `make cases` | regenerate the golden case |
| `make pictures` | remake the committed layout pictures from the flows' images |
| `make reset-xcheck`, `make slvt-share-pipe`, `make trunk-share-pipe`, `make scan-flush-pipe`, `make scan-flush-top`, `make scan-flush-fails`, `make flat-timing`, `make flat-timing-fails`, `make well-taps-top`, `make well-taps-fails`, `make ir-partitions`, `make ir-partitions-fails` | the project's own checks |

`build/` holds every result and can be a link to a folder elsewhere; `make` rebuilds all of it from the committed files.
