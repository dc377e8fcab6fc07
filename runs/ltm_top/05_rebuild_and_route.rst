Top rebuilt on the corrected abstract, global and detailed route (run top-route-2)
===================================================================================

Top stages at 8 threads (``LTM_TOP_THREADS=8``), the partition's work beside them at 8.

The partition's abstract
------------------------

The early and the final abstract of the partition differed in the lower edge of their obstructions on M1 to M6 (1.057 um early, 0.091 um final, run pipe-final-2): the routed block has wires below its core, which ``write_abstract_lef -bloat_occupied_layers`` merged into the obstruction.
``flow/ltm_pipe/views.tcl`` now draws the obstruction that it adds on each layer from the die's south edge (y = 0, an edge without pins) to the core's top, so that both abstracts come out equal.
With the early views rewritten from ``4_cts`` and the final ones from the final database, the two LEFs were compared with ``diff`` and are equal (``RECT 1.08 0 207.144 130.68`` on each layer).
As the top's floorplan reads the early LEF, the top was built again from the floorplan on.
Synthesis ran again as the thread count is part of each stage's stamp; it gave the same 29,553 cells.

Clock tree
----------

The tree and its balance repeated run top-route-1 to the tenth of a picosecond (registers 476.3 ps, the partitions' registers 487.9 ps; after ``cts_repair`` setup -35.4 ps, TNS -48.8 ps, hold +9.3 ps), as the early Liberty did not change.

Global route
------------

``flow/ltm_top/grt.tcl`` unchanged, 20 congestion rounds, 18 minutes::

    M6    932889  156304  16.75%  2 / 0 / 99
    M7   1783134  112775   6.32%  0 / 4 / 48
    Total                          2 / 4 / 147

The congestion report lists 12 gcells, none of them in the spine: ten pixel crossing nets take one step across a gcell of capacity 0 inside a partition's outline, at y = 131.7 to 133.4 um in the lower row and 241.1 to 242.3 um in the upper, which is where the partitions' M7 straps end, about 4 um short of the partition's pin edge.
Each of these nets starts at a spine repeater or a port buffer whose pin lies under a strap pair (for ``net1184``, the repeater's pin at x = 12.62 um under the VSS strap at 12.55 to 13.10 um), and the router made its jog to a free M7 column in the gap between the strap's end and the partition's edge, where M2 to M6 are closed, instead of in the spine.
A trial on the database of run top-route-1 with the M7 adjustment lowered to 0.05 and M6 to 0.15 had not removed it after nine of its twenty rounds and was stopped; it is not in the flow.
The spine itself has no overflow.

On global routes with the early views: setup -100.4 ps (TNS -351.2 ps), hold -61.7 ps, and one slew over the limit, ``pixel_repeater1875/A`` at 539.1 ps.
No repair runs at this stage (see run top-route-1); the ECO stage repairs on the extracted wires.

Detailed route
--------------

``flow/ltm_top/route.tcl`` unchanged, 8 threads: 11,780 violations after the first iteration (58 minutes), then 1,669, 999, 17, 1, 1 and 0 after the seventh; 1 hour 54 minutes in all, about 20 GB.
The router's antenna check found nothing (the kit has no antenna rules).

First pass without the ECO (run top-final-1)
--------------------------------------------

The ECO round (``flow/ltm_top/eco.tcl``) reads the final views and the extracted routes, and opened at setup -138.4 ps, hold -64.7 ps; its slew repair with a 20 ps margin found 2,774 violations and inserted 3,172 buffers and resized 1,184 cells, and its hold repair inserted 1,822 buffers.
Detailed placement then failed (run top-eco-1)::

    [INFO DPL-0034] Detailed placement failed on the following 261 instances:
    [INFO DPL-0035]  hold62784
    [ERROR DPL-0036] Detailed placement failed.

All 261 are hold buffers. Not yet traced; one candidate is that ``remove_fillers`` clears the filler cells but not the decaps that ``route.tcl`` placed with them (33,049 um2 of fill and decap in all), which leaves the repair little free room at 75.8% utilization.
The first pass was therefore finalized from the routed database (``make ltm_top-final ltm_top-gds LTM_TOP_FINAL_FROM=5_2_route``).
The GDS merge first stopped on the memory, which has no GDS in the kit; the top's rule now passes ``GDS_ALLOW_EMPTY`` as the platform does for the partition.

The flow's summary of ``6_final`` on its own extraction (``make ltm_top-summary``), partition's final views:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup, worst
     - -135.5 ps (``pix_in_valid[1]`` to ``u_pipe1/pix_in_valid``)
     - +110.7 ps
   * - Hold, worst
     - -32.4 ps
     - -55.9 ps (``gs_data[12]`` to ``u_gs_rx.data[12]``)
   * - ``core_clk`` arrival at 6,409 registers
     - 588.6 to 678.5 ps, mean 610.2 ps
     - 385.4 to 468.5 ps, mean 404.7 ps
   * - Partitions' clock pins
     - 418.9, 352.4, 419.8, 352.6 ps (``u_pipe0`` to ``u_pipe3``)
     -
   * - Worst clock transition
     - 96.3 ps
     - 88.4 ps
   * - Slew violations
     - 4,774
     - 1,017
   * - Cells, SLVT share, utilization
     - 60,134 cells, 6.0% SLVT, 75.8%
     -

The tree estimated at the tree stage put the registers' mean at 476.3 ps at SS; routed, it is 610.2 ps, and the two west partitions' clock pins arrive 67 ps after the two east ones.
The clock wire was estimated as M7; the trunk share check below finds 7% of it off M6 and M7.

Sign-off (run top-final-1)
--------------------------

``signoff run signoff/ltm_top.toml --record -j 8`` on this pass, with the partition's final views and GDS (run pipe-final-3 beside it).
Failed checks, with their first lines::

    FAIL  structure    fail unread_input: 17 unread inputs not listed under [[allow]]: ahb_htrans[0], ahb_hwdata[16] ...
    FAIL  crossings    fail unlisted/func: 79 crossings with no [[crossing]] entry ...
                       fail reset/core_rst_n: core_rst_n reaches u_pipe0.core_rst_n, which is no flip-flop ...
    FAIL  electrical   fail slew/func/SS: 4774 pins over; worst u_gs_rx.grid_frame[1]$_DFFE_PP_/SI 0.513 ns
    FAIL  slack        fail setup/func/SS: -0.13551 ns; fail hold/func/FF: -0.05594 ns; fail hold/shift/SS: -0.095177 ns
    FAIL  clocks       fail port_skew/func/SS/core_clk: 0.06321 ns (at most 0.04715); fail slew/func/TT: 90.539 ps
    FAIL  routing      fail top_layer: 42 nets above M7
    FAIL  lvs          fail wells: 3208 n-wells reach no tap
    FAIL  ir           fail drop/VDD: 3.51 %, drop/VSS: 3.5356 % (at most 2.5)
    FAIL  gatesim      fail final/test=stress: CHECK FAILED (core cycle 80929): pipe 2: previous grid of epoch 5 has unresolved curves
    FAIL  drc          fail rule/M6.W.2: 246 of 'Max. vertical width of M6 : 640nm' at (163.50, 202.65) in ltm_top ... (327 of 1634 windows)
    OPEN  levels       fail ltm_pipe: build/signoff/ltm_pipe/report.json says OPEN

Verdict: ``SIGNOFF FAIL ltm_top (not signed off): 18 passed; failed: gatesim, structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical; open: levels``, 87 minutes, most of it in ``drc`` (5,197 s for 327 windows; 98,390 markers in 23 rules that stock blocks break too are not judged).
Recorded figures (``runs/signoff.csv``): 29,546 synthesized cells, cell area 7,837.2 um2, wire 787,670 um, power 291.7 mW, setup slack -135.5 ps, hold slack -95.2 ps.
The M6 width markers lie in the spine east of the staging memories and were not traced to their shapes.

The structure and crossings misses were gaps in the configuration, not in the design: the two AHB inputs that the slave does not read are listed under ``[[allow]]``, and the register access between the AHB slave and the register file (a request and acknowledge through two-flop synchronizers, the address, data and read data held while it is open), the scan inputs into the partitions and the raw reset into each partition's own synchronizer are listed as crossings, each with its reason.
``signoff run signoff/ltm_top.toml --only crossings,structure`` with that configuration: ``structure`` 7 of 7 and ``crossings`` 8 of 8 passed (SIGNOFF PARTIAL, run top-cfg-1).
The whole run's verdict was taken before those entries and before the pending rows were written.

The gate-level failure is the same from every start state (three seeds and all ones), at the same cycle, on the final netlist only: the synthesized netlist passes the stress test, and ``equiv`` and ``rtl`` pass.
It was not traced in this session.
The first message comes from the bench's scoreboard (``previous_alt`` in ``tb/ltm_top_tb.sv``), which keeps more than one candidate set of curves for a grid when a curve write and a blend start meet closely, and fails when it later cannot tell which one the design took; the later messages follow from that epoch.
So the failure may be the bench's and not the netlist's, with the routed clock tree shifting the crossing by a cycle; that is a reading of the bench's code, not a finding.

Project checks on this pass
---------------------------

- ``make slvt-share-top``: 6.0% SLVT (3,586 of 60,134 cells), limit 32%: ok.
- ``make scan-flush-top``: 22 chains, 25,948 flops, all patterns out as expected, on ``6_final.v`` with the partition's netlist.
- ``make trunk-share-top``: FAIL, ``core_clk`` 93.4% (6,509.5 of 6,968.4 um) and ``fabric_clk`` 91.9% (1,019.6 of 1,110.0 um) on M6 and M7; by layer M2 28.8, M3 272.8, M4 145.7, M5 101.2, M6 3,803.5, M7 3,725.6, M8 0.8 um. Skew and insertion, placement estimate: ``core_clk`` 434.8 to 554.4 ps, ``fabric_clk`` 248.3 to 355.4 ps.
- ``make flat-timing``: FAIL, setup -191.7 ps at SS (427 of 58,058 paths), hold -43.8 ps at FF (274 of 57,998), with the four partitions' netlists and SPEFs; the script's own annotation check fails on 20 top input pins without parasitics and its constraint check on 22 unconstrained scan endpoints.

Not done
--------

- A working ECO round (run top-eco-1 stopped in detailed placement), and so a sign-off of a repaired top.
- The cause of the gate-level stress failure.
- The clock tree's routed latency (134 ps above its estimate), the 67 ps between the west and east partitions' clock pins, the clock nets on M8, the n-well taps and the top's IR drop.
