Pisolite-NPU interface
======================

Pisolite-NPU runs one inverted-residual layer at a time: a 1x1 expansion, a
3x3 depthwise convolution and a 1x1 projection, on INT8 data with 32-bit
sums. This document gives everything that can be seen at the ports and in
the configuration registers, in enough detail to verify the block from it.
The internal organization is described in the specification
(:doc:`specification`).

Ports
-----

Every port that switches is registered inside the block, except the camera
bus, whose two pipeline stages are the port registers. Inputs are sampled and
outputs change on the rising edge of their clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 943 ps
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 
     - Configuration ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low
   * - ``s_axis_tdata[127:0]``
     - in
     - clk
     - Input stream data (AXI4-Stream slave)
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - clk
     - Input stream valid and end of packet
   * - ``s_axis_tready``
     - out
     - clk
     - Input stream ready
   * - ``m_axis_tdata[63:0]``
     - out
     - clk
     - Output stream data (AXI4-Stream master)
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - clk
     - Output stream valid and end of tile
   * - ``m_axis_tready``
     - in
     - clk
     - Output stream ready
   * - ``cam_in_data[127:0]``, ``cam_in_strb[15:0]``, ``cam_in_addr[31:0]``
     - in
     - clk
     - Camera write path, west side
   * - ``cam_out_data[127:0]``, ``cam_out_strb[15:0]``, ``cam_out_addr[31:0]``
     - out
     - clk
     - Camera write path, east side
   * - ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_in_frame``
     - in
     - ring_clk
     - Configuration ring from the previous node
   * - ``ring_out_data[7:0]``, ``ring_out_valid``, ``ring_out_frame``
     - out
     - ring_clk
     - Configuration ring to the next node
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 
     - Scan chains. ``scan_out`` is low in the RTL and is connected by the
       scan stitch of the layout

A transfer on either stream takes place at a rising edge of ``clk`` at which
both valid and ready are 1. The block never makes a transfer depend on a
combinational path from an input: ``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tdata`` and ``m_axis_tlast`` come from registers, gated only by the
domain reset as described under `Resets`_.

Camera bus
~~~~~~~~~~

The camera subsystem's 176-bit write path crosses the block unchanged. The
value on ``cam_in_*`` at a rising edge of ``clk`` appears on ``cam_out_*``
after exactly two rising edges:
``cam_out(n + 2) = cam_in(n)``, where n counts ``clk`` edges. The path has no
reset and no clock gate, so it keeps running through either reset. Its
outputs are unknown for the first two cycles after power-up.

Input stream
------------

Everything the engine computes on arrives on ``s_axis`` as packets. A packet
is one header beat followed by ``length`` payload beats, and the last payload
beat carries ``s_axis_tlast``.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [127:96]
     - marker
     - Must be ``32'h5049_534C``
   * - [95:18]
     - 
     - Ignored
   * - [17:16]
     - dest
     - 0 input tile, 1 expansion table, 2 depthwise table, 3 projection table
   * - [15:0]
     - length
     - Number of payload beats, 1 to 256

Payload beat ``i`` (counted from 0) writes word ``i`` of its destination. For
a weight table, the 128-bit beat is the table word. For an input tile, bits
[63:0] go to word ``i`` of bank 0 and bits [127:64] to word ``i`` of bank 1 of
the input buffer that the tile is given. Table layouts are given under
`Tables`_ and tile layout under `Input tiles`_.

Packet errors
~~~~~~~~~~~~~

A header is in error when its marker is wrong, its length is 0 or above 256,
or it carries ``s_axis_tlast``. A packet is in error when ``s_axis_tlast``
comes before the payload beat numbered ``length - 1``, or is missing on that
beat. Each error sets the sticky bit ``stream_error`` in ``STATUS``, which
only a core reset clears.

After an error the stream input resynchronizes as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Error found on
     - Next beat taken as a header
   * - a beat that carries ``s_axis_tlast`` (early ``tlast``, a header with
       ``tlast``)
     - the beat right after it
   * - a beat without ``s_axis_tlast`` (bad header, missing ``tlast`` on the
       last payload beat)
     - the beat after the next beat that carries ``s_axis_tlast``; the beats
       up to and including that one are dropped without a further error

The payload beats of a packet in error that were already accepted stay
written. This includes the beat on which the error is found. A weight
table written by such a packet is not marked loaded, so it must be sent
again in full. An input tile in error is discarded, and its
buffer is given to the next tile packet.

After a core reset the stream input drops beats up to and including the next
beat that carries ``s_axis_tlast``, without an error. The DMA must therefore
send one flush beat with ``s_axis_tlast`` set after every core reset, before
its first packet. The flush beat's data is ignored. The DMA abandons a packet
that the reset cut and never sends its rest (Resets), so the flush beat is
the first beat after the reset and ends the drop.

Flow control
~~~~~~~~~~~~

A header is always accepted when ``s_axis_tready`` is 1. Its payload then
waits, with ``s_axis_tready`` at 0, until its destination is free:

- An input tile needs a free input buffer. There are two, and each holds one
  tile.
- A weight table goes to the next-layer copy of that table, which must not be
  loaded already. A table is loaded when a packet without error has written
  it. The layer switch frees all three next-layer copies.

Outside a core reset, ``s_axis_tready`` drops for single cycles at most,
except while a payload waits for its destination and for up to four cycles
before the payload of a tile packet that follows another tile packet. The
DMA must keep every beat valid until it is transferred.

Input tiles
~~~~~~~~~~~

The image of a layer is ``W`` pixels wide and ``H`` pixels high and is cut
into tiles of 8 x 8 output pixels in raster order (tile rows top to bottom,
tiles left to right within a row). The tiles of the last column and the last
row are narrower or shorter when ``W`` or ``H`` is not a multiple of 8. The
tile at column ``tx`` and row ``ty`` produces the output pixels
``x = 8 tx .. 8 tx + w - 1`` and ``y = 8 ty .. 8 ty + h - 1``, where
``w = min(8, W - 8 tx)`` and ``h = min(8, H - 8 ty)``.

Its input packet holds the window of ``(w + 2) x (h + 2)`` input pixels that
surrounds these outputs, from ``x = 8 tx - 1`` and ``y = 8 ty - 1``, in raster
order. Window pixels outside the image are sent too, with any content. The
engine ignores them, because it sets the expanded tensor to zero there.

Each window pixel takes ``B = ceil(Cin / 16)`` beats. Beat ``b`` of the pixel
carries input channels ``16 b`` to ``16 b + 15``, channel ``16 b + k`` in
bits ``[8 k + 7 : 8 k]``. Channels at or above ``Cin`` are ignored. The
packet length is ``(w + 2) (h + 2) B``, at most 200 beats, and the DMA sends
the tiles of a layer in tile order. The window pixel at row ``r`` and column
``c`` is held at word ``(r (w + 2) + c) B + b`` of both banks of its input
buffer.

Tile packets go to the two input buffers in turn, so the DMA may send the
next tile while the engine computes the current one. Tiles of the next layer
may follow straight after the last tile of the current layer.

Output stream
-------------

Each tile leaves on ``m_axis`` as one packet without a header. Its pixels come
in raster order within the tile, and each pixel takes ``Cout / 8`` beats:
channels 0 to 7 first, then channels 8 to 15 when ``Cout`` is 16. Channel
``8 j + k`` of the beat ``j`` is in bits ``[8 k + 7 : 8 k]`` as a signed
8-bit number. ``m_axis_tlast`` is 1 on the last beat of the tile, so a full
tile has 64 or 128 beats. ``m_axis_tvalid`` and the data hold while
``m_axis_tready`` is 0. Tiles leave in the order in which they were sent.

Arithmetic
----------

The layer has ``Cin`` input channels (8, 16, 24 or 32), ``Cexp`` expanded
channels (1 to 128) and ``Cout`` output channels (8 or 16), at stride 1. Let
``X[y][x][c]`` be the signed 8-bit input. The output ``Y[y][x][o]`` is
computed as follows, exactly in integers.

Requantization
~~~~~~~~~~~~~~

Each requantization uses a 64-bit record ``(bias, mult, shift, act_max)``
(see `Tables`_). For a sum ``acc`` it gives

.. code-block:: text

   t = acc + bias
   p = t * mult
   r = p                                    if shift = 0
   r = floor((p + 2^(shift - 1)) / 2^shift)   if shift > 0

``r`` is then clamped to ``[0, act_max]`` after the expansion and the
depthwise convolution (a ReLU6 whose upper bound is given in the output
scale), and to ``[-128, 127]`` in the output stage after the residual is
added. The rounding is half up, toward positive infinity.

Expansion
~~~~~~~~~

For every pixel of the image and every expanded channel ``e``:

.. code-block:: text

   E[y][x][e] = clamp(requant(sum over c < Cin of X[y][x][c] * We[e][c], Re[e]), 0, act_max)

Outside the image ``E`` is 0. This is the depthwise convolution's zero
padding, applied to the expanded tensor after its ReLU6.

Depthwise
~~~~~~~~~

.. code-block:: text

   D[y][x][e] = clamp(requant(sum over dy, dx in 0..2 of
                      E[y + dy - 1][x + dx - 1][e] * T[e][3 dy + dx], Rd[e]), 0, act_max)

Projection and output stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   P[y][x][o] = sum over e < Cexp of D[y][x][e] * Wp[e][o]
   q = requant(P[y][x][o], Ro[o])
   Y[y][x][o] = clamp(q + (residual ? Xr : 0), -128, 127)

where ``Xr = X[y][x][o]`` for ``o < Cin`` and 0 for ``o >= Cin``.

Because the products are at most 2^14 in magnitude and ``Cexp`` is at most
128, ``|P|`` stays below 2^21. The expansion and depthwise sums stay below
2^20. A partial sum therefore never reaches the limits of its 32-bit store
from any input at the ports.

Saturation
~~~~~~~~~~

With the late change (the ECO of the signed-off block), ``P`` is built up
slice by slice, ``S`` expanded channels at a time, and each slice's addition
saturates to the signed 32-bit range:

.. code-block:: text

   P = sat32(P + sum over e in slice of D[y][x][e] * Wp[e][o])
   q = requant(clamp(P, -2^23, 2^23 - 1), Ro[o])

The second limit keeps the requantization input, ``P`` plus the 24-bit bias,
within 25 bits. Note that the bias is added after that limit, so a sum past
the range does not always give the INT8 limit when the bias has the other
sign. Below 2^21 neither limit acts, so the frozen block and the ECO give the
same outputs for every input at the ports. The frozen block wraps where the
ECO saturates.

Tables
------

Each of the three weight tables holds 256 words of 128 bits, one copy for
the current layer and one for the next. Packets write only the next-layer
copy, and the layer switch exchanges the two.

.. list-table:: Expansion table (dest 1)
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Bits
     - Content
   * - ``2 e + h``
     - ``[8 k + 7 : 8 k]``
     - ``We[e][16 h + k]``, signed, for ``k = 0 .. 15``

.. list-table:: Depthwise table (dest 2)
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Bits
     - Content
   * - ``2 e``
     - ``[8 k + 7 : 8 k]``
     - Tap ``T[e][k]``, signed, ``k = 3 dy + dx`` for ``k = 0 .. 8``; bits
       [127:72] ignored
   * - ``2 e + 1``
     - [63:0]
     - Expansion requantization record ``Re[e]``
   * - ``2 e + 1``
     - [127:64]
     - Depthwise requantization record ``Rd[e]``

.. list-table:: Projection table (dest 3)
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Bits
     - Content
   * - ``e`` (0 to 127)
     - ``[8 o + 7 : 8 o]``
     - ``Wp[e][o]``, signed, for ``o = 0 .. 15``
   * - ``128 + o`` (0 to 15)
     - [63:0]
     - Output requantization record ``Ro[o]``; ``act_max`` ignored

.. list-table:: Requantization record
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - bias
     - Signed
   * - [31:24]
     - 
     - Ignored
   * - [47:32]
     - mult
     - Unsigned
   * - [52:48]
     - shift
     - 0 to 31
   * - [55:53]
     - 
     - Ignored
   * - [62:56]
     - act_max
     - Upper clamp of the ReLU6, 0 to 127
   * - [63]
     - 
     - Ignored

Words that a layer does not use (channels at or above ``Cexp``, the second
expansion word of each channel when ``Cin`` is 16 or less, and the output
records of channels at or above ``Cout``) are never read, and need not be
sent. The testbench cases always send all 144 projection words.

Layers
------

A layer runs when three things are true: the previous layer has finished
(or the engine is idle after a core reset), all three next-layer tables are
loaded, and a configuration commit is pending. The engine takes the
decision at the clock edge where all three hold, and the layer switch takes
place at the next edge: the next-layer tables become current, their loaded
flags clear, the committed configuration becomes the core's configuration,
and the commit is acknowledged. The switch takes place at most 3
``ring_clk`` cycles after the commit's byte 3 arrives, 6 ``clk`` cycles after
the last beat of the last table and 6 ``clk`` cycles after the previous layer
has finished, whichever is latest, and ``commit_pending`` reads 0 from 4
``ring_clk`` cycles after the switch. A switch once decided completes, even
when a ring reset reaches the core in between, so the core then holds the
whole new configuration. Every layer needs its own commit, even when its
configuration equals the last one. Without a commit the engine waits, and a
fourth table header then holds ``s_axis_tready`` at 0 until the commit arrives.

A layer has ``ceil(W / 8) ceil(H / 8)`` tiles. It has finished when the
output stage has written the last output word of its last tile. Its output
beats may still be leaving on ``m_axis``.

Configuration ring
------------------

The block is one node of a daisy-chained configuration ring on ``ring_clk``.
It forwards what it receives, so the ring controller sees its own requests
come back, with read data filled in.

Ring packets
~~~~~~~~~~~~

A packet is four bytes, each carried by a cycle with ``ring_in_valid`` at 1.
``ring_in_frame`` is 1 on the first byte only. Cycles with ``ring_in_valid``
at 0 may come between the bytes.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Byte
     - Field
     - Meaning
   * - 0
     - node
     - Node address. This block answers to ``8'h4E``
   * - 1
     - op
     - ``8'h01`` write, ``8'h02`` read, ``8'h03`` commit; others do nothing
   * - 2
     - addr
     - Register address
   * - 3
     - data
     - Write data; for a read addressed to this block it is replaced by the
       register's value

Every byte leaves on ``ring_out_*`` exactly two ``ring_clk`` cycles after it
arrived, with its valid and frame bits, whether or not the packet is addressed
to this block. A byte sampled at ``ring_clk`` edge n is on ``ring_out_*`` at
edge n + 2, as on the camera bus. The only change is the data byte of a read
addressed to this block. A packet addressed to this block takes effect when
its byte 3 arrives. A byte with ``ring_in_frame`` at 1 always starts a new
packet, so a packet that is cut short is dropped. A read of an unmapped
address returns 0, and writes to read-only or unmapped addresses are ignored,
except the clearing write of ``commit_overrun`` described under Registers.
Writes take effect in the order in which they arrive.

Registers
~~~~~~~~~

The writable registers are the ring's staging copy. A commit copies them into
the committed copy, which crosses to the core at the next layer switch.
Writes to the staging copy are allowed at any time, also while a commit is
pending, and never disturb the committed copy.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 10 50

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``CIN``
     - rw
     - 0
     - [1:0]: ``Cin = 8 (value + 1)``
   * - 0x01
     - ``CEXP``
     - rw
     - 0
     - [6:0]: ``Cexp = value + 1``
   * - 0x02
     - ``COUT``
     - rw
     - 0
     - [0]: ``Cout`` is 8 when 0, 16 when 1
   * - 0x03
     - ``WIDTH``
     - rw
     - 0
     - [7:0]: ``W = value + 1``
   * - 0x04
     - ``HEIGHT``
     - rw
     - 0
     - [7:0]: ``H = value + 1``
   * - 0x05
     - ``CONTROL``
     - rw
     - 0
     - [0]: residual on
   * - 0x10
     - ``STATUS``
     - ro; [3] w1c in the metal-only change
     - 0
     - [0] busy, [1] stream_error, [2] commit_pending, [3] commit_overrun,
       [4] layer_valid
   * - 0x11
     - ``TABLES``
     - ro
     - 0
     - Next-layer tables loaded: [0] expansion, [1] depthwise,
       [2] projection
   * - 0x12
     - ``TILES_LO``
     - ro
     - 0
     - Tiles finished since the core reset, modulo 65,536, bits [7:0]
   * - 0x13
     - ``TILES_HI``
     - ro
     - 0
     - Bits [15:8] of the same count, from the same snapshot as the last
       read of ``TILES_LO``. 0 after a ring reset until the next read of
       ``TILES_LO``
   * - 0x14
     - ``LAYERS``
     - ro
     - 0
     - Layers finished since the core reset, modulo 256

Bits not listed read as 0. ``busy`` is 1 from the layer switch until the layer
has finished. ``layer_valid`` is 1 once the core holds a committed
configuration, and 0 again after a core reset until the next layer switch. A
tile counts as finished when the output stage has written its last word into
the output buffer. ``commit_pending`` is 1 from a commit until the core
acknowledges it at the layer switch. ``commit_overrun`` is set by a commit
that arrives while one is pending. Such a commit is ignored, and the pending
one keeps its values.

The access of ``commit_overrun`` depends on the version. In the frozen block
and the late change it is read-only, and only a ring reset clears it. In the
metal-only change of release 1.2 (sign-off configuration
``pisolite_npu_metal``) it is write-one-to-clear: a ring write to ``STATUS``
with data bit [3] at 1 clears it. A write with bit [3] at 0 leaves it as it
is. The other bits of ``STATUS`` stay read-only, so a write to ``STATUS``
changes nothing else. A commit that overruns after the clearing write sets
the bit again. Like every packet, the clearing write is forwarded unchanged.

Status crossing
~~~~~~~~~~~~~~~

``STATUS`` bits [0], [1] and [4], ``TABLES``, the tile count and the layer
count are core values. They reach the ring as one snapshot, so a read
returns values that the core held together in one cycle. A new snapshot
starts when the handshake of the last one has completed, about every 6
``ring_clk`` cycles, and a read returns values that the core held within the
9 ``ring_clk`` cycles before its byte 3 arrived. A read of ``TILES_LO``
freezes the high byte of the same snapshot, and a read of ``TILES_HI``
returns that frozen byte, so a count read low byte first is never torn
across a carry.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Ring write and a pending commit
     - The write goes to the staging copy. The committed copy keeps its
       values until the layer switch takes them
   * - Two commits before the layer switch
     - The second is ignored and sets ``commit_overrun``
   * - Clearing write of ``commit_overrun`` and a commit (metal-only change)
     - Never in the same cycle, because packets take effect one at a time,
       each at its byte 3. The later packet decides, so a commit that
       overruns after the clearing write sets the bit again
   * - Commit and a running layer
     - The running layer keeps its configuration. The commit waits for the
       layer switch
   * - Table packet and a layer switch
     - A header for a loaded table waits, with ``s_axis_tready`` at 0, until the
       switch frees it, and then writes the new next-layer copy
   * - Input tile packet and both buffers busy
     - The payload waits until the current tile's buffer is released, which
       is after its last expansion read and, with the residual on, its last
       residual read
   * - Partial-sum read and write of one word
     - Never in the same cycle. A word is written 2 cycles after its read.
       A one-pixel tile revisits a word no sooner than 18 cycles later
   * - Expansion read and residual read of the input buffer
     - Never on the same bank in the same cycle. A residual read of half
       ``h`` uses bank ``h`` and waits while the expansion reads that bank
       (:doc:`specification`, Output stage)
   * - Output tile and both output buffers full
     - The output stage waits until the stream output has taken the last
       word of a tile out of its buffer. Up to 6 beats of that tile can then
       still be waiting to leave on ``m_axis``
   * - Status snapshot and ring read
     - A read returns the last complete snapshot

Resets
------

Both resets are active low and may be asserted at any time, for any length.
Each is caught asynchronously and then takes effect synchronously in each
domain. The domain's internal reset is asserted at the second rising edge
of that domain's clock after the pin falls, and released at the fourth
rising edge after the pin rises. A pin that changes within the setup window
of an edge can add one edge to either figure, so hardware gives 2 to 3 and 4
to 5 edges, and a simulation without delays gives exactly 2 and 4. All values
below are those of the internal reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall in the cycle in which the
       core's reset asserts, so no transfer completes while it is asserted.
       The tile in progress and every buffer and table are dropped (the next
       layer needs all three tables again). The core's configuration returns
       to its defaults, and the engine stays idle until the next commit. The
       stream input drops beats to the next ``tlast`` once released. The
       tile and layer counts and ``stream_error`` clear. The ring and its
       registers keep running, but a commit pending in the ring is cancelled
       (``commit_pending`` clears) and must be sent again. A commit whose
       byte 3 arrives from the 2nd ``ring_clk`` edge after ``rst_n`` falls
       until the 4th edge after it rises is dropped, and ``commit_pending``
       stays 0. A core reset also resets the DMA's side of both streams. The
       DMA drives ``s_axis_tvalid`` low during it, abandons the packet that
       it cut and sends the flush beat first. The output tile that the reset
       cuts ends without ``m_axis_tlast``, and the DMA discards it.
   * - ``ring_rst_n`` alone
     - ``ring_out_valid`` falls in the cycle in which the ring's reset
       asserts, and nothing is forwarded until it is released. The ring
       registers return to their defaults, and a pending commit is
       cancelled. The core keeps its configuration and the layer in
       progress runs on. A commit that the core had already taken stays
       whole.
   * - either
     - The camera bus keeps running. A status snapshot in flight is
       dropped, and the ring keeps its last complete copy (its defaults
       after a ring reset).

After a reset is released, the port accepts a transfer in the first cycle
in which the logic behind it is out of reset: ``s_axis_tready`` rises in
that cycle, and a ring byte arriving in the first ``ring_clk`` cycle after
the ring's reset is released is forwarded and decoded.

After a reset of either domain the core takes no commit request from the
ring until the ring's own copy of that reset has asserted and ended and the
core has then seen the request line low. The ring holds the request low
throughout its copy of the reset, so a commit that the reset cancelled is
never taken by the core after the reset ends, however short the reset was.
