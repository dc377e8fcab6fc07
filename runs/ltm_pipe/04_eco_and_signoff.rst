Partition ECO rounds and first whole sign-off
=============================================

The detailed route (``5_2_route.odb``, 78.7 minutes at 8 threads, 0 violations) was extracted in a session of its own (``spef/5_2_route.spef``).
On those wires the partition read -40.9 ps setup at SS (TNS -73.0 ps) and 64 slew violations against the 80 ps limit, which the global-route estimate had not shown.
The worst paths were ``u_log_lum`` bins into ``u_window`` corners and ``u_bank_ctrl.read_bank`` into the ``grid_rd_data`` port registers.

``flow/ltm_pipe/eco.tcl`` reads that SPEF at both corners, removes the fill, runs the same repair as the tree stage, and takes the wires off every net on a cell that is new, moved or resized, or within 2 um of one.
The first attempt stopped in the router with DRT-1231 on ``u_pix_in.fx[7]/SE``, a pin beside a new cell whose old wires had stayed.
The 2 um reach, and a retry that unroutes the nets of any cell the router names, fixed that.

Whole sign-off of the result
----------------------------

``signoff run signoff/ltm_pipe.toml`` on ``6_final.odb`` (from ``5_3_eco.odb``), commit 822243c, gave SIGNOFF FAIL with 25 checks passed and ``ir``, ``electrical`` and ``record`` failed::

    FAIL  electrical   fail slew/func/SS: 20 pins over; worst wire18310/A 0.1564 ns (at most 0.08)
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed   (59 of 294 windows; 17299 markers in 15 rules not judged)
    PASS  lvs          7 of 7 items passed   (metal and vias traced to the cells' pins)
    FAIL  ir           fail drop/VDD: 0.61214 % (at most 0.5), 4.28 mV at clkbuf_5_0__f_core_clk_regs

.. list-table:: ltm_pipe, 6_final, sign-off figures
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup WNS, func
     - +4.9 ps
     - met
     - +194.3 ps
   * - hold WNS, func
     - +22.0 ps
     - met
     - +9.7 ps
   * - slew violations
     - 20
     - 1
     - 1

Other figures of the run: 45,692 cells, 5,919.6 um2 of cell area, utilization 54.6%, SLVT 20.3%, clock transition 33.3 ps at SS, registers on port paths within 26.7 ps of the mean arrival, power 61.6 mW, IR drop 0.61% (VDD) and 0.58% (VSS).
The ``record`` check failed because ``runs/signoff.csv`` has no row yet, as no run used ``--record``.

Second ECO round
----------------

``flow/ltm_pipe/eco_slew.tcl`` runs the same stage on ``5_3_eco.odb`` and its own extraction, with a 20 ps slew margin on the electrical repair.
It finished routing (``5_4_eco.odb``, 102 minutes of detailed route, peak 22.3 GB).
The final database, GDS, views and sign-off were not rebuilt from it, so the 20 slew violations stay open.

Not done
--------

The IR drop lies under the largest clock buffers, between M5 straps at 5.4 um pitch.
A denser M5 pitch, or straps over the clock root's area, needs a rerun from the power grid and was not tried.
Both misses are in ``signoff/pending``.
