Design checks
=============

Several targets of Chancel-PYR are not measured by the sign-off command, so the project measures them
with checks of its own. Each check prints one verdict line, ``NAME PASS`` or ``NAME FAIL`` followed by
its figure, so that a miss can be listed with its figure. The flat timing prints one for each mode. Each check also has a bad input on which it
must fail. ``make checks`` runs every check and ``make checks-bad`` runs every check on its bad input.
Both end on a line of the form ``N passed, N failed``. The make targets live in the tools folder,
whose README names the program that runs each step. Scratch output goes to
``/var/cache/chancel-pyr/checks``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - target
     - measures
     - passes when
   * - ``checks-reset-x``
     - control outputs after reset, in four-state simulation of the RTL and the netlists
     - no control output is unknown at any clock edge after its reset has been asserted
   * - ``checks-slvt``
     - share of SLVT cells in each level and over the hierarchy
     - every share is at most 32%
   * - ``checks-scan``
     - scan shift through every chain of the placed or routed netlists of both levels
     - every chain is traced from its scan input, and shifts a pattern intact with the traced length
   * - ``checks-timing``
     - flat timing of the top with twelve tile netlists, at SS and FF, in functional and shift mode
     - no negative slack in either mode, and a core clock spread of at most 100 ps
   * - ``checks-utilization``
     - the floorplan and scan check of the tile's latest layout, with its starting utilization
     - every item passes, the utilization within 55% to 58.5% of the row area of the outline frozen at
       release 1.0, the band of the planned 58%
   * - ``checks-channels``
     - the floorplan and scan check of the top's latest layout, with the channels between its tiles
     - every item passes, no channel wider than 12 um
   * - ``checks-lef-notch``
     - the top's abstract against the notch
     - no shape of a layer below M8 lies in the notch, and the outline is on the OVERLAP layer

Reset simulation
----------------

The harness ``reset_x_tb`` drives every input of ``chancel_pyr`` to a known value and runs ``clk`` at
1 ns and ``ring_clk`` at 5 ns. It asserts both resets away from the clock edges (eight ``clk`` cycles and
three ``ring_clk`` cycles), releases them and runs 600 ``clk`` cycles. It then asserts the core reset
alone and the ring reset alone, each followed by another 600 cycles. In every run phase ``in_valid`` is
held high with a beat of tile 0 that has ``first``, ``last`` and ``start`` set, so a super-block opens and
the next beat is a stream error that raises ``irq``. The ring receives a read of ``ID``, a write of
``FRAMES`` and a commit. ``out_ready`` and ``ring_out_ready`` are held low for six cycles after each
release, so that an output register without reset is not cleared by the handshake alone.

From the first assertion of a domain's reset on, each edge of that domain's clock checks:

.. list-table::
   :header-rows: 1

   * - domain
     - outputs that must be known
     - also checked
   * - core
     - ``in_ready``, ``out_valid``, ``irq``; ``out_data`` while ``out_valid`` is high
     - all three are 0 while ``rst_n`` is low
   * - ring
     - ``ring_in_ready``, ``ring_out_valid``; ``ring_out_data`` while ``ring_out_valid`` is high
     - both are 0 while ``ring_rst_n`` is low

The run also fails if no ring word left the design or ``irq`` never rose, since the stimulus would then
not have reached the outputs. The check runs eight times:

.. list-table::
   :header-rows: 1

   * - run
     - design
     - start state
   * - ``rtl-x``
     - RTL with the models of the bank and the clock gate in ``tb/models``
     - every variable unknown
   * - ``rtl-random-1`` to ``-3``
     - the same
     - ``chancel_pyr`` run in two states from random values, seeds 1 to 3
   * - ``routed-x``
     - top and tile netlists written from the routed databases (chain order, hold buffers and
       repeaters included), the kit's cell models and the bank model
     - every flop unknown
   * - ``routed-random-1`` to ``-3``
     - the same
     - the cells' sequential tables from random values, seeds 1 to 3

The kit ships behavioural models of the RVT cells only. ``cell_models.py`` writes each of them again
under the LVT and SLVT names into the scratch folder, so the netlists simulate without any kit file in the
repository. Netlists run without their specify blocks.

What the check cannot see: no super-block completes within the harness, so ``out_valid`` never rises
and the rule on ``out_data`` is never exercised. The runs are zero-delay, so glitches on the
outputs during the asynchronous assertion, reset recovery and synchronizer behaviour are not
modelled. Only the stimulus above is applied, so an unknown that only a full super-block reaches is
not found.

SLVT share
----------

``slvt_share.py`` counts the instances of a level's DEF, or of the netlist where no DEF exists. A cell
counts when its master ends in ``_ASAP7_75t_L``, ``_R`` or ``_SL``, and it is SLVT when the master ends
in ``_SL``. Tap, filler and decap cells and the macros do not count. The hierarchy's share takes the
top once and the tile as many times as the top instantiates it (twelve). The check fails when the
share of any level or of the hierarchy is above 32%.

What the check cannot see: it counts cells, not area, and it reads only what the DEF or netlist holds
at the time it is run.

Scan shift simulation
---------------------

The check works on a netlist written from the level's layout database, without physical cells.

1. ``scan_chains.py`` traces each ``scan_out`` bit backwards. It passes buffers and inverters, counts a
   scan flop (``SDFH``) at its ``QN`` output and continues at its ``SI`` input, and steps through a tile
   instance by the tile's own traced chain. A chain ends at a ``scan_in`` bit. Every scan flop and every
   inverter inverts the data, so the parity of a chain follows from the netlist. The trace fails on an
   open or constant scan input, a loop, a driver of any other kind, two chains from one input, or scan
   flops left off the chains.
2. The tracer writes the chain table (length, parity, source input) and the design instance for the
   harness ``scan_shift_tb``. The harness holds ``scan_en``, ``test_mode`` and both resets high, ties
   every other input low, and clocks ``clk`` and ``ring_clk`` together at 10 ns.
3. Each ``scan_in`` bit is driven with its own 16-bit LFSR sequence for the longest chain plus 200
   cycles. The flops start unknown, so the first known bit at a ``scan_out`` gives the chain's real
   length. From the traced length on, every bit out must equal the bit in that many cycles earlier,
   inverted where the parity says so.

A chain passes when it was traced, its measured length equals the traced flop count, and no bit is
wrong. At the top, the tile netlist is read once and serves all twelve instances, so a top chain's
length is its own flops plus three tile chains.

What the check cannot see: the simulation has no delays, so shift timing and hold on the chains
belong to sign-off's shift mode. Capture is not exercised. Which clock drives each chain, and whether
a chain ends on a synchronizer, is the floorplan check's part.

Flat timing
-----------

``flat_timing.tcl`` runs in one timing session for each mode, whose program is the make variable
``TIMING_PROGRAM``. It reads the Liberty files of SS and FF into two corners, the tile's and the top's
netlists, and links the top with every tile instance as a netlist. It reads the top's SPEF and the
tile's SPEF once for each tile instance with ``read_spef -path``, then the top's SDC of the mode:
``chancel_pyr.func.sdc`` in the functional run and ``chancel_pyr.shift.sdc`` in the shift run.
Once the top has a clock tree, ``flat_sdc.py`` writes these with the port budgets counted from the
register that the top's own timing names, which ``make handoff`` records for SS in
``build/chancel_pyr/arrivals/``. The sign-off helper would search every register of the flat
hierarchy, the tiles' 65,604 flops among them, and count the budgets from a tile register, which is
not the reference that the top is signed off and handed off with.

.. list-table::
   :header-rows: 1

   * - layout stage of the top
     - parasitics
     - clocks
   * - placed (``place.odb``)
     - placement estimates, written from each level's database
     - ideal
   * - with a clock tree or routed
     - ``final.spef`` of each level where both exist, else placement estimates
     - propagated

The output always states the mode, the parasitics and the clocks that were used. Both runs report the
worst setup and hold path anywhere at each corner. Each group below is then timed for every tile
instance at both corners, and a row ``flat-timing: row TILE CORNER GROUP SETUP/HOLD ...`` gives the
worst slack of each group. The worst of each group over the instances is printed with its start and
end points.

.. list-table:: Groups of the functional run
   :header-rows: 1

   * - group
     - from
     - to
   * - ``stall_in``
     - the stall decision register ``u_stall.stall*``
     - the tile's stall register ``stall_q``, and in the row ``top`` the top's copies ``*stall_copy*``
   * - ``copy_gates``
     - the top's copy facing the tile, ``g_group[g].u_group.u_stall_gate.stall_copy``
     - the ``ENA`` pins of that group's frozen gate and of the gates in the tile's port
       ``g_port[s]``, and in the row ``top`` every copy to every gate of the top
   * - ``tile_gates``
     - the tile's stall register
     - the ``ENA`` pins of the tile's own clock gates
   * - ``broadcast``
     - the broadcast root's registers ``u_broadcast.*``
     - through the tile's ``bc_*`` pins to its first registers

Tile t faces the copy of group g = t div 3, and its port in that group is slot s = t mod 3.

.. list-table:: Groups of the shift run
   :header-rows: 1

   * - group
     - paths
   * - ``scan_in``
     - through the tile's ``scan_in`` pins, from the ``scan_in`` ports or from the chain's previous
       tile chain
   * - ``scan_out``
     - through the tile's ``scan_out`` pins, to the next tile chain or to the top's own flops
   * - ``scan_en``
     - from the ``scan_en`` port through the tile's input pins
   * - ``test_mode``
     - from the ``test_mode`` port through the tile's input pins

The shift SDC holds ``scan_en`` and ``test_mode`` at 1 by case analysis, which is also all that the
tile's own shift constraints set on its internals beyond the clock and derates the two levels share.
The run therefore checks first that no path passes the tile's ``scan_en`` and ``test_mode`` pins, so
that the top's constants reach the tile, and fails otherwise. The chain crossings are timed in that
state. A constant has no path, so the run then lifts the case analysis on both ports and times their
crossings against the shift clock with the SDC's port budgets (3,000 ps late, 0 ps early), as the
layout flow frees them for its repair. Note that the tile does not read its ``test_mode`` pin: the
``test_mode`` group reaches the tile through the top's reset bypass and the tile's ``rst_n`` pin.

The skew is the spread of the ``clk`` arrival over the clock pins of every flop of the hierarchy in the
``clk`` domain and of the sixteen banks. Derates are removed for this measurement, so that the spread is
the clock tree's alone. The slow corner's figure uses each pin's late arrival and the fast corner's its
early arrival, since the fast corner is the earlier one at every pin. ``report_clock_latency`` is printed
beside it for comparison. The shift run measures it last, with the test controls free.

Each run ends in a verdict line of its own, and the check fails if either run fails. A run fails on
any negative slack, on a group with no path, on a tile pin that does not carry a held control, on a
spread above 100 ps, and on a spread that was not measured because the clocks are ideal.

``make checks-timing-table LAYOUT_COMMIT=HASH`` runs the check and writes the per-tile tables of both
logs with ``flat_table.py`` into ``runs/flat-timing-tables.rst``. The file names the commit of the
layouts and of the checks, and the writer fails on a log without a verdict or with a tile missing.

What the check cannot see: every tile instance takes the same tile SPEF, so differences between
instances come from the top alone. Coupling is counted as ground capacitance. The banks have a typical
view only, which serves both corners with the SDC's 10% derate. The ``ring_clk`` skew is not measured.
Capture in shift mode, the transition of ``scan_en`` between shift and capture at the functional clock,
and chain 16 on ``ring_clk``, which passes no tile, are not timed as crossings.

Floorplan and scan
------------------

``scripts/check_floorplan.py`` holds a placed level to its floorplan and scan targets: starting
utilization, keep-outs, pin sides, macro orientation, channels, routing layers and scan chains. A chain
must run from its ``scan_in`` to its ``scan_out`` through the expected tile chains, on one clock (chain
16 on ``ring_clk`` alone), and must not end on a synchronizer stage, and every scan flop must be on a
chain. ``checks-utilization`` runs it on the tile's latest layout, with its floorplan DEF as the
starting point, and ``checks-channels`` on the top's latest layout. Each target fails when any item
fails or the script exits with an error, and lists the failed items. ``make signoff`` runs both in
its ``checks`` step on the final layouts, and CI runs the check on the tile's placed DEF
(``pyr_tile-check``) and on its own small cases (``check-floorplan-test``).

The tile passes at 55% to 58.5% of the row area of its outline, frozen at release 1.0, which is the
band that held the planned 58% before the outline froze (design review, finding U1). At the top, a
gap between two facing tiles fails when it is wider than 12 um and narrower than 36 um (wider gaps
are not channels).

What the check cannot see: the floorplan check prints the widest channel only when a channel fails.

Abstract notch
--------------

The chip places its motion-estimation engine in the top's notch, so the top's abstract must leave the
notch free below M8. ``lef_notch.py`` reads the abstract, the kit's technology LEF for the order of
the layers, and the top's latest DEF. The notch is the corner of the DEF's die area that the
floorplan's routing blockages reach, taken for each layer from that layer's blockage. On M1 and M2
it starts 0.054 um further in than on M3 to M7, as their blockage does. Layers without a blockage,
such as the implants and the outline, take the largest notch.

Every ``RECT`` and ``POLYGON`` of a pin or an obstruction is clipped to the notch of its layer. The
check fails on a shape with any area in the notch on a layer below M8 (the implant and well layers,
M1 to M7 and their cuts) or on the OVERLAP layer, and on an abstract without an OVERLAP shape.
Shapes on M8 and above are counted but allowed, since the top's supply straps cross the notch there.
With ``--counts`` the check prints the shapes of each layer in and outside the notch.

What the check cannot see: it reads the abstract and not the layout, so metal of the layout in the
notch that the abstract leaves out is not found. It does not judge whether the openings to the pins
on the notch's edges are wide enough for the chip's router.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - seen
   * - reset simulation
     - the RTL with the reset of the ring node's output valid register removed
       (``tests/checks/reset_x_ring_out_valid.patch``)
     - ``ring_out_valid`` unknown from 30 ns, 10 faults
   * - SLVT share
     - a netlist of five cells, two of them SLVT (``tests/checks/slvt_heavy.v``)
     - 40.0%
   * - scan shift
     - the tile netlist with one flop's ``SI`` left open (``tests/checks/cut_scan.py``)
     - trace broken at that flop, and the chain gives no known bit in 1,419 cycles
   * - flat timing
     - two tiles whose top passes, then with one tile's clock 12 buffers late and with the broadcast
       into one tile through 120 inverters (``tests/checks/flat``)
     - pass; spread 297.3 ps at SS; setup slack -409.1 ps at SS
   * - flat timing, shift mode
     - two scan tiles whose top passes in shift mode, then with the chain link between the tiles
       through 120 ``HB4xp67`` delay cells (``tests/checks/flat/slow_scan.py``)
     - pass; scan-in setup slack -2,742.4 ps at SS
   * - floorplan and scan, top
     - the top's DEF with ``g_tile[1]`` moved 3 um east (``tests/checks/move_tile.py``), with an
       ``u_input`` flop and an ``u_ring`` flop trading scan inputs, and with ``in_data[0]`` on the
       north edge (``tests/checks/break_top.py``)
     - a channel of about 15 um; two chains that mix ``clk`` and ``ring_clk`` and end at each
       other's ``scan_out``; ``in_data[0]`` not on the south edge
   * - floorplan and scan, tile
     - the floorplan check's own small tile cases ``tile_over_band`` and ``tile_chain_open``, each with
       its own settings, against ``tile_clean``, which must pass
     - 59.5%; chain 1 ends at nothing
   * - abstract notch
     - an excerpt of the top's abstract as written before the notch was cut, with its header, seven
       pins and every obstruction (``tests/checks/chancel_pyr_bloated.lef``, cut by
       ``tests/checks/lef_excerpt.py``)
     - 13 shapes in the notch below M8, on the six implant layers and M1 to M7

Make variables
--------------

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``TILE_DB``, ``TOP_DB``
     - the latest of ``final``, ``route``, ``cts`` and ``place`` of each level's database
   * - ``TILE_SCAN_NETLIST``, ``TOP_SCAN_NETLIST``
     - netlists written from those databases, for the reset and scan simulations and flat timing
   * - ``TILE_SPEF``, ``TOP_SPEF``
     - ``final.spef`` of each level where it exists
   * - ``TILE_LAYOUT``, ``TOP_LAYOUT``
     - the latest DEF of each level, else the synthesized netlist, for the SLVT share
   * - ``TILE_DEF``, ``TOP_DEF``, ``TILE_FLOORPLAN_DEF``, ``TILE_SETUP``
     - the latest DEF of each level, the tile's floorplan DEF and its settings
   * - ``TOP_LEF``, ``TECH_LEF``
     - the top's abstract in ``final``, and the kit's technology LEF
   * - ``TIMING_PROGRAM``, ``TIMING_CLOCKS``
     - the layout tool, and ideal or propagated by the top's stage
   * - ``TIMING_SDC``, ``TIMING_SHIFT_SDC``
     - the top's functional and shift constraints
   * - ``LAYOUT_COMMIT``, ``TIMING_TABLE``
     - none (the table target needs it), and ``runs/flat-timing-tables.rst``
   * - ``CHECKS_DIR``, ``CHECKS_THREADS``
     - the scratch folder above, and 4

Results
-------

The checks were run at commit ``eab51b4`` on the synthesized netlists and the tile's placement then in
the build folder. The build folder held no layout of the top, so the top was placed for these runs by the
layout flow of the same commit into the scratch folder, with four threads. ``make checks`` took 52 s
and ``make checks-bad`` 12 s.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - reset simulation
     - 8 runs, 4,465 checked edges each, no unknown control output
     - pass
   * - SLVT share
     - tile 24.5% (5,130 of 20,903), top 17.6%, hierarchy 22.5% (80,262 of 356,804)
     - pass
   * - scan shift, tile
     - 4 chains of 1,217 to 1,218 flops, 4,870 flops, every bit intact
     - pass
   * - scan shift, top
     - 17 chains of 693 to 4,896 flops, 79,010 flops, every bit intact
     - pass
   * - flat timing
     - SS setup -222.8 ps, SS hold -5.1 ps, FF setup 190.7 ps, FF hold -8.5 ps
     - fail
   * - skew
     - not measured, the top has no clock tree yet
     - fail
   * - tile starting utilization
     - 57.9%
     - pass
   * - top channels
     - no channel between tiles wider than 12 um
     - pass

The flat timing ran on placement estimates with ideal clocks. Its worst setup path ends in
``g_tile[3].u_tile`` at ``u_expand.g_blend[1].weight_q[0]``, on the broadcast of the weight table, and
the broadcast group is negative at SS in six of the twelve tiles (from -26.7 ps to -222.8 ps), while
the stall groups have at least 262.9 ps of setup slack. The hold misses are on the scan input of
``g_group[2].u_group.u_out_return.q[112]`` (-5.1 ps at SS, -8.5 ps at FF). Both are before hold repair
of the top and before its clock tree.

Nothing was run on routed netlists or extracted parasitics, which do not exist yet. The skew has
therefore not been measured at all.
