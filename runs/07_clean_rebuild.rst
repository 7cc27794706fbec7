Clean rebuild of both versions
==============================

Run ``07``: a fresh clone of commit ``62a32c0`` with an empty build folder,
then ``make signoff`` at the default of 8 threads. It synthesized, laid out
and streamed out the frozen block, ran its own checks and its whole sign-off,
then did the same for the ECO, in 41 min 42 s. Both verdicts are ``SIGNOFF
OPEN``, with every check passed but the locked ``die_aspect`` goal, which
stands in ``signoff/pending`` (runs 05 and 06). The ``record`` check passed
for both: every recorded figure was measured again, equal to the value in
``runs/signoff.csv``. The lock check was not applicable in the clone, which
has no locked limits beside it to compare with.

.. list-table::
   :header-rows: 1

   * - Step
     - Frozen block
     - ECO
   * - Routed DEF
     - byte for byte that of run 05
     - byte for byte that of run 06
   * - Own checks
     - clock report 48 of 48, reset bound 0 unbound, floorplan check
       passed, equivalence with the RTL, 16 chains shifted, reset from X
     - macros at the frozen origins, the moved-macro case rejected,
       equivalence with the patched RTL, 16 chains shifted, reset from X
   * - Sign-off
     - ``OPEN``: 28 checks passed, ``goals`` open, ``record`` passed
     - ``OPEN``: 28 checks passed, ``goals`` open, ``record`` passed
   * - Setup and hold at SS, FF hold
     - +39.2 ps, +28.9 ps, +10.0 ps
     - +39.2 ps, +28.9 ps, +10.0 ps
   * - Instances added and moved
     -
     - 910 and 0

The ECO's route closed with the router's second seed in the clone as in
run 06, so the stage repeats exactly. The make log of this run lost its
first part, because the case generator's report went through ``/dev/stderr``,
which truncated a log file that took both streams; the reports of each
step stayed in the build folder and are the source of the figures above.
Commit ``3b91c5e`` sends that report to a file.
