Release 1.4: the clean build of five levels
===========================================

Run ``19`` is the clean build of release 1.4. A fresh clone of ``9a2d8d8``
beside the locked limits, with an empty build folder, built the five
layouts and then ran::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

The layouts were built first by the targets that ``make signoff`` depends
on, in three makes side by side on 5 threads each: the frozen block with the
ECO and the metal-only change (``make gds routed-netlist eco-gds
metal-gds`` and the two changes' routed netlists), the grade (``make
fast-gds``) and the derivative (``make wide-gds``), each with its routed
netlist. That took 16 min 10 s. ``make signoff`` then ran every copy's
tests, the own checks and the five sign-offs one after the other, and built
no layout again: 1 h 38 min. Nothing else ran on the machine meanwhile.
``make views``, the release comparison, the slack tables and the route
overflow checks followed, and then ``signoff run --release`` on each of the
five configurations, one at a time.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Level
     - ``make signoff``
     - Release run
   * - ``pisolite_npu``
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed
   * - ``pisolite_npu_eco``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - ``pisolite_npu_metal``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - ``pisolite_npu_fast``
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed
   * - ``pisolite_npu_wide``
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed

In ``make signoff``, ``record`` writes each level's row and is not
applicable; the release runs compare their figures with those rows. The last
lines of the derivative's sign-off in ``make signoff``::

    figures: bench_tile_cycles=5601 bench_slice_width=4 synth_cells=67225 die_area_um2=33260
      core_area_um2=33136 cell_area_um2=11140 wire_length_um=5.4688e+05 power_mw=109.74
      period_ns=0.943 setup_slack_ns=0.038491 hold_slack_ns=0.010369 timed_endpoints=49508
      exceptions=14 excepted_endpoints=280 max_delays_ns=0.943
      tile_cycles_at_slice_width_4=5601 die_aspect=1.594
    SIGNOFF PASS pisolite_npu_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No layout moved
---------------

The final DEFs of the clean build::

    c4277d7263529c1e62ab83ca8fd555146b9c09086238f226ffacf32b7c7800d5  layout/final.def
    320ffbd2757ec3a64f5a32726346a96e3d68c9ddf96fb8af7606ec9ecdc4f2a1  eco/layout/final.def
    323c784f3c0ad52e9b8591f28aea8716bd9687cd5c761a3fee60309f199a08fd  metal/layout/final.def
    225761121ebd61fa47ede55eaf1b99816da6c2042aaf28a4f388806308ecff35  fast/layout/final.def
    e1e89b7f1d35dcc20f05310d4206643fc86e0585eb1ceca191574faf1b1809a2  wide/layout/final.def

The four released layouts have release 1.3's digests (run 15), and the
derivative's is that of run 17's layout on the working build. ``--record``
wrote the same figures for all five levels: ``runs/signoff.csv`` did not
change (``git status`` was clean after the run). The scripts that take the
outline or the source as inputs for the derivative therefore move no
released layout.

The derivative at release
-------------------------

Its sign-off figures are those of run 17, which the same DEF gave.

.. list-table:: Slack at sign-off, setup/hold in ps
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - SS
     - TT
     - FF
   * - ``func``
     - +38.5/+26.6
     - +231.4/+16.0
     - +305.5/+10.4
   * - ``shift``
     - +594.2/+26.6
     - +713.0/+16.0
     - +782.7/+10.4

``make slack-classes`` on the five sign-off folders wrote the worst slack of
every check class by mode and corner; every row equals a row of
``doc/handoff.rst`` (50 rows compared), which run 15 gave for the released
levels and run 17 for the derivative.

Power on the sustained workload at TT, against release 1.2.1's frozen block
(11,001 cycles a tile there, 5,601 here):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part, mW
     - Release 1.2.1
     - Derivative
   * - Macros (with 4 mW each)
     - 81.03
     - 80.34
   * - Sequential
     - 9.44
     - 13.20
   * - Combinational
     - 6.15
     - 10.44
   * - Clock
     - 4.06
     - 5.77
   * - Leakage
     - 2.14
     - 2.18
   * - Total (limit 110 for the block, 130 for the derivative)
     - 100.69
     - 109.74
   * - Energy per tile at 943 ps
     - 1,044.5 nJ (11,001 cycles)
     - 579.6 nJ (5,601 cycles)

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Outline
     - 230.256 x 144.450 um, 33,260.5 um², aspect 1.594
   * - Cells
     - 67,062 logic cells synthesized (67,225 with the clock gates), 74,272
       placed
   * - SLVT share
     - 13.9% of 74,288 routed cells, at most 25%
   * - Static IR drop
     - 1.28% (8.98 mV)
   * - Hold buffers
     - 591 (46.5 um²), 20 of them on scan hops (at most 300)
   * - Spare groups
     - 43 groups, 473 cells, 50.16 um²; the worst flip-flop
       (``u_depthwise/g_lane[2].u_requant/product_low[16]``) 25.89 um from
       a complete group
   * - SRAM clock leads
     - 24.0 to 36.6 ps ahead of the registers at SS, in the window of 20 to
       40 ps
   * - Port-register skew
     - 9.0 ps
   * - Starting utilization
     - 54.1%, within one point of 54%
   * - Tile cycles
     - 5,601 (the derivative's goal 5,800)

The worst setup path at SS is the expansion multiply from
``u_expand/delay_token[2][12]`` to ``u_expand/product[2][7][14]``, +38.5 ps,
and the next are requantizer products of the output stage and the expansion
(+40.7 to +42.2 ps) and a projection product (+44.7 ps): they are limited by
the depth of the 8 x 8 multipliers, as in the block. The worst hold at FF,
+10.4 ps, is the scan hop into
``u_output/g_lane[4].u_requant/rounded_shift[2]`` (its ``SI`` pin).

.. image:: images/pisolite_npu_wide_routed.png
   :width: 600
   :alt: The derivative's routed layout: the block's macro wall in a wider die

Views and comparisons
---------------------

On the clean build:

* ``make views`` wrote and checked the views of all five levels and passed
  ``compare-abstracts``, ``compare-models`` and ``model-moves`` (8 min 8 s).
* ``make compare-release compare-release-fails`` passed. The four released
  levels equal release 1.0 in outline, pins, pin order, obstructions,
  macros and port budgets, the grade at its own period. The derivative has
  release 1.0's pins (609, same direction, use, edge, layers and sizes), pin
  order (west 186, north 198, east 186, south 37), macro masters,
  orientations and west-to-east order, and port budgets, in its own outline
  and pin places; the planted cases fail as they must.
* ``make route-overflow`` passed on the frozen block's, the grade's and the
  derivative's global-route logs: no overflow in the update that detailed
  routing starts from.

Release runs
------------

``signoff run signoff/<level>.toml --release`` on the clean build, one
level at a time: every level gave ``SIGNOFF PASS`` with ``lock`` and
``record`` passing (``record`` compares 19 to 24 figures a level with the
rows that ``make signoff`` wrote). The runs took 13 min 47 s (frozen),
15 min 26 s (ECO), 16 min 31 s (metal-only change), 17 min 25 s (grade) and
20 min 47 s (derivative). The derivative's last lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pisolite_npu_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative's reasons for the checks that are not applicable, as
sign-off printed them: ``frozen``, the configuration freezes nothing;
``rebuilt``, no ``[[rebuilt]]`` view is listed; ``antenna``, the kit has no
antenna rules; ``levels``, no macro is a hardened block with a GDS and no
netlist; ``faults``, no ``[[fault]]`` is listed for this run.

Not done in this run
--------------------

* The items that stay open are those of the README's list; this run closed
  none of them and opened none.
