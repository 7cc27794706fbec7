Integration notes
=================

Pisolite-NPU is delivered as a hard block for a flat ASAP7 chip top. It sits
between the NPU's DMA to the north and the camera subsystem's write path to
system SRAM, which crosses it from west to east. This page lists what the
chip top must provide and what it can rely on. Port functions and timing
rules are in :doc:`interface`.

Pins by edge
------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Pins
     - Faces
   * - North, west half
     - ``s_axis_tdata[127:0]``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``
     - the DMA's read stream
   * - North, east half
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tready``
     - the DMA's write stream
   * - West
     - ``cam_in_data[127:0]``, ``cam_in_strb[15:0]``, ``cam_in_addr[31:0]``,
       ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_in_frame``
     - the camera block and the previous ring node
   * - East
     - ``cam_out_data[127:0]``, ``cam_out_strb[15:0]``, ``cam_out_addr[31:0]``,
       ``ring_out_data[7:0]``, ``ring_out_valid``, ``ring_out_frame``
     - system SRAM and the next ring node
   * - South
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - the clock and reset generator and the test controller

Signal pins are on M4 to M7. The camera bus pins on the west and east edges
sit at the height of the logic band, above the SRAM wall, so that the bus
runs straight across the block.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 943 ps
     - Core clock. Every core register, every SRAM and the camera bus
   * - ``ring_clk``
     - 10 ns
     - Configuration ring. Asynchronous to ``clk``

In scan shift both clocks run at 10 ns. Port timing is stated against the
mean arrival of the clock at the block's registers, so the chip top must
balance its own port registers to that arrival. The block's insertion delay
is given in its timing model and in the run records.

Port budgets
------------

Each budget is the part of the period that the chip top may use outside the
block, counted from the mean clock arrival at the block's registers. Inputs
are characterized with a ``BUFx2_ASAP7_75t_L`` driver and outputs with a
4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 35 15 15 35

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``s_axis_*``, ``m_axis_*``
     - 380 ps
     - 380 ps
     - ``clk``
   * - ``cam_in_*``
     - 470 ps
     - 
     - ``clk``
   * - ``cam_out_*``
     - 
     - 425 ps
     - ``clk``
   * - ``ring_*``
     - 4 ns
     - 4 ns
     - ``ring_clk``
   * - ``scan_in``, ``scan_out`` (shift mode)
     - 4 ns
     - 4 ns
     - both

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time, without regard to either clock. Each is caught asynchronously
and takes effect two to three cycles later in each domain. Both clocks must
run while a reset is asserted, because all flip-flops outside the reset
synchronizers take the reset synchronously. The DMA must send one flush beat
with ``s_axis_tlast`` set after every core reset.

Camera bus
----------

The 176-bit camera path takes exactly two ``clk`` cycles from ``cam_in_*``
to ``cam_out_*``. It has no reset and no clock gate, so it keeps running
through either reset of the block. The chip top must not add or remove a
stage around it, because the camera subsystem counts on the two cycles.

Scan
----

There are 16 mux-D scan chains. Chains 0 to 14 hold ``clk`` flip-flops and
chain 15 holds ``ring_clk`` flip-flops. Shift with ``scan_en`` at 1 and both
clocks at 10 ns. The scan flip-flops of ASAP7 have only an inverted output,
so each chain inverts its data an odd or even number of times. The run
records give the length and the inversion of each chain. The reset
synchronizers are not scanned.

Power
-----

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``. The chip grid
connects to them on M9. The static IR drop inside the block is at most 3%
of the supply on each rail with 4 mW counted in every SRAM macro beyond its
view's own power, and the chip's own drop comes on top of that. Signals use
M1 to M7, and M8 and M9 are left to the chip grid.

Every SRAM clock is gated by its macro's enable, so an idle macro draws only
its leakage and the 4 mW that the budget adds. The partial-sum macros, whose
read and write ports are busy in about half the cycles of a layer, take
most of the macros' own power. The scan enable holds every gate open, so in
shift mode each macro is clocked in every cycle, with its enables low.

Frozen block and ECO
--------------------

Three versions of the block are handed off. This section compares the first
two, and the metal-only change is described below. The frozen block is the
layout of RTL freeze. The ECO adds the saturating accumulate of the late change to that
layout and changes nothing else that the chip top sees.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Aspect
     - Frozen block
     - ECO
   * - Function
     - Partial sums wrap at 32 bits
     - Partial sums saturate to the signed 32-bit range after each slice,
       and the sum that is requantized is limited to -2^23 .. 2^23 - 1
   * - Outputs for any input at the ports
     - As the interface specifies
     - The same, because no legal layer takes a sum past 2^21
   * - Pins, pin order, outline, abstract
     - Reference
     - The same, checked by comparing the abstracts
   * - Port budgets and clocks
     - As above
     - The same, and the clock tree is kept cell for cell
   * - Timing inside the block
     - Accumulate at SS: see run 09
     - Accumulate at SS: see run 09

You can take either version's views without changing the chip top. Compared
table by table, the port arcs of the two versions' timing models differ by
less than 1 ps (``make views``, run 09), because the ECO's routing moved a
few wires beside the clock tree and the ports. The models' minimum period
follows the accumulate, which is inside the block.

Metal-only change
-----------------

Release 1.2 adds a metal-only change on top of the ECO (sign-off
configuration ``pisolite_npu_metal``). It makes ``commit_overrun``, bit [3]
of ``STATUS``, write-one-to-clear, as :doc:`interface` describes under
Registers. Your software can then clear an overrun with a ring write of
``STATUS`` with bit [3] at 1, without a ring reset. On the frozen block and
the ECO the same write is ignored, and only a ring reset clears the bit.
That reset also returns the staging registers to their defaults and cancels
a pending commit, so the configuration must be written and committed again
after it.

Nothing changes for the chip top at the ports, the pins or the port budgets
and clocks. The change's sign-off configuration holds the ports, pins, pin
order, outline and clock tree to those of the ECO, and allows no cell to be
added, removed, moved or resized. Its timing models differ from the ECO's at one
port: ``ring_out_valid`` leaves ``ring_clk`` 48.8 ps later at SS (19.2 ps
at FF), because the change's new gates also read the ring's synchronized
reset and load the synchronizer's output (``make model-moves``, run 12). If
this version goes onto the chip, time the ring outputs with its own models;
the port keeps 5,423 ps of its output budget at SS.

The change is made in metal alone. From the ECO's masks, a respin needs new
masks for V1, M2, V2, M3, V3, M4, V4 and M5; the Metal1 geometry stays the
ECO's, because each new V1 via's Metal1 cover lies inside a pin of its own
net (``make check-via-covers``).

The 1.2 GHz grade
-----------------

The grade ``pisolite_npu_fast`` is the block with the late change and the
metal-only change in its RTL, laid out again to run ``clk`` at 833 ps
(1.2 GHz) at SS. It has the outline, pins, pin order, port names and port
budgets of the 943 ps block, so it drops into the same place at the chip
top. Three things change there:

* Clock: ``clk`` runs at 833 ps. ``ring_clk`` and the shift mode stay at
  10 ns, and the crossings and reset pins are bounded by 833 ps.
* Timing models: use the grade's own (``build/views/fast``). Its arcs moved
  by up to 311 ps from release 1.2.1's (``doc/handoff.rst``), so run the
  chip top's setup and hold again with them.
* Power and supply current: on the sustained workload at TT the grade draws
  105.4 mW, against 101.0 mW for the metal-only change, so about 151 mA
  enter the supply pins at 0.7 V, against 144 mA. The grade's ceiling is
  115 mW (164 mA). Static IR drop inside the block is 1.54%. Run the chip
  top's grid IR and power checks again with these figures, since the IR
  limit is shared between the levels.

The power and IR figures of the grade come from run 21, its layout from
main's RTL and clock tree step. Release 1.4's grade (run 14's layout) drew
106.2 mW with 1.55% IR drop. The arc moves come from release
1.2.1's comparison, as stated.

The derivative at slice width 4
-------------------------------

The derivative ``pisolite_npu_wide`` runs four expanded channels per pass,
so a tile of a 16-96-16 layer takes 5,601 cycles in place of 11,001 at the
same 943 ps clock. Its function, ports, port budgets, clocks, resets and
modes are the block's. It is a larger hard block, so the chip top places it
as a block of its own:

* Outline: 230.256 x 144.450 um (33,260.5 um²), against 209.952 x
  131.220 um. The pins stand on the same edges, in the same order, on the
  same layers and with the same sizes as the block's, at the derivative's
  own places (``make compare-release``). The west and east pins run from
  86.64 to 142.27 um, the north pins from 2.40 to 227.42 um and the south
  pins from 17.62 to 211.97 um. The macros keep the block's order and
  orientations along the south edge.
* Timing models: use the derivative's own (``build/views/wide``). Against
  the metal-only change its arcs moved by up to 397.7 ps at SS
  (``ring_out_data`` from ``ring_clk``; ``m_axis_tdata`` 201.4 ps,
  ``s_axis_tdata`` setup 114.5 ps), so time the chip top with them
  (``make model-moves``, run 17).
* Power and supply current: on the sustained workload at TT it draws
  108.8 mW, so about 155 mA enter the supply pins at 0.7 V, against 144 mA
  for the metal-only change. Its ceiling is 130 mW (186 mA). The static IR
  drop inside the block is 1.28%. The energy of a tile falls from about
  1,044 nJ to 574 nJ. Run the chip top's grid IR and power checks with these
  figures.

The power, IR and energy figures come from run 21, the derivative laid out
from main's RTL and clock tree step; release 1.4's derivative
(run 17's layout) drew 109.7 mW with the same IR drop. The outline, pins and
arc moves are those of run 17.
