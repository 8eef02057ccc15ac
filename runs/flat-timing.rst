Flat timing in both modes
=========================

Release 1.2
-----------

The routed hierarchy of release 1.2 was timed by the ``checks`` step of its ``make signoff`` run, from a
fresh clone of 7d15ed2 (``runs/make-signoff-1.2.rst``). ``runs/flat-timing-tables.rst`` holds its
tables, written from that run's logs by ``scripts/checks/flat_table.py``, the generator that
``make -f tools/checks.mk checks-timing-table`` calls::

  FLAT-TIMING PASS ss setup 0.3, ss hold 30.2, ff setup 223.4, ff hold 10.2, skew ss 84.2 ff 76.2 ps; func mode, parasitics extracted, clocks propagated
  FLAT-TIMING PASS ss setup 752.1, ss hold 30.2, ff setup 849.1, ff hold 10.2, skew ss 84.2 ff 76.2 ps; shift mode, parasitics extracted, clocks propagated
  flat-timing: group worst scan_in ff hold 30.4 ps in g_tile[6].u_tile, scan_in[9] to g_tile[6].u_tile/beat_data_q[16]$_DFFE_PP_/SI

The ports stage (finding R5) took the worst FF hold from -0.6 ps at ``out_data[93]`` in the first run
of ebb5af1 to +10.2 ps. Against release 1.1 the functional setup is 0.2 ps wider, the FF hold 0.4 ps
wider and the scan-in hold 7.4 ps wider; the skew over the hierarchy rose from 69.4 and 56.3 ps to
84.2 and 76.2 ps with the top's tree on the new tile (finding R1). The tables of release 1.1 are in
the history of the generated file.

.. include:: flat-timing-tables.rst

Release 1.1
-----------

The routed hierarchy of release 1.1 (layouts of fa99e1d, rebuilt by its ``make signoff``) was timed
by the checks at 5d2e744, whose functional and shift constraints count the port budgets from the
register of the top's own timing (finding P6). ``runs/flat-timing-tables.rst`` held its tables until release 1.2::

  make -f tools/checks.mk checks-timing-table LAYOUT_COMMIT=fa99e1d CHECKS_DIR=build/checks \
    CHECKS_BUILD=build CHECKS_THREADS=4

  FLAT-TIMING PASS ss setup 0.1, ss hold 27.3, ff setup 193.4, ff hold 9.8, skew ss 69.4 ff 56.3 ps; func mode, parasitics extracted, clocks propagated
  FLAT-TIMING PASS ss setup 745.2, ss hold 27.3, ff setup 845.3, ff hold 9.2, skew ss 69.4 ff 56.3 ps; shift mode, parasitics extracted, clocks propagated
  flat-timing: group worst scan_in ff hold 23.0 ps in g_tile[6].u_tile, scan_in[8] to g_tile[6].u_tile/u_control.req_wdata[6]$_DFFE_PP_/SI

The worst functional setup, +0.1 ps at SS, is a request queue into a bank, read with the flow's
SPEF (``runs/parasitics.rst``); sign-off gives the top +9.6 ps. The rest of this record is of release
1.0, whose tables the generated file held until 1.1.

Release 1.0
-----------

The signed-off hierarchy, the routed top of commit 5daa153 with twelve instances of the routed tile,
was timed flat in functional and in shift mode. The flow rebuilds these layouts byte for byte at
082b3dd. Each level's extracted SPEF was read, the tile's once for each instance, with the clock
tree propagated, at SS and FF. The checks ran at 238eb72.

Sign-off times shift mode at the top with the tile's Liberty views, so the chain crossings at the
twelve tile edges, and the ``scan_en`` and ``test_mode`` trees into the tiles, had not been timed
through the routed tiles. Sign-off holds ``scan_en`` and ``test_mode`` by case analysis in both
modes, so their trees are not timed there at all. The flat timing now runs a second session with the top's shift
constraints (100 MHz on both clocks, ``scan_en`` and ``test_mode`` held at 1). The tile's own shift
constraints set nothing inside the tile beyond what the top's give it, provided that the held
controls reach the tile's pins. The run confirms this (no path passes those pins) before it times
the crossings. It then frees both controls and times their own trees with the shift port budgets.
The functional run also gains the path from the top's stall copy facing each tile to the top's
gates of that tile's port.

Commands
~~~~~~~~

::

  make -f tools/checks.mk checks-timing-table LAYOUT_COMMIT=5daa153 \
    CHECKS_BUILD=/var/cache/chancel-pyr/build CHECKS_DIR=/var/cache/chancel-pyr/checks-flat \
    CHECKS_THREADS=4

The target runs ``checks-timing`` (both modes, 71 s on four threads, the shift run the longer) and
writes the tables below with ``scripts/checks/flat_table.py``. Verdicts of the run::

  FLAT-TIMING PASS ss setup 7.1, ss hold 28.6, ff setup 206.8, ff hold 7.9, skew ss 66.2 ff 50.9 ps; func mode, parasitics extracted, clocks propagated
  FLAT-TIMING PASS ss setup 727.6, ss hold 28.6, ff setup 836.3, ff hold 7.9, skew ss 66.2 ff 50.9 ps; shift mode, parasitics extracted, clocks propagated

The tightest crossings of the shift run::

  flat-timing: group worst scan_in ff hold 19.7 ps in g_tile[6].u_tile, scan_in[8] to g_tile[6].u_tile/u_control.req_wdata[6]$_DFFE_PP_/SI
  flat-timing: group worst scan_out ff hold 54.2 ps in g_tile[0].u_tile, g_tile[0].u_tile/u_decode.u_bits.chunk[0]$_SDFFE_PP0P_/QN to g_group[0].u_group.g_port[0].u_port.u_return.q[7]$_DFF_P_/SI
  flat-timing: group worst test_mode ff hold 71.5 ps in g_tile[6].u_tile, test_mode to g_tile[6].u_tile/reset_n$_DFF_P_/D

At the same commit ``make -f tools/checks.mk checks`` passed (6 passed, 0 failed, 105 s) and
``checks-bad`` passed (5 passed, 0 failed, 18 s) with the same variables. In shift mode the small
scan hierarchy passed, and its copy with the chain link between the tiles through 120 delay cells
failed with -2,742.4 ps of scan-in setup at SS.

Results
~~~~~~~

Every tile instance meets setup and hold in both modes at both corners, and the clock spread is
66.2 ps at SS and 50.9 ps at FF against 100 ps. The worst of each group over the twelve instances:

.. list-table::
   :header-rows: 1

   * - paths
     - before (first whole sign-off record)
     - now, SS setup and FF hold
   * - stall register into the tile
     - +179.2 ps, +142.9 ps
     - +179.2 ps (``g_tile[5]``), +142.9 ps (``g_tile[2]``)
   * - stall copy to the top's gates facing the tile
     - +369.6 ps, +131.7 ps, which were the tile's own stall register to its own gates
     - +169.9 ps (``g_tile[8]``), +68.9 ps (``g_tile[9]``)
   * - broadcast root into the tile
     - +134.7 ps, +76.1 ps
     - +134.7 ps (``g_tile[8]``), +76.1 ps (``g_tile[2]``)
   * - scan-in into the tile
     - not timed flat
     - +6,512.5 ps (``g_tile[3]``), +19.7 ps (``g_tile[6]``)
   * - scan-out out of the tile
     - not timed flat
     - +9,301.3 ps (``g_tile[5]``), +54.2 ps (``g_tile[0]``)
   * - ``scan_en`` into the tile
     - not timed flat
     - +5,142.0 ps (``g_tile[11]``), +329.7 ps (``g_tile[8]``)
   * - ``test_mode`` into the tile
     - not timed flat
     - +6,301.0 ps (``g_tile[0]``), +71.5 ps (``g_tile[6]``)

The earlier group of stall gates timed each tile's stall register to the gates inside the same
tile, and at the top every copy to every gate. It is kept as ``tile_gates`` in the log, and the
new group follows the copy of crossbar group t div 3 to the group's frozen gate and to the gates
of port t mod 3. Scan-in hold is the tightest crossing, because the chain heads take ``scan_in``
with an early input delay of 0 ps from the mean clock arrival. The tile does not read its ``test_mode``
pin, so that group reaches each tile through the top's reset bypass and the tile's ``rst_n``.

Sign-off's shift run of the top with the release bars (7f8eaba, same layouts) times the same
scan-in hold checks at the tile's Liberty pins. The flat figures are tighter in every instance, by
1.5 to 18.5 ps at FF and 3.3 to 37.3 ps at SS. The least is in ``g_tile[6]`` at FF, +19.7 ps flat
against +30.2 ps in sign-off, from ``scan_in[8]``. The shift run repeated on sign-off's own
extraction of both levels gives +18.8 ps there, so the difference lies in the tile's timing view
and not in the parasitics::

  make -f tools/checks.mk checks-timing-shift CHECKS_BUILD=/var/cache/chancel-pyr/build \
    CHECKS_DIR=/var/cache/chancel-pyr/checks-flat/signoff-spef CHECKS_THREADS=4 \
    TOP_SPEF=/var/cache/chancel-pyr/so_top_release/parasitics/SS.spef \
    TILE_SPEF=/var/cache/chancel-pyr/so_tile_release/parasitics/SS.spef


Not checked
~~~~~~~~~~~

- Capture in shift mode, and a ``scan_en`` edge timed against the functional clock, are not timed.
  The ``scan_en`` and ``test_mode`` groups use the shift period and port budgets.
- Chain 16 runs on ``ring_clk`` through no tile, so it has no crossing here. The ``ring_clk``
  spread is not measured.
- Every instance takes the same tile SPEF, and coupling is counted as ground capacitance.
