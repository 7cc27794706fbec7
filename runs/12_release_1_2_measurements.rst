Release 1.2: measurements on the release build
==============================================

Run ``12`` builds no layout. It measures again what run 11 left open, on the
release build of run 11 (a clean clone of ``c1bc286``, pulled to ``558f619``,
whose layouts, sign-off folders and views were still in place), with the
scripts of commit ``0ead206``. Release 1.2 stays commit ``558f619``, and
none of its verdicts changes.

The open sign-off row
---------------------

The metal-only change's ``frozen`` check was run again on its own::

    signoff run signoff/pisolite_npu_metal.toml --only frozen -v --out build/signoff_frozen_retry

It took 2 min 43 s with sign-off 1.6d, the version of run 11, and gave the
same items::

    pass ports, pins, pin_order, outline, clock_tree, base_layers: 0 changes
    pass layer/V0, layer/V5, layer/M6, layer/V6, layer/M7: 0 changes
    fail layer/M1: 48 changes: _000073_ (VIA12 new at 58.347 111.429), _008555_ (VIA12 new at 70.443 96.201), ... and 43 more [open: tool: ...]
    SIGNOFF PARTIAL pisolite_npu_metal (not signed off): 0 passed; open: frozen

The check lists a VIA12 against both Metal1 and Metal2, so every net that
reaches a spare's pin through a new V1 via counts as a Metal1 change. Each
of the 48 rerouted nets ends on a spare pin, and a spare pin can only be
reached through a new VIA12, so no routing of the change can avoid the row.
It stays in ``signoff/pending``, and the metal-only change stays not signed
off.

Accumulate slack on sign-off's parasitics
-----------------------------------------

``make accumulate-slack`` reads each version's final DEF at SS alone with
the SS parasitics of its sign-off run, and reports the worst setup slack at
the saturating accumulate's ends. The same script on the flow's own
extraction gives the figures that run 11 quoted:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - End, worst pin
     - ECO, sign-off
     - metal, sign-off
     - ECO, flow
   * - partial-sum write data, ``g_ram[0]`` ``wdata_in[1]``
     - +42.8 ps
     - +42.8 ps
     - +33.2 ps
   * - output stage sums, ``sum_in[2][0]`` (flow: ``sum_in[0][9]``)
     - +43.6 ps
     - +43.6 ps
     - +31.6 ps

256 write pins and 200 sum registers are timed. On sign-off's parasitics the
accumulate is not the block's worst path; the worst setup slack at SS is
+41.6 ps in every version (run 11). ``make accumulate-slack-fails`` shows the
report failing without its parasitics.

Arc moves between versions
--------------------------

``make model-moves`` compares each port's arcs in the views of run 11, for
each mode and corner, from the frozen block to the ECO and from the ECO to
the metal-only change. The largest moves (functional models; the shift
models give the same ports and values):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - Step
     - SS
     - TT
     - FF
     - Ports over 1 ps at SS
   * - frozen to ECO
     - 18.8 ps
     - 19.6 ps
     - 14.9 ps
     - ``scan_out`` 18.8, ``m_axis_tdata`` 9.7, ``scan_in`` 3.8
   * - ECO to metal
     - 57.4 ps
     - 35.6 ps
     - 22.8 ps
     - ``ring_clk`` minimum period 57.4, ``ring_out_valid`` 48.8,
       ``scan_in`` 1.3

The frozen block's and the ECO's models differ in one to three tables per
corner that only one of them has (for example ``m_axis_tdata[24]``'s fall
transition at SS), because the model writer groups an output's arcs by the
paths behind it.

The ECO-to-metal move contradicted the hand-off notes, which said that the
metal-only change moves no port arc. A timing session by hand, with
sign-off's SS parasitics and ``constraints/func.sdc`` on each version's
final database, gave the cause. The worst path to ``ring_out_valid`` starts
at the ring's reset synchronizer (``u_ring_reset_sync/u_sync/stage2``),
whose output net now also feeds one of the change's gates::

    ECO:   stage2 QN  fanout 1, 1.7 fF, 43.2 ps slew,  90.7 ps  ... arrival 628.9 ps, slack 5465.0 ps
    metal: stage2 QN  fanout 2, 4.9 fF, 77.4 ps slew, 115.9 ps  ... arrival 670.7 ps, slack 5423.1 ps

The rest of the path (the inverter, the reset buffers and the output gate)
is the same cells. The slower slew from the synchronizer adds 13.5 ps at the
inverter and 2.9 ps at the two buffers after it. The port keeps 5,423 ps of its budget. The
notes now give the move (``doc/handoff.rst``, ``doc/integration.rst``), and
the design review lists it as H6.

Hand-off arc table
------------------

``doc/handoff.rst`` now gives the frozen block's arcs from the 1.2 models
(run 11, ``check/model_*.log``). Against 1.1 the table's rows moved by up to
64.6 ps (the setup of ``scan_in[0]`` at SS, from -2.8 to 61.8 ps).

Mutant equivalence
------------------

``make mutant-equivalence`` ran again on the current RTL with a longer
budget, ``EQUIVALENCE_BUDGET_S=3600`` (commit ``b35254e``), two jobs of
4 threads side by side, 43 min in all. Both mutants stay undecided::

    expand_lane1_bias:    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2415 s; no-proof no relation between the registers was found
    project_lane0_weight: Verdict: INCONCLUSIVE (exit 2): the same, at 2432 s

The checker pairs the registers by name or behaviour and finds 24 points
(bias) and 128 points (weight) that differ, at the data of the mutated registers (``u_expand/exp_bias``,
``u_project/weight[0][15]``). The mutants do change those registers; they
are equal only in what reaches the ports, over the states that the
sequencer reaches, which a search for a relation between the registers does
not find. A six-times longer budget did not change the outcome (run 11: 582
s each). Both mutants stay proved by ``make mutant-proofs``, and
``mutant-equivalence`` stays listed as undecided.

Not run
-------

* No layout was built and no whole sign-off was run; the figures above come
  from run 11's build.
* CI (``.ci/run``, empty ``HOME``, clean clone of ``2630e20``) passed in
  26 min 16 s, beside the mutant jobs.
* The ring-output path was traced in a timing session written by hand for
  this run and not committed. ``make model-moves`` gives the move itself.
