Saturating accumulate ECO
=========================

Run ``06``: ``make eco-gds`` and the ECO's routed netlist on the frozen
layout of run 05 (``THREADS=8``), then ``make check-floorplan-eco
check-eco-macros-fails eco-picture eco-own-checks`` and ``signoff run
signoff/pisolite_npu_eco.toml --record`` (18 min 48 s). The ECO scripts are
those of commit ``d4a24ce``. Every check passed but ``goals``, where the
locked ``die_aspect`` goal stands open as for the frozen block (run 05), so
the verdict is ``SIGNOFF OPEN``. Every figure that involves the SRAMs rests
on their typical-only views and is an estimate.

.. image:: images/pisolite_npu_eco_channel.png
   :width: 300
   :alt: The partial-sum macros and the cells that the ECO added between them

The picture shows the macros from x = 140 to 200 um and the cells that the
ECO added, without the frozen cells: most sit in the accumulate channel
between the two pairs of partial-sum macros, the rest beside the output
stage's registers in the next channel and in the band above.

The check lines, in the order they finished::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 72 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  size         2 of 2 items passed, 103 s
    PASS  structure    6 of 6 items passed, 121 s
    PASS  bench        16 of 16 items passed, 164 s
    PASS  macros       15 of 15 items passed, 164 s
    PASS  design       14 of 14 items passed, 187 s
    PASS  crossings    6 of 6 items passed, 234 s
    PASS  parasitics   3 of 3 items passed, 301 s
    PASS  electrical   13 of 13 items passed, 303 s
    PASS  slack        42 of 42 items passed, 327 s
    PASS  corners      11 of 11 items passed, 338 s
    PASS  coverage     3 of 3 items passed, 347 s
    PASS  equiv        6 of 6 items passed, 351 s
    PASS  mutants      2 of 2 items passed, 360 s
    PASS  frozen       5 of 5 items passed, 396 s
    PASS  lvs          7 of 7 items passed, 562 s
    PASS  routing      5 of 5 items passed, 684 s
    PASS  gatesim      24 of 24 items passed, 685 s
    PASS  power        4 of 4 items passed, 790 s
    PASS  ir           2 of 2 items passed, 926 s
    PASS  drc          3 of 3 items passed, 928 s
    PASS  exceptions   3 of 3 items passed, 1008 s
    PASS  clocks       16 of 16 items passed, 1008 s
    PASS  constrained  19 of 19 items passed, 1008 s
    PASS  sdc          23 of 23 items passed, 1010 s
    PASS  rtl          7 of 7 items passed, 1128 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pisolite_npu_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Instances
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow
   * - Added (goal: added plus moved at most 1,000)
     - 910
     - 910: 541 of the cone, 39 from the design repair, 301 buffers and 29
       rebuilt cells from the setup repair
   * - Moved
     - 0
     - 0
   * - Removed
     - 76
     - 76 buffers between the frozen adders and their old ends
   * - Resized
     - 0
     - 0
   * - Nets routed again
     - 1,514
     -

The cone of the new logic is 541 cells of the patched netlist: the overflow
detection, the 32-bit selects of the write data and the range limit of the
final sum, from the 256 kept partial-sum nets and the 16 sign registers to
the 256 write pins and the 200 ``sum_in`` registers. No hold buffer was
added. The frozen cells stay locked and kept from sizing through every step,
so repair sizes or buffers new cells only.

Accumulate slack at SS
----------------------

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Frozen (run 05)
     - ECO placed
     - ECO repaired
     - ECO routed
   * - 256 partial-sum write pins
     - +136.8
     - -174.0
     - +27.1
     - +40.0
   * - 200 ``sum_in`` registers
     - +218.8
     - -221.0
     - +23.0
     - +45.5

Slacks in ps. The frozen and routed columns use the sign-off command's SS
parasitics and the functional constraints; the placed and repaired columns
are the flow's estimates on global routes. The worst path at func SS is
still the output stage's token register (+39.2 ps), so the block's setup
slack did not move.

Before repair the new cells lay up to 15 um from the centre of their pins,
because about 60 of them start at each lane's centre, and the frozen adders'
``FAx1`` outputs now drive long wires to them (154 ps on one ``SN`` pin).
Repair sized 1,507 new cells and added 340 buffers.

Slack by mode and corner
------------------------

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
     - +253.9
     - +16.4
   * - func
     - FF
     - +316.6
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

Static IR drop is 1.24% and power on the workload 92.9 mW (92.6 mW frozen).
The clock tree is kept cell for cell (the frozen check's ``clock_tree``
item), with skew 13.4 ps and port-register skew 5.1 ps.

Route
-----

The first detailed route, with the router's seed 0, stopped with 331 markers
at the pin edge of the partial-sum macros that face east. Two new nets shared
one M4 track out of neighbouring write pins, so one of them dropped its via
onto the pin, inside the V4 keep-out and beside the macro's supply straps
(80 cut shorts on V4, and M4 spacing to ``VDD`` and ``VSS``). Routing every
net of the four macros again, and giving the new nets M4 guides in the next
gcell or routing them first, each still left about 100 markers. The route
with seed 1 closed with none, so ``flow/eco_route.tcl`` takes a route back
when it leaves markers and tries the seeds 0 to 3 in that order.

Checks of the project
---------------------

* ``make eco-own-checks``: the routed ECO netlist is equivalent to the
  patched RTL (the equivalence check, ``scan_en`` held at 0), all 16 chains
  shift, and every control output is known after reset in both netlists.
* ``make check-floorplan-eco``: the 16 macros keep the origins and
  orientations of the frozen DEF, starting utilization 54.0%, SLVT 10.0% of
  53,864 cells. ``make check-eco-macros-fails`` shows the check failing on
  an ECO DEF with one partial-sum macro moved one site.
* ``make eco-tests-fail-frozen``: the unit testbench and the saturation run
  both fail on the frozen ``npu_psum``. The unit bench writes ``80000000``
  where ``7fffffff`` is expected, and the saturation run stops at the
  register file's check of the written word, and without that check on its
  outputs (beat 34).
* The mutants of the ECO configuration: one of the 30 drawn lands in the
  saturation logic (bit 31 of the operand in the overflow test) and is
  caught by the run ``edges``. The two survivors are those of the frozen
  block.
* ``make views``: the ECO's abstract equals the frozen one in outline, 609
  pins and obstructions, and its port arcs differ from the frozen models' by
  less than 1 ps.
