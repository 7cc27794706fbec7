Release 1.2.1: the metal-only change signed off
================================================

Release 1.2 left the metal-only change ``SIGNOFF OPEN`` on the row
``pisolite_npu_metal:frozen:layer/M1``. Its configuration held the Metal1
objects as the late change left them, but every pin of the library's cells
is on Metal1, so each of the change's rerouted nets lands a new VIA12 on a
spare's pin, and that via's Metal1 cover is a new Metal1 object. No routing
of the change could meet the item (design review H7). Commit ``9cacf9d``
holds V0, V5, Metal6, V6 and Metal7 and no longer Metal1, and the row left
``signoff/pending``. Metal1 changes only by the covers of the new VIA12s,
each inside a pin of its own net, which ``make check-via-covers`` shows
inside ``make signoff-metal``. No layout input changed.

A fresh clone of ``9de2a9f`` beside the locked limits, with an empty build
folder, ran::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    signoff run signoff/pisolite_npu.toml --release
    signoff run signoff/pisolite_npu_eco.toml --release
    signoff run signoff/pisolite_npu_metal.toml --release

``make signoff`` took 1 h 25 min, with the first layouts of the 1.2 GHz
grade running beside it. The release runs shared the machine with CI and a
clean build of the next release. Every release run passed ``lock`` (3, 2
and 2 items) and ``record`` (19, 20 and 24 items).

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
     - ``SIGNOFF PASS``, 29 passed, 21 min
   * - ``pisolite_npu_eco``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed, 27 min
   * - ``pisolite_npu_metal``
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed, 30 min

The metal-only change's ``frozen`` items, against the late change's DEF::

    PASS  frozen       11 of 11 items passed, 404 s
        ports, pins, pin_order, outline, clock_tree, base_layers: 0 changes
        layer/V0, layer/V5, layer/M6, layer/V6, layer/M7: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=48

``make check-via-covers`` and its planted failure, inside ``make
signoff-metal``::

    via covers: 86 new VIA12 in build/metal/layout/final.def, against build/eco/layout/final.def
    PASS  every new VIA12 has its M1 cover inside a pin of its net, so the M1 mask is unchanged (86 vias)
    FAIL  every new VIA12 has its M1 cover inside a pin of its net, so the M1 mask is unchanged (86 vias) (1 outside: metal_cone_out at 58.239 89.721)
    the via cover check rejects a new via moved off its pin

Against run 11
--------------

No input of any layout changed, and the three final DEFs have the SHA-256
digests of run 11's build::

    c4277d7263529c1e62ab83ca8fd555146b9c09086238f226ffacf32b7c7800d5  layout/final.def
    320ffbd2757ec3a64f5a32726346a96e3d68c9ddf96fb8af7606ec9ecdc4f2a1  eco/layout/final.def
    323c784f3c0ad52e9b8591f28aea8716bd9687cd5c761a3fee60309f199a08fd  metal/layout/final.def

The figures that ``--record`` wrote to ``runs/signoff.csv`` equal run 11's,
so the file did not change. Slack at sign-off in ps, setup/hold, equal to
run 11 in every mode and corner:

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Mode, corner
     - frozen
     - ECO
     - metal
   * - func SS
     - +41.6/+28.1
     - +41.6/+28.1
     - +41.6/+28.1
   * - func TT
     - +220.0/+16.8
     - +220.6/+16.8
     - +220.6/+16.8
   * - func FF
     - +295.4/+8.6
     - +295.9/+8.6
     - +295.9/+8.5
   * - shift SS
     - +583.4/+28.1
     - +583.4/+28.1
     - +534.6/+28.1
   * - shift TT
     - +694.7/+16.8
     - +694.7/+16.8
     - +665.3/+16.8
   * - shift FF
     - +756.6/+8.6
     - +756.6/+8.6
     - +737.4/+8.5

Power is 100.69 mW (frozen) and 100.94 mW (ECO and metal), as in run 11.
