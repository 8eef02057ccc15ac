Sign-off of release 1.2
=======================

Release run
-----------

``make signoff`` ran on 2026-12-21 from a fresh clone of commit 7d15ed2, placed beside the locked
limits and with an empty build folder, on 8 threads and with ``SIGNOFF_FLAGS=--record``. A layout
run of another clone (release 1.1's, ``runs/rebuild-1.1.rst``) and the top's mutant check at
``--seed 2`` (``runs/mutants-seed2.rst``, Second try) shared the machine during the hand-off step.
Every step passed:

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - result
   * - synth
     - 75
     - passed
   * - eq-synth
     - 40
     - passed
   * - handoff
     - 4,621
     - passed
   * - eq-place-eco
     - 45
     - passed
   * - model
     - 1,185
     - passed
   * - sim4
     - 39
     - passed
   * - probe
     - 72
     - passed
   * - probe-bad
     - 67
     - passed
   * - checks
     - 1,560
     - passed
   * - checks-bad
     - 302
     - passed, every bad input failed
   * - signoff-whole-pyr_tile
     - 1,562
     - ``SIGNOFF PASS pyr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``
   * - signoff-whole-chancel_pyr
     - 4,441
     - ``SIGNOFF PASS chancel_pyr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``

It took 14,010 seconds (3 h 54 min). The stages of both levels came out equal byte for byte to those
of the trial build of the same commit (the DEFs of the tile's placement and routing and of the
top's placement, routing and ports stage, and both final DEFs), and the tile's record equal to the
one of ebb5af1 in ``runs/signoff.csv``. Both LEF abstracts equal release 1.0's byte for byte
(``c93c91f8...`` and ``93b851ba...``). The hand-off manifests of this build, with the hash of every
file that the chip takes, are ``runs/manifest-1.2-pyr_tile.txt`` and
``runs/manifest-1.2-chancel_pyr.txt``.

The own checks of that run::

  FLAT-TIMING PASS ss setup 0.3, ss hold 30.2, ff setup 223.4, ff hold 10.2, skew ss 84.2 ff 76.2 ps; func mode, parasitics extracted, clocks propagated
  FLAT-TIMING PASS ss setup 752.1, ss hold 30.2, ff setup 849.1, ff hold 10.2, skew ss 84.2 ff 76.2 ps; shift mode, parasitics extracted, clocks propagated
  UTILIZATION PASS 57.9% of the tile's rows at the floorplan, 55% to 58.5% of the frozen outline
  CHANNELS PASS every channel between tiles within 12 um
  LEF-NOTCH PASS no shape below M8 in the notch, 32 shapes of M8 and above cross it, outline on OVERLAP
  HANDOFF-SDC PASS 12 cases, every port's worst setup and hold slack within 0.1 ps of the project's constraints (largest difference 0.001 ps)
  SCAN PASS every chain of both levels shifts intact
  RESET-X PASS 8 runs, 0 with an unknown control output
  SLVT PASS 13.3% in chancel_pyr, limit 32%

The tightest scan input in shift mode is ``g_tile[6]``'s, with +30.4 ps of hold at FF.

Figures of the whole sign-off runs (``--record``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``pyr_tile``
     - ``chancel_pyr``
   * - setup, SS; hold, FF (functional; shift the same or wider)
     - +47.4 ps; +4.2 ps
     - +6.6 ps; +10.0 ps
   * - power at TT on ``workload``
     - 4.149 mW
     - 209.68 mW, of it 79.75 mW the design's own (``runs/power-1.2.rst``)
   * - static IR drop, VDD and VSS
     - 0.13% and 0.14%
     - 1.16% and 1.15% (*estimate*)
   * - port skew at SS; clock skew figure
     - 7.4 ps; 13.9 ps
     - 25.8 ps; 119.8 ps
   * - mutants, all and control (design's bench alone)
     - 30 of 30, 19 of 20 (29 of 30, 18 of 20)
     - 28 of 30, 15 of 20 (26 of 30)
   * - cells
     - 19,474 by the size check; 24,321 placed
     - 48,803 by the size check; 97,069 placed (``runs/power-1.2.rst``)

The top's proof step for mutant survivors was again stopped, this time at its 15-minute time-out,
so its two survivors and five control survivors stand as survivors; both bars are met.

The power record of this build is ``runs/power-1.2.rst`` (``make power-record POWER_RELEASE=1.2``).
The layout pictures in ``runs/`` are drawn from the placement and routing stages, whose DEFs equal
this run's byte for byte; ``make layout-images`` in the trial build found them up to date.

Release runs
------------

On the same build, ``signoff run signoff/LEVEL.toml --release`` then ran at each level, one at a
time, in the clone with the record of the run above:

::

  SIGNOFF PASS pyr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS chancel_pyr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 2,034 s, beside a clean-clone CI run of eed4e20, and the top's 4,438 s.
Both compared every recorded figure with ``runs/signoff.csv`` (check ``record``), and passed the
lock and the outline goals. A release counts the design's bench alone for the mutants: the tile
caught 29 of 30 and 18 of 20, the top 26 of 30 and 15 of 20. The consoles are
``runs/signoff-pyr_tile-1.2.txt`` and ``runs/signoff-chancel_pyr-1.2.txt``.

First run, of ebb5af1
---------------------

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
~~~~~~~~~~~~~~~~~~~~~~~~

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

Not run then
~~~~~~~~~~~~

The tile's run was not repeated on the trial build, whose tile stages equal this run's (the ports
stage left the tile's database unchanged). The top's drc, record and verdict were not reached, the
power record (``make power-record``) was not run since it reads the run's report, and no
``--release`` run was made. The layout pictures in ``runs/`` come from the trial build before the
ports stage, which added 124 buffers to the top.
