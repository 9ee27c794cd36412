Release candidate: sign-off and hand-off from a clean checkout at depth 2
=========================================================================

``make signoff`` ran in a fresh clone of commit 3c218aa, at eight threads for
the flow and ``SIGNOFF_CORES=10``, with an empty home folder (run clean-3). It
synthesized the frozen RTL, took the netlist through every layout stage to
GDS and ran the whole sign-off with the kit's extra DRC rules. The project's
own checks ran on the same database afterwards. ``make -j 4 handoff`` ran in the
same clone once the timing checks had finished, and built and read back every
hand-off view. No commit was brought into the clone between the build and the
checks.

.. code-block:: text

   synthesis: exit 0 after 15 s
   route: exit 0 after 1313 s
   eco: exit 0 after 321 s
   PASS  slack        30 of 30 items passed, 489 s
   PASS  bench        16 of 16 items passed, 566 s
   PASS  coverage     3 of 3 items passed, 1064 s
   FAIL  gatesim      0 of 24 items passed, 1157 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: workload stopped after
           16 errors, after: BENCH ERROR workload cycle 635: output 0 carries cell 62 of input 5 in slot 634,
           expected cell 0 next
   PASS  mutants      2 of 2 items passed, 1542 s
   PASS  lvs          11 of 11 items passed, 2022 s
   PASS  drc          3 of 3 items passed, 9668 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_egress_gbps=26.595 bench_copies_lost=0 bench_latency_cycles=39 synth_cells=57202
            power_mw=83.847 setup_slack_ns=1.1034 hold_slack_ns=0.078144
   SIGNOFF FAIL merestone_xbar (not signed off): 29 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults

The run took 191 minutes, 162 of them in sign-off, where DRC with the extra
rules alone took 9668 s. Every check passed except ``gatesim``. There every
gate-level run of both netlists failed within a few microseconds, from every
start. The fault was in the bench: the contention monitor judged each output
whose watch list was not zero, and the list had no start value. Verilator
starts the RTL runs from zeros, but sign-off's netlist runs start the bench's
variables from random values and from ones, so the monitor judged every run
against empty lists. The list now starts at zero (ec23571). ``make signoff``
stopped after the failed verdict, so the project's own checks were then run
in the same clone by ``make own-checks``.

With the fixed bench, sign-off's gate-level check passed on the clean-3
netlists (run gatesim-clean3, a clone of d8903c2 with the clean-3 synthesized
netlist and ``-D layout`` on the clean-3 layout):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 838 s
   PASS  gatesim      24 of 24 items passed, 1706 s
   SIGNOFF PARTIAL merestone_xbar (not signed off): 4 passed; not run: coverage, mutants, size, ...

That partial run does not replace a clean rebuild, which stays open.

The synthesized netlist is byte-identical to run d2's. The routed layout
differs from d2's in the wiring of a few nets that the ECO routes again, and
every figure below agrees with d2 within 1 ps or one marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-2 (depth 4)
     - clean-3 (depth 2)
   * - setup slack, func, slow / typical / fast
     - +1.167 / +2.458 / +2.882 ns
     - +1.103 / +2.327 / +2.803 ns
   * - hold slack, func, slow / typical / fast
     - +0.204 / +0.141 / +0.073 ns
     - +0.226 / +0.158 / +0.078 ns
   * - setup slack, scan, slow
     - +22.41 ns
     - +21.98 ns
   * - worst hold and setup between the clock domains' registers
     - +0.135 ns (fast), +1.570 ns (slow)
     - +0.166 ns (fast), +1.194 ns (slow)
   * - SRAM clock lead, slow (window 0.55 to 0.9 ns), fast
     - 0.604 to 0.828 ns
     - 0.658 to 0.801 ns, 0.314 to 0.361 ns
   * - mutants caught, default draw
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - lines and branches covered
     - 99.8%, 99.4%
     - 99.76%, 99.42%
   * - power on the workload, IR drop VDD / VSS
     - 87.0 mW, 0.25%
     - 83.8 mW, 0.31% / 0.29%
   * - cells (sign-off's count), scan flops, chains
     - 63,435, 16,997 in 2,124 to 2,125
     - 57,202, 16,501 in 2,062 to 2,063
   * - die, utilisation after routing
     - 2885.28 um x 1924.02 um, 55.70%
     - 2842.56 um x 1893.78 um, 55.86%
   * - DRC markers, router markers after the ECO
     - 0 (main rules only), 0
     - 0 (main and extra rules), 0

Own checks on the same database (``make own-checks`` in the clone):

.. code-block:: text

   clock trunks: 1707 nets, 0 unrouted, 0 segments off Metal4 and Metal5 beyond 1.5 um of a pin (0.000 um)
   padding: 29321 cells with five or more signal pins, 0 without a free site on each side
   reserved tracks: 91976 Metal5 shapes, 0 too near a reserved track (every 1.26 um from 0.63 um)
   product rules: PASS
   reserved_track_drc: PASS, 0 faults
   bypass_out: held 5a3c96e15a3c96e15a3c96e15a3c96e1 through 2575 shift cycles
   chain 7: 2062 flops + 1 lockup, OK (513 bits out after 2062 cycles)
   PASS: every chain shifts its pattern out after its length, and bypass_out holds
   PASS: no checked output is unknown after reset
   check_floorplan: die 2842.56 x 1893.78 um, core 2822.40 x 1878.66 um, cells 1462891 um2, macros 1299796 um2, utilization 52.10%
   check_floorplan: PASS, 0 faults

Hand-off in the same clone (``make -j 4 handoff``, 8 min 46 s):

.. code-block:: text

   check_lef: 927 signal pins, 2 supply pins with 74 TopMetal1 shapes, block 2842.56 x 1893.78 um
   check_lef: 34241 Metal5 shapes, least gap to a reserved wire 0.215 um
   check_lef: PASS
   check_gds: Metal5 325303.3 um2 drawn, 0.000 um2 only in the GDS, 0.000 um2 only in the abstract
   check_gds: PASS
   check_netlist: 296906 instances (218263 fill), 16501 scan flops in 8 chains of 2062 to 2063 cells, 1 lockup latches, 4139 clock tree buffers
   check_netlist: PASS
   figures: PASS, the hand-off SDC equals the working SDC

.. list-table:: Worst port slack in ns, clean-3: sign-off, and the Liberty view with the LEF as a black box
   :header-rows: 1

   * - Mode, corner
     - Sign-off input setup / hold
     - View input setup / hold
     - Sign-off output setup / hold
     - View output setup / hold
   * - func, slow
     - 1.4501 / 0.3144
     - 1.4736 / 0.3078
     - 1.8791 / 0.4872
     - 1.8688 / 0.4932
   * - func, typical
     - 2.3269 / 0.1767
     - 2.3268 / 0.1716
     - 2.7641 / 0.2800
     - 2.7585 / 0.2843
   * - func, fast
     - 2.8026 / 0.0781
     - 2.8013 / 0.0782
     - 3.2589 / 0.1663
     - 3.2556 / 0.1683
   * - scan, slow
     - 38.1743 / 0.3144
     - 38.1731 / 0.3078
     - 41.0381 / 0.4872
     - 41.0374 / 0.4932
   * - scan, typical
     - 39.6645 / 0.1767
     - 39.6638 / 0.1716
     - 41.4304 / 0.2799
     - 41.4295 / 0.2842
   * - scan, fast
     - 40.4848 / 0.0781
     - 40.4839 / 0.0782
     - 41.6514 / 0.1663
     - 41.6511 / 0.1683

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

The paths and slacks are those of run d2. Setup keeps 1.1 ns on the order-rule
precomputation from the window into the ring stop. For more hold margin on the
AXI reset input, the next step would be a hold aim of 0.1 ns for the input
ports in the ECO stage, which no check asks for now.

All three exit criteria hold on this rebuild: the workload's throughput of
26.595 Gbit/s against 26.59, no copy lost, and a latency of 39 cycles against
44. The release tag waits, because the outline goal on ``die_area_um2`` is not
yet among the locked limits.
