Implementation plan
===================

Merestone-XBAR is the cell switch of the payload processor. Cells enter on eight
ingress ports at the north edge, are checked and looked up, wait in one queue
SRAM per input, are scheduled by a pipelined token ring, cross an 8x8 crossbar
and leave on eight egress ports at the south edge. A 128-bit bypass bus crosses
the block from west to east. An AXI4-Lite port on the east edge reaches the
configuration, the routing-tag tables and the counters. The behaviour at the
ports is specified in the interface specification (interface.rst in this
folder). This document gives the structure, the timing budgets and the
floorplan, and derives the main sizes.

The block is implemented flat as one level, ``merestone_xbar``, on IHP SG13G2
with the PDK's standard cells and single-port SRAMs. Signals use Metal1 to
Metal5, the power grid Metal5 and TopMetal1. TopMetal2 belongs to the chip.

Rates
-----

A cell is 57 bytes, carried in 15 words of 32 bits. One cell per 16-cycle slot
leaves one idle cycle between cells.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - core clock ``clk``
     - 116.64 MHz, 8.573 ns (six times the 19.44 MHz SDH reference)
   * - AXI clock ``axi_clk``
     - 58.32 MHz, 17.146 ns, rising edges aligned with ``clk``
   * - scan shift clock
     - 20 MHz, 50 ns on both clock ports
   * - slot
     - 16 cycles, 137.17 ns
   * - rate per port
     - 456 bits / 137.17 ns = 3.324 Gbit/s
   * - rate of the switch
     - 8 x 3.324 = 26.59 Gbit/s

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Function
   * - ``ingress``
     - 8
     - port register, header check, delineation, drops, lookup request, word
       packing and SRAM writes
   * - ``route_table``
     - 2
     - 256x32 SRAM shared by four inputs and the AXI port, clear sweep
   * - ``input_queue``
     - 8
     - free list of 64 cell slots, class limits, per-class arrival FIFOs, the
       window of the oldest ``CHECKING_DEPTH`` descriptors per class
   * - ``ring_stop``
     - 8
     - token register, claim logic, lane schedule of four future slots, order
       state
   * - ``sram_port``
     - 8
     - current-slot booking, reads on odd cycles, read data register at the
       SRAM pins, lane word register
   * - ``crossbar``
     - 1
     - one 34-bit output multiplexer per egress port
   * - ``egress``
     - 8
     - VCN and header check rewrite, port register
   * - ``bypass_pipe``
     - 1
     - two 128-bit register stages
   * - ``axi_slave``
     - 1
     - AXI4-Lite channels in the ``axi_clk`` domain
   * - ``csr``
     - 1
     - registers, counters and table access in the core domain
   * - ``slot_timer``
     - 1
     - slot phase and slot number

``input_queue``, ``ring_stop``, ``sram_port`` and the queue SRAMs are grouped in
``switch_core``. SRAMs and clock gates are used only through the wrappers
``sram_512x64``, ``sram_256x32`` and ``clock_gate`` (sg13g2_slgcp_1, test
enable on ``scan_en``). Reset pipelines are ``reset_pipeline`` instances, one
per region.

Cell timeline
-------------

Every step of a cell is timed from the cycle t0 in which its first word is at
the ingress pins, never from when a shared resource answers. T_S is the
boundary cycle of the slot in which the cell is sent.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t0 + 1
     - first word in the port register
   * - t0 + 2
     - header check and delineation state, lookup request
   * - t0 + 2 to t0 + 7
     - lookup on the shared table port, at most 3 cycles of wait
   * - t0 + 8
     - take: class limit and free cell slot checked, cell slot given
   * - t0 + 9
     - descriptor in the window (or in its class FIFO)
   * - t0 + 9 + 2k or the next even cycle
     - pair k (words 2k and 2k + 1) written to the queue SRAM
   * - at most t0 + 16
     - truncation known, descriptor withdrawn
   * - next visit
     - claim, at the latest before the slot begins
   * - T_S
     - booking moves into the current-slot register
   * - T_S + 2k + 1
     - pair k read
   * - T_S + 5 + j
     - word j at the crossbar output register
   * - T_S + 7 + j
     - word j at the egress pins

A cell may claim only slots whose boundary lies 17 or more cycles after t0. That
is always slot number (slot at t0) + 2, so d = T_S - t0 lies between 17 (first
word one cycle before a boundary) and 32 (first word on a boundary). By t0 + 17
the last word has been registered, so a truncated cell is withdrawn before any
of its slots begins. With no contention the window entry at t0 + 9 always sees a
token visit before the first claimable slot, since the token returns every 8
cycles.

.. list-table::
   :header-rows: 1

   * - Latency part (no contention)
     - Cycles
   * - t0 to the first claimable slot boundary, d
     - 17 to 32
   * - slot boundary to header word at the egress pins
     - 7
   * - first header word in to first header word out
     - 24 to 39 (limit 44)

Queue SRAM schedule
-------------------

Each input has one single-port 512x64 SRAM of 64 cell slots of eight 64-bit
pairs. Writes use the even cycles and reads the odd cycles, so one cell is
written and one cell is read per slot. An input carries at most one cell per
slot, so the eight even cycles of a slot are enough. Two cells on one input are
at least 16 cycles apart, so the last pair of one (at most t0 + 24) comes before
the first pair of the next (at least t0 + 25).

Pair k of a cell is read at T_S + 2k + 1 with T_S at least t0 + 17, and written
at t0 + 10 + 2k at the latest, so every read trails its write by at least
8 cycles. The margin covers the word pipeline from the north band to the
farthest SRAM row. An assertion in ``switch_core`` checks this order in every
simulation.

Routing-tag tables
------------------

Each 256x32 table serves four inputs. Each input asks at most once per slot, so
at most four lookups arrive in 16 cycles, and with fixed priority the last waits
at most 3 cycles. The AXI port takes the table in a cycle with no lookup, which
comes within 4 cycles. After a core reset the table is swept to 0 in 256 cycles,
during which the ingress ports are ignored and AXI table accesses are held.

Reservation ring
----------------

The ring follows centralized ring reservation with future scheduling, call
splitting and a checking depth (On-Board B-ISDN Fast Packet Switching
Architectures, Phase II, Sections 2.1, 3.1.2.8 and 3.1.2.9). The token carries,
for each of the next four slots, one availability bit per output (32 bits), and
a start index. It moves one stop every cycle without pause, so stop n holds it
in phases n and n + 8, a revolution takes 8 cycles and a slot holds two.

At the slot boundary, as the token passes stop 0, it drops the slot that begins
and adds a free slot at the far end. The new slot can be claimed only from the
start stop onward, and the start index moves by one each slot, so every input
is first to a new slot in turn.

At a visit a stop claims for at most one windowed cell and one slot: the
earliest of the four slots in which its own lane is free and some cell can
claim, within that slot the oldest cell of class 0, else the oldest of class 1.
It claims every output that is free in the token, still in the cell's remaining
bitmap and allowed by the order rule. A cell may claim output o in slot x only
if no older windowed cell of its class still needs o, and x is later than every
slot already booked on o by that class at this input. So cells of one input and
class leave every output in arrival order.

The lane schedule keeps the four future slots. At each boundary the booking of
the slot that begins moves into the current-slot register of ``sram_port``,
which frees its entry for the new far slot before the boundary stop can book
it.

The path from a stop's token register through its claim logic to the next
stop's token register is the one single-cycle loop of the block that crosses
the die. Everything that does not depend on the arriving token is computed from
the window in the cycles before the visit.

Protocol model results
~~~~~~~~~~~~~~~~~~~~~~

The reservation protocol was model-checked before the RTL in two Murphi
models, one of the messages and one of the claim pipeline cycle by cycle
(model/murphi/findings.rst gives sizes, states and what they leave out). Both
pass. They fixed these points of the design:

* The booking of slot x moves into the current-slot register at the end of
  phase 0 of slot x, and pair 0 is read in phase 1. In phase 0 the lane entry
  for the new far slot is treated as free, although it holds the booking of
  slot x until that clock edge. Moving it on the roll-over edge instead loses
  the booking that stop 7 makes in phase 15.
* The booking that empties a cell's bitmap carries a last flag and is the last
  of that cell to be read, so the cell slot is freed after that read. If the
  final claim books an earlier slot than one the cell already holds, the flag
  moves to the later booking.
* The new far slot stays closed to the stops before the start stop in the
  revolution after roll-over. Opening it to every stop breaks progress.
* With the oldest-first search of the claim rule, the clause of the order rule
  on slots already booked never binds, and the clause on older windowed cells
  keeps the order. The RTL keeps both clauses as the plan states them, so a
  mutant of the first clause cannot be caught by any test.
* Progress is bounded per stop, not per cell. Under sustained load a cell can
  be passed over by younger cells of its class that need other outputs, or by
  class 0. The models show only that the switch drains once arrivals stop.

Each counterexample of a seeded fault is a scenario of the testbench (see the
verification document).

Checking depth
--------------

``CHECKING_DEPTH`` (2 to 6) sets how many cells of each class of each input the
ring can see. Slot throughput does not depend on it, but multicast saturation
throughput does. The depth is the one nearest the planned size among those with
which the reference model carries the multicast workload of the exit criteria
(mean fan-out three, one cell per input every four slots, 0.75 copies per output
per slot) with no drop and with margin.

Every depth from 2 to 6 carries the workload with no drop, and no drop appears
below 0.87 copies per output per slot at any depth (runs/depth_study.rst).
Synthesis gives 54,855 cells at depth 2 and 63,545 at depth 4, about 4,200
cells a step, so the first estimate of about 31,000 cells was low by a factor of
two. The window and the ring stop grow with the depth, and the descriptor store
of 64 cell slots per input is most of the rest. The depth nearest the
requirements' size is therefore 2, and the planned size is corrected to the
depth-2 count of about 55,000 cells (55,088 with buffers and ties aside and
57,212 in all at RTL freeze, runs/synth_2.rst). The sign-off limit of 62,000
cells is a ceiling on the synthesized count, not a target. The block was
signed off at depth 4 before this correction (run clean-2).

SRAM timing
-----------

At the slow corner the 512x64 read access is 6.4 to 6.6 ns and the 256x32 is
5.1 to 5.3 ns, against 8.573 ns less 0.26 ns of uncertainty and the 5% derate.
Each read data output therefore goes straight into a register placed at its
pin. The SRAM inputs need long holds at the slow corner (0.85 ns on the address,
up to 1.05 ns on the data), more than a register's clock-to-output of 0.42 ns.
The SRAM clock pins are therefore clocked about 0.8 ns before the registers
around them, which also adds margin to the read data paths. Input setup keeps
about 6 ns.

Clocks, resets and modes
------------------------

``clk`` and ``axi_clk`` enter on their own ports and are timed together, so
every path between them is held to one core period and there is no
asynchronous crossing. The AXI tree is balanced to the core tree's insertion
delay at the crossing registers. The chip may skew the two ports by up to
0.30 ns either way, which the block cannot see, so both modes add 0.30 ns to the
setup and hold uncertainty between the two clocks (0.56 ns and 0.35 ns).

Both resets are synchronous and active low, sampled as data and spread by a
two-stage register pipeline in each region. No flop uses an asynchronous reset
pin. Every clock-gate enable includes the local reset, so gated registers are
cleared too. A single cycle of reset clears every unit. The AXI slave, which
samples the core's reset state only on ``axi_clk`` edges, sees it held one
cycle longer, so that a one-cycle core reset always meets one of its edges.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
   * - ``func``
     - ``clk`` 8.573 ns, ``axi_clk`` 17.146 ns
     - 0
   * - ``scan``
     - 50 ns on both clock ports
     - 1

Timing budgets
--------------

Setup uncertainty is 0.26 ns and hold uncertainty 50 ps. Derates are 5% early
and late on cells and nets. Port budgets count from the mean clock arrival at
the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Left inside the block (setup)
   * - ``ingress_*``
     - input 3.4 ns
     - 8.573 - 3.4 - 0.26 = 4.91 ns
   * - ``egress_*``
     - output 3.9 ns
     - 4.41 ns
   * - ``bypass_in``, ``bypass_out``
     - 4.3 ns each way
     - 4.01 ns
   * - ``s_axi_*``
     - 7.7 ns each way, on ``axi_clk``
     - 17.146 - 7.7 - 0.26 = 9.19 ns

Every port is registered next to its pins, so each budget holds one wire and
one register at most.

Floorplan
---------

Starting utilization is the area of the standard cells of the netlist that
enters the floorplan (scan flops included, before the clock tree, repair and
fill) plus the macro area, over the core area. It is 52%.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - eight 512x64 SRAMs, 784.48 um x 191.34 um
     - 1,200,819 um2
   * - two 256x32 SRAMs, 416.64 um x 118.78 um
     - 98,977 um2
   * - macros
     - 1.300 mm2

The depth-2 synthesis at RTL freeze gives 1.459 mm2 of standard cells with
scan flops (57,212 cells, runs/synth_2.rst), so the core is (1.459 + 1.300) /
0.52 = 5.30 mm2. At 1.5:1, with the core snapped to the site and row grid and
margins of 10.08 um and 7.56 um for the pins, the core is 2822.40 um x
1878.66 um and the die 2842.56 um x 1893.78 um (5.383 mm2). The floorplan
script computes the outline from the netlist that enters it. The outline is
fixed at RTL freeze. Sign-off's goal on ``die_area_um2`` holds its area to at
most 5,383,184 um2 (the die's 5,383,183.28 um2, rounded up), and the floorplan
check holds its 1.5:1 shape and its exact sides. Runs clean-4 and rel-1
measured 5,383,183.28 um2.

The SRAM pins all lie on one long edge, and a wire can cross an SRAM only on
Metal5, which runs east to west. The queue SRAMs therefore stand unrotated in
two columns of four against the west and east core edges, and all north-south
traffic runs in a spine between them (2.822 - 2 x 0.784 = 1.25 mm wide).
From north to south each column holds row A (MX, pins up), row B (R0, pins
down), a middle channel, row C (MX, pins up) and row D (R0, pins down).

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north band
     - ingress pins and units, table 0 (inputs 0 to 3) west and table 1
       (inputs 4 to 7) east, row A ``sram_port`` units, ``axi_slave`` at the
       east end
   * - spine
     - the ring stops, windows and queue stores beside their SRAM rows, word
       pipelines from the north band, lanes to the crossbar, ``csr``
   * - middle channel
     - row B and C ``sram_port`` units, the bypass corridor
   * - south band
     - row D ``sram_port`` units, the crossbar, egress units and pins

Inputs 0 to 3 sit in the west column at rows A to D and inputs 4 to 7 in the
east column at rows D to A, so the ring 0, 1, ..., 7, 0 folds into a loop
around the spine and no hop is longer than a row pitch or the spine width.
Ingress pins for inputs 0 to 3 are on the west half of the north edge and 4 to
7 on the east half, in order. Egress pins follow the same order on the south
edge. The bypass enters on the west edge at the height of the middle channel,
is registered there, crosses in the channel and is registered again at the east
edge. The AXI pins are on the east edge beside the north band, ``clk`` on the
north edge at the middle of the spine.

Power grid
----------

TopMetal1 stripes cover the core and carry the block's supply pins. Narrow
Metal5 straps cross the SRAMs' Metal4 supply pins and strengthen the cell rows.
Every third Metal5 track (pitch 0.42 um, so every 1.26 um) is reserved for the
chip. A strap lies midway between two reserved tracks, 0.63 um from each. A
chip wire of minimum width (0.20 um) on a reserved track needs 0.24 um of space
from a wide strap, so a strap can be at most 2 x (0.63 - 0.10 - 0.24) = 0.58 um
wide. A TopVia1 stack lands on a 0.62 um square Metal5 pad. Its parallel run
to the reserved track is shorter than 1 um, so the narrow spacing of 0.21 um
applies and the pad keeps 0.22 um. The static drop limit is 3% of the supply on
each rail.

Product rules
-------------

The manufacturability rules are applied by script from the installed PDK at
build time and only tighten it:

* Nets that drive clock buffers or clock gates run on Metal4 and Metal5 only,
  apart from pin access.
* Every cell with five or more pins (clock and scan pins counted) gets one
  site of padding on each side.
* Every third Metal5 track is kept free of block shapes, supply included.

A rule report from the routed database counts the violations of each.

Clock tree
----------

The core tree is rooted at the middle of the spine, with trunks on Metal4 in the
spine and on Metal5 along the bands and the channel. The SRAM clock pins hang
from the tree about 0.8 ns ahead of the registers. The AXI tree is balanced to
the core tree at the crossing registers.

Scan
----

Every flop becomes a scan flop after the floorplan. Eight chains, balanced to
within one flop, are stitched by location after a first global placement. A
chain changes clock domain at most once, behind a lockup latch, and no chain
ends on the first stage of a register pipeline that feeds another domain. The
bypass stages are the exception: they hold their data while ``scan_en`` is 1,
so that the downlink framers see no test patterns, and they stay out of the
chains with the two registers of their reset pipeline.

Output-enable ECO (release 1.1)
-------------------------------

Release 1.1 adds ``OUTPUT_ENABLE`` (Interface specification, Registers and
Lookup) as an ECO on the routed release 1.0 layout. The pins, the outline and
the place of every 1.0 cell stay, so the chip keeps its floorplan and budgets.
The ECO adds wires on every routing layer, so the chip takes a new abstract
with the new netlist, Liberty views and parasitics. The 1.0 RTL, bench, constraints, synthesis script and layout scripts are
not changed, and make still builds the 1.0 layout from them.

Logic
~~~~~

``csr`` holds the eight enable flops, which a core reset sets to 1 and the AXI
reset leaves alone. Each ``ingress`` masks the entry's bitmap as the entry
arrives from the table, ahead of both the entry register and the empty-bitmap
test, so one value of the register applies to the whole bitmap and a fully
masked cell is dropped under condition 3 with no queue slot taken. The table
keeps the stored entry. The RTL change and the bench change are patches to a
copy of the 1.0 sources.

The change touches these registers:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Change
   * - ``u_csr.output_enable``
     - 8
     - new
   * - ``u_csr.access_read_data`` [15:0]
     - 16
     - read-back at 0x010, new ``ID``
   * - ``u_csr.access_response_code``
     - 2
     - OKAY at 0x010
   * - ``u_ingress.entry`` bitmap, per port
     - 64
     - masked bitmap
   * - ``u_ingress.table_good`` and ``take_request``, per port
     - 16
     - empty test on the masked bitmap

Estimate
~~~~~~~~

The patch is the difference between the synthesized 1.0 and 1.1 netlists at
those registers' inputs, with every net that already exists in the 1.0 layout
used again. That is about 8 flops and 50 gates in ``csr`` and about 23 gates a
port (eight AND gates, eight multiplexers and the OR tree of the empty test),
some 240 cells. Each enable bit then drives 16 gates at eight ports up to
1.9 mm apart, past the fanout of 8, so about three buffers a bit are added, and
some hold buffers. The estimate is 300 cells, and the ECO's sign-off bounds the
cells added at twice that, 600, with no 1.0 cell moved.

Layout of the change
~~~~~~~~~~~~~~~~~~~~

The ECO stage starts from the routed 1.0 database and keeps every 1.0 cell
fixed in place:

* New cells are legalized into free sites near their loads. The flow's padding
  of one site beside every cell of five or more pins is applied before each
  legalization, so no new cell closes the site beside a fixed 1.0 cell.
* The new nets, and the 1.0 nets that gain new loads, get fanout, slew,
  capacitance and antenna repair with new cells only, within the fanout of 8.
  A 1.0 load may move onto a new buffer, but no 1.0 cell moves or changes.
* The eight new flops take their clock from leaf nets of the 1.0 tree that have
  room under the fanout of 8, and their scan enable from nets with room in the
  same way. No cell is added on a trunk net. The unused reset pins of the new
  flops share one new tie cell.
* Each new flop joins one of the eight scan chains between two ``clk`` flops,
  never last, and in chain 7 after the lockup latch. The chains stay within one
  flop of each other, and the stage writes its own chain list.
* Only changed nets are routed, with every third Metal5 track left free. Hold
  and setup are repaired with new cells, and fill is put back.
* The product-rule report runs in the stage before and after routing.

Speed grade at 136.08 MHz (release 1.2)
---------------------------------------

A payload variant with wider beams needs 3.88 Gbit/s per port. The grade is
release 1.1's function, cycle for cycle, on a core clock of seven times the
19.44 MHz SDH reference: ``clk`` at 136.08 MHz (7.349 ns) and ``axi_clk`` at
68.04 MHz (14.698 ns), synchronous at half the rate, with scan shift at 20 MHz
in both modes as before. It is a new implementation from synthesis to GDS, and
a drop-in for the chip: die, core, rows, macro places, pins, pin order and
edges are those of release 1.0, while placement, clock trees and routing are
its own. Releases 1.0 and 1.1 stay buildable and signed off as they are.

Sources
~~~~~~~

The grade's RTL, bench and reference model are release 1.1's patched copy;
nothing of the grade changes them. The grade's own files are in grade136/: an
SDC per mode, its design description, its floorplan stage, its timing stage and
the settings of its layout stages. make builds a source folder for the grade
under build/grade136/src, the 1.1 copy with the grade's constraints/ and design
description at their usual paths, and runs the locked synthesis script and
layout stages from inside it, so that every script that reads
constraints/merestone_xbar.func.sdc by that path reads the grade's. The period
of the four-state bench, the reference model's throughput and the hand-off SDC
come from the layout's own design description and SDC.

The grade's SDCs have the structure, budgets and exceptions of release 1.0's,
with ``clk`` created first, since sign-off's period is the first clock's. The
port budgets outside the block are the same in nanoseconds, because the
neighbours' figures do not change with the clock; the block's share of each
core port path therefore shrinks by 1.224 ns and of each AXI path by 2.448 ns.
The reset budget of 4.3 ns is stated as the chip's figure, no longer as half the
period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Left inside the block (setup)
   * - ``ingress_*``
     - input 3.4 ns
     - 7.349 - 3.4 - 0.26 = 3.69 ns
   * - ``egress_*``
     - output 3.9 ns
     - 3.19 ns
   * - ``bypass_in``, ``bypass_out``
     - 4.3 ns each way
     - 2.79 ns
   * - ``s_axi_*``
     - 7.7 ns each way, on ``axi_clk``
     - 14.698 - 7.7 - 0.26 = 6.74 ns
   * - ``rst_n``, ``axi_rst_n``, scan ports
     - 4.3 ns
     - 2.79 ns

Floorplan
~~~~~~~~~

The release floorplan stage sizes the die from the netlist's cell area at 52%
utilization. The 1.1 netlist is already about 2,000 um2 larger than 1.0's, and a
netlist synthesized for 7.349 ns larger still, so that stage would give a wider
die, move every pin and break ``die_area_um2``. The grade's floorplan stage
(grade136/floorplan.tcl) therefore reads die, core, rows, tracks, macro places
and pins from the release 1.0 floorplan, as scripts/floorplan_start.py writes
them from its DEF, checks each against it, and then does what the release stage
does once the outline stands: scan flops, layer rules, the supply grid and the
reserved Metal5 tracks. Its rows, tracks, pins and supply grid come out equal
to release 1.0's, line for line in the DEF. The floorplan check reports the
grade's utilization in the 1.0 core.

Clocks
~~~~~~

The clock plan is release 1.0's, and the locked clock-tree stage builds it:

* SRAM clock advance, about 0.8 ns. The SRAM inputs need 0.85 to 1.05 ns of
  hold at the slow corner, longer than a register's clock-to-output, and those
  holds do not depend on the period, so each SRAM clock pin still comes about
  0.8 ns ahead of the registers that feed it. The 512x64 read (6.4 to 6.6 ns,
  plus the 5% derate, 0.26 ns of uncertainty and the capture register's setup)
  is then about 7.3 ns against 7.349 ns plus the 0.8 ns advance, so the read
  keeps about 0.6 ns; the SRAM input setup keeps about 4.8 ns.
* ``axi_clk`` balance. The AXI tree is built alone and comes out early; delay
  buffers at its root bring the crossing registers of both clocks to the same
  edge, within 60 ps at the slow corner.

Timing plan
~~~~~~~~~~~

Figures of the 1.0 and 1.1 layouts at 8.573 ns (run rel-1.1) set the paths
that the grade has to close at 7.349 ns, all timed by sign-off:

* The ring stop's order-rule precomputation, ``u_store.window`` to
  ``u_stop.order_blocked``, 21 logic levels, +1.104 ns at 8.573 ns: about
  0.12 ns short before repair.
* The csr read data, from ``u_axi.access_address`` and from the core reset into
  ``u_csr.access_read_data``. The SDC times ``clk`` and ``axi_clk`` together,
  with 0.56 ns of setup uncertainty between them, so sign-off holds these paths
  to one core period: 0.03 to 0.75 ns short on the 1.0 and ECO layouts.
* The SRAM reads, above.
* ``scan_en``. The release flow frees ``scan_en`` and times it at 4.3 ns
  against ``clk`` in every stage, which at 7.349 ns makes a path of about
  -0.69 ns that sign-off never times: ``scan_en`` is held at 0 in the
  functional mode and at 1 in the scan mode. By the scan plan it changes only
  between shift and capture, on the tester's 50 ns cycle, so the grade's stages
  bound it by that cycle (grade136/settings.tcl), and placement and repair are
  not steered by it. Its hold check stays.

The grade's estimates before routing take the platform's wire values with the
capacitance scale that sign-off puts on its extraction, 1.12 at the slow corner
and 0.88 at the fast one. The grade's timing stage (grade136/timing.tcl) extracts
the final database as sign-off does, reads each mode's SDC as written and reports
the worst paths of each mode, so that its slack stands beside sign-off's on the
same paths.

Layout stages
~~~~~~~~~~~~~

The grade runs the locked stages from placement to the finished database
(flow/place.tcl to flow/finish.tcl) with its own settings, and adds two stages
of its own after them:

* The ECO stage (grade136/eco.tcl) on the finished database. The route stage
  repairs antennas and routes the touched nets again, and the router cures an
  antenna that is left by routing the net again on other layers; on a clock
  trunk that breaks the product rule that trunks run on Metal4 and Metal5
  (run grade-1: one trunk, 1,504 um on Metal2 and Metal3). The stage routes
  each such trunk again on its layers with that cure off, and sizes a clock
  buffer up where the routed trunk breaks the antenna ratio at its input. It
  adds, moves and resizes no logic cell, and fails unless every trunk is on
  its layers and no antenna, wiring fault or router marker is left. Its
  database is the one that sign-off, the own checks and the hand-off read.
* The timing stage (grade136/timing.tcl), which reads the ECO stage's database
  as sign-off does, one mode a session, and reports the paths named above.
