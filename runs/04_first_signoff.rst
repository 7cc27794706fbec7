First routed layout and whole sign-off
======================================

Run ``04``, on commit ``b93c42e``: ``make gds THREADS=8``, then
``signoff run signoff/pisolite_npu.toml --record`` (18 min 54 s), then
``make clock-report equivalence-routed``, ``make scan-sim`` and ``make
reset-x`` on the routed netlist. The verdict is ``SIGNOFF PASS``, with 28
checks passed and frozen, antenna, rebuilt, levels, faults and record not
applicable. Every figure that involves the SRAMs rests on their typical-only
views and is an estimate.

An earlier whole run (on the commit before) failed only on three M4 spacing
markers where stacked macros touched: the upper macro's lowest M4 pin sat
48 nm from the lower macro's M4 obstruction. Stacks now keep a gap of six M4
pitches (0.288 um); the first try with one row (0.27 um) took the upper
macros' pins off their tracks and the router stopped with no access points.

The check lines of the whole run, in the order they finished::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 57 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  structure    6 of 6 items passed, 90 s
    PASS  bench        16 of 16 items passed, 109 s
    PASS  macros       15 of 15 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  crossings    6 of 6 items passed, 232 s
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  parasitics   3 of 3 items passed, 318 s
    PASS  electrical   13 of 13 items passed, 319 s
    PASS  slack        42 of 42 items passed, 330 s
    PASS  corners      11 of 11 items passed, 333 s
    PASS  lvs          7 of 7 items passed, 457 s
    PASS  routing      5 of 5 items passed, 716 s
    PASS  gatesim      24 of 24 items passed, 833 s
    PASS  drc          3 of 3 items passed, 879 s
    PASS  power        4 of 4 items passed, 904 s
    PASS  mutants      2 of 2 items passed, 915 s
    PASS  constrained  19 of 19 items passed, 1016 s
    PASS  clocks       16 of 16 items passed, 1016 s
    PASS  exceptions   3 of 3 items passed, 1016 s
    PASS  sdc          23 of 23 items passed, 1017 s
    PASS  ir           2 of 2 items passed, 1023 s
    PASS  rtl          7 of 7 items passed, 1120 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pisolite_npu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - ``func`` SS
     - +31.4 ps
     - +28.8 ps
   * - ``func`` TT
     - +256.0 ps
     - +16.4 ps
   * - ``func`` FF
     - +317.1 ps
     - +5.5 ps
   * - ``shift`` SS
     - +652.1 ps
     - +28.8 ps
   * - ``shift`` TT
     - +748.7 ps
     - +16.4 ps
   * - ``shift`` FF
     - +800.6 ps
     - +5.5 ps

TNS is 0 everywhere. The worst setup paths at SS still run from the output
stage's token registers to the requantization multipliers::

    u_output/stage_token[1][0] -> u_output/g_lane[2].u_requant/product_high[27]   +31.9 ps
    u_output/stage_token[0][0] -> u_output/g_lane[5].u_requant/offset_sum[24]     +32.6 ps

The worst hold paths at FF are between ordinary registers::

    u_depthwise/g_lane[1].u_requant/offset_sum[19] -> .../product_low[20]   +9.9 ps
    u_psum/capture_addr[4] -> u_output/stage_token[5][3]                    +10.3 ps

The flow's own extraction gives the partial-sum accumulate +134.3 ps at SS,
above the 100 ps kept for the late change.

Clocks
------

From ``make clock-report`` on the extracted layout (48 checks passed):

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Insertion min / mean / max
     - Skew
     - Port-register skew
     - SRAM clock lead
   * - ``clk`` SS
     - 218.2 / 224.3 / 231.7 ps
     - 13.5 ps
     - 5.5 ps
     - 24.1 to 37.7 ps
   * - ``clk`` FF
     - 149.3 / 154.8 / 160.3 ps
     - 11.0 ps
     - 5.5 ps
     - 23.6 to 37.6 ps
   * - ``ring_clk`` SS
     - 133.8 / 134.5 / 135.8 ps
     - 1.9 ps
     - 0.5 ps
     -

The worst clock-pin slew at TT is 32.5 ps against 60. Hold repair added
2,656 buffers, of which 9 sit at SRAM inputs.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 209.952 x 131.220 um, 27,550 um²
   * - Placed cells
     - 53,490, 8,038 um² (utilisation 79.6% with the macros)
   * - Global-route usage and overflow
     - 28.9% (M4 45.4%, the busiest), no overflow
   * - Router violations, DRC
     - 0 and 0
   * - Wire length
     - 414,225 um
   * - Power on the workload
     - 93.1 mW, of which the macros 72.5 mW
   * - Static IR drop
     - 1.23% (8.6 mV), against 3%

Every single-port macro shows 2.98 to 3.00 mW in the power run's instance
table, to which the limits add 1.1 mW, so each counts 4.08 mW or more. Each
partial-sum register file shows 5.85 mW on its own.

.. image:: images/pisolite_npu_routed.png
   :width: 480

Own checks
----------

* Equivalence of the routed netlist with the RTL: proved, with ``scan_en``
  held at 0 and the scan outputs removed. The first proofs also took an
  ``x`` of the RTL as any value and left registers without reset free after
  reset. Once the RTL read no array past its end, both settings were
  dropped and the proof still holds, on the placed and the routed netlist.
* Scan shift on the routed netlist: 16 chains (583 or 584 flops on
  ``clk``, 135 on ``ring_clk``) each deliver the pattern at exactly their
  length.
* Reset from X on the synthesized and routed netlists: the five handshake
  outputs are known in every cycle after reset.

Not run: the late change, and a timed (delay-annotated) gate-level
simulation.
