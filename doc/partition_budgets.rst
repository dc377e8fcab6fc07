Partition port budgets
======================

The ports of ``ltm_pipe`` are constrained against ``core_clk`` at 943 ps.
Every budget counts from the mean clock arrival at the partition's registers, as the sign-off rules require, and is given as the delay outside the partition.
Minimum delays are 0 ps on every port, which is the top's own minimum on the pixel ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Maximum delay outside
   * - ``pix_in_*``, ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 540 ps
   * - ``pix_out_*``, ``scan_out``
     - out
     - 540 ps
   * - ``grid_wr_*``, ``grid_rd_valid``, ``grid_rd_addr``, ``grid_commit``, ``cfg_*``
     - in
     - 150 ps
   * - ``grid_rd_data``, ``grid_rd_data_valid``, ``grid_live_bank``, ``grid_valid``
     - out
     - 100 ps
   * - ``core_rst_n``
     - in
     - 0 ps, bounded by a 500 ps maximum delay to the reset synchronizer

In shift mode every port has 3,000 ps (30% of the 10 ns shift period), except ``core_rst_n``, which keeps its bound.

Derivation
----------

Delays are taken at the slow corner with the aging derates (cells 1.10, nets 1.05).
In these conditions an LVT BUFx4 driving about 8 fF takes 46 ps, a DFFHQNx2 takes 62 ps from clock to QN, and its setup time is 16 ps.
A wire of 125 um, cut into three segments by two repeaters, adds about 20 ps.

The pixel ports pass through the top without a register.
The top's budget at its own ports is 380 ps.
Between a top port and the partition pin lie the top's port buffer in the row strip, the crossing of about 125 um and at most two repeaters, 3 x 47 + 20 ps, about 160 ps.
A pixel input therefore arrives 540 ps after the clock, and a pixel output must leave 540 ps before the next one.
The test ports pass through the top in the same way and take the same budget.

The grid, configuration and status ports meet one register stage in the top's spine near the partition's pin edge.
An input counts the top register's clock to QN (62 ps), one buffer and 30 um of wire (52 ps), and 30 ps for the skew between the top's clock tree and the partition's, 144 ps in all, rounded to 150 ps.
An output counts the buffer and wire (52 ps), the top register's setup time (16 ps) and the same 30 ps of skew, 98 ps, rounded to 100 ps.

The top's port buffers and repeaters may come out faster (SLVT) or slower (RVT, about 15 ps more each) than assumed.
The budgets are to be checked against the top's layout once it is placed.
