Whole sign-off of the depth-2 layout
====================================

The depth-2 netlist (RTL frozen at 6aba453) went through every layout stage to
GDS at eight threads (run d2, commit a5903b7): floorplan 2 s, placement 19 s,
clock tree 46 s, global route 34 s, detailed route 1456 s, ECO 326 s. Sign-off
then ran the whole configuration on it at ``-j 8`` with ``--record``, with the
kit's extra DRC rules for the first time. The bench of that run was the twelve
runs of commit a5903b7. The figures that sign-off's record check compares were
written again from this layout with the bench of 6dc473e (``signoff run ...
--record --only lock,design,bench,size,placement,routing,parasitics,slack,
power,exceptions,constrained,clocks,corners,electrical,sdc,goals``), and are
committed in runs/signoff.csv.

.. code-block:: text

   PASS  size         2 of 2 items passed, 27 s
   PASS  rtl          6 of 6 items passed, 655 s
   PASS  bench        16 of 16 items passed, 741 s
   PASS  slack        30 of 30 items passed, 941 s
   PASS  coverage     3 of 3 items passed, 1132 s
   PASS  power        4 of 4 items passed, 1462 s
   PASS  ir           2 of 2 items passed, 2057 s
   PASS  lvs          11 of 11 items passed, 2294 s
   PASS  gatesim      24 of 24 items passed, 2350 s
   PASS  mutants      2 of 2 items passed, 2729 s
   figures: bench_egress_gbps=26.595 bench_copies_lost=0 bench_latency_cycles=39 synth_cells=57202
            die_area_um2=5.3832e+06 core_area_um2=5.3023e+06 cell_area_um2=1.6623e+06
            power_mw=83.847 setup_slack_ns=1.1035 hold_slack_ns=0.078144

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9250 s
           note: density was not checked
   SIGNOFF PASS merestone_xbar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The verdict is SIGNOFF PASS, with the record check not applicable because the
run wrote the record. The whole run took 154 minutes, and DRC alone 9250 s,
because the extra rules run in parts of one thread each. The DRC ran 862 of
the kit's rules and found no marker:

.. list-table::
   :header-rows: 1

   * - Part of the DRC
     - Run time
     - Markers
   * - main rules, back end / front end / wells
     - 975 s / 968 s / 840 s
     - 0 / 0 / 0
   * - extra rules, front end (NW, Act, Gat, GFil and others)
     - 7594 s
     - 0
   * - extra rules, latch-up (LU.a, LU.c and LU.c1, LU.d, LU.d1)
     - 1255 s, 6432 s, 2174 s, 2127 s
     - 0
   * - extra rules, metal (M1.c to M5.d, fill and via rules)
     - 1211 s
     - 0

No marker had to be fixed, and none was waived. The density rules were not run
(they belong to the filled chip, doc/integration.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-2 (depth 4)
     - d2 (depth 2)
   * - setup slack, func, slow / typical / fast
     - +1.167 / +2.458 / +2.882 ns
     - +1.103 / +2.327 / +2.803 ns
   * - hold slack, func, slow / typical / fast
     - +0.204 / +0.141 / +0.073 ns
     - +0.226 / +0.158 / +0.078 ns
   * - setup slack, scan, slow
     - +22.41 ns
     - +21.98 ns
   * - worst hold between the clock domains' registers, fast
     - +0.135 ns
     - +0.166 ns
   * - worst setup between the clock domains' registers, slow
     - +1.570 ns
     - +1.194 ns
   * - ``clk`` insertion delay at the registers, slow, and its spread
     - 1.708 ns
     - 1.831 ns, 0.279 ns
   * - SRAM clock lead, slow (window 0.55 to 0.9 ns)
     - 0.604 to 0.828 ns
     - 0.658 to 0.801 ns
   * - mutants caught
     - 28 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - power on the workload, IR drop VDD / VSS
     - 87.0 mW, 0.25%
     - 83.8 mW, 0.31% / 0.29%
   * - cells (sign-off's count), scan flops, chains
     - 63,435, 16,997 in 2,124 to 2,125
     - 57,202, 16,501 in 2,062 to 2,063
   * - die, utilisation after routing
     - 2885.28 um x 1924.02 um, 55.70%
     - 2842.56 um x 1893.78 um, 55.86%
   * - router markers after the ECO, antenna nets
     - 0, 0
     - 0, 0

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - Start
     - End
     - Cells on the path
     - Slack
   * - func, setup, slow
     - ``u_core.g_input[3].u_store.window[9]``
     - ``u_core.g_input[3].u_stop.order_blocked[38]``
     - 31
     - +1.103 ns
   * - func, hold, fast
     - ``axi_rst_n``
     - ``u_reset_axi.stage``
     - 18 (the input buffer and hold delay cells)
     - +0.078 ns
   * - scan, setup, slow
     - ``scan_lockup_7``
     - ``g_input[7].u_ingress.word[31]`` (scan input)
     - 19
     - +21.98 ns
   * - scan, hold, fast
     - ``axi_rst_n``
     - ``u_reset_axi.stage``
     - 18
     - +0.078 ns

The setup path is the order-rule precomputation from the window into the ring
stop, off the token loop, and keeps 1.1 ns. The hold path is the AXI reset's
input with its 0 ns early budget. The next step for more hold margin would be
a hold aim of 0.1 ns for the input ports in the ECO stage, which no check asks
for now.

The project's own checks on the same database all pass: product rules (0 trunk
segments off Metal4 and Metal5 in 1,707 clock nets, 0 of 29,321 cells without
padding, 0 of 91,981 Metal5 shapes near a reserved track), the reserved-track
DRC (0 faults), the scan shift simulation through all eight chains with
``bypass_out`` held over 2,575 shift cycles, the four-state reset simulation
and the floorplan check. The scan, reset and floorplan cases are all caught,
the scan cases after moving them to the depth-2 chains.
