Mutants
=======

``signoff run --only mutants`` at both levels, in ``make ci``, with the twelve runs of ``ltm_top_tb`` and BLEND_LANES = 1.
Both levels pass the bars (26 of 30 over all modules, 14 of 20 in control logic).
The partition is tested where it stands, as the four instances under the top.

The first top run did not start: with no mutant on, the workload run failed on the RTL as Yosys reads it::

    CHECK FAILED (core cycle 12803): AHB read 0x018: expected 03020110 (mask 0000ff00), seen 00000010

The register file wrote the FRAME register through a variable part-select, ``frame[8*commit_pipe +: 8]``, and the netlist lost pipe 1's update while Verilator's reading kept it.
The write is now a loop over constant indices (commit 16e6371), and gate-level behaviour no longer depends on that construct.

Survivors
---------

Each survivor below was given a better test where the interface lets one see it.
The drain of reads after an abandoned blend (``rtl/ltm_blend.sv``, ``read_outstanding == '0``) survived once and is now caught by the ``enable`` run, which disables a pipe during its blend while window fetches hold back the reads.
A forced bit in a lane's mean step is now caught by ``blend_step``, whose luminance knots make every step one LSB.
These remain:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no run of the bench sees it
   * - ltm_top
     - ``rtl/ltm_blend_lane.sv``: bit 6 of the confidence step stuck at 1
     - The confidence field feeds only its own next blend and reaches no port or register, so no bench can see it.
   * - ltm_top
     - ``rtl/ltm_blend_lane.sv:196``: bit 1 of the constant address inverted in ``negative_g[f]``, in lane 0 (survivor 11 of the whole run in run clean-2, signoff 1.6d)
     - The mutated read is the confidence field's (address 2, read as 0 when the mutant is on, in the mutated netlist of that run): the confidence then moves in the gain's direction. Like the confidence step above, it changes only the confidence field, which reaches no port or register.
   * - ltm_pipe
     - ``rtl/ltm_pix_in.sv:166``: ``eof`` inverted in ``eol || eof`` for the next row
     - ``next_row`` is sampled only at a line end, and the interface sends ``eof`` only with ``eol``. A scratch run with ``eof`` alone, outside the interface, catches it.
   * - ltm_pipe
     - ``rtl/ltm_bank_ctrl.sv:212``: bit 1 of the fetch quad counter inverted
     - All four quads are still fetched, with their own tags, in the order 2, 1, 0, 3, and no pixel reads a slot while it is fetched.
   * - ltm_pipe
     - ``rtl/ltm_pipe.sv:174``: the column-valid term stuck at 1
     - Fetches in a frame without a grid only rewrite slots of the live bank, which a swap reloads before a frame with a grid uses them.
   * - ltm_top
     - ``rtl/ltm_regfile.sv:99``: ``access_take`` stuck at 1 as the load condition of ``address``, ``write_data`` and ``write``
     - The AHB slave holds the bundle stable from the request until the acknowledge, so loading it every cycle captures the same values. Only a fabric side that changes the bundle under a request would show it, and the RTL has none. Seen after the register file's decode cycle was added (run top-pdn-1), with ``signoff run signoff/ltm_top.toml --only lock,design,bench,coverage,mutants``.

The confidence survivor shows that the confidence field is not observable at the top's ports: a fault in its blend would go unseen by any bench of this interface.
