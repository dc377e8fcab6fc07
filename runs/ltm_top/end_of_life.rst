ltm_top end-of-life record
==========================

All figures are from run clean-2 (runs/make_signoff.rst): ``make signoff`` from a clean clone, the top routed
through its ECO round, ``signoff run signoff/ltm_top.toml --record`` on it (commit 089c6ca), the flow's summary
of ``6_final`` at SS and FF (``make ltm_top-summary``), ``make trunk-share-top`` and ``make flat-timing``.
The top is not closed, so these are the figures of a layout with open misses (``signoff/pending``).
The end-of-life derates are those of the automotive set-up (``flow/common/automotive.tcl``), as in the partition's record.

Paths that touch ``fakeram_256x128`` rest on the memory's typical-only view, so every figure below that involves a memory pin is an **estimate**; the partitions are timed by their Liberty views at the top, and in flat timing by their netlists and SPEFs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Path or pin
     - Run
   * - Setup slack, SS, aging derate, func
     - -99.1 ps (12 of 16,702 endpoints, 0.39 ns in all)
     - ``gs_last`` to ``u_gs_rx.ready``
     - clean-2, ``slack``
   * - Setup slack, SS, flat across the hierarchy
     - -104.5 ps (296 of 58,058 paths, 289 of them from the top into the partitions)
     - ``build/checks/flat_timing/func_SS_setup.txt``
     - clean-2, ``make flat-timing``
   * - Hold slack, FF, aging derate on capture clocks
     - function mode met (+2.5 ps in the flow's summary); shift mode -69.0 ps (10 of 16,694 endpoints)
     - ``u_xbus.data_stage[197]`` to ``u_xbus.data_stage[183]/SI`` (summary); ``scan_in[17]`` to ``u_gs_rx.data[79]/SI`` (shift)
     - clean-2, summary of 6_final (FF) and ``slack``
   * - Hold slack, FF, flat across the hierarchy
     - +2.5 ps (none of 57,998 paths violating)
     - ``build/checks/flat_timing/func_FF_hold.txt``
     - clean-2, ``make flat-timing``
   * - Worst data transition
     - 365.2 ps at SS, 356.5 ps at TT and 353.5 ps at FF (limit 80 ps; 2,228, 1,207 and 643 pins over)
     - ``output1070/A``, the input of a port buffer
     - clean-2, ``electrical``
   * - Worst clock transition
     - 196.5 ps at SS, 186.1 ps at TT, 182.5 ps at FF (limit 60 ps)
     - ``u_ahb_slave.u_core_sync.stage1[1]/CLK``
     - summary of 6_final (SS, FF); clean-2 ``clocks`` (TT)
   * - Clock arrival at the registers, SS
     - ``core_clk`` 500.9 to 615.5 ps, mean 531.6 ps; ``fabric_clk`` 367.6 to 491.6 ps, mean 430.6 ps
     - 6,409 and 1,183 registers
     - summary of 6_final, SS
   * - Trunk-layer share
     - ``core_clk`` 95.6% of 6,562.3 um, ``fabric_clk`` 97.3% of 1,369.9 um on M6 and M7 (limit 95%)
     - clock wire above the leaf buffers
     - clean-2, ``make trunk-share-top``
   * - Static IR drop
     - 3.52% VDD, 3.53% VSS in sign-off, which lumps each partition's current at one node; 2.63% VDD and 2.32% VSS at the top's own cells with the current spread over the partitions' pins (limit 2.5%; estimates, as the memories' power is what their Liberty states)
     - inside ``u_pipe1`` and ``u_pipe0`` (sign-off); ``clkbuf_0_u_blend.u_new_fifo.g_entry[2].entry_clk`` (spread)
     - clean-2, ``ir`` and ``make ir-partitions``
