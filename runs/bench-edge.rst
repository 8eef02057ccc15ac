Tile bench: inputs clear of the clock edge
==========================================

Design review finding B1. The tile bench (``tb/pyr_tile_tb.sv``) assigned the tile's inputs, and
its bank model assigned ``rsp_valid`` and ``rsp_data``, at the rising edge of ``clk``, and read
``done`` and the request port at that edge. Since caa6cea it acts 10% of a period after each rising
edge and reads the outputs as sampled 10 ps before it, as the top's bench does (``tb/README.rst``,
Tile bench). Nothing else in the bench changed.

All runs below were made on 2026-12-21 on this machine with signoff 1.6d and Verilator 5.046,
on the RTL of release 1.1 (5d2e744; the RTL is the same at ef683da, where the old bench ran). The
old bench is that of ef683da, the new one that of caa6cea. Sign-off's source checks ran as
``signoff run signoff/LEVEL.toml --only bench,coverage,mutants`` at the default draw and with
``--seed 2``, each with its own ``--out`` (3 cores for the tile, 4 for the top, four runs side by
side).

Both benches on release 1.1's RTL
---------------------------------

Bench runs
~~~~~~~~~~

``make -f tb/bench.mk bench`` (the twelve runs of the design's bench and the tile bench's
``late_reads``): 13 passed, 0 failed with either bench. The design's bench printed the same figures
with both: ``frame_cycles`` 1,909, ``lanes`` 2, ``superblock_tail_cycles`` 3,619 (``workload``) and
3,616 (``backtoback``). Sign-off's bench check (the design's bench, 12 runs) passed at both levels
with both benches, with the same figures.

The tile bench's own figure moved: ``tile_cycles`` is 3,854 with the old bench and 3,883 with the
new one, and every pass ends at a slightly different cycle (REDUCE 0 at 301 and 299, RECON 0 at
1,874 and 1,879). The reads and writes of every pass are the same in number. The cause is the race
that B1 names. ``scripts/bench_edge.sh ef683da`` runs both benches on the same RTL with a trace of
the tile's ports at each falling edge of ``clk`` (``scripts/checks/tile_port_trace.sv``), where
every port has settled under both ways of driving. The traces agree up to falling edge 33. At edge
34 the inputs are the same in both, ``bc_cmd_valid`` high with REDUCE 0, and ``done`` differs::

    old: 34 rst=1 cv=1 cmd=02 hv=0 hi=17 rv=0 rd=a52810e5... | done=0 qv=0 qw=0 qa=000 ...
    new: 34 rst=1 cv=1 cmd=02 hv=0 hi=17 rv=0 rd=a52810e5... | done=1 qv=0 qw=0 qa=000 ...

``done`` is a register on the tile's gated clock that falls at the edge that takes
``bc_cmd_valid`` high (``pyr_tile_control``). With the old bench it fell at the very edge at which
the bench raised ``bc_cmd_valid``: in the simulator the clock gate's output rises after the bench's
assignments of that edge, so the flops behind the gate took the new input one edge early, while
flops on the free clock took it an edge later. With the new bench ``done`` falls one edge after
``bc_cmd_valid`` rises, as the RTL says. From edge 34 on, the tile's requests come at other cycles,
and the bank model's random gaps, which draw only while reads are waiting, fall differently (the
first input to differ is ``rsp_data`` at edge 37, one random word on).

The four-state simulator orders the same events without the race. ``make -f tools/sim.mk
sim4-tile`` on the RTL, and ``sim4-tile-gates`` on the tile's synthesized and final netlists of the
release 1.1 build, passed with both benches. The old bench gave ``tile_cycles`` 3,892 on all three,
the new one 3,901 on all three. There ``done`` falls at edge 35 under both benches. The runs differ
from edge 35 on in ``bc_cmd``'s value between commands, a random word that the bench assigns in the
same time step as the bank model draws its gap: the two benches wake their processes in another
order, so the one random stream is shared out differently. That simulator is not sign-off's.

Coverage
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - old bench: lines, branches
     - new bench: lines, branches
   * - ``pyr_tile``
     - 708 of 721 (98.2%), 300 of 312 (96.2%)
     - 708 of 721 (98.2%), 300 of 312 (96.2%)
   * - ``chancel_pyr``
     - 1,300 of 1,313 (99.0%), 568 of 582 (97.6%)
     - 1,300 of 1,313 (99.0%), 568 of 582 (97.6%)

The same with ``--seed 2``, which draws only mutants. The uncovered lines and branches are the same.

Mutants
~~~~~~~

.. list-table::
   :header-rows: 1

   * - level, draw
     - old bench: all, control
     - new bench: all, control
     - verdicts that changed
   * - ``pyr_tile``, default
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - none of 55
   * - ``pyr_tile``, ``--seed 2``
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - none of 55
   * - ``chancel_pyr``, default
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
     - none of 56
   * - ``chancel_pyr``, ``--seed 2``
     - 23 of 30 (fails the bar of 26), 17 of 20
     - 23 of 30 (fails the bar of 26), 17 of 20
     - none of 50

Every mutant with its verdict and the run that caught it, under both benches, is in
``runs/bench-edge-tables.rst``, written by ``scripts/bench_edge_tables.sh`` with ``scripts/bench_compare.py`` from each pair of runs'
``report.json`` and ``mutants/mutants.csv``. No mutant that the old bench caught survives the new
one, and no verdict changed. The run named with a caught mutant is the one that sign-off reports as
catching it. At the default draw of both levels it is the same under both benches. At the tile's
``--seed 2`` it moved for 44 mutants between runs of the design's bench, which the change does not
touch: from ``core_reset`` to ``conflicts`` for 43 and from ``ring_write`` to ``extremes`` for one.
The tile bench catches the same mutants in every pair (two at the default draw, one at seed 2).

The top's configuration does not run the tile bench, so its inputs to these checks are the same
under both benches; its runs were made twice to show that nothing else moved.

A miss that the comparison found: at ``--seed 2`` the top's mutant check fails with either bench,
23 of 30 against the bar of 26 (control 17 of 20 passes). Sign-off did not try the seven survivors
for equivalence: its proof step exited with -9, as in earlier runs at the top. The survivors are
the decode window's ``head_first`` stuck at 1 (tile 3), bit 0 of a return queue's read pointer
stuck at 1, ``!out_valid`` stuck at 0 in the output unit's move, bit 11 of a return queue entry
stuck at 0, a constant bit of ``state == ABORT_ISSUE`` in the broadcast's ``cmd_valid``,
``halo_valid`` stuck at 1 in the halo load, and ``!copy_ack`` stuck at 1 in the configuration
copy. They are not explained here; the default draw, which sign-off and a release use, passes.

The race is gone: probe P3
--------------------------

On a branch that does not land, the broadcast input registers load on their valid, as in the P3
trial of release 1.1 (the RTL of ``rtl/tile/pyr_tile.sv`` before 3acba79): command, gain, weights
and shift with ``bc_cmd_valid``, halo index and data with ``bc_halo_valid``, beat data with
``bc_beat_valid``. ``signoff run signoff/pyr_tile.toml --only mutants`` then ran with each bench.

.. list-table::
   :header-rows: 1

   * - bench
     - run with no mutant on (``late_reads`` on the RTL as Yosys reads it)
     - mutant check
   * - old (ef683da)
     - fails: ``BENCH FAIL late_reads: timeout: no done after ABORT (clk cycle 5389)``. REDUCE 0
       ended at cycle 36 with no reads or writes, and each later pass printed the counts of the
       one before it.
     - ERROR, 159 s
   * - new (caa6cea)
     - passes, ``tile_cycles`` 3,883, the same as release 1.1's RTL with the new bench
     - PASS, 30 of 30 and 19 of 20 (2 and 2 proved equivalent), 462 s

With the old bench the flops behind the tile's clock gate took a command at the edge that drove
it, and the load enable's path saw ``bc_cmd_valid`` a cycle apart from ``cmd_valid_q``. The new bench
passes, so no fault of the design was hidden behind the race. The Verilator bench runs of both
probes (``make -f tb/bench.mk bench-tile``) passed with both benches.

Sign-off at the head
--------------------

Whole runs of ``signoff run signoff/LEVEL.toml``, one level at a time, in a fresh clone whose
``build/`` held the layouts of release 1.1 as the clean rebuild of fa99e1d made them
(``runs/make-signoff-1.1.rst``): the tile at caa6cea on 6 cores (22 minutes, beside the last
mutant runs above), the top at 47f88cd on 12 cores (about 36 minutes, alone). Each run's report lists
the hash of every input it read; the project's files among them are the same at both commits and
at the last commit of this change, so both runs stand for the head.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - console
   * - ``pyr_tile``
     - ``SIGNOFF PASS pyr_tile: 28 passed``
     - ``runs/signoff-pyr_tile-caa6cea.txt``
   * - ``chancel_pyr``
     - ``SIGNOFF PASS chancel_pyr: 30 passed``
     - ``runs/signoff-chancel_pyr-47f88cd.txt``

The gate-level runs (gatesim) passed on both netlists of both levels, 24 of 24 items each. They run
the design's bench, which the change does not touch; the new tile bench ran on the tile's netlists
in the four-state simulator above. Coverage and mutants count the new tile bench at the tile: 708
of 721 lines, 300 of 312 branches, 30 of 30 and 19 of 20 mutants. The record check passed at both
levels (17 and 19 items), and every figure that ``runs/signoff.csv`` holds came out the same, so
nothing was re-recorded: tile power 5.0657 mW, setup +44.8 ps, hold +12.2 ps; top power 219.05 mW,
setup +9.6 ps, hold +9.4 ps; frame interval 1,909 cycles.

Reproducing
-----------

- Both benches on the same RTL, with the port trace: ``scripts/bench_edge.sh ef683da``
  (``BENCH_EDGE_DIR`` sets its folder).
- The source checks: ``signoff run signoff/pyr_tile.toml --only bench,coverage,mutants --out DIR``
  in a clone at ef683da and at caa6cea, with and without ``--seed 2``, then
  ``scripts/bench_compare.py OLD_DIR NEW_DIR``.
- The four-state runs: ``make -f tools/sim.mk sim4-tile sim4-tile-gates`` with ``build/`` holding the
  release 1.1 layouts.
