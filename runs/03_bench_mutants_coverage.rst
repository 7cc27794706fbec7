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

Own checks seen to fail
-----------------------

Each check the project writes was run once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``tests/run_units.sh``
     - A scratch clone with the camera bus's first stage inverting its data
     - ``FAIL  npu_cam_pipe``, exit 1
   * - Testbench
     - Scratch RTL copies with a one-stage camera bus, ``s_axis_tready``
       not gated by reset, ``TILES_HI`` not frozen, ``commit_overrun`` never
       set, a commit overwriting a pending one, the ``tlast`` error rule
       broken, the flush rule removed, ``ring_out_valid`` not gated by
       reset, and the old switch capture rule
     - The run that covers each fails
   * - ``scripts/check_floorplan.py``
     - ``tests/cases/bad_floorplan.def`` (``make check-floorplan-fails``)
     - Each planted fault named, exit 1
   * - ``flow/flow_checks.tcl``
     - A constraint pattern that matches nothing, beside others that match
     - Fails
   * - Scan shift simulation
     - The routed or placed netlist with one stage of chain 7 bypassed
       (``make scan-sim-fails``)
     - Chain 7 alone fails
   * - Reset from X simulation
     - A netlist whose core reset synchronizer flops lose their reset
       (``make reset-x-fails``)
     - ``s_axis_tready`` and ``m_axis_tvalid`` unknown
   * - Clock report
     - A lead window of 45 to 60 ps and a port limit of 0.5 ps
       (``make clock-report-fails``)
     - 46 of 48 checks fail
