Top rebuilt on the corrected abstract, global and detailed route (run top-route-2)
===================================================================================

Top stages at 8 threads (``LTM_TOP_THREADS=8``), the partition's work beside them at 8.

The partition's abstract
------------------------

The early and the final abstract of the partition differed in the lower edge of their obstructions on M1 to M6 (1.057 um early, 0.091 um final, run pipe-final-2): the routed block has wires below its core, which ``write_abstract_lef -bloat_occupied_layers`` merged into the obstruction.
``flow/ltm_pipe/views.tcl`` now draws the obstruction that it adds on each layer from the die's south edge (y = 0, an edge without pins) to the core's top, so that both abstracts come out equal.
With the early views rewritten from ``4_cts`` and the final ones from the final database, the two LEFs were compared with ``diff`` and are equal (``RECT 1.08 0 207.144 130.68`` on each layer).
As the top's floorplan reads the early LEF, the top was built again from the floorplan on.
Synthesis ran again as the thread count is part of each stage's stamp; it gave the same 29,553 cells.

Clock tree
----------

The tree and its balance repeated run top-route-1 to the tenth of a picosecond (registers 476.3 ps, the partitions' registers 487.9 ps; after ``cts_repair`` setup -35.4 ps, TNS -48.8 ps, hold +9.3 ps), as the early Liberty did not change.

Global route
------------

``flow/ltm_top/grt.tcl`` unchanged, 20 congestion rounds, 18 minutes::

    M6    932889  156304  16.75%  2 / 0 / 99
    M7   1783134  112775   6.32%  0 / 4 / 48
    Total                          2 / 4 / 147

The congestion report lists 12 gcells, none of them in the spine: ten pixel crossing nets take one step across a gcell of capacity 0 inside a partition's outline, at y = 131.7 to 133.4 um in the lower row and 241.1 to 242.3 um in the upper, which is where the partitions' M7 straps end, about 4 um short of the partition's pin edge.
Each of these nets starts at a spine repeater or a port buffer whose pin lies under a strap pair (for ``net1184``, the repeater's pin at x = 12.62 um under the VSS strap at 12.55 to 13.10 um), and the router made its jog to a free M7 column in the gap between the strap's end and the partition's edge, where M2 to M6 are closed, instead of in the spine.
A trial on the database of run top-route-1 with the M7 adjustment lowered to 0.05 and M6 to 0.15 had not removed it after nine of its twenty rounds and was stopped; it is not in the flow.
The spine itself has no overflow.

On global routes with the early views: setup -100.4 ps (TNS -351.2 ps), hold -61.7 ps, and one slew over the limit, ``pixel_repeater1875/A`` at 539.1 ps.
No repair runs at this stage (see run top-route-1); the ECO stage repairs on the extracted wires.
