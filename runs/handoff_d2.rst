Hand-off views of the depth-2 layout
====================================

``make handoff`` built every view for chip integration from the routed database
of run d2 (checking depth 2, die 2842.56 um x 1893.78 um) and read each of them
back, on four threads and from an empty build/handoff/. The rule scripts and
their bad cases ran on the same database. Sign-off's figures below come from its
whole run of that layout (timing tables of build/signoff/full).

.. code-block:: text

   figures: PASS, the hand-off SDC equals the working SDC
   check_lef: 927 signal pins, 2 supply pins with 74 TopMetal1 shapes, block 2842.56 x 1893.78 um
   check_lef: 34242 Metal5 shapes, least gap to a reserved wire 0.215 um
   check_lef: PASS
   check_gds: Metal2 669 shapes in the open ring, 0 not in the abstract
   check_gds: Metal5 325313.5 um2 drawn, 0.000 um2 only in the GDS, 0.000 um2 only in the abstract
   check_gds: TopMetal1 305974.3 um2 drawn, 0.000 um2 only in the GDS, 0.000 um2 only in the abstract
   check_gds: PASS
   check_netlist: 296906 instances (218263 fill), 16501 scan flops in 8 chains of 2062 to 2063 cells, 1 lockup latches, 4139 clock tree buffers
   handoff_lef: the abstract writer's own areas: 911 agree, 0 differ
   clock trunks: 1707 nets, 0 unrouted, 0 segments off Metal4 and Metal5 beyond 1.5 um of a pin (0.000 um)
   padding: 29321 cells with five or more signal pins, 0 without a free site on each side
   reserved tracks: 91981 Metal5 shapes, 0 too near a reserved track (every 1.26 um from 0.63 um)
   product rules: PASS
   reserved tracks: 1503 wires of 0.20 um, every 1.26 um from 0.63 um, across 2842.56 um
   reserved_track_drc: PASS, 0 faults

Constraints
-----------

The earlier hand-off copied the mode SDCs, which source the sign-off command's
SDC file for the port budgets, and the chip team does not have that file. The
SDC is now written by running the mode's file in a safe Tcl interpreter that
knows only the SDC commands that the block uses. Each command is written out
with its objects named and then applied, so ``at_mean_arrival`` resolves to
``-clock clk -reference_pin PIN`` on the routed netlist. An unknown command, a
query that matches nothing or an object without a name stops the writer. The
router's ``write_sdc`` was tried first and dropped every ``set_driving_cell``.

The writer runs with all three corners loaded, so each port budget names one
register for every corner. Sign-off reads each corner in a session of its own
and picks the register nearest the mean of that corner: another ``clk``
register at each corner, and another ``axi_clk`` register at the typical and
fast corners. Its mean arrivals equal the arrival files' to 0.1 ps, and its
port slacks differ from the hand-off SDC's by up to 1.4 ps. The writer also had
to read the LEF views: in a timer session without them that file cannot tell the
SRAMs from registers and counted their early clock pins into the mean.

Parasitics
----------

The earlier hand-off copied the flow's nominal SPEF for every corner. Sign-off
extracts once with the platform's pattern rules and writes the slow and fast
files with capacitance units of 1.12 and 0.88 pF. The hand-off repeats this with
the same open extractor, and its typical SPEF equals sign-off's apart from the
date line. The router's own extractor with the same rules gave 899.7 pF of wire
capacitance against sign-off's 868.0 pF, and with the kit's LibreLane maximum
rules 2514 pF, so neither was used.

Liberty views
-------------

Six views were written, one for each mode and corner, each in its own session
from the hand-off SDC without its ``set_driving_cell`` lines. Each was timed with
the LEF abstract as a black box in a wrapper, under the hand-off SDC with every
register reference turned into a delay at the clock port by the arrival file.
The first such reading missed the output figures by 0.18 ns, because the
conversion took the early arrival for ``-max`` output delays. The timer counts
both input and output budgets from the late arrival for ``-max`` and the early
for ``-min``, and with that the figures below agree.

.. list-table:: Worst slack in ns, run d2: sign-off, the hand-off SDC on the routed netlist, the Liberty view
   :header-rows: 1

   * - Mode, corner
     - Reading
     - Setup
     - Hold
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - func, slow
     - sign-off
     - 1.1035
     - 0.2256
     - 1.4501
     - 0.3144
     - 1.8791
     - 0.4872
   * -
     - hand-off SDC
     - 1.1035
     - 0.2256
     - 1.4502
     - 0.3143
     - 1.8790
     - 0.4873
   * -
     - Liberty view
     -
     -
     - 1.4736
     - 0.3078
     - 1.8688
     - 0.4932
   * - func, typical
     - sign-off
     - 2.3269
     - 0.1583
     - 2.3269
     - 0.1767
     - 2.7641
     - 0.2800
   * -
     - hand-off SDC
     - 2.3265
     - 0.1583
     - 2.3265
     - 0.1770
     - 2.7644
     - 0.2797
   * -
     - Liberty view
     -
     -
     - 2.3268
     - 0.1716
     - 2.7585
     - 0.2843
   * - func, fast
     - sign-off
     - 2.8026
     - 0.0781
     - 2.8026
     - 0.0781
     - 3.2589
     - 0.1663
   * -
     - hand-off SDC
     - 2.8012
     - 0.0784
     - 2.8012
     - 0.0784
     - 3.2603
     - 0.1650
   * -
     - Liberty view
     -
     -
     - 2.8013
     - 0.0782
     - 3.2556
     - 0.1683
   * - scan, slow
     - sign-off
     - 21.9832
     - 0.2256
     - 38.1743
     - 0.3144
     - 41.0381
     - 0.4873
   * -
     - hand-off SDC
     - 21.9832
     - 0.2256
     - 38.1743
     - 0.3143
     - 41.0381
     - 0.4873
   * -
     - Liberty view
     -
     -
     - 38.1731
     - 0.3078
     - 41.0374
     - 0.4932
   * - scan, typical
     - sign-off
     - 22.9379
     - 0.1584
     - 39.6645
     - 0.1767
     - 41.4304
     - 0.2799
   * -
     - hand-off SDC
     - 22.9379
     - 0.1584
     - 39.6647
     - 0.1770
     - 41.4302
     - 0.2796
   * -
     - Liberty view
     -
     -
     - 39.6638
     - 0.1716
     - 41.4295
     - 0.2842
   * - scan, fast
     - sign-off
     - 23.4716
     - 0.0781
     - 40.4848
     - 0.0781
     - 41.6514
     - 0.1663
   * -
     - hand-off SDC
     - 23.4716
     - 0.0784
     - 40.4845
     - 0.0784
     - 41.6517
     - 0.1650
   * -
     - Liberty view
     -
     -
     - 40.4839
     - 0.0782
     - 41.6511
     - 0.1683

The hand-off SDC and the working SDC gave equal figures in every column at
every corner, in fresh sessions on the routed netlist and SPEF. A Liberty view
holds only port paths, so its setup and hold columns are left empty. The views
are within 24 ps of the netlist. The largest gap is the slow functional view's
input setup, 23 ps optimistic, whose cause was not traced. The views must be
read with the SDC's derates: read without them, the slow functional view gave
output setup +2.0625 ns and output hold +0.6133 ns, 0.18 ns and 0.13 ns
optimistic.

Abstract and layout
-------------------

The abstract writer already puts gate and diffusion areas on the pins. The
script traced each port to its cells in the routed database and agreed with all
911 of those values. Every input drives one input buffer (gate area 0.1092 to
1.4508 um2) and every output is driven by one cell (diffusion area 0.6324 to
0.7086 um2). The 16 unread ``s_axi_wdata`` inputs reach no cell and carry no
area. The abstract's pins lie on their edges in the floorplan's order, match the
bypass order file to 1.5 nm, and no Metal5 shape comes nearer than 0.215 um to a
reserved wire. The GDS holds a pin shape and a label for each of the abstract's
pins, and its Metal5 and TopMetal1 equal the abstract's shapes exactly. In the
1 um ring where the abstract leaves Metal1 to Metal4 open, every drawn shape
(105, 669, 366 and 2 on those layers) is also in the abstract.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Check
     - Case
     - Result
   * - rule report
     - a 50 um Metal2 piece on the clock port's net
     - caught
   * -
     - a 50 um Metal5 piece on the reserved track at 1008.63 um
     - caught
   * -
     - a scan flop moved up against its neighbour
     - caught
   * - reserved-track DRC
     - a 0.64 um strap midway between two reserved tracks (M5.e)
     - caught
   * -
     - a wire of least width on a reserved track (short)
     - caught
   * -
     - a wire 0.18 um from a reserved wire (M5.b)
     - caught
   * - abstract check
     - bypass bit 3 above bit 4; a Metal5 obstruction on a reserved track;
       one gate area left out
     - caught
   * - GDS check
     - one pin of the abstract moved to where the GDS has none
     - caught
   * - antenna script
     - a port's cell replaced by a master that no LEF holds
     - caught
   * - SDC writer
     - an unknown command in the functional SDC
     - caught

Run times
---------

.. list-table:: make handoff from an empty build/handoff, four jobs of one thread (10 min 11 s in all)
   :header-rows: 1

   * - Target
     - Session
     - Seconds
   * - GDS, netlist, bypass order
     - copies
     - 0
   * - abstract and port cells
     - router
     - 16
   * - antenna areas
     - Python
     - 0
   * - nominal extraction
     - OpenROAD
     - 148
   * - slow and fast SPEF
     - sed
     - 0
   * - functional SDC, arrival file
     - OpenROAD, three corners
     - 261
   * - scan SDC, arrival file
     - OpenROAD, three corners
     - 245
   * - six Liberty views
     - router, one session each
     - 15 to 18 each
   * - netlist read, hand-off SDC
     - OpenROAD, three corners
     - 186 (func), 176 (scan)
   * - netlist read, working SDC
     - OpenROAD, three corners
     - 300 (func), 284 (scan)
   * - six black-box reads
     - OpenROAD
     - 1 each
   * - abstract, GDS, netlist checks
     - Python, KLayout
     - 1, 11, 2
   * - figures
     - Python
     - 5

The rule report took 7 s. The reserved-track DRC took 7 min 40 s on three
cores, and ``make check-rule-cases`` 23 min on two, nearly all of it in the three
DRC cases. ``make check-handoff-cases`` took 3 min 30 s.

Not checked
-----------

* The Liberty views agree with the netlist only when the chip applies the 5%
  derates of the SDC to them. The 23 ps gap on the slow input setup was not
  traced.
* Timing the views needs the arrival files to move each budget to the clock
  port. A chip flow that reads the hand-off SDC with the block as a black box
  cannot resolve the register names in ``-reference_pin``.
* The slow and fast SPEF carry their scaling in the capacitance unit. A reader
  that ignores a unit other than 1 PF would time both at nominal.
* The chip-level reserved-track check (the kit's deck on the chip's GDS) was not
  run, since there is no chip yet. The density rules were not run on the block.
* The unread ``s_axi_wdata[16]`` to ``[31]`` inputs have no antenna area in the
  abstract.
* The views were read in the open timer and KLayout only, not in the chip's own
  tools.
* Sign-off's whole run of d2 had not written its verdict when this record was
  made. Its parasitics, timing and ir tables were complete and are the ones
  quoted.
* ``make handoff`` prints sign-off's figures beside its own but does not fail
  when sign-off's folder is missing.
