Speed grade at 136.08 MHz: first build (grade-1)
================================================

The grade's first build from synthesis to GDS, at commit 2789e2a (with the
make include of f97e9ca and the settings and stages of 14b11a3 and f97e9ca),
in the working tree's build folder, on 8 threads, with the release 1.0 layout
of run rel-1.1 as its floorplan start and its frozen reference. It decided the
grade's flow: the locked stages close 7.349 ns with the grade's SDC, settings
and floorplan, and one fault of the product rules needs the grade's ECO stage.

Synthesis
---------

The locked script ran from inside build/grade136/src and read the grade's SDC
by its usual path: the report's required times are 6.866 ns against the
7.349 ns clock (G3), and its estimate reads "the clock of 7.35 ns is missed by
0.02 ns" on the 512x64 read, which the SRAM clock advance covers in layout.

.. code-block:: text

   synthesis: exit 0 after 9 s
   [FLOW-040] 57395 cells, 16767 of them registers, area 2520988.0; the clock of 7.35 ns is missed by 0.02 ns
   all   cells 55472  registers 16767  buffers 1921  ties 2  macros 10  total 57395

Release 1.0's synthesized netlist counts 57,212 in the same table; the grade
adds 183 cells, 384 logic cells.

Layout stages
-------------

Printed by scripts/flow_report.py (``make grade-report``). The slack of the
stages up to 6_final is the release scripts' own reading: estimates scaled per
corner by the grade's settings, then the platform's extraction unscaled.

.. code-block:: text

   stage        WNS slow (ns)  TNS slow (ns)  hold fast (ns)  overflow                router markers  utilization (%)  run time (s)
   2_floorplan                                                                                        52.07            2
   3_place      -0.001         -0.001                                                                                  14
   4_cts        0.081          0.0            0.1                                                     55.4             62
   5_1_grt      0.358          0.0            0.1             0 (986 over adjusted)                   55.68            9
   5_route      0.383          0.0            0.054           0 (1001 over adjusted)  11              55.69            930
   5_2_eco      0.445          0.0            0.093           0                       0               55.74            313
   6_final      0.445          0.0            0.093                                                   55.74            5
   6_1_eco                                                                            0               55.74            10

* Floorplan (G1): die 2842.56 um x 1893.78 um and core 2822.40 um x
  1878.66 um, as release 1.0. The DEF's rows, tracks, die area, gcell grid,
  pins and supply wiring are equal to release 1.0's line for line, and
  bypass_pins.csv is the same file. The floorplan check on the placed layout
  reads 52.14% in the 1.0 core and chains of 2,063 to 2,064 flops.
* Placement: the only miss, -0.001 ns, is the 512x64 read before the SRAM
  clocks are advanced. The placed report's worst path starts at
  ``scan_in[7]``; ``scan_en`` reaches its scan flops with 30.99 ns to spare
  under the 50 ns bound (G5).
* Clock tree: SRAM leads 0.773 to 0.849 ns at the slow corner (0.293 to
  0.379 ns fast); five delay buffers at the AXI root leave 22 ps between the
  crossing registers of the two clocks at the slow corner and 13 ps at the fast
  one; insertion delay 1.782 ns (``clk``) and 1.732 ns (``axi_clk``) slow.
  ``scan_en`` has a tree of 3,434 buffers in 41 levels.
* Global route: no overflow on real capacity.
* Detailed route: 11 markers, which the release ECO stage (5_2_eco) cleared by
  moving 10 cells; it added 257 hold buffers on extracted wires (worst hold
  +0.003 ns before, +0.093 ns after).

Product rules and the grade's ECO stage
---------------------------------------

The rule report on 6_final failed:

.. code-block:: text

   clock trunks: 1802 nets, 0 unrouted, 97 segments off Metal4 and Metal5 beyond 1.5 um of a pin (1503.585 um)
   product rules: FAIL, 97 faults

All 97 segments were on one net, ``clknet_1_1_0_clock_root21862``, a trunk of
the second level that drives five clock buffers in the east half of the spine
and the north band. The route stage's first antenna round left one violation
on it; the second round put two jumpers on it, and the next detailed route
cured the antenna its own way, by routing the net again on other layers, and
warned that the net missed the layers of its routing rule (DRT-9860). The net
ended with 895 um on Metal2 and 593 um on Metal3 and none on Metal4 or Metal5.

The grade's ECO stage (grade136/eco.tcl) takes the wires off each trunk net
with a segment of more than 1.5 um below Metal4 and routes it again, globally
on the trunk layers and in detail with the router's antenna cure off. Three
ways of mending the antenna that the trunk then showed were tried on the
routed database:

* The router's own cure: it moves the net off its layers again (the fault).
* A diode (``sg13g2_antennanp``) beside the buffer: the router joined it to the
  trunk above Metal4, and the check still read a ratio of 292 against 200 at
  ``clkbuf_3_6_0_clock_root21862/A`` on Metal4. The router's repair with
  diodes alone, and with jumpers alone, inserted nothing.
* Sizing that buffer one step up, ``sg13g2_buf_4`` to ``sg13g2_buf_8``, which
  takes its gate area from 0.3146 to 0.7254 um2 and the ratio to about 127.
  This closed it, and is what the stage does.

.. code-block:: text

   eco: trunk clknet_1_1_0_clock_root21862 has 64 segments below Metal4
   eco: clkbuf_3_6_0_clock_root21862/A sized from sg13g2_buf_4 to sg13g2_buf_8 for its gate area
   6_1_eco.json: trunk_nets 1802, trunks_off_layers 1, nets_rerouted 1, buffers_sized 1, router_markers 0,
                 antenna_nets 0, wiring_faults 0, utilization 55.74%, 10 s
   rule report on 6_1_eco: product rules: PASS (0 of 1,802 trunk nets off their layers, 29,381 padded cells, 94,260 Metal5 shapes)
   reserved_track_drc: PASS, 0 faults
   scan shift: PASS (2,576 shift cycles at 50 ns, bypass_out held)
   reset: PASS
   check_floorplan: PASS, 52.14%, chains of 2,063 to 2,064 flops

The trunk now has 902 um on Metal4 and 556 um on Metal5, and 1.5 um below them at pins. The faster buffer
moved the clock of its branch: the timing stage's worst setup went from
+0.474 to +0.369 ns and its worst hold from +0.080 to +0.062 ns.

Timing against sign-off
-----------------------

The grade's timing stage (grade136/timing.tcl) extracts the database with the
platform's rules, scales the capacitance per corner as sign-off does and reads
each mode's SDC as written. Sign-off's slack, setup and electrical checks ran
on the same database (``signoff run signoff/merestone_xbar_136.toml --only
...``, into build/signoff/grade136_quick), and all passed, with frozen,
routing, antenna, macros, grid, crossings, structure and placement.

.. list-table::
   :header-rows: 1

   * - Path (func)
     - Timing stage on 6_final
     - Sign-off on 6_final
     - Timing stage on 6_1_eco
     - Sign-off on 6_1_eco
   * - worst setup, slow corner
     - +0.474 ns (``axi_rst_n`` to ``u_reset_csr_axi.stage``)
     - +0.492 ns (``scan_in[7]`` to ``u_axi.s_axi_rdata[29]``)
     - +0.369 ns (``axi_rst_n`` to ``u_reset_csr_axi.stage``)
     - +0.417 ns (the same path)
   * - ``scan_in[7]`` to ``u_axi.s_axi_rdata[29]``
     - +0.52 ns
     - +0.492 ns
     - 
     - 
   * - ``axi_rst_n`` to ``u_reset_csr_axi.stage``
     - +0.47 ns
     - +0.514 ns
     - +0.37 ns
     - +0.417 ns
   * - 512x64 read, ``u_queue.u_macro`` to ``u_port.pair[56]``, input 7
     - +0.68 ns
     - +0.689 ns
     - +0.667 ns
     - 
   * - worst hold, fast corner
     - +0.080 ns
     - +0.079 ns
     - +0.062 ns
     - +0.074 ns

On the paths that both report, the stage reads within 0.05 ns of sign-off,
mostly on the safe side. The paths that the plan names, from the timing
stage on 6_1_eco at the slow corner:

.. code-block:: text

   ring order rule, u_store.window to u_stop.order_blocked     +1.015 ns (0.12 ns short was the plan's figure)
   csr read data from u_axi.access_address                     +0.823 ns
   csr read data from the core reset (u_reset_csr)             +1.512 ns
   512x64 read into u_port.pair                                +0.667 ns

No RTL change, placement region or further repair was needed for 7.349 ns.
The csr access registers stand in the north band from x = 1,920 um to
2,793 um, and ``u_axi`` at 2,689 um to 2,816 um (G2).

The picture of the final layout (``make grade-pictures``, supply wiring
left out) is runs/grade_1_final.png; it looks like release 1.0's.

.. image:: grade_1_final.png
   :width: 480
