# Gasherbrum-LTM

Gasherbrum-LTM is the local tone-map temporal stabilizer of an automotive camera ISP.
It maps 20-bit linear RGB from four camera pipes to 12-bit RGB, one pixel per cycle per pipe, with a gain interpolated from a bilateral grid of 16 x 12 cells by 16 log-luminance bins.
Each pipe's grid is refreshed once per frame by a recursive blend of the previous grid with new statistics, so the gain changes smoothly from frame to frame.
The design is implemented in ASAP7 at 1.06 GHz under end-of-life derates: the partition `ltm_pipe` (one pipe, six 256x128 memories) is placed four times under the top `ltm_top` (grid stream receiver, three staging memories, blend engine, register file, AHB-Lite slave and another block's crossing bus).

![ltm_top routed](runs/ltm_top/route.png)

The design is **not signed off** as a whole. The partition `ltm_pipe` is: its whole `signoff` run gives SIGNOFF PASS (run pipe-final-5, runs/ltm_pipe/07_hand_eco.rst). The top `ltm_top` is routed to GDS in a first pass whose whole `signoff` fails (SIGNOFF FAIL, run top-final-1); its second pass (run top-route-3, runs/ltm_top/06_second_pass.rst) was routed but its ECO round did not finish, and the third pass's changes (runs/ltm_top/07_third_pass_groundwork.rst) have been judged at global route only. Every miss of the first pass is listed in `signoff/pending`.
The picture shows the routed top of run top-final-1 (cells and M6 and M7 wires): four partitions in two rows, crossed by the pixel buses on M7, around the spine, which holds the staging memories, the blend engine and the crossing-bus stages.

## Targets and results

Figures name the run that made them; the commit is the one that added the run record.

| Target | Limit | ltm_pipe | ltm_top | Run |
|---|---|---|---|---|
| Core clock 943 ps, SS 0.63 V 100 C, end-of-life derates | slack >= 0 | sign-off +4.3 ps at SS, +139.1 ps at TT, +191.8 ps at FF | sign-off -135.5 ps at SS (routed, no ECO); flat across the hierarchy -191.7 ps | pipe-final-5, top-final-1 |
| Placed slack within 5% of the period | -47 ps | met | met | as above |
| Fabric clock 2.0 ns | slack >= 0 | | placed +536.0 ps | top-place-4 |
| Pixel latency | 20 cycles | 19 | 19 (pass-through) | bench `workload` |
| Grid update cycles x blend lanes | 3,200 | 3,126 x 1 | | bench `workload` |
| Cells (specification's estimate) | 26,000 / 17,000 | 36,623 synthesized | 29,553 synthesized, one lane; 60,134 routed | pipe-final-2, top-final-1 |
| SLVT share of cells | 32% | 20.3% on the final layout | 6.0% on the routed layout (top-final-1) | `make slvt-share-pipe` (pipe-final-2), `slvt-share-top` |
| Hold, FF, end-of-life derates | slack >= 0 | sign-off +9.1 ps at FF (+25.9 ps at SS, +17.9 ps at TT) | sign-off -55.9 ps at FF in function mode, -95.2 ps at SS in shift mode; flat -43.8 ps at FF | pipe-final-5, top-final-1 |
| Partition utilization | 54% at sign-off | 54.8% at sign-off | | pipe-final-2 |
| Partition rectangle | near 1.6:1 | 1.60:1, core 206.064 x 128.520 um | | pipe-place-2 |
| Channels | at most 12 um | | 11.98 um | top-place-4 |
| Static IR drop | 0.5% / 2.5% | 0.44% (VDD), 0.31% (VSS) | sign-off 3.51% (VDD), 3.54% (VSS), open as a tool fault; `make ir-partitions` with the current spread: top cells 2.40%, partitions' pins 0.93% (VDD) | pipe-final-5, top-final-1 |
| Slew | 80 ps | 0 pins over, worst 78.2 ps at SS | 4,774 pins over at SS, worst 513 ps, open | pipe-final-5, top-final-1 |
| DRC, LVS (sign-off's own) | clean | pass (DRC on 59 of 294 windows) | DRC 246 markers of M6.W.2 (327 of 1,634 windows), open; LVS fails on 3,208 n-wells inside the partitions, open as a tool fault (`make well-taps-top`: none of 4,513 n-wells without a tap) | pipe-final-5, top-final-1 |
| Clock wire above the leaf buffers on trunk layers | 95% | 85.7% on the final layout, open | 93.4% (`core_clk`), 91.9% (`fabric_clk`), open | `make trunk-share-pipe` (pipe-final-2), `trunk-share-top` (top-final-1) |
| Bench, coverage, mutants | pass | pass | pass | `make ci` |
| Four-state reset simulation | no unknown control output | | clean | `make reset-xcheck` |
| Scan flush | every chain shifts | 4 chains, 4,590 flops, final netlist (pipe-final-2) | 22 chains, 25,948 flops, final netlist (top-final-1) | `make scan-flush-pipe`, `scan-flush-top` |

Runs are listed in runs/runs.rst, with a record of each that decided something. The partition's sign-off figures (runs pipe-final-2 and pipe-final-3, the same layout) are from commits 1c8fba8 and 9184b5b and are recorded in `runs/signoff.csv` by `signoff run --record`; the top's routed figures (runs top-route-2 and top-final-1) from commit 9184b5b with the top's GDS rule of the commit after it; earlier placement figures from 8aba889 and 9826dcf; the bench figures from 62f2ef6. The end-of-life records are runs/ltm_pipe/end_of_life.rst and runs/ltm_top/end_of_life.rst.
Figures that involve the memory rest on its typical-only view and are estimates, as are the top's placement, tree and global-route figures, which rest on estimated parasitics and the partition's early views.
The cell counts are off the specification's estimates: the partition by 41% and the top by 75% at the smallest lane count (BLEND_LANES = 1, chosen because it is nearest).
The top without partitions synthesizes to 35,407 cells at two lanes, 42,056 at three and 46,772 at four.

## Status

Closed: specification, reference model, RTL of both levels, the self-checking testbench (12 runs, about 20 s in Verilator), coverage and mutants at both levels (coverage in CI), constraints by mode, the automotive set-up, the partition's flow to GDS and hand-off views with SIGNOFF PASS (run pipe-final-5), the top's flow to GDS, and a first whole `signoff run` of the top.

**RTL freeze** is declared at commit a0e9667, the last change to `rtl/`. Any later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

Open (each miss is in `signoff/pending`, the project's own under `project:` keys):

- the top's first pass (run top-final-1, runs/ltm_top/05_rebuild_and_route.rst) has run whole `signoff` without its ECO round (SIGNOFF FAIL): setup, hold, slew, clock slew and port skew, clock nets on M8, DRC M6.W.2, flat timing and trunk share miss. The second pass (run top-route-3, runs/ltm_top/06_second_pass.rst) carries a fix for each cause found; it is detailed-routed with four shorts on M6 against the partitions' blockage, and its ECO round (run top-eco-3) sent 49,773 nets back to the router and had not ended after almost five hours. The third pass (runs/ltm_top/07_third_pass_groundwork.rst) closes the die-edge strips, moves the clock gates to their registers before the tree, moves the repeater bands 10 um from the partitions and reroutes only the nets of changed cells in the ECO round: at global route (run top-grt-6) setup -86.8 ps with a total of -0.7 ns (against -401.4 ps and -16.8 ns), hold -54.3 ps, overflow 173; it has not been detail-routed;
- the partition's trunk share of 85.7% (runs/ltm_pipe/05_rebuild_ir_and_slew.rst);
- the top's global route leaves overflow: 147 inside the partitions' outlines in the second pass (none in the spine; detailed routing left four shorts on M6 there), and 173 in the third pass's run top-grt-6, part of it in the spine over the staging memories (DR7);
- `make signoff` has not yet run end to end from a clean checkout; the figures above come from the stage targets and `signoff run` started by hand. A run from a clean clone (run clean-1, runs.rst) rebuilt the partition to GDS in 3 h 30 min at 8 threads, with its final DEF and all its hand-off views identical byte for byte to those of the signed-off run pipe-final-5 and its GDS equal in layout (strmcmp); its top stages, on the third pass's flow, reached global route with the figures of run top-grt-6 and were in detailed routing at this commit, with the sign-off runs still to come, since the whole target takes longer than one working session;
- the size estimates.

Two of the top's `signoff` items are open as faults of the tool, with a check of the project's own standing in (rows starting 'tool:' in `signoff/pending`). Both were tried again with signoff 1.6d (run top-recheck-1) and gave the same results:

- `lvs` wells: at the top the check counts the n-wells inside the partitions' layout but not the partitions' taps. `make well-taps-top` (scripts/well_taps.py) merges the n-wells through both levels and counts the taps of both.
- `ir`: the top's analysis draws each partition's whole current from one node tied to the middle of each of its 24 M6 supply pins, so most of its 3.51% is current flowing along the partition's own pins. `make ir-partitions` (scripts/ir_partitions.py) solves the same network twice, with the current lumped as the tool has it and spread over the pins, and judges the spread case: the top's cells against 2.5%, the partitions' pins against 2.0% (the top's limit less the partition's own 0.5%). It uses a switching activity of its own (0.1), not the bench's, and its top-cell figure depends on it: 2.40% at 0.1 and 2.72% at 0.2 on run top-final-1.

The gate-level failure of the stress test on the top's final netlist in run top-final-1 was the bench's, not the netlist's (runs/bench_stress.rst): its stimulus depended on the simulator's order of two clock blocks, and its scoreboard could not follow an unresolved grid. Both are fixed in the bench, and with the fixed bench the top's gate-level check passes every run on the synthesized and the final netlist (run top-recheck-1).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants` at both levels, the partition flow through global placement with its checks, `signoff run --early` at both levels |
| `make signoff` | both levels from their sources to GDS, whole `signoff run` of each with `--record`, then the project's checks, at a fixed thread count (8) |
| `make ltm_pipe` | partition flow to GDS, hand-off views (`ltm_pipe-views`), summaries, scan flush and pictures |
| `make ltm_pipe-views-early` | the partition's early views from its clock tree, on which the top is built |
| `make ltm_top` | top flow to GDS: floorplan, placement, stitch, tree, global and detailed route on the early views; ECO, final database and GDS on the final views (`LTM_TOP_FINAL_FROM=5_2_route` finalizes without the ECO) |
| `make cases` | regenerate the golden case |
| `make pictures` | remake the committed layout pictures from the flows' images |
| `make reset-xcheck`, `make slvt-share-pipe`, `make trunk-share-pipe`, `make scan-flush-pipe`, `make scan-flush-top`, `make scan-flush-fails`, `make flat-timing`, `make flat-timing-fails`, `make well-taps-top`, `make well-taps-fails`, `make ir-partitions`, `make ir-partitions-fails` | the project's own checks |

`build/` holds every result and can be a link to a folder elsewhere; `make` rebuilds all of it from the committed files.
