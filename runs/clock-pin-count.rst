Clock pin count
===============

The first clock-tree run timed 12,454 ``clk`` register clock pins and later
runs 15,335. We counted them again on the 57,385-cell netlist, on the placed
database (ideal clocks, SRAM pins on ``clk``) and after the tree (propagated
clocks, SRAMs on their branches).

.. list-table::
   :header-rows: 1

   * - Clock pins on ``clk``
     - After placement
     - After the tree
   * - Scan flops (``SDFH``)
     - 15,553
     - 15,553
   * - Reset synchronizer flops (``DFFASRHQN``)
     - 3
     - 3
   * - SRAM macros
     - 14
     - 14
   * - Total
     - 15,570
     - 15,570

The count does not change with the tree. Registers behind the 348 clock
gates are counted as ``clk`` registers both before and after, and the gates
themselves are not counted. The SRAM branches add exactly 14 pins, and the
scan swap keeps every flop. The ``hclk`` count is 1,238.

The RTL changed in the working tree during the first runs, so those runs
were on different netlists although they carried the same commit. The
47,427-cell netlist had 13,675 registers. Less 1,238 ``hclk`` flops, plus the
14 SRAMs and the 3 reset synchronizer flops, that gives 12,454, if that
netlist had the same ``hclk`` count and its register count left out the
reset synchronizer. That netlist was not rebuilt to check.
The 15,335 pins belong to a later netlist that was not kept. The count to use
is the one of the netlist at hand, 15,570 today.
