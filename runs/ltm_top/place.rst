Top placement
=============

``make ltm_top-place`` at 4 threads, on the partition's abstract and Liberty from its placed database.

.. image:: place.png

The die is 428.490 x 373.410 um, set by the partition's 208.224 x 130.680 um abstract: two partitions and a 12 um channel across, two rows and a 100.17 um spine up, and 5.94 um strips at the north and south edges.
The synthesized top alone has 29,721 cells at one lane (4,131 um2 of standard cells), against the estimate of 17,000.

.. list-table:: Synthesized top by lane count
   :header-rows: 1

   * - BLEND_LANES
     - Cells
     - Standard-cell area (um2)
   * - 1
     - 29,721
     - 4,131
   * - 2
     - 35,407
     - 4,833
   * - 3
     - 42,056
     - 5,695
   * - 4
     - 46,772
     - 6,298

One lane is nearest the estimate and is built.

Grid stream input
-----------------

The first runs missed on the path from the grid stream's port into the beat counter::

    Startpoint: gs_first (input port clocked by core_clk)
    Endpoint: u_gs_rx.count[9]$_SDFFE_PP0P_
    -72.9   slack (VIOLATED)

Synthesis had merged the 10-bit increment and the last-word compare into the path behind the 470 ps input budget.
Keeping the increment in a register (commit cde9bff) and adding ``repair_timing -setup`` to the place stage gave -44.9 ps at two lanes, but at one lane synthesis again folded the logic into a chain of 14 levels and the run read -142.9 ps.
The receiver now registers the beat, flags and data at the port and frames them a cycle later (commit 777b286), so ``gs_ready`` drops for the cycle after every accepted last beat.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - core_clk setup
     - core_clk hold
     - fabric_clk setup
   * - top-place-1
     - 2
     - -72.9 ps
     - +12.2 ps
     - +653.5 ps
   * - top-place-2
     - 2
     - -44.9 ps
     - +12.7 ps
     - +537.9 ps
   * - top-place-3
     - 1
     - -142.9 ps
     - +21.9 ps
     - +592.1 ps
   * - top-place-4
     - 1
     - +4.0 ps
     - +12.9 ps
     - +536.0 ps

In the last run the worst paths are in the blend lane (``weight_f`` to ``step_high_g``, +4.0 ps) and the register file read (+5.6 ps).

Global route estimate
---------------------

The spine has 150 congested gcells with a total overflow of 166, all horizontal, so it has room (DR7).
Over the partitions, the 416 pixel nets that cross them overflow M7 (61,000) and M5 (12,000): the router squeezes them into a few columns.
They need pre-routed M7 tracks or their own layer limits before detailed routing.
On the global routes ``core_clk`` reads -86.2 ps and there are 4,547 transition or capacitance violations, most on these crossing nets.

Not done
--------

Scan chains are not stitched, so ``scan_out[16:21]`` are still tied low.
No clock tree, detailed routing, IR drop or fast-corner analysis was run at the top.
The partition's timing comes from its placed database and the memory's typical-only view, so these figures are estimates.
