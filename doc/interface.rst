Gasherbrum-LTM interface
========================

This document gives what is seen at the ports and registers of ``ltm_top`` and ``ltm_pipe``.
The function behind them is in the specification (doc/specification.rst).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 0.943 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 2.0 ns
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``pix_in_valid``, ``pix_in_sof``, ``pix_in_eol``, ``pix_in_eof``
     - in
     - 4 each
     - core
     - bit *p* for pipe *p*
   * - ``pix_in_rgb``
     - in
     - 240
     - core
     - pipe *p* in bits 60p+59 to 60p
   * - ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``, ``pix_out_eof``
     - out
     - 4 each
     - core
     - bit *p* for pipe *p*
   * - ``pix_out_rgb``
     - out
     - 144
     - core
     - pipe *p* in bits 36p+35 to 36p
   * - ``gs_valid``, ``gs_first``, ``gs_last``
     - in
     - 1 each
     - core
     - grid stream
   * - ``gs_data``
     - in
     - 128
     - core
     - grid stream
   * - ``gs_ready``
     - out
     - 1
     - core
     - grid stream
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1 each
     - fabric
     - AHB-Lite
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - AHB-Lite, byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - AHB-Lite
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - AHB-Lite
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - AHB-Lite
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - fabric
     - AHB-Lite
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - AHB-Lite
   * - ``irq``
     - out
     - 1
     - fabric
     - interrupt, active high level
   * - ``xb_in_valid``
     - in
     - 1
     - fabric
     - crossing bus, west
   * - ``xb_in_data``, ``xb_in_side``
     - in
     - 512, 32
     - fabric
     - crossing bus, west
   * - ``xb_credit_out``
     - out
     - 1
     - fabric
     - crossing bus credit, west
   * - ``xb_out_valid``
     - out
     - 1
     - fabric
     - crossing bus, east
   * - ``xb_out_data``, ``xb_out_side``
     - out
     - 512, 32
     - fabric
     - crossing bus, east
   * - ``xb_credit_in``
     - in
     - 1
     - fabric
     - crossing bus credit, east
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - 0 in function, 1 in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22 each
     -
     - chains: 4p to 4p+3 of pipe *p*, 16 to 19 top core, 20 and 21 top fabric

Partition ports
---------------

All partition ports are on ``core_clk``, except the test ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - clock and raw reset, synchronized inside
   * - ``pix_in_valid``, ``pix_in_sof``, ``pix_in_eol``, ``pix_in_eof``
     - in
     - 1 each
     - pixel input
   * - ``pix_in_rgb``
     - in
     - 60
     - pixel input
   * - ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``, ``pix_out_eof``
     - out
     - 1 each
     - pixel output
   * - ``pix_out_rgb``
     - out
     - 36
     - pixel output
   * - ``grid_wr_valid``
     - in
     - 1
     - write into the idle bank
   * - ``grid_wr_addr``
     - in
     - 10
     - {memory, word}
   * - ``grid_wr_data``
     - in
     - 128
     - write data
   * - ``grid_rd_valid``
     - in
     - 1
     - read from the live bank
   * - ``grid_rd_addr``
     - in
     - 10
     - {memory, word}
   * - ``grid_rd_data``
     - out
     - 128
     - read data, 0 while ``grid_rd_data_valid`` is 0
   * - ``grid_rd_data_valid``
     - out
     - 1
     - one pulse per read, in order
   * - ``grid_commit``
     - in
     - 1
     - pulse after the last write of a grid
   * - ``grid_live_bank``, ``grid_valid``
     - out
     - 1 each
     - status, registered
   * - ``cfg_enable``
     - in
     - 1
     - acts at once
   * - ``cfg_step_x``, ``cfg_step_y``
     - in
     - 16 each
     - sampled at start of frame
   * - ``cfg_lum_offset``
     - in
     - 12
     - sampled at start of frame
   * - ``cfg_lum_scale``
     - in
     - 8
     - sampled at start of frame
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - test

The top connects ``grid_``, ``cfg_`` and status through one register stage in each direction.
``cfg_enable`` passes through the same stage as ``grid_wr_`` and ``grid_commit``, so the partition sees enable changes in order with the writes.

Pixel ports
-----------

A pixel is transferred in a cycle with ``valid`` high.
``sof`` marks the first pixel of a frame, ``eol`` the last of each line, and ``eof`` the last of the frame (with ``eol``).
Flags are read only with ``valid``.
There is no back-pressure.
Each output pixel appears exactly 19 core cycles after its input pixel, with the same flags.
In every other cycle all pixel outputs of that pipe are 0.

Grid stream
-----------

A beat is transferred in a cycle with ``gs_valid`` and ``gs_ready`` high.
A grid is one header beat with ``gs_first`` set and 768 data beats, the last with ``gs_last`` set.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - pipe
   * - 15:8
     - frame number
   * - 47:32
     - motion x, signed, 4 fraction bits
   * - 63:48
     - motion y, signed, 4 fraction bits
   * - others
     - reserved, ignored

.. list-table:: Framing errors
   :header-rows: 1

   * - Case
     - Outcome
   * - data beat while no grid is open
     - beat dropped, stream error
   * - ``gs_first`` while a grid is open
     - open grid discarded, stream error, the beat starts a new grid
   * - ``gs_last`` before the 768th data beat, or on the header
     - grid discarded, stream error
   * - 768th data beat without ``gs_last``
     - grid discarded, stream error, beats dropped without a further stream error until the next ``gs_first``

``gs_ready`` is registered and changes only at ``core_clk`` edges.
It is low from the first edge of a core reset to the end of the first cycle after the reset synchronizer releases, in the cycle after every accepted beat with ``gs_last``, and from the accepted last beat of a complete grid until staging is freed.
A beat taken at the edge that first samples a core reset is dropped with the open grid.
A complete grid for a disabled pipe is discarded, frees staging within 6 cycles of its last beat, and sets the grid-dropped interrupt. An abandoned blend sets no interrupt.

AHB-Lite slave
--------------

The slave is on ``fabric_clk``, takes one transfer at a time, and completes each through a four-phase request and acknowledge with the core domain.
Only 32-bit transfers to word-aligned addresses are taken.
Any other size or alignment gets an ERROR response.
An address outside the register map reads 0 and ignores writes, with an OKAY response.
IDLE and BUSY transfers get a zero-wait OKAY response.

Registers
---------

The register file is in the core domain.
Byte addresses:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 31:0 0x4C544D31
     - 0x4C544D31
   * - 0x004
     - ``CTRL``
     - RW
     - 3:0 pipe enable
     - 0
   * - 0x008
     - ``APPLY``
     - RW1S
     - 3:0 pipe configuration apply, 4 curve apply
     - 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 3:0 grid valid, 7:4 live bank, 11:8 committed, 12 staging full (a complete grid is in staging), 13 blend busy (from a blend's start, or a discard, until staging is freed; 0 while a grid waits)
     - 0
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 3:0 swap of pipe *p*, 4 stream error, 5 grid dropped; an event in the cycle of a write-one-to-clear leaves its bit set
     - 0
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 5:0
     - 0
   * - 0x018
     - ``FRAME``
     - RO
     - 8p+7:8p frame number of pipe *p*'s last committed grid
     - 0
   * - 0x040 + 16p
     - ``STEP_X``
     - RW
     - 15:0 staging set of pipe *p*
     - 0
   * - 0x044 + 16p
     - ``STEP_Y``
     - RW
     - 15:0
     - 0
   * - 0x048 + 16p
     - ``LUM_OFFSET``
     - RW
     - 11:0
     - 0
   * - 0x04C + 16p
     - ``LUM_SCALE``
     - RW
     - 7:0
     - 0
   * - 0x100 + 4k
     - ``MOTION_KNOT``
     - RW
     - 8:0 knot *k*, *k* = 0 to 16
     - 256
   * - 0x180 + 4k
     - ``LUMA_KNOT``
     - RW
     - 8:0 knot *k*, *k* = 0 to 16
     - 256

Unused bits read 0.
Writing 1 to a pipe apply bit copies that pipe's staging set to its ``cfg_`` outputs before the write's AHB transfer completes, so a frame whose ``sof`` comes after it uses the new set, and the bit then reads 0.
Writing 1 to the curve apply bit keeps it set until the next blend start copies the curves.
The status bits are as the register file sees them through the port registers.
``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``, and follows it through a synchronizer into the fabric domain.

Crossing bus
------------

The crossing bus belongs to another block.
``xb_out_valid``, ``xb_out_data`` and ``xb_out_side`` equal ``xb_in_valid``, ``xb_in_data`` and ``xb_in_side`` delayed by exactly two ``fabric_clk`` cycles, and ``xb_credit_out`` equals ``xb_credit_in`` delayed by exactly two cycles.
No stage is reset, so a reset of this block neither drops nor creates a flit or a credit.
After power-up, the bus owner holds ``xb_in_valid`` and ``xb_credit_in`` low for two fabric cycles, which clears the stages.
In shift mode the stages are part of the fabric scan chains.

Interrupt
---------

``irq`` is registered in the fabric domain.
It is low during fabric reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Core registers reset: pixel outputs 0, grid valid clear in every partition, staging empty, committed flags clear, registers to their reset values, the pipes' configuration (``cfg_``) to 0. ``gs_ready`` is low. A pixel or beat presented during reset is ignored, and pixels presented before the next ``sof`` use G = 0. An AHB transfer gets an ERROR response and is not performed, then or after the reset. The crossing bus is not affected.
   * - ``fabric_rst_n`` alone
     - AHB slave and ``irq`` reset. ``fabric_rst_n`` is the HRESETn of the AHB-Lite bus: the master and interconnect are reset with the slave and abandon a transfer in flight. ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the first ``fabric_clk`` edge of the reset, and stay so while no data phase waits. A transfer taken before the request and acknowledge of an earlier transfer have cleared through both synchronizers waits in its data phase until they have. A write in flight either completes intact or is not performed. The core domain, its registers and the pixel and grid traffic are not affected. The crossing bus is not affected.
   * - both
     - both of the above

A reset is asserted asynchronously and released synchronously, through a two-stage reset synchronizer in each clock domain of each level.
The first cycle after the synchronizer releases is an ordinary cycle for pixels: a pixel presented in it is taken.
``gs_ready``, a register, rises at the end of that cycle, so a beat presented in it is taken in the next.
The AHB-Lite master's first address phase after ``fabric_rst_n`` rises comes at the edge that releases the slave's synchronizer, and is taken.
An AHB transfer is held in wait states after a fabric reset until the earlier handshake has cleared, and gets ERROR after a core reset until the core domain's alive flag has crossed into the fabric domain (16 core cycles and two fabric cycles).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - commit in the same cycle as a pixel with ``eof``
     - taken as during the frame, the preload starts at that end of frame, and the next frame uses the new grid
   * - commit in the same cycle as a pixel with ``sof``
     - taken as during the frame, the grid is used from the frame after
   * - commit in vertical blanking at least 24 cycles before ``sof``
     - used in that frame
   * - commit less than 24 cycles before ``sof``
     - order free: used in that frame or the next, never half
   * - grid reads against window fetches
     - fetches first, reads wait in the queue, order of reads kept
   * - AHB access while the core domain is in reset
     - ERROR, not performed
   * - pipe apply bit against ``sof``
     - order free: the frame uses the old or the new set, never a mix
   * - curve apply bit against a blend start
     - order free: that blend uses the old or the new curves, never a mix; a blend in progress keeps its copy
   * - two grids for one pipe
     - the second waits in staging until the first has been swapped in
   * - disable during a pipe's blend
     - blend abandoned, no commit, staging freed
   * - disable with a commit pending
     - commit dropped, ``grid_valid`` clear at once, the pixels of the current frame keep their gain
