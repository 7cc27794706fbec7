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

Release runs
------------

``signoff run --release`` then ran on both configurations in the same clone.
A release allows nothing open, so the pending row no longer counts, and both
runs end ``SIGNOFF FAIL`` on ``goals`` alone (``die_aspect``), with every
other check passing and ``record`` passing. The frozen block's lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 48 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    6 of 6 items passed, 75 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  bench        16 of 16 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 147 s
    PASS  macros       15 of 15 items passed, 186 s
    PASS  crossings    6 of 6 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  parasitics   3 of 3 items passed, 390 s
    PASS  electrical   13 of 13 items passed, 392 s
    PASS  slack        42 of 42 items passed, 406 s
    PASS  corners      11 of 11 items passed, 414 s
    PASS  lvs          7 of 7 items passed, 503 s
    PASS  mutants      2 of 2 items passed, 702 s
    PASS  routing      5 of 5 items passed, 810 s
    PASS  gatesim      24 of 24 items passed, 818 s
    PASS  power        4 of 4 items passed, 903 s
    PASS  drc          3 of 3 items passed, 972 s
    PASS  ir           2 of 2 items passed, 1051 s
    PASS  constrained  19 of 19 items passed, 1101 s
    PASS  clocks       16 of 16 items passed, 1101 s
    PASS  exceptions   3 of 3 items passed, 1101 s
    PASS  sdc          23 of 23 items passed, 1103 s
    PASS  rtl          7 of 7 items passed, 1155 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    ERROR goals        3 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL pisolite_npu (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ECO's lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 67 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  size         2 of 2 items passed, 92 s
    PASS  structure    6 of 6 items passed, 107 s
    PASS  bench        16 of 16 items passed, 143 s
    PASS  macros       15 of 15 items passed, 189 s
    PASS  design       14 of 14 items passed, 209 s
    PASS  crossings    6 of 6 items passed, 242 s
    PASS  coverage     3 of 3 items passed, 319 s
    PASS  equiv        6 of 6 items passed, 321 s
    PASS  parasitics   3 of 3 items passed, 321 s
    PASS  electrical   13 of 13 items passed, 322 s
    PASS  slack        42 of 42 items passed, 335 s
    PASS  corners      11 of 11 items passed, 344 s
    PASS  frozen       5 of 5 items passed, 362 s
    PASS  mutants      2 of 2 items passed, 368 s
    PASS  lvs          7 of 7 items passed, 517 s
    PASS  routing      5 of 5 items passed, 562 s
    PASS  gatesim      24 of 24 items passed, 722 s
    PASS  power        4 of 4 items passed, 804 s
    PASS  drc          3 of 3 items passed, 892 s
    PASS  ir           2 of 2 items passed, 959 s
    PASS  rtl          7 of 7 items passed, 1009 s
    PASS  exceptions   3 of 3 items passed, 1014 s
    PASS  clocks       16 of 16 items passed, 1014 s
    PASS  constrained  19 of 19 items passed, 1014 s
    PASS  sdc          23 of 23 items passed, 1015 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    ERROR goals        4 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL pisolite_npu_eco (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults
