Clock tree
==========

``make ltm_pipe-cts``: ``flow/ltm_pipe/cts.tcl`` builds the tree into ``4_1_cts.odb``, ``flow/ltm_pipe/cts_repair.tcl`` re-reads the SDC with the tree built and repairs into ``4_cts.odb``.
The tree is judged at global routing, since the placement estimate of the clock nets proved optimistic.

Tool faults met
---------------

With slow and fast Liberty loaded together, the tree builder stops::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx5p33_ASAP7_75t_L.

The tree is therefore built in a session with the slow corner alone, and repaired in a second session with both.

The tree builder characterizes its buffers up to Liberty's slew limit, and it estimates clock wires on M5 while leaf nets route on the signal layers.
``configure_cts_characterization -max_slew 40`` brings its target under the clock's 60 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - Tree
     - Seen
     - Cause
     - Change
   * - v1, stock clustering
     - 73 ps clock transition at SS on window registers; port registers up to 30.6 ps from the mean
     - leaf buffers of the gated trees left 30 um from their registers
     - sink clusters of 12 and 25 um; a BUFx24 beside the clock pin, whose 75 um wire to the root took the port's driver to 78 ps
   * - v2
     - at global routing, 142 to 294 ps at window registers
     - each window gate's 96 registers lie in the gaps and channels between the memories, 90 um across; a leaf joining two sides of a memory was routed 207 um around it, and one BUFx24 drove a 255 um trunk
     - clock gates cloned, one clone per group of registers within one gap and 30 um (18 gates, 75 clones); leaves split by gap
   * - v3
     - at global routing, 155 ps into leaf buffers of the gates' tree: its trunk routed 223 um on one buffer
     - the builder gives the gates a tree of their own with one level
     - ``repair_clock_nets -max_wire_length 60``: slew met, but the spread grew from 44 to 56 ps and setup at global routing fell to -35.5 ps; dropped
   * - v4
     - 35 ps at clock pins and 62 ps at clock buffer inputs at global routing, before repair; arrivals 248 to 299 ps at SS
     - 
     - gates' tree clustered by 8 and 25 um; one pass splitting trunk nets over 60 um and leaves over 40 um or across a gap, onto twins of their buffers fed from the same net; the buffers feeding twins sized up to BUFx24
