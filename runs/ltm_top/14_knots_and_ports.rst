The top laid out again: curve knots beside the curves, pixel ports in order, port registers' clocks
=====================================================================================================

Run clean-4 laid out the present RTL (commit 281337c) with the flow of run top-final-6 and missed setup by
83.9 ps at SS and hold by 7.3 ps at FF (13_repairs_and_views.rst). This pass finds the cause of the setup miss in
the placement, changes the floorplan, the global route's M7 setting and the ECO round, and lays the top out again
from the same synthesized netlist (29,561 cells; the partition's results of run clean-4 unchanged).

Cause of the luma-curve miss
----------------------------

Read on run clean-4's placement and final database (``3_place.odb``, ``6_final.odb``): the worst path,
``u_blend.g_lane[0].u_lane.magnitude_a[1][8]`` to ``u_luma_curve.delta_s1[8]``, ran from the lane at x = 136 um west
to x = 47 um and back to x = 135 um, at y = 161 to 169 um, through the 12 um channel between the first two staging
memories (wire buffers at x = 88.7 and 92.5 um). The curve's segment multiplexers (``knot[segment]``, 17 to 1, nine
bits) stood west of the memories because their inputs did: the blend engine's copies of the knots
(``u_blend.luma_copy``, ``u_blend.motion_copy``, 153 registers each) were placed at x = 20 to 80 um beside the register
file's knots (``u_regfile.luma_knots``, ``u_regfile.motion_knots``), which load them, while the curves' other
registers stood at x = 120 to 160 um and the lanes at 160 to 240 um.

.. list-table:: Registers by x, run clean-4's placement (count in each 20 um column, from its left edge)
   :header-rows: 1

   * - Registers
     - x (um): count
   * - ``u_blend.luma_copy``
     - 20: 13, 40: 109, 60: 31
   * - ``u_blend.motion_copy``
     - 20: 53, 40: 100
   * - ``u_regfile.luma_knots``
     - 20: 34, 40: 96, 60: 23
   * - ``u_regfile.motion_knots``
     - 20: 63, 40: 89, 60: 1
   * - ``u_blend.u_motion_curve.delta_s1``
     - 120: 1, 140: 9

Changes (commits 8be5a50 and 05376a6)
-------------------------------------

- Floorplan: each curve's knots and copies (306 registers) stand in an exclusive fence of 10.0 x 30.1 um beside
  the west crossing-bus stage (x = 147.8 to 157.8 um), the luma curve's at 13% to 43% of the spine's height and the
  motion curve's at 55% to 85%. Only the register file's write data, selects and read-back then cross the memory
  row.
- Placement: with the fences, the timing-driven placement's own buffering stopped at the scan enable's port
  buffer (``[CRITICAL RSZ-2008] buffering pin input438/Y: wire step options empty``); that net is kept from it
  (``set_dont_touch`` around ``global_placement``) and buffered by ``repair_design`` after it.
- Pixel ports, as in scratch run top-pins-1 (12_spine_return.rst): each column's ports on M7 in the order of the
  partition pins they feed, five M7 tracks (0.32 um) apart, centred on those pins (west north edge: 128 ports from
  x = 19.152 um over pins at 25.4 to 53.6 um; west south edge: 80 from x = 3.088 um over 7.0 to 24.4 um; east: 128
  from 368.656 um over 374.8 to 403.1 um and 80 from 400.144 um over 404.0 to 421.5 um). The global route (stage and
  ECO round) keeps M7 at its whole capacity.
- ECO round, port registers' clocks: a core_clk register on a port path whose clock comes more than 30 ps after
  the registers' mean, on a leaf net whose buffer stands more than 20 um away, is moved with the other registers
  of that net as far from its buffer onto a new buffer beside them, fed from the leaf buffer's input; one more than
  30 ps before the mean takes a buffer in front of its clock pin. Trial of the step alone on run clean-4's routed
  database (scratch, the round stopped after the step): +75.1 ps (``u_gs_rx.gs_ready``) to at most +14.9 ps, with
  the new nets on their placement estimate.

Floorplan variants to the stage's global route
-----------------------------------------------

Same netlist; the figures are the stage log's and the flow's summary at SS on the global route's estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Changes
     - Placement setup
     - Global route overflow
     - Setup at global route
   * - clean-4
     - none (flow of run top-final-6)
     - +0.4 ps
     - 242 (M6 201, M7 37)
     - -203.8 ps, a pixel crossing into ``u_pipe2/pix_in_rgb[13]``
   * - top-pins-2 (scratch clone, 3 threads)
     - pixel ports and M7 only
     - +22.4 ps
     - 0
     - -104.4 ps, ``u_pipe3/cfg_enable``
   * - top-knots-2 (scratch clone, 3 threads)
     - knot fences only
     - -167.3 ps
     - not reached: the tree's repair stopped on DPL-0036 (detailed placement failed) at -197.6 ps on
       ``u_blend.g_lane[0].u_lane.step_high_g[0][48]``
     -
   * - top-knots-1 (main checkout, 8 threads)
     - both
     - +20.6 ps
     - 0
     - -56.1 ps (total -488 ps), ``u_blend.g_lane[0].u_lane.weight_f[2]`` to ``step_low_g[0][13]``; hold -10.5 ps at
       SS, -41.6 ps at FF (``gs_first`` to ``u_gs_rx.first``)

Run top-knots-1's global route put the grid stream's control registers (``u_gs_rx.first``, ``.open``, ``.beat``,
``.gs_ready``, at x = 94 to 136 um above the memories) on one leaf net whose buffer stood at x = 95.6 um, in the
channel between the first two memories, 72 um west of its parent's buffer (x = 167.5 um): their clock came 95.8 ps
after the mean at SS, and the clock transition at ``u_gs_rx.open`` was 98.5 ps. That is what the ECO round's new
step is for.

Run top-knots-1
---------------

``make LTM_TOP_THREADS=8 LTM_PIPE_CORES=8`` in the main checkout, from the floorplan on the synthesized netlist of
run clean-4 (its stamp unchanged), on the partition's views of run clean-4.

Detailed route: 0 violations, 45 min 21 s, the router's peak 17.9 GB.

ECO round (``5_3_eco.log``): setup -75.4 ps and hold -46.8 ps on the route's extraction at the start; 18 clock gates
resized; the register tree's west branch 47.0 ps after the mean, 145 buffers into SLVT, 21.1 ps after; 2 clock
balance stages and one offset stage for ``u_pipe0``; port registers +81.4 ps from the mean (``u_gs_rx.first``),
five registers of ``clknet_leaf_48_core_clk_spine_2_net_regs`` onto ``clock_port_leaf_0`` at (135.0, 214.1) um fed
from ``clknet_5_12_0_core_clk_spine_2_net_regs``, then +29.7 ps at most on the new nets' estimate; slew repair
3,105 buffers on 2,409 nets (setup -47.3 ps); setup repair to +15.1 ps; function-mode hold repair 1,918 buffers,
-83.1 ps to +15.0 ps, without RSZ-0064; the round's own view at the end +15.1 ps of setup and +15.0 ps of hold;
shift-mode hold 597 buffers, to +25.0 ps. 18,763 cells new, moved or resized; 61,362 nets unrouted; the round's
global route left 197 overflow (M6 186, M7 10, M4 1), in the gcells over the staging memories, where M6 is the
only horizontal layer; 10 M8 guides dropped.

Threshold swaps (``5_4_eco_*.log``), on the ECO route's own extraction: setup -65.2 ps at SS at the start (total
-250.7 ps; the register file's knot clock gate enable ``u_regfile.u_knot_clock_gate.u_icg/ENA``, its read-back
``u_regfile.access_read_data``, the set clock gate's enable, the motion curve and ``gs_ready``), hold -19.1 ps; 26
setup swaps in 6 passes to +3.4 ps; at FF alone hold -16.4 ps, 12 hold swaps to -5.1 ps (total -5.5 ps, on
``u_regfile.cfg_step_x[32]`` and ``[40]``, every cell of their paths RVT by then); shift-mode hold +4.4 ps, no swap;
the check at SS alone: setup +3.4 ps, hold +23.9 ps. The ECO round's own view (+15.1 ps) and its route (-65.2 ps)
differ by 80 ps, against 177 ps in run clean-4; the worst paths at the route's start are the register file's
paths to the knots' clock gate and from the knots to the read-back, which the fences lengthened.

Hold buffers on the routed database (new stage ``flow/ltm_top/eco_hold.tcl``, commit 7bb41fa): both corners on
the ECO route's extraction; 22 function-mode endpoints under 4 ps of hold (worst -7.8 ps in this two-corner view:
``u_regfile.cfg_step_x[32]``, ``[40]``, ``u_staging.read_data[119]/SI`` at -0.3 ps, the rest at +0.4 to +3.8 ps), each
given a BUFx2 (RVT) in front of its data pin; setup at those pins stayed over 300 ps; hold +4.1 ps in the stage's
own view with the new nets unextracted; two buffers joined the fences they stood in (``knots_motion``,
``xbus_west``). Only the 22 buffers moved in the legalization; global route incremental; the detailed route kept the
routed wires and ended at 0 violations after 4 iterations (24 violations after the first), 24 min 55 s, the router's
peak 21.2 GB. The stage renamed 22 nets that bore a cell's name (``_net`` suffix): ``clock_port_leaf_0`` from the ECO
round's port step and the 21 nets that ``insert_buffer`` named as its buffers here. A sign-off started on the
swapped database before this stage (stopped, not recorded) failed its rtl, structure, crossings and equiv items
on ``clock_port_leaf_0``: yosys ``Cannot add cell `\clock_port_leaf_0' because a signal with the same name was
already created``.

The first sign-off of the swapped database with the first version of the hold stage (``signoff run
signoff/ltm_top.toml --record -j 8``, stopped after the slack, clocks, lvs, routing and ir items had been read, so
that nothing was recorded) passed setup at every corner and function-mode hold, and found shift-mode hold at
-2.7 ps at FF on 4 endpoints (``scan_in[9]`` to ``u_pipe2/scan_in[1]``, 9.7 ps in all), where the swap round's shift
view had +4.4 ps: the scan inputs' input delay is referred to a register's clock pin (here
``u_blend.previous_window[1][77]``, 323.7 ps at FF) that each session chooses for itself. The stage was extended to
shift mode (commit 1c499df) and run again: the same 22 function-mode buffers and 4 shift-mode buffers in front of
``u_pipe2/scan_in[0]`` to ``[3]`` (+4.0 to +4.8 ps to +16.0 to +16.4 ps in the stage's view); the incremental detailed
route ended at 0 violations (27 after the first iteration).

Final database, by the flow's summaries: 71,066 cells, 8,808.4 um2, SLVT 7.5%, utilization 76.4%; setup +3.4 ps at
SS (``u_regfile.select_misc[6]`` to ``u_regfile.access_read_data[13]``), hold +26.5 ps at SS and +4.4 ps at FF;
core_clk at 6,409 registers 512.0 to 651.2 ps at SS (mean 549.8 ps); partitions 7.4 ps before to 30.1 ps after the
top's mean; port registers up to 56.2 ps from the mean (``u_gs_rx.gs_ready``); worst clock transition 55.1 ps at SS
(``u_regfile.motion_knots[18]``); fabric_clk setup +375.6 ps at SS.

Sign-off of run top-knots-1 (``signoff run signoff/ltm_top.toml --record -j 8``, signoff 1.6d, 10:04 to 10:44)::

    SIGNOFF FAIL ltm_top (not signed off): 22 passed; failed: drc, slack; open: routing, ir, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=29554 ... cell_area_um2=8808.4 wire_length_um=8.0365e+05 power_mw=293.51 period_ns=0.943 setup_slack_ns=0.003433 hold_slack_ns=0.004396 timed_endpoints=34940 exceptions=22 excepted_endpoints=372 ...

- ``slack``: setup +3.4 ps at SS, +147.4 ps at TT, +205.2 ps at FF; hold +4.4 ps at FF, +16.7 ps at TT, +26.5 ps at
  SS, the same in shift mode; the item failed only on the two pending rows of run clean-4's setup and hold misses,
  which had nothing left to match. Run top-knots-1-resign, ``signoff run --only slack`` with those rows removed:
  PASS, 42 of 42 items; then ``--only clocks,electrical,routing`` with the updated rows: open for all three, every
  miss under a row and no stale row.
- ``clocks``: port skew 56.2 ps at SS, 55.0 ps at TT, 55.2 ps at FF (1 of 132 port registers,
  ``u_gs_rx.gs_ready``) against 47.15 ps, under its pending row.
- ``electrical``: 1,764 pins over the slew limit at SS, 700 at TT, 431 at FF; worst ``place38732/A`` 219.9 ps. Of the
  1,764 at SS (their cells' places in the final database): 712 in the spine between x = 66 and 136 um among the
  staging memories, 412 east of them, 38 west of them, 350 partition pins, 186 on other nets that reach a
  partition, 66 in the row strips.
- ``routing``: 94 nets with wire on M8. ``drc``: one marker of rules M8.S.4 and M8.S.5 at (133.19, 214.60) um on 327
  of 1,634 windows, where short M8 jogs of net55499, net58090 and net65242 stand side by side at the east edge of
  the third staging memory; the rows for both rules were added to ``signoff/pending`` afterwards, and the drc item
  was not run again. ``lvs``: the 3,208 n-wells of the 'tool:' row. ``ir``: 3.5203% and 3.5349%.
- rtl, structure, crossings, equiv, bench, coverage, mutants (survivors 11 and 98, as listed in
  ``runs/mutants.rst``), gatesim and the rest pass. ``--record`` rewrote the top's rows of ``runs/signoff.csv``.

The project's checks on the final database (``make -k NUM_THREADS=3 ...``, beside the sign-off):
``slvt-share-top`` 7.5%; ``trunk-share-top`` passes (``core_clk`` 95.8% of 7,241.0 um, ``fabric_clk`` 96.7% of
1,630.6 um); ``scan-flush-top`` passes (22 chains, 25,948 flops); ``well-taps-top``: none of 4,513 n-wells without a
tap among 23,281 taps; ``flat-timing`` fails on setup: -48.8 ps at SS on 107 of 58,058 paths, every one from the top
into a partition (the worst ``g_grid_port[3].u_grid_port.cfg_enable`` to ``u_pipe3/u_bank_ctrl.u_read_queue.entry[5][5]``,
launched at 606.8 ps, captured at 487.5 ps), inside the top +2.7 ps, inside the partitions +4.3 ps; hold +4.4 ps at
FF; ``ir-partitions`` fails: 2.538% on VDD at ``clkbuf_0_u_blend.u_previous_fifo.g_entry[6].entry_clk`` and 2.431% on
VSS at the top's cells against 2.5%, the partitions' pins at most 0.93%.

Against the figures of the layout before the repairs: setup and hold met (as then);
port-register skew 56.2 ps (60.0 ps); static drop 2.538% (2.596%); stage global-route overflow 0 (173); flat setup
-48.8 ps (-53.2 ps) and flat hold +4.4 ps (+2.0 ps); worse: slew pins 1,764 (1,311), the ECO round's global-route
overflow 197 (158), nets on M8 94 (63), and one DRC marker (none).

Not done in this session: any attempt on the slew pins among the memories, the ECO round's M6 overflow over the
memories, the M8 jogs or the DRC marker; ``make signoff`` from an empty build folder on this flow; the top's hand-off
views of this layout were written (``make ltm_top-views``) but not read back by another tool.
