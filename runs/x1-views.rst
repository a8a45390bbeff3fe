One-lane derivative: first hand-off views
=========================================

``make x1-views`` ran on 4 threads on the frozen final layout of ``cfar_x1``
(final DEF sha256 8d845d0b...). No layout stage ran. The views come from the
release's views stage and scripts, run from the derivative's flow copy, one
corner a session, from the constraints without ``set_driving_cell``. The
LEF and the three Liberty views are committed in ``views/`` beside release
1.3's.

The rectangle
-------------

Release 1.3's views stage assumes the L. On the one-lane layout:

- The views session found no obstruction in the final database (``views:
  rectangular outline, 0 obstructions kept``). The east-edge clearance
  strips that each metal step puts in place are gone before it writes, so
  they never reach the abstract, and the notch removal had nothing to remove.
  It would have removed any obstruction ending at the northeast corner, so
  it now runs only for the L.
- ``finish_abstract.py`` stopped on the missing notch blockage. With
  ``--rectangle`` it clips nothing to an L, fails on a notch blockage, and
  opens each output pin's way to the east edge.
- The abstract writer's M4 obstruction covers the column of the 68 output
  pins up to the east edge, where the pins themselves end. After the ways out
  are cut, 67 strips of 0.12 um stay between the pins. We keep them, so that the
  top cannot route between the pins, and the abstract check excuses M4 shapes
  within the pins' span only. Everywhere else the nearest obstruction keeps
  0.101 um from the east edge on M4 (clearance 0.072 um), and every other
  layer keeps its clearance too.
- Release 1.3's sign-off compared ``views/cfar_*.lib``, which would have
  taken in the derivative's three views (6 committed against 3 built). Its
  rows now name ``views/cfar_??.lib``.

Figures
-------

Arcs at an ideal clock edge and 5 fF, early / late in ps, against the
block's own arrival from the same session:

.. list-table::
   :header-rows: 1

   * - Corner, output
     - View
     - Block
   * - SS ``s_axis_tready``
     - 402.7 / 537.0
     - 403.1 / 536.8
   * - SS ``m_axis_tvalid``
     - 342.9 / 541.9
     - 343.3 / 541.8
   * - SS ``ahb_hreadyout``
     - 306.1 / 677.5
     - 306.5 / 677.3
   * - TT ``m_axis_tvalid``
     - 249.3 / 384.3
     - 249.6 / 384.1
   * - FF ``m_axis_tvalid``
     - 195.0 / 297.7
     - 195.2 / 297.4
   * - FF ``ahb_hreadyout``
     - 176.3 / 373.7
     - 176.6 / 373.8

Every budgeted arc lies within 0.22% of the block at SS, 0.27% at TT and
0.20% at FF. The Liberty check's worst margins, with release 1.3's in
brackets:

.. list-table::
   :header-rows: 1

   * - View
     - Worst setup margin (ps)
     - Worst hold margin (ps)
   * - SS
     - 32.8 (27.6), ``s_axis_*`` inputs
     - 34.3 (23.4), ``ahb_*`` inputs
   * - TT
     - 124.6 (122.9), ``s_axis_*`` inputs
     - 21.5 (15.7), ``ahb_*`` inputs
   * - FF
     - 174.4 (173.1), ``s_axis_*`` inputs
     - 10.1 (8.4), ``ahb_*`` inputs

Reference arrivals on the clock pins, early / late in ps: ``clk`` 219.36 /
256.92 at SS, 160.52 / 187.43 at TT and 127.71 / 148.09 at FF; ``hclk``
152.89 / 179.37, 116.30 / 136.16 and 95.79 / 112.14.

Checks
------

- Abstract: die and ``SIZE`` 173.286 x 173.61 um, as in the settings; 211
  signal pins, 36 west and 68 east on M4 and 107 south on M5, each with a
  clear way out; ``VDD`` and ``VSS`` on M9; obstructions on M1 to M7,
  covering 0.84 of the die on M1.
- Liberty: 440 clock-to-output tables derated in each view, budgets met at
  every corner.
- Library: macros, FOREIGN names, Liberty libraries and cells differ from
  release 1.3's; 9 bus types and 3 defines are shared with equal
  definitions; both LEFs name only layers of the kit's technology LEF and
  its units. Lookup-table templates are kept per library and not compared.
- Six planted faults (two for the abstract, one for the Liberty, three for
  the library) each failed their check, and the 35 faults of the
  derivative's sign-off all passed.
- The release 1.3 views rebuilt from the same layout byte for byte, with the
  changed scripts.

Not checked
-----------

- The SPEF, netlist and SDC are written as for the release and only read by
  the abstract and Liberty checks (the ports). Nothing times the block at a
  top from them.
- The SRAM Liberty is typical only, so every arc and insertion that passes
  through an SRAM clock pin or macro is an estimate, as in release 1.3.
