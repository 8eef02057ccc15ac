Input order bound and done between super-blocks
===============================================

Two faults of the input unit were found on release 1.2. A tile that sent three beats of frame f + 1
before every tile had sent frame f left its third beat at the head of the input queue, where it
blocked the other tiles' beats of frame f for good. The tail of a super-block ended when the output
unit had read the last result word, up to seven beats before the last output beat, so the next
super-block's first beat could clear ``done`` before the earlier super-block set it.

The mend (rtl/top/pyr_input.sv, pyr_dispatch.sv, pyr_output.sv): the tail ends on the last output
beat; each tile keeps its lead in frames over the fewest of any tile, and the one third beat of frame
f + 1 that the stream order allows waits in a park beside the queue; a beat beyond the bound is a
stream error. The top was laid out again; the tile is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - this build
   * - design's bench, locked copy with the irq check
     - 6 of 12 runs fail (workload, extremes, backtoback, ring_reset, ring_write, interleave)
     - 12 of 12 pass
   * - ``run_ahead``
     - no beat moved for 30,000 cycles after 10 of 1,004 beats
     - passes
   * - frame interval; tail (cycles)
     - 1,909; 3,619
     - 1,909; 3,619
   * - synthesis cells of the top
     - 48,843
     - 49,987
   * - top placed cells at the ECO stage (of them hold buffers)
     - 97,069 (10,664)
     - 92,547 (8,564)
   * - top sign-off setup; FF hold (ps)
     - +6.6; +10.0
     - +55.3; +7.3
   * - block power at TT (mW)
     - 209.68
     - 207.60

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on 2026-12-22 in a fresh clone of 7fdcb5b with an
empty build folder. Twelve of fourteen steps passed; both sign-off steps failed on lock alone, since
``tb/bench.mk`` had been changed and is a locked file. With the input bench moved to ``tb/input.mk``
(0248b5e), the two sign-off steps were run again on the same build: SIGNOFF PASS pyr_tile, 27 passed,
and SIGNOFF PASS chancel_pyr, 29 passed (``runs/signoff-pyr_tile-1.3.txt``,
``runs/signoff-chancel_pyr-1.3.txt``). The rest of ``make signoff`` was not repeated after 0248b5e.
Mutants by the design's bench alone: tile 29 of 30 and 18 of 20, top 26 of 30. The release runs
(``--release``), the flat timing tables, the power record and the layout pictures were not redone
for this build. A clean-clone CI passed at 0248b5e (13 passed, 0 failed).

Weaknesses seen and left: the locked bench holds the first beat after a stream error until a commit
and a STATUS read, so a beat taken in the cycle of an error never starts a super-block in its runs,
and it drops a stray beat after a completed super-block silently, where the design makes it a stream
error. The beat-beyond-the-bound errors are tested by the input bench alone.
