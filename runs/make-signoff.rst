Sign-off from a clean checkout
==============================

``make signoff`` takes both levels from a fresh clone with an empty build folder through synthesis,
layout, the hand-off views, the equivalence checks, the crossbar model check, the four-state bench,
the project's own checks and a whole run of the sign-off command at each level, on 8 threads. Each
step runs even after an earlier one failed, and ``build/signoff-steps.txt`` gives the time and the
result of each.

First run
---------

The first run was made from a clone of commit c6c4a15 in a folder without the locked limits beside
it, so the sign-off command's lock check had nothing to compare and reported not applicable. The
clone rebuilt DEF, netlist, SPEF, LEF and Liberty of both levels identical byte for byte to the
signed-off build of 5daa153.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - result
   * - synth
     - 22
     - passed
   * - eq-synth
     - 30
     - passed
   * - handoff
     - 538
     - passed
   * - eq-place-eco
     - 15
     - passed
   * - model
     - 0
     - failed, the model checker (Debian's ``rumur``) was not installed
   * - sim4
     - 10
     - passed
   * - checks
     - 59
     - passed
   * - checks-bad
     - 15
     - passed
   * - signoff-whole-pyr_tile
     - 846
     - ``SIGNOFF PASS pyr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
       levels, faults``
   * - signoff-whole-chancel_pyr
     - 2180
     - ``SIGNOFF PASS chancel_pyr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults``

The whole run took 62 minutes, 50 of them in the two sign-off runs. Its one miss was the model
step: the model checker is a package of the machine, not of the build, so ``make signoff`` needs it
installed first (``apt-get install rumur``). Installed, ``make model`` passed its 13 runs in 9
minutes.

Release run
-----------

The release run was made from a clone of commit 3194c9d beside the locked limits, so the lock check
ran too, with ``SIGNOFF_FLAGS=--record``. The record came out equal to ``runs/signoff.csv``, and the
layouts again equal to those of 5daa153 byte for byte, the GDS but for its date records.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - result
   * - synth
     - 15
     - passed
   * - eq-synth
     - 11
     - passed
   * - handoff
     - 434
     - passed
   * - eq-place-eco
     - 16
     - passed
   * - model
     - 383
     - failed, ``msg_abort_early`` reported the halo fault instead of its own
   * - sim4
     - 14
     - passed, 12 runs
   * - checks
     - 103
     - passed, 7 checks
   * - checks-bad
     - 22
     - passed, 6 bad inputs each failed
   * - signoff-whole-pyr_tile
     - 765
     - ``SIGNOFF PASS pyr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
       faults, record``
   * - signoff-whole-chancel_pyr
     - 1755
     - ``SIGNOFF PASS chancel_pyr: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
       record``

The run took 59 minutes. Its one miss was the model check. The run ``msg_abort_early`` plants two
faults that both break an assertion, and on four threads the first one found depends on their timing.
In this run it reported the other fault than the one the run expects. The runs that must fail now
search on one thread, so their first violation is always the same (7e5ef66). ``make model`` passed
all 13 runs at that commit, in the same clone.

The own checks of this run, in brief::

  RESET-X PASS 8 runs, 0 with an unknown control output
  SLVT PASS 15.0% in pyr_tile, limit 32%
  SCAN PASS every chain of both levels shifts intact
  FLAT-TIMING PASS ss setup 7.1, ss hold 28.6, ff setup 206.8, ff hold 7.9, skew ss 66.2 ff 50.9 ps; func mode, parasitics extracted, clocks propagated
  FLAT-TIMING PASS ss setup 727.6, ss hold 28.6, ff setup 836.3, ff hold 7.9, skew ss 66.2 ff 50.9 ps; shift mode, parasitics extracted, clocks propagated
  UTILIZATION PASS 58.0% of the tile's rows at the floorplan, planned 58%
  CHANNELS PASS every channel between tiles within 12 um
  LEF-NOTCH PASS no shape below M8 in the notch, 32 shapes of M8 and above cross it, outline on OVERLAP
  7 passed, 0 failed

Release bars
------------

The same clone was brought to 7e5ef66, which changes only the model check's script and three
documents, and both levels were run once more with the release bars on the same build, the tile
first. Both passed, with every recorded figure within its bound and the lock and the outline goals
among the checks::

  SIGNOFF PASS pyr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS chancel_pyr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 18 minutes and the top's 30, most of it in the top's drc. The console
output of both is kept as ``signoff-pyr_tile.txt`` and ``signoff-chancel_pyr.txt``. At a release the
mutant check counts the design's bench alone, 27 of 30 at the top. The top's mutants note that its
survivors could not be tried for equivalence, since the proof step was stopped (exit -9).
