Repair after the tree and at global routing
===========================================

``flow/ltm_pipe/cts_repair.tcl`` and ``flow/ltm_pipe/grt.tcl`` load the slow and the fast corner in one session.
OpenSTA has no derate for each corner, so the slow corner's automotive derates serve both; fast-corner hold then takes the capture clock 10% late instead of 8%, a little harder than sign-off.
Hold is repaired with a 10 ps margin, setup with 5 ps.

Hold on the scan enable
-----------------------

The first repair left ``scan_en`` free, so that the shift paths into SI would be repaired as well.
The repair then worked 1,900 iterations on one endpoint without gain::

    final |      78 |       0 |            0 |    +1.2% | -37.382 | -3399.038 | stage_flags[17][0]$_DFF_P_/SE
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

and left fast-corner hold at -23.7 ps, 1,992 ps in total.
``scan_en`` is constant in both sign-off modes, so no SE pin is ever timed there.
Hold is now repaired in two passes: function mode, then the SI paths with the scan flops' SE held at 1 and ``scan_en`` free, so that the clock gates pass the clock as in shift.
The second pass finds nothing to do once the first has run; the first inserts about 3,000 hold buffers, most on the port inputs and the memories' inputs.

Order of repairs
----------------

``repair_design`` passes over nets held by case analysis, which left the clock gates' SE nets at 220 ps of transition; the test inputs are freed while it runs.
Hold buffers load the nets they sit on, so ``repair_design`` runs again after the hold repair.

At global routing, legalization and rerouting after a repair round cost the long read paths from the memories to the ``grid_rd_data`` registers at the west pins about 60 ps.
A second repair round follows the first.

.. list-table:: Global routing, slow corner, worst setup slack
   :header-rows: 1

   * - Run
     - Before repair
     - After round 1
     - After rerouting
     - After round 2
   * - tree v4, one round
     - -18.3 ps
     - 
     - -66.7 ps
     - 
   * - tree v4, two rounds
     - -18.3 ps
     - 
     - -61.9 ps
     - -43.3 ps, 62.5 ps in total

The four failing endpoints at the end of global routing are ``u_bank_ctrl.grid_rd_data[86]`` (-43.3 ps, from ``u_bank_ctrl.read_bank[2]``), ``grid_rd_data[43]`` (-4.4 ps) and two ``u_window.corners`` registers from ``u_log_lum.bin[0]`` (-10.0 and -4.8 ps).
