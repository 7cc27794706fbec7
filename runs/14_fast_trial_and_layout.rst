1.2 GHz grade: trial at 833 ps and first full layout
====================================================

Run ``14`` lays the grade ``pisolite_npu_fast`` out at 833 ps in the
working build, first as a trial of the unpatched netlist, then with its first
timing patch and settings to the GDS, and signs it off once. The runs used 4
to 6 threads beside the release runs of 1.2.1.

Trial before any patch
----------------------

The trial's copy holds the late change and the metal-only change and no
timing patch. Synthesis at 833 ps at the default effort, then the flow to
the clock tree with scan flip-flops, clock gates, spares, OCV and
uncertainty in. The floorplan stops a band above 62%, so the trial lifted
that bound alone to read the placement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 943 ps frozen block (run 11)
     - 833 ps trial
   * - Standard-cell area after synthesis
     - 6,717 um²
     - 7,023 um²
   * - SLVT share after synthesis
     - 14.0%
     - 27.0%
   * - Starting utilization
     - 53.7%
     - 55.9%
   * - Band density (channels planned at 40%)
     - 61.6%
     - 64.8%
   * - SLVT share after the clock tree
     - 10.1%
     - 17.0%

The late change and the metal-only change at 943 ps give 6,804 um² (14.9%
SLVT) from the same synthesis, so 219 um² of the trial's growth comes from
the shorter period.

Both the starting utilization (target 54% within one point) and the band
(62%) are missed before any patch. Timing is not what stops the trial: the
detailed placement repaired every path at ideal clocks (30 endpoints within
50 ps, the worst +36.3 ps in ``u_depthwise``). At the clock tree stage the
repair started from -84.1 ps (``u_output/g_lane[6].u_requant/result[3]``,
118 endpoints failing, -4,429 ps in total) and ended at +27.1 ps, after
22,027 resized cells and 489 buffers. Its paths by unit at SS (``make
path-groups``, placement parasitics, propagated clocks), all within 60 ps:

::

    start          end               paths  failing   worst ps
    u_project      u_project            38        0       27.1
    u_expand       u_expand            120        0       29.4
    u_depthwise    u_depthwise          95        0       29.8
    u_output       u_output            253        0       34.0
    port           u_stream_out         41        0       35.1
    slack histogram: -150 to 25 ps 0, 25 to 50 ps 327, 50 to 60 ps 228

The output stage's token register drove the record selects of all eight
requantizer lanes. On the trial's clock tree stage its ``half`` bit
(``stage_token[1]``) reached the first record mux after four buffers,
88.8 ps at SS. At synthesis the same net forced large cells into every lane.

Fixes
-----

1. RTL: ``fast/1_token_copies.patch`` gives each lane its own copies of
   the token's ``half`` bit, one register for each lane and stage, 24
   flip-flops. The select from ``half_mult[6]`` now reaches the mux after
   two buffers, 37.4 ps. At the default effort synthesis then gives
   6,945 um² and 18.0% SLVT.
2. Synthesis at high effort for the grade: 6,795 um² and 13.4% SLVT, with
   the same estimated miss of the clock (7 ps, against 2 ps at the default
   effort). The starting utilization is 54.3% (54.6% with the spares).
3. Channels planned at 42% in place of 40%. The logic beside the macros by
   its data flow, the output stage's ``sum_in`` registers among it, already
   lies in the channels, which global placement fills to 45.1%. The band
   starts at 61.7% by the plan and holds 61.9% of synthesized cells after
   placement, under 62%. The band bound was not raised.
4. No accumulate margin (the late change is in the RTL), and the
   partial-sum write clocks at 0 to 20 ps after the mean register arrival.

Layout with the fixes
---------------------

The flow ran from synthesis to the GDS in 13 min on 4 threads. Slack at SS
and FF in ps, on the flow's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - setup SS
     - hold SS
     - hold FF
     - hold buffers
   * - Clock tree
     - +26.9
     - +27.3
     - +9.7
     - 552
   * - Global route
     - -6.4
     - +12.7
     - -5.7
     - 1,137
   * - Routed
     - +26.6
     - +28.6
     - +6.3
     - 1,139

Global route ended with 2 tracks of overflow on M6 at 2 gcell edges (the
tightest area at 21.7, 34.2 um, 98% of capacity). Detailed routing ended
with 0 violations. The rule asks for no overflow before detailed routing, so
this stays open. The placed setup slack at global route, -6.4 ps, is within
5% of the period. The accumulate on the flow's parasitics has +68.1 ps; on
sign-off's parasitics (``make fast-accumulate-slack``) +78.0 ps at the
write pins and +55.1 ps at ``sum_in``.

The write clock leads of the partial-sum macros lie between -20 and 0 ps
and every other SRAM clock between 20 and 40 ps (``make clock-report`` on
the grade, 48 passed). ``make check-spares`` on the grade's DEF: 34 groups,
374 cells, 39.66 um², and the worst flop 26.00 um from a complete group.
``make hold-report``: 1,139 hold buffers, 41 of them on scan hops. Scan
shift through all 16 chains, the routed netlist's equivalence and the reset
bound pass.

Sign-off
--------

``signoff run signoff/pisolite_npu_fast.toml`` on this layout took 25 min::

    SIGNOFF FAIL pisolite_npu_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for pisolite_npu_fast: run once with --record, and commit it

Every other check passes. ``record`` needs the grade's row, which the
release run's ``make signoff SIGNOFF_FLAGS=--record`` writes. Its figures:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Mode
     - SS / TT / FF setup, ps
     - SS / TT / FF hold, ps
   * - func
     - +38.9 / +165.6 / +213.9
     - +27.7 / +14.8 / +4.3
   * - shift
     - +532.0 / +631.6 / +686.7
     - +27.7 / +14.8 / +4.3

The worst setup path runs from ``u_expand/exp_mult[1][8]`` to
``u_expand/g_lane[1].u_requant/product_high[25]``, a requantizer multiply
of the expansion array. The worst hold at FF, +4.3 ps, is the input
``ring_in_data[1]`` into ``u_ring/in_data[1]``. ``signoff run --early`` on
the placed layout shows the crossing and reset bound at 0.833 ns in both
``func`` and ``shift``.

Power by part, in mW, on sign-off's workload at TT:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - 1.2.1 metal-only change
     - Grade
   * - Total
     - 100.94
     - 106.21
   * - Macros (4 mW each added)
     - 81.04
     - 82.96
   * - Sequential
     - 9.42
     - 10.72
   * - Combinational
     - 6.42
     - 7.36
   * - Clock tree
     - 4.07
     - 5.16
   * - Leakage
     - 2.14
     - 2.18

Power is under the grade's 115 mW. Static IR drop is 1.55%. Cells: 52,963
placed, 7,997.9 um², SLVT 19.2% (10,182), LVT 21.5%, RVT 59.3%. The
throughput figure is 5,500.5 cycles at a slice width of 4, as before.

Not run
-------

* This is not the release run: the grade has no record row yet, and the
  layouts came from the working build, not from a clean clone.
* The grade's timing models and views were written and compared with the
  1.0 reference (all 8 groups pass with the grade's period), but its arcs
  were not yet compared with 1.2.1's (``make model-moves``).
