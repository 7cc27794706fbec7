Release 1.2
===========

Run ``11``: spare-cell groups in the frozen block, the late change made
again on that layout, and ``commit_overrun`` made write-one-to-clear as a
metal-only change on the late change's routed database. Three versions are
built from one checkout: the frozen block (``pisolite_npu``), the late change
(``pisolite_npu_eco``) and the metal-only change (``pisolite_npu_metal``).

A fresh clone of commit ``c1bc286``, placed beside the locked limits with an
empty build folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``,
which took 87 min 30 s while CI, a trial sign-off and the hand-off views ran
beside it on the machine. The clone then took the commits up to ``558f619``,
which change no input of a layout, and ran ``make views compare-release
compare-release-fails compare-models-fails``, ``make routed-picture
spares-picture`` and ``signoff run --release`` on the three configurations::

    SIGNOFF PASS pisolite_npu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pisolite_npu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pisolite_npu_metal (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    release, frozen block: SIGNOFF PASS pisolite_npu: 29 passed (lock 3 of 3, record 19 of 19)
    release, ECO: SIGNOFF PASS pisolite_npu_eco: 30 passed (lock 2 of 2, record 20 of 20)
    release, metal-only change: SIGNOFF FAIL pisolite_npu_metal: 29 passed; failed: frozen (lock 2 of 2, record 24 of 24)

Release 1.2 is commit ``558f619``. The metal-only change is not signed off:
its one open item is the ``tool:`` row of ``frozen`` described below, and
its release run fails for that row, as a release run admits no open item.

.. image:: images/pisolite_npu_routed.png
   :width: 600
   :alt: Routed frozen block of release 1.2

The routed frozen block of this run (``make routed-picture``).

Slack in ps at sign-off, setup/hold:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode, corner
     - Frozen block
     - ECO
     - Metal-only change
   * - func SS
     - +41.6/+28.1
     - +41.6/+28.1
     - +41.6/+28.1
   * - func TT
     - +220.0/+16.8
     - +220.6/+16.8
     - +220.6/+16.8
   * - func FF
     - +295.4/+8.6
     - +295.9/+8.6
     - +295.9/+8.5
   * - shift SS
     - +583.4/+28.1
     - +583.4/+28.1
     - +534.6/+28.1
   * - shift TT
     - +694.7/+16.8
     - +694.7/+16.8
     - +665.3/+16.8
   * - shift FF
     - +756.6/+8.6
     - +756.6/+8.6
     - +737.4/+8.5

Against run 10:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 10, frozen
     - Run 11, frozen
     - Run 11, ECO and metal
   * - Power (mW, TT workload)
     - 100.41
     - 100.69
     - 100.94 and 100.94
   * - Macros, sequential, combinational, clock, leakage
     - 81.03, 9.43, 6.20, 3.75, 2.14
     - 81.03, 9.44, 6.15, 4.06, 2.14
     - 81.04, 9.42, 6.41 (6.42), 4.06 (4.07), 2.14
   * - Static IR drop
     - 1.46%
     - 1.46%
     - 1.47%
   * - Hold buffers (scan hops)
     - 718 (24)
     - 873 (18)
     - 873 (18)
   * - SLVT share of cells
     - 10.5%
     - 10.4% (placed database)
     - 10.1% and 10.1% (final DEFs)
   * - Band density, starting utilization
     - 61.0%, 53.7%
     - 61.2%, 54.0% (spares counted)
     - the frozen block's
   * - Cells synthesized, placed
     - 46,432, 51,522
     - 46,432, 51,867
     - 47,559 and 47,507 synthesized, 52,697 placed
   * - Cell area
     - 7,817.7 um²
     - 7,856.4 um²
     - 7,934.7 um²
   * - SRAM clock lead at SS and FF
     - 24.2 to 36.8 ps
     - 24.7 to 36.7 ps
     - the frozen block's tree
   * - Port-register skew
     - 13.7 ps
     - 13.0 ps
     - the frozen block's tree

The clock tree gained 0.3 mW, because the spare groups stand among the flops
and stretch the leaf nets a little. The metal-only change's shift setup at
SS falls by 49 ps, on the ring's scan path into ``commit_overrun``, whose
data now passes through the spare gates and their longer wires; it keeps
534.6 ps of a 10 ns period.

Trial layout
------------

The trial layout was built in the working build folder from the sources of
commits ``f616f0c`` to ``7b0a3b6`` before the release runs, and measured the
two figures that had little room.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 10
     - Trial
     - Limit
   * - Band density, synthesized cells and spares
     - 61.0%
     - 61.2%
     - 62%
   * - Starting utilization, spares included
     - 53.7%
     - 54.0%
     - 54% within 1 point
   * - Late change's instances added and moved
     - 909
     - 924
     - 1,000
   * - Frozen block's sign-off (whole run)
     - PASS
     - PASS, setup SS +41.6 ps, hold FF +8.6 ps, 100.69 mW
     -

Spare groups
------------

.. image:: images/pisolite_npu_spares.png
   :width: 600
   :alt: Spare groups over the placed frozen block

The picture (``make spares-picture``) shows the 37 groups as grey bars among
the macros; the other cells are left out. ``make check-spares`` on the three final DEFs::

    frozen block:
    PASS  every spare group complete (37 of 37)
    PASS  every spare input on a tie net (777 inputs)
    PASS  every spare output open (407 outputs, tie outputs on spare inputs only)
    PASS  every flip-flop within 30 um of a complete group (8905 flip-flops, the worst
          u_expand/product[1][6][14]$_DFF_P_ at 25.89 um from spare_30)
    late change: 11 passed, 0 failed, every spare at its master, place and orientation
    metal-only change:
    PASS  every listed spare connected (22 listed)
    PASS  every unused spare input on a tie net (385 unused spares)
    PASS  every spare at its master, place and orientation in the reference (407 spares)
    note  reach left, not judged: 32 of 37 groups complete without the used spares, the
          worst flip-flop u_stream_in/beat_data[86]$_DFF_P_ at 54.41 um from spare_32
    planted: group spare_31 removed
    FAIL  spare groups: 37 in the reference, 36 in the DEF, missing spare_31
    FAIL  every flip-flop within 30 um of a complete group: 287 of 8905 farther or unplaced
    planted: spare_00_aoi22/A1 taken off spare_00_low
    FAIL  every spare input on a tie net: 1 of 777 not (spare_00_aoi22/A1 in no net)

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Groups
     - 37
   * - Spare cells
     - 407 (37 tie cells among them)
   * - Area
     - 43.16 um² (0.55% of the cell area)
   * - Leakage at TT
     - 47 nW, from the cells' unconditional leakage groups
   * - Worst flop distance to a complete group
     - 25.89 um (``u_expand/product[1][6][14]``, group 30), rule 30 um

Late change on the new base
---------------------------

The late change was made again with the same scripts on the new frozen
database. It adds 924 instances and moves none (94 frozen cells removed), and
uses and moves no spare (``make check-spares``). Its first route left six
markers above the third partial-sum macro, on three frozen nets that the
router had ripped up and two new ones. The stage removes the wires of the
nets that markers name and routes them once more. With two iterations that
pass left one V5 cut spacing between two vias of the frozen net ``_011646_``,
which the stage counted apart as inside a macro outline and sign-off's
routing check failed in the trial. The cleanup pass now runs eight
iterations, which it can afford with only five nets to route, and leaves no
marker anywhere. The stage now fails on any marker left after its passes,
inside macro outlines too. The route runs once, with no seed search or
second attempt.

Metal-only change
-----------------

The patched RTL was synthesized as the late change's was, and the fan-in cone
of ``commit_overrun``'s next state was taken back to 20 register outputs (16
cells). Mapped onto the spare masters alone, it takes 22 gates: eight NAND2,
nine NOR2, four inverters and an AOI22. Each gate took the free spare of its
master nearest the places of its nets, which used 22 spares in five groups
(21, 22, 30, 31 and 36), all near the ring at the west end of the band. The
register's data pin moved to the new logic, and its old input net keeps its
driver and no load.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - Spares used
     - 22 of 407, in groups 21, 22, 30, 31 and 36
   * - Nets routed again
     - 28: 21 new nets, the output net, the five tie nets of the used groups
       and the register's old input net
   * - Nets branched
     - 20 register output nets, each with a branch from its driver
   * - Nets rerouted (sign-off figure)
     - 48, equal to the change's list (goal ``metal_nets_rerouted``)
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - Layers drawn on
     - M2, M3, M4, M5 and VIA12, VIA23, VIA34, VIA45 (``route_splice.py``
       refuses any other)
   * - Layers held
     - V0, M1, V5, M6, V6, M7; the new VIA12 covers on M1 lie inside their
       pins (``make check-via-covers``: 86 vias)

The first held route branched every register net from the old pin nearest
its new pins. At the input pins of a dense AND4, a branch's via then stood at
end-of-line distance from a neighbouring net's old via, and one AND4 pin was
shut in by its own net's old via. Branching from each net's driver, and
passing over a pin that the router finds shut in, left no router violation
outside the macro outlines and no open or short in the spliced layout. One
branch touches its own net's old wire a second time and closes a loop of one
net (``_008636_``), which is redundant metal, not an open or a short, and the
finish stage counts it apart.

Sign-off's ``frozen`` check passes every item but ``layer/M1``::

    fail layer/M1: 48 changes: _000073_ (VIA12 new at 58.347 111.429), ...

It counts the M1 cover of every new VIA12 as an M1 change. A V1 via can't
reach an M1 pin without one, and each cover lies inside a pin of its own net,
so the M1 mask is unchanged. The item stays open in ``signoff/pending`` as a
``tool:`` row, and ``make check-via-covers`` stands in for it
(``make check-via-covers-fails`` sees it fail on a via moved 0.054 um off its
pin).

Items left open at release 1.1
------------------------------

Saturation run. The 11 cycles come from the simulator, not from the design.
The saturation run (``+test=stalls +seed=2 +case=saturate``) takes 4,277
``clk`` cycles in Verilator (``tests/run_bench.sh``) and 4,288 in the
simulator of ``make eco-saturate-sim``, on both releases' patched copies at
RTL and on each release's synthesized ECO netlist, and each simulator's trace
is the same between the two releases. The testbench draws its stalls, junk
data and ring gaps from one shared random state, and the two simulators hand
the draws to the processes in a different order (at 3.301 ns the flush
header is ``a54c2cff`` in one and ``3aa84e56`` in the other). They also
evaluate the two ``random32()`` arguments of ``ring_commit`` in opposite
order. The final ring reads then end one ring cycle (10 ns) apart. Run 10's
4,288 is the simulator's figure and 4,277 Verilator's. Release 1.0's routed
ECO netlist was not run again, so that route to 4,277 is inferred. Cycle
counts of this testbench can't be compared across simulators.

Hold buffers of every version. ``make hold-report`` now reports each
version from its own DEF and SPEF, and fails unless the metal-only change
keeps the late change's buffers (``make hold-report-fails`` renames one and
sees it fail).

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Kind
     - Run 10, frozen
     - Run 11, each version
     - Endpoints
   * - SRAM inputs
     - 157
     - 177
     - 175
   * - Scan hops
     - 24
     - 18
     - 15
   * - Ports
     - 395
     - 492
     - 303
   * - Registers
     - 142
     - 186
     - 142
   * - Total
     - 718
     - 873 (63.1 um²)
     -

The three versions have the same 873 buffers, because the late change's
hold repair found nothing to fix and the metal-only change adds no cell
(``PASS  metal hold buffers: 873 buffers, 63.1 um2, as in build/hold_buffers/eco.rpt``).
The new layout needs 97 more port buffers than run 10's; FF hold is +8.6 ps
against +7.2 ps.

Mutant equivalence. ``make mutant-equivalence`` ran on the current RTL
(20 min 2 s in all). Both mutants stay undecided: ``INCONCLUSIVE (exit 2):
budget-exhausted`` at 582 s, with no relation found between the registers.
Both stay proved by ``make mutant-proofs``.

Hand-off views. ``make views`` wrote and checked the three sets, the metal
abstract is the same as the frozen block's in outline, pins and
obstructions, and ``make compare-release`` finds all three versions unchanged
against release 1.0::

    compare-release: frozen block ended with 0, ECO with 0, metal-only change with 0

``make compare-models`` finds the functional and shift models of every
version and corner equal to within 0.09 ps (2,428 tables each), and sees a
model with one value moved 5 ps fail. At SS the frozen block's ``clk`` tree
paths in the models run from 155.7 to 249.3 ps on a rising edge over the
input slews, the shortfall that ideal clocks at the top would cause (174 to
225 ps in run 09, read another way).

Not run
-------

* ``make signoff`` and the release runs shared the machine with CI, a trial
  sign-off of the frozen block and the views, and two sign-off runs
  overlapped, so the times above are not those of a quiet machine.
* The late change's accumulate slack on sign-off's parasitics was not
  measured again. The flow's own extraction gives +33.3 ps at the write
  pins and +31.6 ps at ``sum_in`` at SS.
* The arc table of ``doc/handoff.rst`` was not written again from the 1.2
  models.
* Release 1.0's routed ECO netlist was not simulated again.
* The saturation figures of run 10 were taken with the simulator; Verilator
  gives 4,277 on both releases.
