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
