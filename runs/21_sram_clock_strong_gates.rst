SRAM clock leads at FF: strong gates for hangs without delay cells
==================================================================

Run ``21`` mends the clock tree step so that the SRAM clocks of every level
lead the registers by 20 to 40 ps at SS and FF, as the specification says,
and adds a second global route for a layout whose update after the repairs
still overflows. A fresh clone of ``815e87c`` beside the locked limits, with
an empty build folder, built the five layouts in three makes side by side on
5 threads each (the frozen block with the ECO, the metal-only change and
their routed netlists; the grade; the derivative), which took 24 min, and
then ran::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

The miss
--------

Run 20's frozen layout left three SRAM clocks under the window at FF::

    FAIL  SRAM clock u_ibuf/u_ram_a0/u_macro/clk leads the registers by 18.4 ps at FF (window 20 to 40)
    FAIL  SRAM clock u_ibuf/u_ram_b0/u_macro/clk leads the registers by 18.2 ps at FF (window 20 to 40)
    FAIL  SRAM clock u_psum/g_ram[2].u_ram/u_macro/rclk leads the registers by 19.2 ps at FF (window 20 to 40)
    45 passed, 3 failed

Each of these hangs is a gate at the tap and a driver beside the pin, with no
delay cell. Timed on run 20's routed layout, ``u_ibuf/u_ram_a0``'s clock
spends 10.7 ps of wire on the tap's net to the gate, 28.1 ps in the gate
(``ICGx3``), 3.6 ps of wire to the driver, 26.3 ps in the driver and 2.7 ps
to the pin at SS. The wire delays are the same at both corners while the
cells speed up, so such a hang's lead at FF is about 0.7 of its lead at SS,
as the register tree's own delay is. The earlier tap that its search tried,
the tree's first net, is 99 um from its driver; hung from there with one
delay cell, the best of 40 choices of gate and delay cell led by 36.5 ps at
SS and 23.8 ps at FF, because each half of that wire took about 9 ps at
both corners.

What was tried
--------------

Every trial below started from run 20's placed databases and ran the clock
tree step and the stages after it outside the build.

Gates and drivers in place. On run 20's clock tree, the gate and the driver
of ``u_ibuf/u_ram_a0`` were swapped for other cells and the lead timed with
the clock tree step's own estimate:

.. list-table:: Lead of ``u_ibuf/u_ram_a0`` on run 20's clock tree, ps, SS/FF
   :header-rows: 1
   :widths: 50 50

   * - Gate and driver
     - Lead
   * - ``ICGx3`` SL and ``BUFx12f`` SL (run 20)
     - 27.2/19.6
   * - ``ICGx4`` SL, ``ICGx5`` SL
     - 28.0/19.3, 27.1/18.2
   * - ``ICGx4DC`` SL, ``ICGx5p33DC`` SL, ``ICGx6p67DC`` SL, ``ICGx8DC`` SL
     - 32.4/21.4, 34.7/22.4, 35.4/22.4, 35.8/22.3
   * - ``ICGx3`` SL with ``BUFx16f`` or ``BUFx24`` as the driver
     - 26.3/18.5, 23.3/15.9

The larger plain gates and drivers load the wire before them more than they
speed it up. The ``DC`` gates, whose clock pin takes 5.9 fF against
``ICGx3``'s 2.2 fF, are the strong gates that gain at FF.

The gate in the driver's place. With the driver taken out and the gate
standing beside the pin, so that the tap's tree buffer drives the long wire,
``u_ibuf/u_ram_a0`` led by 33.6/25.2 ps with ``ICGx5p33DC`` L. But the wire
then hangs on the register tree: with ``u_ibuf/u_ram_a0``, ``u_ibuf/u_ram_b0``
and ``u_psum/g_ram[2]``'s ``rclk`` so hung, the latest register arrival at
SS went from 226.6 to 233.2 ps. A clock tree step that hung every hang
without delay cells under its window that way (seven of them) left the
register skew at SS at 38.9 ps against 17.6, and its hold repair took 1,049
buffers against 632. That form was dropped.

Strong gates for every hang without delay cells. Offered to all such hangs
in the same search as the usual gates, the strong gates put every lead in
its window on the three routed layouts, but the derivative took them on
eight partial-sum pins of one tap: its register skew at SS rose to 39.0 ps
(run 20: 24.5), its routed setup slack fell to +27.5 ps (run 20: +38.8), and
its global route update overflowed by 2 tracks.

The mend
--------

``flow/clock_tree.tcl`` searches a hang without delay cells again with the
strong gates of ``macro_clock_strong_gate_cells`` (``ICGx4DC``,
``ICGx5p33DC`` and ``ICGx6p67DC``, SL) only where the usual gates leave its
lead under the window less the guard. The strong gates are timed once, in
the first hang without delay cells, against ``ICGx3``. A hang that drops its
last delay cell is searched the same way, and the rounds that tune again
the macros on shared taps now run once more after a dropped cell. The
finish stage's trim then takes other threshold flavours of the same cells
where the routed lead left the window less its guard, as before.

Global route again
------------------

With the new clock tree the frozen block's update after the repairs left
one track over on M6 at (38.2, 84.9) um, beside the input-buffer macros,
after the repairs' 448 hold buffers::

    FAIL  route overflow: the update's routes overflow on M6, Total (7 layers)

The update reroutes only the nets that the repairs touched. Where it still
overflows, ``flow/global_reroute.tcl`` now routes every net once more from
the repaired placement, and ``make route-overflow`` judges that route's
table; a planted second route that overflows on M4 fails the check. A
second route for every layout was tried first: it cleared the frozen block
but left 4 tracks on the grade and 3 on the derivative, whose updates were
clean, so it runs only where the update overflows. In this run it ran for
the frozen block alone::

    PASS  route overflow: the second route's routes have none (7 layers)

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran every copy's tests,
the own checks and the five sign-offs one after the other and built no
layout again: 1 h 52 min, exit 0. Nothing else ran on the machine meanwhile
but the layout pictures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Verdict
   * - ``pisolite_npu``
     - ``SIGNOFF PASS``, 28 passed
   * - ``pisolite_npu_eco``
     - ``SIGNOFF PASS``, 29 passed
   * - ``pisolite_npu_metal``
     - ``SIGNOFF PASS``, 29 passed
   * - ``pisolite_npu_fast``
     - ``SIGNOFF PASS``, 28 passed
   * - ``pisolite_npu_wide``
     - ``SIGNOFF PASS``, 28 passed

The frozen block's clock report in that run::

    clock clk: 8767 registers, 605 at ports, 20 SRAM clock pins
      corner     min ps   mean ps    max ps   skew ps   port skew  lead least   lead most
      SS          203.4     211.5     222.3      18.9        10.6        23.4        36.3
      FF          139.4     146.7     158.7      19.3        11.9        22.3        35.6
      TT          160.6     168.1     179.4      18.8        11.2        26.1        32.0
    48 passed, 0 failed

.. list-table:: SRAM clock leads on the routed layouts, ps, least and most at SS and FF
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Run 20
     - Run 21
     - Hangs with a strong gate
   * - Frozen block
     - 18.2 to 35.3 (3 under 20)
     - 22.3 to 36.3
     - ``u_ibuf/u_ram_a0``, ``u_ibuf/u_ram_b0``, ``u_psum/g_ram[2]``
       ``wclk`` and ``rclk``
   * - Grade (window of the write clocks -20 to 0)
     - in their windows
     - 26.6 to 36.3; write clocks -15.3 to -4.1
     - ``u_psum/g_ram[0]`` and ``g_ram[2]`` ``rclk``
   * - Derivative
     - 23.5 to 36.7
     - 23.8 to 35.8
     - ``u_obuf/u_ram0``, ``u_psum/g_ram[3]`` ``wclk`` and ``rclk``

The ECO and the metal-only change stand on the frozen block's clock tree.
The finish stage's trim searched the flavours of eight hangs of the frozen
block; ``u_ibuf/u_ram_a0`` had routed at 60.2/40.5 ps against 41.1/22.2 ps
at the clock tree stage and left the trim at 30.8/30.1 ps with an R gate
and an L driver.

.. list-table:: Slack at sign-off, setup/hold in ps, ``func``
   :header-rows: 1
   :widths: 34 33 33

   * - Level, corner
     - Run 20
     - Run 21
   * - Frozen block, SS
     - +40.0/+24.3
     - +45.4/+28.6
   * - Frozen block, FF
     - +309.6/+8.2
     - +306.5/+10.4
   * - ECO and metal-only change, SS
     - +40.0/+24.3
     - +38.5/+28.6
   * - Grade, SS
     - +39.1/+23.3
     - +33.4/+26.9
   * - Grade, FF
     - +233.4/+1.1
     - +224.2/+8.3
   * - Derivative, SS
     - +44.6/+25.0
     - +45.8/+27.7
   * - Derivative, FF
     - +299.4/+11.2
     - +299.4/+10.8

.. list-table:: Other figures, run 20 and run 21
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Frozen block
     - Grade
     - Derivative
   * - Power at TT, mW
     - 100.7, 100.8
     - 105.4, 105.4
     - 108.5, 108.8
   * - SLVT, final DEF
     - 10.3%, 10.5%
     - 14.5%, 15.3%
     - 10.7%, 13.9%
   * - Band, final DEF
     - 61.3%, 61.2%
     - 61.4%, 61.5%
     - 60.3%, 60.6%
   * - Register skew at SS, ps
     - 15.8, 18.9
     - 27.5, 33.2
     - 24.5, 27.2
   * - Hold buffers; on scan hops
     - 1,099; 34, 1,393; 26
     - 932; 26, 1,014; 37
     - 863; 28, 1,004; 39
   * - Placed cells
     - 52,280, 52,667
     - 53,069, 53,169
     - 73,831, 74,250

The late change added 849 instances and moved none (limit 1,000), and the
metal-only change added, moved, removed and resized no cell and rerouted
48 nets. The ECO's and the metal-only change's power is 101.0 mW and IR
drop 1.46%.

The final DEFs of run 21::

    4cbd569c9d45723c285a6eb1b501f97d94dd3be18a807521d63915b6dc06a361  layout/final.def
    5ced30d159c977be78dc9d5b495b69091bec1633fe2feeaaaf48b21e82f3ed2f  eco/layout/final.def
    e875b4ab017bd82ebffcf4c287e3a36ddb5c94c1529a7703fccbe6df1b59dece  metal/layout/final.def
    b352e19d30e31f066f5d168668ebcbff8f8caed75bd7b32aa9298fbcfd773cd7  fast/layout/final.def
    682ca88bd70460d3d09f577bfc307331835ddb846cbef8b692fce8736e9f6a38  wide/layout/final.def

The frozen block's, the grade's and the derivative's final DEFs are those of
the trial layouts that chose the mend.

Views
-----

``make views`` on this build failed one comparison, the grade's
functional against its shift model at SS::

    FAIL  functional and shift models agree to 1.28 ps (limit 1.0 ps), at clk//min_clock_tree_path/positive_unate/cell_fall

Every other level and corner agreed within 0.22 ps. The cause was not
examined. ``make compare-release compare-release-fails`` and ``make
slack-classes`` passed; the slack tables were not copied into
``doc/handoff.rst``, which keeps run 20's.

Not run
-------

``signoff run --release``, ``make mutant-proofs``, the grade's
``s_axis_tready`` load path and the saturation cycle count on release 1.0's
ECO netlist were not run on these layouts.
