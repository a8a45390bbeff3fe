ECO stage on extracted parasitics
=================================

A CI run from a fresh checkout on twelve threads met setup but missed hold,
although the same commit on eight threads had passed::

   PASS worst setup slack over the corners 19.80 ps
   FAIL worst hold slack over the corners -12.69 ps

The failing path runs from ``scan_in[7]`` (minimum input delay 0 against
the mean ``hclk`` arrival) to the first flip-flop of chain 7, whose clock
arrives 14 ps after the mean::

   Startpoint: scan_in[7] (input port clocked by hclk)
   Endpoint: u_regs.write_data[16]$_DFFE_PP_
          -9.95   slack (VIOLATED)

Cause
-----

Two things met. The route stage repairs hold on global-route estimates,
which read a few ps better than extraction on short port and scan nets, and
its hold margin was 0.01 ps because the setting had been written in ns while
the ASAP7 libraries count in ps. The result then depended on the thread
count, which moves placement and the tree enough to land a port path either
side of zero.

Fix
---

- A new stage between routing and fill (``flow/eco.tcl``) repairs setup and
  hold on extracted parasitics with margins of 2 ps and 3 ps, reroutes only
  what changed, extracts again, and runs the router's own checker on the
  result. Fill and the GDS are made from its database.
- The hold margin of the earlier stages is 5 ps.
- Every run uses eight threads (the Makefile's default and CI), so a layout
  repeats.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup
     - Hold
   * - CI clone, 12 threads, no ECO stage
     - +19.80 ps
     - -12.69 ps
   * - 8 threads, with the ECO stage
     - +18.35 ps
     - +9.05 ps

The router's checker reports one marker after the ECO stage, an end-of-line
keep-out between the VSS rail and the notch's routing blockage at
(126.67, 115.02) on M2. The blockage has no metal, and sign-off's routing
and DRC checks pass on the same layout, so the flow check leaves markers
against an unnamed obstruction out of its count.
