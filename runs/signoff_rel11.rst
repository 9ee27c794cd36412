Release 1.1: clean rebuild of both layouts
==========================================

``make signoff THREADS=8 SIGNOFF_CORES=14`` ran in a fresh clone of commit
dd132a0, the release commit, with an empty build folder and an empty home
folder (run rel-1.1). It synthesized the frozen release 1.0 RTL, took the
netlist through every layout stage to GDS, patched a copy of the sources with
eco/rtl.patch and eco/bench.patch, synthesized the patched RTL, ran the ECO
stage (flow/eco_output_enable.tcl) on the routed 1.0 database of the same run,
and signed off both layouts side by side on seven cores each: release 1.0 with
signoff/merestone_xbar.toml into build/signoff/full, release 1.1 with
signoff/merestone_xbar_eco.toml into build/signoff/eco. It then ran the
project's own checks on both databases. No commit was brought into the clone
between the build and the checks.

The first ``make signoff`` in the clone (10:47 to 12:13 UTC) built every layout
and started both sign-off runs at 11:13. At 11:45 the kernel's out-of-memory
killer ended the ECO's sign-off process (9.8 GB resident), while a CI run and
``make -j 4 handoff`` shared the machine's 47 GB, which has no swap. Every
check of both runs that had ended by then had passed. That invocation was
stopped at 12:13, and ``make signoff`` with the same arguments was run again
in the same clone at 12:14. Its layout stages were up to date by their input
stamps and did not run again, so both sign-off runs and the own checks of the
second invocation read the layouts built by the first; every verdict and
figure below comes from the second invocation. It ran with a 24 GB swap file
added to the machine, of which 0.6 GB came to be used, and nothing else ran
beside it until the timing checks of both runs had ended. ``make -j 2
handoff`` and then ``make -j 2 handoff HANDOFF_LAYOUT=release-1.0`` ran in the
same clone after that, beside the rest of the two sign-off runs.

An earlier attempt at commit d4b5207 (run rel-1.1a) ran on another machine,
which was shut down before its DRC ended. Its build went as far as the
hand-off, and every check but DRC and the ECO's faults had passed; it is not
a sign-off and only its layout figures are used below. The commits from
d4b5207 to dd132a0 change the reference model's patch (eco/model.patch, with
``make eco-reference-model``), the order of the steps in scripts/ci.sh, runs/,
doc/ and the README; nothing that ``make signoff`` reads.

.. code-block:: text

   first make signoff (layout stages)
   synthesis: exit 0 after 12 s
   route: exit 0 after 950 s
   eco: exit 0 after 314 s
   eco_output_enable: exit 0 after 32 s
   second make signoff, release 1.0 (build/signoff/full.log)
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  bench        16 of 16 items passed, 486 s
   PASS  slack        30 of 30 items passed, 491 s
   PASS  gatesim      24 of 24 items passed, 1940 s
   PASS  mutants      2 of 2 items passed, 2504 s
   PASS  drc          3 of 3 items passed, 5791 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS merestone_xbar: 30 passed; not applicable: frozen, rebuilt, levels, faults
   second make signoff, release 1.1 (build/signoff/eco.log)
   PASS  frozen       5 of 5 items passed, 537 s
   PASS  slack        30 of 30 items passed, 597 s
   PASS  equiv        6 of 6 items passed, 698 s
   PASS  bench        16 of 16 items passed, 796 s
   PASS  gatesim      24 of 24 items passed, 1917 s
   PASS  mutants      2 of 2 items passed, 2458 s
   PASS  drc          3 of 3 items passed, 5891 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 484 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS merestone_xbar-eco: 32 passed; not applicable: rebuilt, levels
   own checks of release 1.0, then of release 1.1 (each line printed once for each)
   product rules: PASS
   reserved_track_drc: PASS, 0 faults
   PASS: every chain shifts its pattern out after its length, and bypass_out holds
   PASS: no checked output is unknown after reset
   check_floorplan: PASS, 0 faults
   signoff: both verdicts SIGNOFF PASS, every own check passed

Every check line, figure, verdict and note of both runs, and the own checks'
lines, are in runs/excerpts/signoff_rel11.txt. The second ``make signoff`` took 1 h 58 min (12:14 to 14:12 UTC): 1 h 39 min for
the release 1.0 sign-off and 1 h 49 min for the ECO's, side by side, with DRC
and its extra rules the longest check (5,791 s and 5,891 s) and the ECO's
faults check after it, and then 10 min for the own checks of both layouts. The
layout stages of the first
invocation took 26 min. The ``record`` check of each configuration passed, so
the figures of runs/signoff.csv (recorded in runs d2 and eco-4) agree with this
run, and runs/signoff.csv was not renewed.

Layout stages of release 1.0
----------------------------

Printed by scripts/flow_report.py from the clone's build/flow:

.. code-block:: text

   stage        WNS slow (ns)  TNS slow (ns)  hold fast (ns)  overflow               router markers  utilization (%)  run time (s)
   2_floorplan                                                                                       52.03            3
   3_place      0.531          0.0                                                                                    14
   4_cts        0.047          0.0            0.1                                                    55.53            41
   5_1_grt      1.088          0.0            0.093           0 (385 over adjusted)                  55.77            21
   5_route      0.964          0.0            0.067           0 (349 over adjusted)  14              55.77            950
   5_2_eco      0.839          0.0            0.089           0                      0               55.86            314
   6_final      0.839          0.0            0.089                                                  55.86            6

The 1.0 database against run rel-1
----------------------------------

The files of run rel-1 stayed on the machine that built them, so this run is
compared with rel-1 through the figures that runs/signoff_rel1.rst,
runs/signoff.csv and doc/layout.png at the release 1.0 commit keep. Every
figure up to global routing is the same. The detailed route is not: it left 14
router markers where rel-1 left 15, and from there the routed layouts differ.

.. list-table::
   :header-rows: 1

   * - Item
     - rel-1 (ae42f0b)
     - rel-1.1 (dd132a0)
   * - synthesized netlist
     - 57,202 cells by sign-off's count, 55,078 logic cells
     - 57,202 and 55,078 (``size``); the layout stages up to global routing
       print the same slack, overflow and utilization
   * - first detailed route (5_route)
     - 15 markers, WNS 0.964 ns, hold 0.067 ns
     - 14 markers, WNS 0.964 ns, hold 0.067 ns
   * - hold-buffer route (5_2_eco), final DEF
     - 0 markers, WNS 0.839 ns, utilization 55.86%
     - 0 markers, WNS 0.839 ns, utilization 55.86%; the wires differ, and the
       layout picture of the final DEF differs from rel-1's in 36,679 of
       393,640 pixels, spread over the core, with no change that the eye sees
   * - final netlist
     - 16,501 scan flops in chains of 2,062 to 2,063
     - the same. The hand-off of the 1.0 layout (``make -j 2 handoff
       HANDOFF_LAYOUT=release-1.0``) counts 296,906 instances (218,263 fill)
       and 4,139 clock tree buffers, and its abstract 34,242 Metal5 shapes,
       as in rel-1
   * - SPEF, slack per corner
     - setup func +1.1035 / +2.3269 / +2.8026 ns, hold +0.2256 / +0.1583 /
       +0.0781 ns
     - setup func +1.1036 / +2.3269 / +2.8026 ns, hold +0.2256 / +0.1583 /
       +0.0781 ns
   * - Metal5 shapes checked by the rule report
     - 91,981
     - 91,981, and 29,321 padded cells, as in rel-1
   * - sign-off figures (``record``, against runs/signoff.csv)
     - pass
     - pass; setup +1.1036 ns recorded as +1.1035 ns, every other figure
       equal, power 83.847 mW

The first detailed route has no time limit and runs on 8 threads in both
runs. Run rel-1.1a, on the machine that built rel-1, left 15 markers there as
rel-1 did, with the same placed, clock-tree and routed DEF as rel-1; a
rebuild of release 1.0 on another machine (from a fresh clone of 15a7000) left
14, as this run does, but counted 91,976 Metal5 shapes where this run and
rel-1 count 91,981. The detailed router's result therefore follows the
machine, at a fixed thread count; which part of the machine it follows was not
found. The hold-buffer route after it has a wall-time limit of 300 s
(tools/pnr_hooks.tcl, ``route_options``), so its result also follows the
machine's speed: in rel-1.1a it left 15 markers after the limit where rel-1
left 18, and 8 of 79,664 nets were wired differently in the final layout. Both
routes are part of the frozen 1.0 scripts and stay as they are. The ECO's
frozen start is the 1.0 database of the same run, build/flow/6_final.def.

The SHA-256 sums of this run's 1.0 and ECO files are in
runs/excerpts/signoff_rel11.txt, so a later rebuild can be compared byte for
byte.

The ECO stage
-------------

The stage ran in 29 s (32 s with its start-up) on build/flow/6_final.odb of
this run and wrote build/eco/flow/7_eco.*. Its figures are those of run eco-4,
whose 1.0 layout was rel-1's: the same 339 added cells, 553 routed nets, chain
positions and distances, and the same red pixels in the picture of the added
cells below. The files of eco-4 were not kept, so the patch and the netlist
were not compared byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-1.1
   * - cells added (patch, design repair, timing repair)
     - 339 (292 logic and 8 flops, 38 buffers, 1 hold buffer)
   * - 1.0 cells moved, resized or removed
     - 0
   * - nets routed again
     - 553 by the stage; sign-off's ``frozen`` check counts 782
       nets whose wires changed
   * - new flops
     - 8, on five clock leaves and three scan enable nets that had room under
       the fanout of 8; one in each chain, after position 338 to 683, chain 7
       after its lockup latch
   * - router markers after the ECO's route, antenna faults
     - 0, 0
   * - product-rule report in the stage, before and after routing
     - 0 / 0 / 0; 29,373 padded cells, 93,438 Metal5 shapes
   * - utilization
     - 55.93% (55.86% before)

Slack per mode and corner, before the ECO (the 1.0 layout, build/signoff/full)
and after it (the ECO layout, build/signoff/eco), from sign-off's timing
reports:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slow / typical / fast, 1.0
     - Slow / typical / fast, ECO
   * - func, setup
     - +1.1036 / +2.3269 / +2.8026 ns
     - +0.4762 / +2.3248 / +2.8012 ns
   * - func, hold
     - +0.2256 / +0.1583 / +0.0781 ns
     - +0.2258 / +0.1581 / +0.0782 ns
   * - scan, setup
     - +21.9832 / +22.9379 / +23.4716 ns
     - +21.9873 / +22.9405 / +23.4734 ns
   * - scan, hold
     - +0.2256 / +0.1584 / +0.0781 ns
     - +0.2258 / +0.1582 / +0.0782 ns

Frozen figures
~~~~~~~~~~~~~~

From sign-off's ``frozen`` check of the ECO configuration, which compares
the ECO layout with build/flow/6_final.def of the same run:

.. code-block:: text

   PASS  ports       0 changes
   PASS  pins        0 changes
   PASS  pin_order   0 changes
   PASS  outline     0 changes
   PASS  placement   0 changes
   figures: cells_added 339 cells_removed 0 cells_resized 0 cells_moved 0 nets_rerouted 782

Worst paths through the new cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path of the ECO layout at the slow corner runs from the core
reset's register through the 1.0 read multiplexer of ``csr`` and the
override's gates into ``access_read_data[1]`` (22 logic levels, +0.4762 ns).
The stage's own report (build/eco/flow/7_eco.new_paths, its own extraction
without OCV, slack in ns) lists the five worst setup paths that start at a new
flop and the five worst hold paths through new cells:

.. code-block:: text

   setup slow   1.63  u_csr.output_enable[3]$_SDFFE_PP1P_ -> g_input[0].u_ingress.table_good$_SDFFE_PP0P_
   setup slow   1.90  u_csr.output_enable[1]$_SDFFE_PP1P_ -> g_input[3].u_ingress.table_good$_SDFFE_PP0P_
   setup slow   1.95  u_csr.output_enable[3]$_SDFFE_PP1P_ -> g_input[0].u_ingress.take_request$_SDFF_PP0_
   setup slow   2.01  u_csr.output_enable[3]$_SDFFE_PP1P_ -> g_input[2].u_ingress.table_good$_SDFFE_PP0P_
   setup slow   2.16  u_csr.output_enable[3]$_SDFFE_PP1P_ -> g_input[2].u_ingress.take_request$_SDFF_PP0_
   hold  fast   0.21  u_axi.access_address[4]$_DFFE_PP_ -> u_csr.access_read_data[11]$_SDFFE_PP0P_
   hold  fast   0.23  u_axi.access_write_data[5]$_DFFE_PP_ -> u_csr.output_enable[5]$_SDFFE_PP1P_
   hold  fast   0.26  u_axi.access_write_data[0]$_DFFE_PP_ -> u_csr.output_enable[0]$_SDFFE_PP1P_
   hold  fast   0.26  g_input[3].u_ingress.unsynced$_SDFFE_PP0P_ -> g_input[3].u_ingress.take_request$_SDFF_PP0_
   hold  fast   0.27  u_axi.access_write_data[4]$_DFFE_PP_ -> u_csr.output_enable[4]$_SDFFE_PP1P_

Between the two clocks' registers, timed by runs/cross_clock.tcl on the
hand-off netlist, SPEF and functional SDC of the ECO layout, one corner a
session (in brackets the 1.0 hand-off of this run, whose 12 figures equal
rel-1's):

.. code-block:: text

   slow clk->axi_clk setup  2.6276 (3.0715)  u_reset_csr.reset_n_out$_DFF_P_/Q -> u_axi.s_axi_rdata[21]$_SDFFE_PP0P_/D
   slow clk->axi_clk hold   0.8804 (0.8718)  u_csr.access_read_data[26]$_SDFFE_PP0P_/Q -> u_axi.s_axi_rdata[26]$_SDFFE_PP0P_/D
   slow axi_clk->clk setup  0.6516 (1.1941)  u_axi.access_address[11]$_DFFE_PP_/Q -> u_csr.access_read_data[0]$_SDFFE_PP0P_/D
   slow axi_clk->clk hold   1.0502 (1.1045)  u_axi.access_address[4]$_DFFE_PP_/Q -> u_csr.access_read_data[11]$_SDFFE_PP0P_/D
   typ  clk->axi_clk setup  4.7383 (4.9868)  u_reset_csr.reset_n_out$_DFF_P_/Q -> u_axi.s_axi_rdata[21]$_SDFFE_PP0P_/D
   typ  clk->axi_clk hold   0.4529 (0.4472)  u_csr.access_read_data[26]$_SDFFE_PP0P_/Q -> u_axi.s_axi_rdata[26]$_SDFFE_PP0P_/D
   typ  axi_clk->clk setup  3.6408 (3.9987)  u_axi.access_address[11]$_DFFE_PP_/Q -> u_csr.access_read_data[0]$_SDFFE_PP0P_/D
   typ  axi_clk->clk hold   0.4687 (0.5000)  u_axi.access_address[4]$_DFFE_PP_/Q -> u_csr.access_read_data[11]$_SDFFE_PP0P_/D
   fast clk->axi_clk setup  5.9333 (6.0731)  u_reset_csr.reset_n_out$_DFF_P_/Q -> u_axi.s_axi_rdata[21]$_SDFFE_PP0P_/D
   fast clk->axi_clk hold   0.1709 (0.1655)  u_csr.access_read_data[6]$_SDFFE_PP0P_/Q -> u_axi.s_axi_rdata[6]$_SDFFE_PP0P_/D
   fast axi_clk->clk setup  5.2586 (5.4869)  u_axi.access_address[11]$_DFFE_PP_/Q -> u_csr.access_read_data[0]$_SDFFE_PP0P_/D
   fast axi_clk->clk hold   0.1538 (0.1753)  u_axi.access_write_data[5]$_DFFE_PP_/Q -> u_csr.output_enable[5]$_SDFFE_PP1P_/D

.. image:: signoff_rel11_cells.png

The picture (scripts/marked_cells_picture.py on build/eco/flow/7_eco.def, 4 um
a pixel) shows the cells of the ECO layout in grey by density, the SRAMs in
green and the 339 added cells in red. It differs from runs/eco_1_cells.png
(run eco-4) in two grey pixels, where a 1.0 cell of another density falls, and
in no red one. The README's picture, doc/layout.png, is now drawn by
scripts/layout_picture.py (``--resolution 4 --no-supply``) from
build/eco/flow/7_eco.def of this run.

Worst paths of each mode
------------------------

Printed by runs/worst_paths.py from sign-off's timing reports. Logic levels
are the cells of the data path between the start and end points.

.. code-block:: text

   release 1.0 (build/signoff/full/timing)
   mode  check  corner  slack (ns)  logic levels  start  end
   func  setup  slow_1p08V_125C  +1.1036  21  u_core.g_input[3].u_store.window[9]$_SDFF_PP0_  u_core.g_input[3].u_stop.order_blocked[38]$_SDFFE_PP0P_
   func  hold  fast_1p32V_m40C  +0.0781  1  axi_rst_n  u_reset_axi.stage$_DFF_P_
   scan  setup  slow_1p08V_125C  +21.9832  2  scan_lockup_7  g_input[7].u_ingress.word[31]$_DFF_P_
   scan  hold  fast_1p32V_m40C  +0.0781  1  axi_rst_n  u_reset_axi.stage$_DFF_P_
   release 1.1 (build/signoff/eco/timing)
   mode  check  corner  slack (ns)  logic levels  start  end
   func  setup  slow_1p08V_125C  +0.4762  22  u_reset_csr.reset_n_out$_DFF_P_  u_csr.access_read_data[1]$_SDFFE_PP0P_
   func  hold  fast_1p32V_m40C  +0.0782  1  axi_rst_n  u_reset_axi.stage$_DFF_P_
   scan  setup  slow_1p08V_125C  +21.9873  2  scan_lockup_7  g_input[7].u_ingress.word[31]$_DFF_P_
   scan  hold  fast_1p32V_m40C  +0.0782  1  axi_rst_n  u_reset_axi.stage$_DFF_P_

Hand-off
--------

``make -j 2 handoff`` in the clone took 8 min 29 s, from the ECO layout, and
passed every read-back.

.. code-block:: text

   check_lef: 927 signal pins, 2 supply pins with 74 TopMetal1 shapes, block 2842.56 x 1893.78 um
   check_lef: 34755 Metal5 shapes, least gap to a reserved wire 0.215 um
   check_lef: orders checked: ingress west to east, egress west to east, bypass_in south to north, bypass_out south to north, AXI south to north; 256 rows of the bypass order
   check_lef: PASS
   check_gds: top cell merestone_xbar, 2842.560 x 1893.780 um, 1001 pin shapes and 927 labels looked for
   check_gds: Metal5 330735.2 um2 drawn, 0.000 um2 only in the GDS, 0.000 um2 only in the abstract
   check_gds: TopMetal1 305974.3 um2 drawn, 0.000 um2 only in the GDS, 0.000 um2 only in the abstract
   check_gds: PASS
   check_netlist: 297222 instances (218240 fill), 16509 scan flops in 8 chains of 2063 to 2064 cells, 1 lockup latches, 4139 clock tree buffers
   check_netlist: PASS
   figures: PASS, the hand-off SDC equals the working SDC

Not checked
-----------

Density was not checked, as sign-off notes: it belongs to the filled chip. The
chip-level reserved-track check needs the chip layout. The files of run rel-1
could not be compared byte for byte with this run's (above). The other items
that stay open are listed in the release record (Releases, Release 1.1).
