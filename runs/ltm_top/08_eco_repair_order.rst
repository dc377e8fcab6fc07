Fourth pass of the top: the ECO round's repair order, parasitics and modes
==========================================================================

Run clean-2 (make_signoff.rst) left the top at setup -99.1 ps at SS and shift-mode hold -94.9 ps. Its
routed database and logs were read for the causes, and the ECO round (``flow/ltm_top/eco.tcl``) was changed
and run again on the same stage route (``5_2_route.odb`` of run clean-2, whose inputs did not change). Every
run below is at 8 threads, the flow's count, except where named.

Causes read from run clean-2
----------------------------

Hold buffers on a path that misses setup
   The worst setup path, ``gs_last`` to ``u_gs_rx.ready`` (-99.1 ps at SS), runs through seven hold buffers:
   two from the tree's repair and five from the ECO round's, which repaired setup first and hold after,
   and never setup again. At FF the same path's hold slack was +85.0 ps. A session on the final database
   that took out each hold buffer on a path missing setup whose hold slack through its output, less its own
   delay, stayed at 10 ps or more took out 11 buffers and brought setup from -96.1 ps to -41.5 ps on the
   flow's own view (the flow's derates, 10% on fast-corner hold; not a sign-off figure).

Changed nets without parasitics
   The round read the stage route's SPEF and nothing else, so every net that its repair made or changed
   had no parasitics (EST-0027: wire load models, with no wire). On run clean-2's route, placement
   estimates give -5.2 ps of setup where the routed wires give -81.8 ps.

Shift mode not repaired at the scan inputs
   The round repaired hold in shift mode only between flops, in the function mode's SDC with the scan
   flops' SE held at 1. That SDC has no hold requirement at the scan inputs, and the misses of shift mode
   (-94.9 ps at SS, ``scan_in[17]`` to ``u_gs_rx.data[79]/SI``) were all there.

Clock pins far down a long wire
   Ten register clock pins were over the 60 ps limit at TT. ``u_ahb_slave.u_core_sync.stage1[1]``, at
   186.1 ps, hangs off a mid-level net of the ``fabric_clk`` tree 72 um from its driver; the others are
   the far ends of leaf nets of the register tree (up to 105.6 ps).

Wire on M8
   The 65 nets with wire on M8 carry short jogs (mostly under 2 um, one port net with 11 um), most of
   them over the staging memories, where the detailed router ran out of room on M6 and M7.

Changes
-------

- Placement estimates are made first and the routed wires read over them, so that a changed net is
  estimated again from its placement.
- Repair order: slew (20 ps margin), setup (15 ps margin, since the round's own view of -56.5 ps had come
  out at -99.1 ps), hold in function mode, hold buffers taken out of paths that miss setup (by the rule
  above), setup again with the hold buffers kept, hold again (adding none that would miss setup), slew.
- Shift-mode hold comes last, by the shift mode's own SDC read over the function mode's, with the function
  mode's exceptions on the scan ports taken off. Shift mode must then have no setup miss, or the round
  stops; a run that left the function mode's bound on the scan inputs (top-eco-8) is the bad input that
  this check was seen to stop on, in a session on the stage route (function-mode setup -2,724.5 ps).
- Each register clock pin over 40 ps at the slow corner on the stage's wires gets a BUFx4 of its own,
  halfway between its net's driver and the pin (or beside the pin where halfway lies in a macro).
- The database with its guides is saved before the detailed route (``5_3_eco_guides.odb``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - top-eco-8
     - shift-mode hold by the shift SDC read over the function mode's and the function mode read back
     - stopped: the function mode's bound of one period on the scan inputs stayed under the shift mode's input
       delay of 3 ns, so shift mode missed setup, the hold repair fixed none of its 10 misses (-88.7 ps), and
       back in function mode the scan ports missed setup by 2.7 ns. An input delay given with a reference
       pin cannot be taken off again, so the round now ends in shift mode. (An earlier start had stopped at
       once on a name lookup in the script.)
   * - top-eco-9
     - the repair order above, shift mode last, with the stage route's SPEF alone
     - after its repair, setup -56.5 ps and hold +10.0 ps on its own view, shift hold from -88.7 ps to
       +10.0 ps, no hold buffer taken out (no failing path held one); it then ended at its detailed route on
       the refusal that top-eco-11 names, and was not run again: the next run took up placement estimates
   * - top-eco-10
     - with placement estimates under the routed wires
     - stopped at the first clock sink buffer: inconsistent parasitics state (EST-0104) after the clock
       gates' resizing; the parasitics are now made again after that step
   * - top-eco-11
     - with the detailed router's ``-top_routing_layer M7``, added in top-eco-8
     - ended at its detailed route: the option is refused as deprecated (DRT-0510), as in top-eco-9
   * - top-eco-12
     - the round of commit c62ce5b, whole: 53 minutes, about 20 of them beside top-ecodr-1
     - 20 clock sink buffers; 3,225 slew buffers in 2,509 nets; setup -81.8 ps to -19.2 ps on its view;
       2,142 hold buffers in function mode and 49 in shift mode (shift hold from -88.7 ps to +10.0 ps on
       its view); 10,856 cells new, moved or resized; global route from scratch 9.8 minutes with overflow
       191 (M6 152, M7 36, M4 3); detailed route 48.2 minutes, 6 passes (11,353, 1,359, 654, 19, 1, 1 and
       0 violations), peak 21.2 GB
   * - top-ecodr-1
     - detailed route of top-eco-12's guides with an obstruction on M8 over the die, 8 threads beside
       top-eco-12
     - stopped after 33 passes at 8 shorts on M6 (11,380, 1,354, 592, 41, 13, then 8 or 9 from pass 15
       on); not taken up
   * - top-final-2
     - final database, GDS and summaries from top-eco-12 (``make ltm_top``), then ``signoff run
       signoff/ltm_top.toml --record -j 8`` and the top's project checks
     - below

Result (run top-final-2)
------------------------

``signoff run signoff/ltm_top.toml --record -j 8`` on the final database of top-eco-12 took about 49 minutes
(the DRC deck 2,919 s). It gave SIGNOFF FAIL on two items that the pending list did not yet match: the
output-setup item, which missed for the first time (a row was added), and the DRC row for M8.S.5, under which
nothing failed any more (the row was removed). With the pending list of commit 5d4cbce, the same
database signed off again without ``--record`` (run top-pending-2, 48 minutes) gives SIGNOFF OPEN: every miss
under a pending row and no stale row; open: routing, ir, lvs, slack, clocks, electrical. The figures against run clean-2:

.. list-table::
   :header-rows: 1

   * - Item
     - Run clean-2
     - Run top-final-2
   * - Setup, SS, function mode
     - -99.1 ps, 12 endpoints (``gs_last`` to ``u_gs_rx.ready``)
     - -33.0 ps, 20 endpoints, 0.21 ns in all (``pix_in_valid[0]`` into ``u_pipe0``); setup met at TT and FF
   * - Output setup, SS
     - met
     - -37.2 ps, ``u_gs_rx.ready`` to ``gs_ready`` (1 of 764)
   * - Hold, function mode
     - met at every corner
     - -23.5 ps at SS, -23.7 ps at TT (1 endpoint), -26.8 ps at FF (55 endpoints, 0.18 ns in all)
   * - Hold, shift mode
     - -94.9 ps at SS, -69.0 ps at FF, from the scan inputs
     - the same path as in function mode (1, 1 and 61 endpoints); none from the scan inputs
   * - Data transition over 80 ps
     - 2,228 / 1,207 / 643 pins, worst 365.2 ps
     - 1,254 / 620 / 471 pins, worst 429.6 ps (``output1071/A``)
   * - Clock transition over 60 ps at TT
     - 10 pins, worst 186.1 ps
     - 1 pin, 79.7 ps (``u_ahb_slave.u_core_sync.stage1[1]``)
   * - Port registers from the mean, SS
     - 67.2 ps, 5 of 133 over 47.2 ps
     - 91.0 ps, 133 of 133 over (``u_gs_rx.last`` at 637.5 ps, mean 546.5 ps)
   * - Nets with wire on M8; DRC
     - 65; 4 markers of M8.S.5
     - 69; no marker (327 of 1,634 windows)
   * - ECO global route overflow
     - 117
     - 191 (M6 152, M7 36, M4 3)
   * - Cells, cell area, SLVT
     - 65,064; 8,214.7 um2; 7.4%
     - 64,498; 8,253.5 um2; 6.6%
   * - Power (workload, TT)
     - 292.2 mW
     - 292.3 mW
   * - IR drop at the top's own cells (``make ir-partitions``)
     - 2.63% VDD, 2.32% VSS
     - 2.58% VDD, 2.33% VSS
   * - Flat timing (``make flat-timing``)
     - setup -104.5 ps at SS, hold +2.5 ps at FF
     - setup -97.5 ps at SS (426 of 58,058 paths; the worst inside ``u_pipe0``), hold -26.8 ps at FF (54 paths)
   * - Trunk share (``make trunk-share-top``)
     - 95.6% / 97.3%
     - 95.6% / 96.9%

The flow's summary of ``6_final`` gives setup -37.2 ps and hold -23.5 ps at SS, hold -26.8 ps at FF, and
``core_clk`` arrivals from 504.1 to 693.5 ps at SS (615.5 ps at most in run clean-2). ``make scan-flush-top``
and ``make well-taps-top`` pass as before (22 chains, 25,948 flops; none of 4,513 n-wells without a tap).

What the figures say, read from the reports and not yet acted on:

- The worst hold path, ``u_regfile.write_data[9]`` to ``write_data[10]/SI``, has no cell between the two
  registers; the capture register is one of the 20 that got a clock sink buffer, and its clock arrives
  105 ps after the launching register's at FF on the routed wires, in the flow's own view (with its 10% derate
  on the capture clock). The round's own view, with the new clock
  net estimated from its placement, had repaired hold to +10 ps.
- The setup misses are at the pixel crossings into ``u_pipe0`` and at ``gs_ready``, an output whose register
  sits on the register tree; with ``core_clk`` arrivals at the top's registers now reaching 693.5 ps, the
  port registers stand 69.6 to 91.0 ps from the mean.
- The slew misses remain at the ends of pixel crossings that cross a partition without a repeater between
  (``output1071/A``), whose routes detour on M4 and M6 around the congested M7.
- The detailed router's M8 jogs do not go away with the router's settings; an obstruction on M8 left
  8 shorts on M6 (top-ecodr-1).
