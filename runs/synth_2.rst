Synthesis at depth 2 and RTL freeze
===================================

This record supersedes runs/synth_1.rst for the choice of depth. That record
took the depth nearest 62,000 cells, reading the sign-off limit on cells as the
planned size. The limit is a ceiling on the synthesized count, twice the
estimate, because synthesis settings alone can move a count by half. The
depth that the plan asks for is the one nearest the requirements' size of
about 31,000 cells among those that carry the workload with margin, and every
depth from 2 to 6 carries it (runs/depth_study.rst), so the checking depth is
now 2. The depth-4 figures of synth_1 and of run clean-2 stay as history.

The RTL was synthesized at the slow corner (1.08 V, 125 C) with the technology
LEF for wire estimates, every register kept with its name and polarity, under
the functional constraints, in 17 seconds (run synth-2, RTL of commit 6aba453,
which also clears only the addressed counter of a port). The estimate of setup
slack was +0.01 ns. The latest path runs from the window of input queue 6 to
its queue tail.

.. list-table:: Cells per unit, buffers and ties aside
   :header-rows: 1

   * - Unit
     - Depth 4 (synth-1)
     - Depth 2 (synth-2)
   * - input_queue (8)
     - 29,645
     - 25,158
   * - ring_stop (8)
     - 14,543
     - 9,685
   * - ingress (8)
     - 7,278
     - 7,134
   * - csr
     - 4,464
     - 4,942
   * - sram_port (8)
     - 2,539
     - 2,598
   * - crossbar
     - 2,119
     - 2,107
   * - egress (8)
     - 1,688
     - 1,691
   * - all
     - 63,545
     - 55,088
   * - with buffers and ties
     - 66,309
     - 57,212 (sign-off's size check: 57,202)

The netlist holds 16,759 registers and 1,096 clock gates. The counter clear
fix costs the CSR unit about 480 cells, because each of the 40 outcome
counters that share an adder now has its own clear in front of its register. The corrected planned
size is the depth-2 count of about 55,000 cells. Nothing was padded or cut.

RTL freeze
----------

The RTL is frozen at commit 6aba453 (the last commit that changes rtl/). The
outline that the floorplan script derives from this netlist at 52% starting
utilization is fixed with it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2842.56 um x 1893.78 um
   * - die area
     - 5.3832 mm2
   * - core
     - 2822.40 um x 1878.66 um
   * - core area
     - 5.3023 mm2
   * - starting utilization
     - 52.03% (floorplan), 52.10% (floorplan check on the placed layout)

scripts/check_floorplan.py holds the die to this outline, and its case
tests/cases/floorplan/outline.sed, one site wider, is caught.
