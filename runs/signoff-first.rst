First whole sign-off
====================

Both levels were rebuilt from a clean build folder by ``make handoff`` on 8 threads, from RTL
750e806, and each was taken through a whole run of the sign-off command, the tile first. The
project's own checks and the flat timing of the hierarchy ran on the same layouts. Both levels were
then run once more with the release bars (``--release``), on the same layouts at commit 7f8eaba, and
passed with every recorded figure within its bound (``SIGNOFF PASS pyr_tile: 27 passed``,
``SIGNOFF PASS chancel_pyr: 30 passed``). The console excerpts beside this record,
``signoff-pyr_tile.txt`` and ``signoff-chancel_pyr.txt``, now hold the release runs at 7e5ef66
(``make-signoff.rst``).

Tile
----

The first whole run failed two checks::

  FAIL  structure    5 of 6 items passed, 24 s
          fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": bc_beat_data[6], bc_cmd[7], test_mode
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for pyr_tile: run once with --record, and commit it

Bit 7 of the command is reserved, bit 6 of a beat (the start of a super-block) matters only to the
top's input unit, and the tile has no use for ``test_mode``, so synthesis sweeps their input
registers. They are now listed in the tile's sign-off configuration with that reason (e7e23e1). The
second run, with ``--record``, passed every check. The bench's ``malformed`` run was then changed to
reach an ``ABORT`` with a read in flight, and a third whole run on the same layout, at 6636b8b,
passed again:

  ``SIGNOFF PASS pyr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record``

Top
---

The first whole run of the top, at a349574, passed every check but two::

  FAIL  equiv        5 of 6 items passed, 677 s
          fail macros: 16 of 10456 macro inputs differ from the synthesised netlist: g_tile[9].u_tile/scan_in[0], ...
  FAIL  rtl          5 of 6 items passed, 1124 s
          fail macros: 16 of 10456 macro inputs differ from the RTL: g_tile[9].u_tile/scan_in[0], ...

The sixteen inputs were the first tile chain of each of the top's chains. The layout put half of a
chain's share of the top's flops ahead of its tile chains, so the first tile's ``scan_in`` was driven
by a flop of the top, where the RTL drives it from the ``scan_in`` port. The sign-off configuration
can exempt only the top's own ports from the comparison. Each chain now runs through its three tile
chains first, linked as in the RTL, and then through its share of the top's flops, so only the
``scan_out`` ports are rewired (5daa153). Both ports of a chain still meet a register of their own
clock, the first tile's scan flop at the input and a flop of the top at the output.

The removal miss of the shift mode (-59.0 ps from ``rst_n`` to the core reset synchronizer, see the
top's routing record) was gone in the first run: the shift constraints now treat both resets as
asynchronous inputs, bounded by one shift period and without a removal check, as the functional
constraints do (09efbdc). Its pending row was removed.

A partial run of ``equiv`` and ``slack`` on the new layout passed, and the second whole run, with
``--record``, gave:

  ``SIGNOFF PASS chancel_pyr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``

Reproduction
------------

After these runs the layout flow was rearranged (082b3dd): stages rerun by the content of their
inputs, and the stages that both levels ran from identical scripts lie once in ``flow/stages``. A
rebuild of both levels by ``make handoff`` in an empty build folder gave the same DEF, netlist,
SPEF, LEF and Liberty files byte for byte, and GDS files that differ only in their date records, so
the sign-off runs above stand for the flow as committed.

Figures
-------

Sign-off figures of the last whole run of each level. Slack is the worst over both modes.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pyr_tile``, 6636b8b
     - ``chancel_pyr``, 5daa153
   * - setup slack, SS
     - +50.2 ps
     - +18.1 ps, queue flag to a data pin of ``g_group[1]`` bank 1 (an estimate, bank's typical
       view)
   * - hold slack, FF
     - +12.7 ps
     - +8.2 ps, return queue to tile-side register of ``g_group[2]`` port 1
   * - clock skew, port skew
     - 25.2 ps, 13.0 ps
     - 40.6 ps, 20.1 ps
   * - static drop
     - 0.16% (1.1 mV)
     - 1.15% (8.1 mV), an estimate with each bank at 5 mW
   * - power on the ``workload`` run
     - 5.2 mW
     - 221.2 mW, the tiles at their own run's 5.2 mW, an estimate with each bank at 5 mW
   * - cells after synthesis, placed cells
     - 20,111, 25,282
     - 48,843 (the top's own), 99,555
   * - lines, branches covered
     - 98.2%, 96.0%
     - 99.0%, 97.5%
   * - mutants caught, all and control
     - 96.7%, 90.0%
     - 90.0%, 75.0%
   * - router violations
     - 0
     - 0

Figures marked as estimates rest on the bank's models. The bank has only a typical timing view, which
sign-off and flat timing take at every corner with a 10% derate, so the top's setup slack into a bank
(+18.1 ps) is an estimate. Each bank is counted at 5 mW in the top's power (221.2 mW) and in the
drop analysis (1.15%), both estimates too. The drc check sees each bank as a black box with its LEF
pins alone. The tile's figures and the top's hold slack rest on no bank model.

Flat timing
-----------

``make -f tools/checks.mk checks-timing`` reads the routed top and tile netlists with their extracted
parasitics, the tile's once for each of the twelve instances, and times the functional constraints
at SS and FF with the tree propagated. The first run on these layouts reported -382.7 ps of setup at
``scan_out[15]`` and -335.7 ps of hold at ``scan_in[10]``. Its port budgets counted from the clock
edge at 0 ps, because the script read the constraints without marking the tree as built, so the
constraints' port budgets did not find the tree's mean arrival. With that fixed, and the parasitics
read once for each corner (ec3edeb), the run on the final top layout (5daa153) passed:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - core clock at the flops and banks
   * - SS
     - +7.1 ps, queue flag to ``g_group[1]`` bank 1 (an estimate, bank's typical view)
     - +28.6 ps
     - 440.0 to 506.2 ps, spread 66.2 ps
   * - FF
     - +206.8 ps
     - +7.9 ps, return queue to tile-side register of ``g_group[2]`` port 1
     - 255.8 to 306.7 ps, spread 50.9 ps

The spread counts every flop of the top and of the twelve tiles, 85,852 clock pins with the banks,
against the 100 ps allowed. The stall and broadcast paths of every tile instance meet timing at both
corners. The worst of each group over the twelve tiles:

.. list-table::
   :header-rows: 1

   * - paths
     - SS setup, hold
     - FF setup, hold
   * - stall register into the tile
     - +179.2 ps (``g_tile[5]``), +289.2 ps (``g_tile[2]``)
     - +500.7 ps (``g_tile[8]``), +142.9 ps (``g_tile[2]``)
   * - each tile's own stall register to the tile's clock gates (first labelled as the stall copies)
     - +369.6 ps, +235.4 ps
     - +641.8 ps, +131.7 ps
   * - broadcast root into the tile
     - +134.7 ps (``g_tile[8]``), +176.3 ps (``g_tile[0]``)
     - +448.7 ps (``g_tile[8]``), +76.1 ps (``g_tile[2]``)

The row of clock gates timed each tile's stall register to the gates inside the same tile. The top's
copies of the stall register to its own gates facing each tile were timed later, at +169.9 ps SS
setup and +68.9 ps FF hold (``runs/flat-timing.rst``).

Flat timing and sign-off find the same worst paths at the top: setup into bank 1 of group 1 at SS
(+7.1 ps flat, +18.1 ps in sign-off with the tile's timing views; the difference is the parasitics,
see the record of flat timing against sign-off) and hold into the tile-side register
of group 2, port 1, at FF (+7.9 ps flat, +8.2 ps in sign-off).

Own checks
----------

``make -f tools/checks.mk checks`` on the final layouts: 6 passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset, four-state
     - 8 runs, no unknown control output (RTL and synthesized netlists)
   * - SLVT share
     - 15.0% in ``pyr_tile``, 12.6% in the top's own cells, 14.4% over the hierarchy
   * - scan shift
     - 17 chains and 86,509 scan flops of the routed top with twelve routed tiles, every bit intact;
       the tile alone 4 chains, 5,467 flops
   * - flat timing
     - as above
   * - tile starting utilization
     - 58.0%
   * - top channels
     - every channel between tiles within 12 um

``make -f tools/checks.mk checks-bad`` failed each check on its bad input (5 passed, 0 failed).

Not checked
-----------

- Flat timing covers the functional mode only. Shift mode is timed by sign-off with the tile's views.
- The drc check ran the deck on 36 of the tile's 77 windows and on 424 of the top's 2,116, and does
  not judge the markers of rules that stock blocks also break (9 rules in the tile, 16 in the top).
  The banks are black boxes, with their LEF pins alone.
- The rtl check of the tile rests 362 of its 16,682 compare points on random simulation, not on
  proof.
- The four-state reset simulation runs on the synthesized netlists, not the routed ones. The routed
  netlists are simulated by sign-off's gate-level check, in two-state with random starts.
- Three tile mutants and eight of the top's survive the bench. Each is explained in the bench's
  limits. The sign-off command could not try the top's survivors for equivalence, since its proof
  step was stopped (exit -9).
