SRAM clock branches
===================

The SRAM inputs need 50 ps of hold at every corner, so the SRAM clock pins
are to lead the registers that drive them by about 40 ps. The tree builder is
run with the SRAM clock pins disconnected, and each SRAM is then hung on the
register tree.

Cause
-----

The earlier script tapped each SRAM clock pin straight onto the tree net whose
arrival lay nearest the target. The pin and its long wire then loaded that
net, which moved the arrivals of the registers on it and of the target, so
the choice did not settle.

Fix
---

- Each SRAM gets a buffer of its own (``sram_clock_buffer_N``), placed at its
  tap and wired to the macro. The tree nets see one buffer input each, so the
  register arrivals hold still while branches change taps.
- Taps are the nets of the ``clk`` tree through buffers only. Nets behind
  clock gates are left out.
- The branch delay is measured at the tap in use and scaled by distance to
  the others (0.6 ps/um at SS). A branch moves only while its lead is off by
  more than 10 ps, and only to taps within 80 um.
- The buffer size then trims the lead, and is set to ``dont_touch`` with its
  net before timing repair.
- The line buffers were flipped so that their clock pins face the hub (see
  the floorplan record). Before that, every line-buffer branch ran 85 um up
  the arm and the first rounds missed the target by up to 300 ps.

Figures
-------

All on the 47,427-cell netlist, leads at SS from the late arrivals, hold
buffers as inserted by repair at the clock-tree stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Lead at SS (ps)
     - Lead at FF (ps)
     - Hold buffers
   * - Taps anywhere, 0.3 ps/um, no tolerance
     - -78 to +110
     - not measured
     - 358 (see below)
   * - Reach 50 um, tolerance 10 ps, buffer sizing
     - 30.8 to 43.4
     - 3.7 to 21.2
     - 2,537
   * - Same, lead set on the FF arrivals
     - 29.6 to 125.2
     - -2.2 to 43.6
     - 3,137
   * - Reach 80 um, lead on the SS arrivals (kept)
     - 36.8 to 44.6
     - 11.2 to 23.2
     - 2,601

On the 57,385-cell netlist the kept setting gave 33.5 to 42.5 ps at SS and
-0.6 to 18.3 ps at FF, with hold met at every SRAM input after repair (worst
4.1 ps).

Findings
--------

- A lead built of cells shrinks to between a third and a half from SS to FF.
  A 40 ps lead at SS does not cover the SRAM hold at FF by itself. Setting the
  lead on the FF arrivals needed taps beyond reach for most column macros and
  gave more hold buffers, so it was dropped.
- The hold buffers are not at the SRAMs. After routing, 3,025 of 3,656 hold
  buffers lead to a scan input (``SDFH/SI``), 350 to a data input and 129 to
  an SRAM input. The scan chains are stitched before the tree is built, and a
  chain link between two clusters of the tree fails hold by the skew between
  them. Restitching the chains by clock cluster after the tree is the next
  step, and is untried.
- The SRAM clock pins had slews of 144 to 193 ps at SS, against 60 ps at
  typical for every clock pin, while every register pin stayed under 60 ps.
  Refusing sizes with a slew above 50 ps at SS (route-4) only brought them to
  119 to 154 ps, because the long wire from a tap up to 80 um away sets the
  edge, and it moved the SS leads to 31.7 to 68.7 ps. This is still open. A
  second buffer at the SRAM end of each branch, or a shorter reach, is the
  next thing to try.

The first run timed 12,454 ``clk`` register clock pins and the later ones
15,335 on the same netlist, and the cause was not found, so its hold buffer
count does not compare with the others.

Not checked: the leads and the clock slew at typical, which the flow does
not load. Sign-off measures both.
