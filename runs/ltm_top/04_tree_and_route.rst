Top clock tree, global route and detailed route (run top-route-1)
==================================================================

Commit 1f8ebc6 and the one after it (the final stage's source), 4 threads for the top, with the partition built beside it at 8.
The top was synthesized again after the register file's decode cycle and the scan-output bound in the function SDC (29,553 cells), and built from the floorplan on.

Early views of the partition
----------------------------

The top's floorplan, placement, tree and routes are built on the partition's early views, written from its built tree (``4_cts.odb``) with placement parasitics (``make ltm_pipe-views-early``, ``flow/ltm_pipe/views.tcl`` with ``LTM_PIPE_VIEW_SOURCE=4_cts``).
Its ECO, its final database and sign-off are to read the final views.
Both abstracts block M1 to M6 over the partition's core, by an obstruction on each layer that is added in the session and never saved, so that they come out equal; the top's ECO stage compares them with ``cmp`` and stops if they differ.
The early Liberty gives the partition's clock tree paths 224 to 251 ps at SS.

Clock tree
----------

``flow/ltm_top/cts.tcl`` takes the partitions and the staging memories off ``core_clk``, runs a repeated trunk from a buffer at the west port to a hub at the die's centre, builds the register tree below it, hangs each memory on a twin of the nearest leaf buffer of the ungated tree, and gives each partition pin a buffer of its own from the hub.
It then adds delay stages on the early side until the registers' mean arrival and the partitions' registers' (pin arrival plus the view's mean insertion) are within half a stage::

    cts: 727 leaf buffers, 299 on the ungated core_clk tree
    cts: registers 429.6 ps, partitions' registers 488.1 ps (489.4, 486.8, 489.4, 486.8)
    cts: registers 476.3 ps, partitions' registers 487.9 ps (488.1, 487.6, 488.2, 487.7)

After ``cts_repair`` on placement parasitics with the early views: setup -35.4 ps (TNS -48.8 ps), hold +9.3 ps.
The tree builder left 85 ps between the ``u_xbus`` stages on ``fabric_clk`` (323.9 against 238.6 ps); that was not looked at.

Global route
------------

The first attempt ran the partition's script unchanged and spent 25 rounds of overflow repair in 35 minutes, taking the tree's non-default rules off one root net a round (GRT-0273).
It was stopped.
``flow/ltm_top/grt.tcl`` now takes the rules off all 52 such nets before routing and allows 20 rounds.
That run took 17 minutes and left an overflow of 120 (M6 93, M7 26, M4 1; at most 2 in a gcell) in 12 gcells, all on the edges of the spine at y = 120 to 140 um and 220 to 260 um, where the repeater bands stand::

    M6   941913  157967  16.77%   2 / 0 / 93
    M7  1791738  112752   6.29%   0 / 4 / 26
    Total                         3 / 4 / 120

On global routes with the early views: setup -96.5 ps (TNS -261.3 ps), hold -51.3 ps, and one slew far over the limit, ``output1175/A`` at 432.7 ps: the spine repeater ``pixel_repeater1958`` at (16.6, 140.9) um driving the south port buffer of ``pix_out_rgb[87]`` at (16.9, 3.2) um, across the lower partition.

The repair rounds on the global routes were first left in, as in the partition's script; ``repair_design`` sat at its first iteration for 25 minutes with all 62,231 nets to check, and the run was stopped.
The stage now routes and reports only, and the top's repair is in its ECO on the extracted wires (``flow/ltm_top/eco.tcl``: ``repair_design`` with a 20 ps slew margin, setup and hold repair at both corners, incremental route).

Detailed route
--------------

``flow/ltm_top/route.tcl`` (fill and decap, then ``detailed_route`` on M2 to M8 with M8 closed) started at 21:07 at 4 threads.
Its first iteration had not ended after 57 minutes (4,881 violations at 60% of it), and it had not finished when this record was written.
The top has no routed database, ECO, final database, GDS or sign-off from this run.

Not done
--------

- The top's detailed route, ECO, final database, GDS, whole ``signoff run``, flat timing, scan flush on the final netlist, trunk share and SLVT share of a final layout.
- The overflow of 120 was not removed before detailed routing.
- The slew of the ``pix_out_rgb[87]`` crossing was not traced on the routed net.
