Lane count from the first synthesis
===================================

The specification plans two lanes and accepts one or two once trial
synthesis gives the area, with one lane removing about 40% of the cells. A
single sign-off level fits this machine up to about 110,000 synthesized
cells, and the nearest count to the plan's 85,000 placed cells decides.

The first synthesis of the integrated RTL (run ``synth-1``, commit a0079b4
with the units in the working tree) at two lanes::

   47,245 cells, 13,673 registers, 271 clock gates
   area 18,394 um2, of which 11,008 um2 are the 14 macros
   SLVT 10.5% of cells
   WNS -112.8 ps at SS before layout (ideal clocks)

.. list-table::
   :header-rows: 1

   * - Lanes
     - Synthesized cells
     - Against 85,000
     - Fits one sign-off level
   * - 2 (built)
     - 47,245 (57,835 after the timing changes)
     - 56% (68%)
     - yes
   * - 1 (estimated, 40% fewer)
     - about 28,000
     - 33%
     - yes

Two lanes come nearest the planned size, and one lane would also halve the
throughput, so the block keeps ``LANES = 2``. The later timing work split
the lane's products into digit groups and added four stages, which brought
the count to 57,835 synthesized and about 66,000 placed cells with scan,
the clock tree, port buffers and hold buffers (second whole sign-off). The
plan's 85,000 was an estimate made before any synthesis.
