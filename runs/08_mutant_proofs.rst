Proofs of the surviving mutants
===============================

Run ``08``, on commit ``981c3fd``: the two mutants that survive in both
sign-off configurations (run 03) were taken from the mutant list of the last
sign-off (``build/signoff/pisolite_npu/mutants/mutants.csv``, numbers 9 and
100) and written as patches of the RTL in ``tests/cases/mutants/``. All runs
used 4 threads or fewer.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Patch
     - Sign-off's description
     - Change to the RTL
   * - ``expand_lane1_bias.patch``
     - ``rtl/npu_expand.sv:86``: ``load_delay_part[3]`` stuck at 1 in the
       write enable of ``u_expand.exp_bias``
     - Lane 1 writes its bias on both load parts. The mutated netlist ORs
       the stuck bit into the enable of ``exp_bias[1]`` alone, so lane 0
       and the other lane-1 records are unchanged.
   * - ``project_lane0_weight.patch``
     - ``rtl/npu_project.sv:74``: ``load_part`` inverted in ``!load_part``,
       in the logic of ``u_project.weight``
     - Lane 0 writes its projection weights on part 1 instead of part 0.
       Lane 1 is unchanged.

Note that the second mutant does not write on part 0 as well, as run 03
describes it, but only on part 1. It survives because the projection table
is not read on part-1 steps, so its registered read data still holds the
part-0 word, and lane 0 takes that same word one cycle later.

Equivalence with the project's job
----------------------------------

Each patched copy was synthesized as the block is, and its netlist was
compared with the frozen RTL by the equivalence job of the routed block
(``make mutant-equivalence THREADS=4``, 19 min 25 s for both). Neither run
decided. The checker found no input sequence that tells the designs apart,
and within its budget of 600 s it found no relation between their registers
either. A second run of the bias mutant, which lets registers without a
reset take any value after the reset, ran out of its budget of 1,500 s in the
same way. An undecided run is not a proof. The checker's own lines are in
``tools/README.rst``.

Each mutated module was then compared alone with its original, with the
module's ports free (``npu_expand`` and ``npu_project`` as the top, clock
``clk``, ``reset`` held high for 4 cycles). Both are not equivalent, in 9 s
and 11 s:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Module
     - Difference
     - Inputs of the counterexample
   * - ``npu_expand``
     - ``e_data[10]`` at frame 36, with ``e_valid`` low
     - A lane-1 load of part 0 with no part-1 load after it
   * - ``npu_project``
     - ``product_sum[108]`` at frame 9
     - Part-0 loads with no part-1 load after them, and ``d_valid``
       during the reset and without any load of both parts before it

The sequencer never drives these inputs. It issues every load as parts 0
and 1 of one row on consecutive cycles, clears the pending loads on a core
reset, and starts a slice's pixels only after its loads, with every array
idle. So the differences were not taken as reachable, and a stronger proof
was run instead.

Proof from reset
----------------

``make mutant-proofs`` proves each mutant against the original module in a
harness (``tests/mutants/``), with the model checker (``sby``, engine
``abc pdr``, unbounded). The harness holds the real sequencer, the original
module and the patched one under a new name, all fed by the same inputs. The
core reset is free after the first three edges, and so are the table data and
the clock edges. The clock gates run on the cell's simulation model. The block
reads the mutated registers only at one point, and the harness asserts that
both copies agree there:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Mutant
     - Harness
     - Assertions
   * - ``expand_lane1_bias``
     - Sequencer, original and mutated ``npu_expand``
     - Equal ``busy`` and pixel outputs except ``e_data``. Equal
       ``exp_bias[1]`` whenever ``acc_token`` is valid (the pixel that the
       bias adder takes). While the biases differ, no pixel is past the
       second delay stage, and without a pending part-1 load the sequencer
       is outside ``RUN`` and ``DRAIN``.
   * - ``project_lane0_weight``
     - Sequencer, expansion and depthwise arrays, the projection table
       pair (SRAM read data free), original and mutated ``npu_project``,
       and the core's copy of the configuration, which takes a free
       committed copy at each layer switch
     - Equal ``busy`` and request outputs. Equal ``weight[0]`` whenever
       ``request`` is valid (the pixel that the multipliers take).

The results:

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Mutant
     - Run time
     - Result
   * - ``expand_lane1_bias``
     - 11 min 18 s
     - ``engine_0 (abc pdr) returned PASS``, ``DONE (PASS, rc=0)``
   * - ``project_lane0_weight``
     - 18 min 32 s
     - First harness: fails at step 317, spurious (see below)
   * - ``project_lane0_weight``
     - 30 min, stopped
     - Undecided: no proof and no counterexample by frame 72, when the
       time limit of ``make mutant-proofs`` stopped it

The first harness of the weight mutant left the configuration free, and the
checker found a run in which ``cfg_cexp_m1`` changed between the two parts of
a row-0 load. Lane 0 was then on for part 0 and off for part 1, so the
original took the table word and the mutant took zero. The block cannot do
this, because the core's copy of the configuration changes only at a layer
switch, which the sequencer takes in ``IDLE``, or at a core reset, which also
clears the pending loads. The harness now holds that copy as the ring does.

Every consumer of the two registers takes their data only with its valid
flag. The depthwise array writes ``e_data`` into its line buffers only with
``e_valid``, and the partial-sum store takes ``product_sum`` only two cycles
after a request. The harness asserts equality at the read point rather than
on these data outputs, so this last step rests on reading the RTL.

The bias harness was seen to fail on a broken copy. With lane 1 writing its
bias on part 0 alone, the proof fails at step 45 in 20 s. The weight harness
was run on a copy in which lane 0 never takes its weights, but that run, on
the harness with the free configuration, had not ended after 25 minutes and
was stopped.

Open
----

* The equivalence job stays undecided on both mutants, so ``make
  mutant-equivalence`` fails. It is kept, so that a later checker, or a hint
  that gives it the relation, can be tried without changes.
* The weight mutant is not proved. Its harness with the held configuration
  ran out of its 30 minutes, so ``make mutant-proofs`` fails on it, and the
  mutant rests on the reasoning of run 03 and on the module counterexample
  above, whose inputs the block never drives. A helper assertion on the
  pending part-1 load, as in the bias harness, may let the checker close it.
* The harnesses leave the data outputs to reasoning, as above. A proof with
  equal data outputs would need the datapath's multipliers in both copies.
