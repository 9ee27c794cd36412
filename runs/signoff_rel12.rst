Release 1.2: the three layouts
==============================

``make -j 2 signoff THREADS=8 SIGNOFF_CORES=14`` ran in a fresh clone of
commit e31f27d with an empty build folder and an empty home folder (run
rel-1.2). It synthesized the frozen release 1.0 RTL and took it through every
layout stage to GDS, patched a copy of the sources for release 1.1, ran the
ECO stage on the routed 1.0 database, built the 136.08 MHz grade's source
folder from the patched copy, synthesized it from there and took it through
its floorplan, the locked layout stages, its ECO stage and its timing stage.
It then signed off the three layouts, at most two at once on seven cores each:
release 1.0 (signoff/merestone_xbar.toml, build/signoff/full) and the grade
(signoff/merestone_xbar_136.toml, build/signoff/grade136) from 16:37 UTC, and
release 1.1 (signoff/merestone_xbar_eco.toml, build/signoff/eco) from 18:14,
when the grade's run ended. It ran the project's own checks on the three
databases after that.

The grade's run failed one check, ``record``: runs/signoff.csv at e31f27d had
no row for ``merestone_xbar-136`` ("run once with --record, and commit it").
Every other check of that run passed. ``signoff run
signoff/merestone_xbar_136.toml --record -j 7 --out
build/signoff/grade136_record`` then ran in the same clone from 18:29, beside
the ECO's run, on the same layout and sources, passed every check and wrote
the grade's figures into runs/signoff.csv, which commit c6ba9f9 adds to the
repository unchanged. No other file of the clone changed, and no commit was
brought into it. ``make -j 2 handoff`` ran in the same clone after the own
checks, with the grade's sign-off figures taken from the ``--record`` run.

.. code-block:: text

   layout stages (make -j 2, the 1.0 and grade stages side by side)
   synthesis: exit 0 after 12 s             (release 1.0; the ECO copy 12 s, the grade 13 s)
   route: exit 0 after 980 s                grade136 route: exit 0 after 987 s
   eco: exit 0 after 312 s                  grade136 eco: exit 0 after 303 s
   finish: exit 0 after 6 s                 grade136 finish: exit 0 after 6 s
   eco_output_enable: exit 0 after 23 s     grade136 eco: exit 0 after 8 s (the grade's ECO stage)
                                            grade136 timing: exit 0 after 8 s, 6 s (func, scan)
   sign-off runs took 191 min, peak used memory 47359 MB
   sign-off full: exit 0, SIGNOFF PASS merestone_xbar: 30 passed; not applicable: frozen, rebuilt, levels, faults
   sign-off grade136: exit 1, SIGNOFF FAIL merestone_xbar-136 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   sign-off eco: exit 0, SIGNOFF PASS merestone_xbar-eco: 32 passed; not applicable: rebuilt, levels
   the grade's --record run (build/signoff/grade136_record.log)
   SIGNOFF PASS merestone_xbar-136: 30 passed; not applicable: rebuilt, levels, faults, record

Every check line, figure and verdict of the four runs, the own checks' lines
and the SHA-256 sums of this run's files are in runs/excerpts/signoff_rel12.txt.

Time and memory
---------------

The layout stages took 24 min (16:13 to 16:37), with the release 1.0 and the
grade's stages side by side. The sign-off runs of ``make signoff`` took
191 min: release 1.0 and the grade each about 97 min, DRC with the extra
rules the longest check in each (5,784 s and 5,834 s), and the ECO's 94 min
after them; the own checks of the three layouts took 14 min after that
(19:48 to 20:02).
``make signoff`` sampled the machine's used memory every 30 s
(build/signoff/memory.txt): the most was 45.97 GB of 48.3 GB while release
1.0 and the grade ran side by side (at 17:11, in their mutant runs), and
47.36 GB while the ECO's run and the grade's ``--record`` run did (at 18:47,
in the ECO's mutant runs). 0.4 GB of the machine's swap file were in use
during the first pair. Beside them ran only a trial hand-off of the grade from
the working tree (16:40 to 16:53, before the first peak) and three short
timing sessions at 19:17, after the second.

The 1.0 and ECO layouts against run rel-1.1
-------------------------------------------

The files of rel-1.1 whose SHA-256 sums runs/excerpts/signoff_rel11.txt keeps
were compared with this run's. The synthesized netlists, the 1.0 DEFs of every
stage but the first detailed route, the 1.0 final DEF, netlist and SPEF, and
the ECO's patch, DEF, netlist, SPEF, chain list and cell list are the same
byte for byte. The first detailed route (5_route) differs: run beside the
grade's route, its antenna rounds, whose later routes stop after 300 s of
wall time, left 5 antenna nets where rel-1.1's left none; the hold-buffer
route after it cleared them and gave the same layout as rel-1.1. The GDS
files differ only in their time stamps. The sign-off figures of both
configurations equal rel-1.1's, and their ``record`` checks passed.

The grade
---------

Layout stages of the grade, printed by scripts/flow_report.py from the clone's
build/grade136/flow; every figure, and the final DEF byte for byte, equal
those of run grade-1 (runs/grade_1.rst):

.. code-block:: text

   stage        WNS slow (ns)  TNS slow (ns)  hold fast (ns)  overflow                router markers  utilization (%)
   2_floorplan                                                                                        52.07
   3_place      -0.001         -0.001
   4_cts        0.081          0.0            0.1                                                     55.4
   5_1_grt      0.358          0.0            0.1             0 (986 over adjusted)                   55.68
   5_route      0.383          0.0            0.054           0 (1001 over adjusted)  11              55.69
   5_2_eco      0.445          0.0            0.093           0                       0               55.74
   6_final      0.445          0.0            0.093                                                   55.74
   6_1_eco                                                                            0               55.74
   6_1_eco.json: 1 of 1,802 trunk nets off its layers, routed again; 1 clock buffer sized; 0 markers, antennas, wiring faults

Sign-off's slack per mode and corner (the ``--record`` run; the first run's
are the same):

.. code-block:: text

   mode  check  corner  slack (ns)  logic levels  start  end
   func  setup  slow_1p08V_125C  +0.4170  3  axi_rst_n  u_reset_csr_axi.stage$_DFF_P_
   func  hold  fast_1p32V_m40C  +0.0744  0  u_csr.g_port[1].g_outcome[3].count[15]$_SDFF_PP0_  u_csr.g_port[1].g_outcome[0].count[15]$_SDFF_PP0_
   scan  setup  slow_1p08V_125C  +22.0221  2  scan_lockup_7  g_input[6].u_ingress.word[21]$_DFF_P_
   scan  hold  fast_1p32V_m40C  +0.0744  0  u_csr.g_port[1].g_outcome[3].count[15]$_SDFF_PP0_  u_csr.g_port[1].g_outcome[0].count[15]$_SDFF_PP0_
   setup func +0.4170 / +1.2265 / +1.6548 ns (slow / typ / fast), hold func +0.2093 / +0.1537 / +0.0744 ns
   setup scan +22.0221 / +22.9829 / +23.5259 ns, hold scan +0.2095 / +0.1539 / +0.0744 ns

The grade's timing stage against sign-off on the same database:

.. list-table::
   :header-rows: 1

   * - Path (func)
     - Timing stage (grade136/timing.tcl)
     - Sign-off
   * - worst setup, slow corner: ``axi_rst_n`` to ``u_reset_csr_axi.stage``
     - +0.369 ns
     - +0.417 ns
   * - worst hold, fast corner
     - +0.062 ns (``g_input[7].u_ingress.write_data[11]`` into the 512x64
       SRAM of input 7)
     - +0.074 ns (``u_csr`` counter bits, a path of no cells)
   * - scan setup, slow corner
     - +21.984 ns
     - +22.022 ns

The stage reads 0.01 to 0.05 ns less than sign-off. The paths that the plan
names, from the stage at the slow corner: the ring's order-rule
precomputation +1.015 ns, the csr read data from ``u_axi.access_address``
+0.823 ns and from the core reset +1.512 ns, the 512x64 read +0.667 ns.

Between the two clocks' registers, timed by runs/cross_clock.tcl on the
grade's hand-off netlist, SPEF and functional SDC, one corner a session:

.. code-block:: text

   slow clk->axi_clk setup  2.7496  u_reset_csr.reset_n_out$_DFF_P_/Q -> u_axi.s_axi_rdata[16]$_SDFFE_PP0P_/D
   slow clk->axi_clk hold   0.7533  u_csr.access_read_data[21]$_SDFFE_PP0P_/Q -> u_axi.s_axi_rdata[21]$_SDFFE_PP0P_/D
   slow axi_clk->clk setup  0.9306  u_axi.access_address[11]$_DFFE_PP_/Q -> u_csr.access_read_data[9]$_SDFFE_PP0P_/D
   slow axi_clk->clk hold   0.8904  u_axi.access_write_data[2]$_DFFE_PP_/Q -> u_csr.output_enable[2]$_SDFFE_PP1P_/D
   typ  clk->axi_clk setup  4.2975  u_reset_csr.reset_n_out$_DFF_P_/Q -> u_axi.s_axi_rdata[16]$_SDFFE_PP0P_/D
   typ  clk->axi_clk hold   0.3510  u_csr.access_read_data[21]$_SDFFE_PP0P_/Q -> u_axi.s_axi_rdata[21]$_SDFFE_PP0P_/D
   typ  axi_clk->clk setup  3.2734  u_axi.access_address[11]$_DFFE_PP_/Q -> u_csr.access_read_data[9]$_SDFFE_PP0P_/D
   typ  axi_clk->clk hold   0.3737  u_axi.access_write_data[2]$_DFFE_PP_/Q -> u_csr.output_enable[2]$_SDFFE_PP1P_/D
   fast clk->axi_clk setup  5.1962  u_reset_csr.reset_n_out$_DFF_P_/Q -> u_axi.s_axi_rdata[29]$_SDFFE_PP0P_/D
   fast clk->axi_clk hold   0.1050  u_csr.access_read_data[26]$_SDFFE_PP0P_/Q -> u_axi.s_axi_rdata[26]$_SDFFE_PP0P_/D
   fast axi_clk->clk setup  4.5485  u_axi.access_address[11]$_DFFE_PP_/Q -> u_csr.access_read_data[9]$_SDFFE_PP0P_/D
   fast axi_clk->clk hold   0.1016  u_axi.access_write_data[9]$_DFFE_PP_/Q -> u_csr.class_limit[8]$_SDFFE_PP0P_/D

Other figures of the grade's sign-off: 57,385 cells by sign-off's count
(55,462 logic cells, 16,767 registers) against the ceiling of 62,000; power
97.12 mW on the workload at the typical corner (83.85 mW for release 1.0);
static drop 0.30% (VDD) and 0.33% (VSS); insertion delay 1.734 ns, clock skew
0.275 ns, port skew 0.132 ns and clock slew 52.3 ps at their worst corners;
bench 31.025 Gbit/s, 0 copies lost, 39 cycles, 26.2 s of simulation; mutants
29 of 30 and 17 of 20, with release 1.1's survivors; coverage 99.76% of lines
and 99.42% of branches; DRC 0 markers with 862 rules; LVS clean with 296,295
instances. The frozen check against build/flow/6_final.def of the same run
printed 0 changes of ports, pins, pin order and outline, and counts the new
layout's placement apart (61,288 cells moved, 89,620 nets routed anew), which
the grade does not keep.

Hand-off
--------

``make -j 2 handoff SIGNOFF_DIR=build/signoff/grade136_record`` in the same
clone (20:02 to 20:10, 7 min 33 s) built every view of the grade into
build/handoff-1.2/ and read each one back:

.. code-block:: text

   clocks of build/grade136/src/design.json: clk 7.349, axi_clk 14.698 ns
   create_clock -name clk -period 7.349 [get_ports {clk}]
   create_clock -name axi_clk -period 14.698 [get_ports {axi_clk}]
   check_lef: 35177 Metal5 shapes, least gap to a reserved wire 0.215 um
   check_lef: PASS
   check_gds: PASS
   check_netlist: 296295 instances (218037 fill), 16509 scan flops in 8 chains of 2063 to 2064 cells, 1 lockup latches, 4259 clock tree buffers
   check_netlist: PASS
   figures: PASS, the hand-off SDC equals the working SDC in grade136/constraints

The hand-off, working and sign-off rows of the figures table agree within
1 ps at every corner in both modes (func slow setup +0.4172, +0.4172 and
+0.4170 ns); the Liberty views, read in a wrapper with the resolved SDC, give
+0.4215 ns.

CI
--

``.ci/run`` in a fresh clone of c6ba9f9 under an empty home folder, beside the
own checks and the hand-off of this run, took 13 min (19:56 to 20:09):

.. code-block:: text

   == function checks: pass
   == function checks of the output-enable ECO: pass
   == design check and bench of the 136.08 MHz grade: pass
   == flow to global placement: pass
   == early sign-off on the placed layout: pass
   == equivalence of the placed netlist: pass
   == floorplan and scan targets: pass
   == flow of the 136.08 MHz grade to global placement: pass
   == early sign-off on the grade's placed layout: pass
   == floorplan and scan targets of the grade: pass
   ci: 10 passed, 0 failed
