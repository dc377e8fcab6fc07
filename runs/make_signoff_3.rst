Run clean-3: ``make signoff`` from a clean clone
=================================================

``make signoff`` was run in a fresh clone of the repository with an empty build folder and an empty HOME, at
8 threads a stage (SIGNOFF_THREADS), beside other work on the machine (the project's checks and a ``drc`` run
of run top-final-4, and ``make ci`` twice). It started at commit 22d2bc3; three commits were pulled in before
the top's ECO round, the only stage they change (``flow/ltm_top/eco.tcl``):

- a64bcc1 and b623fdc, pulled in 2 h 20 min after the start, before the top's ECO round began: the buffer that
  the scan stitch leaves driving nothing deleted, setup repaired with a margin of 25 ps and once more after the
  last slew repair, shift-mode hold with a margin of 30 ps;
- 29a20c3, after the first start of the ECO round had shown what those margins do (below): the round was
  stopped about 20 minutes in, during its global route, and ``make signoff`` started again on the same build folder,
  so that the stamps kept every finished stage. The partition's sign-off, which had ended, ran again.

The first start's ``make signoff`` had also lost the shell that runs its last steps (the top's sign-off and the
project's checks): a command that stopped the sign-off run of run top-final-4 by its command line matched that
shell too, 58 minutes in, while its stages went on. The restart ran every step.

Partition
---------

The partition's flow went from its sources to GDS and views in 2 h 22 min (detailed route 51 min beside the
top's, ECO round 55 min, hand ECO 16 min). Its final DEF and its four hand-off views (LEF, netlist, Liberty at
SS, TT and FF) are identical byte for byte to those in the build folder of runs pipe-final-5 and clean-2, and
its SPEF differs only in the date line. Its whole sign-off gave, both times::

    SIGNOFF PASS ltm_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=5963.5 ... setup_slack_ns=0.004251 hold_slack_ns=0.009118 timed_endpoints=20558

Top up to its routed stage
--------------------------

The top's stages up to detailed route ran on the partition's early views beside the partition's routing. Its
routed database ``5_2_route.odb`` is identical byte for byte to the one under runs top-eco-14 and top-final-4,
and its extraction differs only in the date line.

The first start of the ECO round (commit b623fdc)
-------------------------------------------------

With a setup margin of 25 ps the setup repair went as run top-eco-14's for its first ten moves, then took
another course, took no buffer out (run top-eco-14 took three out at its 20th move and reached +10.0 ps) and
stopped at -40.3 ps on ``u_pipe3/cfg_enable``; the round's later repairs left it there. With a shift-mode hold
margin of 30 ps the last repair put 1,198 hold buffers on the scan paths (43 with 15 ps in run top-eco-14). The
round was stopped; commit 29a20c3 set the setup margin back to 15 ps and the shift-mode hold margin to 25 ps.

The ECO round (commit 29a20c3)
------------------------------

On the extracted wires with the partition's final views the round saw what run top-eco-14 saw; it deleted the
buffer ``place42464`` that drove nothing, resized 14 clock gates, took the west branch of the register tree into
SLVT (146 buffers, 20.3 ps after the mean), gave ``u_pipe0`` one clock stage and 16 register clock pins a
buffer of their own. Its repairs, as in run
top-eco-14 up to the last slew repair: setup -52.6 ps after the slew repair, +10.0 ps after the setup repair,
4,026 hold buffers (hold +15.0 ps), -4.5 ps after the last slew repair. The setup repair added after it reached
+9.8 ps during its moves and ended at -5.1 ps on ``u_pipe1/pix_in_sof`` (it reports that it could not repair
every violation), and the function-mode hold repair after it found nothing. Shift-mode hold with its 25 ps margin
put 903 hold buffers on the scan paths (worst -69.8 ps before, +25.0 ps after). 18,247 cells were new, moved or
resized; every signal wire was taken off (60,850 nets) and the top routed again: global route overflow 158 (M6
139, M7 19), detailed route 44 minutes to 0 violations (peak 21.9 GB). The final database has 70,559 cells,
8,695.1 um2 of cells, SLVT 6.3%, utilization 76.3%.

Sign-off of the top
-------------------

``signoff run signoff/ltm_top.toml --record -j 8`` took about 46 minutes::

    SIGNOFF FAIL ltm_top (not signed off): 22 passed; failed: drc; open: routing, ir, lvs, slack, clocks, electrical

- ``drc``: no marker on 327 of 1,634 windows; the item failed only because the pending row for M8.S.5 had
  nothing left to match. The row is removed, and the whole run was repeated on the same build folder with the
  updated list (commit da8e742, ``signoff run signoff/ltm_top.toml -j 8`` without ``--record``, its own
  ``--out``)::

      SIGNOFF OPEN ltm_top (not signed off): 24 passed; open: routing, ir, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

  every miss under a pending row and no stale row.
- ``slack``: setup -16.5 ps at SS on 13 of 16,702 endpoints (55.9 ps in all; ``u_regfile.lum_offset[0][3]`` to
  ``u_regfile.access_read_data[3]``, then ``u_blend.pipe[0]`` into the previous-grid FIFO), TT +108.1 ps, FF
  +167.5 ps (the sign-off report's figures; +174.7 and +231.4 ps stood here before, read from elsewhere than
  the worst path); output setup -14.4 ps at ``gs_ready``; hold -4.9 ps at FF in both modes on 42 endpoints
  (``u_blend.motion_copy[146]`` to ``u_blend.u_motion_curve.delta_s1[2]``, +4.6 ps in run top-final-4), SS
  +34.8 ps, TT +22.9 ps. The scan inputs' shift-mode misses of run top-final-4 are gone.
- ``clocks``: port skew 60.0 ps at SS, 59.3 ps at TT, 59.9 ps at FF (5 of 133 each, ``u_gs_rx.last``) against
  47.15 ps; clock transition 128.7 ps at TT at ``u_regfile.write_data[0]/CLK`` (73.3 ps in run top-final-4).
- ``electrical``: 1,311 pins over the slew limit at SS, 614 at TT, 458 at FF; worst ``output1070/A`` 424.8 ps.
- ``routing``: 63 nets with wire on M8. ``lvs``: the n-well item only (3,208). ``ir``: 3.5203% and 3.5349%.
- ``mutants``, ``gatesim``, ``bench`` and the rest pass. ``--record`` rewrote the top's rows of
  runs/signoff.csv (cell area 8,695.1 um2, power 293.1 mW).

Against run top-final-4 the route made again moved the misses rather than removing them: both ECO rounds
ended within 5 ps of setup and at their hold margin in their own view.

The project's checks
--------------------

- ``check-floorplan``, ``reset-xcheck`` (clean), ``slvt-share-pipe`` (20.3%), ``slvt-share-top`` (6.3%),
  ``scan-flush-pipe`` (4 chains, 4,590 flops), ``scan-flush-top`` (22 chains, 25,948 flops), ``well-taps-pipe``
  and ``well-taps-top`` (0 of 874 and 0 of 4,513 n-wells without a tap) pass;
- ``trunk-share-top`` passes: ``core_clk`` 95.5% of 6,657.3 um, ``fabric_clk`` 97.3% of 1,591.7 um;
- ``trunk-share-pipe`` fails as before: 85.7%;
- ``flat-timing`` fails: setup -66.3 ps at SS (197 paths, the worst inside ``u_pipe1``), hold -4.9 ps at FF
  (42 paths); every pin is annotated (run top-final-4 had one top pin without parasitics);
- ``ir-partitions`` fails: 2.597% on VDD at the top's cells (``clkbuf_0_u_blend.u_new_fifo.g_entry[2].entry_clk``)
  and 2.338% on VSS against 2.5%; the partitions' pins 0.93% and 0.80% against 2.0%.

``make signoff`` ended 5 h 10 min after the clone (with the restart), with exit status 2, as the top's sign-off
and three of the project's checks fail. Every miss went into ``signoff/pending`` with this run's figures.

Run clean-3b: ``make signoff`` again in the same clone, with the threshold-swap round
-------------------------------------------------------------------------------------

The clone of run clean-3 was brought to commit e88f22f (the threshold-swap round of commit 0aaad87 and the
pending list of run top-final-6) and ``make signoff`` run again in it, on its build folder. Since every stage
reruns on a change of its inputs' content, only these ran: the partition's whole sign-off (no stage of the
partition had changed), the extraction of the top's ECO route, the threshold-swap round (``5_4_eco``, three
sessions; its database byte for byte that of run top-swap-7 in the main build folder), the top's final
database, GDS, summaries and picture, the top's whole sign-off with ``--record``, and the project's checks. It
is not a build from an empty folder.

- ``ltm_pipe``: SIGNOFF PASS, 27 passed, every figure as before.
- ``ltm_top``: ``SIGNOFF OPEN ltm_top (not signed off): 24 passed; open: routing, ir, lvs, clocks, electrical``.
  ``slack`` passes in both modes at every corner: setup +3.3 ps at SS, +118.0 ps at TT, +173.2 ps at FF; hold
  +34.8 ps at SS, +22.9 ps at TT, +2.0 ps at FF. ``drc`` passes (327 of 1,634 windows, 2,984 s). The open items
  have run top-final-6's figures (1,311 slew pins at SS; port skew 60.0 ps; clock transition 128.7 ps at TT;
  63 nets on M8; 3,208 n-wells, a fault of the tool; the tool's drop 3.5203% and 3.5349%). Cell area
  8,695.1 um2, power 293.1 mW; ``--record`` wrote the same figures as run top-final-6.
- The project's checks: ``check-floorplan``, ``reset-xcheck`` (clean), ``slvt-share-pipe`` (20.3%),
  ``slvt-share-top`` (6.3%), ``trunk-share-top`` (every trunk at least 95%), ``scan-flush-pipe``,
  ``scan-flush-top`` (22 chains, 25,948 flops) and ``well-taps-pipe`` and ``well-taps-top`` (0 of 874 and 0 of
  4,513 n-wells without a tap) pass; ``trunk-share-pipe`` fails (85.7%); ``flat-timing`` fails on setup at SS
  (-53.2 ps, 166 paths, inside ``u_pipe1``) and passes hold at FF (+2.0 ps); ``ir-partitions`` fails (2.596% on
  VDD and 2.338% on VSS at the top's cells against 2.5%).

``make signoff`` ended with exit status 2, from the three failing project checks; both sign-off verdicts are
PASS and OPEN.

Run clean-4: ``make signoff`` from an empty folder, stopped
----------------------------------------------------------

``make signoff`` was started again in a fresh clone at commit dab239e with an empty build folder. The partition
reached its ECO round an hour in, at 21 GB, while the top's detailed route ran beside it, and scratch global
routes of the spine study (about 5 GB each) ran as well. The kernel stopped the top's detailed route for want of memory, as the
Makefile intends (the top's sessions go first), and ``make signoff`` was then stopped by hand so the machine
could route the changed spine (11_spine_height.rst). It gave no figure. A build from an empty folder with
the threshold-swap round is still to be run, with nothing else on the machine during the two detailed
routes, or with ``SIGNOFF_ROUTE_AFTER``.
