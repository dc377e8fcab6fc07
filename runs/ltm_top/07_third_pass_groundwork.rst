Third pass of the top: causes read from the second pass, changes judged at global route
========================================================================================

The second pass (run top-route-3, 06_second_pass.rst) did not reach sign-off. Its routed database and its
guides were read for the causes of its worst paths, and each change below was tried from the stage it
touches to global route. None of these runs went on to detailed routing: the partition's rebuild from a
clean checkout (runs.rst, run clean-1) held the machine's memory for its own detailed route, and a top
detailed route takes about 26 GB.

The experiments ran at other thread counts than the flow's fixed 8 (top-grt-4 at 5; top-grt-5 at 4 for the
tree and 6 for global route; top-grt-6 at 6). The stage targets at 8 threads, run from a clean clone with
this flow (run clean-1), gave the same tree and global-route figures as run top-grt-6.

Causes
------

Pixel crossings down the die's edges
   The second pass was meant to keep crossings off the strips between the partitions and the die's east and
   west edges, by a global-route region adjustment 1.2 um beyond each partition. Its guides still run
   ``pixel_crossing1889`` 131 um down M3 at x = 427.5 to 428.5 um, where the crossing into
   ``pixel_repeater1890`` read 437 ps of slew on the routed wires (setup -166.0 ps on ``u_pipe1/pix_in_sof``
   at SS, against +13.2 ps in the first pass). The adjustment misses the die's last, partial gcell column.

Clock gates far from their registers
   The worst hold paths of the routed second pass (-136.0 ps at FF, the register file's step registers)
   and its worst setup path at global route are clocked through ``u_regfile.u_set_clock_gate.u_icg``, an
   ICGx1 driving 28 fF at 191 ps. On the stitched placement every one of the 19 clock gates stands 30 to
   107 um from the centre of the registers it clocks (``u_regfile.u_knot_clock_gate.u_icg``: 107 um),
   beside the logic of its enable, while the tree builder roots the gated tree at that centre.

Repeaters beside the upper partitions' pixel pins
   The partition's 104 pixel pins lie within 47 um of its pin edge. The repeaters of the lower
   partitions' input crossings stood in a band 2 to 6 um from the upper partitions' pin edge, over the same
   span, where those pins are reached. The worst crossings went round that spot: ``pixel_crossing1876``
   took 496 um of guides for a span of 140 um (762 ps of slew at global route, run top-grt-5).

An ECO round that reroutes most of the top
   Run top-eco-3 took off the wires of every net within 1 um of a changed cell: 49,773 of 70,909 nets,
   and its detailed route had not ended after 4 hours 54 minutes (06_second_pass.rst).

Changes
-------

- grt.tcl: obstructions on M2 to M6 close the strips between a partition and the die's east or west edge,
  3 um short of the partition's north and south edges, where its pins lie (the partition has no pin within
  1.08 um of its east or west edge; the only top pins there are the supply pins on M8).
- cts.tcl: before the tree is built, each clock gate moves to the centre of its registers' clock pins and
  is legalized; its enable, a data path, takes the distance.
- place.tcl: the repeater bands stand 10 um from the partitions instead of 2 um.
- eco.tcl: only the nets of cells that are new, moved or resized go back to the router (a pin left without
  access still has its cell's nets taken off, and the router runs again); the incremental global route
  takes 20 overflow passes instead of the default 50.
- grt.tcl reports the worst setup and hold endpoints and the slew violators after global routing.

Results
-------

All on the second pass's power grid and scan netlist (run top-route-3), at SS for setup and FF for hold,
global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Changes from run top-route-3
     - Tree repair: setup / hold (ps)
     - Hold buffers at the tree
     - Overflow
     - Setup WNS / TNS (ps)
     - Hold (ps)
     - Worst slew (ps)
   * - top-route-3
     - none
     - -27.5 / +9.9
     - 7,361
     - 147 (M6 118, M7 28, M4 1)
     - -401.4 / -16,827
     - -240.0
     - 714 (``u_pipe2/pix_in_rgb[14]``)
   * - top-grt-4
     - die-edge strips closed (global route on run top-route-3's tree)
     - (same tree)
     - (same tree)
     - 146 (M6 118, M7 28)
     - -442.5 / -27,483
     - -339.7
     - 918 (``pixel_repeater1878/A``)
   * - top-grt-5
     - strips, and clock gates moved before the tree
     - -5.5 / +7.9
     - 4,953
     - 49 (M6 46, M7 3)
     - -163.6 / -18,242
     - -86.7
     - 762 (``pixel_repeater1877/A``)
   * - top-grt-6
     - strips, clock gates moved, repeater bands 10 um from the partitions (from placement)
     - -4.5 / +9.8
     - 4,406
     - 173 (M6 153, M7 10, M4 9, M2 1)
     - -86.8 / -735
     - -54.3
     - 544 (``output1090/A``)

With the strips closed, ``pixel_crossing1889`` runs straight down M7 (133 um of M7 guides, against 146 um of
M3 before), but on the second pass's own tree the slack came out worse: its worst paths were still the
register file's gated clock, whose routed estimate varies from one global route to the next.
Moving the clock gates is what changed the timing: the tree's repair came within 5.5 ps instead of 27.5 ps,
and a third fewer hold buffers went in.
The repeater bands took the total negative slack from -18.2 ns to -0.7 ns. In run top-grt-6 the worst
setup endpoints are the partitions' ``cfg_enable`` (-86.8 and -62.1 ps), ``gs_ready`` (-55.9 ps) and one pixel
input of ``u_pipe0`` (-32.8 ps); the worst hold endpoints are scan inputs at -43 to -45 ps and
``u_xbus.xb_credit_out`` at -54.3 ps, which the ECO round repairs on the extracted wires.

Still open at global route (run top-grt-6):

- overflow 173. Twelve of the congestion report's entries are single jogs on M6 in gcells of no capacity
  inside a partition's outline, 3.8 to 4.9 um from its pin edge (nets of pixel crossings that change M7 track
  there, as the four shorts of run top-route-3 did); the others lie in the spine over and just above the
  staging memories (x = 98 to 128 um), where M6 is the only horizontal layer, one track over capacity each.
  The spine's overflow was 4 entries in run top-grt-5, so the bands' move added it; this is DR7's item and
  stays open;
- five crossings still take over twice their span in guides (``pixel_crossing1877``: 414 um for 147 um); it
  leaves the north strip eastwards and comes down M7 at x = 118.6 um, 70 um east of its port, for a reason
  not found (in run top-grt-4's guides M7 over the upper partition is at most about a fifth used there).

ECO round with the narrower reroute (run top-eco-4)
---------------------------------------------------

The round's steps up to the incremental global route, run on the second pass's routed database
(run top-route-3) with the round-wise clock balance and the new reroute rule (4 threads):

::

    eco: 19 clock gates resized
    eco: clock before balance registers 589.4, u_pipe0 571.6, u_pipe1 549.0, u_pipe2 570.3, u_pipe3 549.4 ps
    eco: 4 clock balance stages
    eco: clock after balance (new nets unextracted) registers 589.5, u_pipe0 571.6, u_pipe1 580.5, u_pipe2 570.3, u_pipe3 581.1 ps
    repair_design: 1,037 cells resized, 2,830 buffers
    repair_timing -setup: -105.1 ps left on u_pipe1/pix_in_sof (8 endpoints)
    repair_timing -hold: 3,430 hold buffers, +5.1 ps
    eco: 184 new cells joined their fence
    eco: 12007 cells new, moved or resized
    eco: 11922 nets to route again

11,922 nets go back to the router instead of 49,773. The incremental global route of those nets, with the
default 50 overflow passes, ran for two hours on one thread without ending and was stopped. Run again with 20
passes (run top-eco-5, the same steps), it had run for over an hour without ending when this record was
written, so the number of passes is not the whole cause; the round now asks for 20 passes and their report
(-verbose), and its time in the third pass is not known. The setup miss that is left is the crossing that
runs down the die's edge in the second pass, which the strips now close.

A congestion map of run top-grt-6 was tried from a session that routed again and dumped the router's heat
map for M4 to M7; without the GUI the map held no data (GUI-0072), so the causes above come from the
guides and the congestion report alone.

Not run in this third pass: detailed routing, the ECO round on its own layout, the final database, sign-off.
