Final stage and hand-off views
==============================

``make final`` and ``make views`` run on the 57,385-cell layout (route-6).
The final stage places fill, applies ``global_connect``, writes
``5_final.odb``, ``5_final.def`` and ``5_final.gds`` (the kit cells merged,
the fakeram macros without layout), then extracts and reports timing.

Fix
---

Extraction did not reach the timer: the views were written from a timing
with no wire parasitics, and the final timing report likewise. Both now
extract with ``-for_timing``. The SS Liberty view grew from 436 kB to
510 kB once wires were seen.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Size
   * - ``5_final.odb``
     - 128.8 MB
   * - ``5_final.def``
     - 72.0 MB
   * - ``5_final.gds``
     - 78.6 MB
   * - ``views/cfar.lef``
     - 1.35 MB
   * - ``views/cfar_ss.lib``, ``cfar_tt.lib``, ``cfar_ff.lib``
     - 510 kB, 519 kB, 536 kB
   * - ``views/cfar.v``
     - 11.5 MB
   * - ``views/cfar.spef``
     - 46.4 MB
   * - ``views/cfar.sdc``
     - 81 kB

Warnings
--------

- Each Liberty view leaves out the path exceptions with ``-through`` or
  ``-to``, so the views may be tighter than the block.
- The GDS merge skips the two fakeram cells, as intended.

Open
----

- The LEF has its supply pins on M9 only and its signal pins on the die and
  notch edges, but its obstructions cover M1 to M9 and the implant layers,
  not M1 to M7 alone. It has no OVERLAP shapes: the kit's technology LEF has
  its OVERLAP layer commented out, so the top's technology file must define
  one before the L can be marked.
- There is one SPEF, because ASAP7 has one set of extraction rules. The
  corners differ only in their Liberty.
- The SPEF shrank from 64.1 MB to 46.4 MB once extraction was for timing,
  and the log shows no coupling capacitance then (``0 ccs``). Whether the
  coupling is folded to ground in that mode was not checked.
