Hand-off views: the clock gates' functional-only fall arc
=========================================================

Run ``22`` writes and checks the hand-off views of run 21's build again, with
``make views`` at ``85a7a25``. No layout, constraint or RTL changed; the
views are written from run 21's final databases of all five levels. It took
15 min 42 s at ``VIEW_THREADS=4`` and ended with 0::

    make views VIEW_THREADS=4

The failure
-----------

On run 21's build, ``make views`` at ``1523171`` stopped at the model
comparison of the grade at SS::

    compare-models: fast SS
    models: 2428 tables in both, 0 in one only, 0 minimum_period tables capped at a period
    FAIL  functional and shift models agree to 1.28 ps (limit 1.0 ps), at clk//min_clock_tree_path/positive_unate/cell_fall

Only the fall table of ``clk``'s ``min_clock_tree_path`` differed: 163.33 ps
in the functional model and 164.60 ps in the shift model at the first input
slew, and 1.27 to 1.28 ps at every slew. The rise tables were equal.

Cause
-----

Each clock gate of the kit has two ``CLK`` to ``GCLK`` fall arcs, one under
``(ENA) + (!ENA * SE)`` and one under ``(!ENA * !SE)``. The case analysis on
``scan_en`` keeps the second in the functional mode only. Read from the SS
table of ``ICGx3_ASAP7_75t_SL``, the first arc is up to 12.33 ps slower than
the second (and at most 0.05 ps faster); for ``ICGx4DC_ASAP7_75t_SL`` up to
4.78 ps. At TT and FF the largest gaps are 9.70 and 9.09 ps for ``ICGx3``.

Timing sessions on the grade's final database at SS, one with each mode's
model constraints, gave for ``u_obuf/u_ram0/u_macro/clk`` (behind an
``ICGx3_ASAP7_75t_SL``) a fall arrival 155.17 ps after the fall of ``clk``
in the functional mode and 156.37 ps in the shift mode; at the gate's
``GCLK``, 101.33 and 102.21 ps. The rise arrivals were equal (154.08 and
98.63 ps).

The functional model was then written once more with every clock gate's
``SE`` pin held at 1 (24 gates). Against the shift model it agreed to
0.01 ps in every table; against the functional model it differed by 1.28 ps
in that one fall table. Both delivered models are therefore right, and the
difference is the functional-only arc.

The mend (``85a7a25``)
----------------------

* ``flow/views.tcl`` writes that gated model at SS, TT and FF into each
  level's ``check/`` folder (``VIEW_GATE_SE_HIGH``). It is not a view.
* ``scripts/compare_models.py --gated`` sets a ``min_clock_tree_path`` or
  ``max_clock_tree_path`` ``cell_fall`` table apart only where the
  functional model is sooner (for the min) or later (for the max) than the
  shift model and the gated model agrees with the shift model to within the
  1 ps limit. Every other table keeps the limit.
* ``make compare-models-cases``, now in ``make ci``, runs the planted models
  without a build. Five clock tree cases are written by
  ``tests/cases/compare_models/clock_tree/cases.py``:

  .. list-table::
     :header-rows: 1
     :widths: 20 20 60

     * - Case
       - Exit
       - Line
     * - ``gate_arc``
       - 0
       - ``PASS  clk min_clock_tree_path cell_fall differs by up to 1.28 ps, and with the clock gates' SE pins at 1 the functional model agrees with the shift model to 0.00 ps``
     * - ``rise_table``
       - 1
       - ``FAIL  functional and shift models agree to 1.28 ps (limit 1.0 ps), at clk//min_clock_tree_path/positive_unate/cell_rise``
     * - ``not_gates``
       - 1
       - ``FAIL  clk min_clock_tree_path cell_fall: with the clock gates' SE pins at 1 the functional model still differs from the shift model by 1.28 ps``
     * - ``later``
       - 1
       - ``FAIL  clk min_clock_tree_path cell_fall: the functional model is later than the shift model, which the clock gates' extra fall arc cannot make``
     * - ``other_table``
       - 1
       - ``FAIL  functional and shift models agree to 1.50 ps (limit 1.0 ps) in every other table, at m_axis_tlast/clk/rising_edge//cell_rise``

* ``flow/views.tcl``'s ``port_load`` step writes ``check/port_load.rpt``:
  every output whose net also feeds a pin inside the block, with the slack
  of the worst register path through the net at SS with the model
  constraints, at the constraints' 4 fF, at the load where the port reaches
  its model's ``max_transition``, and the load at which the slack reaches 0
  (bisection to 0.01 fF).

Results
-------

``make compare-models`` in run 22, worst difference by version and corner
(ps):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Version
     - SS
     - TT, FF
     - Set apart
   * - frozen, ECO, metal-only
     - 0.22
     - 0.04, 0.00 to 0.01
     - none
   * - grade
     - 0.01
     - 0.03, 0.04
     - SS ``clk`` ``min_clock_tree_path`` fall, 1.28 ps; the gated model
       agrees with the shift model to 0.00 ps there
   * - derivative
     - 0.20
     - 0.04, 0.04
     - SS ``clk`` ``minimum_period``, capped at 943 ps (942.996 ps) in the
       functional model, 1001.251 ps in the shift model

``make compare-models-fails`` and ``make compare-release
compare-release-fails`` passed on the same build.

``check/port_load.rpt``, least slack at a port's ``max_transition``:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Version
     - Outputs listed
     - Least slack at ``max_transition``
   * - frozen, ECO, metal-only
     - 11
     - ``m_axis_tlast``, +480.32 ps at 18.48 fF
   * - grade
     - 1
     - ``m_axis_tlast``, +432.68 ps at 15.74 fF
   * - derivative
     - 3
     - ``s_axis_tready``, +152.93 ps at 33.84 fF; 0 at 72.43 fF (port
       slew 636.75 ps); +277.11 ps at 4 fF

The listed outputs other than ``s_axis_tready`` feed back into their own
output register (``u_stream_out/out_data``, ``out_last``) or, for
``scan_out[0]`` in the 943 ps block, into ``u_expand/weight[1][3][6]``.

Minimum periods
---------------

Scratch timing sessions at SS with the model constraints, on run 21's final
databases:

* **Grade.** The worst register path on ``clk`` keeps +28.05 ps at 833 ps,
  into ``u_output/g_lane[1].u_requant/product_high[22]``; 833 less 28.05 is
  the 804.95 ps that both SS models give. No register path passes the net of
  ``s_axis_tready``: the grade's netlist drives the port from a buffer
  (``BUFx4f``) whose input net carries the internal loads.
* **Derivative.** With the constraints' loads the worst register path keeps
  +40.80 ps at 943 ps, into ``u_project/product[7][3][14]``. The net of
  ``s_axis_tready`` is driven by a ``BUFx2_ASAP7_75t_R`` and carries 4.54 fF
  of wire and 0.28 to 0.49 fF of pin (``_097606_/B``), 5.03 fF in all.
  With 87.13 fF on the port, the net's total reaches the driver's 92.16 fF
  ``max_capacitance`` and the path from ``u_core_reset_sync/u_sync/stage2``
  to ``u_stream_in/next_index[2]`` has -58.25 ps at 943 ps: 1001.25 ps, the
  shift model's ``minimum_period``. With 92.16 fF on the port it has
  -78.17 ps.

Documents
---------

``doc/handoff.rst`` now gives run 22's model figures (the grade's and the
derivative's, the frozen block's arc table and insertion delay), the
comparison's two allowed differences and their reasons, the derivative's
``s_axis_tready`` path and what it asks of the chip top, and the slack
tables of run 21's sign-off reports, which ``make slack-classes`` wrote
again unchanged.

Not run
-------

No layout or sign-off ran. ``make mutant-proofs`` and the saturation cycle
count were not run again.
