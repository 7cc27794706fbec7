Releases
========

Each release is named by the commit that its clean build and release runs
were made on. A clean build is a fresh clone of that commit beside the
locked limits, with an empty build folder, running ``make signoff
SIGNOFF_FLAGS=--record`` and then ``signoff run --release`` on every
configuration. The run records in ``runs/`` give the figures, and
``runs/runs.csv`` lists every run.

Release 1.0
-----------

Commit ``e30ca8d``, run 09. The frozen block of RTL freeze and the late
change (saturating accumulate) as an ECO on its routed database.

* Both levels gave ``SIGNOFF PASS`` in ``make signoff`` and in their release
  runs, with ``lock`` and ``record`` passing.
* Closed in this release: the outline goal computed as width over height
  (1.600), and every shape inside the die (the rows now keep one row of
  margin at the north and south edges).
* It was signed off under the earlier macro power, which added 1.1 mW to the
  single-port SRAM views only. Under the current limits, with 4 mW in every
  macro, its layout draws 143.8 mW.

Release 1.1
-----------

Commit ``dc298c2``, run 10. The SRAM clocks gated by their enables, the scan
chains ordered again after the clock tree, and the late change made again on
the new layout.

* ``SIGNOFF PASS pisolite_npu: 29 passed`` and ``SIGNOFF PASS
  pisolite_npu_eco: 30 passed`` in the release runs, ``make signoff`` in
  21 min 9 s. Two clean builds wrote the same ``runs/signoff.csv``.
* Closed in this release: power at most 110 mW on the workload and at most
  300 scan-hop hold buffers (goals of release 1.1), and the two surviving
  mutants of release 1.0 proved against the RTL (``make mutant-proofs``).

Release 1.2
-----------

Commit ``558f619``, run 11. Spare-cell groups in the frozen block, the late
change made again on that layout, and ``commit_overrun`` made
write-one-to-clear as a metal-only change on spare cells of the ECO's routed
database (``pisolite_npu_metal``).

* The frozen block and the ECO gave ``SIGNOFF PASS`` (28 and 29 passed;
  release runs 29 and 30).
* The metal-only change was ``SIGNOFF OPEN`` on one ``tool:`` row,
  ``pisolite_npu_metal:frozen:layer/M1``, and its release run failed for it.
* Closed in this release: 37 spare groups with every flop within 30 um of a
  complete group, and the metal-only change with no cell added, removed,
  moved or resized and exactly its 48 nets rerouted.

Release 1.2.1
-------------

Commit ``9de2a9f``, run 13. The metal-only change's configuration holds V0,
V5, Metal6, V6 and Metal7 and no longer Metal1, because every rerouted net
lands a new VIA12 on a spare's Metal1 pin, and that via's cover is a new
Metal1 object (design review H7). No layout changed.

* All three versions gave ``SIGNOFF PASS`` (28, 29 and 29 passed) in ``make
  signoff`` (1 h 25 min) and in their release runs (29, 30 and 30 passed),
  with ``lock`` and ``record`` passing.
* ``make check-via-covers`` finds the 86 new VIA12s' Metal1 covers inside
  their own pins. The masks that a metal respin needs are V1 to M5.
* The final DEFs have run 11's digests.

Release 1.3
-----------

Commit ``821750e``, runs 14 and 15. It adds the 1.2 GHz grade
``pisolite_npu_fast``: the RTL with both changes and the grade's timing
patches (``fast/``), laid out again at 833 ps in the released outline, pins
and port budgets.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Level
     - ``make signoff`` (2 h 45 min)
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
     - ``SIGNOFF PASS``, 29 passed (19 min 45 s)

* ``lock`` and ``record`` pass in all four release runs, and ``make
  compare-release`` finds all four levels equal to release 1.0 in outline,
  pins, pin order, macros and port budgets (the grade at its own period).
* The released versions' final DEFs keep release 1.2.1's digests
  (``c4277d72...``, ``320ffbd2...``, ``323c784f...``). The grade's is
  ``225761121ebd...``.
* Closed in this release: the grade's setup at 833 ps (+38.9 ps at SS),
  power 106.2 mW (at most 115 mW), SLVT 19.2% of cells, the band at 61.9%
  placed (at most 62%), and 34 spare groups with the worst flop at 26.0 um.
* Run 16, on the same layouts, found that the grade's global route leaves no
  overflow for detailed routing (run 14 had read the first route's 2 tracks
  on M6 as the stage's), and added ``make route-overflow`` to the own checks.

Release 1.3.1
-------------

Commit ``56e4702``, run 18. The hand-off notes and checks, with no layout
changed: a build of the commit has release 1.3's four final DEF digests, so
run 15's sign-off stands for it.

* The README is short, and the release history and make targets have their
  own places in ``doc/``.
* ``doc/handoff.rst`` gives the worst slack of every check (setup, hold,
  recovery, removal, clock gating, pulse width, minimum period) by mode and
  corner for every level, from run 15's sign-off reports (``make
  slack-classes``).
* The grade's model ``minimum_period`` gap is explained: one path through
  the net of ``s_axis_tready`` timed at its driver's ``max_capacitance`` and
  capped at each mode's period. ``make compare-models`` allows for the cap.
* The output stage's rules are in the specification, the grade's bench cites
  them, and ``make fast-output-proofs`` proves that the stage's outputs
  cannot show the lane 7 reset mutant.

Release 1.4
-----------

Commit ``9a2d8d8``, runs 17 and 19. It adds the derivative
``pisolite_npu_wide``: the RTL with both changes at ``SLICE_WIDTH = 4``
(``wide/``), laid out at 943 ps in its own outline of 230.256 x 144.450 um
with release 1.0's pins, pin order, port budgets and macros.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Level
     - ``make signoff`` (1 h 54 min with the layouts)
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

* ``lock`` and ``record`` pass in all five release runs. ``make
  compare-release`` finds the four released levels equal to release 1.0 in
  outline, pins, pin order, macros and port budgets, and the derivative
  equal in pins, pin order, macro order and port budgets in its own outline.
* The four released layouts keep release 1.3's final DEF digests; the
  derivative's is ``e1e89b7f1d35...``, the same as run 17's.
* Closed in this release: the derivative's setup at 943 ps (+38.5 ps at SS),
  hold (+10.4 ps at FF), power 109.7 mW (at most 130 mW), 5,601 cycles a tile
  (goal 5,800), SLVT 13.9% of cells, IR drop 1.28%, 43 spare groups with the
  worst flop at 25.9 um, and 20 scan-hop hold buffers.
