First synthesis and the slice width
===================================

Run ``01``, on the RTL of commit ``d36b895`` with ``SLICE_WIDTH`` set to
each value in turn, synthesized at 943 ps against the SS libraries with
scan-less flip-flops, ``make synth THREADS=8``. Cells are counted by
``scripts/cell_count.py`` with buffers and ties aside, before the scan
swap.

.. list-table::
   :header-rows: 1

   * - ``SLICE_WIDTH``
     - Cells
     - Flip-flops
     - Cell area (um²)
     - SLVT share
   * - 2
     - 46,073
     - 8,905
     - 6,718
     - 15.3%
   * - 3
     - 56,337
     - 10,375
     - 8,114
     - 16.2%
   * - 4
     - 66,217
     - 11,845
     - 9,513
     - 15.0%
   * - 5
     - 75,407
     - 13,315
     - 10,845
     - 13.5%

Each channel of the slice adds about 10,100 cells, of which 1,470 are
flip-flops. The part that does not scale (stream ports, input and output
buffers, table registers, the partial-sum store, output stage, ring and the
camera bus) is about 26,000 cells. ``SLICE_WIDTH = 2`` comes nearest 50,000
and is the block's value from here on. The synthesis estimate of the layout
met 943 ps with 1 ps to spare at 2, so placement decides whether the RTL
needs more pipelining.

The throughput limit scales as ``4 / S``: a full 16-96-16 tile at ``S = 2``
needs about 10,400 cycles against a limit of 21,000.

The bench did not pass on this RTL yet, so these counts may move with the
fixes that follow. They move the choice only if the count at 2 grows past
about 51,200, halfway to the count at 3.
