Fifth pass of the top: the register tree's balance on routed wires
===================================================================

Run top-final-2 (08_eco_repair_order.rst) left the top at setup -33.0 ps and hold -26.8 ps at FF, with every
``core_clk`` port register over the port-skew limit (91.0 ps against 47.2 ps). Its final database, its
extraction and its sign-off paths were read for the causes; the ECO round (``flow/ltm_top/eco.tcl``) was changed
and run twice more on the same stage route (``5_2_route.odb`` of run clean-2, whose inputs did not change). Every
run is at 8 threads, the flow's count.

Causes read from run top-final-2
--------------------------------

The register tree's west branch is late on routed wires
   Grouping the register clock pins by the buffer at the third level of the register tree, with sign-off's
   arrivals at SS: the four west subtrees (1,409 registers, whose buffers stand among and beside the staging
   memories) came at 585 to 623 ps, the four east ones at 522 to 543 ps and the gated trees of the blend
   engine and register file at 505 to 538 ps; the mean was 546.5 ps. On the stage route's own extraction the
   west branch was 59 ps behind the rest as well. On placement estimates (the tree's own view) it is 30 ps
   ahead, so the tree builder balanced it the wrong way: its nets (1,000 to 3,200 ohm of wire each) go round
   the memories. The port registers sit in the west, which put all 133 of them over the limit, and the worst
   setup paths start there: ``u_gs_rx.ready`` to ``gs_ready`` (-37.2 ps) and ``g_grid_port[3].cfg_enable`` to
   ``u_pipe3`` (-30.1 ps).

Hold behind a clock sink buffer
   ``u_regfile.write_data[10]`` got its clock through the ECO round's sink buffer 57 ps after its leaf buffer
   at FF; the round had reckoned with its placement estimate and repaired to +10 ps, sign-off found -26.8 ps.
   The other 54 misses at FF were under 3 ps, below the round's own margin of 10 ps.

A sink buffer in a memory channel
   The buffer for ``u_ahb_slave.u_core_sync.stage1[1]`` stood halfway to its driver, in the 12 um channel
   between two staging memories; its wire to the pin went 45 um down the channel and back on M3 (79.7 ps at
   TT).

Drop at the blend FIFOs' clock roots
   The eight gated entry clocks of each blend FIFO have their BUFx24 roots within 2 um of each other, at the
   centre of the same loads, where ``make ir-partitions`` found the top's worst cells.

Pixel crossings (not changed)
   The slew misses and the pixel input's setup miss are on crossings whose global route jogs sideways at the
   partitions' edges, where M2 to M6 are closed (the congestion report gives capacity 0 there): the worst,
   ``net1070``, leaves its column by 65 um on M4 and M6 at each end. The pixel ports of two pipes share
   17 to 28 um of edge over each partition.

Runs
----

top-eco-13 (commit 1feb495)
   Each branch of the register tree more than 12 ps after the mean of the top's ``core_clk`` registers takes
   SLVT buffers (west: 47.1 ps after a mean of 586.1 ps on the stage route, 20.3 ps after with 146 buffers in
   SLVT) and, if still late, its clock from the net ahead of the tree's root. Nets that the clock steps change
   are taken out of the routed parasitics and estimated. Hold margin 15 ps; registers behind a sink buffer are
   repaired with 40 ps more hold uncertainty; sink buffers within 3 um of a memory go beside their pin; a
   partition whose inputs miss setup with room in its hold and output slack takes a clock stage (none did);
   the gated roots of each FIFO were set on a ring of 8 um. The round's own view: the west branch 21.2 ps
   before the mean after the move, setup -5.5 ps, hold +15.0 ps, global route overflow 189, detailed route to
   0 violations, 55 minutes.

top-final-3 (final database, GDS, summaries, ``signoff run --record`` and the project's checks on top-eco-13)
   The moved branch's new net came out long once routed: the west subtrees at 531 to 574 ps at SS (mean
   534.0 ps) and 355 to 395 ps at FF against 322 to 337 ps for the east ones. Port skew fell to 47.5 ps at SS
   (1 of 133 over the 47.2 ps limit), 53.0 ps at TT and 56.5 ps at FF; the pixel input passes setup; setup
   -50.0 ps at SS on 3 endpoints (``g_grid_port[3].cfg_enable`` to ``u_pipe3``), output setup -18.0 ps at
   ``gs_ready``. But the round's hold repair had seen the west branch early and left the paths from the east
   branch into it: hold -41.9 ps at FF on 385 endpoints (``u_blend.lane_new[0][8]`` to
   ``u_blend.g_lane[0].u_lane.magnitude_a[1][0]``), -14.6 ps at TT on 81; SS passes. Clock transition
   100.3 ps at TT at ``u_regfile.write_data[0]``; 1,273 slew pins at SS; 49 nets on M8 and 2 M8.S.5 markers
   in DRC (327 of 1,634 windows); LVS the n-well item only (3,208, tried again with signoff 1.6d);
   ``make ir-partitions`` 2.552% VDD and 2.582% VSS at the top's cells (the worst now at
   ``clkbuf_0_u_blend.u_previous_fifo.g_entry[3].entry_clk``), FAIL; flat timing setup -118.1 ps (335 paths,
   inside ``u_pipe3``), hold -41.9 ps (388); trunk share 95.6% and 97.4%; SLVT 6.8%; scan flush of 22 chains
   passes; no n-well without a tap. Cell area 8,287.5 um2. Verdict SIGNOFF FAIL (drc) with the open items.

top-eco-14 (commit 417f3a8)
   As top-eco-13 without the move of the branch's clock and without the ring of FIFO roots.
   The round's own view: the west branch 20.3 ps after the mean with SLVT buffers; ``u_pipe0`` took one clock
   stage for its inputs (setup -11.9 ps, hold +48.9 ps, output setup +184.8 ps; after it +7.9, +35.2 and
   +161.7 ps); ``u_pipe3`` missed setup by 41.8 ps at its inputs but had only 22.5 ps of input hold and took
   none; setup -4.5 ps and hold +15.0 ps after the repair; global route overflow 167 (M6 124, M7 41),
   detailed route to 0 violations, 61 minutes.

top-final-4 (final database, GDS, summaries, ``signoff run`` and the project's checks on top-eco-14)
   The flow's own summary gave setup -17.9 ps at SS and hold +4.6 ps at FF. ``signoff run
   signoff/ltm_top.toml --record -j 8`` was stopped during its ``drc`` item, to free memory (3 GB were left)
   for the two routes of ``make signoff`` (run clean-3); every other item had ended, and its ``--record``
   was not kept. ``drc`` was then run on its own (``--only drc -j 4``) on the same GDS:
   no marker on its 327 of 1,634 windows, so the pending row for M8.S.5, with nothing left to match, made
   the item fail. Against run top-final-3:

   - ``slack``: setup -17.9 ps at SS on 2 of 16,702 endpoints (25.5 ps in all): ``u_core_reset_sync.stage2``
     to ``u_regfile.step_x[0][1]`` (launch clock 632 ps on the west branch, capture 481 ps behind the register
     file's clock gate) and ``gs_last`` to ``u_gs_rx.ready`` (-7.6 ps); TT +163.5 ps, FF +229.6 ps. The output
     ``gs_ready`` and the pixel inputs pass. Function-mode hold passes at every corner (+33.9 ps at SS,
     +18.1 ps at TT, +4.6 ps at FF); shift-mode hold misses at FF only, by 2.3 ps on 4 endpoints
     (``scan_in[8]`` to ``scan_in[11]`` into ``u_pipe2``), which the round's own view had left at its 15 ps
     margin.
   - ``clocks``: port skew 48.8 ps at SS (2 of 133, ``u_gs_rx.last`` at 586.7 ps against a mean of
     537.9 ps), 49.2 ps at TT (2), 50.3 ps at FF (5), against 47.15 ps; clock transition 73.3 ps at TT at
     ``u_regfile.write_data[0]/CLK`` (1 of 7,592 pins).
   - ``electrical``: 1,268 pins over the slew limit at SS, 608 at TT, 468 at FF; worst ``output1070/A``,
     457.8 ps at SS.
   - ``routing``: 60 nets with wire on M8. ``lvs``: the n-well item only (3,208, as before). ``ir``: 3.5203%
     and 3.5349% (the tool's lumped figure).
   - Grouped by the register tree's third level with sign-off's arrivals (scratch script, not committed),
     the west subtrees come at 545 to 581 ps at SS and 359 to 391 ps at FF, the east ones at 521 to 542 ps
     and 329 to 343 ps (mean of all 6,409 ``core_clk`` registers 537.9 ps and 343.4 ps): the west branch is
     still 20 to 40 ps late, but the round's hold repair saw it late too.
   - The project's checks: ``make ir-partitions`` 2.591% on VDD at the top's cells
     (``clkbuf_0_u_blend.u_new_fifo.g_entry[2].entry_clk``) and 2.334% on VSS, FAIL; the partitions' pins
     0.93% and 0.80%; ``make flat-timing`` setup -53.1 ps at SS (170 of 58,058 paths, inside ``u_pipe3``),
     hold +4.6 ps at FF (none violating), and one top pin without parasitics: ``place42464/Y``, a buffer that
     the placement's repair put on the old scan input of ``u_blend.u_motion_curve.product_low_s2[5]``, left
     driving nothing since the scan stitch (read in the databases of each stage from ``3_stitch`` on);
     trunk share 95.4% (``core_clk``) and 97.4% (``fabric_clk``); SLVT 6.7%; scan flush of 22 chains passes;
     no n-well without a tap (0 of 4,513). Cell area 8,389.8 um2, power 292.8 mW.

What was left open
------------------

- The register tree's west branch is still 20 to 40 ps late on the routed wires; the placement estimate of its
  clock nets near the memories is optimistic, and the tree itself (``flow/ltm_top/cts.tcl``) was not changed.
- The pixel crossings' sideways jogs at the partitions' edges (slew).
- The scan stitch leaves a buffer driving nothing (``flow/ltm_top/stitch.tcl`` was not changed).
