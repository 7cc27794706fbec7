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
``clk``: 833.00 ps in the functional model and 837.39 ps in the shift model.
Every other table of the two agrees to within 0.32 ps. The 837.39 ps comes
from one internal path, from the core reset synchronizer
(``u_core_reset_sync/u_sync/stage2``) through the net of the output
``s_axis_tready``, which also feeds logic inside the block, to
``u_stream_in/next_index[6]``. The model writer times that net as if the
port carried its driver's whole ``max_capacitance`` (92.16 fF), whatever
load the constraints give. It caps the figure at the mode's own period less
0.003 ps, so the functional model reads 833.00 ps while the shift model,
whose ``clk`` runs at 10 ns, keeps 837.39 ps (run 18). ``make
compare-models`` therefore treats a ``minimum_period`` within 0.01 ps under
its own mode's period as capped, and requires the other mode's figure to
reach it to within 1 ps.

At the constraints' 4 fF on ``s_axis_tready`` the path needs 532.7 ps, and
it keeps 183 ps of slack at 833 ps up to the load at which the port reaches
its model's ``max_transition`` of 320 ps (about 35 fF). Keep the load on
``s_axis_tready`` within that transition limit, which the chip top's timing
checks. Sign-off times the grade at 833 ps with +38.9 ps of setup at SS, and
that, not the model's ``minimum_period``, is the grade's period.

The derivative at slice width 4
-------------------------------

The derivative ``pisolite_npu_wide`` is a block of its own size,
230.256 x 144.450 um, with the block's pins in the same order, layers and
sizes at its own places, the same macros in the same order and
orientations, and the same port budgets (``make compare-release`` compares
those with release 1.0 and reports the places). ``make views`` writes its
views to ``build/views/wide`` from ``build/wide/layout`` and checks the
abstract against the outline in ``flow/wide.tcl``, so ``make wide-gds`` and
its routed netlist (``make wide-do WIDE_TARGETS=routed-netlist``) must have
run first. Its functional and shift models agree to within 0.33 ps, and
its ``minimum_period`` of ``clk`` is 910.1 ps at SS in both. Every arc
differs from the 943 ps block's by more than 1 ps (up to 397.7 ps at SS), so
time the chip top with the derivative's own models.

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

Slack by check
--------------

Sign-off times setup, hold, recovery, removal, clock gating and pulse width
in ``func`` and ``shift`` at SS, TT and FF. The tables below give the worst
slack of each check for every level, with the endpoint of each worst path.
They were written by ``make slack-classes`` (``scripts/slack_classes.py``)
from the sign-off reports of run 20, in which every level was laid out anew
after the ring's reset wait was mended, the ``timing/<mode>/<corner>``
folders of each level. Setup and hold on output
ports stand in rows of their own. A setup or hold check on the enable of a
clock gate counts as clock gating; the timer infers no other gating check.
Pulse width is sign-off's own figure for every clock pin, and the minimum
period is the SRAMs' ``min_period`` check. The shift setup of every level is
the ring reset's crossing from ``ring_clk`` into the core clock's
synchronizer (``u_ring/u_ring_reset_sync``), which is bound to one core
period (``set_max_delay``). Recovery is the reset pins'
bound of one core period, measured from ``rst_n`` and ``ring_rst_n``.
Removal shows no paths because the constraints set the resets' hold side
false.

.. csv-table:: Worst slack by check, pisolite_npu (ps)
   :header: "Check", "func SS", "func TT", "func FF", "shift SS", "shift TT", "shift FF"
   :widths: 22 13 13 13 13 13 13

   "setup", "+40.0", "+238.5", "+309.6", "+664.5", "+758.5", "+809.9"
   "output setup", "+196.6", "+288.5", "+342.5", "+5526.2", "+5676.7", "+5762.1"
   "hold", "+24.3", "+15.9", "+8.2", "+24.3", "+15.9", "+8.2"
   "output hold", "+102.6", "+67.1", "+46.2", "+102.6", "+67.1", "+46.2"
   "recovery", "+862.8", "+887.8", "+901.0", "+862.8", "+887.8", "+901.0"
   "removal", "no paths", "no paths", "no paths", "no paths", "no paths", "no paths"
   "clock gating setup", "+236.8", "+411.3", "+509.4", "+9293.8", "+9468.3", "+9566.4"
   "clock gating hold", "+237.0", "+167.8", "+126.2", "+286.7", "+195.3", "+143.7"
   "pulse width", "+403.1", "+421.1", "+428.3", "+4931.6", "+4949.9", "+4957.0"
   "minimum period", "+786.0", "+786.0", "+786.0", "not reported", "not reported", "not reported"

Endpoints of the worst paths, pisolite_npu:

* setup: ``u_output/g_lane[5].u_requant/product_high[26]$_DFF_P_/D`` (func SS), ``u_stream_out/queue_count[2]$_DFF_P_/D`` (func TT, func FF), ``u_ring/u_ring_reset_sync/stage1$_DFF_P_/D`` (shift, all corners)
* output setup: ``s_axis_tready`` (func, all corners), ``scan_out[15]`` (shift, all corners)
* hold: ``u_output/g_lane[6].u_requant/rounded[11]$_DFF_P_/SI`` (func SS, func TT, shift SS, shift TT), ``u_ring/in_data[1]$_DFF_P_/D`` (func FF, shift FF)
* output hold: ``cam_out_addr[13]`` (every mode and corner)
* recovery: ``u_ring_reset_sync/release2$_DFF_PN0_/RESETN`` (every mode and corner)
* clock gating setup: ``u_expand/u_clock_gate/u_icg/ENA`` (every mode and corner)
* clock gating hold: ``u_proj_tables/u_ram0/u_clock_gate/u_icg/ENA`` (func, all corners), ``u_depthwise/u_clock_gate/u_icg/ENA`` (shift, all corners)
* pulse width: ``u_output/out_shift[0][1]$_DFFE_PP_/CLK`` (every mode and corner)
* minimum period: ``u_dw_tables/u_ram0/u_macro/clk`` (func, all corners)

The removal check shows no paths in every mode and corner, because sta.tsv, which runs to its end row, lists no slack row of that class.

The minimum period check is not reported in shift SS, shift TT, shift FF, because min_period.rpt is empty there.

.. csv-table:: Worst slack by check, pisolite_npu_eco (ps)
   :header: "Check", "func SS", "func TT", "func FF", "shift SS", "shift TT", "shift FF"
   :widths: 22 13 13 13 13 13 13

   "setup", "+40.0", "+239.6", "+309.8", "+664.5", "+758.5", "+809.9"
   "output setup", "+197.1", "+287.8", "+342.6", "+5526.2", "+5676.7", "+5762.1"
   "hold", "+24.3", "+15.9", "+8.2", "+24.3", "+15.9", "+8.2"
   "output hold", "+103.4", "+66.5", "+46.5", "+103.4", "+66.5", "+46.5"
   "recovery", "+862.8", "+887.8", "+901.0", "+862.8", "+887.8", "+901.0"
   "removal", "no paths", "no paths", "no paths", "no paths", "no paths", "no paths"
   "clock gating setup", "+236.7", "+411.3", "+509.4", "+9293.7", "+9468.3", "+9566.4"
   "clock gating hold", "+237.1", "+167.9", "+126.3", "+286.7", "+195.3", "+143.7"
   "pulse width", "+403.0", "+421.0", "+428.2", "+4931.5", "+4949.7", "+4956.9"
   "minimum period", "+786.0", "+786.0", "+786.0", "not reported", "not reported", "not reported"

Endpoints of the worst paths, pisolite_npu_eco:

* setup: ``u_output/g_lane[5].u_requant/product_high[26]$_DFF_P_/D`` (func SS), ``u_stream_out/queue_count[2]$_DFF_P_/D`` (func TT, func FF), ``u_ring/u_ring_reset_sync/stage1$_DFF_P_/D`` (shift, all corners)
* output setup: ``s_axis_tready`` (func, all corners), ``scan_out[15]`` (shift, all corners)
* hold: ``u_output/g_lane[6].u_requant/rounded[11]$_DFF_P_/SI`` (func SS, func TT, shift SS, shift TT), ``u_ring/in_data[1]$_DFF_P_/D`` (func FF, shift FF)
* output hold: ``cam_out_addr[13]`` (every mode and corner)
* recovery: ``u_ring_reset_sync/release2$_DFF_PN0_/RESETN`` (every mode and corner)
* clock gating setup: ``u_expand/u_clock_gate/u_icg/ENA`` (every mode and corner)
* clock gating hold: ``u_proj_tables/u_ram0/u_clock_gate/u_icg/ENA`` (func, all corners), ``u_depthwise/u_clock_gate/u_icg/ENA`` (shift, all corners)
* pulse width: ``u_output/out_shift[0][1]$_DFFE_PP_/CLK`` (every mode and corner)
* minimum period: ``u_dw_tables/u_ram0/u_macro/clk`` (func, all corners)

The removal check shows no paths in every mode and corner, because sta.tsv, which runs to its end row, lists no slack row of that class.

The minimum period check is not reported in shift SS, shift TT, shift FF, because min_period.rpt is empty there.

.. csv-table:: Worst slack by check, pisolite_npu_metal (ps)
   :header: "Check", "func SS", "func TT", "func FF", "shift SS", "shift TT", "shift FF"
   :widths: 22 13 13 13 13 13 13

   "setup", "+40.0", "+238.9", "+309.8", "+575.1", "+704.0", "+776.1"
   "output setup", "+195.8", "+287.9", "+342.1", "+5480.7", "+5648.7", "+5743.7"
   "hold", "+24.3", "+15.9", "+8.2", "+24.3", "+15.9", "+8.2"
   "output hold", "+103.0", "+67.2", "+46.4", "+103.0", "+67.2", "+46.4"
   "recovery", "+862.8", "+887.8", "+901.0", "+862.8", "+887.8", "+901.0"
   "removal", "no paths", "no paths", "no paths", "no paths", "no paths", "no paths"
   "clock gating setup", "+236.7", "+411.2", "+509.4", "+9293.7", "+9468.2", "+9566.4"
   "clock gating hold", "+237.1", "+167.9", "+126.3", "+286.9", "+195.4", "+143.8"
   "pulse width", "+403.0", "+421.0", "+428.2", "+4931.5", "+4949.7", "+4956.9"
   "minimum period", "+786.0", "+786.0", "+786.0", "not reported", "not reported", "not reported"

Endpoints of the worst paths, pisolite_npu_metal:

* setup: ``u_output/g_lane[5].u_requant/product_high[26]$_DFF_P_/D`` (func SS), ``u_stream_out/queue_count[2]$_DFF_P_/D`` (func TT, func FF), ``u_ring/u_ring_reset_sync/stage1$_DFF_P_/D`` (shift, all corners)
* output setup: ``s_axis_tready`` (func, all corners), ``ring_out_valid`` (shift, all corners)
* hold: ``u_output/g_lane[6].u_requant/rounded[11]$_DFF_P_/SI`` (func SS, func TT, shift SS, shift TT), ``u_ring/in_data[1]$_DFF_P_/D`` (func FF, shift FF)
* output hold: ``cam_out_addr[13]`` (every mode and corner)
* recovery: ``u_ring_reset_sync/release2$_DFF_PN0_/RESETN`` (every mode and corner)
* clock gating setup: ``u_expand/u_clock_gate/u_icg/ENA`` (every mode and corner)
* clock gating hold: ``u_proj_tables/u_ram0/u_clock_gate/u_icg/ENA`` (func, all corners), ``u_depthwise/u_clock_gate/u_icg/ENA`` (shift, all corners)
* pulse width: ``u_output/out_shift[0][1]$_DFFE_PP_/CLK`` (every mode and corner)
* minimum period: ``u_dw_tables/u_ram0/u_macro/clk`` (func, all corners)

The removal check shows no paths in every mode and corner, because sta.tsv, which runs to its end row, lists no slack row of that class.

The minimum period check is not reported in shift SS, shift TT, shift FF, because min_period.rpt is empty there.

.. csv-table:: Worst slack by check, pisolite_npu_fast (ps)
   :header: "Check", "func SS", "func TT", "func FF", "shift SS", "shift TT", "shift FF"
   :widths: 22 13 13 13 13 13 13

   "setup", "+39.1", "+186.6", "+233.4", "+504.7", "+611.5", "+671.4"
   "output setup", "+89.8", "+192.2", "+251.0", "+5552.4", "+5692.1", "+5769.7"
   "hold", "+23.3", "+12.4", "+1.1", "+23.3", "+12.4", "+1.1"
   "output hold", "+92.4", "+66.1", "+50.8", "+92.4", "+66.1", "+50.8"
   "recovery", "+820.8", "+822.9", "+825.8", "+820.8", "+822.9", "+825.8"
   "removal", "no paths", "no paths", "no paths", "no paths", "no paths", "no paths"
   "clock gating setup", "+218.6", "+386.0", "+479.0", "+9385.6", "+9553.0", "+9646.0"
   "clock gating hold", "+252.4", "+176.3", "+133.2", "+266.6", "+186.4", "+142.2"
   "pulse width", "+349.8", "+366.7", "+373.0", "+4933.3", "+4950.2", "+4956.5"
   "minimum period", "+676.0", "+676.0", "+676.0", "not reported", "not reported", "not reported"

Endpoints of the worst paths, pisolite_npu_fast:

* setup: ``u_output/g_lane[7].u_requant/product_high[17]$_DFF_P_/D`` (func SS), ``u_stream_out/queue_count[2]$_DFF_P_/D`` (func TT), ``u_cam_pipe/stage1_data[100]$_DFF_P_/D`` (func FF), ``u_ring/u_ring_reset_sync/stage1$_DFF_P_/D`` (shift, all corners)
* output setup: ``s_axis_tready`` (func, all corners), ``ring_out_valid`` (shift, all corners)
* hold: ``u_stream_in/beat_data[4]$_DFF_P_/D`` (func SS, func TT, shift SS, shift TT), ``u_psum/operand[2][5]$_DFFE_PP_/SI`` (func FF, shift FF)
* output hold: ``cam_out_data[20]`` (every mode and corner)
* recovery: ``u_ring_reset_in_core/release1$_DFF_PN0_/RESETN`` (func SS, shift SS), ``u_core_reset_in_ring/release2$_DFF_PN0_/RESETN`` (func TT, func FF, shift TT, shift FF)
* clock gating setup: ``u_output/u_clock_gate/u_icg/ENA`` (every mode and corner)
* clock gating hold: ``u_exp_tables/u_ram1/u_clock_gate/u_icg/ENA`` (func, all corners), ``u_project/u_clock_gate/u_icg/ENA`` (shift, all corners)
* pulse width: ``u_project/weight[0][6][3]$_DFFE_PP_/CLK`` (func SS, shift SS), ``u_psum/stored[7][19]$_DFFE_PP_/CLK`` (func TT, shift TT), ``u_obuf/ram_wdata[37]$_DFF_P_/CLK`` (func FF, shift FF)
* minimum period: ``u_dw_tables/u_ram0/u_macro/clk`` (func, all corners)

The removal check shows no paths in every mode and corner, because sta.tsv, which runs to its end row, lists no slack row of that class.

The minimum period check is not reported in shift SS, shift TT, shift FF, because min_period.rpt is empty there.

.. csv-table:: Worst slack by check, pisolite_npu_wide (ps)
   :header: "Check", "func SS", "func TT", "func FF", "shift SS", "shift TT", "shift FF"
   :widths: 22 13 13 13 13 13 13

   "setup", "+44.6", "+226.2", "+299.4", "+685.4", "+768.9", "+816.9"
   "output setup", "+155.7", "+282.4", "+339.2", "+5536.3", "+5680.1", "+5760.4"
   "hold", "+25.0", "+17.1", "+11.2", "+25.0", "+17.1", "+11.2"
   "output hold", "+106.8", "+72.2", "+50.8", "+106.8", "+72.2", "+50.8"
   "recovery", "+841.2", "+870.1", "+888.0", "+841.2", "+870.1", "+888.0"
   "removal", "no paths", "no paths", "no paths", "no paths", "no paths", "no paths"
   "clock gating setup", "+262.4", "+473.6", "+578.5", "+9365.2", "+9542.9", "+9635.5"
   "clock gating hold", "+245.3", "+170.0", "+129.6", "+281.7", "+195.1", "+148.0"
   "pulse width", "+400.0", "+418.8", "+424.9", "+4928.5", "+4947.3", "+4953.4"
   "minimum period", "+786.0", "+786.0", "+786.0", "not reported", "not reported", "not reported"

Endpoints of the worst paths, pisolite_npu_wide:

* setup: ``u_depthwise/g_lane[2].u_requant/rounded[41]$_DFF_P_/D`` (func SS), ``u_stream_out/out_data[34]$_DFFE_PP_/D`` (func TT, func FF), ``u_ring/u_ring_reset_sync/stage1$_DFF_P_/D`` (shift, all corners)
* output setup: ``scan_out[9]`` (func SS, func TT), ``m_axis_tvalid`` (func FF), ``scan_out[15]`` (shift, all corners)
* hold: ``u_output/g_lane[7].u_requant/rounded_shift[2]$_DFF_P_/SI`` (func SS, func TT, shift SS, shift TT), ``u_project/weight[3][6][0]$_DFFE_PP_/SI`` (func FF, shift FF)
* output hold: ``cam_out_data[9]`` (every mode and corner)
* recovery: ``u_ring_reset_sync/release2$_DFF_PN0_/RESETN`` (every mode and corner)
* clock gating setup: ``u_psum/g_ram[0].u_ram/u_write_gate/u_icg/ENA`` (func SS, func TT), ``u_expand/u_clock_gate/u_icg/ENA`` (func FF, shift TT, shift FF), ``u_output/u_clock_gate/u_icg/ENA`` (shift SS)
* clock gating hold: ``u_proj_tables/u_ram0/u_clock_gate/u_icg/ENA`` (func, all corners), ``u_project/u_clock_gate/u_icg/ENA`` (shift, all corners)
* pulse width: ``u_output/sum_in[3][22]$_DFF_P_/CLK`` (func SS, shift SS), ``u_output/wr_data[27]$_DFF_P_/CLK`` (func TT, shift TT), ``u_output/g_lane[4].u_requant/offset_sum[12]$_DFF_P_/CLK`` (func FF, shift FF)
* minimum period: ``u_dw_tables/u_ram0/u_macro/clk`` (func, all corners)

The removal check shows no paths in every mode and corner, because sta.tsv, which runs to its end row, lists no slack row of that class.

The minimum period check is not reported in shift SS, shift TT, shift FF, because min_period.rpt is empty there.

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

Building
--------

``make ci`` is the test command (see the README). ``make signoff`` rebuilds
every level from a clean checkout to GDS, runs the project's own checks and
then the sign-offs one after the other, outside CI. Sign-off takes about 36 GB
for a run of this size, so run one at a time. ``build/`` holds every generated
file. Each layout stage writes its own database and restarts only when the
content of its inputs changes, so a fresh checkout beside an earlier build
redoes nothing. These targets build or check one part:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Target
     - Result
   * - ``make synth``, ``make place``, ``make gds``
     - The frozen block's netlist, placed database and routed layout in
       ``build/layout``
   * - ``make eco-source``, ``make eco-gds``
     - The patched copy in ``build/eco/src`` and the ECO's layout in
       ``build/eco/layout``
   * - ``make metal-source``, ``make metal-gds``
     - The metal-only change's copy in ``build/metal/src`` and its layout in
       ``build/metal/layout``
   * - ``make signoff-frozen``, ``make signoff-eco``, ``make signoff-metal``,
       ``make signoff-fast``
     - One level's own checks and sign-off
   * - ``make fast-source``, ``make fast-synth``, ``make fast-place``,
       ``make fast-gds``
     - The grade's copy in ``build/fast/src`` and its netlist, placement and
       layout in ``build/fast``, at 833 ps
   * - ``make fast-do FAST_TARGETS=...``
     - Any rule of the block on the grade, such as ``clock-report`` or
       ``hold-report-frozen``
   * - ``make fast-paths``
     - The grade's setup paths of one stage by start and end unit, with a
       slack histogram (``make path-groups`` for the block)
   * - ``make fast-check-spares``, ``make fast-accumulate-slack``
     - The grade's spare groups on its own DEF, and its accumulate slack on
       sign-off's parasitics
   * - ``make fast-output-proofs``
     - The proof that no output of the grade's output stage shows the
       token-copy mutant that misses the reset, and that a visible mutant
       fails it (about 10 minutes)
   * - ``make fast-unit-test``, ``make fast-unit-mutants``
     - The grade's unit benches, and the output stage's bench against four
       mutants of the token copies
   * - ``make wide-source``, ``make wide-synth``, ``make wide-place``,
       ``make wide-gds``, ``make wide-do WIDE_TARGETS=...``
     - The derivative's copy in ``build/wide/src`` and its netlist,
       placement and layout in ``build/wide``, or any rule of the block on it
   * - ``make wide-bench-patch``, ``make wide-saturate-preset`` and their
       ``-fails`` targets
     - The derivative's testbench patch changes only the slice width, and
       the saturation run's patch is the generator's
   * - ``make wide-unit-test``, ``make wide-bench``, ``make wide-paths``,
       ``make wide-check-spares``, ``make signoff-wide``
     - The derivative's unit benches, bench, placed paths, spare groups and
       sign-off
   * - ``make check-spares``, ``make check-spares-fails``
     - The spare groups on the three final DEFs, and the planted failures
       (a group removed, an input untied)
   * - ``make accumulate-slack``, ``make accumulate-slack-fails``
     - The late change's and the metal-only change's accumulate slack at SS
       on the parasitics of their sign-off runs (after ``make signoff``)
   * - ``make model-moves``, ``make model-moves-fails``
     - How far each port's arcs moved from version to version (part of
       ``make views``)
   * - ``make check-via-covers``, ``make check-via-covers-fails``
     - The Metal1 covers of the metal-only change's new vias inside their
       pins, and a via moved off its pin
   * - ``make spares-picture``
     - The spare groups among the macros, in ``runs/images/``
   * - ``make own-checks``, ``make eco-own-checks``
     - Equivalence of the routed netlist with its RTL, the scan shift and
       the reset from X, for each version
   * - ``make clock-report``, ``make reset-bound``, ``make hold-report``
     - The clock tree's leads and skews and the reset pins' bound on the
       frozen layout, and the hold buffers by endpoint of every version
   * - ``make check-floorplan``, ``make check-floorplan-eco``
     - The floorplan and scan targets, and for the ECO the macros against
       the frozen DEF
   * - ``make check-floorplan-final``, ``make check-slvt-fails``
     - The same check on the final DEF, where the SLVT share is counted,
       and that count failing on a copy with 26% SLVT
   * - ``make views``
     - The hand-off views of the three versions and the grade in
       ``build/views/``, with the abstracts and the mode models compared
       (section "Checks")
   * - ``make picture``, ``make routed-picture``, ``make eco-picture``
     - The layout pictures in ``runs/images/``
   * - ``make bench``, ``make eco-bench``, ``make eco-unit-test``
     - Every testbench run in Verilator, outside sign-off
   * - ``make mutant-proofs``
     - The surviving mutants of release 1.0 proved against the RTL: one from
       reset, the other by induction on a lemma that is proved on its own
       and fails on a broken copy (run 10)
   * - ``make mutant-equivalence``
     - The mutants' netlists against the frozen RTL with the equivalence
       job, which stays undecided (runs 08, 11 and 12)
   * - ``make compare-release``
     - Outline, pins, pin order, macros and port budgets of every version
       against the reference of release 1.0 in ``tests/cases/release_1_0``
       (``make release-reference`` writes it from a build of that commit)
   * - ``make scan-chains-check``
     - The chain rules on the placed DEF and on both final DEFs: 16 chains,
       each in one clock domain, balanced, none ending on a crossing's first
       stage
   * - ``make eco-saturate-sim``
     - The ECO's saturation case on its routed netlist, with the register
       file's preset
   * - ``make unit-gate-fails``
     - The clock-gate unit benches failing on three planted faults
   * - ``make slack-classes``, ``make slack-classes-fails``
     - The worst slack of every check by mode and corner for each level,
       from the sign-off reports in ``build/signoff`` (section "Slack by
       check"), and two planted reports failing
   * - ``make route-overflow``, ``make route-overflow-fails``
     - No overflow in the global route that detailed routing starts from:
       the update after the repairs, or the second route of every net where
       the update overflowed (part of ``make own-checks``), and four planted
       logs failing
   * - ``make ci-function``, ``make ci-copies``, ``make ci-flow-group``,
       ``make ci-fast``
     - The four groups of ``make ci``, each on its own
   * - ``*-fails`` targets
     - Each own check failing on a planted fault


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
