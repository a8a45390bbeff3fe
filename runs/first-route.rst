First detailed routes
=====================

The 57,000-cell netlist went through global routing without overflow and
with setup met on the global-route estimate, and then through detailed
routing. The router stopped with violations left at fixed shapes::

   [WARNING DRT-9910] 154 violations are left after 14 rounds; this layout does not close.
   [INFO DRT-9984] Why: the count no longer falls. Cure: move what is fixed at the places above (obstructions, straps, pins), or give the pins there room.

Cause
-----

- Back-to-back macros stood 0.020 um apart, because the x of each macro is
  snapped to the site and 16.72 um is not a whole number of sites. Their M4
  obstructions broke the spacing rule along the whole macro height, and the
  diagonal neighbours broke corner spacing.
- The two rows of column macros abutted. The pins at the top corner of a
  lower macro could be reached only past the obstruction of the macro above.
- The 68 output pins on the inner edge stood off the M5 tracks, 0.05 um from
  the notch blockage, and two of them overlapped M5 straps (68 off-grid, 68
  spacing and 2 shorts).

Fix
---

- Back-to-back macros keep a gap of at least 0.05 um (0.074 um once snapped),
  and the two column rows keep at least 1.08 um (2.16 um once the pins are put
  on tracks).
- The inner pins are placed on M5 tracks, 0.1 um clear of the notch, and skip
  tracks within one pin pitch of a strap. A second run still left three pins
  at the end of straps that stop 0.02 um below them, so straps that end below
  the pins count too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist (cells)
     - Overflow
     - Router violations
     - WNS / hold after routing (ps)
   * - First route
     - 57,479
     - 0 (43 edges over the adjusted capacity, all with free tracks)
     - 154
     - 0 / 0
   * - Macro gaps, pins on tracks
     - 57,385
     - 0 (5 edges)
     - 7
     - 0 / 0
   * - Straps that end below the pins
     - 57,385
     - 0 (1 edge)
     - 0
     - 0 / 0

The timing after routing is taken on global-route parasitics, because the
route stage does not extract. Each route took under 30 s of detailed routing
on four threads, and the whole flow from floorplan under 5 minutes.

Not run: extraction, antenna checks and the sign-off command on these
layouts. The router also reports one violation among cells that it does not
count (``Lef58EolKeepOut`` on M2), which only ``check_drc`` lists.
