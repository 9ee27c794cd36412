Release candidate: clean rebuild at depth 2 with SIGNOFF PASS
=============================================================

``make signoff`` ran in a fresh clone of commit f5b3d20, at eight threads for
the flow and ``SIGNOFF_CORES=10``, with an empty home folder (run clean-4). It
synthesized the frozen RTL of 6aba453, took the netlist through every layout
stage to GDS, ran the whole sign-off with the kit's extra DRC rules and then
the project's own checks on the same database. ``make -j 4 handoff`` ran in the
same clone once the timing checks had finished. No commit was brought into the
clone between the build and the checks. The RTL, constraints, flow and
sign-off configuration of f5b3d20 are those of 3c218aa (run clean-3). The bench
differs by the start value of the contention monitor's watch lists (ec23571).

.. code-block:: text

   synthesis: exit 0 after 20 s
   route: exit 0 after 1478 s
   eco: exit 0 after 326 s
   PASS  slack        30 of 30 items passed, 503 s
   PASS  bench        16 of 16 items passed, 1414 s
   PASS  gatesim      24 of 24 items passed, 1849 s
   PASS  mutants      2 of 2 items passed, 2142 s
   PASS  drc          3 of 3 items passed, 10040 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_egress_gbps=26.595 bench_copies_lost=0 bench_latency_cycles=39 synth_cells=57202
            power_mw=83.847 setup_slack_ns=1.1035 hold_slack_ns=0.078144
   SIGNOFF PASS merestone_xbar: 30 passed; not applicable: frozen, rebuilt, levels, faults
   product rules: PASS
   reserved_track_drc: PASS, 0 faults
   PASS: every chain shifts its pattern out after its length, and bypass_out holds
   PASS: no checked output is unknown after reset
   check_floorplan: PASS, 0 faults

The whole report and the own checks' lines are in runs/excerpts/signoff_clean4.txt.
``make signoff`` took 3 h 27 min (wall clock), 2 h 48 min of it in sign-off.
DRC with the extra rules took 10,040 s, and its longest part, the extra rules
on the front end, ran on one thread for 8,524 s. Other runs shared the machine
during that time, which made the run 17 minutes longer than clean-3. The
``record`` check passed, so the figures of runs/signoff.csv (recorded in run
d2) agree with this run.

The synthesized netlist is byte-identical to that of runs d2 and clean-3, and
every timing figure agrees with clean-3 within 1 ps. The worst paths between
the clock domains' registers were timed again on the hand-off netlist and SPEF
with the hand-off SDC, one corner a session: hold +0.1655 ns at the fast corner
(``u_csr.access_read_data[6]`` to ``u_axi.s_axi_rdata[6]``) and setup +1.1941 ns
at the slow corner (``u_axi.access_address[7]`` to
``u_csr.access_read_data[13]``). The bench took 48 s in sign-off, with the
hand-off running beside it. The ECO reroutes a few
nets differently from run to run, which moves the count of Metal5 shapes by a
few (91,981 against 91,976).

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-2 (depth 4)
     - clean-4 (depth 2)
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

All three exit criteria hold on this rebuild: the workload's throughput of
26.595 Gbit/s against 26.59, no copy lost, and a latency of 39 cycles against
44.

Hand-off
--------

``make -j 4 handoff`` in the clone took 11 min 20 s and passed every read-back.
The LEF has 927 signal pins in the floorplan's orders and its Metal5 and
TopMetal1 shapes equal the GDS's. The netlist holds 16,501 scan flops in eight
chains of 2,062 to 2,063 cells with one lockup latch. The hand-off SDC gives
the working SDC's slacks at every corner in both modes. The worst port slacks
of the Liberty views, read with the LEF as a black box, equal those of clean-3
to 0.1 ps, within 24 ps of sign-off's with the derates applied (the table in
runs/signoff_clean3.rst holds for this run).

The clock arrivals of the hand-off come from one session with all three
corners loaded. A copy of the constraint writer with only the fast corner gave
the same fast-corner arrivals on the clean-3 views (clk: mean 0.8262 ns, 0.7579
to 0.8838 ns; axi_clk: mean 0.7969 ns, 0.7664 to 0.8033 ns), so the loaded
slow corner does not leak into them. The design has no generated clock. Each
Liberty view is written in a session of its own.

Bench after the run
-------------------

Commit 631648c, merged after the run, adds four contention rounds timed to the
start stop's turn (runs/mutants_d2.rst). They catch the ``usable`` survivor of
seed 3 and the ``window_hold`` survivor of seed 2. The tests of 7d631b4 were
then run against the netlists and layout of clean-4 in a clone of 7d631b4 with
clean-4's synthesized netlist and ``-D layout`` on clean-4's layout (run
bench-clean4):

.. code-block:: text

   signoff run signoff/merestone_xbar.toml --only lock,design,bench,coverage,mutants,gatesim -D layout=... -j 6
   PASS  bench        16 of 16 items passed, 620 s
           note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 978 s
   PASS  gatesim      24 of 24 items passed, 1425 s
   PASS  mutants      2 of 2 items passed, 1685 s
   figures: bench_egress_gbps=26.595 bench_copies_lost=0 bench_latency_cycles=39
   SIGNOFF PARTIAL merestone_xbar (not signed off): 6 passed; not run: size, equiv, ...

``make bench-four-state`` on 7d631b4 passed all twelve runs. That partial run
is no sign-off: the signed-off commit stays f5b3d20, and later commits change
only the bench and documents.

Worst paths
-----------

The worst paths are those of runs d2 and clean-3: setup in func at the slow
corner from ``u_core.g_input[3].u_store.window[9]`` to
``u_core.g_input[3].u_stop.order_blocked[38]`` (31 cells, +1.103 ns), hold at
the fast corner from ``axi_rst_n`` to ``u_reset_axi.stage`` in both modes (18
cells, +0.078 ns), and scan setup from ``scan_lockup_7`` to
``g_input[7].u_ingress.word[31]`` (19 cells, +21.98 ns). The next step for
more hold margin on the AXI reset input would be a hold aim of 0.1 ns for the
input ports in the ECO stage, which no check asks for now.

Not checked
-----------

Density was not checked, as sign-off notes. It belongs to the filled chip. The
release tag waits for the outline goal on ``die_area_um2`` in the locked
limits, which is not there.
