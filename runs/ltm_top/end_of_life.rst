ltm_top end-of-life record
==========================

All figures are from run top-final-2 (08_eco_repair_order.rst): the top's ECO round of commit c62ce5b on the
stage route of run clean-2, ``signoff run signoff/ltm_top.toml --record`` on it, the flow's summary of
``6_final`` at SS and FF (``make ltm_top-summary``), ``make trunk-share-top``, ``make flat-timing`` and
``make ir-partitions``.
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
     - -33.0 ps (20 of 16,702 endpoints, 0.21 ns in all); -37.2 ps to the output ``gs_ready``
     - ``pix_in_valid[0]`` to ``u_pipe0/pix_in_valid``; ``u_gs_rx.ready`` to ``gs_ready``
     - top-final-2, ``slack``
   * - Setup slack, SS, flat across the hierarchy
     - -97.5 ps (426 of 58,058 paths; the worst inside ``u_pipe0``)
     - ``build/checks/flat_timing/func_SS_setup.txt``
     - top-final-2, ``make flat-timing``
   * - Hold slack, FF, aging derate on capture clocks
     - -26.8 ps in both modes (55 of 16,672 endpoints in function mode, 61 of 16,694 in shift mode)
     - ``u_regfile.write_data[9]`` to ``u_regfile.write_data[10]/SI``, behind the ECO round's clock sink buffer
     - top-final-2, ``slack``
   * - Hold slack, FF, flat across the hierarchy
     - -26.8 ps (54 of 57,998 paths violating)
     - ``build/checks/flat_timing/func_FF_hold.txt``
     - top-final-2, ``make flat-timing``
   * - Worst data transition
     - 429.6 ps at SS, 420.5 ps at TT and 417.3 ps at FF (limit 80 ps; 1,254, 620 and 471 pins over)
     - ``output1071/A``, the input of a port buffer at the end of a pixel crossing
     - top-final-2, ``electrical``
   * - Worst clock transition
     - 96.9 ps at SS, 79.7 ps at TT, 72.1 ps at FF (limit 60 ps)
     - ``u_ahb_slave.u_core_sync.stage1[1]/CLK``
     - summary of 6_final (SS, FF); top-final-2 ``clocks`` (TT)
   * - Clock arrival at the registers, SS
     - ``core_clk`` 504.1 to 693.5 ps, mean 546.5 ps; ``fabric_clk`` 352.0 to 450.0 ps, mean 389.6 ps
     - 6,409 and 1,183 registers
     - summary of 6_final, SS
   * - Trunk-layer share
     - ``core_clk`` 95.6% of 6,717.1 um, ``fabric_clk`` 96.9% of 1,408.9 um on M6 and M7 (limit 95%)
     - clock wire above the leaf buffers
     - top-final-2, ``make trunk-share-top``
   * - Static IR drop
     - 3.52% VDD, 3.53% VSS in sign-off, which lumps each partition's current at one node; 2.58% VDD and 2.33% VSS at the top's own cells with the current spread over the partitions' pins (limit 2.5%; estimates, as the memories' power is what their Liberty states)
     - inside ``u_pipe1`` and ``u_pipe0`` (sign-off); ``clkbuf_0_u_blend.u_new_fifo.g_entry[5].entry_clk`` (spread)
     - top-final-2, ``ir`` and ``make ir-partitions``
