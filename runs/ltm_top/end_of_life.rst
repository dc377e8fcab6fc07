ltm_top end-of-life record
==========================

All figures are from run clean-3 (make_signoff_3.rst): ``make signoff`` from a clean clone, whose top ran its ECO
round at commit 29a20c3 on a routed stage identical to run clean-2's; ``signoff run signoff/ltm_top.toml
--record`` on it, the flow's summary of ``6_final`` at SS and FF, ``make trunk-share-top``, ``make flat-timing``
and ``make ir-partitions``. Run top-final-4 (09_clock_balance.rst), the round of commit 417f3a8 on the same
routed stage, gave setup -17.9 ps at SS and hold +4.6 ps at FF in function mode.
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
     - -16.5 ps (13 of 16,702 endpoints, 55.9 ps in all); -14.4 ps to the output ``gs_ready``
     - ``u_regfile.lum_offset[0][3]`` to ``u_regfile.access_read_data[3]``; ``u_core_reset_sync.stage2`` to ``gs_ready``
     - clean-3, ``slack``
   * - Setup slack, SS, flat across the hierarchy
     - -66.3 ps (197 of 58,058 paths; the worst inside ``u_pipe1``, ``u_log_lum.bin[0]`` to ``u_window.corners[30]``)
     - ``build/checks/flat_timing/func_SS_setup.txt``
     - clean-3, ``make flat-timing``
   * - Hold slack, FF, aging derate on capture clocks
     - -4.9 ps in both modes (42 endpoints, 63.6 ps in all)
     - ``u_blend.motion_copy[146]`` to ``u_blend.u_motion_curve.delta_s1[2]``
     - clean-3, ``slack``
   * - Hold slack, FF, flat across the hierarchy
     - -4.9 ps (42 of 57,998 paths violating)
     - ``build/checks/flat_timing/func_FF_hold.txt``
     - clean-3, ``make flat-timing``
   * - Worst data transition
     - 424.8 ps at SS, 415.5 ps at TT and 412.3 ps at FF (limit 80 ps; 1,311, 614 and 458 pins over)
     - ``output1070/A``, the input of a port buffer at the end of a pixel crossing
     - clean-3, ``electrical``
   * - Worst clock transition
     - 133.0 ps at SS, 128.7 ps at TT, 126.9 ps at FF (limit 60 ps)
     - ``u_regfile.write_data[0]/CLK``
     - summary of 6_final (SS, FF); clean-3 ``clocks`` (TT)
   * - Clock arrival at the registers, SS
     - ``core_clk`` 505.4 to 655.6 ps, mean 540.3 ps; ``fabric_clk`` 365.0 to 499.4 ps, mean 407.9 ps
     - 6,409 and 1,183 registers
     - summary of 6_final, SS
   * - Trunk-layer share
     - ``core_clk`` 95.5% of 6,657.3 um, ``fabric_clk`` 97.3% of 1,591.7 um on M6 and M7 (limit 95%)
     - clock wire above the leaf buffers
     - clean-3, ``make trunk-share-top``
   * - Static IR drop
     - 3.52% VDD, 3.53% VSS in sign-off, which lumps each partition's current at one node; 2.60% VDD and 2.34% VSS at the top's own cells with the current spread over the partitions' pins (limit 2.5%; estimates, as the memories' power is what their Liberty states)
     - inside ``u_pipe1`` and ``u_pipe0`` (sign-off); ``clkbuf_0_u_blend.u_new_fifo.g_entry[2].entry_clk`` (spread)
     - clean-3, ``ir`` and ``make ir-partitions``
