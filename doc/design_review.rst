Design review
=============

The plan was reviewed before design work started, from the requirements
and the plan alone, by working concrete cases through it; the review lists
the faults that those cases show. A second reading of the plan later added
cases C1 to C6. The table keeps each failing
case, its severity, the fix and the test or run that covers it. Where the
covering run has not been made yet, the last column says so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ring reset alone after an odd number of commits, or a core reset
       alone after an even number, leaves the two copies of the
       configuration disagreeing, and the core loads defaults mid-tile
     - serious
     - Four-phase request and acknowledge, idle in reset. Each domain sees
       the other's reset. A commit applies only at a layer switch, and after
       a core reset the core stays idle at its defaults until the next commit
     - Bench runs ``core_reset`` (after an even and an odd number of commits)
       and ``ring_reset`` (mid-layer, outputs unchanged)
   * - R2
     - Status bits sampled separately across the crossing can be missed,
       and a count read across a carry (0x0FF to 0x100) can read 0x1FF
     - serious
     - Status crosses as one snapshot under its own request and
       acknowledge, repeated continuously. Reading ``TILES_LO`` freezes the
       high byte of the same snapshot
     - Bench run ``status`` (polling through a layer, count across a carry)
   * - R3
     - Flip-flops behind a closed clock gate never see the synchronous reset
       and leave reset with random state
     - serious
     - Every clock gate's enable is ORed with the core reset
     - Gate-level runs from three random starts and from all ones on the
       synthesized and routed netlists (sign-off ``gatesim``, run 04), bench
       run ``core_reset``
   * - R4
     - A handshake completes in the first cycle of a reset, and the beat is
       then dropped
     - serious
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``ring_out_valid`` are ANDed
       after their register with the domain's reset
     - Assertions in the stream input, the stream output and the bench
       (no transfer while reset is asserted), in the reset runs
   * - R5
     - A reset or a malformed packet in mid-packet makes the stream input
       take payload as headers, and framing never recovers
     - serious
     - Fixed marker, length checked against ``tlast`` and the table size,
       resynchronization rules, sticky ``stream_error``, a flush beat after
       each core reset (see C1)
     - Bench runs ``stream_errors`` and ``core_reset``, each followed by a good
       tile that must come out right
   * - R6
     - An unregistered partial-sum read leaves about 620 ps for the
       accumulate instead of about 760
     - serious
     - The read data is registered and the word is written two cycles
       after its read
     - Assertions in the partial-sum store (write distance at most 4, no
       read and write of one word in one cycle) in every bench run. The
       accumulate has +134 ps at SS after routing (run 04)
   * - R7
     - Slice widths that do not divide ``Cexp`` drop or over-read channels,
       and ``Cexp`` below the slice width gives no slice
     - serious
     - ``ceil(Cexp / S)`` slices. Rows at or above ``Cexp`` read no table word
       and feed zero into the projection
     - Bench run ``partial`` (``Cexp`` of 18 and of 2)
   * - R8
     - Next-layer tables or configuration are overwritten before the layer
       switch
     - serious
     - A loaded flag per next-layer table. A header for a loaded table
       waits for the switch. A commit applies only at the switch
     - Bench runs ``partial`` (two layers' tables back to back, commit during
       a layer) and ``commit_rules``
   * - R9
     - Without the residual, the input buffer is never released and the
       third tile waits for ever
     - minor
     - Release at the later of the last expansion read of the last slice
       and, with the residual on, the last residual read
     - Bench run ``no_residual`` (three tiles)
   * - R10
     - No input at the ports can make a partial sum wrap, so the saturating
       late change cannot be shown from the ports
     - minor
     - The specification states the bound. The late change is shown by a
       unit testbench of the accumulate with full-range operands
     - Late change, not made yet
   * - R11
     - The logic band starts near 72% while the average is 54%
     - serious
     - Macro-side registers, hold buffers and the accumulate are placed in
       the channels. The floorplan script fails above 62% in the band
     - Floorplan check in CI. The band starts at 61.5% (run 02)
   * - R12
     - Hold buffers at 1,342 SRAM inputs were left out of the size and area
     - minor
     - SRAM clocks arrive 20 to 40 ps early. Hold buffers sit in the
       channels and are counted apart
     - Hold at FF is +5.5 ps after routing, with 9 hold buffers at SRAM
       inputs. The SRAM clocks lead by 23.6 to 37.7 ps (run 04)
   * - R13
     - The macro power is added on top of each macro's own Liberty power
     - minor
     - 1.1 mW is added to each single-port macro only, and the SRAM clocks
       are never gated
     - Power run's instance table: 2.98 to 3.00 mW for each single-port
       macro plus 1.1 mW, 5.85 mW for each register file (run 04)
   * - R14
     - An outline of the right area but the wrong shape passes
     - minor
     - A goal on the aspect (1.5 to 1.7) besides the area, from RTL freeze
     - Floorplan check in CI (aspect 1.600). The outline joins the sign-off
       goals at RTL freeze
   * - C1
     - After a clean reset the rule "drop to the next ``tlast``" discards the
       first good packet. After an error found on a ``tlast`` beat it
       discards the next good packet
     - serious
     - The DMA sends one flush beat with ``tlast`` after every core reset.
       After an error found on a ``tlast`` beat the next beat is a header
     - Bench runs ``stream_errors`` (truncated packet followed by a good one)
       and ``core_reset``
   * - C2
     - A ring write while a commit is pending is lost or changes the
       configuration being captured. A second commit has no defined result
     - serious
     - Writes go to a staging copy. A commit copies it to a held copy that
       crosses. A second commit while one is pending is ignored and sets
       ``commit_overrun``. ``commit_pending`` is readable
     - Bench run ``commit_rules``
   * - C3
     - The layer switch condition is undefined, so a layer can start on the
       old configuration or wait for ever
     - serious
     - The switch needs the previous layer finished, all three tables
       loaded and a pending commit. Every layer needs its own commit
     - Bench runs ``commit_rules`` (a layer without a commit waits) and
       ``partial``
   * - C4
     - An asynchronously asserted reset drops ``s_axis_tready`` and
       ``m_axis_tvalid`` at any phase of ``clk``, inside the DMA's setup
       window
     - serious
     - The reset synchronizer catches the pin asynchronously and then
       asserts its output synchronously, two stages later. The port AND
       gates and all flip-flops use that synchronous reset
     - Bench checks in the reset runs (the handshakes fall at the second
       edge and no transfer completes in reset), sign-off timing of the
       handshake outputs (run 04)
   * - C5
     - A ring reset that falls just before the capture edge leaves a mixed
       configuration in the core
     - serious
     - The core sees the ring reset through a synchronizer that asserts
       synchronously, and the ring's held copy changes only after the
       ring's own synchronous reset, at least one ring period later, so a
       capture is either complete or not started
     - Bench run ``switch_race``, which moves the ring reset pin across
       the switch edge in steps of one ``clk`` cycle, and ``ring_reset``.
       The first RTL failed at one phase: the core switched without a
       pending commit and ran on a mixed configuration
   * - C6
     - After a short core reset the core takes the commit that the reset
       cancelled, because the ring's request is still high
     - serious
     - After a core reset the core takes no request until the ring's own
       copy of that reset has asserted and ended, and then until it has
       seen the request low. The ring sees every core reset, however short,
       and holds its request low throughout its copy
     - Bench run ``core_reset`` (short pulse while a commit is pending) and
       the ring's unit bench, which pulses ``rst_n`` for 0.3 to 14 ns just
       after a commit's byte 3

Late change
-----------

The plan of the saturating accumulate (the specification's Late change
section) was reviewed before the RTL patch, from the requirements and the
specification alone. The review worked overflow at both ends, the first
slice's clear, the last slice's output, scan, the write after its read and
the ECO conditions through the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - About 650 new cells, each splitting a run of filler cells, and a
       refill of the whole block would make most fillers new instances,
       well past 1,000. The count was not defined
     - serious
     - The count is the sign-off command's ``cells_added`` plus
       ``cells_moved``, a goal that fails above 1,000. The command leaves
       fill out of both counts (a trial with two fillers taken out and one
       put in counted none), so the ECO takes the fill out and puts it back
       after routing. Repair sizes cells before it adds buffers
     - ECO sign-off, run 09: 757 added, 0 moved (run 06: 910)
   * - E2
     - The 100 ps kept at freeze covers the select on the write path, but
       the range limit adds about 100 ps more in series on the path into
       ``sum_in``, which had no stated budget
     - moderate
     - The range limit moves into ``npu_psum`` and is computed from the
       sum beside the saturation, so it adds no gate in series. The frozen
       routed slack of both endpoint groups is printed by the ECO before
       it starts, and timing is repaired on the new cells only
     - ECO sign-off, run 06: +40.0 ps at the write pins and +45.5 ps at
       ``sum_in`` at SS; run 09: +36.1 ps and +34.0 ps on the flow's
       extraction
   * - E3
     - A saturated sum limited to 2^23 - 1 before a bias of -2^23 gives a
       requantization input of -1, so the INT8 output is near 0 and not 127
     - moderate
     - Stated as the behaviour of the block in the specification and the
       interface. A flag that holds the limit past the bias would add
       registers, which the ECO must not. The model adds the bias after the
       limit too
     - Model tests, top-level saturation run
   * - E4
     - A preset near 2^31 - 1 followed by a zero or negative operand never
       overflows, and every value above 2^23 gives the same output, so a
       wrong limit value (0x7FFFFFFE) passes a check of the outputs alone
     - moderate
     - The case generator keeps only presets after which the model
       overflows, at both ends. The register file's simulation model
       compares the word written after the preset with the model's 32-bit
       value, so the limit itself is checked
     - Top-level saturation run, which fails on a planted 0x7FFFFFFE
       through the word check, and the mutants of the ECO configuration
       (run 06)
   * - E5
     - A preset at a slice boundary can land before the last write of its
       row and be overwritten, and a hierarchical path to the memory does
       not exist in the netlist
     - moderate
     - The model takes the preset on an observed write (address and write
       count), inside the model, so RTL and netlist runs behave alike
     - Top-level saturation run on RTL and on both netlists (sign-off
       ``gatesim``, runs 06 and 07)
   * - E6
     - The checks left out the scan shift and reset simulations on the ECO
       netlist
     - moderate
     - Both run on the routed ECO netlist, beside the project's own
       equivalence job
     - ``make eco-own-checks``, runs 06, 07 and 09
   * - E7
     - The range limit placed beside ``sum_in`` takes 32 bits of each lane
       across to the band in place of 25
     - minor
     - The limit is part of ``npu_psum`` and is placed in the channel
       with the saturation
     - ECO sign-off (routing), runs 06 and 09
   * - E8
     - 32 products of -128 by -128 give exactly 2^19, so the expansion sum
       is not below 2^19
     - minor
     - The specification says at most 2^19. The accumulator is 21 bits wide
       and holds it
     - None needed
   * - E9
     - The specification said every SRAM input is driven from a register,
       which the partial-sum write data never was
     - minor
     - The specification names that exception
     - None needed

Release 1.1
-----------

Release 1.1 gates the SRAM clocks, restitches the scan chains after the
clock tree and makes the late change again on the new layout. Working the
changes through the design before the runs showed five faults.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The saturation case arms its preset in the register file's model
       after eight ``wclk`` edges without a write. With ``wclk`` gated by
       the write enable there are no such edges, so the preset never
       applies and the run fails
     - serious
     - The model arms at the first write that comes eight clock periods or
       more after the one before it, measured in time, and a run that asks
       for a preset and never takes it fails
     - ECO bench on the gated RTL and ``make eco-saturate-sim`` on the
       routed ECO netlist (run 10)
   * - G2
     - A clock gate that drives a 25 fF SRAM clock pin itself gives a clock
       slew near 200 ps and about 75 ps of delay spread between SS and FF,
       against a lead window of 20 ps
     - serious
     - Each gate stands at the head of its macro's hang and drives its
       delay cells, if any, and a driver beside the pin drives the pin. A
       hang without delay cells that would lead by too little takes a
       strong gate. The clock tree script lifts and hangs the gates' clock
       pins
     - ``make clock-report`` at SS and FF and sign-off's clock slew check
       (runs 10 and 21)
   * - G3
     - A restitch that orders flops only by clock arrival bounds nothing, and
       one that runs after the hold repair leaves buffers on the old hops
     - moderate
     - The capture clock of every hop may lag its launch clock by no more
       than the launching flop's clock to output, less the SI hold, the
       8 ps uncertainty and the repair's margin. The restitch runs in the
       clock tree stage before the timing and hold repairs
     - Hold buffers by kind in ``make hold-report`` (run 10)
   * - G4
     - The projection weights' part-1 load reads the table pair's read
       register, which must hold from the part-0 load. With the macro
       clock gated, a change there would go unseen by the bench
     - moderate
     - The read register is clocked by the free clock and loads only on a
       captured read, which a unit bench checks while the macro clock is
       stopped. The weight mutant's proof assumes the same property, proved
       on its own
     - Unit bench ``npu_table_pair`` and ``make mutant-proofs`` (run 10)
   * - G5
     - The rule that no chain ends on a crossing's first stage was checked
       only on the placed database, before the restitch and the ECO could
       change the chain ends
     - moderate
     - The chain check runs on the final DEF of both versions as well as
       on the placed one
     - ``make scan-chains-check`` on the placed DEF and both final DEFs
       (run 10)

Release 1.2
-----------

Release 1.2 designs spare-cell groups into the frozen block, makes the late
change again on that layout, and makes ``commit_overrun`` write-one-to-clear
as a metal-only change on the late change's routed database. Working the
changes through the make rules, the router's incremental mode and the spare
groups before the runs showed five faults (H1 to H5). Comparing the three
versions' timing models after the runs showed a sixth (H6), and the metal-only
change's open sign-off item a seventh (H7).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - With the metal-only change's patches beside the late change's in
       ``eco/``, the one patched copy would hold the clearing logic, while
       the late change's layout, built from the accumulate cone alone,
       would not, so its RTL and layout would disagree at
       ``commit_overrun``
     - serious
     - The metal-only change's patches stand in ``eco/metal/`` and are
       applied to a copy of their own, ``build/metal/src``, after the late
       change's. The copy's rule refuses a late-change copy that already
       holds them
     - The late change's ``equiv`` and ``rtl`` items, and
       ``make metal-source`` (run 11)
   * - H2
     - An incremental route on the routed database also rips up and
       reroutes neighbours and clock trunks, whatever their wire type, so
       Metal6 and Metal7 would change and far more nets than the change's
       would be rerouted
     - serious
     - Every net that the change does not touch is held as special wiring
       in a routing session read from the DEF. The touched nets are routed
       on Metal2 to Metal5 and spliced into the DEF, and a net that only
       gains a spare input keeps its old wires and gains a branch
     - ``frozen`` with its layers, and ``nets_rerouted`` against the
       change's list (run 11)
   * - H3
     - The spares that the metal-only change uses leave their groups
       incomplete, so flops near the ring would fail the distance rule on
       that version's DEF
     - moderate
     - The group list comes from the frozen block's DEF. The distance rule
       is judged on the frozen block and the late change, and on the
       metal-only change only reported, beside which spares changed
     - ``make check-spares`` and its planted failures,
       ``make check-spares-fails`` (run 11)
   * - H4
     - A rule that an overrunning commit in the same cycle as a clearing
       write sets the bit can't be reached, because packets act one at a
       time at their last byte. Cases that leave the bit alone would also
       pass on the unchanged RTL
     - moderate
     - The rule is an order rule (an overrun after the clearing write sets
       the bit again), and every case that leaves the bit alone ends with a
       clearing write, so that every new case fails without the change
     - ``make metal-tests-fail-eco`` (run 11)
   * - H5
     - The band started at 61.0% of its 62% limit and the late change used
       909 of its 1,000 instances, so the spares could break either. A
       dont_touch spare flop would also stop the clock tree builder
     - lesser
     - The band and the late change's instance count are measured on a
       trial layout with the spares before the release runs, and the spare
       flop is left free of dont_touch
     - The trial layout's figures (run 11)
   * - H6
     - The hand-off notes said that the metal-only change's models differ
       from the late change's only at ``commit_overrun``, which no port arc
       passes through. The change's cone also reads the ring's synchronized
       reset, and its new branch loads the synchronizer's output, so
       ``ring_out_valid`` leaves ``ring_clk`` 48.8 ps later at SS and the
       ``minimum_period`` of ``ring_clk`` is 57.4 ps longer. A top timed
       with the late change's models would be that much optimistic there
     - moderate
     - ``make model-moves`` reports every port's moves from version to
       version, the hand-off and integration notes give the move and its
       cause, and the chip top is told to time the ring outputs with the
       metal-only change's models. The port keeps 5,423 ps of its budget
     - ``make model-moves`` and ``make model-moves-fails`` (run 12)
   * - H7
     - The metal-only change's sign-off configuration held the Metal1
       objects as the late change left them, while every connection to a
       spare must land a V1 via on the spare's Metal1 pin, and that via has
       a Metal1 cover. No routing of the change could meet the item, so the
       change stood open on it
     - moderate
     - The held layers are V0, V5, Metal6, V6 and Metal7. Metal1 changes
       only by the covers of the new VIA12s, and the project's own check
       shows each cover inside a pin of its own net, so the merged Metal1
       geometry is unchanged. The check runs in ``make signoff-metal`` and
       stops it when it fails, and the splice still refuses any new wire on
       Metal1 or outside Metal2 to Metal5 and VIA12 to VIA45
     - Sign-off's ``frozen`` and ``make check-via-covers`` with ``make
       check-via-covers-fails`` (run 13)

Release 1.3
-----------

Release 1.3 adds a second grade of the block, ``pisolite_npu_fast``, which
runs ``clk`` at 833 ps in the released outline with the released pins and
port budgets. Its plan was read against the requirements, the records and
sources of release 1.2 and the grade's locked limits, and five faults were
found (I1 to I5).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The saturating accumulate at 833 ps starts near -67 ps. The plan
       kept the early clock on every SRAM, but the partial-sum write data
       comes from the adders, not from a register, so the lead is taken from
       that path, and the flow held back 100 ps on it for a change that is
       already in the grade's RTL
     - serious
     - No accumulate margin in the grade. The partial-sum write clocks
       arrive 0 to 20 ps after the mean register arrival, the read clocks
       keep their lead, and hold buffers meet the write pins' hold. The
       ``sum_in`` registers lie in the partial-sum channel beside the adders
     - The grade's sign-off timing (setup +38.9 ps at SS) and ``make
       fast-accumulate-slack`` on sign-off's parasitics (+78.0 ps at the
       write pins, +55.1 ps at ``sum_in``), run 14
   * - I2
     - The outline is fixed. The band held 61.2% of its 62% and a pipeline
       stage in the requantizer would add about 100 um², before any growth
       from synthesis at 833 ps, and the floorplan stops above 62%
     - serious
     - The trial measures the 833 ps netlist before any patch. Flop-free
       fixes come first, logic beside the macros may move to the channels,
       and the band bound may rise for the grade alone with the congestion
       map as its reason
     - The trial's band (64.8% before the patches, 61.7% planned and 61.9%
       placed after them, without raising the bound), run 14
   * - I3
     - The locked crossing bound of 0.833 ns has no mode, so it binds in
       ``shift``, where the constraints wrote 943 ps as a literal
     - moderate
     - One parameter for the bound in both modes' constraints,
       ``CORE_PERIOD_PS``: 943 ps for the released versions, 833 ps for the
       grade
     - The grade's early sign-off, which reads the bound at 0.833 ns in
       ``func`` and ``shift`` (run 14)
   * - I4
     - The grade draws more power through the same supply pins, so the chip
       top's grid IR drop over the block rises, while the requirements share
       the IR limit between levels. The plan had also counted the leakage
       twice
     - moderate
     - The integration notes give the grade's power and supply current and
       ask the chip top to run its grid IR and power checks again
     - The integration notes and the grade's power and IR items (106.2 mW,
       1.55%, run 14)
   * - I5
     - CI aims at 20 minutes and takes 26 today. The grade's jobs would
       lengthen it further
     - lesser
     - The grade's CI jobs run beside the block's, and the measured time is
       given in the README with any overrun and its cause
     - The measured CI run: 13 min 19 s on a clean clone of ``7e97152``,
       with the block's jobs in three groups beside the grade's (run 16, README)

Release 1.4
-----------

Release 1.4 adds a derivative of the block at ``SLICE_WIDTH = 4``,
``pisolite_npu_wide``, in its own outline with the block's edges, pin order,
port budgets, macros and clocking. Its plan was read against the
requirements and the whole plan, and its area, outline, channel, density,
cycle, power and cell budgets were recomputed. Three faults were found (J1 to
J3).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - A timing patch that costs one idle cycle per pixel (``I = 3``) gives
       slices of about 330 cycles and a tile of about 7,900 cycles. That
       passes the requirement's 10,500 but gives only 1.4 times the block's
       throughput, and the slice width figure comes from the bench's
       parameter, so it cannot catch it
     - serious
     - The derivative's own goal, ``bench_tile_cycles`` at most 5,800, beside
       the requirement's limit, and the bench's slice width held at 4
     - Sign-off's ``goals`` on the derivative (``bench_tile_cycles`` 5,601,
       ``bench_slice_width`` 4) and the workload run (run 17; the same in
       release 1.4's clean build, run 19)
   * - J2
     - The energy per tile did not name the cycle count it used, and a check
       from the plan's estimated 10,368 cycles gives 985 nJ, not 1,045 nJ
     - lesser
     - Both figures at 943 ps from measured cycle counts: the block's 11,001
       and the derivative's own
     - The run record's power and tile figures: 1,044.5 nJ for the block
       (100.69 mW over 11,001 cycles) and 579.6 nJ for the derivative
       (109.74 mW over 5,601 cycles), run 17, and the same in run 19
   * - J3
     - The load phase reads ``S`` words of the projection table, ``2S`` of the
       depthwise table and, above ``Cin = 16``, ``2S`` of the expansion table,
       not ``S`` of each, so the slice grows by about 4 cycles at ``S = 4``
     - moderate
     - The cycle budget states the words read and about 5,600 cycles a tile
     - The workload run's ``tile_cycles``: 5,601 (runs 17 and 19)
