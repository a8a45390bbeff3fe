Flow scripts: one copy of the spare, picture and floorplan steps
================================================================

Three groups of layout scripts in ``flow/`` had grown as copies of each other.
The spare base of release 1.3 placed its spares with its own copy of the spare
procedures that the one-lane derivative and the speed grade use in their
floorplans. Each ECO picture had its own script, which repeated the placement
view of ``flow/picture.tcl``. The derivative's floorplan began as a copy of the
release's. We merged them where every released final DEF stays the same byte
for byte, and kept the rest apart.

The figures below come from the working tree at cedde72 with the change
uncommitted, in a build folder copied from the main build (built on eight
threads) and rerun on four threads.

What is now one file
--------------------

- ``flow/spare_cells.tcl`` holds every spare procedure: free sites, strap
  zones, the nearest free site, the staggered grid, placement and ties. The
  spare base (``flow/spares.tcl``) keeps its own settings and its fixed grid of
  five cluster rows, and calls ``place_spares`` and ``tie_spares`` from it. The
  floorplans call ``place_spare_cells`` as before. ``tie_spares`` is told
  whether the TIEHI drives a NAND2 input. The floorplan levels tie it, and the
  released base leaves it open as before.
- The free-site search uses the row lookup of the spare base in both uses (a
  cell looks up only the rows that it spans) and skips unplaced cells, which
  only the floorplan has.
- ``flow/picture.tcl`` draws every picture. ``CFAR_PICTURE_HIGHLIGHT`` (``eco``,
  ``spares`` or ``metal``) selects the marks, which need the die-wide frame and
  ``CFAR_PICTURE_MARKS``. The reports that each kind reads stay in their
  variables (``CFAR_ECO_UNITS``, ``CFAR_METAL_BINDING``, ``CFAR_METAL_SPARES``,
  ``CFAR_PICTURE_CROP``). The crops, sizes and outputs stay in the make
  targets. ``flow/eco_picture.tcl``, ``flow/metal_picture.tcl`` and
  ``flow/spare_picture.tcl`` are gone.
- ``flow/outline.tcl`` reads the design, swaps the scan flops and draws the
  outline for both floorplans. ``flow/macros.tcl`` holds ``macro_size``,
  ``find_macros``, ``place_on_grid`` and ``place_pairs``, the row of facing
  pairs that both floorplans place four times between them.

The floorplan stages of all three levels and the spare stage list the new
files among their inputs. ``x1-picture`` and ``1600-picture`` now make their
copy of ``flow/`` afresh. They used to draw with the copy of the last stage
run, which would have kept the old picture script.

Stages rerun
------------

Each stage was rerun from the final scripts with its stamp removed. The
written DEF and the database were compared with the main build's, and the
database was also read back and written out as DEF. Sums are the first 12
digits of sha256.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - DEF before
     - DEF after
     - Database before and after
     - DEF export of the database
   * - ``floorplan`` (cfar)
     - 2 s
     - 480abfc2ae16
     - 480abfc2ae16
     - f76710a618ed
     - 480abfc2ae16
   * - ``x1-floorplan``
     - 3 s
     - 798e61a5b5b2
     - 798e61a5b5b2
     - 2c436109e8a7
     - 798e61a5b5b2
   * - ``1600-floorplan``
     - 3 s
     - 957d4bd1a815
     - 957d4bd1a815
     - b9f8bda7729b
     - 957d4bd1a815
   * - ``spare-layout``
     - 14 s
     - bfcbbe4c3d01
     - bfcbbe4c3d01
     - 82a7fd952110
     - bfcbbe4c3d01

The spare stage's list (``reports/spares.csv``, f8484731e97c) and reach
report (``reports/spares.rpt``, edfd58d0f868) are unchanged too. The logs differ from the main build's only in run times
and the thread count. The spare stage still reports::

   SPARE: 67279 cells in release 1.2's layout without fill
   SPARE: 313 M5 strap pieces kept clear
   SPARE: 34 clusters
   SPARE: 714 spare cells placed
   SPARE: 170 tie nets, at most 8 loads each
   SPARE: 714 cells added, 0 removed, 0 moved or changed

Because every rerun stage wrote the same database, make reran nothing after
it. ``spare-final``, ``final``, ``eco-final``, ``metal-final``, ``x1-final``
and ``1600-final`` all found their stamps unchanged and ran no layout step.
The final DEFs are those of the releases: cfar 08461981cc12, eco
967fdb4cb182, spare 5ce43c54857a, metal 2b9bd9f6fb2a, x1 fbb2744b32c1 and
1600 ed2d4c4f7ef7. The spare list that the metal change reads is unchanged,
so the metal stage was not rerun. Before the change we ran the old spare
script on four threads into a separate folder. Its DEF and database matched
the main build's, so the thread count does not move this stage.

Pictures
--------

Every picture target ran before and after the change on the same layouts.
``magick compare -metric AE`` gives 0 for every PNG, and every PNG, draw file
and crop file is also the same byte for byte. The regenerated pictures match
the committed ones in ``doc/images``, which did not change.

.. list-table::
   :header-rows: 1

   * - Target
     - Files compared
     - Result
   * - ``picture``, ``doc/images/cfar_layout.png``
     - ``5_final.png``, ``picture_large.png``, ``cfar_layout.png``
     - AE 0, same bytes
   * - ``eco-picture``
     - large PNG, marks, ``cfar_eco_layout.png``, ``cfar_eco_layout_detail.png``
     - AE 0, same bytes
   * - ``spare-picture``
     - large PNG, marks, ``cfar_spare_layout.png``
     - AE 0, same bytes
   * - ``metal-picture``
     - large PNG, marks, crop, ``cfar_metal_layout.png``, ``cfar_metal_layout_detail.png``
     - AE 0, same bytes
   * - ``x1-picture``, ``1600-picture``
     - large PNG, ``cfar_x1_layout.png``, ``cfar_1600_layout.png``
     - AE 0, same bytes

We planted three faults in the picture inputs. A misspelled highlight
(``spare``), an empty binding report and an ECO unit list that names a missing
cell each stopped the script with its error, and no picture was written. A
copy of the spare base with a tie fanout of one stopped at ``SPARE: cluster
c00 has 35 inputs for 5 tie cells``.

Kept apart
----------

- Utilization, the notch, the column rows, the read-path region and the pins
  stay in each floorplan, because the L and the rectangle differ there and the
  derivative's settings hold no outline setting to choose by.
- The line-buffer arm check stays in each floorplan, because the release fits
  the arm west of the notch and the derivative along the whole north edge.
- The spare settings stay in ``flow/spares.tcl``, because the settings files
  of the other levels are inputs of every one of their stages.
- The fixed cluster rows stay in ``flow/spares.tcl``, its only user, where a
  point off the rows is dropped rather than moved to the nearest row.
- Plain pictures keep the viewer's own frame (2400 x 2376 pixels for cfar,
  against 2400 x 2373 for the die-wide frame of the marked ones), so that the
  committed pictures stay as they are.

Duplicates and sizes
--------------------

``duplicates --repo flow --most 40`` found 24 pairs before and 15 after. The
rows that concerned these files:

.. list-table::
   :header-rows: 1

   * - Before
     - After
   * - ``spare_cells.tcl:151-201 ~ spares.tcl:215-265 (+7 more runs)``
     - none
   * - ``floorplan.tcl:1-55 ~ x1/floorplan.tcl:1-54 (+6 more runs)``
     - ``floorplan.tcl:71-80 ~ x1/floorplan.tcl:46-57 (+1 more run)``
   * - ``eco_picture.tcl:1-32 ~ spare_picture.tcl:1-29 (+1 more run)``,
       ``eco_picture.tcl:1-32 ~ metal_picture.tcl:1-31``,
       ``metal_picture.tcl:1-31 ~ spare_picture.tcl:1-29``
     - none
   * - ``eco_picture.tcl:12-22 ~ picture.tcl:13-25``,
       ``metal_picture.tcl:13-23 ~ picture.tcl:13-25``,
       ``picture.tcl:13-25 ~ spare_picture.tcl:11-21``
     - none
   * - ``floorplan.tcl:148-154 ~ floorplan.tcl:164-170 shape``,
       ``x1/floorplan.tcl:125-131 ~ x1/floorplan.tcl:144-150 shape``
     - none
   * - ``1600/settings.tcl:14-27 ~ spares.tcl:13-26``,
       ``spares.tcl:13-25 ~ x1/settings.tcl:84-96``
     - the same, kept apart as above

The remaining floorplan row is the line-buffer block with its two arm checks,
and its other run is the taps and power grid. ``wc -l`` of the files:

.. list-table::
   :header-rows: 1

   * - Files
     - Lines before
     - Lines after
   * - ``spares.tcl``, ``spare_cells.tcl``
     - 417 + 370 = 787
     - 137 + 393 = 530
   * - ``picture.tcl``, ``eco_picture.tcl``, ``metal_picture.tcl``, ``spare_picture.tcl``
     - 31 + 59 + 102 + 67 = 259
     - 184
   * - ``floorplan.tcl``, ``x1/floorplan.tcl``, ``outline.tcl``, ``macros.tcl``
     - 283 + 325 = 608
     - 198 + 238 + 47 + 43 = 526
   * - every Tcl file in ``flow/``
     - 5183
     - 4769

Not checked
-----------

CI and sign-off were not run. The place and later stages of cfar, cfar_x1 and
cfar_1600, and the metal change, were not rerun, because their inputs did not
change.
