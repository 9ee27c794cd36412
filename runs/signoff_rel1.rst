Release 1.0: clean rebuild of the release commit
================================================

``make signoff THREADS=8 SIGNOFF_CORES=10`` ran in a fresh clone of commit
ae42f0b, the release commit, with an empty build folder and an empty home
folder (run rel-1). It synthesized the frozen RTL of 6aba453, took the netlist
through every layout stage to GDS, ran the whole sign-off against the locked
limits with the die-area goal, the kit's extra DRC rules included, and then the
project's own checks on the same database. ``make -j 4 handoff`` ran in the
same clone once the timing checks had finished. No commit was brought into the
clone between the build and the checks.

Against run clean-4 (commit f5b3d20), the release commit adds the copy of the
locked limits with the goal on ``die_area_um2`` (21411ec), the bench of
7d631b4 (contention rounds timed to the start stop's turn) and documents. The
RTL, constraints, flow and the rest of the sign-off configuration are those of
clean-4.

.. code-block:: text

   synthesis: exit 0 after 18 s
   route: exit 0 after 1300 s
   eco: exit 0 after 324 s
   PASS  slack        30 of 30 items passed, 517 s
   PASS  bench        16 of 16 items passed, 689 s
   PASS  gatesim      24 of 24 items passed, 2055 s
   PASS  mutants      2 of 2 items passed, 2280 s
   PASS  drc          3 of 3 items passed, 11411 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_egress_gbps=26.595 bench_copies_lost=0 bench_latency_cycles=39 synth_cells=57202
            die_area_um2=5.3832e+06 power_mw=83.847 setup_slack_ns=1.1035 hold_slack_ns=0.078144
   SIGNOFF PASS merestone_xbar: 30 passed; not applicable: frozen, rebuilt, levels, faults
   product rules: PASS
   reserved_track_drc: PASS, 0 faults
   PASS: every chain shifts its pattern out after its length, and bypass_out holds
   PASS: no checked output is unknown after reset
   check_floorplan: PASS, 0 faults

The whole report and the own checks' lines are in runs/excerpts/signoff_rel1.txt.
``make signoff`` took 3 h 50 min (wall clock): 30 min of flow, 3 h 10 min of
sign-off (21:30 to 00:41 UTC) and 10 min of own checks. DRC with the extra
rules took 11,411 s and was the last check to finish; its longest part, the
extra rules on the front end, ran on one thread for 10,066 s (8,524 s in
clean-4), with the hand-off and a CI run of the release commit sharing the
machine. The
``record`` check passed, so the figures of runs/signoff.csv (recorded in run
d2) agree with this run, and runs/signoff.csv was not renewed.

All three exit criteria hold on this one rebuild: sign-off within the frozen
outline (die area 5,383,183.28 um2 against the goal of 5,383,184 um2, checked by
the ``goals`` check), the product-rule report at 0 / 0 / 0 (clock trunk
segments off Metal4 and Metal5, unpadded cells with five or more pins, block
shapes on reserved Metal5 tracks), and the multicast workload with no copy lost
(26.595 Gbit/s, 0 lost, 39 cycles).

Layout stages
-------------

Printed by scripts/flow_report.py from the clone's build/flow:

.. code-block:: text

   stage        WNS slow (ns)  TNS slow (ns)  hold fast (ns)  overflow               router markers  utilization (%)  run time (s)
   2_floorplan                                                                                       52.03            2
   3_place      0.531          0.0                                                                                    19
   4_cts        0.047          0.0            0.1                                                    55.53            49
   5_1_grt      1.088          0.0            0.093           0 (385 over adjusted)                  55.77            34
   5_route      0.964          0.0            0.067           0 (349 over adjusted)  15              55.77            1300
   5_2_eco      0.839          0.0            0.089           0                      0               55.86            324
   6_final      0.839          0.0            0.089                                                  55.86            13

The synthesized netlist, the placed, clock-tree and final DEF, the final
netlist and the final SPEF are byte-identical to those of run clean-4; only the
time stamps inside the routed databases differ. The layout picture drawn from
the final DEF by scripts/layout_picture.py is byte-identical to doc/layout.png. The detailed route took 1,300 s
against clean-4's 1,478 s, with less load on the machine.

Worst paths of each mode
------------------------

Printed by runs/worst_paths.py from sign-off's timing reports
(build/signoff/full/timing). Logic levels are the cells of the data path
between the start and end points; the clock tree and the two registers are not
counted.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Corner
     - Slack
     - Logic levels
     - Start point
     - End point
   * - func, setup
     - slow
     - +1.1035 ns
     - 21
     - ``u_core.g_input[3].u_store.window[9]``
     - ``u_core.g_input[3].u_stop.order_blocked[38]``
   * - func, hold
     - fast
     - +0.0781 ns
     - 1 (the input buffer)
     - input ``axi_rst_n``
     - ``u_reset_axi.stage``
   * - scan, setup
     - slow
     - +21.9832 ns
     - 2 (hold delay cells)
     - ``scan_lockup_7`` (lockup latch)
     - ``g_input[7].u_ingress.word[31]`` (scan input)
   * - scan, hold
     - fast
     - +0.0781 ns
     - 1 (the input buffer)
     - input ``axi_rst_n``
     - ``u_reset_axi.stage``

Worst slacks at each corner, from the same reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - func
     - +1.1035 / +2.3269 / +2.8026 ns
     - +0.2256 / +0.1583 / +0.0781 ns
   * - scan
     - +21.9832 / +22.9379 / +23.4716 ns
     - +0.2256 / +0.1584 / +0.0781 ns

The worst paths between the two clocks' registers were timed again by
runs/cross_clock.tcl on the hand-off netlist, SPEF and functional SDC, one
corner a session:

.. code-block:: text

   xclk slow clk->axi_clk setup 3.0715 u_reset_csr.reset_n_out$_DFF_P_/Q u_axi.s_axi_rdata[21]$_SDFFE_PP0P_/D
   xclk slow clk->axi_clk hold 0.8718 u_csr.access_read_data[26]$_SDFFE_PP0P_/Q u_axi.s_axi_rdata[26]$_SDFFE_PP0P_/D
   xclk slow axi_clk->clk setup 1.1941 u_axi.access_address[7]$_DFFE_PP_/Q u_csr.access_read_data[13]$_SDFFE_PP0P_/D
   xclk slow axi_clk->clk hold 1.1045 u_axi.access_request$_SDFFE_PP0P_/Q u_csr.access_response_code[1]$_SDFFE_PP0P_/D
   xclk typ clk->axi_clk setup 4.9868 u_reset_csr.reset_n_out$_DFF_P_/Q u_axi.s_axi_rdata[21]$_SDFFE_PP0P_/D
   xclk typ clk->axi_clk hold 0.4472 u_csr.access_read_data[26]$_SDFFE_PP0P_/Q u_axi.s_axi_rdata[26]$_SDFFE_PP0P_/D
   xclk typ axi_clk->clk setup 3.9987 u_axi.access_address[11]$_DFFE_PP_/Q u_csr.access_read_data[13]$_SDFFE_PP0P_/D
   xclk typ axi_clk->clk hold 0.5000 u_axi.access_request$_SDFFE_PP0P_/Q u_csr.access_response$_SDFFE_PP0P_/D
   xclk fast clk->axi_clk setup 6.0731 u_reset_csr.reset_n_out$_DFF_P_/Q u_axi.s_axi_rdata[21]$_SDFFE_PP0P_/D
   xclk fast clk->axi_clk hold 0.1655 u_csr.access_read_data[6]$_SDFFE_PP0P_/Q u_axi.s_axi_rdata[6]$_SDFFE_PP0P_/D
   xclk fast axi_clk->clk setup 5.4869 u_axi.access_address[11]$_DFFE_PP_/Q u_csr.access_read_data[3]$_SDFFE_PP0P_/D
   xclk fast axi_clk->clk hold 0.1753 u_axi.access_request$_SDFFE_PP0P_/Q u_csr.access_response$_SDFFE_PP0P_/D

Against run clean-4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-4 (f5b3d20)
     - rel-1 (ae42f0b)
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - goals
     - 3 of 3 (throughput, copies lost, latency)
     - 4 of 4 (the same three and die area)
   * - setup slack, func, slow / typical / fast
     - +1.103 / +2.327 / +2.803 ns
     - +1.103 / +2.327 / +2.803 ns
   * - hold slack, func, slow / typical / fast
     - +0.226 / +0.158 / +0.078 ns
     - +0.226 / +0.158 / +0.078 ns
   * - setup slack, scan, slow
     - +21.98 ns
     - +21.98 ns
   * - worst hold and setup between the clocks' registers
     - +0.1655 ns (fast), +1.1941 ns (slow)
     - +0.1655 ns (fast), +1.1941 ns (slow)
   * - SRAM clock lead, slow (window 0.55 to 0.9 ns), fast
     - 0.658 to 0.801 ns, 0.314 to 0.361 ns
     - 0.658 to 0.801 ns, 0.314 to 0.361 ns
   * - throughput, copies lost, latency
     - 26.595 Gbit/s, 0, 39 cycles
     - 26.595 Gbit/s, 0, 39 cycles
   * - die area
     - 5,383,183.28 um2
     - 5,383,183.28 um2
   * - cells (sign-off's count), scan flops, chains
     - 57,202, 16,501 in 2,062 to 2,063
     - 57,202, 16,501 in 2,062 to 2,063
   * - utilisation after routing
     - 55.86%
     - 55.86%
   * - power on the workload, IR drop VDD / VSS
     - 83.8 mW, 0.31% / 0.29%
     - 83.8 mW, 0.31% / 0.29%
   * - mutants caught, default draw
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20 (the same survivors)
   * - lines and branches covered
     - 99.76%, 99.42%
     - 99.76%, 99.42%
   * - bench run time in sign-off
     - 48 s
     - 50 s
   * - DRC markers (main and extra rules), router markers after the ECO
     - 0 with 862 rules, 0
     - 0 with 862 rules, 0
   * - reserved-track shapes, Metal5 shapes checked
     - 0 of 91,981
     - 0 of 91,981
   * - ``make signoff`` wall clock, DRC
     - 3 h 27 min, 10,040 s
     - 3 h 50 min, 11,411 s
   * - ``make -j 4 handoff``
     - 11 min 20 s
     - 11 min 49 s

Hand-off
--------

``make -j 4 handoff`` in the clone took 11 min 49 s and passed every read-back.

.. code-block:: text

   check_lef: PASS
   check_gds: PASS
   check_netlist: 296906 instances (218263 fill), 16501 scan flops in 8 chains of 2062 to 2063 cells, 1 lockup latches, 4139 clock tree buffers
   check_netlist: PASS
   figures: PASS, the hand-off SDC equals the working SDC

Not checked
-----------

Density was not checked, as sign-off notes: it belongs to the filled chip. The
chip-level reserved-track check needs the chip layout. The other items that stay
open are listed in the release record (Releases, Release 1.0).
