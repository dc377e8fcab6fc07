Second pass of the top: grid, density, crossings, trunk and ECO (run top-route-3)
==================================================================================

8 threads, from the power grid on, on the partition's early views; the ECO and later stages on the final views of run pipe-final-4.

Causes found in the first pass
------------------------------

Each change below answers a miss of run top-final-1 or run top-eco-1 whose cause was read from the layout or the reports.

.. list-table::
   :header-rows: 1

   * - Miss in the first pass
     - Cause
     - Change
   * - DRC M6.W.2, 246 markers (327 of 1,634 windows)
     - pdngen's full via arrays from the M5 straps to the M8 straps left M6 pads 1.54 um tall, against 0.64 um; 1,590 such pads in the grid
     - the stacks keep four rows of cuts: tallest M6 pad 0.396 um, none over 0.64 um (read from the database)
   * - ECO stopped in detailed placement, 261 of 1,822 hold buffers without a site
     - after routing the middle of the spine held 84% cells in 20 um squares, most of the spine under 25%
     - global placement density 0.45 instead of 0.60
   * - slew up to 539 ps on pixel crossings, setup -135.5 ps on ``pix_in_valid[1]``
     - the partition's blockage starts 1.08 um inside its outline, and 75 crossings ran down the open strips at the die's east and west edges on M2 to M4, up to 261 um (``net263`` to ``u_pipe2/pix_in_rgb[47]``: 134 um of M3 at x = 0.3 um)
     - the global-route blockage of M2 to M6 reaches 1.2 um beyond each partition's east and west edges, within the die
   * - 42 clock nets with wire on M8
     - M8 is in the router's range only so that the global router keeps M7 open over the partitions
     - the detailed router's range is M2 to M7; the global router's seven M8 guides above M7 guides at north-edge ports are dropped first
   * - west partitions' clock pins 67 ps after the east ones; one 81 um trunk stage of 172 ps
     - the trunk and the west branches were drawn straight across the staging memories, where M6 is the only horizontal layer
     - the trunk runs along the port's row past the memories' east edge before turning to the hub, and each partition's branch is a repeated path from the hub to a buffer 3 um from its pin
   * - top registers 52 ps before the west partitions' registers after routing
     - the tree was balanced on estimated wires
     - the ECO balances the partitions' branches and the register tree on the extracted wires (stages of about 12 ps)
   * - clock transition 90.5 ps at TT
     - every clock gate is an ICGx1; the repair leaves clock nets alone
     - the ECO sizes each gate whose output is over 40 ps at SS (ICGx2 to ICGx5)

Before the run, the ECO's new steps were tried on the first pass's routed database (not committed as a run): the balance added 16 stages, and all 19 clock gates were sized up (for example ``u_regfile.u_set_clock_gate.u_icg`` to ICGx3, 95.1 to 37.3 ps).

Tree and global route
---------------------

The tree's balance on estimated wires, and the global route::

    cts: registers 571.3 ps, partitions' registers 558.4 ps (560.1, 557.0, 559.9, 556.7)
    worst slack max -27.5    (after the tree's repair)
    M6  1 / 0 / 118
    M7  1 / 1 / 28
    Total overflow 147
    worst slack max -401.4
    worst slack min -240.0

The global route's overflow lies inside the partitions' outlines, as in the first pass; none is in the spine.
Its worst setup path, ``u_regfile.step_y[0][4]`` to ``u_regfile.access_read_data[4]``, is launched through the register file's clock gate ``u_regfile.u_set_clock_gate.u_icg``, an ICGx1 driving 28 fF at 442 ps: the launching clock arrives at 982 ps, the capturing one at 600 ps. That is the case the ECO's gate sizing is for.
A session that read the written guides back instead of routing again gave -3.8 ps and -55.2 ps on the same database; only the router's own estimate shows the long gate net, and the extracted wires decide.

Detailed route
--------------

The router's first pass left 10,698 violations and its fourth 8 (``Short`` on M6), which the remaining 60 passes did not change; the stage took 2 hours 15 minutes.
The report lists four shorts, each between a net and a partition's blockage on M6, 4 to 13 um inside the outline of ``u_pipe0`` or ``u_pipe1`` (``net1080``, ``net1101``, ``net1075``, ``net1136``).
They match the global route's M6 overflow inside the partitions, where a net can only jog on a layer that the partition owns.

The extracted wires read at the start of the ECO round::

    worst slack max -382.9
    worst slack min -229.2
    tns max -10830.1
    pixel_repeater1878/A                   80.00  612.40 -532.40 (VIOLATED)

The pixel crossings no longer run down the die's edges, but the crossing into ``pixel_repeater1878`` spans 140 um and is routed over 440 um, 258 um of it on M7: M7 over the partitions is crowded where the crossings must drop to the partitions' pins.

ECO round
---------

The first ECO run (run top-eco-2) stopped in detailed placement on one hold buffer (``hold68801``, DPL-0036): repair had put it inside a fence, which new cells do not belong to. The script now adds each new cell that stands inside a fence to the fence's group first.

In the second (run top-eco-3) every clock gate was sized up. The register file's two gates stayed slow even as ICGx5, since each drives a long net to its subtree, and a BUFx24 beside each now takes that net::

    eco: u_regfile.u_knot_clock_gate.u_icg ICGx1 -> ICGx5, output slew 545.9 -> 123.4 ps
    eco: u_regfile.u_set_clock_gate.u_icg ICGx1 -> ICGx5, output slew 437.1 -> 102.2 ps
    eco: u_regfile.u_knot_clock_gate.u_icg drives its net through clock_gate_drive63525

The balance then added one stage at a time ahead of the earliest branch until all were within 10 ps of the latest.
A stage came to 12 to 20 ps here, more than that tolerance, so the branches overtook each other until the loop's cap of 24 stages::

    eco: clock before balance registers 589.4, u_pipe0 571.6, u_pipe1 549.0, u_pipe2 570.3, u_pipe3 549.4 ps
    eco: clock after balance (new nets unextracted) registers 657.9, u_pipe0 668.4, u_pipe1 676.9, u_pipe2 667.0, u_pipe3 653.4 ps

The branches end within 23.5 ps of each other instead of 40.4 ps, but about 70 ps later than before.
A count of stages from one measured trial stage overshot by over 100 ps when tried on the first pass's routed database, since stages in a row came to about 20 ps each. The script now adds stages in rounds, one for each branch more than 30 ps behind the latest, measuring again after each round. Tried on the first pass's routed database (the clock steps only, not a run of the round), it added 11 stages and brought the branches from 593.0 to 662.8 ps to 654.0 to 662.8 ps; it has not yet run on this pass's layout.

Repair then resized 1,037 cells, inserted 2,830 buffers for slew and 3,389 hold buffers, and 194 new cells joined their fence.
After the repair the slow corner still missed setup by 90.0 ps on 714 endpoints (``u_pipe1/pix_in_sof``; repair_timing took the slack from -139.1 ps to -90.0 ps in 15 iterations and gained nothing in the remaining 837), and the fast corner hold by 6.8 ps.
Legalization passed. With every net within 1 um of a change unrouted, 49,773 of the top's 70,909 nets went back to the router.
The incremental global route of those nets ran on one thread for about 40 minutes. The detailed route's first two passes took 45 and 44 minutes (18,982 and 1,528 violations), and after 24 passes, 4 hours 54 minutes into the round, 84 violations stood unchanged for three passes (81 shorts on M6, 3 cut spacings on V6). The session ended there; the round wrote no database.
Nearly three quarters of the top's nets going back to the router is no longer an ECO: the round now takes off only the nets of cells that are new, moved or resized (see the third pass below).

Not run on this pass: the ECO's end, the final database, GDS and extraction, whole sign-off, and the project's checks.
