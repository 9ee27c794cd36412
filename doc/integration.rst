Integration notes
=================

Merestone-XBAR is delivered as a hard block, ``merestone_xbar``, with its GDS,
LEF abstract, Liberty views for the slow, typical and fast corners, the final
netlist, SPEF and the SDC of each mode. ``make handoff`` builds them from a
clean checkout into build/handoff/.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - layout
     - merestone_xbar.gds
     - kit cells and SRAMs merged
   * - abstract
     - merestone_xbar.lef
     - Metal1 to Metal4 closed except a 1 um ring at the pins, exact shapes on
       Metal5 and TopMetal1, reserved Metal5 tracks free, no antenna values
   * - timing
     - merestone_xbar_slow.lib, _typ.lib, _fast.lib
     - functional mode (``scan_en`` held at 0), no scan-mode view
   * - netlist
     - merestone_xbar.v
     - routed, with scan chains, clock tree and fill
   * - parasitics
     - merestone_xbar.spef
     - one extraction with the nominal rules; sign-off scales the capacitance
       by 1.12 (slow) and 0.88 (fast)
   * - constraints
     - merestone_xbar.func.sdc, merestone_xbar.scan.sdc
     -
   * - bypass pin order
     - bypass_pin_order.csv
     - edge and position of every bit

Placement in the chip
---------------------

The block's signal routing stops at Metal5 and its grid at TopMetal1.
TopMetal2 is free for the chip. Every third Metal5 track across the block
(track index divisible by three, counted from the block origin at the 0.42 um
pitch of the PDK's Metal5 tracks) is kept free of block shapes, supply included,
for the chip's own routing. A chip wire on a reserved track must keep the PDK's
spacing to the block's shapes, which the block leaves (0.24 um beside a wide
strap).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``ingress_*`` (inputs 0 to 3 on the west half, 4 to 7 on the east half,
       in order), ``clk`` at the middle
   * - south
     - ``egress_*`` in the same order as the ingress pins
   * - west
     - ``bypass_in`` at the height of the middle channel
   * - east
     - ``bypass_out`` at the height of the middle channel, ``s_axi_*``,
       ``axi_clk`` and ``axi_rst_n`` beside the north band
   * - spread
     - ``scan_in[k]`` and ``scan_out[k]`` beside their chains, ``scan_en``,
       ``rst_n``

The bypass pin order is a hand-off item: bypass_pin_order.csv gives each bit's
edge and position, as the floorplan script places it. The
demultiplexer and the downlink framers must route the bus in that order to
avoid crossings.

Clocks and resets
-----------------

``clk`` (116.64 MHz) and ``axi_clk`` (58.32 MHz) must come from the same source
with rising edges aligned at the block's pins, because every path between them
is timed as a single core-cycle path. The chip must keep the skew between the
two clock ports within 0.30 ns either way: the SDC adds 0.30 ns to the setup and
hold uncertainty between the two clocks, and the block is closed with it. Both
resets are synchronous to their own clock; a single cycle low is enough. The SDC of each mode gives the
port budgets the chip must meet: ingress input 3.4 ns, egress output 3.9 ns,
bypass 4.3 ns each way and AXI 7.7 ns each way, counted from the mean clock
arrival at the block's port registers.

Scan
----

In scan shift mode ``scan_en`` is 1 and both clock ports run at 20 MHz. The
eight chains run from ``scan_in[k]`` to ``scan_out[k]``, 2,124 or 2,125 flops
each, 16,997 in all. The 256 bypass flops are in no chain and hold their values
while ``scan_en`` is 1, so the downlink framers see a constant bus during test.
The two registers of their reset pipeline are in no chain either, so that they
follow ``rst_n`` through the shift. Chains 6 and 7 each start on ``axi_clk``
registers (15 and 60 of them) and pass to the ``clk`` registers behind a lockup
latch. The scan script writes the order to build/flow/3_place.chains.

Power
-----

The supply pins are the TopMetal1 stripes of the block grid. The block's own
static drop is held to 3% of the supply on each rail at its TopMetal1 pins.
The chip's grid must deliver the supply to those pins with its own drop on top,
since the drops of the levels add.
