Bench, mutants and coverage
===========================

Run ``03``, on commit ``9a61c3d`` with the bench of the following commit:
``signoff run signoff/pisolite_npu.toml --only design,bench,mutants``, then
``--only coverage`` and ``--only gatesim``, each in its own output folder.

The first bench runs hung before the first output beat. The bench changed
its inputs in the time step of the sampling edge, which Verilator runs as
blocking writes, so the flush beat arrived without its ``tlast``. Inputs now
change at the falling edge. The new run ``switch_race`` then showed a real
fault: a ring reset reaching the core in the cycle between the switch
decision and the capture made the tables switch without the configuration.
The capture now follows the decision alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bench``
     - 12 runs pass, 2.26 s of simulation, ``tile_cycles`` 11,001 at
       ``S = 2`` (5,500 scaled to ``S = 4``, limit 10,500)
   * - ``mutants``
     - 29 of 30 caught over all modules, 19 of 20 in control logic
   * - ``coverage``
     - 100% of lines (939), 98.8% of branches (407 of 412)
   * - ``gatesim``
     - 24 of 24 runs pass (on the netlists then in ``build/``, which
       predate the last RTL fix)

Three mutants first survived. The one that kept an output-stage token
through a core reset now fails ``core_reset``, which resets the core 1 to 24
cycles before a tile's first output beat. Two still survive, and no legal
input at the ports was found that shows them:

* ``rtl/npu_expand.sv:86``, the lane-1 bias also written on load part 0.
  The part-1 write follows one cycle later and nothing reads the bias in
  between.
* ``rtl/npu_project.sv:74``, the lane-0 weight written on part 1 as well.
  The projection table is not read on part-1 steps, so the same word is
  written again while the array is idle.

This rests on reasoning and on shadow registers in a scratch copy that
never differed from the real ones while the arrays were busy. It is not a
proof.

The five uncovered branches are the else arms of the simulation-only
counters that arm the RTL assertions after reset. They are taken only if the
internal reset reads low in the first three edges of a simulation, which no
input can cause.
