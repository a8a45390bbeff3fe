Scan chains re-ordered after the clock tree
===========================================

The chains are stitched by location after global placement, before the tree
exists. A link whose two flops sit under different leaf buffers misses hold
by the skew between those leaves, and repair then buffered it.

Fix
---

The clock-tree stage now re-orders every chain after the tree and the SRAM
branches are built, before timing repair (``restitch_scan_chains`` in
``flow/scan.tcl``).

- Each chain keeps its members: the core flops in seven strips by x, the
  ``hclk`` flops in the last chain, and the reset synchronizer flops on none.
- A chain is walked leaf cluster by leaf cluster, from its scan input. The
  next cluster is the nearest one, and a cluster that is clocked later counts
  as 5 um farther for each ps, because that link fails hold by the
  difference. Inside a cluster the flops are taken nearest first.
- A flop whose data comes from a register of the other clock is never the
  last of a chain. This catches every synchronizer first stage. The earlier
  test looked only at the net that drives the data pin directly and found
  none.
- Buffers that fed only the old links are removed, and ``repair_design``
  runs again on the new links.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitched after placement
     - Re-ordered after the tree
   * - Links across leaf clusters
     - 13,082
     - 1,202
   * - Hold buffers, CTS stage
     - 1,613
     - 415
   * - Hold buffers after routing (all)
     - 3,460
     - 1,822
   * - Of them on a scan input (``SDFH/SI``)
     - 3,011
     - 427
   * - Of them on a flop data input (``SDFH/D``)
     - 234
     - 1,207

Both layouts route with no overflow, no router violation, and setup and hold
met on global-route parasitics. ``make scan-shift`` on the new
``5_final.def`` passes::

   scan flip-flops: 16791, on chains: 16791
   SCAN SHIFT PASS: 8 chains return a 2254-bit pattern at 5.0 ns (seed 1)

Open
----

The route stage still inserts 1,402 hold buffers, and 1,207 of all hold
buffers now sit on data inputs against 234 before. The cause was not found.
The placement was redone with the new scan script, so the tree differs from
the one before. The counts of buffers that end at an endpoint are by tracing
forward from each ``hold*`` instance, so a string of them counts each one.
