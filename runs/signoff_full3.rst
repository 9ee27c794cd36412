Whole sign-off with the skew budget, bypass hold and reset stretch
==================================================================

Three changes went into one layout. The constraints of both modes add the
0.30 ns bound on skew between the clock ports to the uncertainty between
``clk`` and ``axi_clk`` (0.56 ns setup, 0.35 ns hold). The two bypass stages
update only while ``scan_en`` is 0 and stay out of the chains. ``core_ready``
is held low one cycle past a core reset. Synthesis, the flow to GDS and a whole
``signoff run`` followed at eight threads, with the RTL and scripts of commit 0eb4b9d
(run full3). The bench was still the one of the earlier runs.

.. code-block:: text

   route: exit 0 after 896 s
   eco: exit 0 after 322 s
   PASS  slack        30 of 30 items passed, 432 s
   PASS  gatesim      16 of 16 items passed, 954 s
   PASS  mutants      2 of 2 items passed, 1526 s
   PASS  lvs          11 of 11 items passed, 2071 s
   PASS  drc          3 of 3 items passed, 2206 s
   SIGNOFF PASS merestone_xbar: 30 passed; not applicable: frozen, rebuilt, levels, faults

The detailed router left 12 markers after nine rounds, and the ECO stage
cleared them with 208 hold cells added (hold -0.041 ns before it, +0.063 ns
after). Paths between the two clocks, read from the sign-off timing tables
with the larger uncertainty applied:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst setup slack (slow)
     - Worst hold slack (fast)
   * - ``clk`` to ``axi_clk``
     - +3.145 ns
     - +0.100 ns
   * - ``axi_clk`` to ``clk``
     - +1.813 ns
     - +0.128 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - full2
     - full3
   * - setup slack, func, slow / typical / fast
     - +1.204 / +2.732 / +3.230 ns
     - +1.162 / +2.365 / +2.832 ns
   * - hold slack, func, slow / typical / fast
     - +0.247 / +0.144 / +0.065 ns
     - +0.157 / +0.104 / +0.057 ns
   * - setup slack, scan, slow
     - +23.53 ns
     - +22.34 ns
   * - clock latency, skew, port skew, clock slew
     - 1.757 ns, 0.280 ns, 0.081 ns, 52 ps
     - 1.809 ns, 0.260 ns, 0.067 ns, 55 ps
   * - cells, as sign-off counts them and in all
     - 60,528 and 62,938
     - 61,078 and 63,435
   * - scan flops, chains
     - 17,254 in 2,156 to 2,157
     - 16,999 in 2,124 to 2,125
   * - power on the workload, IR drop
     - 87.2 mW, 0.27%
     - 87.4 mW, 0.26%
   * - die, utilisation after routing
     - 2885.76 um x 1924.02 um, 55.56%
     - 2885.28 um x 1924.02 um, 55.76%
   * - DRC markers (main rules), router violations
     - 0, 0
     - 0, 0

The hold mux of the bypass stages costs about 500 cells. The scan shift
simulation now loads a word into the bypass stages before the shift and fails
if ``bypass_out`` moves. On the layout of run full2, where the bypass flops were
in chain 3, it failed as it should:

.. code-block:: text

   bypass_out: left 5a3c96e15a3c96e15a3c96e15a3c96e1 in 2668 of 2669 shift cycles, first at cycle 1 (XX9eX5XX775Xf26X2XXXX70XXX8XbXX3)
   FAIL: scan shift

On the full3 layout it passes, and the three scan cases in tests/cases/scan
(crossed chains, an open scan input, a bypass bit that follows its input) are
each caught:

.. code-block:: text

   bypass_out: held 5a3c96e15a3c96e15a3c96e15a3c96e1 through 2637 shift cycles
   chain 7: 2124 flops + 1 lockup, OK (513 bits out after 2124 cycles)
   PASS: every chain shifts its pattern out after its length, and bypass_out holds

The rule report, the reserved-track DRC, the reset simulation and the floorplan
check passed on the same database, and so did every case of the floorplan,
flow and reset checks.

Not run: the kit's extra DRC rules and the density rules.
