Seventh pass of the top: the slew misses and the spine's height
================================================================

After the threshold-swap round (10_threshold_swap.rst) the top's largest open item was ``electrical``: 1,311
pins over the 80 ps slew limit at SS in run top-final-6. This pass finds where those misses stand, shows that
the drivers are not their cause, and gives the spine room beside the staging memories.

Where the slew misses stand
---------------------------

top-slew-1 (scratch scripts, not committed)
   Run top-final-6's final database was read with the flow's SS extraction and constraints in one session at
   SS, and ``report_check_types -max_slew -violators`` gave the same 1,311 pins as sign-off, on 1,047 nets.
   A first pass of the script stopped on an error after the worst 770 nets and went unnoticed; the table and
   the lengths below come from those 770, and the counts in the last line from all 1,047 (run again later in
   the session). Each net's routed length was summed from the final DEF and set against the half-perimeter of
   its pins.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Where
   * - Pixel crossings, port buffer to spine repeater or upper partition pin (worst 770)
     - 127
     - over the upper partitions
   * - Pixel crossings, spine repeater to port buffer (worst 770)
     - 88
     - over the lower partitions
   * - Every other net (worst 770)
     - 555
     - all but one of the 549 with both ends on placed cells have their centre between x = 60 and 140 um, the
       staging memories (x = 69.8 to 132.0 um) and the channel between the first two
   * - All 1,047 nets
     - 236 / 714 / 97
     - pixel crossings / driver between x = 60 and 140 um / elsewhere

The nets among the staging memories are routed at a median of 2.37 times the half-perimeter of their pins
(median 96 um). ``net50067``, for example, joins two buffers 24 um apart at y = 195 um, one on each side of
``ram0``, and is routed 144 um long, 57 um of it on M3 and 64 um on M5, round the memory. Over the memories M2
and M4 are closed and only M6 runs west-east, and the spine left 8.1 um of open rows above and below them. The
clock transition miss (128.7 ps at TT) is the same kind: the leaf buffer of ``u_regfile.write_data[0]`` stands
in the channel between ``ram0`` and ``ram1`` at x = 96 um and the register at x = 137 um, east of the memories,
with 25.6 fF of wire between them. The stage's global route had put 20 of its 32 overflowing gcells over the
memories (M6 153 of its 173).

The pixel crossings are a separate case. The worst, ``net1069`` (``pixel_repeater1924`` to ``output1070``, 424.8
ps), has both ends at x = 410.8 um but runs its 132 um of M7 at x = 345.4 um, with 57 um of M6 along the south
row strip and about 65 um of M2 to M6 in the spine. The global route's guides already take that column, so the
jog is the global router's choice. Over the lower east partition at most 19 M7 wires cross any 8 um of width, so
M7 itself is not full there. The global router's view of M7 is taken up below.

top-slew-probe-1 (scratch)
   In the same session every one of the worst 770 nets' drivers that has an SL cell of the same function and size
   (662 of them) was taken to SL, which changes no outline. The count fell from 1,311 to 1,179 pins. The drivers
   are not the cause, the wires are, so no threshold or size round can close the item.

The spine's height
------------------

The floorplan (``flow/ltm_top/floorplan.tcl``, commit e8e2c24) now derives the spine from the memories' height
and one 12 um channel above and one below: 84 + 2 x 12 = 108 um, where it was a fixed 100 um (100.17 um as
built). The die grows from 428.490 x 373.410 um to 428.490 x 381.240 um. A height of 124 um was tried first;
it leaves 20.1 um between the memories and each partition row, above the 12 um limit on channels, and was
dropped (doc/design_review.rst, review of the spine's height).

top-spine-1 (scratch clone, 124.2 um spine, 6 threads)
   Floorplan to global route on the partition's early views.

top-spine-2 (commit e8e2c24, 108 um spine)
   Floorplan to global route, first at 6 threads in a scratch clone and then by ``make`` at 8 threads in the
   main build folder: every database from the floorplan to ``5_1_grt.odb`` came out identical byte for byte.

.. list-table::
   :header-rows: 1

   * - Global route of the stage
     - run clean-3 (100.17 um)
     - top-spine-1 (124.2 um)
     - top-spine-2 (108.0 um)
   * - Die (um)
     - 428.490 x 373.410
     - 428.490 x 397.440
     - 428.490 x 381.240
   * - Utilization at the floorplan (design area over core)
     - 73%
     - 69%
     - 72%
   * - Setup after the tree's repair, placement parasitics (ps)
     - -4.5
     - -40.9
     - -7.6
   * - Overflow
     - 173 (M6 153, M7 10, M4 9, M2 1)
     - 31 (M6 22, M7 9)
     - 23 (M6 19, M7 4)
   * - Overflowing gcells over the memories
     - 20 of 32
     - 0 of 17
     - 0 of 1
   * - Setup WNS / TNS on global-route parasitics (ps)
     - -86.8 / -735.2
     - -459.5 / -89,528
     - -187.0 / -6,032.7
   * - Hold at FF on global-route parasitics (ps)
     - -54.3
     - -59.9
     - -60.4
   * - Slew pins before any repair
     - 3,725
     - 4,344
     - 4,099

The top does not repair on global-route parasitics (``flow/ltm_top/grt.tcl``); its ECO round repairs on the
extracted wires. The worse setup at this stage comes from longer placed wires, not from the memories. In
top-spine-2 the worst path is the output ``gs_ready`` from ``u_core_reset_sync.stage2`` (-187.0 ps, 574 ps
from the register's clock pin to the port through eleven cells, with wires of 17.0 and 11.7 fF), then the
luma curve of blend lane 0 (-178.7 ps);
in top-spine-1 the enable of the curve clock gate from the register file (-459.5 ps), whose launching register
file clock arrived at 728 ps against 418 ps at the gate. With the overflow down to 23 and none of it over
the memories, the 108 um spine went on to detailed routing.

M7's capacity and the pixel crossings
-------------------------------------

In the final layout of run top-final-6, at most about 17 M7 wires cross any 8 um of an upper partition's
width, and the 128 crossings over ``u_pipe2`` spread from x = 0 to 120 um while their ends lie within 17 to 62 um.
``net228`` (``input229`` to ``u_pipe2/pix_in_rgb[15]``) has both ends at x = 46.0 um, and its global route
runs M7 at x = 109 to 117 um. The global router derates every layer from M2 to M7 by 0.25
(``route_layers`` in ``flow/ltm_top/corners.tcl``), and its resource table gives M7 2,608,372 resources before
that derate and 1,839,142 after it. Over the partitions M7 is the only open layer, so the derate falls on the
crossings alone.

top-spine-4 (replay of the stage's global route on top-spine-2's clock tree, 3 threads, scratch script)
   The same global route with M7 left at its whole capacity and M2 to M6 derated as before, against the same
   replay without the change. The scratch script sums each crossing net's global-route length
   (``report_wire_length -global_route``) and sets it against the half-perimeter of its pins.

.. list-table::
   :header-rows: 1

   * - Global route on top-spine-2's tree
     - M7 derated by 0.25
     - M7 at its whole capacity
   * - Overflow
     - 23 (M6 19, M7 4)
     - 0
   * - Wirelength (um)
     - 926,924
     - 912,943
   * - Pixel crossing nets longer than their half-perimeter by more than 50 um / 100 um (of 416)
     - 106 / 47
     - 42 / 0
   * - Their total length over the half-perimeters (um)
     - 15,912
     - 7,848

The change (commit e05b084 in ``route_layers``, used by the stage's global route, its detailed route and
the ECO round's route) came after run top-spine-3 below, which ran on the derated M7 of commit e8e2c24.

The routed stage and the ECO round on the 108 um spine
------------------------------------------------------

top-spine-3 (commit e8e2c24, ``make`` at 8 threads in the main build folder)
   The stage's detailed route ended with 29 violations (13 shorts, 7 spacing, 9 end-of-line
   keep-outs), every one on M5 at y = 244.50 to 244.52 um, the upper row's pin edge, between a partition pin's
   access and VSS. One VSS strap of the top's M8 pairs (20 pairs at a pitch of 18.762 um) lay across that edge
   at y = 243.676 to 245.276 um, so the M5 straps of the spine ran up to 244.524 um to reach it, under partition
   pins on M5 at 244.62 um (``cfg_step_y[13]`` of ``u_pipe2`` over the strap at x = 55.44 um). On the 100 um
   spine no strap crossed a pin edge. The ECO round then read the route's extraction:

   - the register tree's branches stood -18.1 ps and +7.9 ps from the mean of the top's ``core_clk`` registers
     (the west branch was 47.1 ps after it on run clean-3's stage route, with the branch among the memories);
   - 2,990 slew buffers in 2,608 nets (2,841 violations found), setup -117.8 ps after them and -11.4 ps after
     the setup repair, hold +15.0 ps after the hold repair, and -22.2 ps setup at the round's end in its own view
     (-5.1 ps in run clean-3);
   - 20,426 cells new, moved or resized, and the global route from scratch left overflow 37 (M6 19, M7 17, M3 1),
     against 158 in run clean-3; its detailed route ended with the same 29 violations at the upper pin edge.

   The threshold-swap round found setup at -174.3 ps at SS on the new route's extraction, on the luma curve of
   blend lane 0 (``magnitude_a`` to ``u_luma_curve.delta_s1``), and its 303 swaps took it to -103.4 ps; hold
   needed no swap. The flow's summaries of the final database, against run top-final-6 (the same summaries):

.. list-table::
   :header-rows: 1

   * - Final database, flow's summaries
     - top-final-6 (100.17 um)
     - top-spine-3 (108 um)
   * - Setup at SS / FF (ps)
     - +3.3 / +173.2
     - -103.4 / +115.8
   * - Hold at SS / FF (ps)
     - +34.8 / +2.0
     - +34.1 / +5.6
   * - Port registers, furthest from the mean at SS (ps)
     - 60.0 (992 beyond 30 ps)
     - 72.5 (270 beyond 30 ps)
   * - Worst clock transition at SS (ps)
     - 133.0
     - 37.2
   * - Slew pins at SS (nets: crossings / driven from x = 60 to 140 um / elsewhere)
     - 1,311 (236 / 714 / 97)
     - 1,728 (240 / 996 / 128)
   * - Cells, cell area, SLVT, utilization
     - 70,559, 8,695.1 um2, 6.3%, 76.3%
     - 74,389, 9,017.8 um2, 5.8%, 75.0%

The taller spine took the overflow and the clock transition miss away, but the slew misses among the
memories grew rather than fell and setup is far from met. Why the round's own view (-22.2 ps) and the new
route (-174.3 ps) differ so much on the luma curve, and what the slew misses among the memories now are, was
not read in this pass. The layout picture of the final database (``build/ltm_top/route.png``, not committed)
shows the top's cells gathered in the west half of the spine, round the memories, the register file and the
engine, while the east half holds little beyond the second crossing-bus stage, and the pixel crossings spread
over wide bands of M7 at the die's west and east edges.

top-spine-5 (scratch clone of commit e05b084, 6 threads)
   The stage's global and detailed route with M7 at its whole capacity, on the same clock tree. The global route
   left no overflow (setup -155.7 ps on its parasitics, against -187.0 ps), and the detailed route ended with the
   same 29 violations at the same pin edge, 806,199 um of wire against 819,092 um. On the routed stage, read in
   a scratch session at SS before any repair, 205 pixel crossing nets are over the slew limit against 237 in
   top-spine-3, the worst at 220.3 ps against 344.0 ps, and none over 300 ps against five.

The M8 pitch (``flow/ltm_top/pdn.tcl``, commit 214cb2e) is now 21 pairs, which leaves every strap at least
5.3 um from both pin edges (checked on the power grid of the changed stage in a scratch folder). Like the M7
change it has not been routed yet.

A straight crossing still misses the limit
------------------------------------------

``net278`` in top-spine-5 runs from ``input279`` in the north strip to ``u_pipe3/pix_in_rgb[0]`` with 134.5 um of
its 142.4 um on M7 and 7 um on M6, and reads 104.3 ps at SS. Its extraction gives 1,912 Ohm and 25.3 fF (13.4
Ohm/um and 0.178 fF/um). Taking its driver from ``BUFx12f_ASAP7_75t_L`` to SL, to ``BUFx16f`` and to
``BUFx24`` in SL, in the same scratch session, brings the far end only to 101.8, 101.1 and 97.3 ps. The wire sets the
transition, so the plan's crossing, one buffered wire of about 125 um (DR9), cannot meet 80 ps at SS even when
routed straight. What remains are a lower-resistance rule on M7 for the crossing nets or repeaters inside the
partitions, and neither has been tried.

What was not checked
--------------------

- No sign-off has run on the 108 um spine; the figures of top-spine-3's final database are the flow's summaries.
- Nothing has been built with the 108 um spine, M7 at its whole capacity and 21 M8 pairs together.
- The setup miss on the luma curve and the slew misses of top-spine-3 were not analysed.
- The memories stand 12.036 um above the lower row and 11.964 um below the upper row (``place_macro`` snaps
  them to the grid), so the lower channel is 0.036 um over the 12 um limit; the floorplan does not yet round
  the memories' height the other way.
- Why 42 crossings still run more than 50 um over their half-perimeter with M7 open.
