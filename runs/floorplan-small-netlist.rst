Floorplan of the first real netlist
===================================

The first synthesis of the full RTL gave 47,427 cells (13,675 registers) and
18,391 um² with the macros, well under the 85,000 cells that the plan sized
the outline for. At 62% over the L the core came out 191.8 um wide, and the
floorplan stopped before placing a macro::

   Floorplan: netlist 18700 um2, core 191.81 x 191.97 um, notch from (117.29, 108.00), L core 30217 um2, utilization 61.9%
   Error: floorplan.tcl, 110 Floorplan: the north arm cannot hold 6 line-buffer macros

Cause
-----

The arm is 60% of the core width. Three line-buffer pairs with their 8 um
channels need 124.3 um, and the arm gave 115.1 um. The outline also counted
the netlist before the scan swap, so the 997 um² that the scan flip-flops add
were missing from the area.

Fix
---

- The scan swap now runs before the core is sized, so the outline counts the
  cells that are placed.
- The core width is at least the arm's need divided by 0.6, and the height
  then follows from the area. Utilization stays at 62% and the core is wider
  than tall while the netlist is small. A larger netlist falls back to the
  square core.
- With the arm at full width the rail on the notch's lower edge fell half
  inside the notch, out of reach of the M5 straps, and pdngen stopped
  (``PDN-0179 Unable to repair all channels``). The last row below the notch
  now stops at the notch's west edge, as the rows above it do.
- The line buffers are flipped top to bottom (R180 and MX). Their clock pin is
  at the top of the pin edge, and flipped it lies at the hub, about 2 um from
  the registers that drive the macro instead of 85 um. The floorplan check
  accepts the flipped orientations as upright.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Core (um)
     - Notch from (um)
     - Utilization at start
     - Placed utilization (check)
   * - 47,427 cells, before
     - 191.8 x 192.0
     - (117.3, 108.0)
     - 61.9%
     - stopped
   * - 47,427 cells, after
     - 207.4 x 186.8
     - (126.6, 105.0)
     - 62.0%
     - not measured
   * - 57,385 cells
     - 207.5 x 204.4
     - (126.7, 114.8)
     - 62.0%
     - 62.5%, all checks passed

The RTL changed twice during these runs (47,427, 57,479 and 57,385 cells),
so each row belongs to its own netlist. At 57,000 cells the arm no longer
binds by much: the utilization alone gives a square core of 204 um, and the
arm asks for 207.5.
