The stress test's failure on the top's final netlist (a bench fault)
=====================================================================

In sign-off of run top-final-1 the gate-level simulation of the top's final netlist failed the bench's ``stress`` test from every start state, at core cycle 80,929::

    CHECK FAILED (core cycle 80929): pipe 2: previous grid of epoch 5 has unresolved curves

The synthesized netlist and the RTL passed the same test.

Runs
----

The trace ran in Verilator 5.046 with sign-off's own options, on copies of sign-off's gate-level folders of run top-final-1 (final and synthesized netlists), at 0.943 ns and zero delay.
A monitor printed every change on the top's ports and on each partition's ports.
The top's inputs of both failing and passing runs were recorded with their times, and each recording was replayed into the final netlist, the synthesized netlist and the RTL.
Replaying the final run's inputs into the final netlist gave back the original trace exactly.

Findings
--------

Fed the same inputs, the three agree at every functional output of the top and at every port of the four partitions over all 83,031 cycles.
The runs differ in their stimulus, not in the design.

- The core and fabric falling-edge blocks of the bench draw from one ``$urandom`` stream, and their edges coincide every 2,000 core cycles (2,000 x 0.943 ns = 943 x 2 ns).
  The final netlist's build ran the core block first, the synthesized netlist's and the RTL's the fabric block first, so from core cycle 2,000 the two runs drew different numbers from the same seed (the crossing-bus words at fabric cycle 943 are the same numbers shifted by 12 draws).
- With the final run's stimulus, a curve write landed inside the bench's 10-cycle margin of pipe 2's blend of grid epoch 4, so the scoreboard rightly allowed two curve sets for that epoch.
  No frame of pipe 2 used epoch 4 before epochs 5 and 6 followed it, so no frame told the two apart, and the scoreboard's walk back from epoch 6 stopped on the unresolved grid.
  The old scoreboard then took the first curve set, which the design had not used.
- With the bench's order pinned (fabric block after the core block) the unchanged scoreboard fails the synthesized netlist and the RTL in the same way, at cycle 80,929 with the same pixel values.

Fix
---

The bench change has two parts.

- The fabric block waits a delta (``#0``) on its falling edge, so the core block always draws first and the stimulus no longer depends on the simulator's scheduling.
- ``epoch_alt`` carries the two versions of an unresolved previous grid forward through a blend that had one curve set, and ``previous_alt`` and the frame candidates use both.
  A blend that itself has two curve sets on an unresolved previous grid (four combinations) is still not modelled and fails with the same message. It did not occur in any run.

With both parts, every test passed from all four start states on both netlists of run top-final-1 (48 of 48 each), and the summary lines of every test but ``stress`` are unchanged. In ``stress`` pipe 2 checks six frames instead of five.
Sign-off's own gate-level check of the final netlists is run again with the changed bench at both levels (runs pipe-final-4 and the next top run).

Other observations
------------------

- In function mode the top's final netlist drives ``scan_out[21:16]`` from the last flop of each top chain, where the RTL ties them low. The bench does not check them, and function mode never reads them.
- ``ahb_hrdata`` differs between netlists before the first AHB read (up to core cycle 56), from an unreset register that the bench does not sample.

Not run: timing-annotated simulation, other clock periods and other ``+seed`` values, and formal equivalence of the netlists.
