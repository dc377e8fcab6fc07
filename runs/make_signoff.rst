Run clean-2: ``make signoff`` from a clean clone
=================================================

``make signoff`` was run in a fresh clone of the repository with an empty build folder and an empty HOME,
at 8 threads a stage (SIGNOFF_THREADS). It started at commit 217f6de and was stopped and started again
twice on the same build folder, so that the stamps kept every finished stage; one commit was pulled in
while it ran:

- restarted at d2b739a (11 minutes in, during the partition's global route and the top's stitch), so that
  both detailed routes could run at once, the top's sessions carrying the kernel's highest out-of-memory
  score;
- ca6dbed pulled in before the top's ECO round began: three overflow passes for its incremental global
  route;
- restarted at 089c6ca (2 h 14 min in, eight minutes into the top's ECO round), when runs top-eco-6 and
  top-eco-7 showed that the incremental global route does not end in bounded time: the round now routes the
  whole top again.

Between the four commits the stage scripts differ only in the top's ECO round (flow/ltm_top/eco.tcl),
which ran whole at 089c6ca, and the make rules only in how the levels are ordered and in the out-of-memory
score, which changes no result.

Partition
---------

The partition's flow went from its sources to GDS, views, summaries and scan flush in 2 h 6 min, with its
detailed route (39 min, 0 violations, peak 19.1 GB) beside the top's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - synthesis (36,623 cells, 28.0% SLVT)
     - 1 min
   * - placement, stitch, tree and repair
     - 6 min
   * - global route (restarted once)
     - 20 min
   * - detailed route, 0 violations
     - 1 h 1 min
   * - ECO round (detailed route 43 min, peak 22.0 GB)
     - 1 h 49 min
   * - hand ECO (detailed route 10 min), final database, GDS, views at SS, TT and FF
     - 2 h 4 min

Its whole sign-off (``signoff run signoff/ltm_pipe.toml --record -j 8``) took 13 minutes beside the top's
ECO round::

    SIGNOFF PASS ltm_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=5963.5 ... setup_slack_ns=0.004251 hold_slack_ns=0.009118 timed_endpoints=20558

``--record`` wrote its 16 figures to runs/signoff.csv, and the file did not change: every figure equals the
one that run pipe-final-5 recorded (setup +4.3 ps at SS, hold +9.1 ps at FF, cell area 5,963.5 um2).

Top
---

The top's stages up to global route ran on the partition's early views beside the partition's routing. Its
tree and global route equal run top-grt-6's to the last digit (overflow 173; setup -86.8 ps, TNS -735.2 ps,
hold -54.3 ps at global route). Its detailed route took 56.6 minutes (peak 26.4 GB, beside the partition's
route at 19.1 GB: the machine's free memory fell to 2.6 GB) and left 2 violations after 54 passes, both
shorts on M6 against u_pipe1's blockage at y = 132.544 to 132.576 um (net1152 at x = 405.2 um, net1146 at
x = 416.1 um), the class that run top-route-3 left four of.

On the extracted wires with the partition's final views, before the ECO round's repair: setup -81.8 ps,
TNS -435.5 ps, hold -54.0 ps. The round resized 14 clock gates, added no clock balance stage (registers
538.7 ps, partitions 518.2 to 542.0 ps), inserted 3,377 slew buffers in 2,704 nets and 2,630 hold buffers,
and left 340 slew misses against its 20 ps margin; 10,090 cells were new, moved or resized. It then took
every signal wire off (60,855 nets) and routed the top again: global route 9 minutes, overflow 117 (M6 109,
M7 6, M2 1, M4 1).
Its detailed route took 39.8 minutes (5 passes: 11,572, 1,465, 692, 11 and 0 violations; peak 21.4 GB),
and the round wrote ``5_3_eco.odb`` 53 minutes after it started. The final database, GDS, picture and
summaries followed within three minutes. The flow's summary of ``6_final``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (worst, total)
     - Hold
     - Slew misses
     - Worst clock transition
   * - SS
     - -99.1 ps, -390.0 ps (``gs_last`` to ``u_gs_rx.ready``)
     - +22.4 ps
     - 2,228
     - 196.5 ps (``u_ahb_slave.u_core_sync.stage1[1]/CLK``)
   * - FF
     - +192.6 ps
     - +2.5 ps
     - 643
     - 182.5 ps

65,064 cells, 8,214.7 um2 of cells, SLVT 7.4%, utilization 76.0%. The partitions' registers sit at 517.4 to
538.0 ps at SS against the top's mean of 531.6 ps; the third staging memory is clocked 71.4 ps after the
registers' mean.

The ECO rounds that did not end
-------------------------------

Before that, the round's incremental global route was tried twice on a copy of this run's routed top, read
with the partition's early views (the final ones did not exist yet), while the partition's own ECO ran:

- run top-eco-6 (6 threads, eco.tcl of ca6dbed, 3 overflow passes): routed setup -70.6 ps, TNS -412.0 ps,
  hold -54.0 ps; 3,364 slew buffers and 2,633 hold buffers; 12,734 nets to the incremental global route,
  which was still in the router's maze routing (``FastRouteCore::mazeRouteMSMD``, seen with gdb) after
  33 minutes, and was stopped;
- run top-eco-7 (4 threads, 0 overflow passes): the same 12,734 nets, still in the maze routing after 20
  minutes, stopped.

So the number of passes does not bound this call here. The clean run's own round had started with 3 passes
and was stopped eight minutes in, before its global route; the round now takes every wire off and routes the
top from scratch, which ended in 53 minutes in all.

Sign-off of the top
-------------------

``signoff run signoff/ltm_top.toml --record -j 8`` took 41.5 minutes::

    SIGNOFF FAIL ltm_top (not signed off): 22 passed; failed: drc; open: routing, ir, lvs, slack, clocks, electrical

- ``slack``: setup -99.1 ps at SS in function mode (12 of 16,702 endpoints); hold misses only in shift mode,
  -94.9 ps at SS, -66.0 ps at TT, -69.0 ps at FF (``scan_in[17]`` to ``u_gs_rx.data[79]/SI``); function-mode
  hold, -55.9 ps at FF in run top-final-1, passes at every corner.
- ``electrical``: 2,228 pins over the 80 ps slew limit at SS, 1,207 at TT, 643 at FF; worst ``output1070/A``
  (365.2 ps at SS).
- ``clocks``: clock transition 186.1 ps at TT at ``u_ahb_slave.u_core_sync.stage1[1]/CLK`` (10 pins over 60 ps);
  core_clk port registers up to 67.2 ps from the mean (5 of 133) against 47.2 ps.
- ``routing``: 65 nets have wire on M8, clock and signal nets. The detailed router is given its layers by
  ``set_routing_layers`` alone in route.tcl and eco.tcl; whether ``detailed_route -top_routing_layer M7`` keeps
  them off M8 has not been tried.
- ``drc``: 4 markers of M8.S.5 on those M8 wires (on 327 of 1,634 windows), and the pending row for M6.W.2 had
  nothing left to match: M6.W.2 no longer fails. That stale row alone made the item FAIL rather than OPEN.
- ``lvs`` wells and ``ir``: the two rows open as faults of the tool, tried again with signoff 1.6d: the same
  3,208 n-wells inside the partitions, and 3.5203% on VDD and 3.5349% on VSS.
- ``mutants`` passed; survivor 11 (bit 1 of the confidence field's constant read address in
  ``rtl/ltm_blend_lane.sv``) is new to the record and is listed in runs/mutants.rst with its reason.

The project's checks
--------------------

- ``check-floorplan``, ``reset-xcheck`` (clean), ``slvt-share-pipe`` (20.3%), ``slvt-share-top`` (7.4%),
  ``scan-flush-pipe`` (4 chains, 4,590 flops) and ``scan-flush-top`` (22 chains, 25,948 flops) pass;
- ``trunk-share-top`` passes for the first time: core_clk 95.6% of 6,562.3 um, fabric_clk 97.3% of 1,369.9 um
  on M6 and M7;
- ``trunk-share-pipe`` fails as before: 85.7%;
- ``flat-timing`` fails: setup -104.5 ps at SS (296 paths, 289 of them from the top into the partitions), hold
  +2.5 ps at FF (none violating), and one top pin without parasitics;
- ``well-taps-pipe`` and ``well-taps-top``: no n-well without a tap (0 of 874 and 0 of 4,513);
- ``ir-partitions`` fails: with each partition's current spread over its pins, the top's own cells drop 2.63% on
  VDD (``clkbuf_0_u_blend.u_new_fifo.g_entry[2].entry_clk``, a BUFx24 root buffer of a blend FIFO entry's gated
  clock) and 2.32% on VSS against 2.5%; the partitions' pins 0.93% and 0.80% against 2.0%. On run top-final-1 it
  had passed at 2.40%. The top's drop item is therefore a miss of the design, not only a fault of the tool.

``make signoff`` ended 4 h 14 min after it started (with the two restarts), with exit status 2, as the top's
sign-off and three of the project's checks fail.

Every miss went into ``signoff/pending`` with this run's figures. The row for M6.W.2, which no longer fails,
was removed, as were the project's rows for the top's ECO round and trunk share, which now pass.

Five largest classes of violation at the top in this run, by count: the n-wells that the tool's well check
cannot see tapped (3,208, a fault of the tool), data transitions over 80 ps (2,228 pins at SS), flat setup
paths (296), nets with wire on M8 (65) and setup endpoints in sign-off (12); then clock transitions (10 pins),
shift-mode hold (6 to 10 endpoints), port skew (5 registers) and M8.S.5 (4 markers).

The same layout was then signed off again with the updated pending list (commit cc5c213's rows, whose keys are
those of this commit), ``signoff run signoff/ltm_top.toml -j 8`` without ``--record``, 46 minutes::

    SIGNOFF OPEN ltm_top (not signed off): 23 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Every miss of the top now stands under a row of ``signoff/pending``, and no row is left without a miss.

Not done in this run, and open: keeping the detailed router off M8 (``detailed_route -top_routing_layer``,
untried), the clock transition at ``u_ahb_slave.u_core_sync``, the port buffers' input slews, shift-mode hold
on the scan inputs, the top's drop at the blend FIFO's clock buffers, and the partition's trunk share. Memory
on this machine came within 2.6 GB of its end while both detailed routes ran.
