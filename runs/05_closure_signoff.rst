Closure at the locked outline
=============================

Run ``05``: the frozen block rebuilt from synthesis to GDS after the review's
changes (``make gds routed-netlist clock-report reset-bound hold-report
check-floorplan own-checks THREADS=8``), then ``signoff run
signoff/pisolite_npu.toml --record`` (22 min 28 s). The flow and the RTL are
those of commit ``ecb6e57``. Every check passed but ``goals``, where the
locked goal ``die_aspect`` divides ``width_um`` by ``height_um``, two figures
that no check measures. That goal stands in ``signoff/pending``, so the
block's verdict is ``SIGNOFF OPEN`` and not ``PASS``. The die itself is
209.952 x 131.220 um, 27,549.9 um², aspect 1.600, which the floorplan check
holds to 1.55 to 1.65, and ``die_area_um2`` passes its locked bounds. Every
figure that involves the SRAMs rests on their typical-only views and is an
estimate.

The check lines, in the order they finished::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 66 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  size         2 of 2 items passed, 87 s
    PASS  structure    6 of 6 items passed, 102 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  macros       15 of 15 items passed, 145 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  crossings    6 of 6 items passed, 267 s
    PASS  equiv        6 of 6 items passed, 381 s
    PASS  electrical   13 of 13 items passed, 399 s
    PASS  parasitics   3 of 3 items passed, 400 s
    PASS  slack        42 of 42 items passed, 412 s
    PASS  corners      11 of 11 items passed, 423 s
    PASS  lvs          7 of 7 items passed, 566 s
    PASS  routing      5 of 5 items passed, 906 s
    PASS  gatesim      24 of 24 items passed, 912 s
    PASS  mutants      2 of 2 items passed, 1120 s
    PASS  power        4 of 4 items passed, 1155 s
    PASS  drc          3 of 3 items passed, 1173 s
    PASS  rtl          7 of 7 items passed, 1244 s
    PASS  ir           2 of 2 items passed, 1287 s
    PASS  exceptions   3 of 3 items passed, 1346 s
    PASS  constrained  19 of 19 items passed, 1346 s
    PASS  clocks       16 of 16 items passed, 1346 s
    PASS  sdc          23 of 23 items passed, 1348 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    ERROR goals        3 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pisolite_npu (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func
     - SS
     - +39.2
     - +28.9
   * - func
     - TT
     - +253.5
     - +16.4
   * - func
     - FF
     - +316.1
     - +10.0
   * - shift
     - SS
     - +653.1
     - +28.9
   * - shift
     - TT
     - +749.2
     - +16.4
   * - shift
     - FF
     - +800.7
     - +10.0

Clock insertion is 226 ps, skew 13.8 ps, port-register skew 5.4 ps and
clock-pin slew 29.3 ps at TT. Static IR drop is 1.23% (8.6 mV) and power on
the workload 92.6 mW. Run 04's figures moved by the hold repair's change
below: setup at func SS went from +31.4 to +39.2 ps and hold at FF from +5.5
to +10.0 ps.

Outline and starting utilization
--------------------------------

The outline is now held at the die of RTL freeze in the flow settings, in
place of being sized from the netlist. The starting utilization, as the
specification defines it (synthesized cells with their flip-flops at the size
of the scan twins, over the core less the macros), is 53.6%. The placed
figure, with the buffers, clock tree and hold cells that the layout adds, is
55.5%. The floorplan check now holds the starting figure to 1 point of 54%.
``make check-utilization-fails`` shows it failing on the placed DEF with the
die made 3 um taller (51.3%).

Reset constraints
-----------------

``rst_n`` and ``ring_rst_n`` clear the first two stages of ``npu_reset_sync``
in both clock domains, and the reset that the logic sees comes out of the
two-stage synchronizer behind them, at assertion and at release. The
comments in both SDC files now say so. ``make reset-bound`` lists, in both
modes, every endpoint that each pin reaches on the extracted layout::

    func: rst_n reaches 4 endpoints, 4 bounded
    func: ring_rst_n reaches 4 endpoints, 4 bounded
    shift: rst_n reaches 4 endpoints, 4 bounded
    shift: ring_rst_n reaches 4 endpoints, 4 bounded
    0 endpoints without a bound

The four endpoints of each pin are the clear pins of ``release1`` and
``release2`` in the two synchronizers that it feeds. ``make
reset-bound-fails`` shows the report failing on constraints without the
bound (16 endpoints without a bound).

Hold buffers
------------

``make hold-report`` sorts the hold buffers by the endpoints they serve and
gives, for each class, the worst hold slack with the buffers, the worst
slack less the delay of the buffers on its path ("without"), the endpoints
that would miss hold without them ("short"), and those that would meet it by
less than the repair's 10 ps margin. The func rows of run 05 (shift is the
same, since the hold checks of both modes share clocks and uncertainty)::

    class      buffers  endpoints   mode   corner    worst  without  short margin
    sram            57         57   func   SS      105.3     43.4      0      0
    sram            57         57   func   FF       26.9     -1.9      9     35
    scan          1484       1105   func   SS       49.2      9.9      0      1
    scan          1484       1105   func   FF       13.1     -4.5     35    628
    port           488        321   func   SS       50.2    -13.3    162     48
    port           488        321   func   FF       14.7    -32.4    297      9
    register       172        145   func   SS       61.8     16.6      0      0
    register       172        145   func   FF       12.7     -7.8      1     11

On the layout of run 04 the port registers took 1,166 of the 2,656 buffers.
Their paths run from a port with no input delay through one port buffer to a
register, so each needs about 30 ps of padding at FF. The repair built that
from three or four buffers, because the platform's delay cells (``HB1xp67``
to ``HB4xp67``) fall under the project's bar on fractional drives. The hold
repair now lifts that bar for those cells alone. The same netlist was built
both ways:

.. list-table::
   :header-rows: 1

   * - Figure
     - Buffers only
     - With delay cells
   * - Hold buffers
     - 2,656 (229.6 um²)
     - 2,201 (141.3 um²)
   * - Of them at port registers
     - 1,166
     - 488
   * - Placed cells
     - 53,490 (8,037.7 um²)
     - 53,030 (7,938.3 um²)
   * - Setup at func SS, flow extraction
     - +24.3 ps
     - +32.3 ps
   * - Hold at FF, flow extraction
     - +5.7 ps
     - +11.1 ps

The other buffers stand for these reasons. The shift hops take 1,484 cells
on 1,105 of 8,905 scan inputs. Only 35 of those would miss hold at FF
without them, and 628 are padded to the 10 ps margin, which covers the move
from global routes to the extracted route. The chains are stitched by
placement before the clock tree, so a hop can join two leaves of the tree.
Restitching them after the tree, leaf by leaf, was not tried. The 57 cells at
SRAM inputs (9 before) pad the macros' hold against the early SRAM clock,
and 9 of those inputs would miss without them. Hold repair runs in the
functional mode with ``scan_en`` left free and at SS and FF together, so no
buffer is there for a wrong mode or corner.

Worst setup path
----------------

The worst paths at func SS still start at ``u_output/stage_token[1][0]``,
whose value selects the multiplier operand of all eight requantization
lanes (+39.2 ps to ``u_output/g_lane[6].u_requant/product_low[32]``). The
register is not duplicated, because synthesis keeps every register as the
RTL names it, so that scan and the register-by-register proofs can pair
them. The flow buffers its fan-out instead, with three ``BUFx6f`` in series
(fan-outs 5, 22 and 12) that take 82 ps from the register's output. A copy
of the token for each lane would take two of those buffers off the path,
about 55 ps, for seven more scan flip-flops, an RTL change that is not made
while the slack is positive.

Unused outputs
--------------

``tile_abort`` of ``npu_stream_in`` and ``cfg_valid`` of ``npu_ring`` were
removed with the comment that named the first. The input buffer advances
only on ``tile_done``, and the layer's valid flag already reaches the
``STATUS`` register. Bench, mutants and coverage ran again on the changed
RTL: 12 of 12 runs pass, 29 of 30 and 19 of 20 mutants are caught (the same
two survivors), and coverage is 100% of lines and 98.8% of branches. The
netlist did not change, since synthesis had already removed both outputs'
logic.
