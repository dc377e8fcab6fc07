The ECO round's route without overflow, slew repair on the routed database, M8 closed
=====================================================================================

Run top-knots-1 (14_knots_and_ports.rst) met setup and hold at every corner, but left four figures worse than the
layout before the RTL repairs (run top-final-6; clean-3 for overflow): 1,764 pins over the slew limit at SS
(1,311), 197 overflow in the ECO round's global route (158), 94 nets with wire on M8 (63), and one M8 spacing marker
at sign-off (none). This pass changes the ECO round's global route and adds a slew stage on the routed database,
and lays the top out again from the ECO round on run top-knots-1's routed database (``5_2_route.odb``, unchanged,
with the partition's results of run clean-4).

Causes, from run top-knots-1's records
--------------------------------------

- Overflow: the ECO round's global route used all of its 20 overflow passes (``GRT-0102 Start extra iteration
  20/20``) and stopped at 197 (M6 186, in the gcells over the staging memories, where M6 is the only layer running
  west-east; max 2 in any gcell). The same global route on that round's database (``5_3_eco_guides.odb``) with 60
  passes ended at no overflow after 25 of them, with 905,382 um of wire against 912,972 um (scratch run
  top-eco-grt60-1).
- M8: in run top-knots-1's final DEF the 94 nets carry 156 M8 segments of 0.04 to 2.8 um (127 of them running
  west-east); 89 of the nets have all of theirs in the spine between x = 84 and 159 um, beside and between the
  staging memories. The ECO round's detailed route had 34 um of M8
  after its first pass and 66 um at the end; the stage's own route (``route.tcl``) had none.
- Slew: the ECO round repairs slew on its estimate of the wires it is about to route (20% margin) and then routes
  every net again. Of sign-off's 1,764 pins at SS, 173 lie on the pixel crossings (53 repeater inputs, 66 output
  buffer inputs, 54 partition pixel pins), which the floorplan keeps from the repair (``setDoNotTouch``: they run over
  the partitions, where no cell can stand); the other 1,591 are on nets that the repair may change.

Changes (commits 4ad4b3b and 6b8b69c)
-------------------------------------

- ECO round (``eco.tcl``): 60 overflow passes in its global route; the port-register step names its new net
  ``clock_port_leaf_0_net`` (the extraction otherwise read ``clock_port_leaf_0:74`` as a pin of the cell, STA-1652).
- New stage ``eco_slew.tcl`` (``5_3_slew``, ``make ltm_top-eco-slew``) between the ECO round and the threshold swaps:
  ``repair_design -slew_margin 20`` on the ECO route's own extraction (placement estimates under it for the nets it
  changes), only the new and resized cells legalized, their nets and every net with M8 wire unrouted, guides from a
  global route of the unrouted nets (60 passes), detailed route of those nets over the wires that stay. The swaps
  and the hold stage read its route and extraction.
- ``eco_post.tcl``: what the slew and hold stages share (routed parasitics, fill cells, legalization of the changed
  cells, unrouting, M8 guide dropping, the detailed route with M8 closed by an obstruction over the die that is
  taken off again before the database is written).
- Hold stage (``eco_hold.tcl``): every net with M8 wire is unrouted and routed again with M8 closed, with or without
  hold buffers.

Runs
----

Run top-slew-2: ``make LTM_TOP_THREADS=8 LTM_PIPE_CORES=8 ...`` in the main checkout at commits 4ad4b3b and
6b8b69c, from the ECO round to the final database, the partition's outputs and the stage route's extraction named
with ``-o`` so that their dates did not start an extraction again.

ECO round (``5_3_eco.log``): the same repairs as in run top-knots-1, to the same figures (18,763 cells new, moved or
resized; own view +15.1 ps of setup and +15.0 ps of hold in function mode, +25.0 ps of shift-mode hold); the global
route ended at **no overflow** (total demand 1,380,010, 15.58%), the detailed route at 0 violations; 42 um of wire on
M8, on 73 nets.

Slew stage, first start (run top-slew-1, stopped): the repair as below; ``global_route -end_incremental`` over the
2,412 nets that it rerouted was still in its maze routing on one thread after 10 minutes (and a trial on run
top-knots-1's ECO database, scratch run top-slew-trial-1, after 50 minutes); why was not found. The stage was changed
to a plain global route, which in this version routes only the nets without wire, over the capacity the routed wires
leave.

Slew stage (run top-slew-2, ``5_3_slew.log``): setup -72.8 ps at SS on the ECO route's extraction (total
-288.8 ps), hold -19.1 ps; ``repair_design`` found 1,742 slew violations and put in 1,000 buffers and resized 487
cells (setup -33.8 ps on the estimate); the legalization moved 801 of the 1,487 changed cells over 5 um (the
farthest 23.1 um), 110 new cells joined the fences they stood in; 1,615 nets unrouted and 30 more with M8 wire;
``pin_access``, then the global route of the 2,645 unrouted nets: no overflow after 11 passes, 1 minute; detailed
route 0 violations after 4 passes (12,048 after the first), 28 min 37 s, peak 20.8 GB. After it **155 nets had wire
on M8** (190 um): the session had run ``pin_access`` with M8 in its layer range, before the obstruction was made.
The flow's own count on this route's extraction (``sta::max_slew_violation_count``, SS views alone, this stage's
SPEF): **1,096 pins over 80 ps** (median 95.6 ps, worst 210.1 ps at ``output1050/A``); 174 of them on the pixel
crossings, 632 at repair buffers' inputs, 290 at other cells.

Threshold swaps (``5_4_eco_*.log``): setup -106.7 ps at SS at the start (total -656.9 ps), 64 swaps in 9 passes to
+3.6 ps; at FF hold -16.9 ps, 12 swaps to -5.6 ps; shift-mode hold +5.0 ps at FF; the check at SS: setup +3.6 ps.

Hold stage (``5_5_eco.log``): 8 function-mode endpoints under 4 ps (worst -8.2 ps in its two-corner view) and 6
shift-mode endpoints under 12 ps each took a BUFx2; the 155 nets with M8 wire unrouted, 14 nets of the buffers
unrouted; incremental global route; detailed route with M8 closed: **no wire on M8** after the first pass (1,471
violations after it).
The detailed route ended at 0 violations after 4 passes (28 after the second, 19 after the third), 30 min 12 s,
peak 21.5 GB, with **no net on M8**. The hold stage's closure of M8 took effect where the slew stage's had not; that
the slew stage's ``pin_access`` call is what set its route's layers and obstructions is inferred from that
difference and from the stage route (``route.tcl``, no ``pin_access`` in its session, no M8), not read in the
router's source.

Final database, by the flow's summaries: 72,054 cells, 8,917.1 um2, SLVT 7.6%, utilization 76.5%; setup +3.0 ps at
SS (``u_regfile.access_go`` to ``u_regfile.u_knot_clock_gate.u_icg/ENA``), hold +24.3 ps at SS and +6.5 ps at FF;
core_clk at 6,409 registers 514.2 to 651.8 ps at SS (mean 552.9 ps); partitions 10.7 ps before to 27.5 ps after the
top's mean; port registers up to 59.2 ps from the mean (``u_gs_rx.gs_ready``); worst clock transition 46.9 ps at SS;
1,097 slew violations at SS, 464 at FF; fabric_clk setup +378.4 ps at SS.

Sign-off
--------

``signoff run signoff/ltm_top.toml --record -j 8`` (signoff 1.6d, 15:26 to 16:14) on run top-slew-2's build folder,
with ``signoff/pending`` as it stood at commit 6b8b69c (run top-slew-2-signoff)::

    SIGNOFF FAIL ltm_top (not signed off): 23 passed; failed: routing, drc; open: ir, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=29554 ... cell_area_um2=8917.1 wire_length_um=8.0011e+05 power_mw=293.71 period_ns=0.943 setup_slack_ns=0.003001 hold_slack_ns=0.00648 timed_endpoints=34940 ...

``--record`` rewrote the top's rows of ``runs/signoff.csv``.


- ``slack`` PASS, 42 of 42: setup +3.0 ps at SS, +141.8 ps at TT, +199.6 ps at FF; hold +6.5 ps at FF, +15.1 ps at
  TT, +24.3 ps at SS, the same in shift mode.
- ``electrical`` open: 1,097 pins over the slew limit at SS, 567 at TT, 464 at FF, in both modes; worst
  ``output1050/A`` 210.1 ps. Of the 1,097 at SS (their cells' places in the final DEF): 174 on the pixel crossings
  (repeater inputs, output buffer inputs, partition pixel pins), which the floorplan keeps from the repair; 617 in
  the spine among the staging memories (x = 66 to 136 um), 282 east of them, 24 west of them.
- ``clocks`` open: port skew 59.2 ps at SS, 58.8 ps at TT, 59.5 ps at FF (1 of 132 port registers,
  ``u_gs_rx.gs_ready``) against 47.15 ps.
- ``routing`` failed only on its pending row for wire on M8, which had nothing left to match: no net has wire on
  M8. ``drc`` failed only on its pending rows for rules M8.S.4 and M8.S.5, which had nothing left to match: the deck
  found no marker on 327 of the die's 1,634 windows (94,535 markers in 20 rules that stock blocks break too, which
  sign-off does not judge). The three rows are removed; ``drc`` was not run again with the updated list. Run top-slew-2-resign,
  ``signoff run --only routing,clocks,electrical --out build/signoff/resign_routing`` with the updated list: routing
  PASS (6 of 6), clocks and electrical open, every miss under its row.
- ``lvs``: the 3,208 n-wells of the 'tool:' row. ``ir``: 3.5203% and 3.5349%, as in every run since top-final-2.
- rtl, structure, crossings, equiv, bench, coverage, mutants (survivors 11 and 98), gatesim, power and the rest
  pass.

The project's checks on the final database (``make -k NUM_THREADS=3 ...``, beside the sign-off):
``slvt-share-top`` 7.6%; ``scan-flush-top`` passes (22 chains, 25,948 flops); ``well-taps-top``: none of 4,513
n-wells without a tap among 23,281 taps; ``flat-timing`` fails on setup: -47.4 ps at SS on 101 of 58,058 paths, every
one from the top into a partition (the worst ``g_grid_port[3].u_grid_port.cfg_enable`` to
``u_pipe3/u_bank_ctrl.u_read_queue.entry[5][5]``, launched at 606.7 ps, captured at 487.2 ps), inside the top +3.0 ps,
inside the partitions +4.3 ps; hold +6.5 ps at FF; ``ir-partitions`` fails: 2.541% on VDD at
``clkbuf_0_u_blend.u_previous_fifo.g_entry[6].entry_clk`` and 2.433% on VSS at the top's cells against 2.5%, the
partitions' pins at most 0.93%.

``trunk-share-top`` **fails**, where run top-knots-1 passed: 93.0% of ``core_clk``'s trunk wire on M6 and M7
(6,622.0 of 7,123.6 um) and 89.2% of ``fabric_clk``'s (1,449.7 of 1,626.0 um), against 95%. The same check on the
ECO round's route (``5_3_eco.odb``) gives 92.9% and 89.3%, and on the slew stage's 93.0% and 89.2%, so the loss comes
from the ECO round. The five nets off the trunk layers (``net58674`` of fabric_clk, 98.0 um;
``clknet_1_0_0_core_clk_spine_2_net_regs``, 76.4 um; ``core_clk_west_1_net``, 64.7 um; ``pipe_clock_u_pipe2_1_net``,
34.4 um; ``clknet_3_0_0_fabric_clk``, 29.4 um) carry guides of the ECO round's global route on M2 to M5 (``net58674``:
19 on M5, 11 on M4), though the clock nets' range in that route is M6 to M7; with 20 overflow passes (run top-knots-1)
they did not. Not repaired in this session.

Against the figures of the layout before the repairs (run top-final-6; run clean-3 for overflow): setup and hold met
(as then); slew pins 1,097 (1,311); port-register skew 59.2 ps (60.0 ps); static drop 2.541% (2.596%); global-route
overflow none at the stage and none in the ECO round (173 and 158); nets on M8 none (63); flat setup -47.4 ps
(-53.2 ps) and flat hold +6.5 ps (+2.0 ps). Worse than run top-knots-1: port-register skew (56.2 ps), static drop on
VDD (2.538%) and the trunk share, which that run met.

Not done in this session: a second slew round (the remaining pins among the memories sit mostly on repair buffers
that the legalization moved away from where the repair put them); the pixel crossings' slew (174 pins, on nets over
the partitions that no buffer can reach); the trunk nets' guides; ``pin_access`` in the slew stage; ``make signoff``
from an empty build folder on this flow.
