Static IR drop
==============

The second whole sign-off passed every layout check but the static drop,
which the specification holds to 2.5% of each rail (17.5 mV). The workload
gives 139 mW, of which the SRAMs take 36 mW at 4 mW a line-buffer macro and
1.5 mW a column macro::

   drop/VDD: 5.165 % (at most 2.5), 36.2 mV at u_column_accum.g_macro[2].u_sram_bg.u_macro (10.52, 66.96)
   drop/VSS: 4.5691 %, 32 mV at u_column_accum.g_macro[0].u_sram_gd.u_macro (35.252, 90.336)
   static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 10 pin shapes on M9

All eight column macros dropped 3.4 to 5.2%, the line buffers 1.7 to 2.1%,
and the worst standard cells (clock buffers in the hub at y = 54.8 um) 2.5%.

Cause
-----

The drop analysis ignores the sheet resistance that the flow sets for M8
and M9 with ``set_layer_rc`` and gives both 0.40 ohm per square, like M7.
That is about fifty times the extraction rules' figure. The grid was laid out
as if the top mesh were nearly ideal, and was sparse below it.

We located the drop by rerunning the sign-off's own analysis on the same
database with one group of layers set to almost zero resistance:

.. list-table::
   :header-rows: 1

   * - Layers set to zero
     - VDD drop (%)
   * - none
     - 5.16
   * - M8
     - 3.53
   * - M7 and V7
     - 3.13
   * - M6
     - 1.92
   * - M5
     - 3.89
   * - V5 and V6
     - 4.83
   * - V8
     - 5.05
   * - M5, M6, V5 and V6
     - 1.36

The cuts matter little. The drop builds up along the metal: M6 straps
(0.288 um, 1.3 ohm/um) run up to 15 um sideways from the nearest M7 strap
into each column macro, whose M5 straps meet only two M6 straps per net.
M7 (21.6 um pitch) and M8 (21.6 um pitch, starting 14.5 um inside the core)
add the rest. The column macros at the west edge lay 22 um from the first
VDD strap on M9.

Fix
---

Only the power grid settings changed, and the grid script stays as it was:

- M8 and M9 straps are 1.6 um wide at a 5.4 um pitch (was 21.6), offset
  1.0 um from the core edge. Neither layer carries signals, and 1.1 um
  between straps keeps the wide-metal spacing of 1.0 um. Each rail now has
  38 or 39 pin shapes on M9 in place of 9 or 10.
- M7 straps repeat every 10.8 um (was 21.6), which halves the M6 runs into
  the macros and the hub.

We tried the candidates on the routed layout by rebuilding only the grid
and running the analysis again:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (%)
     - VSS (%)
   * - M8 and M9 at 5.4 um
     - 2.62
     - 2.60
   * - and M6 at 5.4 um
     - 1.37
     - 1.22
   * - and M7 at 10.8 um (kept)
     - 1.21
     - 1.45
   * - and M6 at 5.4 um and M7 at 10.8 um
     - 0.67
     - 0.81

Dense M8 and M9 alone stay above 2%. Denser M6 or M7 each close the gap. M7
was chosen because it carries half the signal wire of M6 (33 mm against
65 mm).

Figures
-------

Before is the second whole sign-off. After is the layout built again with
the new grid on four threads, checked with ``--only timing,layout`` and then
``--only drc``, which passed on the 93 windows that it drew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - VDD drop
     - 5.165% (36.2 mV), column macro
     - 1.388% (9.72 mV), ``g_macro[0].u_sram_bg`` (10.52, 90.72)
   * - VSS drop
     - 4.569% (32.0 mV), column macro
     - 1.491% (10.4 mV), ``sram_clock_buffer_63602`` (71.09, 54.54)
   * - Power (mW)
     - 139.4
     - 139.8
   * - Overflow
     - 0
     - 0 (5 edges over the adjusted capacity, all with free tracks)
   * - Router violations
     - 0
     - 0
   * - Setup slack, SS (ps)
     - 16.6
     - 21.0
   * - Hold slack, FF (ps)
     - 5.6
     - 8.6
   * - Signal wire length (um)
     - 418,636
     - 419,577
   * - M7 signal wire (um)
     - 34,084
     - 32,954

The slack figures also include the ECO stage on extracted parasitics, which
was added between the two runs, so they do not measure the grid alone. The
flow check passes with 19.4 ps setup and 9.1 ps hold.

Open
----

- The ir check still fails on its pending row for ``cfar:ir``, which now has
  nothing left to cover and must be removed.
- The figures come from a four-thread build. The Makefile now defaults to
  eight threads, whose layout has not been analysed for drop.
- LVS and the rest of the sign-off were not run on this layout.
- The SRAM currents are the specification's stand-in figures, so the drop is
  an estimate.
