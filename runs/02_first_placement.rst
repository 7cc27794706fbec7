First placement at 943 ps
=========================

Run ``02``, on commit ``9a61c3d``: ``make place check-floorplan picture
BUILD=build/p_main THREADS=4``, from synthesis through detailed placement
on the designed floorplan. Timing is at SS in ``func``, with scan
flip-flops, the four clock gates, 5% OCV (10% on the SRAM arcs and
checks), 28 ps setup uncertainty, ideal clocks and placement parasitics.

Floorplan
---------

The outline follows from the synthesized cells with scan flip-flops
(7,395 um²) over 0.54 plus the macros (13,764 um²), at an aspect of 1.6:
209.952 x 131.220 um, 27,550 um². The macro wall takes the south 84 um,
with six pin channels of 7.1 um (8.5 um for the partial-sum pair).

.. list-table::
   :header-rows: 1

   * - Figure
     - At the floorplan
     - Placed
   * - Utilization
     - 55.8%
     - 55.6%
   * - Band density (synthesized cells)
     - 61.5%
     - 60.8%
   * - Band density (with cells the placer added)
     -
     - 62.8%
   * - Channel density
     - 39.6%
     - 43.9%
   * - SLVT share
     - 15.9%
     - 11.8% of 50,366 cells

The band limit of 62% applies at the start, to the synthesized cells. The
placer's buffers and repairs add about 2% to the band.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS
     - +24.4 ps
   * - Setup TNS at SS
     - 0
   * - Partial-sum accumulate, worst
     - +141.6 ps (repaired with 100 ps held back)
   * - Crossings and reset bounds, worst
     - +607.8 ps

The worst paths run from one output-stage token register to the
requantization multipliers of all eight lanes::

    u_output/stage_token[1][0]  ->  u_output/g_lane[7].u_requant/product_low[32]   24.41
    u_output/stage_token[1][0]  ->  u_output/g_lane[5].u_requant/product_low[26]   26.40
    u_output/stage_token[1][0]  ->  u_output/g_lane[6].u_requant/product_high[26]  26.65
    u_project/second_half[9]    ->  u_project/product[4][0][14]                    30.11

That register selects the operand of every lane's multiplier, so its
fan-out sets the margin. The target at placement (WNS no worse than about
-47 ps) is met with 24 ps in hand, so no RTL change was made. An earlier
placement of the RTL before the switch and reset fixes gave +38.4 ps, with
the expansion accumulate as the worst path.

Not checked here: hold, the clock tree, routing, and the ``shift`` mode.
