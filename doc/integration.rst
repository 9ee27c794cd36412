Integration notes
=================

Merestone-XBAR is delivered as a hard block, ``merestone_xbar``, placed by the
chip under another block's bus and the chip's own routing. ``make handoff``
builds the views below from the routed database of one layout, and reads each
of them back. Figures in this document come from the
checking-depth-2 layout, run d2 (run record "Hand-off views of the depth-2
layout"). The signed-off clean rebuilds, run clean-4 (run record "Release
candidate: clean rebuild at depth 2 with SIGNOFF PASS") and run rel-1 of
release 1.0 (run record "Release 1.0: clean rebuild of the release commit"),
built the same netlist and gave the same timing, clock arrival and port slack
figures within 1 ps.

Release 1.1
-----------

Release 1.1 adds the ``OUTPUT_ENABLE`` register (interface specification,
Registers and Lookup) as an ECO on the routed release 1.0 layout. For the chip
it changes the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 against release 1.0
   * - pins, pin shapes and pin order, the bypass pin order
     - unchanged
   * - die and core outline, SRAM places, supply grid and its pins
     - unchanged
   * - registers
     - ``OUTPUT_ENABLE`` at 0x010 (reset 0x000000FF), ``ID`` reads 0x4D580002
   * - scan chains
     - one flop longer each, 2,063 or 2,064 flops; the chain order is in
       build/eco/flow/7_eco.chains, so test patterns must be generated again
   * - views
     - new GDS, abstract (the ECO's wires are on Metal1 to Metal5 inside the
       block, and the abstract carries the block's Metal5 shapes), Liberty,
       netlist and SPEF. The hand-off SDC keeps every budget and names another
       register as the clock reference of the port budgets, chosen again from
       the clock arrivals of the ECO layout

``make signoff`` signs off both layouts, into build/signoff/full/ (release 1.0)
and build/signoff/eco/ (release 1.1).

Release 1.2
-----------

Release 1.2 is a speed grade of release 1.1 at 136.08 MHz, seven times the
19.44 MHz SDH reference, for payloads that need 3.88 Gbit/s a port. The
function, registers and bench are those of release 1.1, cycle for cycle. The
block is synthesized, placed, clocked and routed again at the new period inside
the release 1.0 floorplan, so it drops into the place of release 1.0 or 1.1.
For the chip it changes the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 against release 1.1
   * - ``clk``
     - 136.08 MHz (7.349 ns) instead of 116.64 MHz
   * - ``axi_clk``
     - 68.04 MHz (14.698 ns), still synchronous at half rate from the same
       source, with the same 0.30 ns skew allowed between the two clock ports
   * - scan shift
     - unchanged, 20 MHz on both clock ports
   * - SDC
     - ``create_clock -period 7.349`` for ``clk`` and ``-period 14.698`` for
       ``axi_clk`` in the functional file. Every port budget keeps its value
       in ns (ingress 3.4, egress 3.9, bypass 4.3, AXI4-Lite 7.7, resets and
       scan ports 4.3), as do the uncertainties, derates, driving cell and
       load. The chip's share of each port path is therefore unchanged, and
       the block's share is 1.224 ns shorter on ``clk`` and 2.448 ns shorter
       on ``axi_clk``. The reset budget of 4.3 ns is the chip's figure for its
       reset wiring, no longer half the core period
   * - pins, pin shapes, pin order, edges, the bypass pin order
     - those of release 1.0, taken from its floorplan
   * - die and core outline, rows, SRAM places
     - those of release 1.0, taken from its floorplan
   * - supply grid
     - built by the release 1.0 grid script on that floorplan
   * - scan chains
     - stitched again in the new placement. The chain order is in
       build/grade136/flow/3_place.chains, so test patterns must be generated
       again
   * - views
     - new GDS, abstract, Liberty, netlist, SPEF, SDC and clock arrival
       files, and the bypass pin order written again from the grade's
       floorplan. Placement, clock trees and routing are new, so the
       abstract's Metal5 shapes, the insertion delays and the register that
       the port budgets count from all differ from release 1.1

``make handoff`` builds the views of release 1.2 from
build/grade136/flow/6_1_eco (the grade's ECO stage on its finished database) into
build/handoff-1.2/. ``make handoff
HANDOFF_LAYOUT=release-1.1`` builds those of the ECO layout in build/eco/flow/
into build/handoff/, and ``make handoff HANDOFF_LAYOUT=release-1.0`` those of
release 1.0 into build/handoff-1.0/. Each layout's hand-off SDC is written from
that layout's own constraints, and the hand-off stops unless its functional
clocks are those of the layout's design description, in the same order and at
the same periods.

Release 1.2 is signed off in run rel-1.2 (Releases, Release 1.2), whose
hand-off built every view of the grade into build/handoff-1.2/ and read each
one back. The grade's own figures from that run:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2, run rel-1.2
   * - hand-off SDC
     - ``create_clock -period 7.349`` (``clk``) and ``-period 14.698``
       (``axi_clk``); equal to the working SDC in grade136/constraints at
       every corner in both modes
   * - mean clock arrival at the registers (the port budgets' reference)
     - ``clk`` 1.724 / 1.118 / 0.770 ns and ``axi_clk`` 1.734 / 1.103 /
       0.771 ns at the slow, typical and fast corners
   * - slack at the block's side of the ports, func, slow corner
     - input setup +0.417 ns, output setup +1.201 ns; hold +0.288 ns (inputs)
       and +0.434 ns (outputs); fast corner input hold +0.088 ns
   * - between the clocks' registers (runs/cross_clock.tcl)
     - setup +0.931 ns, hold +0.102 ns at their worst corners
   * - abstract
     - 35,177 Metal5 shapes, at least 0.215 um from a reserved track; pins and
       pin order of release 1.0
   * - netlist
     - 296,295 instances (218,037 fill), 16,509 scan flops in 8 chains of
       2,063 to 2,064, 1 lockup latch, 4,259 clock tree buffers
   * - power, typical corner, workload
     - 97.12 mW (83.85 mW for release 1.0)

The figures in the sections below are those of release 1.0 (run d2), at
116.64 MHz, unless they name the grade.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - merestone_xbar.gds
     - the routed block with the kit's cells and SRAMs merged, the file that
       sign-off reads
   * - abstract
     - merestone_xbar.lef
     - pins on the block edge, Metal1 to Metal4 closed except a 1 um ring at
       the edge, exact Metal5 and TopMetal1 shapes, reserved Metal5 tracks
       free, antenna areas on every signal pin
   * - timing
     - merestone_xbar_func_slow.lib, _func_typ.lib, _func_fast.lib,
       _scan_slow.lib, _scan_typ.lib, _scan_fast.lib
     - one view for each mode and corner, each written in a session of its
       own
   * - netlist
     - merestone_xbar.v
     - routed, with scan chains, lockup latch and clock trees
   * - parasitics
     - merestone_xbar_slow.spef, _typ.spef, _fast.spef
     - one per corner that sign-off times
   * - constraints
     - merestone_xbar.func.sdc, merestone_xbar.scan.sdc
     - plain SDC with every port budget resolved, standing alone
   * - clock arrival
     - merestone_xbar.func.arrival.csv, merestone_xbar.scan.arrival.csv
     - insertion delay of each clock at each corner, and the arrival of the
       register that the port budgets count from
   * - bypass pin order
     - bypass_pin_order.csv
     - edge, layer and position of each of the 256 bypass bits

The Liberty views are written from the hand-off SDC without its
``set_driving_cell`` lines, since the model writer would otherwise count the
driving cell of the clock port into every arc. They must be timed with the
SDC's 5% early and late derates on cell and net delays. So read, their port
slacks agree with the routed netlist within 24 ps (run d2). Without the derates
the output paths read up to 0.18 ns optimistic.

The kit and the flow have one extraction deck for the block's layers, the
platform's pattern rules. (The kit's LibreLane folder also holds minimum,
nominal and maximum rules of another format, which neither the flow nor
sign-off uses.) Sign-off extracts once with the pattern rules at nominal and
times the slow corner with every capacitance scaled by 1.12 and the fast corner
by 0.88, resistance unchanged. The hand-off does the same: merestone_xbar_typ.spef
is the nominal extraction, and the slow and fast files differ from it only in
their capacitance unit (``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``). A chip
flow that reads SPEF without that unit must scale the capacitance itself.

Placement in the chip
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value (run d2)
   * - outline
     - 2842.56 um x 1893.78 um
   * - core inside the outline
     - 10.08 um in from the west and east edges, 7.56 um in from the north
       and south edges
   * - orientation
     - R0 only
   * - origin
     - on a multiple of 0.42 um in y

The block must be placed unrotated and unmirrored, so that its pin edges face the
neighbours named under Pins. Its own signal routing uses Metal1 to Metal5 and its
grid Metal5 and TopMetal1. TopMetal2 over the block belongs to the chip.

Every third Metal5 track across the block is reserved for the chip's routing:
the tracks at y = 0.63 um + k x 1.26 um from the block origin, at the 0.42 um
pitch of the PDK's Metal5 tracks. No block shape, supply included, comes nearer
than 0.21 um to a wire of least width (0.20 um) on a reserved track, and no wide
shape nearer than 0.24 um. With the origin on a multiple of 0.42 um in y, the
reserved tracks fall on the chip's own Metal5 tracks when the chip keeps the
block's track offset of 0.21 um.

The abstract closes Metal1 to Metal4 over the whole block except a ring 1 um
wide along the edge, where the pins lie. The chip routes into that ring only to
reach a pin. The block's own cells stay inside its core, so the margins listed
above hold only the wiring to the pins.

Pins
----

Signal pins are 0.20 um wide and 0.72 um deep, on Metal2 on the north and south
edges and on Metal3 on the east and west edges. The order along each edge is
fixed by the floorplan script and checked in the abstract by ``make handoff``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - north
     - ``ingress_valid[n]``, ``ingress_start[n]``, ``ingress_data[32n]`` to
       ``ingress_data[32n+31]`` for n = 0 to 7, west to east, inputs 0 to 3
       on the west half and 4 to 7 on the east half; ``clk`` at the middle,
       ``rst_n`` 4.8 um west of it and ``scan_en`` 4.8 um east; ``scan_in[k]``
       between the ingress pins above the k-th eighth of the core
   * - south
     - ``egress_*`` in the same order as the ingress pins; ``scan_out[k]``
       below the k-th eighth of the core
   * - west
     - ``bypass_in[0]`` to ``bypass_in[127]``, south to north, at the height of
       the middle channel, one pin every 1.26 um
   * - east
     - ``bypass_out[0]`` to ``bypass_out[127]`` at the heights of the
       matching ``bypass_in`` bits; above them, beside the north band, the
       AXI4-Lite channels south to north (``aw``, ``w``, ``b``, ``ar``,
       ``r``), with ``axi_clk`` and ``axi_rst_n`` in the middle of the group
   * - top
     - supplies ``VDD`` and ``VSS`` on TopMetal1

The demultiplexer and the downlink framers must route the bypass bus in the
order of bypass_pin_order.csv to avoid crossings. Bit k enters at y =
845.25 um + k x 1.26 um on the west edge and leaves at the same height on the
east edge (run d2).

The inputs ``s_axi_wdata[16]`` to ``s_axi_wdata[31]`` reach no cell, as the
interface specification states, and carry no antenna area. Every other input
carries the gate area of the cells on its net (an input buffer in every case in
run d2, 0.1092 to 1.4508 um2), and every output the diffusion area of its driver
(0.6324 to 0.7086 um2). The partial metal areas and ratios in the abstract are
those of the block's own wiring to each pin.

Clocks
------

``clk`` (116.64 MHz) and ``axi_clk`` (58.32 MHz) must come from one source, with
rising edges aligned at the block's pins, because every path between them is
timed as a single core-cycle path. The chip must keep the skew between the two
clock ports within 0.30 ns either way. The SDC adds 0.30 ns to the setup and
hold uncertainty between the two clocks, and the block is closed with it. In
scan shift both clock ports run at 20 MHz.

The chip's tree balancing needs the block's insertion delay: the clock arrival
at the block's registers, from the clock port, midway between early and late
with 5% derates. The SRAM clock pins are left out. They are clocked 0.31 to
0.36 ns (fast) and 0.66 to 0.80 ns (slow) ahead of the registers on purpose
(implementation plan, SRAM timing).

.. list-table:: Insertion delay at the registers, run d2
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
   * - ``clk``
     - slow
     - 16,686
     - 1.831
     - 1.693
     - 1.973
     - 0.279
   * - ``clk``
     - typical
     - 16,686
     - 1.192
     - 1.105
     - 1.268
     - 0.163
   * - ``clk``
     - fast
     - 16,686
     - 0.826
     - 0.758
     - 0.884
     - 0.126
   * - ``axi_clk``
     - slow
     - 74
     - 1.823
     - 1.743
     - 1.829
     - 0.086
   * - ``axi_clk``
     - typical
     - 74
     - 1.151
     - 1.128
     - 1.157
     - 0.029
   * - ``axi_clk``
     - fast
     - 74
     - 0.797
     - 0.766
     - 0.803
     - 0.037

The figures are the same in both modes. The ``axi_clk`` registers include the
lockup latch. The arrival files hold these figures and the arrival of the
register that the port budgets count from.

Resets
------

Both resets are synchronous and active low, and each is registered right behind
its pin. A single cycle low on its own clock has the full effect. The interface
specification (Resets) gives the behaviour; at the ports each reset alone does
this:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect at the ports
   * - ``rst_n``
     - egress ports idle (all 0) and both bypass stages 0 within 4 cycles;
       ingress ports ignored until 256 cycles after the reset ends, while the
       tables are swept; ``s_axi_awready``, ``s_axi_wready`` and
       ``s_axi_arready`` held at 0, and a transfer already accepted answered
       with SLVERR
   * - ``axi_rst_n``
     - switching, egress and bypass unchanged; the AXI slave drops any held
       response and keeps its ready signals at 0 until the core side has
       finished an access in progress

Both reset ports are timed as data with a 4.3 ns input budget on their own
clock. ``bypass_out`` keeps its value through a core reset while ``scan_en`` is
1.

Scan
----

In scan shift ``scan_en`` is 1 and both clock ports run at 20 MHz. Outside test
the chip must hold ``scan_en`` static at 0. The functional SDC sets it to 0 by
case analysis, so the shift paths are timed only in the scan mode.

.. list-table:: Scan chains, run d2
   :header-rows: 1

   * - Item
     - Value
   * - chains
     - 8, ``scan_in[k]`` to ``scan_out[k]``
   * - flops
     - 16,501, 2,062 or 2,063 a chain
   * - lockup latches
     - 1 (``scan_lockup_7``): chain 7 starts on 73 ``axi_clk`` flops and passes
       to the ``clk`` flops behind the latch
   * - left out
     - the 256 bypass flops and the two registers of their reset pipeline

The bypass flops hold their values while ``scan_en`` is 1, so the downlink
framers see a constant bus through the shift. The scan script writes the chain
order to build/flow/3_place.chains.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the TopMetal1 stripes of the block grid,
2.2 um wide at a 75.6 um pitch. The block's own static drop on the workload of
the exit criteria is 0.31% of the supply on ``VDD`` (3.74 mV) and 0.29% on
``VSS`` (3.45 mV) at its TopMetal1 pins (sign-off's ir check, run d2), against
its 3% per rail. The chip's grid must deliver the supply to those pins with its
own drop on top, since the drops of the levels add.

Fill and density
----------------

The block's rows hold filler cells, but the block carries no metal fill. Its
density rules are judged on the filled chip, so the chip's fill step must treat
the block's area like its own on every metal layer. Sign-off ran no density
check on the block.

Port budgets
------------

Every port is registered next to its pin. Each budget is the delay allowed
outside the block, counted from the mean clock arrival at the block's registers.
The hand-off SDC writes each budget against the register whose arrival is
nearest that mean (``-reference_pin``), as sign-off's timing does. It chooses
one register for all three corners, where sign-off chooses one for each, and the
port slacks of run d2 differ by at most 1.4 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode (8.573 ns, ``axi_clk`` 17.146 ns)
     - Scan shift (50 ns on both clocks)
   * - ``ingress_*``
     - ``clk``
     - input 3.4 ns max, 0 min
     - the same
   * - ``egress_*``
     - ``clk``
     - output 3.9 ns max, 0 min
     - the same
   * - ``bypass_in``, ``bypass_out``
     - ``clk``
     - 4.3 ns each way max, 0 min
     - the same
   * - ``s_axi_*``
     - ``axi_clk``
     - 7.7 ns each way max, 0 min
     - the same
   * - ``rst_n``, ``axi_rst_n``
     - own clock
     - input 4.3 ns max, 0 min
     - the same
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 4.3 ns each way max, 0 min
     - the same

The SDC drives every input, the clock ports included, through an
``sg13g2_buf_4`` and loads every output with 0.02 pF. The chip's drivers must be
no weaker and its loads no heavier. Setup uncertainty is 0.26 ns and hold
uncertainty 0.05 ns.

A budget counts from the reference register's late clock arrival for ``-max``
and its early arrival for ``-min``. To time the block by its Liberty view, whose
arcs count from the clock port, each input delay grows by that arrival and each
output delay shrinks by it. The arrival files give both figures for each corner.

Rule scripts
------------

The product rules are applied by the flow and checked on the routed database
by two scripts, which the chip team can run on the block.

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Checks
     - Report
   * - scripts/rule_report.tcl
     - the routed database or DEF (``RULE_LAYOUT``), in an OpenROAD session
     - clock trunk segments off Metal4 and Metal5 beyond 1.5 um of a pin, cells
       with five or more signal pins without a free site on each side, Metal5
       shapes too near a reserved track
     - 6_final.rules, one line a rule with up to ten examples; exit 1 on a
       fault
   * - scripts/reserved_track_drc.py
     - the GDS and DEF of the block, in KLayout's Python
     - a wire of least width drawn on every reserved track, then the kit's
       Metal2 to Metal5 DRC table; shorts and Metal5 markers count
     - summary.txt and the deck's report in the output folder; exit 1 on a
       fault, 2 when it cannot run

``make rule-report`` and ``make reserved-track-drc`` run them on the routed
block, and ``make check-rule-cases`` runs each on its bad cases in tests/cases/
and fails if one is not caught. Run d2 gave PASS for both.

The reserved-track check shows that a chip wire of least width fits on every
reserved track. The chip's real routing over the block is checked by the kit's
DRC deck on the chip's merged GDS, which holds the block's shapes and the chip's
wires together: ``run_drc.py --table=metaln`` over the block's area. A chip wire
on a reserved track then meets the block's shapes at the spacings above.
