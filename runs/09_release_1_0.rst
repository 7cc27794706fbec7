Release 1.0
===========

Run ``09``: both versions rebuilt after the fixes below, then a fresh clone
of commit ``e30ca8d``, placed beside the locked limits with an empty build
folder, ran ``make signoff`` at the default of 8 threads and then ``signoff
run --release`` on both configurations. Both verdicts are ``SIGNOFF PASS``,
with the lock check and ``record`` passing, and both release runs pass.

Corrected outline goal
----------------------

The locked limits now compute ``die_aspect`` as ``die_width_um /
die_height_um``, which the placement check measures. The two pending rows of
run 05 were dropped with ``signoff/pending``, and the goal passes in both
configurations at 1.600.

Shapes outside the die
----------------------

The rows ran to the die's north and south edges. The rails of the outermost
rows, the wells, gates and substrate labels of the cells on them, and every
strap that ends on those rails therefore reached past the die. The M9
straps followed the rails' outer edge (9 nm), and the M5 straps the
enclosure of their vias onto the rails (23 nm). The new die check of ``make
views`` on the layout of run 05::

    FAIL  P_SUB pin (3/251): 35 of 114189 shapes outside, reaching 46 nm south, 63 nm north
    FAIL  M1 drawing (19/0): 645 of 1030235 shapes outside, reaching 9 nm south, 9 nm north
    FAIL  M5 drawing (50/0): 162 of 135699 shapes outside, reaching 23 nm south, 23 nm north
    FAIL  M9 drawing (90/0): 20 of 140 shapes outside, reaching 9 nm south, 9 nm north
    FAIL  M9 pin (90/251): 20 of 20 shapes outside, reaching 9 nm south, 9 nm north
    FAIL  M9 (obstructions and pins): 21 of 21 shapes outside, reaching 23 nm south, 23 nm north
    final.gds: 15007172 shapes, 19986 outside the die
    frozen_abstract.lef: 1548 shapes, 39 outside the die

The ECO's layout of run 06 gave the same count. The core is now the die less
one row (0.27 um) at the north and south edges (``core_margin``). The macros
stay on the die's south edge, below the first row, so they are placed in the
database rather than by the macro placer, which keeps to the core. The
horizontal strap offsets still count from the die, so M6 and M8 keep their
tracks, and the M5 straps run to the die's edges to reach each macro's lowest
M4 supply pin. On the rebuilt layouts the check finds nothing outside::

    build/views/frozen/pisolite_npu.gds: 14921626 shapes, 0 outside the die
    build/views/frozen/pisolite_npu.lef: 1792 shapes, 0 outside the die

``make views-inside-fails`` shows the check failing on the views with one M7
shape moved 1 um north of the die and the ``clk`` pin 1 um south of it. The
core lost two rows. Starting utilization went from 53.6% to 53.9%, and the
band from 61.6% to 62.0% of its rows, at its limit of 62%. The floorplan
check now takes the core from the same margin and requires every row inside
it, and ``tests/cases/bad_floorplan.def`` has a row on the die's edge, which
``make check-floorplan-fails`` requires it to name.

Rebuild of the frozen block
---------------------------

The new floorplan changed the clock tree and the repairs, and three faults
showed on the way:

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Found by
     - Cause
     - Fix
   * - Sign-off ``electrical``: ``ring_rst_n`` meets logic with no buffer
     - The setup repair after the tree removed the port buffer of
       ``ring_rst_n``. In run 05 a repair buffer had taken its place by
       chance.
     - Port buffering is a procedure, run again after the tree's repairs and
       after those at global route. A hold delay cell at a port counts as
       its buffer, as sign-off counts it.
   * - Flow: FF hold +0.2 ps after routing
     - The slew repair and the legalizer after the hold repair at global
       route left a port register 3.9 ps short at FF.
     - Hold is mended again after them, at the endpoints that miss it only.
       Padding every endpoint to the margin there instead added 122 buffers.
   * - ``make clock-report``: ``u_dw_tables/u_ram0`` 51.9 ps ahead at SS
     - The taps near that macro are 85 to 111 ps early or 42 to 66 ps late
       with the fastest cells, at SS, and two buffers could not bring it
       into the window. The second search round also made it worse.
     - The search takes twelve taps and times eight choices, may use the HB1
       and HB2 delay cells, keeps the current hang when no choice beats it,
       and repeats its rounds until no macro changes. The macro leads by
       22.4 ps at SS and 38.1 ps at FF.

ECO route
---------

The ECO's first route on the layout of run 05 left 331 markers at the
east-facing partial-sum pin edge (run 06). The attempts, each judged by the
markers that the route left:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Attempt
     - Layout of run 05, or an intermediate rebuild
     - Released layout
   * - New cells placed by the mean of their pins (run 06)
     - 331 with seed 0, 0 with seed 1
     - 0 with each seed from 0 to 3
   * - Each new driver of a write pin level with its pin, 0.5 um out
     - 0 with seeds 0, 2 and 3, 59 with seed 1; on the first rebuild 107
       router violations and 238 markers in the macros
     - not run
   * - Drivers 1.5 um out, and every new cell kept 1.5 um from the edges
     - on an intermediate rebuild 0 with seeds 0 and 2, 294 and 290 with
       seeds 1 and 3; 267 with 1 um and 280 with 2 um (seed 0)
     - 255 to 275 with every seed from 0 to 7
   * - The same, with M5 to M7 blocked over the pin edges at global route
     - not run
     - 265
   * - Drivers 0.5 um out, and the frozen nets within 1 um of the edges
       routed again
     - 1,241 on an intermediate rebuild
     - not run

Runs inside the stage used 8 threads, the trial routes outside it 4. With
the drivers held in front of the pins, the router dropped vias onto the pins,
inside their keep-outs, even where the nets' global routes led out along M4.
With the new cells placed by the mean of their pins, the released layout
routes with every seed tried. So the stage keeps its placement of run 06,
routes once and stops on any marker, and the seed fallback is gone. The cause
of the markers on the layout of run 05 was not found. They depend on the
frozen routes at that pin edge, so a later ECO there may meet them again.

Timing models for scan shift
----------------------------

``make views`` now writes a Liberty model of each version in scan shift mode
at SS, TT and FF, from ``constraints/shift.sdc`` without its driving cells,
one corner a session, beside the functional models (now
``pisolite_npu_func_*.lib``). The view checks pass on both versions: every
port is a pin, every input on a clock has setup and hold, every output a
clock-to-output arc, and the scan outputs' clock-to-output falls from SS to
FF::

    PASS  scan_out[0]:clock_to_output_late       SS 382.9 > TT 284.1 > FF 230.9 ps
    PASS  scan_out[0]:clock_to_output_early      SS 363.2 > TT 269.5 > FF 219.5 ps

The shift models hold the same arcs as the functional ones, to within 1 ps.
The library's scan flops check setup and hold on both data inputs whatever
the scan enable is, so the case analysis on ``scan_en`` removes no arc, and
``shift.sdc`` budgets every port as ``func.sdc`` does. The ECO's models agree
with the frozen block's to within 0.5 ps.

Mutants
-------

Run 08 proved the mutant ``rtl/npu_expand.sv:86`` from reset with the model
checker. The mutant ``rtl/npu_project.sv:74`` stays undecided, and the
block's equivalence job is undecided on both.

Clean rebuild and sign-off
--------------------------

A first clone, of commit ``416cfe1``, passed every check of the frozen
block but ``record``, because the new ``die_aspect`` figure was not yet in
``runs/signoff.csv``. Commit ``212fea1`` records it. The clone of ``e30ca8d``
then ran ``make signoff`` in 38 min 49 s. Both routed DEFs are byte for byte
those of the working checkout, and ``make views`` in the clone wrote the same
arcs as the views behind ``doc/handoff.rst``.

.. list-table::
   :header-rows: 1

   * - Step
     - Frozen block
     - ECO
   * - Own checks
     - clock report 48 of 48, reset bound 0 unbound, floorplan check
       passed (53.9% starting, SLVT 8.9%), equivalence with the RTL, 16
       chains shifted, reset from X
     - macros at the frozen origins (54.3% starting, SLVT 12.1%), the
       moved-macro case rejected, equivalence with the patched RTL, 16
       chains shifted, reset from X
   * - Sign-off
     - ``PASS``: 29 checks passed, 5 not applicable
     - ``PASS``: 30 checks passed, 4 not applicable
   * - Instances added, moved, removed, resized
     -
     - 757, 0, 74, 0

The frozen block's lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 47 s
    PASS  grid         7 of 7 items passed, 55 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    6 of 6 items passed, 71 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  bench        16 of 16 items passed, 109 s
    PASS  macros       15 of 15 items passed, 138 s
    PASS  crossings    6 of 6 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 204 s
    PASS  parasitics   3 of 3 items passed, 245 s
    PASS  electrical   13 of 13 items passed, 246 s
    PASS  slack        42 of 42 items passed, 253 s
    PASS  corners      11 of 11 items passed, 254 s
    PASS  lvs          7 of 7 items passed, 364 s
    PASS  routing      5 of 5 items passed, 480 s
    PASS  power        4 of 4 items passed, 606 s
    PASS  gatesim      24 of 24 items passed, 612 s
    PASS  mutants      2 of 2 items passed, 678 s
    PASS  ir           2 of 2 items passed, 716 s
    PASS  drc          3 of 3 items passed, 755 s
    PASS  rtl          7 of 7 items passed, 761 s
    PASS  constrained  19 of 19 items passed, 818 s
    PASS  clocks       16 of 16 items passed, 818 s
    PASS  exceptions   3 of 3 items passed, 818 s
    PASS  sdc          23 of 23 items passed, 819 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pisolite_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's lines differ in ``lock`` (1 item), ``frozen`` (5 of 5 passed),
``goals`` (6 of 6, with the instance goal) and ``record`` (20 of 20), and
end::

    SIGNOFF PASS pisolite_npu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Slack in ps, frozen block (ECO where it differs):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +37.4 (+37.5)
     - +29.9
   * - func
     - TT
     - +239.6 (+239.5)
     - +15.7
   * - func
     - FF
     - +308.1 (+308.6)
     - +5.0
   * - shift
     - SS
     - +681.1
     - +29.9
   * - shift
     - TT
     - +766.8
     - +15.7
   * - shift
     - FF
     - +814.6
     - +5.0

The worst setup path is still the output stage's token register into a
requantizer. The worst hold is the ring port ``ring_in_data[1]`` into
``u_ring`` at FF, with 11.0 ps inside ``clk``.

Against run 07:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 09
   * - Setup at SS, frozen and ECO
     - +39.2, +39.2 ps
     - +37.4, +37.5 ps
   * - Hold at FF, both
     - +10.0 ps
     - +5.0 ps
   * - Hold at SS, both
     - +28.9 ps
     - +29.9 ps
   * - Core area
     - 27,549.9 um²
     - 27,436.5 um²
   * - Starting utilization
     - 53.6%
     - 53.9%
   * - Placed cells, frozen and ECO
     - 53,030, 53,864
     - 53,410, 54,093
   * - Cell area, frozen and ECO
     - 7,938.3, 8,018.4 um²
     - 7,969.2, 8,031.9 um²
   * - Hold buffers
     - 2,201
     - 2,414 (111 at SRAM inputs)
   * - Wire length, frozen and ECO
     - 413,207, 421,728 um
     - 402,528, 409,685 um
   * - Power, frozen and ECO
     - 92.6, 92.9 mW
     - 93.0, 93.2 mW
   * - IR drop, frozen and ECO
     - 1.23%, 1.24%
     - 1.23%, 1.24%
   * - SRAM clock lead
     - 23.3 to 37.6 ps
     - 22.4 to 38.1 ps
   * - Port-register skew
     - 5.4 ps
     - 9.8 ps
   * - ECO instances added, removed
     - 910, 76
     - 757, 74

Release runs
------------

``signoff run --release`` then ran on both configurations in the same
clone, each in its own output folder. A release allows nothing open and no
pending row. Both end as the sign-off did::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pisolite_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 322 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pisolite_npu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not checked
-----------

* The views were not compared with the chip top's own timing: no top
  exists in this project.
* The accumulate slacks in the README come from the flow's extraction, not
  from the sign-off command's parasitics as in run 06.
* The weight mutant stays undecided (run 08).
