Release 1.1
===========

Run ``10``: the SRAM clocks gated by their enables, the scan chains ordered
again after the clock tree, and the late change made again on the new
layout. A fresh clone of commit ``dc298c2``, placed beside the locked limits
with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record`` at
the default of 8 threads, and then ``signoff run --release`` on both
configurations. Both configurations gave ``SIGNOFF PASS``, with the
lock check passing and ``record`` writing their figures to
``runs/signoff.csv``. ``make signoff`` took 21 min 9 s from the empty build
folder. The release runs then passed on both, with ``lock`` and ``record``
passing (7 min 16 s and 9 min 19 s)::

    SIGNOFF PASS pisolite_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pisolite_npu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The same commit was built twice in this way, each time from a fresh clone
with an empty build folder, and both runs wrote the same
``runs/signoff.csv``. The figures below come from the second.

An earlier clone of commit ``12fdcb9``, whose ECO did not yet route, gave
the frozen block ``SIGNOFF PASS`` and passed its release run in 12 min 23 s.
The frozen block's flow did not change after it, and the later clone
rebuilt the same layout.

Layout
------

.. image:: images/pisolite_npu_routed.png
   :width: 600
   :alt: Routed frozen block of release 1.1

The routed frozen block of this run (``make routed-picture`` on the release
build): the macro wall along the south edge, in the same places as in
release 1.0, and the logic band above it.

Baseline under the new limits
-----------------------------

The locked limits now count 4 mW in every SRAM macro beyond its view's own
power, where release 1.0 was signed off with 1.1 mW added to the
single-port macros only. Release 1.0's layout (commit ``e30ca8d``) measured
under the new limits, in a ``--only lock,power,ir`` run::

    pass total: 143.8 mW on the run test=workload, mode func, corner TT
    pass drop/VDD: 2.0229 % (at most 3), 14.2 mV at u_psum/g_ram[3].u_ram/u_macro
    figures: power_mw=143.76 clock_power_mw=4.8122 sequential_power_mw=9.4355
             combinational_power_mw=6.2202 macro_power_mw=123.29 leakage_power_mw=2.1529

SRAM clock gates
----------------

Each wrapper gates its macro's clock through ``npu_clock_gate``: ``clk`` of
a single-port macro by its chip enable, ``rclk`` and ``wclk`` of a two-port
macro by its read and write enables, with the scan enable holding the gates
open. A macro sees an edge in exactly the cycles in which it is enabled. The
locked bench passes unchanged, a tile still takes 11,001 cycles at ``S = 2``,
and the new unit benches ``npu_sram_gate`` and ``npu_table_pair`` check the
rule at every macro clock pin in every cycle and the table pair's read
register while both macro clocks stand still. ``make unit-gate-fails`` shows
them failing on an ungated clock, on a write gate whose test enable is held
high and on a read register that loads in every cycle.

The clock tree stage lifts each gate's clock pin and hangs the gate from a
tap of the register tree, through delay cells and a driver that stays 3 um
clear of the macro's pin edge. Three attempts came before the hang that
closed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Hang
     - Routed leads (window 20 to 40 ps)
   * - Gate, two delay cells and driver in a row at the macro
     - The far macros reached the window from no tap: the gate adds about
       one cell's delay, and every hang went to the tree's first leaf
   * - Gate and one delay cell at the macro
     - 2 of 40 outside (``u_psum/g_ram[0]`` ``wclk`` 43.3 ps at SS). The long
       wire from the first leaf to the east end of the wall is mostly wire
       delay, so those leads were 15 ps apart at SS and FF
   * - Gate at the tap, cells along the way, root net as a tap
     - 12 of 40 outside. Hangs from the root's net stood on the macro wall
       and were legalized away from their wire
   * - Gate at the tap, cells along the way, strong gates, no root net
     - All 40 inside after the routed trim (below)

In the hang that closed, each cell drives an equal share of the wire, as the
tree's own buffers do, and the spread between SS and FF fell to about 5 ps.
The macros at the east end of the wall take no delay cell and a gate of
drive 2 or 3, and the depthwise tables beside the root take three. After
routing, seven hangs lay within 3 ps of the window's edge, and the finish
stage trimmed them by giving their cells other threshold flavours of the same
footprint, which leaves the routing as it is::

    trimmed u_obuf/u_ram0/u_macro/clk: lead 29.8 and 33.1 ps at SS and FF, was 56.9 and 42.5
    trimmed u_psum/g_ram[2].u_ram/u_macro/rclk: lead 27.9 and 26.0 ps at SS and FF, was 41.3 and 30.7

``make clock-report`` on the routed layout: 48 of 48 checks pass, with the
SRAM leads between 24.2 and 36.8 ps at SS and FF. The enables now
reach gates whose clock leads the macro by the hang. They come from
registers, and their worst setup slack at the gates was about 410 ps after
the clock tree, so neither the RTL nor the placement needed a change, and
there is no exception.

Scan restitch
-------------

The chains are still cut at placement, west to east. Once the tree stands,
before any repair, each chain is ordered again with the same flops, so that
no hop's capture clock lags its launch clock by more than the launching
flop's clock to output, less the SI hold, the 8 ps uncertainty and the
repair's 10 ps margin. The walk starts from the latest clock and goes to the
nearest flop that meets the rule, keeping 5 ps more where it can, and the
end of each chain stays off a crossing's first stage::

    scan restitch: 0 hops break the lag rule
    scan restitch: hops timed at FF, worst hold slack 6.5 ps, 1 under 10 ps
    scan restitch: hop wire 22083.9 um before, 19467.3 um after

``make hold-report`` on the routed frozen block:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Hold buffers
     - Release 1.0 (run 09)
     - Release 1.1 (run 10)
     - Target
   * - SRAM inputs
     - 111
     - 157
     -
   * - Scan hops
     - 1,584
     - 24
     - at most 300
   * - Ports
     - 569
     - 395
     -
   * - Registers
     - 150
     - 142
     -
   * - Total
     - 2,414
     - 718
     -

``make scan-chains-check`` checks the chains on the placed DEF and on the
final DEFs: 16 chains, chain 15 on ``ring_clk``, the core chains within one
flop of each other and no chain ending on a crossing's first stage. ``make
scan-chains-fails`` shows it failing on a broken copy. In run 10 ``make
scan-sim`` shifted all 16 chains of the routed frozen netlist, and ``make
eco-own-checks`` all 16 of the ECO's (``PASS  scan shift: 16 chains`` for
each).

Sign-off
--------

Both configurations were judged from the same clean build, in
``make signoff SIGNOFF_FLAGS=--record``. The check lines of both runs, with
the times left out:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Frozen block
     - ECO
   * - ``rebuilt``
     - N/A: no [[rebuilt]] view is listed
     - N/A: no [[rebuilt]] view is listed
   * - ``frozen``
     - N/A: the configuration freezes nothing
     - PASS, 5 of 5 items passed
   * - ``lock``
     - PASS, 3 of 3 items passed
     - PASS, 2 of 2 items passed
   * - ``antenna``
     - N/A: the kit has no antenna rules
     - N/A: the kit has no antenna rules
   * - ``placement``
     - PASS, 4 of 4 items passed
     - PASS, 4 of 4 items passed
   * - ``grid``
     - PASS, 7 of 7 items passed
     - PASS, 7 of 7 items passed
   * - ``size``
     - PASS, 2 of 2 items passed
     - PASS, 2 of 2 items passed
   * - ``structure``
     - PASS, 6 of 6 items passed
     - PASS, 6 of 6 items passed
   * - ``design``
     - PASS, 14 of 14 items passed
     - PASS, 14 of 14 items passed
   * - ``bench``
     - PASS, 16 of 16 items passed
     - PASS, 16 of 16 items passed
   * - ``macros``
     - PASS, 15 of 15 items passed
     - PASS, 15 of 15 items passed
   * - ``coverage``
     - PASS, 3 of 3 items passed
     - PASS, 3 of 3 items passed
   * - ``equiv``
     - PASS, 6 of 6 items passed
     - PASS, 6 of 6 items passed
   * - ``crossings``
     - PASS, 6 of 6 items passed
     - PASS, 6 of 6 items passed
   * - ``parasitics``
     - PASS, 3 of 3 items passed
     - PASS, 3 of 3 items passed
   * - ``electrical``
     - PASS, 13 of 13 items passed
     - PASS, 13 of 13 items passed
   * - ``slack``
     - PASS, 39 of 39 items passed
     - PASS, 39 of 39 items passed
   * - ``corners``
     - PASS, 11 of 11 items passed
     - PASS, 11 of 11 items passed
   * - ``lvs``
     - PASS, 7 of 7 items passed
     - PASS, 7 of 7 items passed
   * - ``routing``
     - PASS, 5 of 5 items passed
     - PASS, 5 of 5 items passed
   * - ``gatesim``
     - PASS, 24 of 24 items passed
     - PASS, 24 of 24 items passed
   * - ``power``
     - PASS, 4 of 4 items passed
     - PASS, 4 of 4 items passed
   * - ``drc``
     - PASS, 3 of 3 items passed
     - PASS, 3 of 3 items passed
   * - ``mutants``
     - PASS, 2 of 2 items passed
     - PASS, 2 of 2 items passed
   * - ``ir``
     - PASS, 2 of 2 items passed
     - PASS, 2 of 2 items passed
   * - ``constrained``
     - PASS, 19 of 19 items passed
     - PASS, 19 of 19 items passed
   * - ``clocks``
     - PASS, 16 of 16 items passed
     - PASS, 16 of 16 items passed
   * - ``exceptions``
     - PASS, 3 of 3 items passed
     - PASS, 3 of 3 items passed
   * - ``sdc``
     - PASS, 23 of 23 items passed
     - PASS, 23 of 23 items passed
   * - ``rtl``
     - PASS, 7 of 7 items passed
     - PASS, 7 of 7 items passed
   * - ``levels``
     - N/A: no macro is a hardened block with a gds and no netlist
     - N/A: no macro is a hardened block with a gds and no netlist
   * - ``goals``
     - PASS, 6 of 6 items passed
     - PASS, 6 of 6 items passed
   * - ``faults``
     - N/A: no [[fault]] is listed for this run
     - N/A: no [[fault]] is listed for this run
   * - ``record``
     - N/A: 17 figures were written to runs/signoff.csv, not compared
     - N/A: 18 figures were written to runs/signoff.csv, not compared

The verdicts::

    SIGNOFF PASS pisolite_npu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pisolite_npu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Slack in ps at sign-off:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Mode
     - Corner
     - Setup, frozen
     - Hold, frozen
     - Setup, ECO
     - Hold, ECO
   * - func
     - SS
     - +41.0
     - +28.0
     - +37.3
     - +28.0
   * - func
     - TT
     - +215.0
     - +16.8
     - +215.7
     - +16.8
   * - func
     - FF
     - +285.3
     - +7.2
     - +285.6
     - +7.2
   * - shift
     - SS
     - +586.7
     - +28.0
     - +586.7
     - +28.0
   * - shift
     - TT
     - +698.3
     - +16.8
     - +698.3
     - +16.8
   * - shift
     - FF
     - +760.6
     - +7.2
     - +760.6
     - +7.2

The worst hold is at FF on the ring port ``ring_in_data[5]`` (+7.2 ps), and
+10.0 ps inside ``clk``.

The accumulate slack at SS on sign-off's own parasitics, with the sign-off
run's constraints and derates:

* frozen block: +139.2 ps at the partial-sum write pins (+39.2 ps with the
  100 ps kept for the change) and +234.0 ps at ``u_output/sum_in``;
* ECO: +37.3 ps at the write pins
  (``u_psum/g_ram[0].u_ram/u_macro/wdata_in[6]``) and +48.5 ps at
  ``u_output/sum_in``, the saturating logic now standing on both paths.

Each comes from a copy of that configuration's sign-off timing script for
func at SS, cut after it reads the constraints and the parasitics, with a
report of the two groups of end points added (frozen block on the layout
of its release run).

Figures against release 1.0 (run 09 and the baseline). Power is that of
sign-off's workload run at TT, under the current limits except in the run 09
column, which used the earlier macro power:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - 1.0 under the new limits
     - 1.0 (run 09)
     - 1.1 frozen (run 10)
     - 1.1 ECO (run 10)
   * - Power, mW
     - 143.8
     - 93.0
     - 100.4
     - 100.7
   * - SRAM macros, mW (each with 4 mW added)
     - 123.3
     - 72.5
     - 81.0
     - 81.0
   * - Sequential, mW
     - 9.4
     - 9.4
     - 9.4
     - 9.4
   * - Combinational, mW
     - 6.2
     - 6.2
     - 6.2
     - 6.5
   * - Clock tree, mW
     - 4.8
     - 4.8
     - 3.75
     - 3.75
   * - Leakage, mW
     - 2.15
     - 2.15
     - 2.14
     - 2.14
   * - Static IR drop
     - 2.02%
     - 1.23%
     - 1.46%
     - 1.47%
   * - Cells synthesized
     -
     - 46,696
     - 46,432
     - 47,559
   * - Cells placed
     -
     - 53,410
     - 51,522
     - 52,337
   * - Cell area, um²
     -
     - 7,969.2
     - 7,817.7
     - 7,892.8
   * - Hold buffers (``make hold-report``)
     -
     - 2,414
     - 718
     - not counted
   * - SLVT share
     -
     - 8.9%
     - 10.5%
     - 11.4%
   * - SRAM clock lead, ps
     -
     - 22.4 to 38.1
     - 24.2 to 36.8
     - tree unchanged
   * - ECO instances (at most 1,000)
     -
     - 757
     -
     - 909

The SRAM macros' own power fell from 59.3 mW to 17.0 mW (123.3 and 81.0 mW
less the 64 mW that the limits add). The partial-sum register files take
12.7 mW of it, because their ports are busy in about half the cycles.

ECO on the new layout
---------------------

The register file model's preset of the saturation case now arms by time,
at the first write eight clock periods or more after the one before it. With
``wclk`` gated there were no idle edges to count, and the run failed with
``regfile expect: the run ended before write 5 of word 34``. On the gated
RTL the run now takes the preset in all four macros and writes the expected
words::

    1539.448 ns  regfile preset: write 4 of word 34 takes 80000a8c7ffff573 in place of 00000279000016c9
    1755.395 ns  regfile expect: write 5 of word 34 is 800008ff7fffffff as expected (entry 0)

``make eco-saturate-sim`` runs the same case on the ECO's routed netlist and
passes only when all four macros take the preset and write their words.
In run 10 it passed on the ECO's routed netlist::

    PASS  eco-saturate-sim: 4 of 4 macros took the preset and wrote the expected word

The netlist run took 4,288 clock cycles, and the same case took 4,277 on
release 1.0's ECO netlist. The difference was not investigated.

The ECO adds 549 cells of new logic to the routed frozen database, and its
first route failed as on the layout of run 05::

    ECO: 142 router violations, 229 markers inside macro outlines

Every marker lay at a partial-sum pin edge: shorts between new nets on the
M5 track over the pins and on M6, and spacing, end-of-line and cut faults of
M4 pin shapes against the macros' M4 supply straps. The route had put 81 V4
vias onto register file pins inside the V4 keep-out strips, where release
1.0's ECO had none. The router's log showed the cause. Its violations fell
from 180 to 99 in the first two optimization iterations and rose to 286 and
451 in the next ones, in which it also reroutes frozen wires along the pin
edges, and the route ended there. The trials, each on the same placement:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Route of the ECO
     - Result
   * - As before (up to 64 iterations)
     - 142 violations, 229 markers inside macros
   * - Without the V4 keep-out strips
     - 48 violations, 395 markers inside macros
   * - Vias inside pins only up to M3
     - 107 violations, 227 markers
   * - Stopped after 1, 2 or 3 iterations
     - 7, 4 and 156 violations
   * - Stopped after 2 iterations, seeds 1 to 3
     - 4 violations each, at two spots beside the west-facing pin edges
       where new cells crowd the edge ("more nets than tracks")
   * - Stopped after 2 iterations, new cells kept 1 um off every pin edge
     - 0 violations, 0 markers

The ECO now keeps its new cells out of a 1 um strip outside every macro pin
edge while they are legalized, and its route stops after two optimization
iterations. It closes on its first attempt, with no seed loop. The clock
hangs of the partial-sum macros keep their drivers 3 um off the pin edges,
and their gates and delay cells stand at the tap, away from them.

The ECO stage's log in run 10, with slack on the flow's own extraction::

    ECO cells: 909 added, 0 moved, 0 resized, 94 removed
    ECO repaired: setup SS worst 26.68 ps, total negative 0.00 ps
    ECO: 0 router violations, 0 markers inside macro outlines
    ECO routed: setup SS worst 29.24 ps, total negative 0.00 ps
    ECO routed: hold SS worst 28.82 ps, total negative 0.00 ps
    ECO routed: hold FF worst 6.17 ps, total negative 0.00 ps

The 909 added instances are the 549 cells of the new logic and 360 cells of
its timing repair. Sign-off counts the same (``goals``: ``eco_instances``
909, at most 1,000), with 94 cells removed, none moved or resized and 1,454
nets routed again. Its ``frozen`` check finds 0 changes to ports, pins, pin
order, outline and clock tree. The ECO has 47,559 synthesized cells and
52,337 placed, 7,892.8 um² of cell area, 11.4% SLVT, and a static IR drop
of 1.47%.

Mutant proof
------------

``rtl/npu_project.sv:74`` is now proved. The lemma ``project_table_hold``
proves on the sequencer and the table pair alone that the projection table's
read data holds from a part-0 load to the part-1 load after it (pdr, 4 s),
and it fails at step 39 on a sequencer that also reads on part 1. The weight
mutant's harness assumes the lemma and closes by k-induction after one step
in 3 s. ``make mutant-proofs`` passes in 9 minutes with both mutants proved.
The block-level equivalence job was not run again.

Sign-off's mutant draw on the gated RTL keeps one more survivor: the write
gate's test enable stuck at 1, which clocks ``wclk`` in every cycle and
changes no output. ``npu_sram_gate`` fails on it (``make unit-gate-fails``).

Not run
-------

* ``make mutant-equivalence``, the block-level equivalence job on the two
  mutants, was not run on the gated RTL. It stayed undecided in run 08.
* ``make hold-report`` counts the frozen block only. The ECO's hold buffers
  were not counted by kind.
* The ECO's netlist run of the saturation case takes 4,288 clock cycles,
  against 4,277 on release 1.0's ECO netlist. Both pass; the cause of the
  difference was not looked for.
* The restitch predicts each hop's hold from the loads and slews of the old
  hops. Once the new hops stood, the timer's hold slack of the hops lay
  -21.0 to +86.6 ps off that prediction at FF (-49.2 to +145.3 ps at SS),
  and one hop came out at 6.5 ps against 10.1 ps predicted, under the
  repair's 10 ps margin, and was left to the hold repair that follows. The
  prediction was not improved.
