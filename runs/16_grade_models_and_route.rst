The grade's models, its global route, and CI in groups
======================================================

Run ``16`` measures three open items of release 1.3 on the release build of
run 15 (a clone of ``821750e``): the grade's functional and shift models at
SS, the overflow of the grade's global route, and the time of CI. No layout
of any level changed.

The ``minimum_period`` of the grade's models
--------------------------------------------

``make compare-models`` fails on the grade at SS in one attribute, the
``minimum_period`` of ``clk``: 832.997 ps in the functional model and
837.388 ps in the shift model. Every other table of the two agrees to within
0.32 ps (``min_clock_tree_path`` of ``clk``), and at TT and FF to within
0.09 and 0.05 ps.

The timing models were written again in sessions of one corner (SS) on the
grade's ``final.odb`` and ``final.spef``, as ``flow/views.tcl`` writes them,
from the views' ``model_func.sdc`` with ``CORE_PERIOD_PS`` set to other
values:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``clk`` period of the functional constraints, ps
     - ``minimum_period`` of ``clk`` in the model, ps
   * - 800
     - 806.382
   * - 820
     - 819.997
   * - 833
     - 832.997
   * - 836
     - 835.997
   * - 840
     - 837.388
   * - 860
     - 837.388
   * - 900
     - 837.388
   * - shift constraints (``clk`` at 10 ns), bound at 833 or 900
     - 837.388

With the functional constraints at 900 ps and one kind of line left out:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Left out
     - ``minimum_period``, ps
   * - port delays
     - 837.388
   * - ``set_max_delay`` and ``set_false_path``
     - 837.388
   * - ``ring_clk`` and its ports
     - 837.388
   * - the SRAMs' derates
     - 837.388
   * - the early derate (0.95)
     - 830.718
   * - both global derates
     - 790.807
   * - the clock uncertainty
     - 809.388

In the same sessions ``report_clock_min_period`` gives ``clk`` 806.38 ps
in both modes at 833 ps, which is the period less the worst setup slack of
the ``clk`` group on the flow's parasitics (+26.62 ps, ``u_depthwise/
total[1][14]``). With clock reconvergence pessimism removal turned off, that
group's worst slack at 900 ps is +68.09 ps, or 831.9 ps, still not the
model's figure. The model writer's help does not give its method, so the
source of 837.388 ps is not known. What the measurements show:

* It follows the clock uncertainty and the global derates, not the port
  delays, the exceptions, the ring clock or the SRAMs' derates.
* Where the constraints' period lies under it, the functional model gives
  that period less 0.003 ps. At 833 ps the two modes therefore differ by
  4.39 ps, while in the 943 ps versions both read the same figure (911.41 ps
  for the metal-only change), which lies under their period.

Sign-off is the grade's timing authority and passes it at 833 ps with
+38.9 ps of setup at SS. ``doc/handoff.rst`` tells the chip top not to take
the grade's period from that attribute. ``make compare-models`` is left as
it is and stays a listed miss in the README.

The grade's global route
------------------------

The grade's global route stage routes every net, repairs timing on those
routes, and updates the routes that the repair touched. Run 14 recorded the
first route's end, 2 tracks over the adjusted capacity on 2 M6 gcell edges
(the router's note: both with free tracks), as the stage's overflow. The
stage's second congestion report, ``8_congestion_repaired.rpt``, held the
same two markers, but the router's warning in the log says that the update
stored none and that the file keeps the first route's.

The stage was run again on the release build's ``7_clock_tree.odb`` with
the update printing its congestion table (``-verbose``). It wrote the same
``8_global_route.def`` (SHA-256 ``47409a3df67d...``), and the update's table
shows no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              280815         67630           24.08%             0 /  0 /  0
    M3              445557        167871           37.68%             0 /  0 /  0
    M4              332919        142609           42.84%             0 /  0 /  0
    M5              587156         96198           16.38%             0 /  0 /  0
    M6              412508        147345           35.72%             0 /  0 /  0
    M7              440980        102970           23.35%             0 /  0 /  0
    Total          2499935        724623           28.99%             0 /  0 /  0

Detailed routing starts from these routes, so the grade's detailed routing
started with no overflow. The flow now prints that table in every run, and
``make route-overflow`` (part of ``own-checks``) fails unless it shows no
overflow on any layer. ``make route-overflow-fails`` shows it failing on
three planted logs in ``tests/cases/route_overflow``: an update that
overflows on M6, a log with the first route's table alone, and a table
without its Total row. On this run's log the check reports the first route's
2 tracks and passes. The release build's own logs, written before the
table was printed, hold one table, and the check fails on them for that
reason.

To show that printing the table moves no layout, the working build of the
main checkout (layout inputs as in ``bb98550``; its stamps were older, so
both levels ran again from synthesis) was rebuilt on 8 threads with ``make
gds route-overflow`` and ``make fast-gds`` (11 and 9 min). The final DEFs
have release 1.3's digests::

    c4277d7263529c1e62ab83ca8fd555146b9c09086238f226ffacf32b7c7800d5  layout/final.def
    225761121ebd61fa47ede55eaf1b99816da6c2042aaf28a4f388806308ecff35  fast/layout/final.def

``make route-overflow`` passes on both new logs: the frozen block's first
route and update have no overflow, and the grade's first route has 2 tracks
and its update none. The ECO and the metal-only change start from the
frozen block's routed database and do not run this stage.

CI in groups
------------

``make ci`` now runs the block's jobs as two groups, function (model tests,
unit benches, ``signoff run --only lock,design,bench,coverage,mutants``, the
patched copies' benches) and flow (synthesis and placement with their
checks, the equivalence proof, ``signoff run --early``), beside the grade's
group, and prints each group's time. ``.ci/run`` on a clean clone of
``bb98550`` with an empty ``HOME``, on an otherwise idle machine, passed in
1,075 s (17 min 55 s)::

    flow: group ended with 0 after 272 s
    grade: group ended with 0 after 408 s
    function: group ended with 0 after 1059 s
    ci: function ended with 0, flow with 0, grade with 0

The function group is the longest. Sign-off's bench, coverage and mutants
take 162 s of it and the two patched copies' sign-off benches 34 and 40 s;
most of the rest is the unit benches, built and run again for the block,
the planted clock-gate faults and each patched copy, one set after the
other.

The patched copies' jobs (``ci-copies``: the ECO's and the metal-only
change's unit benches, planted failures and sign-off benches) then became a
fourth group. On a clean clone of ``7e97152``, on an otherwise idle
machine, ``.ci/run`` passed in 799 s (13 min 19 s)::

    flow: group ended with 0 after 350 s
    grade: group ended with 0 after 549 s
    copies: group ended with 0 after 639 s
    function: group ended with 0 after 782 s
    ci: function ended with 0, copies with 0, flow with 0, grade with 0

The flow group took 350 s beside three groups and 272 s beside two, since
the groups share the 15 cores; CI now ends within the 20 minutes it aims
at.
