Partition rebuilt with denser M5 straps, one ECO round with a slew margin (run pipe-final-2)
==========================================================================================

Commit 1c8fba8, 8 threads, from synthesis to GDS and views in one chain (``make LTM_PIPE_CORES=8 ltm_pipe-gds ltm_pipe-views``), then whole ``signoff run signoff/ltm_pipe.toml --record``.

Changes against run pipe-final-1
--------------------------------

- ``flow/ltm_pipe/pdn.tcl``: M5 straps at 4.32 um pitch instead of 5.4 um. Run pipe-final-1 read 0.61% of static drop under the clock tree's largest buffers, in the M2 rails between straps; the shorter rail span was meant to bring it under the partition's 0.5%.
- ``flow/ltm_pipe/eco.tcl``: ``repair_design`` with a 20 ps slew margin in the first ECO round. ``final.tcl`` now reads ``5_3_eco.odb``; the second round (``eco_slew.tcl``, ``make ltm_pipe-eco2``) stays, off the chain.
- ``flow/ltm_pipe/views.tcl``: early views from ``4_cts.odb`` for the top, and an obstruction over the core on M1 to M6 in both abstracts (see runs/ltm_top/04_tree_and_route.rst).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS
     - Note
   * - placement
     - +69.5 ps
     - -
     - placement parasitics, ideal clocks
   * - tree and repair (``4_cts``)
     - +6.8 ps
     - +7.0 ps
     - placement parasitics
   * - global route (``5_1_grt``)
     - +1.3 ps
     - +10.0 ps
     - global-route parasitics, after two repair rounds
   * - detailed route (``5_2_route``)
     - -8.0 ps
     - +3.8 ps
     - extracted; 84 minutes at 8 threads, 0 violations
   * - ECO (``5_3_eco``)
     - see sign-off
     - see sign-off
     - 245 slew violations against 60 ps fixed with 318 buffers, 71 hold buffers; 26,073 nets routed again in 114 minutes, 0 violations

The 2 um reach around every new, moved or resized cell took more than half of the partition's nets off for the router, so the round cost more than the first detailed route.

Sign-off
--------

The first whole run on this database (22:12) gave SIGNOFF FAIL only because the two ``ir`` rows in ``signoff/pending`` no longer had anything under them: the drop now passes.
They were removed, the ``electrical`` row was narrowed to the two pins left, and the run was repeated whole with ``--record``.

The repeated run gave SIGNOFF OPEN, with 26 checks passed and ``electrical`` open under its pending row::

    OPEN  electrical   fail slew/func/SS: 2 pins over; worst load_slew19410/A 0.09115 ns (at most 0.08), place11602/A 0.09114 ns
    PASS  slack        42 of 42 items passed
    PASS  ir           drop/VDD 0.44457 % (at most 0.5) at clkbuf_0_core_clk_regs; drop/VSS 0.31214 %
    PASS  drc          3 of 3 items passed   (59 of 294 windows; 20503 markers in 15 rules not judged)
    PASS  lvs          7 of 7 items passed   (metal and vias traced to the cells' pins)

.. list-table:: ltm_pipe, 6_final, sign-off figures (func mode)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup WNS
     - +4.3 ps
     - +137.5 ps
     - +191.8 ps
   * - hold WNS
     - +25.8 ps
     - +17.9 ps
     - +9.1 ps
   * - slew violations
     - 2
     - 0
     - 0

Shift mode: setup (recovery) +219.8 ps at SS, hold as in func.
Other figures: 46,148 cells, 5,963.5 um2 of cell area, utilization 54.8%, SLVT 20.3% (``make slvt-share-pipe``), clock transition 17.9 ps at TT (32.5 ps at SS in the flow's summary), clock skew 49.4 ps, port registers within 27.4 ps of the mean arrival, power 61.7 mW, IR drop 0.44% (VDD) and 0.31% (VSS).
``runs/signoff.csv`` holds the recorded figures. ``runs/ltm_pipe/route.png`` shows the routed partition with its M6 wires.
``make scan-flush-pipe`` on the final netlist: 4 chains, 4,590 flops, all patterns out as expected.
``make trunk-share-pipe``: 85.7% of the clock wire above the leaf buffers on M5 and M6, against 95%; listed in ``signoff/pending`` under a project key.

Build notes
-----------

A make of the top run with the default thread count (4) while the partition's global route ran restarted the partition from synthesis at 4 threads, as the stamps hold the thread count; it was stopped during the tree repair.
A scratch clone rebuilt the partition to ``4_cts.odb`` at 8 threads: ``3_place.odb``, ``4_1_cts.odb`` and ``4_cts.odb`` were equal by SHA-256 to those of the 4-thread run and of the chain above, and ``1_synth.v`` differed only in source paths.
``make LTM_PIPE_CORES=8 ltm_pipe-cts`` then rewrote the same files and their stamps.
The route stage's stamp had been taken while ``vars.tcl`` held ``OPENROAD_ARGS`` with 4 threads, which no stage script reads, so ``5_2_route.odb`` and its extraction were touched rather than routed again.

Not done
--------

- The two slew pins, at 91 ps, are left open. They were within the margin on the extracted wires before the ECO's incremental route, which lengthened them.
- The ECO round's 2 um reach, which rerouted 26,073 nets, was not narrowed.
