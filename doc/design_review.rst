Design review
=============

The plan was reviewed before design work started, from the requirements and the plan alone.
Every finding below comes with the case that fails, and every serious finding names the test or run that covers it.
Test names are runs of the top-level testbench ``ltm_top_tb``, and run names are stages of the flow or of sign-off.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR1
     - The grid port had a ready signal and one register stage in each direction, so the engine saw ``grid_rd_ready`` one cycle late. A window refill at a column crossing dropped ready while a read was already in the register, and that read was neither served nor held. The engine then hung on its 768th read or paired live word 41 with staging word 40.
     - serious
     - The read port has no ready. The partition puts every read in a queue of 8, window refills go first, and the engine keeps at most 8 reads outstanding by counting ``grid_rd_data_valid`` pulses.
     - ``blend_in_video``: a blend during active video at the smallest cell width (``step_x`` = 4096), checked word by word
   * - DR2
     - Grid A for a pipe was committed at cycle 3,000 with its swap due at the end of frame at 5,000. Grid B for the same pipe started blending at 3,900 into the same idle bank, so the swap made live a bank holding part of B and the rest of A.
     - serious
     - The engine keeps a committed flag per pipe, cleared when that pipe's live bank changes, and holds the next grid for that pipe in staging. Disabling the pipe drops the pending commit and the flag.
     - ``commit_timing``: two grids for one pipe within one frame, and a commit in the same cycle as a pixel with ``eof``
   * - DR3
     - The swap happened only at end of frame, so a commit that arrived in vertical blanking waited a whole frame.
     - serious
     - Line 0 of the committed bank is preloaded into the spare window slots, at once when the commit arrives in blanking, and the swap happens in blanking when the preload completes.
     - ``commit_timing``: a commit in blanking is used by the next frame, and one in the order-free window before ``sof`` is used in that frame or the next, never half
   * - DR4
     - After reset the live bank holds whatever the memories hold, so the first frames were mapped with arbitrary gains.
     - serious
     - A grid-valid flag per partition gives a gain of 0 while clear, and the first grid of a pipe is written as received.
     - ``reset_core`` and ``grid_overwrite`` (gain 0 before the first swap); the gate-level runs from random and all-ones starts and the four-state reset simulation are not run yet
   * - DR5
     - A fabric reset cleared a flit and a credit in the crossing-bus stages while the bus owner was not reset, so credits were lost for good.
     - serious
     - No crossing-bus stage is reset.
     - ``reset_fabric``: fabric reset alone during crossing-bus traffic, with the credit count checked afterwards
   * - DR6
     - Configuration written one register at a time tore within a frame (a new ``step_x`` with an old ``step_y``) or within a blend (a mix of old and new knots).
     - serious
     - Geometry goes to a staging set with an apply bit per pipe, sampled by the partition at start of frame. The engine copies the curves at blend start.
     - ``register_order``: register writes spread across a frame start and across a blend
   * - DR7
     - With all grid pin groups at the west end and the engine at the east, the spine wires over the staging memories needed about 100% of the west-east tracks.
     - serious
     - The west column is mirrored so the four grid pin groups meet the engine at the centre line. The staging memories are arranged so that no memory's nets cross another memory. The plan's table of wires against tracks was kept in the plan, not in the floorplan script. A spine of the memories' height plus a 12 um channel above and below (108 um, review of the spine's height below) was built twice and was worse than the 100 um spine, which stands (commit bf42b95).
     - Global route estimates of the top: 707 in the spine after stitching (run top-stitch-1), caused by the memories' full power via stacks from M5 to M8, which closed M6 under each M8 strap; 55 with two-row stacks (run top-pdn-1). The top's global route after the clock tree (run top-route-1, ``flow/ltm_top/grt.tcl``) left 120 (M6 93, M7 26, M4 1) in 12 gcells. Rebuilt on the corrected abstract (run top-route-2): 147 (M6 99, M7 48) in 12 gcells, none of them in the spine; all lie inside the partitions' outlines where their M7 straps end, one step of ten pixel crossing nets. Not zero. The detailed route of run top-route-2 ended with 0 violations. In ``make signoff`` from a clean clone (run clean-2, the third pass's flow): 173 at the stage's global route (M6 153, M7 10, M4 9, M2 1), part of it in the spine over the staging memories, and 117 in the ECO round's route from scratch (M6 109, M7 6, M2 1, M4 1); the stage's detailed route ended with two shorts on M6 against a partition's blockage, the ECO round's with 0 violations. The ECO round of commit c62ce5b on the same stage route (run top-eco-12) left 191 in its route from scratch (M6 152, M7 36, M4 3), and its detailed route ended with 0 violations. Not zero. In ``make signoff`` run clean-3 (commit 29a20c3) the stage's global route gave the same 173, and the ECO round's route from scratch 158 (M6 139, M7 19), its detailed route 0 violations. Not zero. With the spine raised to 108 um (commit e8e2c24, run top-spine-2) the stage's global route leaves 23 (M6 19, M7 4), none over the memories, and the ECO round's route from scratch 37 (run top-spine-3); with M7 also at its whole capacity in the global route (commit e05b084) the stage's global route leaves none (runs top-spine-4 and top-spine-5). The detailed routes of both ended with 29 violations at the upper row's pin edge, from an M8 strap across that edge, which commit 214cb2e moved. Built together from the floorplan (run top-spine-6), the stage's global route left 181 (M6 140, M7 30, M4 10, M5 1), all over the staging memories, its detailed route 0 violations, and the ECO round stopped in detailed placement; the top is back on the 100 um spine. A replay of the stage's global route on run top-final-6's tree with M7 at its whole capacity left 162 (M6 143, M7 17, M4 2; run top-grt-m7-1). Not zero.
   * - DR8
     - The IR-drop split gave 1.0% to the partition and 2.0% to the top, while the kit's figures give about 0.2% in a partition and 2.7% at the top fed at one point per bump.
     - serious
     - The split is 0.5% in the partition and 2.5% at the top. The top is fed at source points on the M9 straps under a 16 um pad at each bump, 50 um apart per rail.
     - ``ir`` in the partition's whole sign-off: 0.61% on VDD and 0.58% on VSS against 0.5% with M5 straps at 5.4 um (run pipe-final-1); passed with M5 straps at 4.32 um (run pipe-final-2, 0.44% on VDD and 0.31% on VSS). The top's ``ir`` in its whole sign-off (run top-final-1): 3.51% on VDD and 3.54% on VSS against 2.5%, worst inside ``u_pipe1`` and ``u_pipe0``, where the tool draws each partition's current from the middle of its pins; with the current spread over the pins, ``make ir-partitions`` gives 2.40% at the top's cells and 0.93% at the partitions' pins on the same layout. Open as a fault of the tool. Tried again in run clean-2, on the top after its ECO round: 3.52% on VDD and 3.53% on VSS, the same class; ``make ir-partitions`` on that layout gives 2.63% at the top's own cells against 2.5% (a BUFx24 root buffer of a blend FIFO entry's gated clock) and 0.93% at the partitions' pins, so the top misses its share on its own cells as well. In run top-final-2 (the ECO round of commit c62ce5b) the tool gives the same 3.52% and 3.53%, and ``make ir-partitions`` 2.58% at the top's own cells (the same kind of buffer) and 0.93% at the partitions' pins. In run clean-3 (commit 29a20c3) the tool gives the same 3.52% and 3.53%, and ``make ir-partitions`` 2.60% on VDD at the top's own cells (the same kind of buffer) and 0.93% at the partitions' pins. Run top-final-6 (commit 0aaad87, threshold swaps on run clean-3's route) gives the same: the tool 3.5203% and 3.5349%, ``make ir-partitions`` 2.596% on VDD at the top's cells, still over 2.5%.
   * - DR9
     - A pixel input net crossing an upper partition on M7 is about 124 um long with no cell on it, and its far-end transition is about 85 ps against the 80 ps limit.
     - serious
     - Row strips about 6 um high along the north and south die edges hold the port buffers, and repeaters stand in the spine.
     - ``electrical`` check at the top (run top-final-1, the routed top without its ECO round): 4,774 pins over the 80 ps limit at SS; the crossings into ``u_pipe2`` read up to 442 ps at TT (``pix_in_rgb[47]``), so the crossings are not yet within the limit. On the top's global routes (run top-route-1) one crossing, the spine repeater of ``pix_out_rgb[87]`` to its south port buffer, read 432.7 ps. In run clean-2 (the top after its ECO round): 2,228 pins over at SS, 1,207 at TT and 643 at FF, worst ``output1070/A`` at 365.2 ps (SS), the input of a port buffer; not yet within the limit. In run top-final-2 (the ECO round of commit c62ce5b): 1,254 pins over at SS, 620 at TT and 471 at FF, worst ``output1071/A`` at 429.6 ps (SS), a port buffer at the end of a pixel crossing over a partition; not yet within the limit. In run clean-3 (commit 29a20c3): 1,311 pins over at SS, 614 at TT and 458 at FF, worst ``output1070/A`` at 424.8 ps (SS); not yet within the limit. Run top-final-6 (commit 0aaad87, threshold swaps on the same route) gives the same 1,311, 614 and 458 pins. A crossing routed straight does not meet the limit either: in run top-spine-5 ``net278`` has 134.5 um of its 142.4 um on M7 and reads 104.3 ps at SS, and 97.3 ps with a ``BUFx24`` in SL as its driver, because its wire alone (1,912 Ohm, 25.3 fF) sets the transition (runs/ltm_top/11_spine_height.rst). On run top-final-6's sign-off extraction (run top-cross-1) 236 of the 416 crossings miss; every crossing routed more than 80 um over its half-perimeter misses, and 44 of the 154 routed straight, each with 6.9 to 32.7 fF of coupling to wires beside it; the 62 straight crossings with under 1 fF of coupling read 12.4 to 17.7 fF and 39 to 70 ps at SS and all pass. A wider M7 rule does not lower the resistance that sign-off extracts, whose rules hold one width for each layer, and a spacing rule of 0.288 um, where the rules' coupling ends, stopped the global router (GRT-0229). The fix as planned is therefore not enough. Pixel ports spread along the die edge in the order of their partition pins, with M7 at its whole capacity in the global route (run top-pins-1, scratch, not committed), brought the crossings over 80 ps on the stage's route from 234 to 159 and the final database's slew pins at SS from 1,311 to 1,222, by the flow's summaries; 209 crossings still had over 5 fF of coupling (runs/ltm_top/12_spine_return.rst). Not within the limit.
   * - DR10
     - The memory derate left out aging (1.10 late at SS instead of 1.15).
     - minor
     - The automotive set-up applies 1.15 late to the memories at SS.
     - End-of-life timing record of each level
   * - DR11
     - A core sized to 54% at first synthesis reads 55 to 58% at sign-off, because cell area grows from the scan netlist to routing.
     - minor
     - The core is sized from the synthesized area with scan flops times 1.2, and utilization is checked at placement and at sign-off.
     - ``scripts/check_floorplan.py`` on the placed partition (52.3%, run pipe-place-2); the final layout is not built yet
   * - DR12
     - The kit's memory model ORs the write data into the stored word, so a second grid written over a first reads wrong in simulation.
     - minor
     - The project's own full-word model (``tb/fakeram_256x128.sv``) is the macro's model at both levels.
     - ``workload`` and ``golden``: a second grid written over a first in staging and in a bank

Second review
-------------

The second review went through mode changes and long runs.
Each case is settled where the specification already gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 28 35 12 20

   * - Id
     - Failing case
     - Specification
     - Outcome
     - Test
   * - R1
     - The engine and the partition act on a pipe's enable at different times, so a grid can land in a bank of a pipe that has already been disabled, or the reverse.
     - ``cfg_enable`` acts at once and passes through the same port register as the grid writes and the commit. The pixels of the current frame keep their gain. The blend of a disabled pipe is abandoned without a commit, and a grid for a disabled pipe is discarded (Bank swap and grid validity, Order of grids).
     - settled
     - ``enable``: disable with a commit pending and video stopped, re-enable and restart video halfway through a new first grid
   * - R2
     - One grid that arrives late makes every later grid a frame late on all pipes, because the swap of each waits for an end of frame.
     - The swap happens in vertical blanking as soon as the preload completes, and an abandoned preload starts again at the next end of frame (Swap).
     - settled
     - ``enable``: a late grid followed by an on-time grid, with another pipe's grid queued behind it
   * - R3
     - The recursive blend rounds a small step to zero, so a field stops short of the new value and the gain keeps a permanent error.
     - A non-zero weight moves each of the three fields by at least one LSB towards the new value when they differ (Blend).
     - settled
     - ``blend_step``: weight 1/32 from 0 towards 15 and -15 reaches the new value; ``golden`` counts the rule in every field
   * - R4
     - A blend that starts while software is rewriting the knots uses a half-updated curve.
     - The engine copies the curves at blend start only when the curve apply bit is set, then clears it, and software must not write knots while the bit is set (Curves).
     - settled
     - ``register_order``: knots written around a blend start with and without the apply bit
   * - R5
     - A fabric reset alone during an AHB write can change the request bundle while the core domain samples it, and corrupt a core register.
     - A transfer taken after a fabric reset waits in its data phase until the request and acknowledge of an earlier transfer have cleared, and a write in flight completes intact or not at all (interface, Resets). The bundle registers have no reset, and the core side takes a request only after it has seen it low (Clocks, resets and modes).
     - settled
     - ``reset_fabric``: eight fabric resets hitting a write at different points of the handshake, every register read back; then resets of 1 to 4 cycles after a write, a read or nothing in flight, each followed by a read of ``ID`` or a write in the master's first cycle out of reset

The stream framing errors of the interface are covered by ``framing``.

Review of the spine's height
----------------------------

A taller spine was reviewed from the requirements and the plan alone before it was built: first 124 um, with the memories centred in it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - S1
     - With the 84 um memories centred in a 124.2 um spine, 20.1 um is left between the memories and each partition row over the memories' 62.2 um length, a channel above the 12 um limit.
     - serious
     - The spine is the memories' height plus one 12 um channel above and one below, 108 um, which still gives 2,188 west-east tracks at the memories (1,688 on M6 and 500 on M4).
     - Floorplan of run top-spine-2: the memories stood 12.036 um above the lower row and 11.964 um below the upper row, because ``place_macro`` snaps them to the grid. Commit 23375b4 planned each channel one track short (11.892 and 11.838 um in run top-spine-6) and made the floorplan fail on a channel over 12 um, which it did on the old rounding. The 108 um spine was then given up (runs/ltm_top/12_spine_return.rst); the 100 um spine leaves 8.100 and 8.070 um.
   * - S2
     - The upper partitions' pixel outputs cross the spine as well as a lower partition. A single repeater at the upper partition's pin would drive about 258 um of M7, about 110 ps at the far end from the wire alone. A repeater at the south side of the spine instead leaves the upper partition's own output driving about 126 um (18.5 fF), against 0.3 fF for the lower instances of the same netlist. The 100 um spine gave 90 ps and 15.0 fF, so the case predates the change.
     - minor
     - None in the plan. The flow puts each pixel output's repeater at the foot of the spine, so an upper partition's output drives the wire down the spine, where the repair may add buffers because cells can stand there. That wire is inside the ``electrical`` check and the flat timing of the top.
     - ``electrical`` at the top and ``make flat-timing`` on run top-spine-3
