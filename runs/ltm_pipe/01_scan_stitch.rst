Scan stitching by location
==========================

``make ltm_pipe-stitch`` (``flow/ltm_pipe/stitch.tcl``), from ``3_place.odb`` to ``3_stitch.odb``.

Four chains take the 4,590 scan flops, every one on ``core_clk`` or behind one of the 18 clock gates on it.
The two reset-synchronizer flops are not scan flops and are in no chain.
Each chain covers a strip of the core, west to east, and runs down the west half of its strip and up the east half in bands of four rows.
The stage writes ``build/ltm_pipe/scan_chains.tsv`` with each chain's ports, length and inversion.

First run
---------

The chains started and ended at the top of their own strips.
The tool's placed timing then read::

    worst slack max 29.7

against +69.5 ps before stitching.
The worst path ran from the last flop of chain 0, in the west strip, through 190 um of repeaters to ``scan_out[0]`` at the north-east corner, 345 ps against the 540 ps budget of the pixel ports that the scan ports share.

Fix
---

The first and the last flop of every chain are now the eight flops nearest the scan pins.
The way from the pins to the strip and back is a hop inside the chain, which only shift mode times against its 10 ns period.

Result
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - Inverts
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - 1,147
     - yes
   * - 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - 1,148
     - no
   * - 2
     - ``scan_in[2]`` to ``scan_out[2]``
     - 1,147
     - yes
   * - 3
     - ``scan_in[3]`` to ``scan_out[3]``
     - 1,148
     - no

The chains add 11,054 um of flop-to-flop wire, 2.4 um a hop; ``repair_design`` put 214 buffers on 82 long hops.
Placed worst slack is back to +69.5 ps.
