Pisolite-NPU specification
==========================

Pisolite-NPU runs one inverted-residual layer of a convolutional network: a
1x1 expansion, a 3x3 depthwise convolution and a 1x1 projection, on INT8 data
with 32-bit accumulation. It works depth-first over tiles of 8 x 8 output
pixels. The expanded tensor is made a slice of ``SLICE_WIDTH`` channels at a
time and is consumed inside the block, so it never leaves it. The block is
implemented flat in ASAP7 at 943 ps (SS, 0.63 V, 100 C) with 16 SRAM macros.

The ports, packet formats, table layouts, arithmetic and register map are in
:doc:`interface`. This document describes how the block does it: units,
schedule, memories, clocks and resets, scan, floorplan and timing budget.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Instance
     - Function
   * - ``u_stream_in``
     - Decodes packet headers on ``s_axis``, writes input tiles and the
       next-layer tables, keeps the loaded flags and the error state
   * - ``u_ibuf``
     - Two ping-pong input buffers of two banks, and the reads of the
       expansion array and of the residual
   * - ``u_exp_tables``, ``u_dw_tables``, ``u_proj_tables``
     - Current and next copy of each weight table
   * - ``u_expand``
     - ``S`` rows of 8 multipliers, bias, scale, ReLU6, zero outside the image
   * - ``u_depthwise``
     - Two-row line buffer, 3x3 window over ``S`` channels, ``S x 5``
       multipliers over two cycles, bias, scale, ReLU6
   * - ``u_project``
     - 8 output lanes of ``S`` products, two cycles per pixel
   * - ``u_psum``
     - Read, register, add and write of 8 sums per cycle in four two-port
       macros
   * - ``u_output``
     - Last slice only: bias, scale, residual, INT8 clamp, writes the output
       buffer
   * - ``u_obuf``, ``u_stream_out``
     - Ping-pong output tiles and the ``m_axis`` beats
   * - ``u_sequencer``
     - Walks layers, tiles and slices, and decides the layer switch
   * - ``u_ring``
     - Ring node on ``ring_clk``, the configuration and status registers, and
       both crossings to ``clk``
   * - ``u_cam_pipe``
     - Two register stages of the 176-bit camera path

Schedule
--------

A layer starts at the layer switch (:doc:`interface`, Layers). The sequencer
then walks its tiles in raster order. For each tile it runs
``ceil(Cexp / S)`` slices, where slice ``k`` holds the expanded channels
``k S`` to ``k S + S - 1``. Rows at or above ``Cexp`` in a partial last
slice read no table word and give zero to the projection, because the
depthwise bias would otherwise make them nonzero.

Each slice begins with a short load phase, in which the arrays read the
slice's words of the three current tables into registers. The three arrays
then run as one pipeline over the ``(w + 2) x (h + 2)`` window, one window
pixel every ``I = max(2, Cin / 8)`` cycles:

- The expansion array reads one 64-bit word (8 input channels) of the pixel
  each cycle, ``Cin / 8`` words in all, and multiplies it by ``S`` rows of
  8 weights. Window positions outside the image give zero after the ReLU6.
- The depthwise unit keeps two rows of the window in flip-flops and forms
  the 3x3 window of each output pixel once the window pixel below and to
  the right of it has arrived.
- The projection array multiplies the ``S`` depthwise results of a pixel by
  the slice's projection weights, channels 0 to 7 in one cycle and 8 to 15
  in the next.
- The partial-sum store adds the products to the tile's partial sums.

In the last slice of a tile the sums go on to the output stage, which
writes the output buffer. The stream output sends a full output tile while
the engine computes the next one, and the stream input loads the next input
tile at the same time.

Cycle budget
~~~~~~~~~~~~

The block is built with ``SLICE_WIDTH = 2``, the value whose first synthesis
came nearest the planned 50,000 cells (46,073 cells, against 56,337 at 3
and 66,217 at 4, with buffers and ties aside).

For a 16-96-16 layer a full slice takes 100 window pixels at 2 cycles each
plus the load phase and the pipeline turn-around, about 216 cycles. At
``S = 2`` the 48 slices of a tile take about 10,400 cycles. The requirement
is 10,500 cycles at ``S = 4`` and scales as ``4 / S``, so the limit at
``S = 2`` is 21,000 cycles. Tile input (100 beats) and output (128 beats)
overlap the computation. The testbench measures ``tile_cycles`` as the
longest interval between the last output beats of two consecutive full tiles
in its sustained run, and the limit is checked as
``tile_cycles x S / 4 <= 10,500``.

Partial sums
~~~~~~~~~~~~

Row ``2 p + half`` of the store holds the 8 sums of pixel ``p = 8 r + c`` of
the tile for channels ``8 half`` to ``8 half + 7``, each sum 32 bits wide,
two sums in each of the four 64-bit macros. The read data is registered,
and the accumulate adds the product sum to that register in the next cycle
and drives the write port, so a word is written two cycles after its read.
The requirement allows four. In the first slice of a tile the register is
cleared in place of the read. In the last slice the sum goes to the output
stage and is not written back, so the store holds one tile, and the next
tile's first slice can overwrite a word once the output stage has taken
it. A one-pixel tile revisits a word no sooner than 18 cycles later, so a
read and a write of one word never fall in the same cycle. Assertions in
the store check both rules in every simulation.

Output stage
~~~~~~~~~~~~

In the last slice of a tile the partial-sum store hands each finished word
to the output stage (``u_output``). A word holds the 8 sums of pixel
``p = 8 r + c`` and half ``h``, that is channels ``8 h`` to ``8 h + 7``. Lane
``k`` of the stage requantizes its sum with the record of channel
``8 h + k``, adds the residual and clamps the result to INT8
(:doc:`interface`, Projection and output stage). The sequencer starts a
tile's last slice only when an output buffer is free, so the stage never
stalls and writes every word that it takes. It meets the two buffers at
these signals:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Signal
     - Function
   * - ``res_rd_en``
     - Residual request, one for each word taken while the residual is on
   * - ``res_rd_half``, ``res_rd_addr``
     - Half and input buffer word of the request
   * - ``res_rd_last``
     - 1 on the request of the tile's last word
   * - ``res_data0``, ``res_data1``
     - Read data of banks 0 and 1 of the input buffer
   * - ``wr_en``
     - Write of one output buffer word
   * - ``wr_addr``, ``wr_data``
     - Word address, and the 8 results with channel ``8 h + k`` in bits
       ``[8 k + 7 : 8 k]``
   * - ``tile_end``
     - 1 with the write of the tile's last word, 0 in every other cycle

The half, address and last flag of a request count only while ``res_rd_en``
is 1, and the address and data of a write only while ``wr_en`` is 1. The
buffers ignore them in other cycles. The tile's last word is the pixel in
its last row and column, in half 1 when ``Cout`` is 16 and in half 0 when it
is 8.

The latency is six cycles for every word, so words are written in the order
in which they arrive. A word that the stage takes at rising edge ``n`` is on
the write port from edge ``n + 6``, and the output buffer takes it at edge
``n + 7``. The stage writes it at word ``2 p + h`` of the output buffer,
whatever the tile's size, as the partial-sum store holds it. The stream
output reads the same words.

With the residual on, the stage requests a word's residual ``I + 2`` cycles
before it adds it, where ``I = max(2, Cin / 8)`` is the pixel interval of
the schedule. Counted from the cycle before edge ``n`` as cycle 0, the
residual is added in cycle 6:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ``Cin``
     - ``I``
     - Request in cycle
   * - 8 or 16
     - 2
     - 2
   * - 24
     - 3
     - 1
   * - 32
     - 4
     - 0, in the same cycle as the word

The input buffer serves a request of half ``h`` in the first cycle, from the
request's own cycle on, in which the expansion array does not read bank
``h``. The expansion's reads leave such a cycle within ``I - 1`` cycles of
any request. The word is on ``res_data0`` (half 0) or ``res_data1`` (half 1)
from the third cycle after the one in which it was served, and holds until
the next read of that bank lands. A request served ``I - 1`` cycles late
therefore lands in cycle 6, just in time. The projection array hands over
each half at most once every ``I`` cycles, so the next read of a half
always lands after the word before it has been used.

Bank ``h`` of the input buffer holds bits ``[64 h + 63 : 64 h]`` of every
beat of a tile packet (:doc:`interface`, Input stream). Channel ``8 h + k``
of a window pixel is therefore byte ``k`` of bank ``h`` at the pixel's first
beat, and a request of half ``h`` reads bank ``h`` at word
``((r + 1)(w + 2) + c + 1) B``, with ``B = ceil(Cin / 16)`` as in
:doc:`interface`, Input tiles.

The stage requests the residual of every word, half 1 at ``Cin = 8``
included. At ``Cin = 8`` the data of a half-1 read are not used, because
channels 8 to 15 have no residual and the stage adds zero. The read is made
all the same, because the tile's last word is in half 1 when ``Cout`` is 16
and its request carries ``res_rd_last``, which lets the input buffer release
the tile.

The output records are registers without a reset. The stage loads record
``o`` when the sequencer reads projection table word ``128 + o`` at the
layer start, for every ``o`` below ``Cout``, and a core reset leaves the
records as they are, although it drops the tables. The next layer loads
its own records before its first tile, so nothing at the ports depends on
the old ones. The token pipeline and the write port are reset, so a word
that is inside the stage when the core reset asserts is never written.

The stage reads the tile size twice for each word, at the residual request
for the address and ``res_rd_last``, and at the write for ``tile_end``. The
sequencer sets the size when it starts a tile and holds it until it has
seen the tile's last write, and the size must not change earlier. The
layer's ``Cin``, ``Cout`` and residual bit hold for the whole layer.

Number ranges
~~~~~~~~~~~~~

The products are INT8 by INT8 (the depthwise and projection inputs are
between 0 and 127), so a product is at most 2^14 in magnitude. With at most
32 input channels the expansion sum is at most 2^19 (held in a 21-bit
accumulator), the depthwise sum of 9 products below 2^18, and with at most 128 expanded channels a partial sum
below 2^21. With a 24-bit bias every requantization input stays below 2^24
in magnitude, so a 25-bit by 16-bit product is exact. No input at the ports
can drive a partial sum near the 32-bit limit.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 52

   * - Group
     - Macro
     - Count
     - Organization
   * - Input tiles
     - ``fakeram_256x64``
     - 4
     - Two ping-pong buffers of two banks. A beat writes the same word of
       both banks
   * - Expansion weights
     - ``fakeram_256x128``
     - 2
     - Current and next layer, two words per expanded channel
   * - Depthwise taps and requantization
     - ``fakeram_256x128``
     - 2
     - Current and next layer, two words per expanded channel
   * - Projection weights
     - ``fakeram_256x128``
     - 2
     - Current and next layer, one word per expanded channel, and the
       output records at words 128 to 143
   * - Partial sums
     - ``fakeregfile_128x64``
     - 4
     - One tile, 128 rows of 8 sums across the four macros
   * - Output tiles
     - ``fakeram_256x64``
     - 2
     - Ping-pong, 128 words per tile

Every macro sits behind a wrapper (``npu_sram_sp_256x64``,
``npu_sram_sp_256x128``, ``npu_sram_2p_128x64``). The project has its own
simulation model of each macro in ``sim/``, because the platform's register
file model has other ports. Every SRAM input is driven from a register,
except the partial-sum write data, which comes from the accumulate in the
same cycle, and all read data is registered before use.

Each wrapper gates its macro's clock with a clock gate of its own
(``npu_clock_gate``), so that an idle macro draws no clock power. A
single-port macro's ``clk`` is enabled by its chip enable, and a two-port
macro's ``rclk`` and ``wclk`` by its read and write enables. A macro clock
pin therefore sees a rising edge in exactly the cycles in which its enable is
high at that edge, and the macro behaves cycle for cycle as with a free
clock: its read data holds in every cycle without a read. The scan enable
holds every gate open, and the enables are low in shift mode, so the macros
keep their contents while the chains shift.
All SRAM views are typical-only, so every timing and power figure that rests
on them is an estimate.

Clocks, resets and crossings
----------------------------

There are two clocks, ``clk`` (943 ps) and ``ring_clk`` (10 ns), asynchronous
to each other, and no generated clocks. The expansion, depthwise and
projection arrays and the output stage each have a clock gate
(``npu_clock_gate``, an integrated clock gate whose test enable is
``scan_en``). Each gate's enable is ORed with the core reset, because the
gated flip-flops take the reset synchronously and need clock edges to do so.
The SRAM clock gates hang on the register tree, not on a separate macro
tree. Each gate drives its pin through up to three delay cells and a driver
beside the pin, because a gate that drives a 25 fF SRAM pin itself gives a
clock slew near 200 ps and about 75 ps of delay spread between SS and FF. A
hang without delay cells whose lead the usual gates leave under the window
takes a strong gate (``ICGx4DC`` to ``ICGx6p67DC``), which drives the
hang's wire to its driver faster. The SRAM clock pins arrive 20 to 40 ps
ahead of the mean register arrival at SS and FF. That
gives hold margin at the SRAM inputs and costs setup time only on write and
address paths. The enables reach the gates about one hang earlier than
they reached the macros, and they close in the cycle without an exception.

Each reset pin goes to four reset synchronizers (``npu_reset_sync``), one for
each domain that must see it. A synchronizer clears two flip-flops
asynchronously, so it catches a pulse of any length, and then passes the
result through two more stages, so its output asserts and releases in step
with the clock. All other flip-flops take that output as a synchronous
reset, because ASAP7's scan flip-flops have no asynchronous reset. The
handshake outputs ``s_axis_tready``, ``m_axis_tvalid`` and ``ring_out_valid``
are ANDed after their register with the inverted domain reset, so they fall
in the cycle in which the reset asserts, and never at an arbitrary phase of
the clock.

Configuration crosses from ``ring_clk`` to ``clk`` as a held copy under a
four-phase request and acknowledge, each through a two-stage ``npu_sync``. The
ring holds the copy stable from request until acknowledge, and the core
captures it only at a layer switch. Status crosses the other way as a snapshot
under its own request and acknowledge, started by the core and repeated as
soon as the previous one completes. Each domain sees the other's reset, so a
reset of either domain cancels a transfer in flight on both sides. After a
reset of either domain the core takes no request until the ring's own copy of
that reset, seen through a two-stage ``npu_sync``, has asserted and ended, and
then until it has seen the request low. The ring holds the request low
throughout its copy, so a request raised for a commit that the reset cancelled
has left the synchronizer by then. Every crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of one core period, with
``set_false_path -hold``.

Scan
----

There are 16 scan chains of mux-D flip-flops. Chains 0 to 14 hold the ``clk``
domain and chain 15 the ``ring_clk`` domain, so no chain mixes clocks. The
reset synchronizers' flip-flops are not scanned. In the ``shift`` mode
``scan_en`` is 1 by case analysis, both clocks run at 10 ns and the clock
gates pass the clock. In the ``func`` mode ``scan_en`` is 0. The RTL has the
scan ports, with ``scan_out`` tied low, and the layout flow swaps the
flip-flops after the floorplan and stitches the chains in placement order
after the first global placement. The core flops are split west to east into
15 chains whose lengths differ by one flop at most, and no chain ends on the
first stage of a crossing.

Once the clock tree stands, each chain is ordered again, with the same flops,
by their clock arrivals and places. A shift hop misses hold when its capture
clock arrives later than its launch clock. No hop's capture clock may
therefore lag its launch clock by more than the launching flop's clock to
output, less the capturing flop's SI hold, the 8 ps hold uncertainty and the
hold repair's 10 ps margin. This is done before the timing and hold repairs,
so that no buffer is put on a hop that then goes away.

Floorplan
---------

The macros form one wall along the south edge of the die, flush with it,
in data-flow order from west to east: input buffer A (two stacked), input
buffer B (two stacked), the expansion pair, the depthwise pair, the
projection pair, the partial-sum stacks and the output buffer (two
stacked). Macros are placed as N or FN only, and the pins of each pair face
each other across one channel, so every channel serves two columns. The
partial-sum stacks stand face to face at the top of the wall, with the
accumulate in their channel.

North of the wall a band of logic runs west to east in the same order:
stream input and expansion array, depthwise unit, projection array, and the
output stage and stream output above the partial-sum and output columns.
The camera bus enters on the west edge and leaves on the east edge at the
height of the band. Its first stage is placed at the west end and its second
at the east end.

Sizing
~~~~~~

The core area is the macro area (13,760 um²) plus the standard-cell area
with scan flip-flops divided by 0.54, at an aspect of 1.6 with the long side
east-west. Utilization is standard-cell area over the core area outside the
macros. The channels in the macro wall hold the macro-side registers, the
hold buffers at the SRAM inputs and the accumulate, and start near 40%. The
band north of the wall then starts near 60%, and the floorplan check fails
above 62%.

With the first synthesis at ``S = 2`` the standard cells with scan
flip-flops take 7,395 um², so the die is 209.952 x 131.220 um (27,550 um²,
aspect 1.600). This outline has been held since RTL freeze. The macro wall
takes the south 84 um. Six pin channels of 7.1 um, and 8.5 um for the
partial-sum pair, leave the band about 47 um high.

The core is the die less one row (0.27 um) at the north and south edges.
The rails of a row on the die's edge, the wells and labels of its cells and
the vias onto those rails would otherwise reach up to 63 nm beyond the die,
and a hard block must hand the chip top nothing outside its boundary. The
macros still stand on the die's south edge, below the first row. Over this
core the starting utilization is 53.9%, and the band starts at 62.0%. The
run records give the densities of each layout.

Power grid
~~~~~~~~~~

M1 and M2 carry the standard-cell rails, M5 and M7 carry vertical straps and
M6 horizontal straps, and the grid reaches M8 and M9, which carry the chip
grid. The block's supply pins are its M9 straps, which end with the core's
outer rails, 0.261 um inside the north and south edges. M5 straps run to the
die's edges, so they cross every macro, down to its lowest M4 supply pin.
Signals use M1 to M7 only.

Spare cells
~~~~~~~~~~~

A fix found after the masks are made must be possible in metal alone, so the
block carries groups of spare cells. A group holds what a small fix needs:
two NAND2, two NOR2 and two inverters for logic, an AOI22 and an OAI22 for a
select or a mask, a BUFx4 to drive a long net and a DFFHQNx1 without scan for
a new state bit. All are RVT, the flavour of about 70% of the block's cells,
at drive x1. One TIELOx1 per group holds every input low, the flop's clock and
data included, and every output is left open. A group is one run of 80 sites
(4.32 um) in a row.

The groups stand where the flops are. Candidate centres lie on a 2.16 um grid
over the core, and the one that covers the most flops not yet covered is taken
until every globally placed flop lies within 26 um of a centre (Manhattan,
flop origin to group centre). The margin of 4 um below the 30 um rule covers
the moves of legalization, the tree and repair. The groups are placed and
fixed at the end of the scan stitch stage, before any cell is legalized, so
the placer settles the other cells around them and no later stage moves them.
The gates and tie cells are dont_touch. The flop is not, because the clock
tree builder stops on a dont_touch flop. The flow's checks name the spare
flops: the floorplan check leaves them off the scan rule beside the reset
synchronizers, and the check for unconstrained endpoints counts their tied
clock and data pins apart.

The first layout with spares (run 11) has 37 groups, 407 cells and 43.2 um²
(0.55% of the cell area), and leaks 47 nW at TT. The band holds 61.2% of its
62% limit with the spares counted, and the starting utilization, spares
included, stays 54.0%. The worst flop lies 25.9 um from a complete group.

A metal-only change that uses a spare flop joins its clock pin to the leaf
net of the nearest register of the wanted clock, and must then list the flop
under ``except`` of ``[frozen] clock_tree``, because the tree gains a sink. On
run 11's layout the nearest ``clk`` register lies within 2.8 um of every
spare flop, and that leaf's registers see 217 to 241 ps of insertion delay at
SS, so the new flop sees the skew of its leaf and about 1 ps of its own
load. The ``ring_clk`` tree has few leaves, and the nearest ring register can
be up to 139 um away. Its leaves arrive at 120 to 123 ps, and the long wire
adds to that, so a ring flop must be timed before the change is taken. A leaf
behind a clock gate gives a gated clock. The fix must then take a free-running
leaf.

Timing budget
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - Partial-sum accumulate
     - 943 ps less 28 ps of uncertainty, about 60 ps of clock to output, 55
       ps of macro setup (derated by 10%) and 40 ps of early SRAM clock leave
       about 760 ps for the 32-bit adder, the last-slice select and the
       wires. 100 ps of it is kept free at RTL freeze for the saturating late
       change
   * - SRAM read
     - Macro clock to output, about 240 ps derated, into a register in the
       channel beside the pins
   * - SRAM hold
     - 55 ps (derated) plus 8 ps of uncertainty, met by the early SRAM clock
       and hold buffers in the channels
   * - Multiply
     - Each array multiplies in one stage and sums in the next
   * - Camera bus
     - One full cycle for about 190 um of buffered wire between its stages
   * - Ports
     - One register at each port, placed at its edge

SLVT cells are at most 25% of all cells, and LVT cells are unrestricted.
Setup closes at SS. Hold closes at SS and FF. The OCV derate is 5%, and 10%
on the SRAM views, which are typical-only.

RTL freeze
----------

The RTL is frozen at commit ``9a61c3d``, the one signed off in the first
full pass. From there on an RTL change needs a reason from a report, a
review or a failing test, and a change of function is made as an ECO on the
signed-off database. The outline of that pass (209.952 x 131.220 um, 27,550
um²) is the block's outline from then on, and the flow holds it.

One change followed the freeze. A review found two outputs that nothing read,
``tile_abort`` of the stream input and ``cfg_valid`` of the ring, and both
were removed. Synthesis had already removed their logic, so the netlist did
not change.

Late change
-----------

After the block closes, the accumulate must saturate to the signed 32-bit
range, still in one cycle. The change is made as an ECO on the signed-off
database of the frozen block, with outline, pins and macro placement
unchanged, at most 1,000 instances added or moved, and the targets of the
frozen block.

Function
~~~~~~~~

Each of the eight lanes keeps its 32-bit adder. The sum overflows when the
stored value and the operand have the same sign and the sum has the other.
The written value is then the limit of that sign (2^31 - 1 or -2^31), and
otherwise the sum.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Written value
   * - First slice of a tile
     - The stored register is cleared, so the value is the operand. An
       18-bit operand can't overflow.
   * - Middle slice
     - ``sat32(stored + operand)``, written two cycles after the read as
       before
   * - Last slice
     - ``sat32(stored + operand)`` goes to the output stage and is not
       written back

The output stage takes 25 bits of the final sum, which is exact only below
2^24. A saturated sum would reach it with its upper bits cut off, so the
final sum that the accumulate hands to the output stage is also limited, to
the range -2^23 to 2^23 - 1. With a bias of 24 bits the requantization
input then stays within 25 bits, as before. Note that the bias is added
after the limit, so a sum past the range gives ``requantize(end of range +
bias)``, which is not always the INT8 limit when the bias has the other
sign. Below 2^21 neither limit acts, so every legal layer gives the same
outputs as the frozen block, and the reference model applies both limits in
the same order.

Both selects are computed side by side from the sum, so the range limit
adds no gate to the saturation's path. A sum is in range when it did not
overflow and its bits 31 to 23 are equal, and otherwise the final sum takes
the end of the range on the side of the saturated sum's sign.

Logic and placement
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Logic
     - Cells (estimate)
     - Where it is placed
   * - Overflow detection and 32-bit select, eight lanes
     - 300
     - In the accumulate channel between the two pairs of partial-sum
       macros, between the ``stored`` and ``operand`` registers and the
       write pins
   * - Range limit of the final sum, eight lanes of 25 bits
     - 250
     - In the same channel, between the adders and the output stage's
       ``sum_in`` registers

The accumulate path from the registered read data through the adder and
the select to the write port must meet setup at SS. 100 ps of it was kept
free at RTL freeze for the select. The range limit lies on the path from the
same registers to ``sum_in``, which has no macro setup to meet. Only
``npu_psum`` changes, and the output stage keeps its frozen logic.

ECO flow
~~~~~~~~

The frozen RTL, testbench and scripts stay as they are. The RTL change and
every test change are patches in ``eco/``, which ``make`` applies to a copy
under ``build/eco/``. The ECO then runs as one scripted stage on the routed
database of the frozen block.

#. The patched RTL is synthesized with the frozen block's settings.
   The adders' outputs are kept as named nets, so the new logic starts
   where the frozen adders end.
#. The new logic between the adders, the registers and the macro write
   pins or ``sum_in`` registers is copied into the routed database.
   Registers keep their names, and the loads of each adder output move to
   the new select.
#. The new cells start at the centre of their pins. With every frozen cell
   locked, the detailed placer makes room for them. Only the filler cells
   in the way are taken out, and only those gaps are filled again.
#. Global routing runs incrementally, the wires of every net whose pins
   changed are taken out, and the detailed router routes them.
#. Timing is repaired where the change cost slack, on the new cells only,
   and the layout is filled and written as GDS, DEF, netlist and SPEF.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Checked by
   * - Saturation at both limits, not saturating just inside them, first
       slice clear, write at most 4 cycles after the read
     - A unit testbench of the patched accumulate
   * - Clamped outputs at the ports
     - A top-level run of the patched testbench, with one partial-sum word
       preset near each limit through the register file's simulation
       model between slices, checked against the reference model
   * - Every other function unchanged
     - The frozen testbench on the patched RTL, and equivalence of the ECO
       netlist with the patched RTL, by the sign-off command and by the
       project's own equivalence job
   * - Written word after a preset
     - The register file's simulation model compares the word written
       after the preset with the model's 32-bit value
   * - Scan and reset of the ECO netlist
     - The scan shift simulation through all 16 chains and the four-state
       reset simulation, on the routed ECO netlist
   * - Outline, pins, pin order, ports and clock tree unchanged
     - The sign-off command's frozen check against the frozen database
   * - Macro origins and orientations unchanged
     - The floorplan check against the frozen DEF
   * - At most 1,000 instances added or moved
     - A goal on the sign-off command's figures ``cells_added`` and
       ``cells_moved``, which fails above 1,000, with removed and resized
       cells reported beside it. Filler cells count like any other cell, so
       they are taken out only where new cells go
   * - Targets of the frozen block
     - The whole sign-off of the ECO, with the frozen block's limits

Metal-only change
-----------------

A ring master can't clear ``commit_overrun`` without a ring reset, which also
drops the staging registers and a pending commit. Release 1.2 makes the bit
write-one-to-clear (``doc/interface.rst``, Registers) as a metal-only change
on the late change's routed database. The change's RTL and tests are patches
in ``eco/metal/``, applied after the late change's to their own copy,
``build/metal/src``, so that the late change's RTL and layout stay in step.

The patched RTL is synthesized as the late change's was. The fan-in cone of
``commit_overrun``'s next state, back to the registers, is mapped onto the
spare masters alone (22 gates: eight NAND2, nine NOR2, four inverters and an
AOI22) and each gate takes the free spare of its master nearest the places of
its nets. The register's data pin moves to the new logic, and its old input
net keeps its driver. No cell is added, removed, moved or resized, fill
included.

Only the nets that the change connects or disconnects are routed. A session
read from the DEF holds every other net as special wiring, so that the router
can move none of them. The new nets, the tie nets of the used spares and the
register's old input net are routed again, and a register net that only
gains spare inputs keeps its wires and gains a branch from its driver. The new
wires use Metal2 to Metal5 and V1 to V4, and are spliced into the late
change's DEF. V0, V5, Metal6, V6 and Metal7 keep their shapes. Every pin of
the library's cells is on Metal1, so each rerouted net lands a new V1 via on a
spare's pin, and that via has a cover on Metal1. Each cover lies inside a pin
of its own net, so the merged Metal1 geometry is unchanged. A metal respin of
this change therefore needs the masks V1, M2, V2, M3, V3, M4, V4 and M5, and
no other.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Checked by
   * - Each rule of the clearing write, and every new case failing on the
       late change's RTL
     - The ring's unit testbench ``npu_ring_clear``, the block run
       ``+test=clear_overrun`` of the extra testbench, and
       ``make metal-tests-fail-eco``
   * - Cells, fill, pins, outline and clock tree unchanged, and V0, V5,
       Metal6, V6 and Metal7 unchanged
     - The sign-off command's frozen check against the late change's DEF,
       with goals of zero cells added, removed, moved and resized
   * - Nets rerouted equal to the change's list
     - A goal on ``nets_rerouted`` (48 on run 11's layout)
   * - Metal1 covers inside their pins
     - ``make check-via-covers``, seen to fail on a moved via; it runs in
       ``make signoff-metal`` and stops it when it fails
   * - Only the listed spares connected
     - ``make check-spares``

Speed grade at 1.2 GHz
----------------------

A second grade of the block, ``pisolite_npu_fast``, runs ``clk`` at 833 ps
(1.2 GHz) at SS. It is a new tape-out of the same block in the same outline,
with the same pins, pin order, port names and port budgets, so that it
replaces the 943 ps block at the chip top. Every rule of this specification
holds for it, with 833 ps in place of 943 ps.

Function
~~~~~~~~

The grade behaves exactly as the metal-only change: its RTL is the released
RTL with the late change's and the metal-only change's patches applied, so
the accumulate saturates and ``commit_overrun`` clears on a write. The
grade's own patches, in ``fast/``, come after those in its copy
``build/fast/src``. They change timing, not function, and no cycle rule
moves: the camera bus still takes exactly two cycles, each partial-sum word is
still written at most four cycles after its read, the accumulate still runs
in one cycle, and the throughput figure is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Patch
     - Change and reason
   * - ``0_grade_copy``
     - The copy's own paths and the 833 ps clock in its ``design.json``
   * - ``1_token_copies``
     - Each requantizer lane of the output stage selects its bias,
       multiplier and shift record by its own copy of the token's ``half``
       bit, one register for each lane and stage, loaded as the token is.
       Before it, one register drove the selects of all eight lanes through
       four buffers, 89 ps at SS on the placed trial, and 37 ps after it
       (run 14). The copies also took 78 um² off the synthesized netlist,
       because the lanes no longer need large cells to drive the shared net.
       24 flip-flops are added

Timing budget at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

Against 943 ps every cycle has 110 ps less. The partial-sum accumulate has
833 ps less 28 ps of uncertainty, about 60 ps of clock to output and 55 ps
of macro setup, which leaves about 690 ps for the adder, the saturation and
the wires when the write clock arrives with the registers. The grade's flow
keeps no accumulate margin, because the saturating accumulate is already in
its RTL.

The write data of the partial-sum macros comes from the adders, not from a
register, so an early write clock would take its lead from that one cycle.
In the grade the write clock (``wclk``) of each partial-sum macro arrives at
or after the mean register arrival, 0 to 20 ps later, at SS and FF. Its read
clock and every other SRAM clock keep the lead of 20 to 40 ps. The write
pins' hold of 55 ps (derated) plus 8 ps of uncertainty is then met by hold
buffers in the partial-sum channel. The port registers stay within 30 ps of
the mean arrival, which is tighter than 5% of 833 ps (41.7 ps).

The port budgets are the same absolute delays as in the 943 ps block, so the
inside of each port path has less time: 425 ps for the stream inputs and
outputs, 335 ps for the camera bus inputs and 380 ps for its outputs. The
camera bus keeps one cycle, about 700 ps after clock to output, setup and
skew, for the same 190 um of buffered wire. The crossings and the reset pins
are bounded by one core period, 833 ps, in both modes.

Synthesis runs at high effort for the grade. At the default effort the
833 ps netlist with the token copies takes 6,945 um², a starting utilization
of 55.3%, and at high effort 6,795 um² (54.3%) for the same estimated
timing. The band then starts at 62.4% of its rows if the channels start at
40%. The channels hold the logic beside the macros by its data flow (the
read-data and input registers, the accumulate and the output stage's
``sum_in`` registers, which placement puts in the partial-sum channel), and
the grade plans them at 42%, as the placement shows them at 45%. The band
then starts at 61.7%, under its 62%.
Derivative at slice width 4
---------------------------

``pisolite_npu_wide`` is the block at ``SLICE_WIDTH = 4``, for a chip that
needs twice the throughput at the same 943 ps clock. It is a hard block of
its own, with the block's edges, pin order, port names, port budgets,
macros and clocking in a larger outline. Everything else in this
specification holds for it as written, with ``S = 4``.

Function
~~~~~~~~

The derivative behaves exactly as the metal-only change. Its copy,
``build/wide/src``, is the released RTL with the late change's and the
metal-only change's patches, followed by the patches in ``wide/``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Patch
     - Change and reason
   * - ``0_wide_copy``
     - The copy's own paths in its ``design.json``
   * - ``1_slice_width``
     - ``SLICE_WIDTH = 4`` in ``npu_pkg``
   * - ``2_bench_slice_width``
     - The testbench's ``SLICE_WIDTH`` parameter at 4, its only change
       (``make wide-bench-patch``)
   * - ``3_saturate_preset``
     - The saturation run's register file preset on the write that ends at
       the same expanded channel as the block's (after slice 1 in place of
       slice 3), so the case and its expected output are unchanged. Written
       by ``wide/saturate_preset.py``

No timing patch was needed. On the trial placement the worst setup path
at SS had +51.8 ps before the clock tree (run 17).

The function does not depend on ``S``, so the reference model and the cases
are the block's. At ``S = 4`` the expansion array has 4 rows of 8
multipliers, the depthwise unit 20 multipliers over two cycles, and each
projection lane sums four products in place of two. Every cycle rule holds:
the camera bus takes exactly two cycles, each partial-sum word is written at
most four cycles after its read and never in the cycle of its read, and the
accumulate runs in one cycle. The store's assertions check the write rules
in every simulation.

Cycle budget
~~~~~~~~~~~~

A tile of a 16-96-16 layer takes 24 slices at ``S = 4``. Each slice has the
100 window pixels at 2 cycles, the pipeline turn-around and a load phase
that reads ``S`` words of the projection table, ``2S`` words of the
depthwise table and, when ``Cin`` is above 16, ``2S`` words of the expansion
table. The load phase is therefore about 4 cycles longer than at ``S = 2``,
and a tile takes about 5,600 cycles. The testbench measures 5,601 (run 17).
The requirement's limit is 10,500 cycles at ``S = 4``, and the derivative's
own goal is at most 5,800, half the block's measured 11,001 with the longer
load phase and some margin. A one-pixel edge tile revisits a partial-sum
word no sooner than 18 cycles later.

Outline and densities
~~~~~~~~~~~~~~~~~~~~~

The outline follows the block's rule from the derivative's own synthesis:
the macro area (13,763.9 um²) plus the standard-cell area with scan
flip-flops (10,453.6 um²) divided by 0.54, at 1.6:1 with the long side
east-west. The trial synthesis at 943 ps gave 67,062 cells (9,590.7 um²,
11,845 flip-flops, buffers and ties aside), and the die is 230.256 x
144.450 um (33,260.5 um², aspect 1.594). The outline is held from the trial
on (``flow/wide.tcl``).

The macro wall is the block's, in the same order and orientations along the
south edge. It takes about 167 um of the width, so the six channels share the
remaining 63 um by the block's channel weights (1.0, 1.0, 1.0, 1.0, 1.2 and
0.8): 10.48 um each, 12.58 um for the partial-sum pair and 8.37 um east of
it. At a channel density of 40% the band starts at 61.2% of its rows
(13,720 um² of rows, against 5,134 um² in the channels), and the starting
utilization is 53.8% (54.1% with the 43 spare groups).
