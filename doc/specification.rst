Gasherbrum-LTM specification
============================

Gasherbrum-LTM is the local tone-map temporal stabilizer of an automotive camera ISP.
It maps 20-bit linear RGB from four camera pipes to 12-bit RGB with a per-pixel gain taken from a bilateral grid.
Each pipe has its own grid, which the statistics block refreshes once per frame.
The new grid is blended with the previous one so that the gain changes smoothly over time.

The design has two levels.
The partition ``ltm_pipe`` holds one pipe's two grid banks and the pixel path, and is placed four times (``u_pipe0`` to ``u_pipe3``).
The top ``ltm_top`` holds the grid stream receiver, the staging buffer, the shared blend engine, the register file, the AHB-Lite slave and the crossing bus of another block.
Ports and registers are given in the interface document (doc/interface.rst).

Normal operation
----------------

Software writes the curves and each pipe's geometry, sets the apply bits and enables the pipes.
For every frame of pipe *p*, the statistics block sends a grid on the grid stream.
The top stores it in the staging buffer.
The blend engine reads the new grid from staging and the previous grid from the live bank of partition *p*, blends them, and writes the result into the idle bank of partition *p*.
After its last write, the engine sends a commit.
The partition makes the idle bank live during the next vertical blanking, once the window holds line 0 of that bank, and the next frame uses the new grid.

Pixels are accepted at one per cycle per pipe with a fixed latency of 19 cycles and no back-pressure.

Grid
----

The grid has 16 columns by 12 rows of cells, each with 16 log-luminance bins.
One grid holds 3,072 entries of 32 bits.

.. list-table:: Grid entry
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 31:20
     - log2 gain
     - signed, 8 fraction bits
   * - 19:8
     - mean log2 luminance
     - unsigned, 7 fraction bits
   * - 7:0
     - confidence
     - unsigned, 8 fraction bits

A 128-bit word holds bins 4q to 4q+3 of one cell, bin 4q+j in bits 32j+31 to 32j.
Cell row *r*, column *c*, bin quad *q* is stored in memory *r* mod 3 of a bank at word (*r* div 3) x 64 + *c* x 4 + *q*.
Vertically adjacent rows are always in different memories.
A grid port address is {memory[1:0], word[7:0]}.

On the grid stream, data beat *k* (1 to 768) carries cell *n* = (*k* - 1) div 4 in raster order (row *n* div 16, column *n* mod 16) and bin quad *q* = (*k* - 1) mod 4.

Pixel path
----------

Every definition below is exact.
Divisions by powers of two are arithmetic shifts to the right (floor), and all intermediate values are wide enough not to overflow.
The reference model (model/ltm_model.py) implements these definitions.

Pixel format
~~~~~~~~~~~~

An input pixel is ``rgb[59:40]`` red, ``rgb[39:20]`` green and ``rgb[19:0]`` blue, each 20-bit unsigned.
An output pixel is ``rgb[35:24]`` red, ``rgb[23:12]`` green and ``rgb[11:0]`` blue, each 12-bit unsigned.

Grid position
~~~~~~~~~~~~~

The partition tracks the grid position of each pixel by digital differential analysis.
``gx`` and ``gy`` are 20-bit unsigned with 16 fraction bits, saturating at 2^20 - 1.

* A pixel with ``sof`` set has ``gx`` = 0 and ``gy`` = 0.
* The pixel after a pixel with ``eol`` has ``gx`` = 0 and ``gy`` = previous ``gy`` + ``step_y``.
* Every other pixel has ``gx`` = previous ``gx`` + ``step_x`` and the previous ``gy``.

Column and row follow from the position:

* if ``gx`` >= 15 x 2^16, then column *c* = 14 and ``fx`` = 255, else *c* = ``gx`` >> 16 and ``fx`` = (``gx`` >> 8) mod 256;
* if ``gy`` >= 11 x 2^16, then row *r* = 10 and ``fy`` = 255, else *r* = ``gy`` >> 16 and ``fy`` = (``gy`` >> 8) mod 256.

For an image of *W* x *H* pixels, software sets ``step_x`` = round(15 x 2^16 / (*W* - 1)) and ``step_y`` = round(11 x 2^16 / (*H* - 1)).
A grid column must span at least 16 pixels (``step_x`` <= 4096), so that the window can refill ahead of the pixels.

Log-luminance
~~~~~~~~~~~~~

Y = (R + 2G + B) >> 2, 20-bit unsigned.

For Y = 0, L = 0.
Otherwise, with *e* the position of the leading one of Y (0 to 19):

* ``fr`` = (Y << (19 - *e*)) mod 2^19,
* *s* = ``fr`` >> 14 (0 to 31) and *t* = (``fr`` >> 6) mod 256,
* *m* = LOG[*s*] + (((LOG[*s*+1] - LOG[*s*]) x *t*) >> 8),
* L = *e* x 128 + ((*m* + 16) >> 5), 12-bit unsigned with 7 fraction bits.

LOG[*i*] = round(log2(1 + *i*/32) x 4096) for *i* = 0 to 32, with rounding half up, so LOG[0] = 0 and LOG[32] = 4096.

Bin
~~~

u = ((L - ``lum_offset``) x ``lum_scale``) >> 3, clamped to 0 to 3839.
The bin is *i* = u >> 8 (0 to 14) and ``fb`` = u mod 256.
``lum_offset`` has the format of L, and ``lum_scale`` is 8-bit unsigned with 4 fraction bits.

Interpolation
~~~~~~~~~~~~~

The eight corners are the log2 gains g(*dr*, *dc*, *db*) of row *r* + *dr*, column *c* + *dc* and bin *i* + *db* of the live bank.
With lerp(a, b, f) = a + (((b - a) x f + 128) >> 8):

* a(*dr*, *dc*) = lerp(g(*dr*, *dc*, 0), g(*dr*, *dc*, 1), ``fb``), four lerps,
* b(*dc*) = lerp(a(0, *dc*), a(1, *dc*), ``fy``), two lerps,
* G = lerp(b(0), b(1), ``fx``), 12-bit signed with 8 fraction bits.

While the pixel's frame has no valid grid (see Bank swap), G = 0.

Exponent and color
~~~~~~~~~~~~~~~~~~

*k* = G >> 8 (-8 to 7), *f* = G mod 256, *s* = *f* >> 4, *t* = *f* mod 16.
M = EXP[*s*] + (((EXP[*s*+1] - EXP[*s*]) x *t*) >> 4), with EXP[*i*] = round(2^(*i*/16) x 32768) for *i* = 0 to 16, rounding half up, so EXP[16] = 65536.
M lies in 32,768 to 65,535.

For each channel *x* of the input pixel, with *h* = 23 - *k*:
out = min((*x* x M + 2^(*h*-1)) >> *h*, 4095).
A gain of 0 therefore maps the 20-bit input to its top 12 bits, rounded.

Latency
~~~~~~~

An input pixel in cycle *n* appears at the output in cycle *n* + 19, with its ``sof``, ``eol`` and ``eof`` flags.
In cycles without an output pixel, ``pix_out_valid`` and the flags are 0 and ``pix_out_rgb`` is 0.

Stage split, 19 cycles: input register 1, luminance 1, log2 3, bin 2, corner select 1, interpolation 6, exponent 2, multiply 2, round and output register 1.

Bank swap and grid validity
---------------------------

Each partition has two banks of three memories.
``grid_live_bank`` names the bank that the window reads, and the other bank is idle.
Grid port writes always go to the idle bank and grid port reads to the live bank.

Frame state
~~~~~~~~~~~

A partition is in a frame from the cycle after it registers a pixel with ``sof`` until it registers a pixel with ``eof``, and in vertical blanking otherwise.
After reset it is in vertical blanking.
Pixel input is at most one pixel per cycle, with at least 16 cycles without pixels after each ``eol`` and at least 32 after each ``eof``.

Swap
~~~~

The partition holds one pending commit.
A commit that arrives during a frame, or in the same cycle as a pixel with ``eof`` or ``sof``, waits for the next end of frame.
At end of frame, or when a commit arrives in vertical blanking, the partition preloads line 0 of the committed bank (columns 0 and 1, rows 0 and 1) into the spare window slots.
The preload takes at most 16 cycles after the window's own line reload (at most 24 cycles after end of frame).
When it completes in vertical blanking, the swap happens: ``grid_live_bank`` toggles, ``grid_valid`` is set, and the pending commit is cleared.
If a pixel with ``sof`` arrives before the preload completes, the preload is abandoned, the frame uses the old bank, and the preload starts again at that frame's end.

A commit that arrives at least 24 cycles before the start of a frame is therefore in use for that frame.

Grid validity and enable
~~~~~~~~~~~~~~~~~~~~~~~~

``grid_valid`` is cleared by core reset and, at once, by ``cfg_enable`` low, which also drops a pending commit and abandons a preload.
The first swap after that sets it.
The pixel path samples ``grid_valid`` with the other configuration at each start of frame: a frame that starts with ``grid_valid`` clear uses G = 0 for all its pixels, and reads no bank.
A frame that started with a valid grid goes on using the live bank to its end, even if the pipe is disabled during the frame, because the live bank is never written.

Configuration
~~~~~~~~~~~~~

``cfg_step_x``, ``cfg_step_y``, ``cfg_lum_offset`` and ``cfg_lum_scale`` are sampled in the cycle that registers a pixel with ``sof`` and hold for the frame.
``cfg_enable`` acts at once, as above.

Window and grid reads
~~~~~~~~~~~~~~~~~~~~~

The window holds the log2 gains of 2 rows x 4 columns x 16 bins.
Two columns are in use, one is fetched ahead of the pixels, and two serve the line-0 preload of a committed bank.
A column fetch reads 8 words, two per cycle from two memories, since rows *r* and *r* + 1 are in different memories.
After every ``eol`` and ``eof``, the window reloads columns 0 and 1 of the next line's rows.

Grid reads from the top have no ready signal.
The partition accepts every read into a queue of 8 entries, and window fetches take priority over it.
Each read returns exactly one ``grid_rd_data_valid`` pulse with its data, in order.
The engine keeps at most 8 reads outstanding, counting returned ``data_valid`` pulses.
The delay of a read is free, and the testbench must not depend on it.

Blend engine
------------

The engine handles one grid at a time and ``BLEND_LANES`` entries per cycle (package ``ltm_pkg``, 1 as built, 1 to 4 accepted).
A grid takes 768 x 4 / ``BLEND_LANES`` cycles of blending plus a pipeline fill of at most 64 cycles while its pipe is in vertical blanking; window fetches during a frame can lengthen it.
The blending alone takes 3,072 cycles at one lane and 1,536 at two.
The commit reaches the partition at most 16 cycles after ``gs_ready`` returns.

Weight
~~~~~~

Each curve has 17 knots K[0] to K[16], 9-bit unsigned, in which 256 is a weight of 1.0.
For a 12-bit input *x*: *s* = *x* >> 8, *t* = *x* mod 256, curve(*x*) = K[*s*] + (((K[*s*+1] - K[*s*]) x *t*) >> 8).

* The motion input is min(\|mx\| + \|my\|, 4095), with mx and my from the grid's header (signed, 4 fraction bits).
* The luminance input of an entry is \|new mean - previous mean\|, the mean log2 luminance fields.
* The weight is w = min((motion curve x luminance curve + 128) >> 8, 256).

Blend
~~~~~

Each of the three fields of an entry, with *d* = new - previous:

* if w = 0 or *d* = 0, the result is the previous value;
* otherwise step = sign(*d*) x ((\|*d*\| x w + 128) >> 8), raised to sign(*d*) when it is 0, and the result is previous + step.

A non-zero weight therefore moves every field by at least one LSB towards the new value, and a weight of 256 gives the new value.
The result always lies between the previous and the new value.

The first grid of a pipe after core reset or after the pipe is enabled is written as received, without reading the previous grid.
The engine takes a grid as first when ``grid_valid`` of its pipe, as seen through the port register, is clear at blend start.

Curves
~~~~~~

The engine works from its own copy of the curves.
At the start of each blend it copies both curves from the register file if the curve apply bit is set, and then clears the bit.
A blend therefore never sees a mix of old and new knots.
Software must not write knots while the curve apply bit is set.
The knots and the engine's copy reset to 256.

Order of grids
~~~~~~~~~~~~~~

The engine keeps a committed flag per pipe.
It is set by the commit and cleared when that pipe's ``grid_live_bank`` changes, or when the pipe is disabled.
A grid whose pipe has its committed flag set waits in staging, so a blend never overwrites a committed grid.
A blend starts when a complete grid is in staging and its pipe is enabled with its committed flag clear.
A grid for a disabled pipe is discarded when it completes, and the blend of a pipe that is disabled is abandoned without a commit.
A grid waiting in staging when its pipe is disabled is discarded at once and sets the grid-dropped interrupt.
Staging is freed when a blend ends or a grid is discarded.
An abandoned blend does not set the grid-dropped interrupt, which only a complete grid discarded for a disabled pipe sets.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty setup / hold
     - Logic
   * - ``core_clk``
     - 0.943 ns
     - 28 / 8 ps
     - pixels, grid stream, blend engine, register file, partitions
   * - ``fabric_clk``
     - 2.0 ns
     - 60 / 8 ps
     - AHB-Lite slave, crossing bus, interrupt output
   * - shift
     - 10 ns on both clock ports
     - 60 / 8 ps
     - scan shift

The two functional clocks are asynchronous.
The handshakes between the two clocks hold for a ``fabric_clk`` period of 1.5 to 4 ``core_clk`` periods.
Crossings use two-flop synchronizers and qualified bundles.
``core_rst_n`` and ``fabric_rst_n`` are active low, asserted asynchronously and released through a reset synchronizer at each level.
All other registers use a synchronous reset or none, because the kit's scan flops have no asynchronous reset.

The AHB request bundle (address, write data and direction) has no reset, so a fabric reset cannot change it while the core domain samples it.
During a fabric reset and after it, ``ahb_hreadyout`` is high whenever no data phase of the slave waits (AMBA 3 AHB-Lite Protocol Specification, Reset and Transfer types).
A transfer taken before the request and acknowledge of an earlier transfer have cleared through both synchronizers waits in its own data phase until they have, the master's first transfer out of reset included.
The core side takes a request only on its rising edge after the core domain has seen it low, so a request left high across a core reset is never performed.

Modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (``scan_en`` = 1, ``test_mode`` = 1).
