Hand-off views
==============

Pisolite-NPU goes to the chip top as a hard block of 209.952 x 131.220 um, in
three versions. The frozen block is the one signed off at RTL freeze. The
ECO is the same layout with the saturating accumulate of the late change.
The metal-only change is the ECO's layout with ``commit_overrun``
write-one-to-clear, made on spare cells in metal alone. You can build every
view that the chip integration needs for all three with ``make views``. The
views are written to ``build/views/frozen``, ``build/views/eco`` and
``build/views/metal`` and checked there. The layouts themselves are not
rebuilt, so ``make gds routed-netlist eco-gds metal-gds``, the ECO's netlist
(``make build/eco/layout/final.v``) and the metal-only change's
(``make build/metal/layout/final.v``) must have run first. Otherwise the
target stops and names the missing file. The commands for the layout tool
are described in ``tools/README.rst``.

Each version's views come from its own routed database: ``build/layout``,
``build/eco/layout`` and ``build/metal/layout``. Take the views of the
version that goes onto the chip. The frozen block's are for a chip that
keeps the RTL-freeze function, the ECO's for one that needs the saturating
accumulate, and the metal-only change's for one whose masks below Metal2 are
already made from the ECO and that needs ``commit_overrun`` cleared by a
write. The three differ only inside the block. Pins, pin order, outline and
obstructions are the same, which ``make views`` checks by comparing the
abstracts, and the port budgets are the same.

Changes in release 1.1
----------------------

Release 1.1 gates every SRAM clock by its macro's enable and orders each scan
chain again once the clock tree stands. Nothing that the chip top sees has
moved from release 1.0 (commit ``e30ca8d``). The outline, every pin with its
layer, place and order, every macro's place and orientation, the
obstructions and the port budgets of both modes are those of 1.0, and ``make
compare-release`` checks both versions against a reference taken from the
1.0 build (``tests/cases/release_1_0``).

What changes for you:

* The timing models are new, because the layout inside the block is new.
  Use the models of 1.1 with its GDS and netlist, never the 1.0 models. Their
  arcs moved by up to 64 ps: at SS the early clock-to-output of
  ``m_axis_tvalid`` fell from 426.2 to 362.6 ps, and the hold of
  ``s_axis_tdata[0]`` from 107.4 to 78.5 ps (table below). Time the top's
  hold again with them.
* Each scan chain holds the same flip-flops as before, with the same length
  and the same scan ports, but in another order. Test patterns must be
  generated again from the 1.1 netlist.
* Power is lower. The partial-sum macros still take most of it (see the run
  record).

Changes in release 1.2
----------------------

Release 1.2 adds spare-cell groups to the frozen block's layout, makes the
late change again on it, and adds the metal-only change. Nothing that the
chip top sees has moved from release 1.0: ``make compare-release`` checks the
outline, the pins with their layers, places and order, the macros and the
port budgets of all three versions against the 1.0 reference. The timing
models are new in every version, because the layout inside the block is new,
so use the 1.2 models with the 1.2 GDS and netlist. ``make model-moves``
reports, for each mode and corner, how far each port's arcs moved from the
frozen block to the ECO and from the ECO to the metal-only change (run 12,
on the views of the release build of run 11):

* Frozen block to ECO: the largest moves at SS are 18.8 ps on ``scan_out``,
  9.7 ps on ``m_axis_tdata`` and 3.8 ps on ``scan_in``, all clock-to-output
  or setup on ``clk``; at TT up to 19.6 ps on ``cam_out_data``. The
  repaired accumulate moved the hold and repair buffers near those outputs.
* ECO to metal-only change: ``ring_out_valid``'s clock-to-output from
  ``ring_clk`` is 48.8 ps later at SS (29.4 at TT, 19.2 at FF), and the
  ``minimum_period`` of ``ring_clk`` 57.4 ps longer at SS. Every other port
  moved by 1.3 ps or less. The change's cone reads the ring's synchronized
  reset, and its new branch loads the output of the reset synchronizer
  (``u_ring_reset_sync``), whose net reaches ``ring_out_valid`` through the
  ring's reset buffers. The synchronizer flop's own clock-to-output at SS
  rose from 90.7 to 115.9 ps, and that of the inverter behind it from 52.5
  to 66.0 ps. The port still has 5,423 ps of its output budget at SS on
  sign-off's parasitics. Time the top's ring outputs with the metal-only
  change's models if that version goes onto the chip.

For the views of release 1.2 (run 11, ``make views`` on the release build),
``make compare-models`` finds the functional and shift models of every
version and corner equal to within 0.09 ps, over 2,428 timing tables each.
The models hold the block's clock insertion delay. At SS the frozen block's
``clk`` tree paths run from 155.7 to 249.3 ps on a rising edge over the
models' input slews (``ring_clk``: 97.5 to 136.8 ps), and a top timed with
ideal clocks would read the clock-to-output times short by that much. The
ECO's and the metal-only change's models give the same paths to within
1 ps.

Changes in release 1.2.1
------------------------

Release 1.2.1 changes no layout and no view of release 1.2. It signs off the
metal-only change, whose sign-off configuration now holds V0, V5, Metal6,
V6 and Metal7 unchanged from the ECO and no longer holds Metal1. Every pin of
the library's cells is on Metal1, so each of the change's rerouted nets lands
a new V1 via on a spare's pin, and the via's Metal1 cover is a new Metal1
object. Each cover lies inside a pin of its own net, so the merged Metal1
geometry is the ECO's (``make check-via-covers``, which runs in ``make
signoff-metal``). A metal respin that takes the ECO's masks to the metal-only
change needs new masks for V1, M2, V2, M3, V3, M4, V4 and M5 only; the
Metal1 geometry is unchanged.

The 1.2 GHz grade
-----------------

The grade ``pisolite_npu_fast`` runs ``clk`` at 833 ps and replaces the
943 ps block at the chip top: ``make compare-release`` holds its outline,
pins with their layers, places and order, macros and port budgets to release
1.0's, with its own ``clk`` period. ``make views`` writes its views to
``build/views/fast`` from ``build/fast/layout``, with the constraints at
833 ps, so ``make fast-gds`` and the grade's routed netlist
(``make fast-do FAST_TARGETS=routed-netlist``) must have run first.

Its layout is new, so every timing arc is new. Against the metal-only change
of release 1.2.1, ``make model-moves`` on run 14's layout finds every port's
arcs moved by more than 1 ps. The largest moves at SS are output transitions
(``scan_out`` 311.4 ps, ``m_axis_tdata`` 179.0 ps), setup times (``scan_in``
179.3 ps, ``s_axis_tdata`` 129.6 ps, ``cam_in_addr`` 120.0 ps) and the
clock-to-output of ``ring_out_valid`` from ``ring_clk`` (119.6 ps). Time the
chip top again with the grade's own models, never with the 943 ps block's.

The grade's two SS models differ in one attribute, the ``minimum_period`` of
``clk``: 833.00 ps in the functional model and 837.39 ps in the shift model,
so ``make compare-models`` fails there (run 16); every other table of the two
agrees to within 0.32 ps, and TT and FF agree to within 1 ps. The layout
tool's model writer derives that attribute by a method that its help does
not give. Written from the functional constraints at other ``clk`` periods
on the same database, it reads 806.38 ps at 800 ps, the period itself less
0.003 ps from 820 to 836 ps, and 837.39 ps from 840 ps up; the shift model,
whose ``clk`` runs at 10 ns, reads 837.39 ps. It grows with the clock
uncertainty and the timing derates (790.81 ps with the derates left out).
The same session's ``report_clock_min_period`` gives 806.38 ps for ``clk``
in both modes, and sign-off times the grade at 833 ps with +38.9 ps of setup
at SS. The grade's functional model therefore carries no period margin in
that attribute: a chip top that checks the minimum period from the models
reads 833.00 ps against its 833 ps clock in ``func`` and 837.39 ps against
10 ns in ``shift``. Take the grade's period from its sign-off, not from that
attribute.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - View
     - File
     - How it is made
   * - Abstract
     - ``pisolite_npu.lef``
     - ``write_abstract_lef`` on the final database. It contains every signal
       pin, the ``VDD`` and ``VSS`` pins with their M8 and M9 straps, and
       obstructions that block every layer in use below M8 over the whole
       die, so that it does not follow the cells and wires inside
   * - Functional timing models
     - ``pisolite_npu_func_SS.lib``, ``pisolite_npu_func_TT.lib``,
       ``pisolite_npu_func_FF.lib``
     - ``write_timing_model`` from ``model_func.sdc``, with the extracted
       parasitics of the final layout. Each corner has a session of its own
   * - Scan shift timing models
     - ``pisolite_npu_shift_SS.lib``, ``pisolite_npu_shift_TT.lib``,
       ``pisolite_npu_shift_FF.lib``
     - ``write_timing_model`` from ``model_shift.sdc``, in the same way
   * - Routed netlist
     - ``pisolite_npu.v``
     - Copy of the level's ``final.v``, without fill, decap or tap cells
   * - Parasitics
     - ``pisolite_npu.spef``
     - Copy of the level's ``final.spef``, from the flow's extraction. ASAP7
       has one set of extraction rules, so this one file serves SS, TT and
       FF
   * - Layout
     - ``pisolite_npu.gds``
     - Copy of the level's ``final.gds``. The SRAM cells are empty
   * - Constraints
     - ``func.sdc``, ``shift.sdc``
     - The block's functional and scan shift constraints, written back out
       from a session with the slow and fast corners loaded
   * - Model constraints
     - ``model_func.sdc``, ``model_shift.sdc``
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` without their
       ``set_driving_cell`` lines, which the timing models are written from

Timing models
-------------

Each mode of the block has its own set of models, named by mode and corner.
Load the set that matches the mode you time at the chip top:

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Mode
     - ``scan_en``
     - Models and constraints
   * - Functional
     - Held low
     - ``pisolite_npu_func_SS.lib``, ``_TT``, ``_FF`` (library
       ``pisolite_npu_func_SS`` and so on), with ``func.sdc``
   * - Scan shift
     - Held high
     - ``pisolite_npu_shift_SS.lib``, ``_TT``, ``_FF`` (library
       ``pisolite_npu_shift_SS`` and so on), with ``shift.sdc``

Each model is written in a session that holds exactly one corner, with
``define_corners`` naming only that corner. When several corners are loaded,
every model takes the slow clock-to-output delay, so the fast model would hide
hold failures at the chip top. The models are written without driving cells
because a driver on ``clk`` adds its own delay to every arc. The chip top brings
its own drivers.

In release 1.0 the two sets agreed to within 1 ps (run 09); that comparison
was not made again for 1.1. The scan flops of the cell library check setup
and hold on their data and scan inputs whatever the scan enable is, so the
case analysis on ``scan_en`` removes no arc in either mode. Both sets
therefore hold arcs for every data port, and ``shift.sdc`` budgets every such
port too. In the 943 ps versions the ``minimum_period`` on ``clk`` is the
same in both sets, and far below the 10 ns shift period; the grade's two
sets differ there (section "The 1.2 GHz grade").

The models contain the block's clock insertion delay (``min_clock_tree_path``
and ``max_clock_tree_path``). Time the top with propagated clocks. With
ideal clocks the timer takes the insertion delay back out of each arc, and
the clock-to-output times then come out short by the insertion delay (174
to 225 ps at SS in release 1.0, run 09).

The following figures are taken from the frozen block's models of release
1.2 (run 11, ``make views`` on the release build), as the view check reports
them in ``check/model_*.log``: zero input slew, a 4 fF load on the outputs
and propagated clocks. The scan rows come from the shift models of the same
layout. Setup and hold are given at the block's clock pin; a negative setup
means that the insertion delay is longer than the input path. On these rows
the ECO's models give the same figures to within 0.9 ps. The metal-only
change's give the same to within 0.3 ps, except ``ring_out_valid``: 638.4,
442.3 and 335.6 ps late (see above). Against release 1.1's models (run 10)
these rows moved by up to 64.6 ps: at SS the setup of ``scan_in[0]`` rose
from -2.8 to 61.8 ps and its hold fell from 90.1 to 38.6 ps, and the hold of
``s_axis_tdata[0]`` rose from 78.5 to 115.9 ps. The frozen block was placed,
clocked and routed again around the spare groups, so its clock tree and hold
buffers are new; the pins and budgets did not move. Time the top's setup and hold again with the
1.2 models.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Arc (ps)
     - SS
     - TT
     - FF
   * - ``s_axis_tdata[0]`` setup to ``clk``
     - -15.5
     - -39.7
     - -52.3
   * - ``s_axis_tdata[0]`` hold to ``clk``
     - 115.9
     - 104.6
     - 103.1
   * - ``m_axis_tvalid`` from ``clk``, late
     - 598.0
     - 441.1
     - 354.0
   * - ``m_axis_tvalid`` from ``clk``, early
     - 357.9
     - 264.8
     - 212.2
   * - ``ring_out_valid`` from ``ring_clk``, late
     - 596.8
     - 415.4
     - 316.5
   * - ``scan_in[0]`` setup to ``clk``
     - 61.8
     - 16.2
     - -11.7
   * - ``scan_in[0]`` hold to ``clk``
     - 38.6
     - 53.5
     - 66.0
   * - ``scan_in[15]`` setup to ``ring_clk``
     - -15.7
     - -17.9
     - -22.8
   * - ``scan_in[15]`` hold to ``ring_clk``
     - 73.8
     - 61.7
     - 57.3
   * - ``scan_out[0]`` from ``clk``, late
     - 419.0
     - 303.6
     - 241.9
   * - ``scan_out[15]`` from ``ring_clk``, late
     - 514.5
     - 357.0
     - 270.2

Note that the models carry the derates of the constraints. In both modes these
are 5% on every cell, and 10% on the SRAM arcs and checks. If your top applies
its own derates to the block's cell, they are counted twice.

Constraints
-----------

``func.sdc`` and ``shift.sdc`` are valid at the block boundary only. You can use
them to time the block by itself, with ``pisolite_npu.v`` and
``pisolite_npu.spef``, at any corner. Their port delays are stated against the
clock arrival at a named register of the block (``-reference_pin``), so they
do not depend on the sign-off procedures that the source constraints call.

When you time the chip flat, the port delays, driving cells and loads of these
files no longer apply. Keep the clocks and their uncertainty, the case
analysis on ``scan_en``, the derates, the bound of one core period on
``rst_n`` and ``ring_rst_n``, and the crossing exceptions between ``clk`` and
``ring_clk``. Use ``func.sdc`` for functional mode and ``shift.sdc`` for
scan shift.

Checks
------

``make views`` stops on the first failure. It checks the following:

* The ECO's abstract must equal the frozen block's in outline, pins and
  obstructions (``scripts/compare_abstracts.py``). ``make
  compare-abstracts-fails`` shows the comparison failing on an abstract with
  the clock pin moved.
* The abstract is read back with the technology LEF alone. Its size must match
  209.952 x 131.220 um to the nanometre, every port of the routed netlist
  must be a pin, and ``VDD`` and ``VSS`` must have shapes on M8 and M9.
* Each model of both modes is read in a timing session of its own. Every
  port must be a pin of the cell. Every input on ``clk`` or ``ring_clk`` must
  have setup and hold arcs, every output must have a clock-to-output arc, and
  ``rst_n`` and ``ring_rst_n`` must have a setup arc. ``scan_in[15]`` and
  ``scan_out[15]`` are on ``ring_clk``, the other scan ports on ``clk``. The
  clocks and ``scan_en`` have no arcs.
* The clock-to-output times must fall from SS through TT to FF, for the
  functional ports in the functional models and for ``scan_out[0]`` and
  ``scan_out[15]`` in the shift models.
* Both constraint files must read on the routed netlist at FF, and only the
  resets may be left without an input delay.
* Every shape of ``pisolite_npu.gds``, on every layer with the hierarchy
  flattened, and every pin and obstruction shape of the abstract must lie
  inside the die, whose lower left corner is at 0 0. A shape on the edge
  counts as inside. The check (``scripts/check_inside_die.py``) lists each layer
  with the number of shapes outside and how far they reach, in
  ``check/inside_die.rpt``. ``make views-inside-fails`` shows it failing on
  copies of the frozen views with one M7 shape moved north of the die and
  the ``clk`` pin moved south of it.

After the checks, ``make views`` compares the abstracts of the ECO and the
metal-only change with the frozen block's, the functional and shift models of
each version (``make compare-models``, within 1 ps), and reports how far each
port's arcs moved from one version to the next (``make model-moves``, written
to ``build/views/model_moves``). The moves are reported, not judged; an
unreadable model or two models without a table in common fail the report,
which ``make model-moves-fails`` shows on a model without tables.

A check that cannot run counts as failed. A missing model, a model without
arcs, an unreadable report line or a layout without its top cell each stop
``make views``.

Known limits
------------

* The SRAM timing views of the kit are typical only. Every SRAM arc in the
  SS and FF models is the typical one with a 10% derate, so each figure that
  passes through an SRAM is an estimate.
* No power views are written. The model has no leakage or internal power.
* The flow extracts one SPEF, and every corner reads it. There is no separate
  RC corner.
* ``write_timing_model`` leaves out path exceptions that use ``-to`` or
  ``-through``, so the crossing exceptions between ``clk`` and ``ring_clk`` are
  not in the models. The models can be tighter than the block.
