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

The grade's two SS models give the same ``minimum_period`` of ``clk``,
804.95 ps: the 833 ps period less the 28.05 ps that its worst register path,
into ``u_output/g_lane[1].u_requant/product_high[22]``, keeps in a timing
session at SS with the model constraints (run 22). They differ in one table,
the fall of ``clk``'s ``min_clock_tree_path``: 163.33 ps in the functional
model and 164.60 ps in the shift model at the first input slew, and the
functional model is 1.27 to 1.28 ps sooner at every slew. Every other table
of the two agrees to within 0.01 ps. Section "Timing models" gives the
reason. Sign-off times the grade at 833 ps with +33.4 ps of setup at SS
(run 21).

In the grade the output ``s_axis_tready`` has a driver of its own, so the
chip top's load on it slows no path inside the block. The one output whose
net also feeds the grade's own logic is ``m_axis_tlast``, back into its own
output register (``u_stream_out/out_last``); at the load where the port reaches its model's
``max_transition`` of 320 ps (15.74 fF) that path keeps +432.68 ps at SS
(``check/port_load.rpt``, run 22).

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
run first. Every arc differs from the 943 ps block's by more than 1 ps (up
to 397.7 ps at SS), so time the chip top with the derivative's own models.

Its functional and shift models agree to within 0.20 ps in every table but
one, the ``minimum_period`` of ``clk`` at SS: the functional model caps it at
its 943 ps period (942.996 ps), and the shift model, whose ``clk`` runs at
10 ns, gives 1001.25 ps (run 22). That figure comes from one path, from the
core reset synchronizer (``u_core_reset_sync/u_sync/stage2``) through the net
of the output ``s_axis_tready``, which in the derivative also feeds logic
inside the block (``_097606_``), to ``u_stream_in/next_index[2]``. The model
writer times that net as if it carried its driver's whole
``max_capacitance``, 92.16 fF: in a timing session at SS with the model
constraints, 87.13 fF on the port beside the net's own 5.03 fF leaves the
path at -58.25 ps at 943 ps, which is 1001.25 ps. It caps the figure at the
mode's own period less 0.004 ps, so ``make compare-models`` takes the
functional figure as a bound that the shift model's must reach, which it
does.

``check/port_load.rpt`` in ``build/views/wide`` gives what the path asks of
the chip top, at SS with the model constraints:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load on ``s_axis_tready``
     - fF
     - Port slew, ps
     - Slack at 943 ps, ps
   * - The constraints' load
     - 4.00
     - 75.97
     - +277.11
   * - The port at its model's ``max_transition``
     - 33.84
     - 320.05
     - +152.93
   * - The load at which the slack reaches 0
     - 72.43
     - 636.75
     - 0

Keep the load on ``s_axis_tready`` within the port's ``max_transition`` of
320 ps, which the chip top's timing checks, and the path keeps at least
+152.9 ps. The derivative's period is then sign-off's 943 ps, at which it
keeps +45.8 ps of setup at SS (run 21), and not the shift model's
``minimum_period``. With the constraints' loads the derivative's
worst register path keeps +40.80 ps at SS in the same session, into
``u_project/product[7][3][14]``.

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

The scan flops of the cell library check setup and hold on their data and
scan inputs whatever the scan enable is, so the case analysis on ``scan_en``
removes no arc of a data port in either mode. Both sets therefore hold arcs
for every data port, and ``shift.sdc`` budgets every such port too. ``make
compare-models`` holds the two sets of every version and corner to within
1 ps, table by table, and allows two differences, each for its reason
alone:

* A ``minimum_period`` that the model writer caps at its mode's own period
  is a bound, which the other mode's figure must reach. Of the delivered
  views only the derivative's SS models have one (section "The derivative
  at slice width 4"). In the frozen block, the ECO and the metal-only change
  the ``minimum_period`` on ``clk`` is the same in both sets, and far below
  the 10 ns shift period.
* Each clock gate of the kit has a second ``CLK`` to ``GCLK`` fall arc,
  under ``!ENA & !SE``. With ``scan_en`` at 0 the functional mode keeps it,
  and the shift mode does not. At some slews and loads it is the faster of
  the two fall arcs (by up to 12.33 ps in ``ICGx3_ASAP7_75t_SL``'s SS table),
  so a functional model's earliest clock fall can come sooner than the
  shift model's, or its latest later. ``make views`` writes the functional
  model once more with every clock gate's ``SE`` pin held at 1
  (``check/pisolite_npu_gated_<corner>.lib``, not a view), and a clock tree
  fall table may differ, in that direction alone, only where that model
  agrees with the shift model to within 1 ps. In run 22's views this is so
  for the grade at SS alone (section "The 1.2 GHz grade"): with the ``SE``
  pins at 1 its functional model agrees with the shift model to 0.01 ps in
  every table. For example, the clock of ``u_obuf/u_ram0/u_macro``, behind an
  ``ICGx3_ASAP7_75t_SL``, falls 1.20 ps sooner in a functional timing
  session at SS than in a shift one, of which 0.88 ps in the gate.

Apart from those, the two sets of every version and corner agree to within
0.22 ps (run 22). Load the set of the mode that you time.

The models contain the block's clock insertion delay (``min_clock_tree_path``
and ``max_clock_tree_path``). Time the top with propagated clocks. With
ideal clocks the timer takes the insertion delay back out of each arc, and
the clock-to-output times then come out short by the insertion delay (at
SS in the frozen block's functional model, 157.4 to 188.7 ps early and
220.6 to 251.9 ps late on the rise of ``clk``, over the model's input
slews; run 22).

The following figures are taken from the frozen block's models of run 22
(``make views`` on run 21's layouts), as the view check reports them in
``check/model_*.log``: zero input slew, a 4 fF load on the outputs and
propagated clocks. The scan rows come from the shift models of the same
layout. Setup and hold are given at the block's clock pin; a negative setup
means that the insertion delay is longer than the input path. On these rows
the ECO's models give the same figures to within 0.5 ps. The metal-only
change's give the same to within 0.5 ps, except ``ring_out_valid``: 591.4,
410.5 and 309.1 ps late (see above). The layouts of runs 20 and 21 are new,
so these figures differ from those of release 1.4's views; time the top's
setup and hold with the views that go onto the chip.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Arc (ps)
     - SS
     - TT
     - FF
   * - ``s_axis_tdata[0]`` setup to ``clk``
     - 65.6
     - 10.1
     - -19.0
   * - ``s_axis_tdata[0]`` hold to ``clk``
     - 42.3
     - 60.7
     - 77.6
   * - ``m_axis_tvalid`` from ``clk``, late
     - 520.6
     - 387.4
     - 314.5
   * - ``m_axis_tvalid`` from ``clk``, early
     - 350.3
     - 262.0
     - 214.0
   * - ``ring_out_valid`` from ``ring_clk``, late
     - 510.8
     - 357.8
     - 275.2
   * - ``scan_in[0]`` setup to ``clk``
     - 86.8
     - 26.1
     - -9.8
   * - ``scan_in[0]`` hold to ``clk``
     - 38.3
     - 54.8
     - 70.9
   * - ``scan_in[15]`` setup to ``ring_clk``
     - -6.3
     - -10.5
     - -14.0
   * - ``scan_in[15]`` hold to ``ring_clk``
     - 70.0
     - 57.0
     - 51.9
   * - ``scan_out[0]`` from ``clk``, late
     - 425.5
     - 309.7
     - 247.9
   * - ``scan_out[15]`` from ``ring_clk``, late
     - 538.9
     - 374.3
     - 284.4

Note that the models carry the derates of the constraints. In both modes these
are 5% on every cell, and 10% on the SRAM arcs and checks. If your top applies
its own derates to the block's cell, they are counted twice.

Slack by check
--------------

Sign-off times setup, hold, recovery, removal, clock gating and pulse width
in ``func`` and ``shift`` at SS, TT and FF. The tables below give the worst
slack of each check for every level, with the endpoint of each worst path.
They were written by ``make slack-classes`` (``scripts/slack_classes.py``)
from the sign-off reports of run 21 (a clean build of ``815e87c``, whose
layouts are the delivered ones), the ``timing/<mode>/<corner>`` folders of
each level. Setup and hold on output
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

   "setup", "+45.4", "+234.8", "+306.5", "+664.1", "+758.5", "+810.0"
   "output setup", "+196.9", "+290.7", "+345.8", "+5554.5", "+5696.5", "+5775.7"
   "hold", "+28.6", "+19.3", "+10.4", "+28.6", "+19.3", "+10.4"
   "output hold", "+106.1", "+69.8", "+48.0", "+106.1", "+69.8", "+48.0"
   "recovery", "+860.5", "+887.0", "+900.7", "+860.5", "+887.0", "+900.7"
   "removal", "no paths", "no paths", "no paths", "no paths", "no paths", "no paths"
   "clock gating setup", "+195.3", "+391.8", "+499.4", "+9252.3", "+9448.8", "+9556.4"
   "clock gating hold", "+240.2", "+169.9", "+131.3", "+304.0", "+207.4", "+152.5"
   "pulse width", "+402.9", "+420.9", "+428.1", "+4931.4", "+4949.6", "+4956.8"
   "minimum period", "+786.0", "+786.0", "+786.0", "not reported", "not reported", "not reported"

Endpoints of the worst paths, pisolite_npu:

* setup: ``u_expand/group_sum[1][11]$_DFF_P_/D`` (func SS), ``u_stream_out/out_last$_DFFE_PP_/D`` (func TT, func FF), ``u_ring/u_ring_reset_sync/stage1$_DFF_P_/D`` (shift, all corners)
* output setup: ``s_axis_tready`` (func, all corners), ``scan_out[15]`` (shift, all corners)
* hold: ``u_output/g_lane[3].u_requant/rounded[12]$_DFF_P_/SI`` (func SS, shift SS), ``u_expand/product[1][4][13]$_DFF_P_/SI`` (func TT, func FF, shift TT, shift FF)
* output hold: ``cam_out_addr[9]`` (func SS, shift SS), ``cam_out_data[25]`` (func TT, func FF, shift TT, shift FF)
* recovery: ``u_ring_reset_sync/release2$_DFF_PN0_/RESETN`` (every mode and corner)
* clock gating setup: ``u_expand/u_clock_gate/u_icg/ENA`` (every mode and corner)
* clock gating hold: ``u_proj_tables/u_ram1/u_clock_gate/u_icg/ENA`` (func, all corners), ``u_depthwise/u_clock_gate/u_icg/ENA`` (shift, all corners)
* pulse width: ``u_output/g_lane[0].u_requant/product_low[24]$_DFF_P_/CLK`` (every mode and corner)
* minimum period: ``u_dw_tables/u_ram0/u_macro/clk`` (func, all corners)

The removal check shows no paths in every mode and corner, because sta.tsv, which runs to its end row, lists no slack row of that class.

The minimum period check is not reported in shift SS, shift TT, shift FF, because min_period.rpt is empty there.

.. csv-table:: Worst slack by check, pisolite_npu_eco (ps)
   :header: "Check", "func SS", "func TT", "func FF", "shift SS", "shift TT", "shift FF"
   :widths: 22 13 13 13 13 13 13

   "setup", "+38.5", "+235.3", "+306.6", "+664.1", "+758.5", "+810.0"
   "output setup", "+195.4", "+290.3", "+345.8", "+5554.6", "+5696.6", "+5775.7"
   "hold", "+28.6", "+19.3", "+10.4", "+28.6", "+19.3", "+10.4"
   "output hold", "+104.9", "+69.6", "+48.2", "+104.9", "+69.6", "+48.2"
   "recovery", "+840.0", "+871.7", "+888.8", "+840.0", "+871.7", "+888.8"
   "removal", "no paths", "no paths", "no paths", "no paths", "no paths", "no paths"
   "clock gating setup", "+195.2", "+391.7", "+499.3", "+9252.2", "+9448.7", "+9556.3"
   "clock gating hold", "+240.1", "+169.4", "+131.2", "+304.0", "+207.4", "+152.5"
   "pulse width", "+402.8", "+420.8", "+428.0", "+4931.3", "+4949.5", "+4956.7"
   "minimum period", "+786.0", "+786.0", "+786.0", "not reported", "not reported", "not reported"

Endpoints of the worst paths, pisolite_npu_eco:

* setup: ``u_psum/g_ram[1].u_ram/u_macro/wdata_in[51]`` (func SS), ``u_stream_out/out_last$_DFFE_PP_/D`` (func TT, func FF), ``u_ring/u_ring_reset_sync/stage1$_DFF_P_/D`` (shift, all corners)
* output setup: ``s_axis_tready`` (func, all corners), ``scan_out[15]`` (shift, all corners)
* hold: ``u_output/g_lane[3].u_requant/rounded[12]$_DFF_P_/SI`` (func SS, shift SS), ``u_expand/product[1][4][13]$_DFF_P_/SI`` (func TT, func FF, shift TT, shift FF)
* output hold: ``cam_out_addr[9]`` (func SS, shift SS), ``cam_out_data[25]`` (func TT, func FF, shift TT, shift FF)
* recovery: ``u_ring_reset_sync/release2$_DFF_PN0_/RESETN`` (every mode and corner)
* clock gating setup: ``u_expand/u_clock_gate/u_icg/ENA`` (every mode and corner)
* clock gating hold: ``u_proj_tables/u_ram0/u_clock_gate/u_icg/ENA`` (func, all corners), ``u_depthwise/u_clock_gate/u_icg/ENA`` (shift, all corners)
* pulse width: ``u_output/g_lane[0].u_requant/product_low[24]$_DFF_P_/CLK`` (every mode and corner)
* minimum period: ``u_dw_tables/u_ram0/u_macro/clk`` (func, all corners)

The removal check shows no paths in every mode and corner, because sta.tsv, which runs to its end row, lists no slack row of that class.

The minimum period check is not reported in shift SS, shift TT, shift FF, because min_period.rpt is empty there.

.. csv-table:: Worst slack by check, pisolite_npu_metal (ps)
   :header: "Check", "func SS", "func TT", "func FF", "shift SS", "shift TT", "shift FF"
   :widths: 22 13 13 13 13 13 13

   "setup", "+38.5", "+235.3", "+306.6", "+577.3", "+705.4", "+777.0"
   "output setup", "+195.8", "+289.5", "+345.2", "+5491.5", "+5653.7", "+5746.4"
   "hold", "+28.6", "+19.3", "+10.4", "+28.6", "+19.3", "+10.4"
   "output hold", "+106.3", "+69.6", "+48.2", "+106.3", "+69.6", "+48.2"
   "recovery", "+840.0", "+871.7", "+888.8", "+840.0", "+871.7", "+888.8"
   "removal", "no paths", "no paths", "no paths", "no paths", "no paths", "no paths"
   "clock gating setup", "+195.1", "+391.6", "+499.3", "+9252.1", "+9448.6", "+9556.3"
   "clock gating hold", "+240.1", "+169.4", "+131.2", "+304.2", "+207.6", "+152.6"
   "pulse width", "+402.8", "+420.8", "+428.0", "+4931.3", "+4949.5", "+4956.7"
   "minimum period", "+786.0", "+786.0", "+786.0", "not reported", "not reported", "not reported"

Endpoints of the worst paths, pisolite_npu_metal:

* setup: ``u_psum/g_ram[1].u_ram/u_macro/wdata_in[51]`` (func SS), ``u_stream_out/out_last$_DFFE_PP_/D`` (func TT, func FF), ``u_ring/u_ring_reset_sync/stage1$_DFF_P_/D`` (shift, all corners)
* output setup: ``s_axis_tready`` (func, all corners), ``ring_out_valid`` (shift, all corners)
* hold: ``u_output/g_lane[3].u_requant/rounded[12]$_DFF_P_/SI`` (func SS, shift SS), ``u_expand/product[1][4][13]$_DFF_P_/SI`` (func TT, func FF, shift TT, shift FF)
* output hold: ``cam_out_addr[9]`` (func SS, shift SS), ``cam_out_data[25]`` (func TT, func FF, shift TT, shift FF)
* recovery: ``u_ring_reset_sync/release2$_DFF_PN0_/RESETN`` (every mode and corner)
* clock gating setup: ``u_expand/u_clock_gate/u_icg/ENA`` (every mode and corner)
* clock gating hold: ``u_proj_tables/u_ram0/u_clock_gate/u_icg/ENA`` (func, all corners), ``u_depthwise/u_clock_gate/u_icg/ENA`` (shift, all corners)
* pulse width: ``u_output/g_lane[0].u_requant/product_low[24]$_DFF_P_/CLK`` (every mode and corner)
* minimum period: ``u_dw_tables/u_ram0/u_macro/clk`` (func, all corners)

The removal check shows no paths in every mode and corner, because sta.tsv, which runs to its end row, lists no slack row of that class.

The minimum period check is not reported in shift SS, shift TT, shift FF, because min_period.rpt is empty there.

.. csv-table:: Worst slack by check, pisolite_npu_fast (ps)
   :header: "Check", "func SS", "func TT", "func FF", "shift SS", "shift TT", "shift FF"
   :widths: 22 13 13 13 13 13 13

   "setup", "+33.4", "+160.2", "+224.2", "+509.9", "+614.9", "+673.9"
   "output setup", "+107.4", "+207.4", "+264.3", "+5549.4", "+5689.4", "+5766.6"
   "hold", "+26.9", "+17.6", "+8.3", "+26.9", "+17.6", "+8.3"
   "output hold", "+96.2", "+68.7", "+52.7", "+96.2", "+68.7", "+52.7"
   "recovery", "+821.7", "+823.4", "+826.4", "+821.7", "+823.4", "+826.4"
   "removal", "no paths", "no paths", "no paths", "no paths", "no paths", "no paths"
   "clock gating setup", "+184.9", "+371.7", "+475.7", "+9351.9", "+9538.7", "+9642.7"
   "clock gating hold", "+244.1", "+170.1", "+130.3", "+286.2", "+200.6", "+152.6"
   "pulse width", "+350.5", "+366.8", "+373.6", "+4934.0", "+4950.3", "+4957.1"
   "minimum period", "+676.0", "+676.0", "+676.0", "not reported", "not reported", "not reported"

Endpoints of the worst paths, pisolite_npu_fast:

* setup: ``u_stream_out/queue_count[2]$_DFF_P_/D`` (func SS), ``u_stream_out/queue_head[1]$_DFFE_PP_/D`` (func TT), ``u_cam_pipe/stage1_data[100]$_DFF_P_/D`` (func FF), ``u_ring/u_ring_reset_sync/stage1$_DFF_P_/D`` (shift, all corners)
* output setup: ``m_axis_tdata[7]`` (func SS, func TT), ``s_axis_tready`` (func FF), ``ring_out_valid`` (shift, all corners)
* hold: ``u_output/g_lane[1].u_requant/rounded[21]$_DFF_P_/SI`` (func SS, shift SS), ``u_cam_pipe/stage2_data[121]$_DFF_P_/SI`` (func TT, shift TT), ``u_ring/in_data[4]$_DFF_P_/D`` (func FF, shift FF)
* output hold: ``cam_out_data[43]`` (func SS, shift SS), ``cam_out_data[20]`` (func TT, func FF, shift TT, shift FF)
* recovery: ``u_core_reset_in_ring/release2$_DFF_PN0_/RESETN`` (every mode and corner)
* clock gating setup: ``u_output/u_clock_gate/u_icg/ENA`` (every mode and corner)
* clock gating hold: ``u_proj_tables/u_ram0/u_clock_gate/u_icg/ENA`` (func, all corners), ``u_project/u_clock_gate/u_icg/ENA`` (shift, all corners)
* pulse width: ``u_project/weight[0][6][1]$_DFFE_PP_/CLK`` (func SS), ``u_psum/stored[7][19]$_DFFE_PP_/CLK`` (func TT, func FF, shift TT, shift FF), ``u_project/weight[0][6][3]$_DFFE_PP_/CLK`` (shift SS)
* minimum period: ``u_dw_tables/u_ram0/u_macro/clk`` (func, all corners)

The removal check shows no paths in every mode and corner, because sta.tsv, which runs to its end row, lists no slack row of that class.

The minimum period check is not reported in shift SS, shift TT, shift FF, because min_period.rpt is empty there.

.. csv-table:: Worst slack by check, pisolite_npu_wide (ps)
   :header: "Check", "func SS", "func TT", "func FF", "shift SS", "shift TT", "shift FF"
   :widths: 22 13 13 13 13 13 13

   "setup", "+45.8", "+235.2", "+299.4", "+684.9", "+768.2", "+816.3"
   "output setup", "+166.6", "+264.5", "+320.5", "+5515.2", "+5668.2", "+5753.7"
   "hold", "+27.7", "+18.7", "+10.8", "+27.7", "+18.7", "+10.8"
   "output hold", "+108.7", "+74.2", "+53.4", "+108.7", "+74.2", "+53.4"
   "recovery", "+844.3", "+872.2", "+889.5", "+844.3", "+872.2", "+889.5"
   "removal", "no paths", "no paths", "no paths", "no paths", "no paths", "no paths"
   "clock gating setup", "+321.8", "+492.2", "+585.3", "+9378.8", "+9549.2", "+9642.3"
   "clock gating hold", "+216.0", "+154.6", "+121.4", "+269.0", "+188.4", "+143.2"
   "pulse width", "+401.5", "+420.3", "+425.7", "+4930.0", "+4948.8", "+4954.2"
   "minimum period", "+786.0", "+786.0", "+786.0", "not reported", "not reported", "not reported"

Endpoints of the worst paths, pisolite_npu_wide:

* setup: ``u_depthwise/total[1][15]$_DFFE_PP_/D`` (func SS), ``u_stream_out/queue_count[2]$_DFF_P_/D`` (func TT), ``u_stream_out/out_data[11]$_DFFE_PP_/D`` (func FF), ``u_ring/u_ring_reset_sync/stage1$_DFF_P_/D`` (shift, all corners)
* output setup: ``m_axis_tvalid`` (func, all corners), ``scan_out[15]`` (shift, all corners)
* hold: ``u_depthwise/tap[2][6][1]$_DFFE_PP_/SI`` (func SS, func TT, shift SS, shift TT), ``u_project/weight[3][6][0]$_DFFE_PP_/SI`` (func FF, shift FF)
* output hold: ``cam_out_data[9]`` (func SS, func TT, shift SS, shift TT), ``scan_out[3]`` (func FF, shift FF)
* recovery: ``u_ring_reset_sync/release2$_DFF_PN0_/RESETN`` (every mode and corner)
* clock gating setup: ``u_output/u_clock_gate/u_icg/ENA`` (every mode and corner)
* clock gating hold: ``u_exp_tables/u_ram0/u_clock_gate/u_icg/ENA`` (func, all corners), ``u_project/u_clock_gate/u_icg/ENA`` (shift, all corners)
* pulse width: ``u_output/wr_data[27]$_DFF_P_/CLK`` (func SS, func TT, shift SS, shift TT), ``u_output/wr_data[39]$_DFF_P_/CLK`` (func FF, shift FF)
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
each version (``make compare-models``, within 1 ps, with the two differences
of section "Timing models"), and reports how far each port's arcs moved from
one version to the next (``make model-moves``, written to
``build/views/model_moves``). ``make compare-models-fails`` shows the
comparison failing on a shift model with one value 5 ps off, and ``make
compare-models-cases`` on the planted models of
``tests/cases/compare_models``: a capped ``minimum_period`` that the other
model undercuts, two caps, and four clock tree cases (a rise table apart, a
fall difference that the ``SE`` pins at 1 leave in place, a fall in the wrong
direction, and a second table 1.5 ps apart), beside a fifth that the
comparison must pass.

Each version's ``check/port_load.rpt`` lists the outputs whose nets also
feed the block's own logic, so that the chip top's load on them slows a path
inside the block. For each it gives the slack of the worst register path
through the net at SS with the model constraints: at the constraints' load,
where the port reaches its model's ``max_transition``, and the load at which
the slack reaches 0. In run 22 the least slack at a port's
``max_transition`` was +480.32 ps in the frozen block, the ECO and the
metal-only change (``m_axis_tlast``), +432.68 ps in the grade
(``m_axis_tlast``) and +152.93 ps in the derivative (``s_axis_tready``). The moves are reported, not judged; an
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
   * - ``make compare-models``, ``make compare-models-fails``,
       ``make compare-models-cases``
     - The functional and shift models of every version and corner against
       each other (part of ``make views``), and the comparison failing on a
       model 5 ps off and on the planted models (the last in ``make ci``)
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
     - The hand-off views of the three versions, the grade and the
       derivative in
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
