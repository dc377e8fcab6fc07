ltm_top end-of-life record
==========================

All figures are from run top-final-1: the routed top finalized without its ECO round, ``signoff run signoff/ltm_top.toml --record`` on it (commit 9184b5b's flow; verdict in runs/runs.rst), the flow's summary of ``6_final`` at SS and FF (``make ltm_top-summary``), ``make trunk-share-top`` and ``make flat-timing``.
The top has not been repaired after routing, so these are the figures of a first pass, far from closure.
The end-of-life derates are those of the automotive set-up (``flow/common/automotive.tcl``), as in the partition's record.

Paths that touch ``fakeram_256x128`` rest on the memory's typical-only view, so every figure below that involves a memory pin is an **estimate**; the partitions are timed by their Liberty views at the top, and in flat timing by their netlists and SPEFs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Path or pin
     - Run
   * - Setup slack, SS, aging derate, func
     - -135.5 ps (9 of 16,702 endpoints)
     - ``pix_in_valid[1]`` to ``u_pipe1/pix_in_valid``
     - top-final-1, ``slack``
   * - Setup slack, SS, flat across the hierarchy
     - -191.7 ps (427 paths)
     - ``build/checks/flat_timing/func_SS_setup.txt``
     - top-final-1, ``make flat-timing``
   * - Hold slack, FF, aging derate on capture clocks
     - -55.9 ps in function mode (238 endpoints), -72.9 ps in shift mode (253 endpoints)
     - ``gs_data[12]`` to ``u_gs_rx.data[12]``; ``scan_in[19]`` to ``u_gs_rx.data[111]/SI``
     - top-final-1, ``slack``
   * - Hold slack, FF, flat across the hierarchy
     - -43.8 ps (274 paths)
     - ``build/checks/flat_timing/func_FF_hold.txt``
     - top-final-1, ``make flat-timing``
   * - Worst data transition
     - 513 ps at SS, 442 ps at TT and 438 ps at FF (limit 80 ps; 4,774, 1,489 and 1,017 pins over)
     - ``u_gs_rx.grid_frame[1]/SI`` at SS; the pixel crossing into ``u_pipe2/pix_in_rgb[47]`` at TT and FF
     - top-final-1, ``electrical``
   * - Worst clock transition
     - 96.3 ps at SS, 90.5 ps at TT, 88.4 ps at FF (limit 60 ps)
     - ``g_grid_port[0].u_grid_port.cfg_step_y[2]/CLK``
     - summary of 6_final (SS, FF); top-final-1 ``clocks`` (TT)
   * - Clock arrival at the registers, SS
     - ``core_clk`` 588.6 to 678.5 ps, mean 610.2 ps; ``fabric_clk`` 324.9 to 425.1 ps, mean 364.6 ps
     - 6,409 and 1,183 registers
     - summary of 6_final, SS
   * - Trunk-layer share
     - ``core_clk`` 93.4% of 6,968.4 um, ``fabric_clk`` 91.9% of 1,110.0 um on M6 and M7 (limit 95%)
     - clock wire above the leaf buffers
     - top-final-1, ``make trunk-share-top``
   * - Static IR drop
     - 3.51% VDD, 3.54% VSS (limit 2.5%; an estimate, as the memories' power is what their Liberty states)
     - inside ``u_pipe1`` and ``u_pipe0``
     - top-final-1, ``ir``
