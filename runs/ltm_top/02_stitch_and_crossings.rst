Top scan chains and pixel crossings
===================================

``make ltm_top-stitch`` (``flow/ltm_top/stitch.tcl``) builds ``3_stitch.odb`` from ``3_place.odb``.
``make ltm_top-stitch-route-estimate`` runs ``flow/ltm_top/route_estimate.tcl`` on that database and writes its reports to ``build/ltm_top/reports/stitch``.
Both ran at 4 threads with ``make -o build/ltm_top/3_place.odb``.
Without ``-o``, make would rebuild the whole top from synthesis, because ``rtl/ltm_blend_lane.sv`` and ``design.json`` are newer than ``1_synth.v``.

Scan chains
-----------

The top has 7,528 SDFH scan flops: 6,347 on ``core_clk`` (directly or behind one of the 19 clock gates) and 1,181 on ``fabric_clk``.
The stitch follows each flop's clock back through buffers and clock gates to the port, and stops with an error if a flop leads to neither clock.
The four reset-synchronizer flops are DFFASRHQN, not scan flops, and are in no chain.
The chains are laid out as in the partition.
Chains 16 to 19 take the core flops and 20 and 21 the fabric flops, in strips of equal count from west to east.
Each chain starts and ends on the flops nearest its own ports on the west edge.
No chain may end on the first stage of an ``ltm_sync``.
``scan_in[k]`` gets a BUFx4 beside its pin.
The output buffer on ``scan_out[k]`` is taken off its TIELO and put on the chain's tail, and the tie cell is deleted.
SE stays on the buffered ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Inverts
   * - 16
     - ``scan_in[16]`` to ``scan_out[16]``
     - core_clk
     - 1,586
     - no
   * - 17
     - ``scan_in[17]`` to ``scan_out[17]``
     - core_clk
     - 1,587
     - yes
   * - 18
     - ``scan_in[18]`` to ``scan_out[18]``
     - core_clk
     - 1,587
     - yes
   * - 19
     - ``scan_in[19]`` to ``scan_out[19]``
     - core_clk
     - 1,587
     - yes
   * - 20
     - ``scan_in[20]`` to ``scan_out[20]``
     - fabric_clk
     - 590
     - no
   * - 21
     - ``scan_in[21]`` to ``scan_out[21]``
     - fabric_clk
     - 591
     - yes

SDFH gives QN = !SI in shift, so a chain with an odd number of flops inverts; all repeaters on the chains are buffers.
The table is also in ``build/ltm_top/scan_chains.tsv``.
A separate walk of the written database checked the chains.
It went from each ``scan_in`` through buffers to ``scan_out`` and found each of the 7,528 flops exactly once.
Every chain had one clock, and every SE traced back to ``scan_en``.
No tails are ``stage1`` flops, and no TIELO remains on ``scan_out[21:16]``.

The first run read::

    core_clk     setup worst slack      4.0 ps before stitching,     -8.4 ps after

The worst path did not change (``weight_f[6]`` to ``step_high_g[0][13]``), but its first flop's QN went from 61.1 to 70.5 ps.
That QN now also drives the SI of the next flop in the chain.
That run had also left out the placement's ``set_dont_use``.
The stage now sets it, and runs ``repair_timing -setup`` after ``repair_design``, as the place stage does.
Repair fixed the 4 failing endpoints with one buffer and three Vt swaps::

    final |       0 |       3 |        1 |      0 |     0 |    +0.0% |    1.937 | ...

.. list-table:: Placed, SS, func mode with ``ltm_top_func.sdc``
   :header-rows: 1

   * - Run
     - core_clk setup
     - fabric_clk setup
     - setup TNS
   * - placed (3_place.odb)
     - +4.0 ps
     - +536.0 ps
     - 0
   * - stitched, first run
     - -8.4 ps
     - +535.1 ps
     - -15.2 ps
   * - stitched (3_stitch.odb)
     - +1.9 ps
     - +536.0 ps
     - 0

The links between flops add 24,139 um, 3.2 um per link.
``repair_design -max_wire_length 60`` found 873 long wires and 202 slew violations, and put 2,014 buffers on 995 nets.
Functional nets over 60 um are among them, not only scan links.

Pixel crossings
---------------

The overflow over the partitions did not come from the straps or from the 45 um groups.
A global route of the 416 crossing nets alone gave the same overflow: 77,009 on M7.
The congestion report showed capacity 0 in every congested gcell over the partitions.
The router's gcell grid, read back after routing, had M7 usage equal to capacity at every gcell over a partition (9/9).
At the same points in the spine the usage was 3/9, which is the 25% adjustment.
Removing the partitions' M7 straps from that test changed nothing.
With M8 and M9 in the signal range, M7 over ``u_pipe0`` read 5/9, against 9/9 under a strap.
The cause is the router, not the layout.
It closes the top routing layer over a macro that blocks the layer below it.
The partitions block M1 to M6, and M7 was the top signal layer, so the router treated M7 over the partitions as closed.
The router counted M7 at 1,441,855 tracks when it was the top layer and 2,537,797 with M8 in the range.

The route estimate now takes M8 into the signal range and closes it with a layer adjustment of 1.0, so that no signal uses it.
The clock range stays M6 to M7, and the region adjustments for M2 to M6 over the partitions are unchanged.
Both runs below are on ``3_stitch.odb``::

    before  M5  1299377  134291  10.34%  1 /  1 / 11603
            M7   972939   92072   9.46%  1 /  2 / 60345
    after   M5  1299377  120373   9.26%  1 /  0 /     1
            M6   938767  140075  14.92%  3 /  0 /   701
            M7  1791693  107301   5.99%  0 /  0 /     0
            M8        0       0   0.00%  0 /  0 /     0

.. list-table:: Global route estimate
   :header-rows: 1

   * - Run
     - Total overflow
     - Spine gcells / overflow
     - Partition gcells / overflow
     - core_clk setup
     - Slew and cap violations
   * - 3_place.odb, before
     - 73,731
     - 150 / 166
     - 10,013 / 10,138
     - -86.2 ps
     - 4,547
   * - 3_stitch.odb, before
     - 74,033
     - 394 / 506
     - 10,020 / 10,154
     - -124.0 ps
     - 4,236
   * - 3_stitch.odb, M8 closed
     - 718
     - 552 / 707
     - 10 / 11
     - -75.9 ps
     - 4,069

Gcells and their overflow come from the congestion report; the total is the router's per-layer sum.
fabric_clk reads +523.0 ps in all three.

Not done or unchecked
---------------------

The spine's overflow is horizontal, on M6, at x = 60 to 140 um around the staging memories.
It grew with the scan links (166 to 506), and grew again to 707 once the crossings could route.
It is not mended.
The worst core path on global routes is now the register file read, ``u_regfile.address[3]`` to ``access_read_data[8]`` at -75.9 ps, not a crossing.
Crossing pins still break the slew limit, 68 partition pixel pins against 117 before; the worst is ``u_pipe3/pix_in_sof`` at 403 ps.
``place.tcl`` is unchanged: the repeaters and port pins were not spread, since the groups did not cause the overflow.
Shift-mode timing, hold, a flush of the chains in simulation and sign-off were not run.
A detailed route was not run to confirm that the M7 crossings fit between the straps.
