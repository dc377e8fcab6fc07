Repairs at the top and the top's hand-off views
================================================

Three RTL repairs at the top (commit 3a96014: ``ltm_ahb_slave``, ``ltm_gs_rx`` and ``ltm_blend``; nothing in
``ltm_pipe``), the bench cases that fail before them, and the top's LEF and Liberty (commit 19534e0). The top
was then laid out again from synthesis in one pass (run top-repair-1, below).

Bench cases that fail before the repairs
----------------------------------------

The bench of commit 3a96014 was run on the RTL of commit 9589010 (before the repairs) and on two partial
variants of the repair, in scratch copies of the RTL, in Verilator at the rated clocks (core 0.943 ns,
fabric 2.0 ns). The variants were not committed.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - commit 9589010
     - ``reset_fabric``, ``reset_core`` and ``workload`` fail: ``ahb_hreadyout`` low during a fabric reset and
       in the idle data phases after it; ``reset_core`` also fails on ``gs_ready changed to 0 between core_clk
       edges``; at BLEND_LANES = 4 ``workload`` fails its blend-time bound (893 cycles from the last beat to
       ``gs_ready``, bound 836)
   * - outputs repaired, the state register still reset to READY over ``take``
     - ``reset_fabric`` reads the stale 0x00001234 (and 0x000001FF) from ID with an OKAY response, for an
       address phase taken at the synchronizer's release
   * - ``ahb_hreadyout = data_phase_end || !rst_n`` (high in reset by a gate on the synchronized reset)
     - 23 failures ``changed between fabric_clk edges`` on the edge monitor of ``ahb_hreadyout``
   * - commit 3a96014
     - all 12 runs pass at the rated clocks, and all 12 at a core period of 0.5 ns and of 1.333 ns against
       the 2.0 ns fabric clock (a fabric period of 4 and of 1.5 core periods, the ends of the specified range)

``reset_fabric`` holds ``fabric_rst_n`` low for 1 to 4 cycles with a write, a read or nothing in flight, and then
starts a read of ID or a write of ``STEP_Y(1)`` (0x054) at the first and the later fabric edges after the
release. The AHB-Lite master in the bench is now reset by ``fabric_rst_n`` itself, and ``ahb_hreadyout`` high with
an OKAY response is checked during reset and in every idle data phase.

Blend rate at 1 to 4 lanes
--------------------------

The ``workload`` case sends a grid for every pipe and then the next grids at full rate (``gs_valid`` high in every
cycle). Core cycles from the last beat of a grid to ``gs_ready`` (Verilator, bench of commit 3a96014, each lane
count on its own copy of the package as ``make bench-lanes`` builds it). The bound is 768 x 4 / lanes + 64 for
the pipeline fill + 4 for the register stages of the last beat and of ``gs_ready``.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Bound
     - Before the repair (commit 9589010)
     - Credit back at ``grid_rd_data_valid``, word queues of 8
     - Commit 3a96014 (word queues of 16 at four lanes, 8 otherwise)
   * - 1
     - 3,140
     - 3,102
     - not run
     - 3,102
   * - 2
     - 1,604
     - 1,566
     - not run
     - 1,566
   * - 3
     - 1,092
     - not run
     - 1,054
     - 1,054
   * - 4
     - 836
     - 893
     - 893
     - 798

At four lanes the credit alone does not help: the word queue of 8 then fills and stops the reads. At most 8
reads are outstanding at every lane count, which the partition's read queue of 8 requires.

Sign-off items without layout
-----------------------------

``signoff run signoff/ltm_top.toml --only lock,design,bench,coverage,mutants`` on commit 3a96014 (signoff 1.6d):
every item passed; bench 16/16, coverage 3/3, mutants 2/2. The survivors (mutants 11 and 98) are those already
listed in ``runs/mutants.rst``. Grid update 3,126 cycles, latency 19 cycles.

``make reset-xcheck`` (Icarus Verilog 13) could not compile commit 3a96014: the state register's reset choice
``take ? PENDING : READY`` needs an explicit cast to its enum type there. Commit 281337c adds the cast; the
check then runs and is clean, and the synthesized top is byte for byte the netlist of commit 3a96014 (the same
choice written as ``if``/``else`` synthesized to 29,731 cells, in a scratch build folder, and was not kept).

The top synthesizes to 29,561 cells at one lane (29,553 before the repairs); the pending row
``size-estimate-top`` carries the figure.

Hand-off views
--------------

``make ltm_top-views`` (``flow/ltm_top/views.tcl``) opens the final database once for each corner (SS, TT, FF),
extracts it with the platform's rules into ``ltm_top_<corner>.spef``, reads the top's constraints without
``set_driving_cell`` (a driving cell on the clock port would be counted into every arc of the model) and writes
``ltm_top_<corner>.lib``; the SS session also writes the abstract ``ltm_top.lef``. A trial on the tree stage's
database of the previous layout (``LTM_TOP_VIEW_SOURCE=4_cts``, placement estimate for the wires): LEF
428.49 x 373.41 um, 2,728 timing arcs in the SS model, 52 s for the three sessions.

Run clean-4: both levels from an empty build folder
---------------------------------------------------

The machine was new and the build folder empty. ``make signoff SIGNOFF_ROUTE_AFTER=build/ltm_pipe/5_4_eco.odb``
ran in the main checkout at 8 threads a stage, started at commit 19534e0; commits a66ebef (README) and 281337c
(the cast above) came in during the run and change no input of a stage that had run. The top's detailed route
waited for the partition's last ECO route: in the previous session the top's detailed route beside the
partition's ECO route (about 22 GB) was stopped by the kernel's out-of-memory killer with 41 GB in use.

Partition
~~~~~~~~~

From its sources to GDS and views in 1 h 56 min (23:18 to 01:14), then its whole sign-off (``signoff run
signoff/ltm_pipe.toml --record -j 8``, 14 minutes)::

    SIGNOFF PASS ltm_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... synth_cells=36623 ... cell_area_um2=5963.5 ... setup_slack_ns=0.004251 hold_slack_ns=0.009118 timed_endpoints=20558

every figure equal to run pipe-final-5's; ``--record`` left ``runs/signoff.csv`` unchanged.

Top
~~~

Synthesis 29,561 cells. Floorplan to the tree on the partition's early views, then the stage's global route:
overflow 242 (M6 201, M7 37, M2 2, M4 2), setup -203.5 ps (TNS -2,726 ps) on a pixel crossing into
``u_pipe2/pix_in_rgb[13]`` with a slew of 1,262 ps on the estimate, hold -111.5 ps. Against the same stage of
the RTL before the repairs (173 overflow and -86.8 ps in runs clean-2 and clean-3) the new netlist placed
differently; the flow's settings are those of run top-final-6.

Detailed route (01:10 to 02:05): 0 violations after 61 iterations, 55 minutes, peak 26.6 GB, beside the
partition's sign-off.

ECO round (``flow/ltm_top/eco.tcl``, on the routed wires' extraction and the partition's final views): setup
-213.6 ps and hold -104.2 ps at the start; 14 clock gates resized (ICGx1 to ICGx2, output slew 40 to 50 ps down
to 22 to 28 ps); the register tree's west branch into SLVT (143 buffers, 1.1 ps after the mean); 6 clock balance
stages (registers 579.3 ps, partitions 519.5 to 543.9 ps before; 561.8 and 526.0 to 539.2 ps after, on unextracted
new nets); ``u_pipe0`` and ``u_pipe2`` one clock stage each for their input paths' setup. Slew repair: 2,976
buffers on 2,515 of 2,726 nets, setup -143.6 ps after it; setup repair to +15.7 ps; function-mode hold repair
3,053 buffers, hold -118.7 to -23.0 ps, ending with RSZ-0064 (unable to repair every hold check within its
margin) at ``u_gs_rx.first/D``, the register of the input port ``gs_first``; the last slew repair 13 buffers;
setup in the round's view +15.7 ps at the end. Shift-mode hold: 625 buffers, -77.3 to +25.0 ps. 24,422 cells
new, moved or resized, 1,604 new cells joined their fence, every signal wire taken off (63,575 nets); global
route overflow 221 (M6 169, M7 43, M4 9), 6 M8 guides dropped.

The round's detailed route (after its global route) ended at 0 violations; the round ended at 03:12. On the
route's own extraction the threshold-swap round (``flow/ltm_top/eco_swap.tcl``) started at setup -161.2 ps
(total -2,292.4 ps; the worst at ``u_gs_rx.first``, ``u_gs_rx.gs_ready``, ``u_gs_rx.beat``, then the luma curve of
blend lane 0) and hold -21.6 ps; 222 setup swaps took setup to -83.9 ps (total -336.9 ps), and 92 hold swaps
took hold at FF to -7.3 ps (total -25.2 ps); shift-mode hold -4.4 ps, no swap found. The ECO round's own view
(+15.7 ps) and the route it made again (-161.2 ps) differ by 177 ps, against 11 to 20 ps on the layout before the
repairs (runs/make_signoff_3.rst).

Final database, by the flow's summaries: 77,263 cells, 9,230.1 um2, SLVT 6.1%, utilization 76.7%; core_clk at
6,409 registers 519.6 to 763.5 ps at SS (mean 579.7); partitions 15.1 ps before to 27.9 ps after the top's mean;
port registers up to 95.7 ps from the mean (``u_gs_rx.gs_ready``); clock transition 82.2 ps at SS at
``u_regfile.u_set_clock_gate.u_icg/CLK`` (68.7 ps at FF); 1,634 slew violations at SS.

The worst setup path at SS (``paths_6_final_SS_setup.rpt``): ``u_blend.g_lane[0].u_lane.magnitude_a[1][8]`` to
``u_luma_curve.delta_s1[8]``, launched at 646.0 ps and captured at 545.2 ps, with 255 ps in six buffers
(``place46722`` to ``rebuffer65459``) before the curve's logic and 167 ps in a chain of five ``wire*`` buffers in
its middle. The second group, ``gs_valid`` to ``u_gs_rx.beat`` (-39.3 ps), passes three hold buffers and five wire
and placement buffers; its register's clock (531.2 ps) comes 96.4 ps before the latency that the input delay is
referred to (627.6 ps). Neither was changed in this session.

Hand-off views (``make ltm_top-views`` on the final database, 03:19 to 03:26): ``ltm_top.lef`` (428.49 x 373.41 um),
``ltm_top_SS.lib``, ``ltm_top_TT.lib`` and ``ltm_top_FF.lib`` (2,728 timing arcs each, 1,779 pins),
``ltm_top_SS.spef``, ``ltm_top_TT.spef`` and ``ltm_top_FF.spef``. The platform gives one set of extraction rules
for every corner, so the three SPEF files carry the same parasitics and differ only in their date line. The views
were not read back by another tool in this session.

Sign-off of the top (``signoff run signoff/ltm_top.toml --record -j 8``, 03:26 to 04:14)::

    SIGNOFF FAIL ltm_top (not signed off): 23 passed; failed: slack, clocks; open: routing, ir, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=29554 ... cell_area_um2=9230.1 wire_length_um=8.2442e+05 power_mw=294.16 period_ns=0.943 setup_slack_ns=-0.083943 hold_slack_ns=-0.007276 timed_endpoints=34940 exceptions=22 excepted_endpoints=372 ...

- ``slack``: setup -83.9 ps at SS (19 of 16,702 endpoints, 356.8 ps in all), +112.3 ps at TT, +166.4 ps at FF;
  output setup at ``gs_ready`` +14.8 ps at SS; hold -7.3 ps at FF in function and shift mode (11 endpoints,
  25.2 ps in all), +35.6 ps at SS, +11.8 ps at TT. No pending row covered them.
- ``clocks``: the pending row for the clock transition had nothing left to match (removed); port skew 95.7 ps at
  SS, 86.1 ps at TT, 81.8 ps at FF (2 of 132 port registers, ``u_gs_rx.gs_ready``) against 47.15 ps.
- ``electrical``: 1,634 pins over the slew limit at SS, 781 at TT, 557 at FF; worst ``u_pipe2/pix_in_rgb[13]``
  478.0 ps, then ``output1069/A`` 448.9 ps.
- ``routing``: 65 nets with wire on M8. ``ir``: 3.5203% and 3.5349%. ``lvs``: the n-well item only (3,208
  n-wells), the 'tool:' row tried again with the same result. ``drc``: no marker on 327 of 1,634 windows.
- bench, coverage, mutants (survivors 11 and 98, as listed in ``runs/mutants.rst``), gatesim and the rest pass.
  ``--record`` rewrote the top's rows of ``runs/signoff.csv``.

The project's checks (``make -k NUM_THREADS=4 ...``, beside the sign-off run):

- ``reset-xcheck`` clean; ``slvt-share-pipe`` 20.3%, ``slvt-share-top`` 6.1%; ``scan-flush-pipe`` (4 chains,
  4,590 flops) and ``scan-flush-top`` (22 chains, 25,948 flops) pass; ``well-taps-pipe`` and ``well-taps-top``
  (0 of 874 and 0 of 4,513 n-wells without a tap) pass; ``trunk-share-top`` passes (``core_clk`` 95.8% of
  7,355.0 um, ``fabric_clk`` 96.3% of 1,496.3 um);
- ``trunk-share-pipe`` fails as before: 85.7%;
- ``flat-timing`` fails: setup -83.9 ps at SS (171 of 58,058 paths: 48 inside the top, 123 from the top into a
  partition with the worst at -39.3 ps; inside the partitions +4.3 ps), hold -7.3 ps at FF (11 paths, inside the
  top);
- ``ir-partitions`` fails: 2.656% on VSS at the top's cells (``clkbuf_0_u_blend.u_new_fifo.g_entry[6].entry_clk``)
  and 2.375% on VDD against 2.5%; the partitions' pins 0.93% and 0.80% against 2.0%.

Every miss went into ``signoff/pending`` with this run's figures (commit 58a431f). ``signoff run
signoff/ltm_top.toml --only slack,clocks -j 8`` on the same build folder with that list, its own ``--out``, no
``--record`` (run clean-4-resign)::

    SIGNOFF PARTIAL ltm_top (not signed off): 0 passed; open: slack, clocks; not run: lock, design, ...

every miss of the two items under a pending row and no stale row. The other items were not run again.

Scripts of earlier rounds
-------------------------

No ECO script or metal patch of the earlier layout was left out of this pass. The top's rounds (``eco.tcl``,
``eco_swap.tcl``) name no instance of a particular layout and ran on the new one as part of ``make ltm_top``. The
partition's ``eco_hand.tcl`` names two pins of its own layout (``load_slew19410/A``, ``place11602/A``); the
partition's sources did not change, its sign-off figures came out the same as run pipe-final-5's, and the round
ran as before.
