Interface specification
=======================

Merestone-XBAR switches fixed-size cells between eight ingress ports and eight
egress ports. Each cell is looked up in a routing-tag table, queued in the SRAM
of its input, scheduled by a reservation ring and copied to every output of its
destination bitmap. This document gives what is seen at the ports and in the
registers. It is the reference for the testbench and the reference model.

Clocks and cycles
-----------------

``clk`` is the core clock (8.573 ns). ``axi_clk`` runs at half that rate from the
same source, with rising edges aligned. Every port except the AXI4-Lite port and
``axi_rst_n`` is sampled and driven on the rising edge of ``clk``. A cycle is a
``clk`` cycle unless the text says otherwise. Cycles between events at the
ports are counted from the ``clk`` edge at which a port samples an input word to
the edge at which an output word is seen.

The rising edge of ``axi_clk`` at its port may come at most 0.30 ns before or
after the rising edge of ``clk`` at its port. The block's timing constraints add
these 0.30 ns to the setup and hold uncertainty of every path between the two
clocks, so the chip must keep the skew between the two ports within this bound.

A slot is 16 cycles, and slot boundaries are the same for every port. After a
core reset the slot boundaries fall 2 cycles after the first ``clk`` edge that
samples ``rst_n`` at 1, and every 16 cycles from there, so egress cells start 9
cycles after that edge or a multiple of 16 cycles later. An egress cell always
starts 7 cycles after a slot boundary.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     -
     - core clock
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - core reset, synchronous, active low
   * - ``axi_clk``
     - 1
     - in
     -
     - AXI4-Lite clock, half the core rate
   * - ``axi_rst_n``
     - 1
     - in
     - ``axi_clk``
     - AXI reset, synchronous, active low
   * - ``ingress_valid``
     - 8
     - in
     - ``clk``
     - bit n: word valid on ingress port n
   * - ``ingress_start``
     - 8
     - in
     - ``clk``
     - bit n: first word of a cell on port n
   * - ``ingress_data``
     - 256
     - in
     - ``clk``
     - bits 32n+31 to 32n: word of port n
   * - ``egress_valid``
     - 8
     - out
     - ``clk``
     - bit n: word valid on egress port n
   * - ``egress_start``
     - 8
     - out
     - ``clk``
     - bit n: first word of a cell on port n
   * - ``egress_data``
     - 256
     - out
     - ``clk``
     - bits 32n+31 to 32n: word of port n
   * - ``bypass_in``
     - 128
     - in
     - ``clk``
     - circuit-switched bypass from the demultiplexer
   * - ``bypass_out``
     - 128
     - out
     - ``clk``
     - bypass to the downlink framers
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     -
     -
     - ``axi_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data, no PROT signals
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 8
     - in
     -
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     -
     - scan chain outputs, 0 in the RTL

The AXI4-Lite signals are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

Cell format
-----------

A cell is 57 bytes, a 4-byte header followed by a 53-byte payload. It is carried
in 15 words of 32 bits on consecutive cycles. Byte 4k of the cell is in bits
31 to 24 of word k. Word 14 carries byte 56 in bits 31 to 24. Its bits 23 to 0
are ignored at ingress and are 0 at egress.

The header is the single-size format with size indication of the reference
report (On-Board B-ISDN Fast Packet Switching Architectures, Phase II, Section
3.2.5, Figure 3-14, Alternative 2).

.. list-table::
   :header-rows: 1

   * - Word 0 bits
     - Field
   * - 31:24
     - routing tag
   * - 23:22
     - size indication
   * - 21
     - QoS
   * - 20
     - control
   * - 19:18
     - payload type
   * - 17:12
     - VCN
   * - 11:8
     - sequence number
   * - 7:0
     - header check

The header check is the CRC-8 of bytes 0 to 2 (bits 31 to 8 of word 0), with
generator x^8 + x^2 + x + 1, initial value 0, most significant bit first, and no
final offset. For example, word 0 = 0x5A42B7DE has routing tag 0x5A, size
indication 1, VCN 0x2B, sequence number 7 and a correct header check (0xDE).

Only the VCN and the header check are used by the switch. The other fields pass
through unchanged.

Ingress
-------

Word stream
~~~~~~~~~~~

A cell starts in a cycle in which ``ingress_valid[n]`` and ``ingress_start[n]``
are both 1. Its 15 words are taken in that cycle and the next 14, and each of
them must have ``ingress_valid[n]`` at 1. ``ingress_start[n]`` is ignored while
``ingress_valid[n]`` is 0, and words with ``ingress_valid[n]`` at 1 outside a
cell are ignored.

The ports carry at most one cell per slot. An accepted start must be at least 16
cycles after the previous accepted start on the same port. A start that comes
earlier is rejected. Only an accepted start makes a table lookup, so each port
makes at most one lookup in 16 cycles. A port whose start is stuck at 1 thus
delays no other port's lookup and no table access from the AXI4-Lite port, and
the cells of the other ports keep their own table entries. The following cases
end a cell early:

* ``ingress_valid[n]`` is 0 before the 15th word: the cell is truncated.
* A start comes with any of words 1 to 14: the cell is truncated, and the new
  start is rejected.

A rejected start and all the words that follow it up to the next accepted start
are discarded. A rejected start adds 1 to ``DROP_TRUNCATED``. A truncated cell
is counted as the table under Drops says, and no word of it leaves the switch,
wherever its cell is waiting when the truncation is seen: behind other cells of
its class, among the cells being scheduled, or already given its output slots. A start 15 cycles after the previous
one, which follows a complete cell, is rejected as well.

Delineation
~~~~~~~~~~~

Each port keeps a delineation state that is updated on the header check of
every accepted start:

.. list-table::
   :header-rows: 1

   * - State
     - Correct header check
     - Incorrect header check
   * - HUNT
     - go to PRESYNC, correct count = 0
     - stay in HUNT
   * - PRESYNC
     - correct count + 1; go to SYNC when the count reaches or passes ``DELTA``
     - go to HUNT
   * - SYNC (entered with error count = 0)
     - error count = 0
     - error count + 1; go to HUNT when the count reaches or passes ``ALPHA``

A cell is passed on only if its port was in SYNC before its own header check.
The state after a core reset is HUNT, so the first ``DELTA`` + 1 cells with a
correct header check are dropped (7 cells with the reset value ``DELTA`` = 6).
A value of 0 in ``ALPHA`` or ``DELTA`` acts as 1.

Drops
~~~~~

Each accepted start is either taken into the queue or dropped, and is counted
in exactly one counter of its port when it ends. The first condition that holds
decides:

.. list-table::
   :header-rows: 1

   * - Order
     - Condition
     - Counter
   * - 1
     - header check incorrect
     - ``DROP_HEC``
   * - 2
     - port not in SYNC before the header check
     - ``DROP_UNSYNC``
   * - 3
     - table entry invalid, or its bitmap AND ``OUTPUT_ENABLE`` is 0 (release
       1.0: its bitmap is 0)
     - ``DROP_TABLE``
   * - 4
     - cell truncated
     - ``DROP_TRUNCATED``
   * - 5
     - class at its queue limit, or no free cell slot, 8 cycles after the first
       word
     - ``DROP_FULL``
   * - none
     - the cell is complete and was taken into the queue
     - ``CELLS_IN``

Conditions 1 to 3 are judged for every accepted start, truncated or not. Only
cells counted in ``CELLS_IN`` are delivered. No part of a dropped cell leaves
the switch.

Lookup
~~~~~~

The table entry of a cell is read with the index {port within its table group,
VCN}. Ports 0 to 3 use table 0 and ports 4 to 7 use table 1. The entry gives:

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 15
     - valid
   * - 14
     - class (0 is served before 1)
   * - 13:6
     - destination bitmap, bit o for egress port o
   * - 5:0
     - downlink VCN

From release 1.1, the cell's destination bitmap is the entry's bitmap AND
``OUTPUT_ENABLE`` as the register stands when the entry is read. A cell whose
masked bitmap is 0 is dropped under condition 3, takes no queue slot and never
reaches the ring. Cells taken before a change of ``OUTPUT_ENABLE`` keep their
bitmap, and every copy of it is sent. The table itself is not changed, so an
AXI read of an entry returns the stored entry. Release 1.0 has no
``OUTPUT_ENABLE`` and uses the entry's bitmap as stored.

Queue
~~~~~

Each input has 64 cell slots. A class holds at most its limit from
``QUEUE_LIMIT`` (a limit above 64 acts as 64). A cell occupies its slot from its
take, 8 cycles after its first word, until the first word of its last copy
leaves. A cell whose first word arrives after that finds the slot free, and the
slot of a truncated cell is free for the next cell of its port. Changing a limit
affects only later arrivals, in the window given under Registers, Meeting
cases.

Switching
---------

Cells are scheduled slot by slot. In each slot an input sends at most one cell,
to any set of outputs, and an output receives at most one cell. A multicast cell
can be sent in several slots, each time to a part of its bitmap, until every
output of the bitmap has received one copy. The scheduler considers the oldest
``CHECKING_DEPTH`` cells of each class of each input (2 in this design).

Guarantees:

* Every cell taken into the queue and received complete is delivered exactly
  once to every output of its destination bitmap.
* Cells of one input and one class leave each output in their arrival order.
  A connection (input and VCN) therefore stays in order, unless its table entry
  changes class while cells of it are queued.
* With no contention, that is, when from its arrival to its first slot no other
  cell of its input has a copy still to send and no cell of another input has a
  copy still to send to one of its outputs, the first header word of a cell
  leaves 7 + d cycles after its first header word arrived, where d (17 to 32) is
  the distance to the first slot boundary that lies 17 or more cycles after the
  arrival. The latency is therefore 24 to 39 cycles.
* A fixed unicast permutation at one cell per input per slot is carried at full
  rate, 8 x 456 bits per 137.17 ns (26.59 Gbit/s).
* Multicast traffic of one cell per input every four slots (0.75 copies per
  output per slot) is delivered with no drop at the reset queue limits, when it
  is drawn as follows. It runs for 400 periods of 16 cycles, and the first word
  of input n comes 2n cycles into a period. In the first 200 periods every input
  sends in periods 0, 4, 8 and so on, and in the next 200 input n sends in the
  periods whose number is n modulo 4. Each cell takes a VCN drawn uniformly from
  the 64. In the table of each input, 13, 13, 12, 13 and 13 of the 64 entries
  have fan-outs of 1, 2, 3, 4 and 5 (a mean of exactly three), the outputs of an
  entry are drawn at random so that every output is in 24 entries, and the
  entries of VCNs 3, 7, 11 and so on up to 63 are of class 1, the others of
  class 0.

When several inputs want one output in one slot, the order in which they get it
is free. Class 0 is claimed before class 1 within an input. The ring's starting
stop moves by one each slot, so every input comes first once in eight slots and
none waits for ever. Shares are not equal. When the starting stop is at an input
that does not want the output, the next input in ring order that wants it comes
first. With inputs 0 to 3 contending for one output, input 0 thus comes first
in five slots of eight.

The rotation bounds the wait of a contending input. While every cell that an
input has waiting is of one class and wants only that output, the output
carries a cell of that input in at least one of every eight
consecutive slots, once eight slots have passed since the oldest of those
cells arrived complete.

Egress
------

An egress cell is 15 words on consecutive cycles with ``egress_valid[n]`` at 1,
the first with ``egress_start[n]`` at 1. Between cells there is at least one idle
cycle. While ``egress_valid[n]`` is 0, ``egress_start[n]`` and the port's data
bits are 0.

Egress rewrites word 0: bits 17 to 12 take the downlink VCN of the table entry
used at ingress, and bits 7 to 0 take the header check computed over the
rewritten bytes 0 to 2. All other bits are the cell's own. For example, 0x5A42B7DE
with downlink VCN 0x15 leaves as 0x5A41574F. Each transmitted cell is counted in
the ``CELLS_OUT`` counter of its port.

Bypass
------

``bypass_out`` equals ``bypass_in`` delayed by two cycles while ``scan_en`` is
0. Both register stages are 0 while the core is in reset.

While ``scan_en`` is 1, both stages hold their values, so ``bypass_out`` stays
constant through scan shift, a core reset included. The two stages are not in
any scan chain. Once ``scan_en`` returns to 0, ``bypass_out`` follows
``bypass_in`` again two cycles later.

Registers
---------

The AXI4-Lite port reaches the registers, the counters and both routing-tag
tables. Register fields not listed read as 0, and write data bits outside the
listed fields are ignored. Addresses are byte addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D580002
     - identification (release 1.0: 0x4D580001)
   * - 0x004
     - ``QUEUE_LIMIT``
     - RW
     - 0x00002020
     - [6:0] class 0 limit, [14:8] class 1 limit
   * - 0x008
     - ``DELINEATION``
     - RW
     - 0x00000607
     - [3:0] ``ALPHA``, [11:8] ``DELTA``
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x00000000
     - [0] table sweep done, [15:8] bit n: port n in SYNC
   * - 0x010
     - ``OUTPUT_ENABLE``
     - RW
     - 0x000000FF
     - [7:0] bit o: egress port o receives copies of cells looked up while
       it is 1 (from release 1.1; release 1.0 answers DECERR)
   * - 0x100 + 0x20 n
     - ``CELLS_IN`` of port n
     - WC
     - 0
     - [15:0] count
   * - 0x104 + 0x20 n
     - ``DROP_HEC`` of port n
     - WC
     - 0
     - [15:0] count
   * - 0x108 + 0x20 n
     - ``DROP_UNSYNC`` of port n
     - WC
     - 0
     - [15:0] count
   * - 0x10C + 0x20 n
     - ``DROP_TABLE`` of port n
     - WC
     - 0
     - [15:0] count
   * - 0x110 + 0x20 n
     - ``DROP_FULL`` of port n
     - WC
     - 0
     - [15:0] count
   * - 0x114 + 0x20 n
     - ``DROP_TRUNCATED`` of port n
     - WC
     - 0
     - [15:0] count
   * - 0x200 + 4 n
     - ``CELLS_OUT`` of port n
     - WC
     - 0
     - [15:0] count
   * - 0x800 + 0x400 g + 0x100 p + 4 v
     - table g, port p of the group, VCN v
     - RW
     - 0 (swept)
     - [15:0] entry

n is 0 to 7, g is 0 or 1 and p is 0 to 3, so the entry of port n for VCN v lies at
0x800 + 0x100 n + 4 v.

Access types: RO registers ignore writes, which still get OKAY. A WC counter
counts up to 0xFFFF and stays there. A read does not change it, and a write
clears it, whatever the data.

Responses (where several rows apply, the first one decides):

.. list-table::
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - transfer accepted before a core reset and not yet answered
     - SLVERR
     - may or may not take effect, read data 0
   * - any listed address, aligned, ``WSTRB`` = 0xF
     - OKAY
     - as listed
   * - read of a listed address
     - OKAY
     - data as listed
   * - address bits 1:0 not 0
     - SLVERR
     - none, read data 0
   * - write with ``WSTRB`` other than 0xF
     - SLVERR
     - none
   * - address not listed
     - DECERR
     - none, read data 0

Handshake
~~~~~~~~~

The slave handles one transfer at a time. It asserts ``s_axi_awready`` and
``s_axi_wready`` together, for one ``axi_clk`` cycle, once ``s_axi_awvalid`` and
``s_axi_wvalid`` are both 1 and it is idle. It asserts ``s_axi_arready`` for one
cycle once ``s_axi_arvalid`` is 1, it is idle and no write is waiting. A write
is waiting while ``s_axi_awvalid`` or ``s_axi_wvalid`` is 1. When a
read and a write arrive together, the write is taken first, so a read of the
same address returns the new value. ``s_axi_bvalid`` and ``s_axi_rvalid`` stay
1 until the master takes the response. A register access is answered within 8
``axi_clk`` cycles. A table access waits for a free cycle of the shared table
port, which comes within 4 core cycles, and is answered within 12 ``axi_clk``
cycles.

Meeting cases
~~~~~~~~~~~~~

* Table write and lookup of the same entry: a cell whose first word arrived
  after the write response was given uses the new entry. A cell whose first word
  arrived 8 or more cycles before the write was accepted uses the old entry. For
  cells in between, either entry may be used.
* Write of ``OUTPUT_ENABLE`` and lookup (release 1.1): as a table write. A cell
  whose first word arrived after the write response was given is masked with
  the new value, and one whose first word arrived 8 or more cycles before the
  write was accepted with the old value. For cells in between, either value may
  be used, but one value for the whole bitmap of a cell.
* Write of ``QUEUE_LIMIT`` or ``DELINEATION`` and a cell: as a table write. A
  cell whose first word arrived after the write response was given is judged
  with the new value, one whose first word arrived 8 or more cycles before the
  write was accepted with the old value, and cells in between with either.
* Counter events: the event of an ingress counter is the cycle in which its
  cell ends at the port, that is, its 15th word, the missing word or early start
  that truncates it, or the rejected start. The event of ``CELLS_OUT`` is the
  cycle in which the first word of the cell leaves. Every event before the
  handshake of a read or a clear is in the value read or cleared.
* Counter clear and increment: events in the cycles between the write handshake
  and the write response may or may not be counted. Every event after the
  response is counted. A clear sets only the addressed counter to 0. An event
  of another counter of the same port is counted, in whatever cycle it meets
  the clear.
* Read of a counter that is counting: the value before or after the event may be
  returned.
* Table access during the table sweep: the access is held until the sweep has
  ended, and then performed and answered within 12 ``axi_clk`` cycles of the
  end of the sweep. The order in which the sweep clears the entries
  is free.
* Two inputs claiming one output in one slot: only one gets it, as described
  under Switching.

Resets
------

Both resets are synchronous and active low. A reset that is low for a single
cycle of its own clock has its full effect, as described below; so does a longer
one. Each unit samples its reset through a short register pipeline, so the logic
enters reset within 4 cycles of the reset input being sampled low and leaves it
within 4 cycles of it being sampled high.

Core reset (``rst_n``) alone:

* Clears the queues, the ring, every counter, ``QUEUE_LIMIT``,
  ``DELINEATION`` and the delineation states, and both bypass stages. It sets
  ``OUTPUT_ENABLE`` to 0xFF. Egress
  ports show idle (all 0) until cells are sent again.
* After it ends, both routing-tag tables are swept to 0 (invalid) in 256 cycles.
  ``STATUS[0]`` is 1 once the sweep is done.
* The ingress ports are ignored from reset until the sweep has ended. Cells
  offered then are neither counted nor delivered.
* The AXI slave holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
  at 0 during a core reset. A transfer already accepted when the core reset
  asserts is answered with SLVERR, also when ``rst_n`` is low for a single
  ``clk`` cycle that falls between two ``axi_clk`` edges.

AXI reset (``axi_rst_n``) alone:

* Switching, the tables, counters and configuration are untouched.
* The slave drops any response it was holding, and keeps its ready signals at 0
  after the reset until the core side has finished any access in progress. A
  write accepted just before an AXI reset may or may not take effect.

No port accepts a transfer while the logic behind it is in reset: ingress cells
are ignored and no AXI ready signal is asserted.

Scan
----

``scan_en`` is 0 in functional mode. In the RTL, ``scan_out`` is 0 and
``scan_in`` is unused. The layout adds eight scan chains from ``scan_in[k]`` to
``scan_out[k]``, shifted at 20 MHz with ``scan_en`` at 1. Every register is in
a chain except the two bypass stages, which hold while ``scan_en`` is 1 (see
Bypass), and the two registers that carry the core reset to them.
