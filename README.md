# Gasherbrum-LTM

Gasherbrum-LTM is the local tone-map temporal stabilizer of an automotive camera ISP.
It maps 20-bit linear RGB from four camera pipes to 12-bit RGB, one pixel per cycle per pipe, with a gain interpolated from a bilateral grid of 16 x 12 cells by 16 log-luminance bins.
Each pipe's grid is refreshed once per frame by a recursive blend of the previous grid with new statistics, so the gain changes smoothly from frame to frame.
The design is implemented in ASAP7 at 1.06 GHz under end-of-life derates: the partition `ltm_pipe` (one pipe, six 256x128 memories) is placed four times under the top `ltm_top` (grid stream receiver, three staging memories, blend engine, register file, AHB-Lite slave and another block's crossing bus).

![ltm_top placed](runs/ltm_top/place.png)

The design is **not signed off**. The partition is routed to GDS and has run whole `signoff` (SIGNOFF FAIL on `ir` and `electrical`, both pending); the top is placed and stitched, and its tree, routing and sign-off are open (see Status).
The picture shows the placed top: four partitions in two rows around the spine, which holds the staging memories, the blend engine and the crossing-bus stages.

## Targets and results

Figures name the run that made them; the commit is the one that added the run record.

| Target | Limit | ltm_pipe | ltm_top | Run |
|---|---|---|---|---|
| Core clock 943 ps, SS 0.63 V 100 C, end-of-life derates | slack >= 0 | sign-off +4.9 ps at SS, +194.3 ps at FF | placed +4.0 ps; +1.9 ps after stitching; -162.3 ps on global routes before the register file change | pipe-final-1, top-place-4, top-stitch-1, top-pdn-1 |
| Placed slack within 5% of the period | -47 ps | met | met | as above |
| Fabric clock 2.0 ns | slack >= 0 | | placed +536.0 ps | top-place-4 |
| Pixel latency | 20 cycles | 19 | 19 (pass-through) | bench `workload` |
| Grid update cycles x blend lanes | 3,200 | 3,126 x 1 | | bench `workload` |
| Cells (specification's estimate) | 26,000 / 17,000 | 36,623 synthesized | 29,721 synthesized, one lane | pipe-place-2, top-place-4 |
| SLVT share of cells | 32% | 20.3% at sign-off | 4.6% placed | `make slvt-share-pipe`, `slvt-share-top` |
| Hold, FF, end-of-life derates | slack >= 0 | sign-off +9.7 ps (+22.0 ps at SS) | not run | pipe-final-1 |
| Partition utilization | 54% at sign-off | 54.6% at sign-off | | pipe-final-1 |
| Partition rectangle | near 1.6:1 | 1.60:1, core 206.064 x 128.520 um | | pipe-place-2 |
| Channels | at most 12 um | | 11.98 um | top-place-4 |
| Static IR drop | 0.5% / 2.5% | 0.61% (VDD), open | not run | pipe-final-1 |
| Slew | 80 ps | 20 pins over at SS, worst 156 ps, open | not run | pipe-final-1 |
| DRC, LVS (sign-off's own) | clean | pass (DRC on 59 of 294 windows) | not run | pipe-final-1 |
| Clock wire above the leaf buffers on trunk layers | 95% | not run on a final layout | not run | |
| Bench, coverage, mutants | pass | pass | pass | `make ci` |
| Four-state reset simulation | no unknown control output | | clean | `make reset-xcheck` |
| Scan flush | every chain shifts | 4 chains, final netlist | 22 chains, stitched netlist | `make scan-flush-pipe`, `scan-flush-top` |

Runs are listed in runs/runs.rst, with a record of each that decided something. Partition and top placement figures are from commits 8aba889 and 9826dcf; the bench figures from 62f2ef6.
The figures rest on the typical-only view of the memory and on placement parasitics, so they are estimates.
The cell counts are off the specification's estimates: the partition by 41% and the top by 75% at the smallest lane count (BLEND_LANES = 1, chosen because it is nearest).
The top without partitions synthesizes to 35,407 cells at two lanes, 42,056 at three and 46,772 at four.

## Status

Closed: specification, reference model, RTL of both levels, the self-checking testbench (12 runs, about 20 s in Verilator), coverage and mutants at both levels, constraints by mode, the automotive set-up, and the flow of both levels through global placement on the designed floorplan.

Open:

- the partition's static IR drop (0.61% against 0.5%) and 20 slew pins at SS, both in `signoff/pending`; a second ECO round for the slews is routed but not yet finalized (runs/ltm_pipe/04_eco_and_signoff.rst);
- the top's clock tree, routing, GDS and whole `signoff run`, and `make signoff`; the top's spine overflow is down to 55 on the global route estimate (runs/ltm_top/03_spine_overflow.rst);
- the project's own flat timing across the hierarchy (`make flat-timing`, written and shown failing on bad inputs, not yet run on a routed top; it finds 44 scan endpoints that the top's func SDC leaves unconstrained in the flat design) and the trunk-share check on final layouts, and the end-of-life records;
- the size estimates, listed in `signoff/pending`.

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
| `make ltm_pipe` | partition flow through placement, views and picture |
| `make ltm_top-place` | top flow through placement |
| `make cases` | regenerate the golden case |
| `make pictures` | remake the committed layout pictures from the flows' images |
| `make reset-xcheck`, `make slvt-share-pipe`, `make trunk-share-pipe`, `make scan-flush-pipe`, `make scan-flush-top`, `make scan-flush-fails`, `make flat-timing`, `make flat-timing-fails` | the project's own checks |

`build/` holds every result and can be a link to a folder elsewhere; `make` rebuilds all of it from the committed files.
