Mutants of the top at seed 2
============================

At ``--seed 2`` sign-off draws another set of mutants of the top. On release 1.1's RTL the top caught
23 of 30 against its bar of 26 (``runs/bench-edge.rst``), with seven survivors that had not been
traced. This record traces them on the RTL with the tile's broadcast input registers loading on their
valid (fc4de1a), answers one with a new bench, and finds why sign-off's proof step could not try the
others. The trace of each survivor is in ``tb/README.rst`` (Mutants at seed 2).

All runs were made on 2026-12-21 on this machine with signoff 1.6d and Verilator 5.046, one at a
time, as ``signoff run signoff/chancel_pyr.toml --only bench,coverage,mutants -j 4 --out DIR`` with
``--seed 2`` or without it. Layout and synthesis jobs of other clones shared the machine throughout.

Cause
-----

Six of the seven survivors change nothing that the design's bench can see. The two return queue
mutants and ``head_first`` sit in logic that the traffic of the design never reaches, the
``ABORT_ISSUE`` compare moves ``ABORT`` one cycle earlier with no change at the ports, and
``!copy_ack`` acts only after a ring reset during a copy, where the interface leaves the copy
undefined. With the tile change, sign-off proves the broadcast's halo load enable equivalent by
itself. One survivor, ``!out_valid`` stuck at 0 in the output unit's ``move``, changes the output
port: a beat waits for ``out_ready`` before ``out_valid`` rises. The design's bench raises
``out_ready`` without regard to ``out_valid``, so it cannot tell.

Sign-off could not try any survivor for equivalence. Its proof step has Yosys flatten the whole
top, with its twelve tiles, map it to gates and write it as BLIF (``mutants/proofs/proof.log.cmd``),
and at the top's size that step runs out of time or memory before it has written the netlist. The
process was sampled every 5 s in each run:

.. list-table::
   :header-rows: 1

   * - run
     - resident memory
     - last step in the log
     - end
   * - fc4de1a, ``--seed 2``
     - 20.9 GiB at 292 s, 32.8 at 443 s, 36.5 at 776 s, 39.3 at 897 s
     - ``opt_expr``, after ``techmap``
     - killed by sign-off at its 15-minute time-out, with 2.9 GiB of the machine left
   * - e19d91e, ``--seed 2``
     - 4.0 GiB at 63 s, 19.7 at 305 s, 30.5 at 487 s, 34.2 at 608 s
     - ``techmap``
     - killed by the kernel at 613 s, with the machine's 48 GiB used up
   * - e19d91e, default draw
     - 19.1 GiB at 304 s, 30.2 at 486 s, 34.2 at 777 s, 37.5 at 898 s
     - ``opt_expr``, after ``techmap``
     - killed by sign-off at its 15-minute time-out, with 2.9 GiB of the machine left

Sign-off's note where it timed out::

    note: survivors were not tried for equivalence: yosys had not finished after 15 minutes (patience = 3 triples every time-out); see .../mutants/proofs/proof.log

Where memory ran out, the kernel's log and sign-off's note::

    Out of memory: Killed process 21879 (yosys.bin) total-vm:39132840kB, anon-rss:35908708kB, file-rss:476kB, shmem-rss:0kB, UID:0 pgtables:70540kB oom_score_adj:0
    note: survivors were not tried for equivalence: yosys exited with -9: Using template $paramod\_90_fa\WIDTH=32'00000000000000000000000000001101 for cells of type $fa.; see .../mutants/proofs/proof.log

Both kills are SIGKILL. Sign-off reports its own as a time-out and the kernel's as an exit with -9.
The earlier runs at the top that showed -9 were made four at a time (``runs/bench-edge.rst``), and
two such steps at once need more than the machine's memory. A ``patience`` of 3 would allow 45
minutes, but the step grows by 1 to 4 GiB a minute and had not reached the proof itself when it was
killed, so a longer time-out only hands the kill to the kernel. The step cannot run at the top's
size on this machine: this is a limit of the sign-off command, not of the design. The traces in
``tb/README.rst`` stand in for the proof of mutants 1, 5, 16, 20 and 28.

Fix
---

The probe bench (``tb/chancel_pyr_probe_tb.sv``, e19d91e) runs the design's bench behind a sink that
raises ``out_ready`` only once it sees ``out_valid``. It is a second extra bench of the top in
``signoff/chancel_pyr.toml`` with the ``identity`` and ``tile_order`` runs. With the mutant,
``identity`` ends in the bench's watchdog (``make -f tb/probe.mk probe-bad``)::

    BENCH FAIL identity: no beat moved for 30000 cycles (beat 972 of 972 in, 0 of 1536 out) (clk cycle 34982, ring cycle 6596, 32988.487 ns)
    BAD-INPUT PASS the probe bench hung on output_move_ready

Results
-------

Each row is one run of ``signoff run signoff/chancel_pyr.toml --only bench,coverage,mutants -j 4``
in a clone at the commit named, with ``--seed 2`` where the draw says so. The first row is from
``runs/bench-edge.rst``. The bench check (the design's twelve runs) and coverage passed in every run,
with the same figures as release 1.1 (``frame_cycles`` 1,909, ``superblock_tail_cycles`` 3,619 and
3,616). Coverage with the tile change is 1,303 of 1,316 lines (99.0%) and 574 of 588 branches
(97.6%) with or without the probe bench.

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 24 14

   * - RTL and benches
     - draw
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - verdict
   * - release 1.1, tile bench of caa6cea
     - seed 2
     - 23 of 30
     - 17 of 20
     - fail
   * - fc4de1a, tile change
     - seed 2
     - 24 of 30, 1 more proved equivalent
     - 17 of 20
     - fail
   * - e19d91e, probe bench
     - seed 2
     - 25 of 30, 1 more proved equivalent
     - 17 of 20
     - fail
   * - release 1.1
     - default
     - 29 of 30
     - 15 of 20
     - pass
   * - e19d91e, probe bench
     - default
     - 28 of 30, 1 more proved equivalent and 1 set aside
     - 15 of 20, 4 more proved equivalent
     - pass

With no mutant on, every run passed on the flattened top that the mutant runs simulate: the design's
twelve runs, the three runs with the stall assertions and the two probe runs, each twice. The probe
runs took 5.2 s of the 57.7 s that one pass of all seventeen took on the shared machine. At seed 2
the probe bench caught mutant 14 in ``identity``::

    14,all,caught,"chancel_pyr_probe_tb.test=identity,ready_after_valid","rtl/top/pyr_output.sv:261: '!out_valid' stuck at 0 in '!out_valid || out_ready', in the logic of u_output.move"

The survivors were run outside the repository in copies of the RTL at fc4de1a, with the mutant
applied by hand (mutants 14, 20 and 28) or with counters added (mutants 1, 5 and 16), in Verilator
with the design's bench and every output traced at each falling edge of ``clk`` and ``ring_clk``. For
mutants 14, 20 and 28 the traces of all twelve runs were the same as without the mutant. Over the
twelve runs the counters saw:

.. list-table::
   :header-rows: 1

   * - event
     - count
   * - a decode unit seeking with a valid head that is not a ``first`` beat (mutant 1)
     - 0
   * - the same with a ``first`` beat at the head, in tile cycles
     - 10,177
   * - read data arriving at a tile's port while the tile is frozen (mutants 5 and 16)
     - 0
   * - a spare entry of a tile's return queue written (mutants 5 and 16)
     - 0
   * - read data arriving at a tile's port, in port cycles
     - 426,492
   * - a port frozen by a stall, in port cycles
     - 19,428

At the default draw the top meets both bars, one mutant short of release 1.1's 29 of 30. The tile
change brings a survivor of its own: the load enable of tile 1's ``shift_q`` inverted
(``rtl/tile/pyr_tile.sv:93``), so that the register takes ``bc_shift`` in every cycle but the one
that carries a command, and so takes each new value one edge late. In a copy of the RTL with it,
every output of the twelve runs moved as without it. The other survivor is the constant of
``state <= ABORT_BLOCK``, the sequencer's ``ABORT_BLOCK`` state in ``tb/README.rst`` (Limits).

Second try
----------

On 2026-12-21 the same check ran again at 7d15ed2, with signoff 1.6d, as ``signoff run
signoff/chancel_pyr.toml --only bench,coverage,mutants -j 4 --seed 2``, beside a layout run of
another clone. Its address space was capped at 28 GiB (``ulimit -v``), so that the layout run beside
it could not be killed for memory. The bench and coverage checks passed as before. The proof step
was the same Yosys command on the flattened top, and grew as in the first runs:

.. list-table::
   :header-rows: 1

   * - seconds
     - resident memory
   * - 104
     - 7.2 GiB
   * - 207
     - 13.3 GiB
   * - 308
     - 19.6 GiB
   * - 404
     - 26.0 GiB, the last sample
   * - 409
     - gone: ``std::bad_alloc`` in ``techmap``, at the cap

Sign-off's verdict and note::

    FAIL  mutants      1 of 2 items passed, 1375 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivors were not tried for equivalence: yosys exited with -6: what():  std::bad_alloc

The survivors are the same five (1, 5, 16, 20, 28). The growth rate, about 4 GiB a minute up to
techmap, is that of the first runs, which reached 39.3 GiB without the cap and were killed, so the
cap did not change the outcome: the proof step still cannot run at the top's size on this machine,
and the ``tool:`` row stays in ``signoff/pending``.

Unchecked
---------

The seed-2 draw still fails its bar, by one mutant. Mutants 1, 5, 16, 20 and 28 are answered by
traces in ``tb/README.rst`` and by runs of an instrumented or mutated copy of the RTL outside the
repository, not by a proof. Mutant 20 can in principle let an abort end one cycle sooner, and
mutant 28 changes the core's copy after a ring reset during a copy, both outside what the interface
fixes, so no test of the interface can catch them. The three survivors of the control draw at seed
2, the new survivor at the default draw and the five of its control draw were not traced. The
whole sign-off was not run, since only the tile's input registers and the benches changed and the
layouts were not rebuilt.
