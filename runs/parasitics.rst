Flat timing against sign-off on one path
========================================

Flat timing of the routed hierarchy gave +7.1 ps of setup at SS on the path from a request queue's
flag register into bank 1 of group 1 (``flag_select[2]`` of port 0 to ``wd_in[116]``), while the top's
sign-off run gave +18.1 ps on the same path. Both runs time the same netlist, cells and constraints on
the layouts of commit 5daa153, so the 11 ps had to come from the parasitics, the bank's derate, the
clock arrival or pessimism removal.

Cause
-----

The two runs read different parasitics of the same wires. Flat timing reads the SPEF that the layout
flow writes in its finish stage, and sign-off extracts its own from the routed database with the same
rules file. The flow's extraction grounds every capacitance, and on the nets of this path it gives 3 to
13% more wire capacitance than sign-off's extraction, which keeps coupling capacitance between nets
and sets the cut resistances explicitly (for example 3.63 fF against 3.29 fF on the output of
``rebuffer23277``, a net of 19 loads). A 10% derate on the bank does not enter this path, since the bank is
only its endpoint, and both reports remove the same reconvergence pessimism to within 0.5 ps.

Reading the hierarchy once more with sign-off's parasitics for the top and the tile gives exactly
sign-off's figure on this path. The whole flat run with those parasitics gives +15.6 ps as its worst
SS setup (``scan_in[5]`` into a tile), against +7.1 ps with the flow's.

.. list-table::
   :header-rows: 1

   * - part of the path
     - flow's SPEF
     - sign-off's SPEF
     - difference
   * - launch clock at the flag register
     - 495.0 ps
     - 498.8 ps
     - -3.8 ps
   * - data, clock pin to ``wd_in[116]`` (22 stages)
     - 844.4 ps
     - 834.7 ps
     - +9.7 ps
   * - capture clock at the bank
     - 1380.7 ps
     - 1385.4 ps
     - -4.7 ps
   * - reconvergence pessimism removed
     - 43.8 ps
     - 44.3 ps
     - -0.5 ps
   * - slack
     - +7.1 ps
     - +18.1 ps
     - 11.0 ps

Consequence
-----------

Sign-off's figure is not optimistic at the banks: on sign-off's own extraction, flat timing and the
top's sign-off agree to 0.1 ps on this path. The flow's extraction is the more pessimistic of the two,
and it is the SPEF that the hand-off carries, so the chip's own timing with the hand-off views sees
the smaller margin. No change was made to the bank interface paths. The margin at the banks still
rests on the bank's typical-only timing view with a 10% derate, so it is an estimate.

Commands
--------

The paths were reported with the netlists and SPEFs of the layouts of 5daa153, and the sign-off SPEFs
of the release runs at 7f8eaba (``parasitics/SS.spef`` in the output folder of each run)::

    make -f tools/checks.mk checks-path
    make -f tools/checks.mk checks-path TOP_SPEF=<top run>/parasitics/SS.spef \
      TILE_SPEF=<tile run>/parasitics/SS.spef
    make -f tools/checks.mk checks-timing TOP_SPEF=<top run>/parasitics/SS.spef \
      TILE_SPEF=<tile run>/parasitics/SS.spef

The last run read sign-off's slow-corner SPEF at both corners, so only its SS figures are used here.
