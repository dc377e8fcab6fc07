# Gasherbrum-LTM

Gasherbrum-LTM is the local tone-map temporal stabilizer of an automotive camera ISP.
It maps 20-bit linear RGB from four camera pipes to 12-bit RGB, one pixel per cycle per pipe, with a gain interpolated from a bilateral grid of 16 x 12 cells by 16 log-luminance bins.
Each pipe's grid is refreshed once per frame by a recursive blend of the previous grid with new statistics, so the gain changes smoothly from frame to frame.
The design is implemented in ASAP7 at 1.06 GHz under end-of-life derates: the partition `ltm_pipe` (one pipe, six 256x128 memories) is placed four times under the top `ltm_top` (grid stream receiver, three staging memories, blend engine, register file, AHB-Lite slave and another block's crossing bus).

![ltm_top routed](runs/ltm_top/route.png)

The design is **not signed off** as a whole. The partition `ltm_pipe` is: its whole `signoff` run gives SIGNOFF PASS, first in run pipe-final-5 (runs/ltm_pipe/07_hand_eco.rst) and again, with every figure the same, in `make signoff` from an empty build folder three times (runs clean-2, clean-3 and clean-4; runs/make_signoff.rst, runs/make_signoff_3.rst, runs/ltm_top/13_repairs_and_views.rst).

The top `ltm_top` carries the RTL repairs of commit 3a96014 and is laid out by run top-slew-2 (runs/ltm_top/15_overflow_slew_m8.rst): run top-knots-1's placement, tree and route (runs/ltm_top/14_knots_and_ports.rst, flow of commits 8be5a50 to 1c499df: curve knots in fences beside the curves, pixel ports in the order of their partition pins on M7, port registers' clocks brought to the registers' mean in the ECO round), then, at commits 4ad4b3b and 6b8b69c, the ECO round again with 60 overflow passes in its global route, a slew repair on the routed database (`make ltm_top-eco-slew`), the threshold swaps, and hold buffers on the routed database in a stage that routes every net with wire on M8 again with M8 closed (`make ltm_top-eco-hold`). Its whole `signoff run --record` (signoff 1.6d) meets setup at every corner (+3.0 ps at SS, +141.8 ps at TT, +199.6 ps at FF) and hold in both modes at every corner (+6.5 ps at FF); it gave SIGNOFF FAIL (23 passed; failed: routing, drc; open: ir, lvs, clocks, electrical). `routing` and `drc` failed only on their pending rows for the M8 wire and the M8 spacing marker of run top-knots-1, which had nothing left to match (no net has wire on M8, and the deck found no marker on 327 of the die's 1,634 windows); those rows are removed, and `drc` has not been run again with the updated list; with the updated list `signoff run --only routing,clocks,electrical` gives routing PASS and clocks and electrical open under their rows, run top-slew-2-resign. Against the layout before the repairs (run top-final-6; clean-3 for overflow) it meets setup and hold, the port-register skew (59.2 ps against 60.0 ps), the static drop (2.541% against 2.596%), both global routes' overflow (none and none, against 173 and 158), nets on M8 (none, against 63), flat setup (-47.4 ps against -53.2 ps) and slew (1,097 pins against 1,311); its clock trunk share at the top is worse (93.0% for `core_clk` and 89.2% for `fabric_clk` against 95%, met before), since the ECO round's global route gave five trunk nets guides on lower layers.

The picture shows the routed top of run top-slew-2 (cells and M6 and M7 wires): four partitions in two rows, crossed by the pixel buses on M7, around a 100 um spine that holds the staging memories, the blend engine, the curve knots' fences and the crossing-bus stages.

## Targets and results

Figures name the run that made them; the commit is the one that added the run record.

| Target | Limit | ltm_pipe | ltm_top | Run |
|---|---|---|---|---|
| Core clock 943 ps, SS 0.63 V 100 C, end-of-life derates | slack >= 0 | sign-off +4.3 ps at SS, +139.1 ps at TT, +191.8 ps at FF | sign-off +3.0 ps at SS, +141.8 ps at TT, +199.6 ps at FF; flat across the hierarchy -47.4 ps (101 paths from the top into a partition), inside the top +3.0 ps, inside the partitions +4.3 ps, open | pipe-final-5, clean-2 to clean-4; top-slew-2 |
| Placed slack within 5% of the period | -47 ps | met | met | as above |
| Fabric clock 2.0 ns | slack >= 0 | | +378.4 ps at SS on the final database (flow's summary) | top-slew-2 |
| Pixel latency | 20 cycles | 19 | 19 (pass-through) | bench `workload` |
| Grid update cycles x blend lanes | 3,200 at 1 and 2 lanes | 3,126 x 1, from a grid's last beat to its swap interrupt, in vertical blanking; over 3,200 at 3 and 4 lanes, where the fill, commit, preload and interrupt cycles do not shrink with the lanes | | bench `workload` |
| Cells (specification's estimate) | 26,000 / 17,000 | 36,623 synthesized | 29,561 synthesized, one lane; 72,054 routed (flow's summary) | clean-2 to clean-4; top-slew-2 |
| SLVT share of cells | 32% | 20.3% on the final layout | 7.6% on the final layout | `make slvt-share-pipe` (clean-2 to clean-4), `slvt-share-top` (top-slew-2) |
| Hold, FF, end-of-life derates | slack >= 0 | sign-off +9.1 ps at FF (+25.9 ps at SS, +17.9 ps at TT) | sign-off, both modes: +6.5 ps at FF, +15.1 ps at TT, +24.3 ps at SS; flat +6.5 ps at FF | pipe-final-5, clean-2 to clean-4; top-slew-2 |
| Partition utilization | 54% at sign-off | 54.8% at sign-off | top 76.5% (cells, taps and macros over the core, flow's summary) | pipe-final-2, clean-3 and clean-4; top-slew-2 |
| Partition rectangle | near 1.6:1 | 1.60:1, core 206.064 x 128.520 um | | pipe-place-2 |
| Channels | at most 12 um | | 11.98 um between the partition columns (top-place-4); 8.100 um below and 8.070 um above the staging memories, checked by the floorplan script | top-place-4; floorplan of commit bf42b95 |
| Static IR drop | 0.5% / 2.5% | 0.44% (VDD), 0.31% (VSS) | `make ir-partitions` with each partition's current spread over its pins: top cells 2.541% (VDD), 2.433% (VSS), open; partitions' pins 0.93%; sign-off's own 3.52% (VDD), 3.53% (VSS) lumps each partition's current at one node | pipe-final-5, clean-2 to clean-4; top-slew-2 |
| Slew | 80 ps | 0 pins over, worst 78.2 ps at SS | 1,097 pins over at SS (617 of them among the staging memories, 174 on the pixel crossings over the partitions), worst 210.1 ps, open | pipe-final-5, clean-2 to clean-4; top-slew-2 |
| DRC, LVS (sign-off's own) | clean | pass (DRC on 59 of 294 windows) | DRC: no marker on 327 of 1,634 windows (the item failed only on its two stale pending rows, since removed); LVS fails on 3,208 n-wells inside the partitions, open as a tool fault (`make well-taps-top`: none of 4,513 n-wells without a tap) | pipe-final-5, clean-2 to clean-4; top-slew-2 |
| Clock wire above the leaf buffers on trunk layers | 95% | 85.7% on the final layout, open | 93.0% (`core_clk`), 89.2% (`fabric_clk`), open (95.8% and 96.7% in run top-knots-1) | `make trunk-share-pipe` (clean-2 to clean-4), `trunk-share-top` (top-slew-2) |
| Bench, coverage, mutants | pass | pass | pass | `make ci` |
| Four-state reset simulation | no unknown control output | | clean | `make reset-xcheck` |
| Scan flush | every chain shifts | 4 chains, 4,590 flops, final netlist | 22 chains, 25,948 flops, final netlist | `make scan-flush-pipe` (clean-2 to clean-4), `scan-flush-top` (top-slew-2) |

Runs are listed in runs/runs.rst, with a record of each that decided something. The figures marked top-slew-2 come from the top's flow run in the main checkout at 8 threads a stage, from the ECO round on run top-knots-1's routed database (itself laid out from the floorplan on the synthesized netlist and the partition's results of run clean-4, at commits 8be5a50 to 1c499df; runs/ltm_top/14_knots_and_ports.rst), at commits 4ad4b3b and 6b8b69c, its whole `signoff run --record` (which wrote the top's rows of `runs/signoff.csv`) and the project's checks on its final database (runs/ltm_top/15_overflow_slew_m8.rst). The figures marked clean-4 come from one `make signoff` in the main checkout with an empty build folder on a new machine, started at commit 19534e0 with `SIGNOFF_ROUTE_AFTER=build/ltm_pipe/5_4_eco.odb`; the two commits made during the run (a66ebef, README; 281337c, a cast that leaves the synthesized netlist byte for byte the same) change no input of a stage that ran. Its `--record` of both levels wrote `runs/signoff.csv` (the partition's figures unchanged), and the project's checks ran on its results (runs/ltm_top/13_repairs_and_views.rst). The figures marked clean-2 and clean-3 come from the earlier `make signoff` runs from clean clones (runs/make_signoff.rst at commit 089c6ca, runs/make_signoff_3.rst at 29a20c3); the partition's earlier sign-off figures (runs pipe-final-2 to pipe-final-5, the same timing) are from commits 1c8fba8 to 9184b5b; earlier placement figures from 8aba889 and 9826dcf; the bench figures from 62f2ef6. The figures marked top-final-6 are of the layout before the repairs (runs/ltm_top/10_threshold_swap.rst). The end-of-life records are runs/ltm_pipe/end_of_life.rst and runs/ltm_top/end_of_life.rst.
Figures that involve the memory rest on its typical-only view and are estimates, as are the top's placement, tree and global-route figures, which rest on estimated parasitics and the partition's early views.
The cell counts are off the specification's estimates: the partition by 41% and the top by 75% at the smallest lane count (BLEND_LANES = 1, chosen because it is nearest).
The top without partitions synthesizes to 35,407 cells at two lanes, 42,056 at three and 46,772 at four.

## Status

Closed: specification, reference model, RTL of both levels, the self-checking testbench (12 runs, about 20 s in Verilator), coverage and mutants at both levels (coverage in CI), constraints by mode, the automotive set-up, the partition's flow to GDS and hand-off views with SIGNOFF PASS (runs pipe-final-5, clean-2 to clean-4), the top's flow to GDS through its ECO, slew, threshold-swap and hold-buffer rounds with hand-off views (abstract LEF, Liberty and SPEF at SS, TT and FF, `make ltm_top-views`), the top's setup and hold at every corner in both modes (run top-slew-2), and `make signoff` end to end from an empty build folder (run clean-4, on the flow before commit 8be5a50).

**RTL freeze** is declared at commit a0e9667. Any later RTL change needs a reason from a report, a review or a failing test, named in its commit message. The one since, commit 3a96014 (the AHB-Lite slave across a fabric reset, `gs_ready` at a core reset and the four-lane blend rate, all at the top), names the bench cases that failed before it.

Open (each miss is in `signoff/pending`, the project's own under `project:` keys):

- the top's slew: 1,097 pins over 80 ps at SS, worst 210.1 ps (run top-slew-2); 174 of them on the pixel crossings, which run over the partitions and are kept from the repair, and 617 among the staging memories, where the slew stage's buffers were moved up to 23 um by the legalization; 1,764 in run top-knots-1, 1,311 on the layout before the repairs (run top-final-6);
- the top's port registers: up to 59.2 ps from the mean at SS (`u_gs_rx.gs_ready`) against 47.15 ps (56.2 ps in run top-knots-1, 60.0 ps before the repairs);
- the top's clock trunk share (`make trunk-share-top`): 93.0% for `core_clk` and 89.2% for `fabric_clk` against 95% (run top-slew-2), where run top-knots-1 met it (95.8% and 96.7%): the ECO round's global route with 60 overflow passes gave five trunk nets guides on M2 to M5 although the clock nets' range is M6 to M7;
- the top's static drop at its own cells (`make ir-partitions`): 2.541% on VDD at `clkbuf_0_u_blend.u_previous_fifo.g_entry[6].entry_clk`, the root buffer of a blend FIFO entry's gated clock, and 2.433% on VSS, against 2.5% (run top-slew-2; 2.596% on the layout before the repairs);
- flat timing across the hierarchy (`make flat-timing`): setup -47.4 ps at SS on 101 of 58,058 paths, every one from the top into a partition (the worst from `g_grid_port[3].u_grid_port.cfg_enable` into `u_pipe3`'s read queue, whose registers take their clock 119 ps before the launching register's), where sign-off, which times each partition by its Liberty view, finds none; inside the top +3.0 ps, inside the partitions +4.3 ps; hold +6.5 ps at FF (run top-slew-2; -53.2 ps of setup on the layout before the repairs);
- the partition's trunk share of 85.7% (runs/ltm_pipe/05_rebuild_ir_and_slew.rst);
- the size estimates;
- the extraction rules of both flows go by dates, and a SPEF carries the date it was written: on a new checkout `make` extracts a routed stage again, and the new date line changes the stamps of the stages after it. For run top-knots-1 the partition's ECO round started again for that reason; it was stopped, and the build folder's dates were put back in their order by hand. For run top-slew-2 the two extraction scripts' dates were set back by hand and the partition's outputs named with `make -o`;
- the slew stage's own closure of M8 has no effect: its session runs `pin_access` before the obstruction is made, and its route left 155 nets on M8 (run top-slew-2), which the hold stage routes again;
- the flow has not been run from an empty build folder (`make signoff`) since run clean-4, and not on the flow of commits 8be5a50 to 6b8b69c.

One of the top's `signoff` items is open as a fault of the tool, with a check of the project's own standing in (the row starting 'tool:' in `signoff/pending`), and a second item's figure is wrong in kind as well as missed. Both were tried again with signoff 1.6d on run top-slew-2 and gave the same results as on every layout before:

- `lvs` wells: at the top the check counts the n-wells inside the partitions' layout but not the partitions' taps (3,208 n-wells). `make well-taps-top` (scripts/well_taps.py) merges the n-wells through both levels and counts the taps of both: none of 4,513 n-wells without a tap among 23,281 taps (run top-slew-2).
- `ir`: the top's analysis draws each partition's whole current from one node tied to the middle of each of its 24 M6 supply pins, so most of its 3.52% is current flowing along the partition's own pins. `make ir-partitions` (scripts/ir_partitions.py) solves the same network twice, with the current lumped as the tool has it and spread over the pins, and judges the spread case: the top's cells against 2.5%, the partitions' pins against 2.0% (the top's limit less the partition's own 0.5%), at a switching activity of its own (0.1), not the bench's. Its worst point is at a root buffer of a blend FIFO entry's gated clock, so the item is a miss of the design too.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bench at 2, 3 and 4 blend lanes (`make bench-lanes`), the partition flow through global placement with its checks, `signoff run --early` at both levels |
| `make bench-lanes` | the bench's `workload` and `blend_step` runs at BLEND_LANES = 2, 3 and 4, each on its own copy of the package (sign-off's bench runs the package as built), with the blend-time bound among their checks |
| `make signoff` | both levels from their sources to GDS, whole `signoff run` of each with `--record`, then the project's checks, at a fixed thread count (8); the top's stages run beside the partition's (on its early views) and both detailed routes may run at once (about 45 GB at the peak in run clean-2, the top's sessions first in line for the kernel's out-of-memory stop); `SIGNOFF_ROUTE_AFTER=build/ltm_pipe/6_final.odb` runs them one after the other, and `SIGNOFF_ROUTE_AFTER=build/ltm_pipe/5_4_eco.odb` makes the top's route wait only for the partition's last route (run clean-4: the top's route peaked at 26.6 GB beside the partition's sign-off) |
| `make ltm_pipe` | partition flow to GDS, hand-off views (`ltm_pipe-views`), summaries, scan flush and pictures |
| `make ltm_pipe-views-early` | the partition's early views from its clock tree, on which the top is built |
| `make ltm_top` | top flow to GDS: floorplan, placement, stitch, tree, global and detailed route on the early views; ECO round, slew repair on the routed database with a route of the changed nets (`ltm_top-eco-slew`), threshold-swap round on the routed database (`ltm_top-eco-swap`), hold buffers on the routed database with an incremental route, in which every net with wire on M8 is routed again with M8 closed (`ltm_top-eco-hold`), final database and GDS on the final views (`LTM_TOP_FINAL_FROM=5_2_route` finalizes without the ECO rounds); hand-off views (`ltm_top-views`) |
| `make ltm_top-views` | the top's hand-off views for chip integration in `build/ltm_top/views`: abstract LEF, Liberty timing models and SPEF at SS, TT and FF, one corner a session; with the final netlist (`6_final.v`), the GDS and `constraints/ltm_top_func.sdc` |
| `make cases` | regenerate the golden case |
| `make pictures` | remake the committed layout pictures from the flows' images |
| `make reset-xcheck`, `make slvt-share-pipe`, `make trunk-share-pipe`, `make scan-flush-pipe`, `make scan-flush-top`, `make scan-flush-fails`, `make flat-timing`, `make flat-timing-fails`, `make well-taps-top`, `make well-taps-fails`, `make ir-partitions`, `make ir-partitions-fails` | the project's own checks |

`build/` holds every result and can be a link to a folder elsewhere; `make` rebuilds all of it from the committed files.
