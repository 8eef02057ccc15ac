Release 1.1 rebuilt from its commit
===================================

Release 1.2 keeps release 1.1 buildable from its commit. On 2026-12-21 ``make handoff THREADS=4`` ran
in a fresh clone of 5d2e744 with an empty build folder, beside the clean-clone ``make signoff`` of
release 1.2 on the same machine. It ended with exit 0 after 4,222 seconds: synthesis, both layouts,
the views of each corner and the clock arrival sessions of the hand-off constraints.

What was compared with release 1.1's records:

.. list-table::
   :header-rows: 1

   * - figure
     - rebuilt
     - release 1.1's record
   * - the top's placed cells at the ECO stage (``scripts/cell_classes.py --stage eco``)
     - 93,439
     - 93,439 (``runs/power-1.1.rst``)
   * - of them hold buffers
     - 12,341
     - 12,341
   * - logic from synthesis; flops
     - 27,515; 20,921
     - 27,515; 20,921
   * - the tile's LEF abstract, sha256
     - ``c93c91f8842216f4...``
     - equal to release 1.0's (``runs/make-signoff-1.1.rst``)
   * - the top's LEF abstract, sha256
     - ``93b851ba178f81b7...``
     - equal to release 1.0's

The sign-off runs, the own checks and the equivalence checks of release 1.1 were not run again in
this rebuild, and its layouts were not compared byte for byte with the release build, whose files
were not kept.
