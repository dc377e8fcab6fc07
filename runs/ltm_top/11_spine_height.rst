Seventh pass of the top: the slew misses and the spine's height
================================================================

After the threshold-swap round (10_threshold_swap.rst) the top's largest open item was ``electrical``: 1,311
pins over the 80 ps slew limit at SS in run top-final-6. This pass finds where those misses stand, shows that
the drivers are not their cause, and gives the spine room beside the staging memories.

Where the slew misses stand
---------------------------

top-slew-1 (scratch scripts, not committed)
   Run top-final-6's final database was read with the flow's SS extraction and constraints in one session at
   SS, and ``report_check_types -max_slew -violators`` gave the same 1,311 pins as sign-off, on 770 nets. Each
   net's routed length was summed from the final DEF and set against the half-perimeter of its pins.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Where
   * - Pixel crossings, port buffer to spine repeater or upper partition pin
     - 127
     - over the upper partitions
   * - Pixel crossings, spine repeater to port buffer
     - 88
     - over the lower partitions
   * - Every other net
     - 555
     - all but one of the 549 with both ends on placed cells have their centre between x = 60 and 140 um, the
       staging memories (x = 69.8 to 132.0 um) and the channel between the first two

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
M7 itself is not full there. This pass does not change the crossings.

top-slew-probe-1 (scratch)
   In the same session every one of the 770 nets' drivers that has an SL cell of the same function and size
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
from the register's clock pin to the port through eleven cells, with wires of 17.0 and 11.7 fF), then the luma curve of blend lane 0 (-178.7 ps);
in top-spine-1 the enable of the curve clock gate from the register file (-459.5 ps), whose launching register
file clock arrived at 728 ps against 418 ps at the gate. With only one overflowing gcell left, at a partition's
edge, the 108 um spine went on to detailed routing.

What was not checked
--------------------

- The pixel crossings' jogs: the cause in the global router's costs at the crossings' ends was not found.
- No sign-off has run on the 108 um spine yet.
