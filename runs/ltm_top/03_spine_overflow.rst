Spine overflow under the memories' power vias
=============================================

After stitching, the top's global route estimate left 707 overflow on M6 in the spine at x = 60 to 140 um, around the staging memories.
The first guess was the 12 um channel between ``u_staging_ram0`` and ``u_staging_ram1``, which both memories' 530 nets share.
A run with a 40 um gap there (run top-fp-40, floorplan otherwise unchanged) still read 699, so the channel was not the cause.

The overflow of that run lies in bands about 4 um high at y = 147, 165, 184, 202 and 221 um, 18.4 um apart::

    (147.1, 14) (149.9, 22) ... (165.3, 20) (168.2, 22) ... (186.4, 24) ... (205.2, 28) ... (223.4, 25)

The M8 strap pairs have that pitch, (373.41 - 6) / 20 = 18.37 um, and are 4.4 um wide.
Over a memory M2 to M4 are blocked, so M6 is the only horizontal signal layer there.
The memories' grid has M5 straps at 2.16 um pitch and connected each one to M8 with full via arrays, whose M6 landing pads then closed every M6 track under each M8 strap across the memories.
Most of those gcells report capacity 0.

``flow/ltm_top/pdn.tcl`` now limits those stacks to two rows and two columns of cuts.

.. list-table:: Global route estimate on 3_stitch, SS
   :header-rows: 1

   * - Run
     - Spine overflow
     - core_clk setup
   * - top-stitch-1 (12 um channel, full via arrays)
     - 707
     - -75.9 ps
   * - top-fp-40 (40 um gap)
     - 699
     - -234.2 ps
   * - top-pdn-1 (12 um channel, two-row stacks)
     - 55
     - -162.3 ps

These runs were made from the current partition views by hand, in ``build/lead``, with the flow's own stage scripts.

Register file read
------------------

The worst core path of top-pdn-1 on global routes is the register file read, ``u_regfile.address[3]`` to ``access_read_data[11]``, at -162.3 ps.
Its first 450 ps are the address decode and the rest is three long-wire hops between register groups that lie far apart.
``rtl/ltm_regfile.sv`` now decodes the address into one-hot selects in a cycle of their own, after the take and before the access, and reads by an AND-OR of those selects.
An access now takes one more core cycle, which the AHB handshake absorbs.
The bench passed all 12 runs with the change, and `signoff run signoff/ltm_top.toml --only lock,design,bench,coverage,mutants` passed bench, coverage and mutants (one new survivor, listed in runs/mutants.rst).
The top was not placed again with it.

Not done
--------

The remaining 55 spine overflow, the stitch's effect on the new placement, and the pixel pin slews of DR9 were not looked at again.
No clock tree, routing or sign-off of the top has been run.
