SRAM clock slew
===============

Every register and macro clock pin must see at most 60 ps at typical. The 14
SRAM clock pins saw 119 to 154 ps at SS, while every register pin stayed
under 35 ps.

Cause
-----

Each SRAM branch was one buffer placed at its tap, up to 80 um away, and
wired to the macro. The macro clock pin is 25 fF, and that load at the end of
the long branch wire set the edge, whatever the buffer size.

Fix
---

- Each branch now has a second buffer (``sram_clock_end_buffer_N``) beside
  the clock pin, in the channel 1.5 um out from the pin edge. The tap buffer
  drives the long wire into one buffer input.
- The end buffer takes the smallest size that meets 50 ps at SS. The tap
  buffer is sized for the lead as before.
- The end buffer is placed off the pin edge, not off the nearest edge. The
  pin is at a corner, and the edge across it faces the next column row,
  where the first try was legalized far away (53 to 69 ps at four column
  macros).

Figures
-------

On the 57,385-cell netlist. CTS figures use placement estimates, the
clock-pin slews at each corner come from the final layout, extracted in the
session that writes that corner's views (``views_<corner>_clock_slew.rpt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - One buffer at the tap
     - Tap and end buffers
   * - SRAM clock slew at SS, CTS estimate (ps)
     - 49.3 to 154.2
     - 43.9 to 54.8
   * - SRAM clock slew, extracted, SS / TT / FF (ps)
     - not measured
     - 35.0-44.4 / 27.2-31.6 / 21.9-27.8
   * - Worst register clock pin, extracted, SS / TT (ps)
     - not measured
     - 33.7 / 24.5
   * - SRAM lead at SS (ps)
     - 31.7 to 68.7
     - 22.0 to 60.7
   * - SRAM lead at FF (ps)
     - 1.2 to 21.5
     - 12.4 to 30.9
   * - Worst hold at an SRAM input after CTS repair (ps)
     - 2.0
     - 11.1

Open
----

- Two line buffers (``g_macro[0]`` and ``[1]``) lead by only 22 and 24 ps at
  SS, because the second buffer adds delay and no tap within the 80 um reach
  is early enough. Their hold is met at FF by repair. Two column macros lead
  by 58 to 61 ps.
- The leads are taken at CTS on placement estimates and are not measured
  again after routing.
