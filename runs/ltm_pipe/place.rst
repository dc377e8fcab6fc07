Partition placement
===================

``make ltm_pipe-place``: ORFS synthesis, then floorplan, taps, power grid, scan flop swap and timing-driven global placement, 4 threads.

.. image:: place.png

Synthesis gives 36,623 standard cells (4,489 um2) and the six memories, against the estimate of 26,000 cells.
The ABC area script met the internal paths that the speed script missed by up to 105 ps, for about 15% more area.
The core is 206.064 x 128.520 um (1.60:1), sized from the scan netlist's cell area times 1.2 at 54%.

First run
---------

The worst paths all started at the pixel input port::

    Startpoint: pix_in_valid (input port clocked by core_clk)
    Endpoint: u_bank_ctrl.u_read_queue.entry[0][9]$_DFFE_PP_
    -223.9   slack (VIOLATED)

Bank control took the start of frame straight from ``pix_in_valid`` and ``pix_in_sof`` to abandon a preload and hold a swap.
Behind the 540 ps budget of the pixel ports, that left no room for the sequencer and read-queue logic.
Every path between registers met timing already.

Fix
---

Bank control takes the start of frame from the input register (commit 16e6371).
A swap may now complete in the cycle in which the start of frame is at the port, and the whole frame then uses the new bank, which the interface allows.
All twelve bench runs pass.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - worst slack
     - -223.9 ps
     - +69.5 ps
   * - total negative slack
     - -33,379 ps
     - 0 ps
   * - cells after placement
     - 39,918
     - 40,620
   * - utilization (cells, taps, memories)
     - 51.8%
     - 52.3%
   * - SLVT share of cells
     - 23.2%
     - 22.2%

The five worst paths of the second run end in the grid-position counter of ``u_pix_in``, from ``pix_in_valid``, at +69.5 to +70.1 ps.
There are no slew or capacitance violations.
Hold, the fast corner and the clock tree were not analysed in this run, and the timing-driven placement did no ``repair_timing``.
