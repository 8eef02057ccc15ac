Hand-off views
==============

The hand-off of both levels was rebuilt at commit 2c5e7f7 in a copy of the signed-off build folder,
with four threads. Only the views stage, the per-corner SPEF copies and the manifests ran. The DEF,
GDS, netlist and SPEF of both levels, the tile's LEF and Liberty and the top's Liberty came out byte
for byte as signed off. The top's LEF is the one file that changed.

Hand-off files
--------------

``make handoff`` writes these files of each level into ``build/<level>/final/``.

.. list-table::
   :header-rows: 1

   * - file
     - make target
     - content
   * - ``<level>.gds``
     - ``<level>-gds``
     - layout merged with the kit's cells and, at the top, the tile's GDS, with the banks as empty cells
   * - ``<level>.lef``
     - ``<level>-views``
     - abstract, the top's cut to its L
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``<level>-views``
     - timing views, one session a corner
   * - ``<level>.v``
     - ``<level>-finish``
     - netlist without physical cells
   * - ``<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``<level>-spef``
     - parasitics, added by this change (before it there was one ``<level>.spef``)
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - ``<level>-sdc``
     - constraints of both modes
   * - ``<level>_ss.func.sdc``, ``_ss.shift.sdc``, and the same for ``_tt`` and ``_ff``
     - ``<level>-sdc``
     - constraints of both modes at each corner without the helper, added later (run record
       Hand-off constraints)
   * - ``MANIFEST``
     - ``<level>-handoff``
     - added by this change

The kit's extraction rules hold a single RC corner, so the three SPEF files of a level are one
extraction and share one hash in the manifest. The manifest of the top begins::

  chancel_pyr hand-off
  commit 2c5e7f78cc0c 2c5e7f78cc0c85ca80ba11a1d4887643b7cf5e39 clean

  file                   bytes      sha256                                                            target
  chancel_pyr.gds        240708982  7a760ca6d288a811f658b647c166f6c91d466effa695139ef1539bd9aeea0e7e  chancel_pyr-gds
  chancel_pyr.lef        76861      93b851ba178f81b78a91b4e857869b85cb8331237378a00e2a99f3a6fda1e559  chancel_pyr-views

and ends with the list under ``rests on``: the banks' typical-only timing view with the functional
constraints' 10% derate, the banks as empty cells that drc sees as black boxes, their power at an
estimated 5 mW each, the single RC corner, the OVERLAP outline and the straps as supply pins. Run
again without a change, the manifest is left as it is, and only its commit line follows a new commit.

Abstract of the top
-------------------

``write_abstract_lef -bloat_occupied_layers`` wrote one obstruction over the whole 457.65 um square
on every layer the top uses, the six implant layers and M1 to M9, so the chip could not place the
motion-estimation engine in the notch. The views stage now cuts that abstract to the L
(``flow/chancel_pyr/abstract.tcl``). Its log::

  abstract: notch from 240.624 237.6 to 457.65 457.65
  abstract: 19 pin openings on M5
  abstract: 20 pin openings on M4
  abstract: 16 strap shapes added to the supply pins
  abstract: 90 obstruction rectangles outside the notch

The notch runs from (240.624, 237.600) to (457.650, 457.650) um on M3 to M7 and from (240.678,
237.654) on M1 and M2, as the floorplan's blockages do. The shapes of each layer in the notch and
outside it, before and after, are:

.. list-table::
   :header-rows: 1

   * - layer
     - kind
     - in the notch, before
     - outside, before
     - in the notch, after
     - outside, after
   * - six implant layers, each
     - obstruction
     - 1
     - 0
     - 0
     - 2
   * - M1, M2, M3, M6, M7, each
     - obstruction
     - 1
     - 0
     - 0
     - 2
   * - M4
     - obstruction
     - 1
     - 0
     - 0
     - 42
   * - M4
     - pin
     - 0
     - 168
     - 0
     - 168
   * - M5
     - obstruction
     - 1
     - 0
     - 0
     - 22
   * - M5
     - pin
     - 0
     - 297
     - 0
     - 297
   * - M8
     - obstruction
     - 1
     - 0
     - 0
     - 2
   * - M8
     - pin
     - 0
     - 0
     - 16
     - 0
   * - M9
     - obstruction
     - 1
     - 0
     - 0
     - 2
   * - M9
     - pin
     - 16
     - 20
     - 16
     - 20
   * - OVERLAP
     - outline
     - 0
     - 0
     - 0
     - 1

A shape that straddles the notch's edge counts as in the notch. The M4 and M5 obstructions are split
by the openings to the 39 clock and ring pins on the notch's edges. The M8 pins are the eight straps
of each supply net that cross the notch, which the abstract listed only as obstruction before.

.. image:: chancel_pyr-abstract.png
   :width: 640
   :alt: the top's abstract before (left, the whole square obstructed) and after (right, the L)

The figure was drawn at commit 2c5e7f7 by ``scripts/abstract_image.py`` from the bad excerpt of the
check (left) and the rebuilt LEF (right). It shows the obstructions of M1 to M7 in grey, the M8
supply pins in blue, the M9 supply pins in red and the OVERLAP outline in black.

The notch check passes the rebuilt abstract and fails the excerpt of the old one::

  LEF-NOTCH PASS no shape below M8 in the notch, 32 shapes of M8 and above cross it, outline on OVERLAP
  LEF-NOTCH FAIL 13 shapes in the notch below M8, on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7
  BAD-INPUT PASS the notch check failed the bloated abstract

On this build folder ``make checks`` passed all seven checks (``7 passed, 0 failed``, in 78 s), with
the figures of the signed-off layouts unchanged, and ``make checks-bad`` failed all six bad inputs as
it must (``6 passed, 0 failed``, in 19 s).

Commands
--------

::

  cp -a /var/cache/chancel-pyr/build/. build/
  make handoff THREADS=4 -o build/pyr_tile/final/pyr_tile.odb -o build/pyr_tile/final/pyr_tile.gds \
    -o build/chancel_pyr/final/chancel_pyr.odb -o build/chancel_pyr/final/chancel_pyr.gds
  make -f tools/checks.mk checks-lef-notch checks-lef-notch-bad
  make -f tools/checks.mk checks checks-bad CHECKS_DIR=build/checks
  $PYTHON_EXE scripts/abstract_image.py tests/checks/chancel_pyr_bloated.lef \
    build/chancel_pyr/final/chancel_pyr.lef --out runs/chancel_pyr-abstract.png

The ``-o`` options are needed in a copy of the signed-off build folder, which holds no stamps of the
top's stages, nor of the tile's finish, GDS and views stages, and whose tile stage databases are newer
than its final files. Without them make would lay out the top again from its floorplan and stream
both GDS files again. The views stage takes the same views at four threads as at eight, as the
unchanged tile views show.

Not checked
-----------

No chip-level placement of the engine in the notch was tried, and no router was run against the
openings to the notch pins. The kit's technology LEF has no OVERLAP layer, so OpenROAD drops the
outline with a warning (ODB-0176) and reads the 90 obstructions and the supply pins in full. A clean
checkout through ``make handoff`` was not run, since it lays out both levels again.
