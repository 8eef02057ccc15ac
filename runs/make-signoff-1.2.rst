Sign-off of release 1.2's candidate
===================================

``make signoff`` ran from a fresh clone of commit ebb5af1, placed beside the locked limits and with
an empty build folder, on 8 threads and with ``SIGNOFF_FLAGS=--record``. It rebuilt both levels. The
stages came out equal to those of the trial build of the same commit (the ECO databases of both
levels byte for byte), with the tile's and the top's LEF abstracts equal to release 1.0's byte for
byte (sha256 ``c93c91f8...`` and ``93b851ba...``).

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - result
   * - synth
     - 92
     - passed
   * - eq-synth
     - 45
     - passed
   * - handoff
     - 4795
     - passed
   * - eq-place-eco
     - 43
     - passed
   * - model
     - 1146
     - passed
   * - sim4
     - 38
     - passed
   * - probe
     - 67
     - passed
   * - probe-bad
     - 67
     - passed
   * - checks
     - 1727
     - failed, the flat timing check in shift mode (below)
   * - checks-bad
     - 367
     - passed, every bad input failed
   * - signoff-whole-pyr_tile
     - 
     - ``SIGNOFF PASS pyr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``
   * - signoff-whole-chancel_pyr
     - 
     - stopped at its start, since the ports stage changes the top's layout

The hand-off step took 80 minutes, the layouts of both levels and the sessions that measure each
level's clock arrival for the hand-off constraints, one mode and corner a session, included.

The own checks failed once. Flat timing of the routed hierarchy passed in functional mode and missed
by 0.6 ps of hold at FF in shift mode:

::

  FLAT-TIMING PASS ss setup 0.3, ss hold 27.0, ff setup 223.4, ff hold 2.6, skew ss 84.2 ff 76.2 ps; func mode
  FLAT-TIMING FAIL 1 misses (ss setup 752.1, ss hold 27.0, ff setup 849.1, ff hold -0.6, skew ss 84.2 ff 76.2 ps); shift mode

The path runs from ``u_output.u_out.q[93]``, clocked at 218.5 ps at FF, to ``out_data[93]``, whose
budget counts from the top's reference register at 273.2 ps. The flow's repairs read SS and FF
together, and there the port budgets count from another register, so this path met the hold margin
in the flow (finding R5). Every other check passed, and every bad input failed.

Fix and the run after it
------------------------

A ports stage after the ECO stage now reads FF alone and pads the port paths that fall short of
2 ps there (87fd95b). On the trial build, whose stages up to the ECO stage equal this run's, it
left the tile as it was (+3.1 ps at FF alone) and put 124 buffers on 8 ends of the top. Flat timing
then passed in both modes:

::

  FLAT-TIMING PASS ss setup 0.3, ss hold 30.2, ff setup 223.4, ff hold 10.2, skew ss 84.2 ff 76.2 ps; func mode
  FLAT-TIMING PASS ss setup 752.1, ss hold 30.2, ff setup 849.1, ff hold 10.2, skew ss 84.2 ff 76.2 ps; shift mode

The top's whole sign-off then ran on the trial build (``signoff run signoff/chancel_pyr.toml
--record -j 12``). When this record was written it had passed 28 checks and its drc was still
running, so it has no verdict:

::

  PASS  slack, corners, clocks, sdc, constrained, exceptions, electrical, parasitics, power, ir
  PASS  lock, size, design, structure, placement, bench, grid, coverage, crossings, equiv, rtl
  PASS  macros, gatesim, lvs, routing, mutants
        note: survivors were not tried for equivalence: yosys exited with -9
        note: all: 86.7% by the design's own bench alone, which is what binds at a release

Its timing tables give +6.6 ps of setup at SS and +10.0 ps of hold at FF in functional mode, and the
same hold in shift mode. Its IR drop is 1.15%. The power check's instance table gives the top's own
cells 29.96 mW at TT on ``workload``, so with the tile's 4.149 mW the design's own power is 79.75 mW,
12.7% below release 1.0's 91.35 mW.

Not run
-------

The tile's run was not repeated on the trial build, whose tile stages equal this run's (the ports
stage left the tile's database unchanged). The top's drc, record and verdict were not reached, the
power record (``make power-record``) was not run since it reads the run's report, and no
``--release`` run was made. The layout pictures in ``runs/`` come from the trial build before the
ports stage, which added 124 buffers to the top.
