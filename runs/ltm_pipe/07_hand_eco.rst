The last slew pins closed by upsizing one driver (runs pipe-eco-3, pipe-eco-4, pipe-final-4)
=============================================================================================

8 threads, on ``5_3_eco.odb`` of run pipe-final-3 and its extraction.

Aim
---

Sign-off of run pipe-final-3 left two pins over the 80 ps slew limit at SS, ``load_slew19410/A`` at 91.2 ps and ``place11602/A`` at 91.1 ps, both on ``net19411``, which ``load_slew19411`` (a ``BUFx2_ASAP7_75t_SL``) drives over about 28 um.
A repair_design round on them had inserted 39 buffers and 21 hold buffers and left 512 routing violations (run pipe-eco-2).

Change
------

``flow/ltm_pipe/eco_hand.tcl`` takes the place of that round on the chain (``5_3_eco`` to ``5_4_eco``, which the final stage now reads).
It swaps ``load_slew19411`` to ``BUFx4_ASAP7_75t_SL``, takes out the fill beside it and moves the two cells between, ``place10369`` and ``wire18291``, 0.108 um right into the gap.
Only the nets of cells within 1 um of the change are unrouted::

    eco: before load_slew19410/A slew 91.2 ps (slow corner, the first round's wires)
    eco: load_slew19411 BUFx2_ASAP7_75t_SL -> BUFx4_ASAP7_75t_SL, 2 cells moved 0.108 um right
    eco: after load_slew19410/A slew 66.0 ps (slow corner, the first round's wires)
    eco: 73 nets to route again

Routing
-------

The first try (run pipe-eco-3) was stopped after the router's first pass over the block, which reported 586 violations, nearly all spacing on M1 and M2 between the tree's clock nets and the supply rails (146 on M1, 313 on M2), far from the change.
Nearly the same counts (145 and 309) had stood in run pipe-eco-2 to its last iteration.
At six of pipe-eco-2's marker places away from its changes the GDS of the layout before the round has no M1 or M2 spacing under 18 nm (a KLayout space check of those windows only).
The database still carries the tree's non-default rules (double spacing) on 193 clock nets, which the router applies to their old wires.
The script now takes those rules off before routing, as the top's global route does, and the wires stay as routed.
With that (run pipe-eco-4) the first pass found 131 violations instead of 586 and the second none::

    [INFO DRT-0199]   Number of violations = 131.
    [INFO DRT-0199]   Number of violations = 0.

The stage took 34 minutes, most of it the first pass over the whole block.

Sign-off
--------

The final database, GDS, views and summaries were rebuilt from ``5_4_eco.odb`` (run pipe-final-4).
Whole ``signoff`` then failed on one item only: the pending row of the two slew pins had nothing left under it.

.. list-table::
   :header-rows: 1

   * - Figure
     - pipe-final-3
     - pipe-final-4
   * - Setup, SS
     - +4.3 ps
     - +4.3 ps
   * - Hold, FF
     - +9.1 ps
     - +9.1 ps
   * - Slew pins over 80 ps (SS)
     - 2 (91.2 ps)
     - 0
   * - Routing violations
     - 0
     - 0
   * - Cell area
     - 5,963.48 um2
     - 5,963.51 um2

The row was removed and the whole run repeated with the bench's stress-test fix (runs/bench_stress.rst) as run pipe-final-5.
