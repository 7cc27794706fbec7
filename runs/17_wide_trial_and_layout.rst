The derivative at slice width 4: trial, outline and first full layout
=====================================================================

Run ``17`` builds ``pisolite_npu_wide``, the block at ``SLICE_WIDTH = 4``,
from its patched copy to a signed-off layout. The copy is the metal-only
change's with the patches of ``wide/``. The flow is the block's, with
``flow/wide.tcl`` as its settings (``make wide-gds``), on 8 threads.

Function
--------

``make wide-bench`` on the copy, every run of the block's bench at
``S = 4``::

    PASS  test=workload               35571 cycles    0.41 s
          FIGURE tile_cycles 5601
          FIGURE slice_width 4
    PASS  test=stalls,seed=2,case=saturate,regfile_preset_addr=34,regfile_preset_write=2,...

The first bench run failed one run, the saturation case. Its register file
preset named write 4 of word 34, which at ``S = 2`` follows slice 3 and at
``S = 4`` does not exist in that form: the model's check in the macro
found a word whose low lane matched no expected key. The preset moves to
the write after slice 1, which ends at the same expanded channel (8), so
the case's four files and its expected output stay the block's.
``wide/saturate_preset.py`` writes that patch from the model and checks the
case files, and ``make wide-saturate-preset`` compares it with the committed
patch. ``make wide-bench-patch`` shows that the testbench's
``SLICE_WIDTH`` line is its only change, and fails on a patch with a second
change and on one that sets 6. The unit benches pass on the copy.

The tile takes 5,601 cycles against the derivative's goal of 5,800 and the
plan's estimate of about 5,600 (the block: 11,001 at ``S = 2``).

Trial and outline
-----------------

Synthesis at 943 ps gave 67,062 cells (9,590.7 um², 11,845 flip-flops,
buffers and ties aside), against the plan's 66,217 without the two changes.
With the outline left open, the floorplan sized the core by the block's
rule::

    die 230.256 x 144.450 um, aspect 1.594, core 230.256 x 143.910 um, macros 13763.9 um2, cells with scan 10453.6 um2
    starting utilization 53.8% (target 54%)
    utilization 55.4%, channel density 40.0%, band density 61.2% (limit 62%)

The die is 33,260.5 um², inside the limits' 31,800 to 34,800 um², and its
aspect 1.594 inside 1.55 to 1.65. The outline is held from here on
(``flow/wide.tcl``). The six channels are 10.48 um wide, 12.58 um for the
partial-sum pair and 8.37 um at the east end. ``make wide-check-floorplan``
on the trial placement:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Trial
   * - Starting utilization, with 43 spare groups
     - 54.1% (54% within one point)
   * - Synthesized cells in the band
     - 60.8% (at most 62%)
   * - Band and channel density with the cells the layout added
     - 62.6% and 44.5%
   * - SLVT share of 72,960 placed cells
     - 6.5%

Worst setup paths of the trial at SS on the detailed placement, grouped by
the units of their start and end (``make wide-paths PATH_WINDOW=200``)::

    path groups: 6_detail_place at SS, 2518 endpoints within 200 ps, 0 failing, total negative slack 0.0 ps
    start          end               paths  failing   worst ps  worst endpoint
    u_output       u_output            707        0       51.8  u_output/g_lane[4].u_requant/product_low[29]$_DFF_P_/D
    u_depthwise    u_depthwise         524        0       55.4  u_depthwise/g_lane[0].u_requant/product_high[31]$_DFF_P_/D
    u_project      u_project           215        0       61.7  u_project/product[5][1][14]$_DFF_P_/D
    u_expand       u_expand            577        0       62.3  u_expand/product[2][2][14]$_DFF_P_/D
    u_psum         u_output            186        0       72.6  u_output/sum_in[2][3]$_DFF_P_/D

Every endpoint had more than 50 ps in hand, so the histogram's bins below
50 ps are empty. The projection's four-product lane sums (+61.7 ps) and the
depthwise unit's doubled multipliers (+55.4 ps) are among the worst groups,
as the plan expected, but none needs a patch. No timing patch was made, and
the layout went on to routing with the block's settings.

Layout
------

.. image:: images/pisolite_npu_wide_routed.png
   :width: 600
   :alt: The derivative's routed layout: the block's macro wall in a wider die

The flow's own reports after each stage, at SS unless named:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Result
   * - Clock tree
     - latency 224.6 to 234.7 ps, skew 10.1 ps, largest slew at a register
       45.2 ps
   * - Global route
     - no overflow in the update that detailed routing starts from
   * - Detailed route
     - 0 violations
   * - Finish
     - setup +32.86 ps, hold +27.31 ps (FF +10.77 ps), accumulate +117.28 ps,
       no slew or capacitance violation

The layout was built twice, once with ``wide.mk`` among every stage's inputs
and once without it, since it holds nothing that a stage reads. Both ran
every stage from synthesis and gave the same finish figures; the final DEF
of the second has SHA-256 ``e1e89b7f1d35...``.

Sign-off
--------

``make signoff-wide`` ran the copy's checks, the spare check, the own checks
(routed equivalence, scan shift, reset from X, route overflow, floorplan,
clock, reset bound and hold reports) and ``signoff run``. Every check passed
but ``record``, which needs the level's row in ``runs/signoff.csv``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pisolite_npu_wide: run once with --record, and commit it
    SIGNOFF FAIL pisolite_npu_wide (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/pisolite_npu_wide.toml --record`` on the same layout
then wrote the row and passed::

    SIGNOFF PASS pisolite_npu_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures below come from the first run; the record run wrote the same
ones to ``runs/signoff.csv``.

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

Power on the sustained workload at TT, against release 1.2.1's frozen block
(the same tile workload, 11,001 cycles a tile there, 5,601 here):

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
   * - Total (limit 130 for the derivative)
     - 100.69
     - 109.74
   * - Energy per tile at 943 ps
     - 1,044.5 nJ
     - 579.6 nJ

The plan expected about 117 mW and 620 nJ. The flip-flops grew by a third
(8,905 to 11,845) and the sequential power by 40%; the macros' power fell
slightly, because the block reads them at about the same rate per cycle.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Result
   * - Cells
     - 67,225 synthesized with the clock gates, 74,272 placed (at most 132,000)
   * - SLVT share
     - 13.9% of 74,288 routed cells (10,299), at most 25%
   * - Static IR drop
     - 1.28% (8.98 mV)
   * - Hold buffers
     - 591, of which 20 on scan hops (at most 300)
   * - Spare groups
     - 43 groups, 473 cells, 50.2 um²; the worst flop 25.89 um from a
       complete group
   * - SRAM clock leads
     - 24.0 to 36.6 ps ahead of the registers at SS, in the window of 20 to
       40 ps
   * - Port-register skew
     - 9.0 ps
   * - Scan chains
     - 16, restitched after the tree
   * - Mutants, coverage
     - 96.7% and 95%; lines 100%, branches 98.8%

The worst setup path at SS is an expansion multiply, from
``u_expand/delay_token[2][12]`` to ``u_expand/product[2][7][14]`` with
+38.5 ps: 23 cells after the clock to output, 7 of them full adders and 5
majority gates, 775 ps from the clock to output to the flop's input. The
next are requantizer products of the output stage and the expansion (+40.7 to +42.2 ps) and a projection product
(+44.7 ps). They are limited by the multipliers' depth, as in the block.

Not done in this run
--------------------

* The hand-off views of the derivative and its comparison with release 1.0's
  pins and macros.
* The release build from a clean clone.
