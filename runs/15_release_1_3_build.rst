Release 1.3: the clean build
============================

Run ``15`` is the clean build of release 1.3. A fresh clone of ``821750e``
beside the locked limits, with an empty build folder, ran::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

It rebuilt the three released versions and the 1.2 GHz grade from the RTL
to the GDS, ran the project's own checks and the four sign-offs one after
the other, and took 2 h 45 min. It shared the machine throughout with the
release runs of 1.2.1 and 1.3 and, for its first hour, with CI (load
average up to 30 on 15 cores).

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Level
     - ``make signoff``
     - Release run
   * - ``pisolite_npu``
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed, ``lock`` and ``record`` passing
   * - ``pisolite_npu_eco``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed, ``lock`` and ``record`` passing
   * - ``pisolite_npu_metal``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed, ``lock`` and ``record`` passing
   * - ``pisolite_npu_fast``
     - ``SIGNOFF PASS``, 28 passed (``record`` writes its row)
     - ``SIGNOFF PASS``, 29 passed, ``lock`` and ``record`` passing

The released versions did not move
-----------------------------------

The 1.3 checkout takes the core period as an input of the constraints,
reads the SRAM clock lead of each pin from its own window, and lets a grade
set the synthesis effort and its own settings. None of these is set for the
released versions, and their final DEFs have the SHA-256 digests of release
1.2.1's build (run 13)::

    c4277d7263529c1e62ab83ca8fd555146b9c09086238f226ffacf32b7c7800d5  layout/final.def
    320ffbd2757ec3a64f5a32726346a96e3d68c9ddf96fb8af7606ec9ecdc4f2a1  eco/layout/final.def
    323c784f3c0ad52e9b8591f28aea8716bd9687cd5c761a3fee60309f199a08fd  metal/layout/final.def

``--record`` wrote the same figures for the three versions as in run 13, so
their rows of ``runs/signoff.csv`` did not change, and added the grade's 17
rows. The grade's final DEF has the digest of run 14's layout in the working
build (``225761121ebd...``), and its figures are those of run 14: setup
+38.9 ps at SS, hold +4.3 ps at FF, 106.21 mW, 1.545% IR drop, 52,963
placed cells.

The grade's release run
-----------------------

With the grade's rows committed (``0ee8689``), ``signoff run
signoff/pisolite_npu_fast.toml --release`` on this build took 19 min 45 s
(peak resident memory 7.0 GB)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 413 s
    PASS  corners      11 of 11 items passed, 434 s
    PASS  routing      5 of 5 items passed, 717 s
    PASS  mutants      2 of 2 items passed, 874 s
    PASS  power        4 of 4 items passed, 979 s
    PASS  ir           2 of 2 items passed, 1066 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pisolite_npu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With it, all four configurations pass their release runs on one clean
build, and release 1.3 is commit ``821750e``, the commit of this build.
The grade's figures are those of run 14 (``14_fast_trial_and_layout.rst``,
section "Sign-off"), since the layout is the same.

The worst setup paths of ``clk`` at SS in the grade's release sign-off
(``timing/func/SS/setup.rpt``) all lie in the arithmetic, each within 2 ps
of the worst:

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - From
     - To
     - Slack, ps
   * - ``u_expand/exp_mult[1][8]``
     - ``u_expand/g_lane[1].u_requant/product_high[25]``
     - +38.9
   * - ``u_depthwise/dw_mult[0][11]``
     - ``u_depthwise/g_lane[0].u_requant/product_high[22]``
     - +39.5
   * - ``u_depthwise/product[1][3][0]``
     - ``u_depthwise/total[1][14]``
     - +39.7
   * - ``u_expand/exp_mult[0][3]``
     - ``u_expand/g_lane[0].u_requant/product_low[25]``
     - +40.5
   * - ``u_output/half_mult[1]``
     - ``u_output/g_lane[1].u_requant/product_low[17]``
     - +40.9

What limits them is logic depth. The worst path takes 735 ps from its
launch clock pin to the data pin, through 21 cells of the requantizer's
partial-product multiply, six of them full adders; its launch and capture
clocks reach their flops 274 and 236 ps after the port, with 30 ps of
pessimism given back. The depthwise sum of products is the same kind of
path. The plan's pipeline stage in the requantizer multiply, for use if the
report needed it, was not needed at 833 ps.

``make fast-do FAST_TARGETS="picture routed-picture"`` on this build drew
the grade's placed and routed layout (``runs/images/pisolite_npu_fast_placed.png``
and ``runs/images/pisolite_npu_fast_routed.png``).

.. image:: images/pisolite_npu_fast_routed.png
   :width: 480
   :alt: The grade's routed layout: the macro wall along the south edge, the logic band above

Views
-----

``make views`` wrote and checked the views of all four levels, and then
stopped at ``make compare-models``: the grade's functional and shift models
at SS differ by 4.39 ps in ``clk``'s ``minimum_period`` (limit 1 ps), while
TT, FF and the three released versions agree to within 0.09 ps::

    compare-models: fast SS
    FAIL  functional and shift models agree to 4.39 ps (limit 1.0 ps), at clk/clk/minimum_period//fall_constraint
    compare-models: 1 comparisons failed

Run 16 (``16_grade_models_and_route.rst``) traces what the attribute
follows; the comparison still fails, and stays open. ``make compare-release
compare-release-fails model-moves`` then ran on their own. All four levels
match release 1.0 in all 8 groups, the grade with its own ``clk`` period,
and the planted cases fail as they must. From the metal-only change to the
grade every port's arcs move, by up to 311.4 ps at SS.
