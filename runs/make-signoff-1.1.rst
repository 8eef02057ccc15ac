Sign-off of release 1.1
=======================

``make signoff`` ran from a fresh clone of commit fa99e1d, placed beside the locked limits and with
an empty build folder, on 8 threads and with ``SIGNOFF_FLAGS=--record``. It rebuilt both levels, and
the layouts came out equal to those of the trial build of the same flow (the top's ECO database byte
for byte), with the tile's and the top's LEF abstracts equal to release 1.0's byte for byte.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - result
   * - synth
     - 16
     - passed
   * - eq-synth
     - 11
     - passed
   * - handoff
     - 1,834
     - passed
   * - eq-place-eco
     - 15
     - passed
   * - model
     - 772
     - passed
   * - sim4
     - 11
     - passed
   * - checks
     - 716
     - failed, 7 passed and 1 failed (flat timing in functional mode, below)
   * - checks-bad
     - 138
     - passed, every bad input failed
   * - signoff-whole-pyr_tile
     - 775
     - ``SIGNOFF PASS pyr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
       faults, record``
   * - signoff-whole-chancel_pyr
     - 2,033
     - ``SIGNOFF PASS chancel_pyr: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
       record``

The hand-off took 31 minutes, 24 of them in the sessions that measure each level's clock arrival for
the hand-off constraints, one mode and corner a session.

The flat timing check failed in functional mode with -6.0 ps of setup at SS, on a path from
``scan_in[6]`` to a scan input of ``g_tile[4]``. In the flat session the sign-off helper searched
every register of the hierarchy for the one nearest the mean clock arrival, and took a tile register
at 561.4 ps, where the top's own timing takes one at 544.7 ps. Since the tile clocks come two buffers
after the tree, the tiles' 65,604 flops moved that mean. Timed with the top's hand-off constraints,
the same path has +9.1 ps. The check now counts the budgets from the top's own reference register
(601a750 and e5b6099, finding P6), and on this build both modes pass:

::

  FLAT-TIMING PASS ss setup 0.1, ss hold 27.3, ff setup 193.4, ff hold 9.8, skew ss 69.4 ff 56.3 ps; func mode, parasitics extracted, clocks propagated
  FLAT-TIMING PASS ss setup 745.2, ss hold 27.3, ff setup 845.3, ff hold 9.2, skew ss 69.4 ff 56.3 ps; shift mode, parasitics extracted, clocks propagated

The functional setup of +0.1 ps is on a request queue into a bank, read with the flow's SPEF, which
gives 3 to 13% more wire capacitance than sign-off's extraction (``runs/parasitics.rst``); sign-off
gives the top +9.6 ps.

Release runs
------------

After the record was committed (5d2e744, which also holds the corrected flat check), the clone was
brought to 5d2e744, which changed no input of the layout, and ``signoff run --release`` ran on the
same build, one level after the other:

::

  SIGNOFF PASS pyr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS chancel_pyr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both passed the release bars, the lock, the outline goals and the record included. A release counts
the design's bench alone for the mutants: the tile caught 29 of 30 and 18 of 20, the top 27 of 30
and 15 of 20. The consoles are ``runs/signoff-pyr_tile.txt`` and ``runs/signoff-chancel_pyr.txt``.

The layouts do not depend on the thread count: a later ``make layout-images`` on 2 threads rebuilt
the stages up to routing, and the tile's final DEF and the top's placement and routing came out
equal byte for byte.

Not run
-------

The own checks were not run again as a whole at 5d2e744: only the flat timing check changed, and it
ran with its bad inputs on the release build. A clean-clone ``.ci/run`` at 5d2e744 passed (10
passed, 0 failed).
