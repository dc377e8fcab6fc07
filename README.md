# Gasherbrum-LTM

Gasherbrum-LTM is the local tone-map temporal stabilizer of an automotive camera ISP.
It maps 20-bit linear RGB from four camera pipes to 12-bit RGB, one pixel per cycle per pipe, with a gain interpolated from a bilateral grid of 16 x 12 cells by 16 log-luminance bins.
Each pipe's grid is refreshed once per frame by a recursive blend of the previous grid with new statistics, so the gain changes smoothly from frame to frame.
The design is implemented in ASAP7 at 1.06 GHz under end-of-life derates: the partition `ltm_pipe` (one pipe, six 256x128 memories) is placed four times under the top `ltm_top` (grid stream receiver, three staging memories, blend engine, register file, AHB-Lite slave and another block's crossing bus).

![ltm_top routed](runs/ltm_top/route.png)

The design is **not signed off** as a whole. The partition `ltm_pipe` is: its whole `signoff` run gives SIGNOFF PASS, first in run pipe-final-5 (runs/ltm_pipe/07_hand_eco.rst) and again, with every figure the same, in `make signoff` from an empty build folder three times (runs clean-2, clean-3 and clean-4; runs/make_signoff.rst, runs/make_signoff_3.rst, runs/ltm_top/13_repairs_and_views.rst).
The top `ltm_top` carries the RTL repairs of commit 3a96014 (the AHB-Lite slave across a fabric reset, `gs_ready` at a core reset, the four-lane blend rate) and was laid out again from synthesis in one pass with the flow and settings of run top-final-6: run clean-4, `make signoff` from an empty build folder at commit 281337c (runs/ltm_top/13_repairs_and_views.rst). It is routed to GDS through its ECO round and the threshold-swap round, and `make ltm_top` now also writes its hand-off views (abstract LEF, Liberty and SPEF at SS, TT and FF). That layout misses timing, and its whole `signoff run --record` gave SIGNOFF FAIL (23 passed; failed: slack, clocks; open: routing, ir, lvs, electrical; with the updated pending list `--only slack,clocks` gives open for both, run clean-4-resign): setup -83.9 ps at SS on 19 endpoints (the luma curve of blend lane 0, whose path spends over 400 ps in repair buffers on long wires, then the stream inputs into `u_gs_rx`), +112.3 ps at TT, +166.4 ps at FF, output setup at `gs_ready` +14.8 ps; hold -7.3 ps at FF on 11 endpoints in both modes (+35.6 ps at SS, +11.8 ps at TT); `clocks` failed on the pending row for the clock transition, which had nothing left to match and is removed, and on port registers up to 95.7 ps from the mean (`u_gs_rx.gs_ready`); 1,634 pins over the slew limit at SS; 65 nets with short jogs on M8; static IR drop 2.656% at the top's own cells by the project's solve against 2.5% (the tool's 3.53% lumps each partition's current); the n-well item as a fault of the tool. The setup and hold misses are now pending rows with these figures (`signoff/pending`). The ECO round's own view ended at +15.7 ps of setup and -23.0 ps of hold, and the route that it makes again read -161.2 ps of setup before the threshold swaps: the gap between the round's view and its route, which was within 20 ps on the earlier layout, is the first thing to close on this one.
The layout of the RTL before the repairs (run top-final-6, commit 0aaad87, runs/ltm_top/10_threshold_swap.rst) met setup at every corner (+3.3 ps at SS) and hold in both modes (+2.0 ps at FF) with the same flow and settings; it left 1,311 slew pins, port registers 60.0 ps from the mean and 2.60% of drop open. The new netlist (29,561 cells against 29,553) placed differently: 242 overflow in the stage's global route against 173, and 77,263 cells after the ECO round against 70,559.
The picture shows the routed top of run clean-4 (cells and M6 and M7 wires): four partitions in two rows, crossed by the pixel buses on M7, around the spine, which holds the staging memories, the blend engine and the crossing-bus stages.

The top's floorplan is the 100 um spine (commit bf42b95); the rest of this paragraph is about the layout of the RTL before the repairs. A 108 um spine, the memories' 84 um plus a 12 um channel above and below, was meant to take the slew misses among the staging memories (714 of 1,047 nets in run top-final-6), where only M6 runs west-east. It was built twice and was worse both times (runs/ltm_top/11_spine_height.rst, runs/ltm_top/12_spine_return.rst): run top-spine-3 ended at -103.4 ps of setup and 1,728 slew pins at SS (the flow's summaries), and run top-spine-6, with M7 at its whole capacity in the global route and 21 M8 pairs as well, left 181 overflow over the memories in the stage's global route and stopped in its ECO round after 10,252 hold buffers (DPL-0036). The floorplan, power grid and route settings are therefore those of run top-final-6 again, and the floorplan database they build is byte for byte top-final-6's; the ECO round, run again on that layout at commit bf42b95, wrote top-final-6's database byte for byte (run top-eco-16). The straight pixel crossings that miss the slew limit do so because other wires run close beside them: the straight crossings with under 1 fF of coupling read 12.4 to 17.7 fF and 39 to 70 ps at SS and all pass, and each straight one that misses has 6.9 to 32.7 fF of coupling, up to 37.6 fF in all and 203.7 ps (run top-cross-1). A wider wire does not show at sign-off, whose extraction rules hold one width for each layer. In a scratch clone, pixel ports spread along the edge in the order of their partition pins, with M7 at its whole capacity in the global route (run top-pins-1, not committed), took the stage's global route to no overflow and, by the flow's summaries of its final database, brought the port registers to 38.9 ps from the mean, the worst clock transition to 45.8 ps and the slew pins to 1,222, but left setup at -74.1 ps at SS on the luma curve of blend lane 0 (+15.0 ps in the ECO round's own view) and hold at -32.5 ps at FF. Closing that gap between the ECO round's view and its route is the next step, and then the spread ports.

## Targets and results

Figures name the run that made them; the commit is the one that added the run record.

| Target | Limit | ltm_pipe | ltm_top | Run |
|---|---|---|---|---|
| Core clock 943 ps, SS 0.63 V 100 C, end-of-life derates | slack >= 0 | sign-off +4.3 ps at SS, +139.1 ps at TT, +191.8 ps at FF | sign-off -83.9 ps at SS (19 endpoints), +112.3 ps at TT, +166.4 ps at FF, the output `gs_ready` +14.8 ps, open; flat across the hierarchy -83.9 ps, inside the partitions +4.3 ps | pipe-final-5, clean-2 to clean-4; clean-4 |
| Placed slack within 5% of the period | -47 ps | met | met | as above |
| Fabric clock 2.0 ns | slack >= 0 | | placed +536.0 ps | top-place-4 |
| Pixel latency | 20 cycles | 19 | 19 (pass-through) | bench `workload` |
| Grid update cycles x blend lanes | 3,200 at 1 and 2 lanes | 3,126 x 1, from a grid's last beat to its swap interrupt, in vertical blanking; over 3,200 at 3 and 4 lanes, where the fill, commit, preload and interrupt cycles do not shrink with the lanes | | bench `workload` |
| Cells (specification's estimate) | 26,000 / 17,000 | 36,623 synthesized | 29,561 synthesized, one lane; 77,263 routed | clean-2 to clean-4; clean-4 |
| SLVT share of cells | 32% | 20.3% on the final layout | 6.1% on the final layout | `make slvt-share-pipe` (clean-2 to clean-4), `slvt-share-top` (clean-4) |
| Hold, FF, end-of-life derates | slack >= 0 | sign-off +9.1 ps at FF (+25.9 ps at SS, +17.9 ps at TT) | sign-off, both modes: -7.3 ps at FF (11 endpoints), open; +35.6 ps at SS, +11.8 ps at TT; flat -7.3 ps at FF | pipe-final-5, clean-2 to clean-4; clean-4 |
| Partition utilization | 54% at sign-off | 54.8% at sign-off | top 76.7% (cells, taps and macros over the core) | pipe-final-2, clean-3 and clean-4 |
| Partition rectangle | near 1.6:1 | 1.60:1, core 206.064 x 128.520 um | | pipe-place-2 |
| Channels | at most 12 um | | 11.98 um between the partition columns (top-place-4); 8.100 um below and 8.070 um above the staging memories, checked by the floorplan script | top-place-4; floorplan of commit bf42b95 |
| Static IR drop | 0.5% / 2.5% | 0.44% (VDD), 0.31% (VSS) | `make ir-partitions` with each partition's current spread over its pins: top cells 2.375% (VDD), 2.656% (VSS), open; partitions' pins 0.93%; sign-off's own 3.52% (VDD), 3.53% (VSS) lumps each partition's current at one node | pipe-final-5, clean-2 to clean-4; clean-4 |
| Slew | 80 ps | 0 pins over, worst 78.2 ps at SS | 1,634 pins over at SS, worst 478.0 ps, open | pipe-final-5, clean-2 to clean-4; clean-4 |
| DRC, LVS (sign-off's own) | clean | pass (DRC on 59 of 294 windows) | DRC pass (327 of 1,634 windows); LVS fails on 3,208 n-wells inside the partitions, open as a tool fault (`make well-taps-top`: none of 4,513 n-wells without a tap) | pipe-final-5, clean-2 to clean-4; clean-4 |
| Clock wire above the leaf buffers on trunk layers | 95% | 85.7% on the final layout, open | 95.8% (`core_clk`), 96.3% (`fabric_clk`) | `make trunk-share-pipe` (clean-2 to clean-4), `trunk-share-top` (clean-4) |
| Bench, coverage, mutants | pass | pass | pass | `make ci` |
| Four-state reset simulation | no unknown control output | | clean | `make reset-xcheck` |
| Scan flush | every chain shifts | 4 chains, 4,590 flops, final netlist | 22 chains, 25,948 flops, final netlist | `make scan-flush-pipe` (clean-2 to clean-4), `scan-flush-top` (clean-4) |

Runs are listed in runs/runs.rst, with a record of each that decided something. The figures marked clean-4 come from one `make signoff` in the main checkout with an empty build folder on a new machine, started at commit 19534e0 with `SIGNOFF_ROUTE_AFTER=build/ltm_pipe/5_4_eco.odb`; the two commits made during the run (a66ebef, README; 281337c, a cast that leaves the synthesized netlist byte for byte the same) change no input of a stage that ran. Its `--record` of both levels wrote `runs/signoff.csv` (the partition's figures unchanged), and the project's checks ran on its results (runs/ltm_top/13_repairs_and_views.rst). The figures marked clean-2 and clean-3 come from the earlier `make signoff` runs from clean clones (runs/make_signoff.rst at commit 089c6ca, runs/make_signoff_3.rst at 29a20c3); the partition's earlier sign-off figures (runs pipe-final-2 to pipe-final-5, the same timing) are from commits 1c8fba8 to 9184b5b; earlier placement figures from 8aba889 and 9826dcf; the bench figures from 62f2ef6. The figures marked top-final-6 are of the layout before the repairs (runs/ltm_top/10_threshold_swap.rst). The end-of-life records are runs/ltm_pipe/end_of_life.rst and runs/ltm_top/end_of_life.rst.
Figures that involve the memory rest on its typical-only view and are estimates, as are the top's placement, tree and global-route figures, which rest on estimated parasitics and the partition's early views.
The cell counts are off the specification's estimates: the partition by 41% and the top by 75% at the smallest lane count (BLEND_LANES = 1, chosen because it is nearest).
The top without partitions synthesizes to 35,407 cells at two lanes, 42,056 at three and 46,772 at four.

## Status

Closed: specification, reference model, RTL of both levels, the self-checking testbench (12 runs, about 20 s in Verilator), coverage and mutants at both levels (coverage in CI), constraints by mode, the automotive set-up, the partition's flow to GDS and hand-off views with SIGNOFF PASS (runs pipe-final-5, clean-2 and clean-3), the top's flow to GDS through its ECO round with hand-off views (abstract LEF, Liberty and SPEF at SS, TT and FF, `make ltm_top-views`), and `make signoff` end to end from an empty build folder (run clean-4: 4 h 56 min from the start to the end of the top's sign-off, the project's checks beside it).

**RTL freeze** is declared at commit a0e9667. Any later RTL change needs a reason from a report, a review or a failing test, named in its commit message. The one since, commit 3a96014 (the AHB-Lite slave across a fabric reset, `gs_ready` at a core reset and the four-lane blend rate, all at the top), names the bench cases that failed before it.

Open (each miss is in `signoff/pending`, the project's own under `project:` keys):

- the top's sign-off (run clean-4; runs/ltm_top/13_repairs_and_views.rst): setup -83.9 ps at SS on 19 endpoints (the luma curve of blend lane 0, then the stream inputs into `u_gs_rx`) and hold -7.3 ps at FF on 11 endpoints in both modes; 1,634 pins over the slew limit at SS; port registers up to 95.7 ps from the mean (`u_gs_rx.gs_ready` at 675.3 ps against a mean of 579.7 ps at SS); 65 nets with short jogs on M8 (the detailed router takes its layers from `set_routing_layers` alone and refuses its own top layer as deprecated; with an obstruction on M8 it did not converge, run top-ecodr-1); a static drop of 2.656% at the top's own cells (`make ir-partitions`) against 2.5%; and -83.9 ps of flat setup and -7.3 ps of flat hold, all inside the top or from it into a partition (`make flat-timing`). The ECO round's own view ended at +15.7 ps of setup and its route read -161.2 ps before the threshold swaps (-83.9 ps after): on this layout the round's estimate of its new buffers' wires and the routed wires differ by far more than on the earlier one;
- the partition's trunk share of 85.7% (runs/ltm_pipe/05_rebuild_ir_and_slew.rst);
- the top's global route leaves overflow: 242 in the stage's route (M6 201, M7 37) and 221 in the ECO round's route from scratch (run clean-4); on the layout before the repairs 173 and 158 (run clean-3); the 108 um spine did not remove it (runs top-spine-2 to top-spine-6), and pixel ports spread along the edge with M7 at its whole capacity left none (scratch run top-pins-1, not committed);
- the pixel crossings: the worst slew pins are the ends of pixel crossings over the partitions (478.0 ps at `u_pipe2/pix_in_rgb[13]`, run clean-4); on the layout before the repairs 236 of the 416 crossing nets were over 80 ps at SS, every one routed more than 80 um over its half-perimeter and 44 of the 154 routed straight, those with wires close beside them (run top-cross-1, DR9);
- the size estimates.

One of the top's `signoff` items is open as a fault of the tool, with a check of the project's own standing in (the row starting 'tool:' in `signoff/pending`), and a second item's figure is wrong in kind as well as missed. Both were tried again with signoff 1.6d (runs top-recheck-1, clean-2, top-final-2 to top-final-4, clean-3 and, on the new layout, clean-4) and gave the same results:

- `lvs` wells: at the top the check counts the n-wells inside the partitions' layout but not the partitions' taps. `make well-taps-top` (scripts/well_taps.py) merges the n-wells through both levels and counts the taps of both: none of 4,513 n-wells without a tap (runs clean-2 and top-final-2).
- `ir`: the top's analysis draws each partition's whole current from one node tied to the middle of each of its 24 M6 supply pins, so most of its 3.52% is current flowing along the partition's own pins. `make ir-partitions` (scripts/ir_partitions.py) solves the same network twice, with the current lumped as the tool has it and spread over the pins, and judges the spread case: the top's cells against 2.5%, the partitions' pins against 2.0% (the top's limit less the partition's own 0.5%). It uses a switching activity of its own (0.1), not the bench's. It passed on run top-final-1 (2.40% at the top's cells) and fails on run clean-2, the top after its ECO round: 2.63% at the root buffer of a blend FIFO entry's gated clock, so the item is a miss of the design too, and its row in `signoff/pending` leads with that figure; on run top-final-2 it gives 2.58% at the same kind of buffer. On run clean-4 it gives 2.656% on VSS at the same kind of buffer (`clkbuf_0_u_blend.u_new_fifo.g_entry[6].entry_clk`).

The gate-level failure of the stress test on the top's final netlist in run top-final-1 was the bench's, not the netlist's (runs/bench_stress.rst): its stimulus depended on the simulator's order of two clock blocks, and its scoreboard could not follow an unresolved grid. Both are fixed in the bench, and with the fixed bench the top's gate-level check passes every run on the synthesized and the final netlist (run top-recheck-1).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bench at 2, 3 and 4 blend lanes (`make bench-lanes`), the partition flow through global placement with its checks, `signoff run --early` at both levels |
| `make bench-lanes` | the bench's `workload` and `blend_step` runs at BLEND_LANES = 2, 3 and 4, each on its own copy of the package (sign-off's bench runs the package as built), with the blend-time bound among their checks |
| `make signoff` | both levels from their sources to GDS, whole `signoff run` of each with `--record`, then the project's checks, at a fixed thread count (8); the top's stages run beside the partition's (on its early views) and both detailed routes may run at once (about 45 GB at the peak in run clean-2, the top's sessions first in line for the kernel's out-of-memory stop); `SIGNOFF_ROUTE_AFTER=build/ltm_pipe/6_final.odb` runs them one after the other, and `SIGNOFF_ROUTE_AFTER=build/ltm_pipe/5_4_eco.odb` makes the top's route wait only for the partition's last route (run clean-4: the top's route peaked at 26.6 GB beside the partition's sign-off) |
| `make ltm_pipe` | partition flow to GDS, hand-off views (`ltm_pipe-views`), summaries, scan flush and pictures |
| `make ltm_pipe-views-early` | the partition's early views from its clock tree, on which the top is built |
| `make ltm_top` | top flow to GDS: floorplan, placement, stitch, tree, global and detailed route on the early views; ECO round, threshold-swap round on the routed database (`ltm_top-eco-swap`), final database and GDS on the final views (`LTM_TOP_FINAL_FROM=5_2_route` finalizes without the ECO rounds); hand-off views (`ltm_top-views`) |
| `make ltm_top-views` | the top's hand-off views for chip integration in `build/ltm_top/views`: abstract LEF, Liberty timing models and SPEF at SS, TT and FF, one corner a session; with the final netlist (`6_final.v`), the GDS and `constraints/ltm_top_func.sdc` |
| `make cases` | regenerate the golden case |
| `make pictures` | remake the committed layout pictures from the flows' images |
| `make reset-xcheck`, `make slvt-share-pipe`, `make trunk-share-pipe`, `make scan-flush-pipe`, `make scan-flush-top`, `make scan-flush-fails`, `make flat-timing`, `make flat-timing-fails`, `make well-taps-top`, `make well-taps-fails`, `make ir-partitions`, `make ir-partitions-fails` | the project's own checks |

`build/` holds every result and can be a link to a folder elsewhere; `make` rebuilds all of it from the committed files.
