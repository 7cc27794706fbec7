Release 1.3.1: hand-off notes, the grade's model period and the output stage's rules
====================================================================================

Release 1.3.1 is commit ``56e4702``, which adds the derivative's locked
limits file to ``f2f6684`` so that sign-off's ``lock`` item passes; no
configuration of a released level includes that file. It changes what the block hands over,
not the block: a short README, the release history and make targets in
``doc/``, every slack class of every level in the hand-off notes, the cause
of the grade's ``minimum_period`` gap with the model comparison that allows
for it, and the output stage's rules in the specification with a proof of
the mutant that the stage's outputs cannot show. Run 15's sign-off stands for
its four layouts.

What changed since release 1.3
------------------------------

``git diff --stat 821750e f2f6684``, without the planted test inputs under
``tests/cases/slack_classes`` and ``tests/cases/compare_models``::

     Makefile                                      | 100 +++-
     README.rst                                    | 465 ++++++------------
     doc/design_review.rst                         |  20 +-
     doc/handoff.rst                               | 285 ++++++++++-
     doc/interface.rst                             |   5 +-
     doc/releases.rst                              | 110 +++++
     doc/specification.rst                         | 108 ++++
     fast/2_output_unit_test.patch                 |  41 +-
     fast_tests.mk                                 |  15 +-
     flow/global_route.tcl                         |   5 +-
     runs/06_eco_signoff.rst                       |   4 +-
     runs/13_release_1_2_1.rst                     | 110 +++++
     runs/15_release_1_3_build.rst                 | 141 ++++++
     runs/16_grade_models_and_route.rst            | 174 +++++++
     runs/images/pisolite_npu_fast_placed.png      | Bin 0 -> 92182 bytes
     runs/images/pisolite_npu_fast_routed.png      | Bin 0 -> 122916 bytes
     runs/runs.csv                                 |   4 +
     runs/signoff.csv                              |  17 +
     scripts/compare_models.py                     |  68 ++-
     scripts/route_overflow.py                     |  72 +++
     scripts/slack_classes.py                      | 271 ++++++++++
     tests/cases/route_overflow/no_total.log       |  18 +
     tests/mutants/fast_output_copies.sby          |  29 ++
     tests/mutants/fast_output_copies.sh           |  68 +++
     tests/mutants/fast_output_copies.sv           | 187 +++++++
     views.mk                                      |  47 +-
     91 files changed, 3187 insertions(+), 381 deletions(-)

No RTL, constraint, flow setting or sign-off configuration changed. One flow
script changed: ``flow/global_route.tcl`` prints the congestion table of
the update after repair (``-verbose``, run 16), which changes no route. The
grade's patch ``2_output_unit_test`` adds only its unit testbench to the
copy; no RTL file of the copy changes.

Build
-----

A fresh clone of ``bbb12f4`` beside the locked limits, with an empty build
folder, built the four layouts to GDS and their routed netlists on 6
threads (``make gds routed-netlist eco-gds metal-gds fast-gds`` and the
netlists), in 24 min. The same clone, updated to ``f2f6684``, ran the same
targets again: only the patched copies of the ECO, the metal-only change and
the grade were made again (their stamps follow the copied test files), and
no synthesis or layout stage ran. The final DEFs have release 1.3's
digests:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - SHA-256 of ``final.def``
   * - ``pisolite_npu``
     - ``c4277d7263529c1e62ab83ca8fd555146b9c09086238f226ffacf32b7c7800d5``
   * - ``pisolite_npu_eco``
     - ``320ffbd2757ec3a64f5a32726346a96e3d68c9ddf96fb8af7606ec9ecdc4f2a1``
   * - ``pisolite_npu_metal``
     - ``323c784f3c0ad52e9b8591f28aea8716bd9687cd5c761a3fee60309f199a08fd``
   * - ``pisolite_npu_fast``
     - ``225761121ebd61fa47ede55eaf1b99816da6c2042aaf28a4f388806308ecff35``

On this build ``make route-overflow`` passes for the frozen block and the
grade, whose logs now print the update's table::

    PASS  route overflow: the update's routes have none (7 layers)

The same clone at ``f2f6684`` then ran ``make views`` (10 min 36 s) and
``make compare-release compare-release-fails``. ``make views`` passed for all
four levels: 506 view checks passed, the abstracts of the ECO, the metal-only
change and the grade equal the frozen block's, ``make compare-models``
passed with no comparison failed (the grade at SS with its capped
``minimum_period``, below), and ``make model-moves`` reported with no
report failed::

    models: 2428 tables in both, 0 in one only, 2 minimum_period tables capped at a period
    PASS  clk minimum_period rise_constraint capped at the functional period of 833 ps (832.997 ps), shift model 837.388 ps
    compare-models: 0 comparisons failed
    model-moves: 0 reports failed
    views ended with 0 after 636 s

``make compare-release`` ended with 0 for all four levels, and
``compare-release-fails`` rejected its three planted faults. Updated to
``56e4702``, the clone again ran no synthesis or layout stage, and the four
final DEFs kept their digests.

The grade's ``minimum_period``
------------------------------

``make compare-models`` failed on the grade at SS: ``clk``'s
``minimum_period`` read 832.997 ps in the functional model and 837.388 ps in
the shift model. The models were written again on the grade's routed
database, each time with a group of startpoints set false or a group of
output drivers disabled:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Written with ``clk`` at 900 ps (func)
     - ``minimum_period``, ps
     - at 833 ps
   * - As written by ``make views``
     - 837.388
     - 832.997
   * - Every register but the reset synchronizers set false as a start
     - 806.382
     -
   * - Only ``u_core_reset_sync/u_sync/*`` set false as a start
     - 806.382
     -
   * - The drivers of all 269 outputs disabled
     - 806.382
     - 806.382
   * - The driver of ``s_axis_tready`` alone disabled
     - 806.382
     - 806.382
   * - The driver of ``m_axis_tvalid`` alone disabled
     - 837.388
     -

The figure comes from one path: from ``u_core_reset_sync/u_sync/stage2``
through the net of the output ``s_axis_tready``, which also feeds logic
inside the block (``_070874_``), to ``u_stream_in/next_index[6]``. In a
timing session on the same database that path has +62.612 ps at 900 ps and
-4.388 ps at 833 ps when the port net carries 92.16 fF, its driver's
library ``max_capacitance``, which is 837.388 ps. That is the load that the
model writer assumes, whatever ``set_load`` gives (``set_load 20`` left the
figure unchanged). The writer caps the figure at the mode's own period less
about 0.003 ps, so the functional model reads 832.997 ps at 833 ps and the
shift model, with ``clk`` at 10 ns, the uncapped 837.388 ps.

At the constraints' 4 fF the path needs 532.7 ps. It misses 833 ps only
above about 86.6 fF outside the block, where the port's slew, about 730 ps,
lies far past the model's ``max_transition`` of 320 ps on ``s_axis_tready``.
At that transition (about 35.5 fF) the path keeps 183 ps. Sign-off is not
affected. The design point stands in the README's open items and in
``doc/handoff.rst``: the chip top's load on ``s_axis_tready`` slows an
internal path.

``scripts/compare_models.py`` reads each mode's clock periods from its
written constraints, takes a ``minimum_period`` within 0.01 ps below its own
mode's period as capped, and requires the other mode's figure to reach it
within 1 ps. Both capped fails, as the figure is then unknown. Every other
table keeps the 1 ps limit. ``make compare-models-fails`` rejects a model
with one value 5 ps off, a shift model 2.5 ps under a capped functional one,
and two caps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Comparison
     - Before
     - After
   * - Grade, SS
     - FAIL, 4.39 ps at ``clk`` ``minimum_period``
     - PASS, 0.32 ps; ``minimum_period`` capped at 833 ps, shift 837.388 ps
   * - The other 11 level and corner pairs
     - PASS, up to 0.09 ps
     - unchanged

The sources of the other levels' ``minimum_period`` and of the TT and FF
figures were not traced.

Slack classes
-------------

``make slack-classes`` read the sign-off reports of release 1.3's clean
build (run 15) for the four levels and wrote the tables of
``doc/handoff.rst``, section "Slack by check". Every class comes from the
``timing/<mode>/<corner>`` folders: the slack rows of ``sta.tsv`` give setup,
hold, their output-port rows, recovery, removal and the clock gating checks
(setup and hold rows on a clock gate's enable), the width rows give pulse
width, and ``min_period.rpt`` the SRAMs' minimum period. ``sta.log`` must end
without an error and the worst rows must equal the timer's own. The
``min_pulse_width.rpt`` files are empty for these clocks and were not used.
Removal has no paths, because the resets' hold side is false. The worst
setup and hold of each level equal run 15's, except the grade's shift setup
at SS, which is +531.9 ps (0.531947 ns) where run 15 rounded sign-off's
five-digit text to +532.0.

Output stage rules
------------------

The specification's new section "Output stage" gives the seven rules that
the grade's output stage bench had taken from the RTL's comments: the
latency of 6 cycles to the write port, when a residual request leaves and
is served, the output buffer word ``2p + h``, the input buffer bank of each
half, the half-1 read at ``Cin = 8``, records that survive a core reset, and
the tile size held to the tile's last write. No rule disagrees with the RTL.
The bench cites the section at each check and now requires the latency to be
exactly 6; set to 7 in a scratch copy, it fails on every case. ``make
fast-unit-test`` and ``make fast-unit-mutants`` pass (4 mutants caught).

The mutant whose lane 7 copies miss the reset still shows only in the
bench's comparison inside the stage. ``make fast-output-proofs`` proves,
unbounded, that with the intact and the mutant stage on the same inputs
``wr_en``, ``tile_end`` and ``res_rd_en`` are equal in every cycle, the
write address and the request fields are equal whenever they are valid, and
every lane reads the same sum, bias, multiplier and shift whenever it holds
a token (9 min 58 s). A reachability run shows that lane 7's copies do
differ after a reset, so the proof is not empty, and the lane 5 mutant fails
the same proof at step 7. The last step, that equal operands give equal
output bytes, rests on reading the RTL: three attempts to prove the bytes
directly stalled on comparing the two copies' multipliers.

CI
--

``.ci/run`` on a clean clone of ``56e4702`` with an empty ``HOME`` passed in
9 min 52 s, its groups ending after 579 s (function), 464 s (copies),
394 s (grade) and 275 s (flow). A clean clone of ``f2f6684`` had failed
every group's ``lock`` item, because the lock holds the derivative's limits
file, which ``56e4702`` takes in.
