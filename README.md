# Gasherbrum-LTM

Gasherbrum-LTM is the local tone-map temporal stabilizer of an automotive camera ISP.
It maps 20-bit linear RGB from four camera pipes to 12-bit RGB, one pixel per cycle per pipe, with a gain interpolated from a bilateral grid of 16 x 12 cells by 16 log-luminance bins.
Each pipe's grid is refreshed once per frame by a recursive blend of the previous grid with new statistics, so the gain changes smoothly from frame to frame.
The design is implemented in ASAP7 at 1.06 GHz under end-of-life derates: the partition `ltm_pipe` (one pipe, six 256x128 memories) is placed four times under the top `ltm_top` (grid stream receiver, three staging memories, blend engine, register file, AHB-Lite slave and another block's crossing bus).

![ltm_top routed](runs/ltm_top/route.png)

The design is **not signed off**. The partition is routed to GDS and has run whole `signoff` (SIGNOFF OPEN, with `electrical` open on two slew pins, listed in `signoff/pending`); the top is routed to GDS in a first pass without its ECO round, and its whole `signoff` fails (SIGNOFF FAIL, run top-final-1; every miss is now listed in `signoff/pending`, see Status).
The picture shows the routed top of run top-final-1 (cells and M6 and M7 wires): four partitions in two rows, crossed by the pixel buses on M7, around the spine, which holds the staging memories, the blend engine and the crossing-bus stages.

## Targets and results

Figures name the run that made them; the commit is the one that added the run record.

| Target | Limit | ltm_pipe | ltm_top | Run |
|---|---|---|---|---|
| Core clock 943 ps, SS 0.63 V 100 C, end-of-life derates | slack >= 0 | sign-off +4.3 ps at SS, +137.5 ps at TT, +191.8 ps at FF | sign-off -135.5 ps at SS (routed, no ECO); flat across the hierarchy -191.7 ps | pipe-final-3, top-final-1 |
| Placed slack within 5% of the period | -47 ps | met | met | as above |
| Fabric clock 2.0 ns | slack >= 0 | | placed +536.0 ps | top-place-4 |
| Pixel latency | 20 cycles | 19 | 19 (pass-through) | bench `workload` |
| Grid update cycles x blend lanes | 3,200 | 3,126 x 1 | | bench `workload` |
| Cells (specification's estimate) | 26,000 / 17,000 | 36,623 synthesized | 29,553 synthesized, one lane; 60,134 routed | pipe-final-2, top-final-1 |
| SLVT share of cells | 32% | 20.3% on the final layout | 6.0% on the routed layout (top-final-1) | `make slvt-share-pipe` (pipe-final-2), `slvt-share-top` |
| Hold, FF, end-of-life derates | slack >= 0 | sign-off +9.1 ps at FF (+25.8 ps at SS, +17.9 ps at TT) | sign-off -55.9 ps at FF in function mode, -95.2 ps at SS in shift mode; flat -43.8 ps at FF | pipe-final-3, top-final-1 |
| Partition utilization | 54% at sign-off | 54.8% at sign-off | | pipe-final-2 |
| Partition rectangle | near 1.6:1 | 1.60:1, core 206.064 x 128.520 um | | pipe-place-2 |
| Channels | at most 12 um | | 11.98 um | top-place-4 |
| Static IR drop | 0.5% / 2.5% | 0.44% (VDD), 0.31% (VSS) | 3.51% (VDD), 3.54% (VSS), open | pipe-final-2, top-final-1 |
| Slew | 80 ps | 2 pins over at SS, worst 91.2 ps, open | 4,774 pins over at SS, worst 513 ps, open | pipe-final-3, top-final-1 |
| DRC, LVS (sign-off's own) | clean | pass (DRC on 59 of 294 windows) | DRC 246 markers of M6.W.2 (327 of 1,634 windows), LVS 3,208 n-wells without tap, open | pipe-final-3, top-final-1 |
| Clock wire above the leaf buffers on trunk layers | 95% | 85.7% on the final layout, open | 93.4% (`core_clk`), 91.9% (`fabric_clk`), open | `make trunk-share-pipe` (pipe-final-2), `trunk-share-top` (top-final-1) |
| Bench, coverage, mutants | pass | pass | pass | `make ci` |
| Four-state reset simulation | no unknown control output | | clean | `make reset-xcheck` |
| Scan flush | every chain shifts | 4 chains, 4,590 flops, final netlist (pipe-final-2) | 22 chains, 25,948 flops, final netlist (top-final-1) | `make scan-flush-pipe`, `scan-flush-top` |

Runs are listed in runs/runs.rst, with a record of each that decided something. The partition's sign-off figures (runs pipe-final-2 and pipe-final-3, the same layout) are from commits 1c8fba8 and 9184b5b and are recorded in `runs/signoff.csv` by `signoff run --record`; the top's routed figures (runs top-route-2 and top-final-1) from commit 9184b5b with the top's GDS rule of the commit after it; earlier placement figures from 8aba889 and 9826dcf; the bench figures from 62f2ef6. The end-of-life records are runs/ltm_pipe/end_of_life.rst and runs/ltm_top/end_of_life.rst.
Figures that involve the memory rest on its typical-only view and are estimates, as are the top's placement, tree and global-route figures, which rest on estimated parasitics and the partition's early views.
The cell counts are off the specification's estimates: the partition by 41% and the top by 75% at the smallest lane count (BLEND_LANES = 1, chosen because it is nearest).
The top without partitions synthesizes to 35,407 cells at two lanes, 42,056 at three and 46,772 at four.

## Status

Closed: specification, reference model, RTL of both levels, the self-checking testbench (12 runs, about 20 s in Verilator), coverage and mutants at both levels (coverage in CI), constraints by mode, the automotive set-up, the partition's flow to GDS and hand-off views, the top's flow to GDS, and a first whole `signoff run` of each level.

**RTL freeze** is declared at commit a0e9667, the last change to `rtl/`. Any later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

Open (each miss is in `signoff/pending`, the project's own under `project:` keys):

- the partition's two slew pins at 91 ps and its trunk share of 85.7% (runs/ltm_pipe/05_rebuild_ir_and_slew.rst); a narrow second ECO round for the slew pins left 512 routing violations and is not used (runs/ltm_pipe/06_narrow_eco.rst);
- the top's first pass (run top-final-1, runs/ltm_top/05_rebuild_and_route.rst) has run whole `signoff` without its ECO round (SIGNOFF FAIL): setup, hold, slew, clock slew and port skew, clock nets on M8, n-well taps, IR drop, flat timing and trunk share all miss, and the final netlist fails the bench's stress test in gate-level simulation, which the synthesized netlist passes; that failure is not yet traced;
- the top's global route leaves an overflow of 147 inside the partitions' outlines (none in the spine);
- `make signoff` is written but has not been run end to end from a clean checkout; the figures above come from the stage targets and `signoff run` started by hand;
- the size estimates.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, plan with the derived budgets, design review, partition port budgets |
| `rtl/` | SystemVerilog, one module per file; `ltm_pkg.sv` holds `BLEND_LANES` |
| `model/` | bit-accurate reference model, its tests and the golden case generator |
| `tb/` | top-level testbench `ltm_top_tb` and the full-word model of `fakeram_256x128` |
| `tests/cases/` | test inputs written by the project (the golden case) |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis configuration and one Tcl script per stage for each level, the automotive set-up in `flow/common/` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table and run records |

## Tools

The flow needs the tools installed on the build machine: `signoff` (the sign-off command, which alone decides SIGNOFF PASS), OpenROAD and OpenSTA, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with the slang front end, Verilator 5, Icarus Verilog, KLayout, GNU make, ImageMagick (`magick`, for the committed pictures) and Python 3 with pytest.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants` at both levels, the partition flow through global placement with its checks, `signoff run --early` at both levels |
| `make signoff` | both levels from their sources to GDS, whole `signoff run` of each with `--record`, then the project's checks, at fixed thread counts (8 for the partition and sign-off, 4 for the top) |
| `make ltm_pipe` | partition flow to GDS, hand-off views (`ltm_pipe-views`), summaries, scan flush and pictures |
| `make ltm_pipe-views-early` | the partition's early views from its clock tree, on which the top is built |
| `make ltm_top` | top flow to GDS: floorplan, placement, stitch, tree, global and detailed route on the early views; ECO, final database and GDS on the final views (`LTM_TOP_FINAL_FROM=5_2_route` finalizes without the ECO) |
| `make cases` | regenerate the golden case |
| `make pictures` | remake the committed layout pictures from the flows' images |
| `make reset-xcheck`, `make slvt-share-pipe`, `make trunk-share-pipe`, `make scan-flush-pipe`, `make scan-flush-top`, `make scan-flush-fails`, `make flat-timing`, `make flat-timing-fails` | the project's own checks |

`build/` holds every result and can be a link to a folder elsewhere; `make` rebuilds all of it from the committed files.
