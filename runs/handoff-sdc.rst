Hand-off constraints
====================

The constraints of both levels source sign-off's ``sdc.tcl`` and take the clock that their port
budgets count from as ``-clock clk -reference_pin PIN`` from ``at_mean_arrival``, with PIN the
clock pin of the register nearest the mean arrival of the routed tree. A chip cannot run that
helper. ``make handoff`` now also writes ``<level>_<corner>.<mode>.sdc`` for SS, TT and FF, in
which the arrival at that register stands in the external delays as a figure of the routed level,
measured at that corner on the final netlist and the hand-off SPEF, one mode and corner a session.
The run below was made on the layouts of release 1.0 (those of 5daa153), with four threads.

In the ``make signoff`` run of release 1.1 (a clean clone of fa99e1d, layouts of 1.1) the check gave
``HANDOFF-SDC PASS 12 cases, every port's worst setup and hold slack within 0.1 ps of the project's
constraints (largest difference 0.001 ps)``, and its bad input failed as it must.

Cause and fix
-------------

OpenSTA takes the reference pin's late arrival for every ``-max`` delay and its early arrival for
every ``-min`` delay, and adds it to an input delay and takes it off an output delay. Written that
way, the tile's figures gave the same slack as the helper on every port. The top first differed on
six ports in shift mode at SS, the two resets and ``irq``, ``out_valid``, ``ring_in_ready`` and
``ring_out_valid``, by up to 491.4 ps::

  in   rst_n        7095.960938  (hand-off)   6604.526855  (helper)
  out  out_valid    6722.458496               6604.526855

A ``set_max_delay -ignore_clock_latency`` drops the reference pin's arrival from an output budget,
and the reset bounds reach the outputs through the port gates. Each such bound now has one of its
own to each group of outputs, lower by the late arrival of the output's clock, so for ``rst_n``
at SS in functional mode ``set_max_delay 449.277 -ignore_clock_latency -from [get_ports rst_n] -to
$core_outputs`` (943 less 493.723 ps). The crossing bounds get the same, though at SS no port path
crosses between the clocks in either mode.

Figures
-------

The register that ``at_mean_arrival`` names and its rising arrival, early and late, in ps:

.. list-table::
   :header-rows: 1

   * - level, clock
     - mode
     - SS
     - TT
     - FF
   * - ``pyr_tile``, ``clk``
     - func
     - 173.8, 207.8
     - 129.5, 153.2
     - 104.5, 123.5
   * - ``pyr_tile``, ``clk``
     - shift
     - 165.5, 195.0
     - 125.8, 147.1
     - 103.7, 120.5
   * - ``chancel_pyr``, ``clk``
     - func
     - 423.6, 493.7
     - 319.5, 370.6
     - 261.5, 302.0
   * - ``chancel_pyr``, ``clk``
     - shift
     - 425.2, 491.4
     - 320.7, 371.9
     - 264.3, 303.1
   * - ``chancel_pyr``, ``ring_clk``
     - func
     - 122.4, 148.3
     - 90.3, 107.5
     - 72.1, 85.4
   * - ``chancel_pyr``, ``ring_clk``
     - shift
     - 120.1, 142.6
     - 89.1, 104.9
     - 72.0, 84.1

The registers are in ``build/<level>/arrivals/<mode>_<corner>.tsv`` and in a comment of each file.

Comparison
----------

``make -f tools/checks.mk checks-handoff-sdc`` reads each hand-off file in a fresh OpenROAD session
with the final netlist, the corner's SPEF, the kit's Liberty of that corner and, at the top, the
tile's views, and the project's file with the helper in a second session. It writes the worst setup
and hold slack of every port but the clocks, from each input and to each output, and fails unless
the two agree within 0.1 ps on every port. It covered all 12 cases, both levels, both modes and
three corners.

Its closing line and the first rows of the top at SS in functional mode::

  handoff-sdc: chancel_pyr func ss: 463 ports, largest difference 0.001 ps
    group                  ports  setup hand-off  project  hold hand-off  project   apart
    in in_data               256           107.1    107.1           76.5     76.5   0.001
    in in_valid                1           113.4    113.4          120.1    120.1   0.000
    in out_ready               1           112.3    112.3           56.3     56.3   0.000
    in ring_in_data           16          2268.4   2268.4           41.2     41.2   0.001
  ...
  HANDOFF-SDC PASS 12 cases, every port's worst setup and hold slack within 0.1 ps of the project's constraints (largest difference 0.001 ps)

The slacks below are of the hand-off files, and those of the project's files are the same to the
figure shown.

.. list-table::
   :header-rows: 1

   * - case
     - ports
     - with a path
     - worst setup (ps)
     - worst hold (ps)
     - largest difference (ps)
   * - ``pyr_tile`` func SS
     - 830
     - 826
     - 94.4
     - 49.3
     - 0.000
   * - ``pyr_tile`` func TT
     - 830
     - 826
     - 245.2
     - 31.9
     - 0.000
   * - ``pyr_tile`` func FF
     - 830
     - 826
     - 324.2
     - 17.9
     - 0.000
   * - ``pyr_tile`` shift SS
     - 830
     - 7
     - 6464.2
     - 87.1
     - 0.000
   * - ``pyr_tile`` shift TT
     - 830
     - 7
     - 6608.3
     - 52.9
     - 0.000
   * - ``pyr_tile`` shift FF
     - 830
     - 7
     - 6684.2
     - 30.9
     - 0.000
   * - ``chancel_pyr`` func SS
     - 463
     - 461
     - 40.0
     - 41.2
     - 0.001
   * - ``chancel_pyr`` func TT
     - 463
     - 461
     - 152.5
     - 24.7
     - 0.001
   * - ``chancel_pyr`` func FF
     - 463
     - 461
     - 213.9
     - 11.9
     - 0.000
   * - ``chancel_pyr`` shift SS
     - 463
     - 29
     - 6442.2
     - 57.9
     - 0.001
   * - ``chancel_pyr`` shift TT
     - 463
     - 29
     - 6617.0
     - 34.4
     - 0.001
   * - ``chancel_pyr`` shift FF
     - 463
     - 29
     - 6694.8
     - 20.4
     - 0.001

The bad input moves the tile's first ``set_input_delay -max`` figure at SS by 0.5 ps, and
``make -f tools/checks.mk checks-handoff-sdc-bad`` fails it as it must::

  handoff-sdc: pyr_tile func ss: bc_beat_data[0] setup 373.831 against 374.331 ps, 0.500 ps apart
  HANDOFF-SDC FAIL 681 misses over 1 cases; first: pyr_tile func ss: bc_beat_data[0] setup 373.831 against 374.331 ps, 0.500 ps apart
  BAD-INPUT PASS the hand-off constraints check failed an arrival figure 0.5 ps off

Not checked
-----------

The comparison is by port, so a path that is not the worst of its port is compared only through that
worst. The check reads the kit's Liberty as it is, and so does the generator. Sign-off reads a copy
of the kit's sequential Liberty whose clock-gate arcs have no ``when`` condition. With the kit's
own, few ports have a timed path in shift mode (7 of 830 at the tile and 29 of 463 at the top, alike
in both sessions), and ``at_mean_arrival`` names another register than in functional mode. At the
tile at SS that is ``reset_n$_DFF_P_/CLK`` at 165.5 and 195.0 ps (mean 180.3 ps), where sign-off
named ``u_store.g_word[1].word_q[6]$_DFF_P_/CLK`` with a mean of 189.7 ps in both modes. The shift
figures are therefore those of the kit's Liberty and not of sign-off's copy, about 10 ps early at
the tile, and most shift paths are not compared. In functional mode the tile's mean at SS is 190.8
ps here against sign-off's 189.7 ps.

Sign-off extracts its own parasitics, so its figures differ from these by a few ps. The worst port
path slack in its tables (``build/signoff/<level>/timing/<mode>/<corner>/sta.tsv``) at the tile in
functional mode is 102.7 ps setup at SS and 18.3 ps hold at FF, against 94.4 ps and 17.9 ps here. At
the top it is 26.6 ps and 11.9 ps, against 40.0 ps and 11.9 ps.

Commands
--------

::

  make handoff THREADS=4 -o build/pyr_tile/final/pyr_tile.odb -o build/pyr_tile/final/pyr_tile.gds \
    -o build/chancel_pyr/final/chancel_pyr.odb -o build/chancel_pyr/final/chancel_pyr.gds
  make -f tools/checks.mk checks-handoff-sdc checks-handoff-sdc-bad CHECKS_DIR=build/checks

The ``-o`` options keep make from visiting the layout stages, whose stamps count the thread count.
The views stage and every layout stage left their stamps as they were, so only the 12 arrival
sessions, the 12 files and the manifests ran (13.6 minutes). The check took 17.6 minutes with two
cases at once, and its bad input 2 minutes.
