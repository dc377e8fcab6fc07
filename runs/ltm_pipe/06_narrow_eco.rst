A narrow second ECO round for two slew pins (run pipe-eco-2, failed)
======================================================================

Commit 9184b5b, 8 threads, on ``5_3_eco.odb`` of run pipe-final-2 and its extraction.

Aim
---

Sign-off of run pipe-final-2 left two pins over the 80 ps slew limit at SS (``load_slew19410/A`` at 91.2 ps, ``place11602/A`` at 91.1 ps).
Both are loads of one net, ``net19411``: a ``BUFx2_ASAP7_75t_SL`` driving two ``BUFx3_ASAP7_75t_L`` about 22 and 28 um away.
The first ECO round had met a 20 ps slew margin on the extracted wires before its incremental route, which rerouted 26,073 nets (every net within 2 um of a changed cell) in 114 minutes and lengthened this one.

Run
---

``flow/ltm_pipe/eco_slew.tcl`` sources the ECO script with a reach of 0 um (only the changed cells' nets are unrouted) and a 20 ps slew margin::

    worst slack max 4.3
    worst slack min 6.9
    [INFO RSZ-0034] Found 42 slew violations.
    [INFO RSZ-0039] Resized 6 instances.
    [INFO RSZ-0038] Inserted 39 buffers in 38 nets.
    [INFO RSZ-0032] Inserted 21 hold buffers.
    eco: 823 nets to route again

The detailed router still works on the whole block: 1,843 violations after its first iteration and 535 after the second, about 25 minutes each.
In the third it stopped on a pin without access::

    [ERROR DRT-1231] Pin u_window.g_slot\[1\].g_quad\[1\].stored\[10\]$_DFF_P_/D does not have access point

The script unrouted that cell's nets and ran the router again.
That second attempt ran all 64 iterations (75 minutes) and ended with 512 violations that no iteration changed::

    Viol/Layer          M1     M2     M3     M4     V4     M5     V5
    CutSpcTbl            0      0      0      0      1      0      7
    Metal Spacing      145    309     23      0      0      0      0
    Short                0      1     13      1      0      1      0
    eolKeepOut           0      6      2      1      0      0      0

Diagnosis
---------

Not traced to the shapes.
The violations are mostly spacing on M1 and M2, the layers of cell pins, and appear from the first iteration on, which points at new and moved cells next to old wires that were left in place when no neighbour's nets were unrouted; the first round's 2 um reach was chosen for that reason.

Outcome
-------

``5_4_eco.odb`` is not used: the final stage reads ``5_3_eco.odb`` again, and the stage stays in the Makefile off the chain (``make ltm_pipe-eco2``).
The final database rebuilt from ``5_3_eco.odb`` has the same checksum as that of run pipe-final-2, so the partition's layout is that of run pipe-final-2, and its two slew pins stay open.
A next try would unroute neighbours within a small reach (0.5 to 1 um) or size the one driver up by hand and unroute its neighbours only.
