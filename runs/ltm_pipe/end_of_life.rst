ltm_pipe end-of-life record
===========================

All figures are from run pipe-final-5: ``signoff run signoff/ltm_pipe.toml --record`` on ``6_final.odb`` after the last ECO round (verdict SIGNOFF PASS), the flow's summary of ``6_final`` at SS and FF (``make ltm_pipe-summary``) and ``make trunk-share-pipe``.
The end-of-life derates are those of the automotive set-up (``flow/common/automotive.tcl``): at SS, 1.10 late and 0.95 early on cells (5% OCV and 5% aging), 1.10 late on the capture clock; at FF, 1.05 late and 0.95 early, 1.08 late on capture clocks (3% aging on hold); nets 1.05 late.

Paths that touch ``fakeram_256x128`` rest on the memory's typical-only view (derated 1.15 late and 0.90 early at SS, 1.10 and 0.90 at FF), so every figure below that involves a memory pin is an **estimate**.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Path or pin
     - Run
   * - Setup slack, SS, aging derate, func
     - +4.3 ps
     - ``u_log_lum.bin[0]`` to ``u_window.corners[30]``
     - pipe-final-5, ``slack``
   * - Setup slack, SS, shift
     - +219.8 ps (recovery, the tightest shift-mode check)
     - ``core_rst_n`` to ``u_reset_sync.stage1``
     - pipe-final-5, ``slack``
   * - Hold slack, FF, aging derate on capture clocks
     - +9.1 ps (estimate: ends on a memory pin)
     - ``u_bank_ctrl.write_data[77]`` to ``u_bank0_ram1/wd_in[77]``
     - pipe-final-5, ``slack``
   * - Hold slack, SS and TT
     - +25.9 ps, +17.9 ps
     - ``u_bank_ctrl.window_data[6]`` to ``u_window`` stored data; ``u_pix_in.rgb[22]`` to ``rgb[23]/SI``
     - pipe-final-5, ``slack``
   * - Worst data transition
     - 78.2 ps at SS, 71.2 ps at TT, 69.3 ps at FF (limit 80 ps)
     - ``wire14471/A`` at SS; ``wire14790/A`` at TT and FF
     - pipe-final-5, ``electrical``
   * - Worst clock transition
     - 32.5 ps at SS, 17.9 ps at TT, 23.0 ps at FF (limit 60 ps)
     - ``u_window.g_slot[0].g_quad[2].u_gate.u_icg_clone_2/CLK`` at SS and FF
     - summary of 6_final (SS, FF); pipe-final-5 ``clocks`` (TT)
   * - Clock arrival at the registers, SS
     - 232.9 to 282.2 ps, mean 249.8 ps; memories 272.5 to 288.9 ps
     - 4,592 registers
     - summary of 6_final, SS
   * - Trunk-layer share
     - 85.7% of 4,108.7 um on M5 and M6 (limit 95%, open)
     - ``core_clk`` above the leaf buffers
     - ``make trunk-share-pipe``
   * - Static IR drop
     - 0.44% VDD, 0.31% VSS (limit 0.5%; estimate, as the memory's power is what its Liberty states)
     - ``clkbuf_0_core_clk_regs``; ``clkbuf_leaf_232_core_clk_regs``
     - pipe-final-5, ``ir``
