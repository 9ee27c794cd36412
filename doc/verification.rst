Verification
============

The testbench ``merestone_xbar_tb`` (tb/) is self-checking and was written from
the interface specification, separately from the RTL. It drives all eight
ingress ports and the AXI4-Lite port and checks every output in every cycle
after reset: idle words are 0, cells are 15 words on the slot grid, every copy
carries the rewritten header, its payload and arrives exactly once at every
output of its bitmap, in order per input and class. ``bypass_out`` is checked
every cycle, and a protocol monitor checks every AXI handshake and response.
Counters are read over AXI and compared exactly where the specification fixes
them. The AXI master raises a valid signal only after the first ``axi_clk`` edge
that samples ``axi_rst_n`` high.

Sign-off runs the bench in Verilator, once per run below. It also runs in the
four-state simulator. Assertions in the RTL (named, in ``switch_core``, the
SRAM wrappers and ``ingress``) run in every simulation.

Sign-off takes at most twelve runs. A run may therefore name a second test
after a plus sign (``+test=axi+counter_clear``), which follows the first in the
same simulation with a watchdog of its own. The sign-off runs
``latency+contention``, ``axi+counter_clear``,
``core_reset+reset_mid_traffic`` and ``table_group+cell_slots`` each carry two
tests of the table below.
``counter_bits`` is run by hand only, because it takes over a million cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 64 12

   * - Run
     - What it covers
     - Review finding
   * - ``workload``
     - Delineation acquired first. A full-rate unicast permutation measured over
       256 steady slots (``FIGURE egress_gbps``), every cell at exactly 7 + d
       cycles. Then the reference model's multicast traffic from tests/cases
       (800 cells, mean fan-out three, one cell per input every four slots),
       every copy checked (``FIGURE copies_lost``). All counters exact.
     - R8, R10
   * - ``latency``
     - 512 cells with no contention, every input at every slot phase, in four
       offset patterns. Each latency equals 7 + d
       (``FIGURE latency_cycles``).
     - R5
   * - ``errors``
     - HUNT, PRESYNC and SYNC at reset and other ``ALPHA`` and ``DELTA`` values,
       0 acting as 1, loss after ``ALPHA`` errors and recovery. Truncation by a
       missing word and by an early start at every word position on every
       port. A start 15 cycles after a complete cell, stray words. Empty-bitmap
       and invalid entries followed by ordinary traffic in the same class.
       Class 1 overflow at limit 2 while class 0 flows, limit 0, limits above
       64, every port filled to 64 cell slots with truncations mixed in.
     - R4, R5
   * - ``axi``
     - Reset values and access types of every register. All 56 counters:
       counting, no clear on read, clear by write. Table entries on every
       address bit. SLVERR for misaligned addresses and every partial strobe,
       DECERR for ten unlisted addresses. Address or data first, held
       responses, a read and a write together. A read offered with the write
       data alone, and with the write address alone, is taken only after the
       write and returns the new value. Table writes meeting lookups,
       a counter clear meeting increments, a counter read while counting, table
       accesses under full lookup load and during the sweep.
     -
   * - ``counter_clear``
     - Six ports in SYNC carry one cell per slot with every outcome mixed in
       (taken, header error, invalid entry and empty bitmap, class 1 at limit
       0, cut by a missing word or an early start, a start 15 cycles after the
       previous one), and two ports are held out of SYNC by runs of one to four
       correct headers. Starts drift by up to three cycles, so events fall in
       every cycle of the slot. Kind by kind in a random order, every counter
       of every port is read and then cleared three times, 336 clears in all.
       The read before each kind's clears shows any event that a clear of
       another counter took. The pair out of SYNC then moves and the pass is
       repeated. All counters exact at the end.
     -
   * - ``core_reset``
     - Core reset in mid-traffic right after an accepted table read or write
       (SLVERR, data 0), and while a table access is held by the sweep. Ready
       signals low, egress idle and bypass 0 during reset. An access and a cell
       in the first cycle after reset, cells across the sweep ignored, held
       table accesses performed after it, registers back to their reset
       values, exactly ``DELTA`` + 1 cells counted in ``DROP_UNSYNC``.
     - R3, R10
   * - ``reset_mid_traffic``
     - Random multicast with fan-outs of one to eight at one cell per input per
       slot, in both classes, until over a hundred cells wait, so windows are
       full and the ring holds bookings of future slots. Then a core reset of
       40 cycles and, in a second trial, of one cycle. Cells offered during the
       reset and the sweep are ignored, and no cell taken before the reset
       leaves after it. Delineation is acquired while the table is written
       again, then a permutation runs with every cell at exactly 7 + d cycles
       from its first slot, so no output is blocked in any slot. All counters
       exact, so none counts an event from before the reset.
     - R3
   * - ``axi_reset``
     - AXI reset in mid table read, mid write, mid counter read and while idle,
       with traffic on seven ports. A counter read in the first cycle after it.
       Switching, tables, counters and configuration unchanged.
     - R11
   * - ``table_group``
     - Full-rate permutations with the four inputs of each table group aligned,
       staggered by 1 and 5 cycles, reversed, random, and with alternating
       lookup load. Every latency exact.
     - R1
   * - ``cell_slots``
     - Every input sends one class 0 cell per slot for 272 slots, alternating
       two bitmaps of two outputs ({n, n + 1} and {n, n + 2}), at a class 0
       limit of 64. Every output is asked for twice what it can carry, so each
       queue fills its 64 cell slots and stays full for more than 64
       departures. Every slot that is freed is then taken again by the next
       cell and waits in the queue while a cell with the other bitmap is looked
       up. Every copy is checked, at least 64 cells per port are dropped for a
       full queue, and all counters are exact. Sign-off runs it after
       ``table_group`` (``+test=table_group+cell_slots``).
     -
   * - ``far_slot``
     - Aligned broadcasts every eight slots and staggered ones every four, which
       book far slots. Bursts that leave a young cell outside a full window.
       Random multicast near full output load, with truncations.
     - R2, R5
   * - ``stuck_start``
     - Port 0 holds ``ingress_valid`` and ``ingress_start`` at 1 with zero data
       (a correct header) for about 4,400 slots, while ports 1 to 7 carry cells
       on their own entries of both tables and table reads and writes run
       throughout. No word of port 0 leaves, every other cell leaves on the
       outputs and with the downlink VCN of its own entry, and no cell is
       dropped for a full queue. Every table access is answered within 24
       cycles and every register access within 16. ``DROP_TRUNCATED`` of port
       0 counts one per cycle, is read while it counts, is cleared and then
       saturates at 0xFFFF. After a second clear it counts exactly again, and
       port 0 carries cells with exact latency.
     - R1, R16
   * - ``backlog_cut``
     - Four inputs send class 0 cells to one output at one cell per slot, so
       each holds a full window with cells queued behind it when cells are cut
       after 7 to 14 words, by a missing word or by an early start, unicast and
       multicast. Lone cells are cut the same way once the queues have drained.
       Class 0 limit 14 with no cell dropped for a full queue, and over 200
       cells through the 64 cell slots of every input. Neighbouring inputs then
       share an output with real and cut cells alternating. The backlog of the
       input served second grows through every depth of the window while the
       cut length and phase move each cancel through the claim period, which
       brings cancels into the cycle in which the cell leaves the queue. Then
       each odd input, and next each even input in class 1, sends two cells
       for the output that the input before it in ring order keeps booked,
       and a cut cell behind them that waits alone in its queue. The window
       frees an entry only in the slot in which the ring starts at that input,
       and each cut is aimed at the cycle in which the cut cell moves up into
       the window, with cut lengths of 7 to 14 words. Eight such triples per
       input move through the eight start stops. Pairs of inputs finally fill
       their queues to 64.
     - R5, R17
   * - ``contention``
     - Groups of two and of four adjacent inputs send unicast cells of one
       class to one output, one cell per slot each, two groups at a time on
       outputs of their own. In class 0, inputs 7 and 0 share output 2 while 3
       and 4 share output 6, then 0 to 3 share output 0 while 4 to 7 share
       output 5. In class 1, inputs 0 and 1 share output 4 while 5 and 6 share
       output 1, then 6, 7, 0 and 1 share output 3 while 2 to 5 share output
       7. Each input of a pair sends 40 cells and each of a four 32, at class
       limits of 64, and no cell is dropped. Inputs outside the groups send the
       other class to free outputs at exact latency. Every slot of a contended
       output is judged as described under Contention. In four more rounds
       two inputs keep one output booked, and every other input sends one
       cell for that output and then a cell every other slot for a free
       output of its own (see Blocked oldest cell), all in class 0. Four
       further rounds alternate the classes over the inputs, and four more
       time each blocked cell to the turn of its input's start stop, two in
       each class. Sign-off runs it after ``latency`` in one simulation
       (``+test=latency+contention``), because it allows twelve runs.
     - R9
   * - ``scan_hold``
     - ``scan_en`` at 1 for 40, 64 and 12 cycles while ``bypass_in`` changes
       every cycle, with a one-cycle core reset inside the last two windows.
       ``bypass_out`` keeps its value, shows the held first stage in the cycle
       after ``scan_en`` falls and follows ``bypass_in`` two cycles late from
       then on. Nothing else is judged from the first window until a full core
       and AXI reset, after which cells, counters and registers are checked.
     - R19
   * - ``short_reset``
     - ``rst_n`` low for one cycle in mid-traffic while a register read, a
       counter write or a table read waits for its answer, once on an
       ``axi_clk`` edge and once between two. SLVERR with read data 0 within
       the bound below, an access right after, reset values, the sweep. A read
       offered during the pulse fails or returns the reset value.
       ``axi_rst_n`` low for one ``axi_clk`` cycle drops a held read and a held
       write response for good. A ``QUEUE_LIMIT`` write and a table write just
       before it give either value. An access follows in the first cycle after
       each reset, and switching, counters and tables carry on.
     - R3, R11, R20
   * - ``counter_bits`` (by hand)
     - Port 0 sends one broadcast cell per slot for 65,540 slots. ``CELLS_OUT``
       of all eight ports is read every 4,096 counts, so bits 12 to 15 are seen
       set and carried, and then saturated at 0xFFFF together with
       ``CELLS_IN`` of port 0. Every cell at exactly 7 + d cycles.
     -

A transfer waiting at a one-cycle core reset must be answered within its own
bound from the handshake (16 cycles for a register, 24 for a table), or within
16 cycles after the logic has entered reset (5 cycles after ``rst_n`` is driven
low), whichever is later. A held response must be gone 12 cycles after
``axi_rst_n`` is driven low for one ``axi_clk`` cycle.

``scan_hold`` and ``short_reset`` were run on the RTL before both bypass stages
held in scan and before ``core_ready`` was held one cycle past a core reset.
``scan_hold`` failed in the first held cycle ("bypass_out ... moved while
scan_en is 1", cycle 1820). ``short_reset`` failed in the three trials whose
reset falls between ``axi_clk`` edges. The register read and the counter write
were answered OKAY, and the table read was answered after the sweep, 243
cycles past its bound. The trials on an ``axi_clk`` edge passed.

``short_reset`` then failed in the gate-level simulation on both netlists,
each time through a fault of the bench. On the final netlist (seed 1 and all
ones) the first cell to leave the switch started in cycle 1066, the cycle in
which ``rst_n`` was driven low for the first trial. The bench compared it with
slot phase -1, because no earlier cell had set the grid. Such a cell now sets
the old grid, and the new grid is learned after the reset as before. On the
synthesized netlist (seed 2) the random multicast kept output 5 busy in every
slot from cycle 14,839 to 18,887, and class 1 cells of port 1 waited behind
class 0 for up to 3,136 cycles. The nearest core reset was driven 1,834 cycles
before the first of these cells arrived, and none came after it. The drain gave
up 2,000 cycles after it started, while these cells were still leaving, and
reported six of them missing. The drain now waits past its limit while any
output still sends, and reports a cell missing only after every output has
been idle for 96 cycles. On a copy of the bench that expects one more copy of
cell 1414 than its bitmap gives, the RTL run of ``short_reset`` failed with
"reached outputs 26 of 27" as it should.

The results after the change come from the gate-level simulation of sign-off
for the final netlist. The synthesized netlist was run with the same commands
on a bench rebuilt from the changed testbench, all twelve runs from all four
starts, because the sign-off run of the branch had no synthesized netlist to
read.

.. list-table::
   :header-rows: 1

   * - Netlist and start
     - Before
     - After
   * - synthesized, seed 2
     - 6 errors, cells 1484 to 1497 "reached outputs 00"
     - pass
   * - final, seed 1 and all ones
     - 4 errors, "off the slot grid (phase -1)" in cycle 1066
     - pass
   * - synthesized and final, the other starts
     - pass
     - pass

The RTL assertions ``read_after_write`` (R1), ``booking_read_whole`` (R2),
``token_every_eight`` (R9), ``output_booked_once`` and ``lane_booked_once`` were
each seen to fire on a deliberately broken copy of the RTL.

Contention
----------

The specification bounds the wait of an input whose waiting cells are all of
one class and all for one output. The ``contention`` run judges every slot of a
contended output one cycle after it starts, from word 1 of the cell it carries
or from the idle port. For each input of a group:

* A waiting stretch starts when the oldest cell that has not yet left has
  arrived complete (its last word, 14 cycles after the first) and lasts as
  long as the input has a complete cell that has not started to leave.
* From the first slot that starts 128 cycles (eight slots) after the stretch
  began, the output must carry a cell of the input in every eight
  consecutive slots. The bench counts the slots without one and fails at the
  eighth.
* A cell waits past its first slot once the slot in which it would leave with
  no contention (7 + d cycles after its first word) has started. While any
  input of the group has such a cell, the output must carry a cell in every
  slot.
* Every cell of the input leaves exactly once, in arrival order, and none is
  left when the round has drained.

The share of an input counts the slots in which every input of its group had a
cell waiting past its first slot, and gives how many of them carried the
input's cell. It includes the start and the end of each round, so it differs a
little from the ring's pattern of eight slots. A wait runs from the last word
in to the first word out. The longest gap is the longest run of slots without
a cell of the input that the bound counts. The figures come from sign-off's
``bench`` check (``signoff run signoff/merestone_xbar.toml --only
lock,design,bench``), run
``test=latency+contention``, whose simulation took 2.4 s. On the same build
``latency`` alone takes 0.9 s and ``contention`` alone 1.6 s.

.. list-table::
   :header-rows: 1

   * - Class
     - Inputs
     - Output
     - Input
     - Share
     - Mean wait (slots)
     - Longest wait (slots)
     - Longest gap (slots)
   * - 0
     - 7, 0
     - 2
     - 7
     - 40 of 48
     - 6.2
     - 8.8
     - 1
   * - 0
     - 7, 0
     - 2
     - 0
     - 8 of 48
     - 35.6
     - 41.0
     - 7
   * - 0
     - 3, 4
     - 6
     - 3
     - 40 of 48
     - 5.9
     - 9.1
     - 1
   * - 0
     - 3, 4
     - 6
     - 4
     - 8 of 48
     - 35.9
     - 40.8
     - 7
   * - 0
     - 0, 1, 2, 3
     - 0
     - 0
     - 32 of 54
     - 14.0
     - 22.8
     - 3
   * - 0
     - 0, 1, 2, 3
     - 0
     - 1
     - 8 of 54
     - 43.6
     - 55.5
     - 7
   * - 0
     - 0, 1, 2, 3
     - 0
     - 2
     - 7 of 54
     - 63.5
     - 79.2
     - 7
   * - 0
     - 0, 1, 2, 3
     - 0
     - 3
     - 7 of 54
     - 75.3
     - 96.9
     - 7
   * - 0
     - 4, 5, 6, 7
     - 5
     - 4
     - 32 of 51
     - 12.4
     - 20.6
     - 3
   * - 0
     - 4, 5, 6, 7
     - 5
     - 5
     - 6 of 51
     - 45.7
     - 56.2
     - 7
   * - 0
     - 4, 5, 6, 7
     - 5
     - 6
     - 7 of 51
     - 61.6
     - 77.9
     - 7
   * - 0
     - 4, 5, 6, 7
     - 5
     - 7
     - 6 of 51
     - 73.7
     - 96.6
     - 7
   * - 1
     - 0, 1
     - 4
     - 0
     - 40 of 48
     - 6.2
     - 9.2
     - 1
   * - 1
     - 0, 1
     - 4
     - 1
     - 8 of 48
     - 36.0
     - 40.9
     - 7
   * - 1
     - 5, 6
     - 1
     - 5
     - 40 of 49
     - 7.2
     - 9.7
     - 1
   * - 1
     - 5, 6
     - 1
     - 6
     - 9 of 49
     - 34.9
     - 41.4
     - 7
   * - 1
     - 6, 7, 0, 1
     - 3
     - 6
     - 32 of 53
     - 12.6
     - 21.9
     - 3
   * - 1
     - 6, 7, 0, 1
     - 3
     - 7
     - 7 of 53
     - 44.3
     - 54.6
     - 7
   * - 1
     - 6, 7, 0, 1
     - 3
     - 0
     - 7 of 53
     - 63.2
     - 78.8
     - 7
   * - 1
     - 6, 7, 0, 1
     - 3
     - 1
     - 7 of 53
     - 75.8
     - 97.5
     - 7
   * - 1
     - 2, 3, 4, 5
     - 7
     - 2
     - 32 of 55
     - 13.7
     - 24.2
     - 3
   * - 1
     - 2, 3, 4, 5
     - 7
     - 3
     - 7 of 55
     - 46.4
     - 56.9
     - 7
   * - 1
     - 2, 3, 4, 5
     - 7
     - 4
     - 8 of 55
     - 62.9
     - 80.6
     - 7
   * - 1
     - 2, 3, 4, 5
     - 7
     - 5
     - 8 of 55
     - 74.0
     - 97.2
     - 7

The shares are unequal, as the specification states. The input that the start
stop reaches first from the stops outside its group takes 7 slots of 8 in a
pair and 5 of 8 in a four, and every other input takes one slot in eight. Its
longest gap is therefore 7 slots, and the bound holds with no margin. The waits
of the later inputs grow with their backlog, because they receive a cell in
every slot and send one in eight. The specification gives no bound for them.

The run was seen to fail on a copy of the RTL whose start stop never moves.
In that copy, ``start_arriving`` of stop 0 in ``ring_stop`` takes
``token_start_in`` without adding ``closing``. The bench was built with
sign-off's Verilator command and ``--no-assert``, so that the RTL assertion
``token_start_step``, which also sees the frozen start, did not end the run
first. ``bench +verilator+seed+1 +test=contention +period_ns=8.573`` then
stopped after 16 errors, the first being::

   BENCH ERROR contention cycle 1067: output 2 carried no cell of input 7 in the 8 slots up to slot 1066, while its cells wait since cycle 811

With the start frozen at stop 0, inputs 7 and 4 got 3 of the 43 slots in
which both inputs of their pair waited, with gaps of up to 35 slots. Of the
other twelve runs on that copy, only ``errors`` failed ("two-output cells at
twice the output rate never filled the queue of port 0", and of ports 2, 4 and
6).

Further copies, each changed in one place of ``ring_stop`` and built and run in
the same way (assertions off, as in sign-off's mutants check), failed in the
runs below. None of these copies is kept. Sign-off's mutants check has not
been run with the ``contention`` run.

.. list-table::
   :header-rows: 1

   * - Change in ``ring_stop``
     - Runs that fail
   * - start stop never moves (above)
     - ``errors``, ``contention``
   * - start moves at every pass of stop 0, two stops a slot
     - ``contention``
   * - bit 2 of the start cleared as stop 0 loads it
     - ``contention``
   * - bit 0 of the start passed on at 0 by stop 3
     - ``errors``, ``contention``
   * - bit 1 of the start passed on inverted by stop 5
     - ``contention``
   * - newest slot open when the start is after the stop (``<=`` becomes
       ``>``)
     - ``errors``, ``contention``
   * - newest slot open when the start is before the stop (``<=`` becomes
       ``<``)
     - ``contention``
   * - newest slot open to every stop in the first pass
     - ``errors``, ``contention``
   * - newest slot closed to stop 7
     - ``errors``, ``contention``
   * - newest slot closed to the stops before the start in the second pass too
     - none

In the last copy a stop before the start claims the new slot one slot later,
when it has become a nearer slot open to every stop. The shares change (input
4 of the pair on output 6 got 16 of 56 slots), but every input still gets the
output in every eight slots, which the specification allows.

Blocked oldest cell
-------------------

The specification gives the latency 7 + d only with no contention, and an
older cell of the same input that still has a copy to send counts as
contention. The bench asks more of the design than that, from the statement
that the scheduler considers the oldest two cells of each class of each input.
A cell whose outputs no other cell wants, and which is among the two oldest of
its class, must leave at exactly 7 + d unless its input sends another cell in
that slot, also while an older cell of its input and class waits for a busy
output. The input may have only one cell in a slot, so the blocked cell may
take the slot when it gets its output, and the later cell then leaves after
it. No other delay is allowed. This is a check of the scheduler, not of a
guarantee, and a design that meets the specification could fail it.

In the last eight rounds of ``contention`` the blocked cell waits behind two
inputs that send one cell per slot for its output for ten slots, and the later
cells each arrive two slots apart, so each of them is the second cell of the
window while the blocked cell waits. In the first four of these rounds every
input uses class 0. In the other four the inputs alternate between the classes,
so every input that does not keep the output busy sends in each class at least
once, and the later cells arrive in the first or second cycle of a slot. Such
a cell is taken in the slot of its arrival and enters the second window entry
at once, while the nearest slot is still closed to it because its first slot
is one further. A stop that ignored the closed slot at its second visit in
that slot would send the cell 16 cycles early. For the lowest inputs that
visit comes before the cell is taken, so only the higher inputs can show it.
The two rounds of each class start their later cells in slots of opposite
parity.

In these eight rounds the blocked cell of an input leaves when the start stop
reaches its input, or an input before it in ring order whose own blocked cell
has already left. How long the later cells sit in the second window entry
therefore depends on where the round starts in the eight-slot rotation of the
start stop, which runs on from reset, and a round can start just before the
turn of an input, so that none of its later cells meets the blocked cell.
Which inputs get long waits thus changes with the length of the runs before
``contention``.

Four further rounds take the rotation out of the stimulus. After each of the
rounds with aligned arrivals (4 to 7), the bench notes the slot in which each
blocked cell left, less the number of its input, modulo 8, and takes the most
frequent value as the turn of the start stop. Only the timing of the cells
depends on it, never a check. In each further round the two busy inputs start
five slots ahead, and the other six inputs send their blocked cells one slot
apart, in ring order from the input after the busy pair, each two slots after
the slot whose booking its input's start stop made. Each blocked cell then
waits six slots for the next turn, and none is reached from a start stop before
its own, because the busy pair lies between. The later cells follow in the
first two cycles of every other slot inside those six slots, from the first
slot in one round of a pair and from the second in the other, so their nearest
slots take all four token positions in each class. In class 0 (rounds 8 and 9,
inputs 0 and 1 busy on output 0) each later cell goes to the output below its
input's own, and in class 1 (rounds 10 and 11, inputs 2 and 3 busy on output
3) to its input's own output.

Survivors of the depth-2 mutants check
--------------------------------------

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and asks for 26 and 14 caught. The draws after the new tests
were run with ``signoff run signoff/merestone_xbar.toml --only
lock,design,bench,mutants -j 3`` and the seed given, on the bench of the
commit named. The run record of the depth-2 mutant draws lists every run.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench
     - All
     - Control
   * - default (seed 1)
     - run d2, before the tests of ``backlog_cut`` and ``contention`` for its
       survivors
     - 27 of 30
     - 17 of 20
   * - seed 2
     - 3c218aa
     - 24 of 30 (fail)
     - 18 of 20
   * - seed 2
     - 08b25e3
     - 25 of 30 (fail)
     - 19 of 20
   * - seed 2
     - 8e88f31
     - 25 of 30 (fail)
     - 19 of 20
   * - seed 3
     - 08b25e3
     - 26 of 30
     - 19 of 20
   * - seed 3
     - f5b3d20
     - 26 of 30
     - 19 of 20
   * - seed 2
     - 631648c
     - 26 of 30
     - 19 of 20
   * - seed 3
     - 631648c
     - 27 of 30
     - 19 of 20
   * - default (seed 1)
     - 4432afe (bench code of 631648c)
     - 29 of 30
     - 17 of 20

The runs on 631648c were made at the same time with ``-j 2`` each, and the
default draw afterwards with ``-j 4``.

Five survivors of the seed 1 and seed 2 draws were visible at the ports and
now have tests. Sign-off's mutant of the last one survived these tests and is
caught only by the rounds timed to the start stop's turn (see below). Each was tried on a copy of the RTL outside the repository that
carried the change in that one instance only, behind a plusarg of the copy, and
was built with sign-off's Verilator command and ``--no-assert``, as the mutants
check builds it. A build without the change passed every run named.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test
     - Result on a copy with the change
   * - ``input_queue``, input 2: the cancel of a cell that moves up from the
       queue in the same cycle no longer empties it (``pop_head ==
       young_slot`` stuck at 0), seed 1
     - ``backlog_cut``, the cut cells alone behind a full window
     - fail, 16 errors, the first "output 2 carries cell 10626 from port 2,
       which must not leave" (cycle 35,275), then cells of port 2 missing and
       ``CELLS_OUT`` of output 2 off
   * - ``ring_stop``, stop 5: a slot that only the second class 0 cell of the
       window can claim is not claimable (``hit[1]`` stuck at 0 in
       ``claimable``), seed 1
     - ``contention``, the blocked oldest cell
     - fail, 2 errors, "latency of cell 1769, port 5 to output 5, arrival
       12316: 78 cycles, expected 7 + d = 30"
   * - ``axi_slave``: a read is accepted while only ``s_axi_wvalid`` of a
       write is 1 (``!s_axi_wvalid`` stuck at 1 in ``read_ready``), seed 2
     - ``axi``, a read offered with the write data alone
     - fail, 3 errors, "ARREADY while a write is waiting" (cycle 13,795),
       "read of 004 taken before the write offered with it" and "read
       offered with write data alone gives 00000707"
   * - ``input_queue``, input 0: the bitmap of cell slot 0 is written in
       every cycle (its clock gate enable stuck at 1), seed 2
     - ``cell_slots``
     - fail, 2 errors, "output 1 carries cell 1254 from port 0 outside its
       bitmap 05" (cycle 8,587) and "cell 1254 from port 0 (arrival 6583)
       reached outputs 01 of 05"
   * - ``ring_stop``, stop 7: the hold of the second class 1 window entry is
       ignored (``window_hold[3]`` stuck at 0 in ``held``), seed 2
     - ``contention``, the blocked oldest cell in class 1
     - fail, 4 errors, "output 7 starts cell 2083 23 cycles after its header
       arrived, before the first allowed slot" (cycle 15,867), and the same
       for cell 2231, with the hold ignored at all four token positions

Sign-off's mutant of ``window_hold[3]`` ignores the hold only when the nearest
slot has token position 1 (bit 1 of ``held``), and it survived the first seed 2
run on 08b25e3. There the later cells of a class 1 round came every other slot
from one parity, so their nearest slot took only two of the four positions in
a round, and in that run neither class 1 round of input 7 gave position 1.
From 8e88f31 the two rounds of each class start on opposite parities, and the
second seed 2 run still kept the survivor. The mutants build of that run failed
on it with ``+test=contention`` alone ("latency 23" for a cell of input 7) but
passed ``latency+contention``. The cause is taken to be the start stop's
rotation (see Blocked oldest cell), which ``latency`` moves against the
rounds. This was not traced cycle by cycle, but the rounds timed to the start
stop's turn (631648c) catch the mutant both after ``latency`` and alone, and
they also catch the ``usable`` survivor of seed 3, in sign-off's own mutants
check:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test
     - Result in the mutants check on 631648c
   * - ``ring_stop``, stop 7: the hold of the second class 1 window entry is
       ignored when the nearest slot has token position 1, seed 2 survivor 31
     - ``contention``, rounds 10 and 11
     - fail, 2 errors, "output 7 starts cell 2417 23 cycles after its header
       arrived, before the first allowed slot" (cycle 21,227) and "latency of
       cell 2417, port 7 to output 7, arrival 21203: 23 cycles, expected 7 +
       d = 39"
   * - ``ring_stop``, stop 4: output 3 of ``usable`` inverted for class 0 at
       token position 2, in the claim of the second class 0 window entry,
       seed 3 survivor 16
     - ``contention``, rounds 8 and 9
     - fail, 1 error, "latency of cell 2372, port 4 to output 3, arrival
       20244: 54 cycles, expected 7 + d = 38" (cycle 20,299)

The ``usable`` mutant acts only on the second window entry, so ``latency``,
whose cells sit in the first entry, cannot show it. A version of ``latency``
that sent every input to every output in both classes in four slots in a row
passed on it and was not kept.

For the seed 1 changes the copy also printed the cycles in which a cancel met
the move of its cell into the window. With the aimed triples this happened on
inputs 1, 2, 3, 5 and 6, once each, and with the earlier phases of
``backlog_cut`` on inputs 0, 1, 2, 4 and 7. The meeting on input 2 in the
earlier phases (class 1, cycle 25,783) led to no failure, in the copy as in the
mutants check. A cancel aimed one cycle earlier or later met no such move on
any input. The condition for the ``hit[1]`` change (a claim that only the
second class 0 cell can make) arose on stop 5 in the first of the four rounds
of the blocked oldest cell.

The survivors that stay, by reason:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Draws
     - Reason
   * - ``crossbar``: one bit of the OR of earlier inputs into an output lane
       (bit 10 and bit 31)
     - 1, 3
     - The OR takes effect only when its own input is the source, and then
       the earlier inputs give 0, because each output has one source per slot
       (assertion ``output_booked_once``). Not visible at the ports.
   * - ``csr``: ``CELLS_OUT`` of port 4, bit 13 stuck at 0
     - 1
     - Bits 13 to 15 of ``CELLS_OUT`` need 8,192 to 32,768 cells on one
       output, 131,072 to 524,288 cycles at one cell per slot. Only
       ``counter_bits``, run by hand, reaches them.
   * - ``sram_port``, input 1: the read data pair is loaded in every cycle
       (``!reset_n`` inverted in its clock gate enable)
     - 1
     - The macro changes its outputs only at a read, so every extra load takes
       the word already held. Not visible at the ports.
   * - Clock-gate enables that lose their reset term: the token register of
       stop 0, the link of cell slot 3 of input 2, the bitmap of cell slot 33
       of input 2
     - 1, 2, 3
     - Each of these registers is written before it is read after a reset,
       and bookings left in the token return to free within four slots while
       the ports ignore cells for the 256 cycles of the sweep.
   * - ``clock_gate``, input 0: the link of cell slot 53 is clocked on the
       falling edge
     - 2
     - The link is written half a cycle early with the same data, which comes
       from registers. No link is read in the cycle in which it is written: a
       pop reads the head while a write goes to the tail of a queue that holds
       more than one cell, or to the stack, and a take from the stack excludes
       a push onto it. Not visible at the ports.
   * - ``input_queue``, input 2: ``young_hold`` stuck at 0
     - 2
     - The hold of a cell that moves up from the queue matters only until the
       next slot boundary, at the next visit of its stop. An entry frees two
       cycles after a visit (slot phase s or s + 8 of stop s), and a cell has a
       hold only when it was taken in the slot of its arrival, no earlier than
       phase 8. A cell that moves up after its take and before the second
       visit therefore exists only at stop 7. Not visible at input 2.
   * - ``input_queue``: ``young_hold`` set after every cycle without a take
       (input 7), and loaded inverted (input 5)
     - 2
     - Visible: a cell that moves up from its queue into the window with a
       visit of its stop left in that slot leaves one slot late. The
       specification fixes no latency for a cell that waited
       outside the window, and the wait bound is not reached (see
       Weaknesses). No test.
   * - ``slot_timer``: ``slot_phase`` leaves reset at 1
     - 3
     - Visible: the slot grid after a core reset comes one cycle early against
       the grid that the specification fixes (Clocks and cycles). The bench
       learns the grid from the egress ports after each reset. No test.
   * - ``csr``: bit 27 of the held read data cleared while a table read waits
       for its data
     - 3
     - The read data is written whole when the table data comes, before the
       response. Not visible at the ports.

Protocol model scenarios
------------------------

The seeded faults of the protocol models give these scenarios. The bench runs
that carry them are named beside each. A scenario marked open has no directed
test yet.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Run
   * - one unicast cell on input 7, first word at each of the 16 phases
     - ``latency`` (every input at every phase)
   * - far-slot booking while the slot being sent is unread (no current-slot
       register)
     - ``far_slot``
   * - far slot open to every stop: two inputs around the start stop want an
       output held in the three nearer slots
     - open
   * - cell slot freed at the first of two reads of a split multicast cell
     - ``far_slot`` and ``workload`` (split cells, payload checked)
   * - order of one connection at a contended output, back-to-back cells in the
       far slot
     - ``far_slot``, ``workload``
   * - refill behind a full window
     - ``far_slot``

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - bench, 12 runs
     - pass, 42.4 s of simulation in all, 2,442 us of simulated time (times
       per run below), over the 40 s that sign-off asks for, with another
       long run loading the machine (36.6 s for the bench of 8e88f31 on a
       lighter load)
     - ``signoff run signoff/merestone_xbar.toml --only lock,design,bench
       -j 3`` on 631648c
   * - bench, 12 runs, four states
     - pass, every run with ``BENCH PASS`` on the benches of d8903c2 and
       7d631b4
     - ``make bench-four-state``
   * - sign-off's bench, coverage, gate-level runs and default mutant draw in
       the release rebuild, bench of 7d631b4 (release commit ae42f0b)
     - pass: 12 runs in 50 s, 99.76% of lines and 99.42% of branches, 24 of
       24 gate-level items, 29 of 30 and 17 of 20 mutants
     - run rel-1 (runs/signoff_rel1.rst)
   * - gate-level runs of sign-off on the clean-4 netlists, bench of f5b3d20
     - pass, 24 of 24 (both netlists, every start)
     - sign-off ``gatesim`` in run clean-4
   * - gate-level runs of sign-off on the clean-4 netlists, bench of 7d631b4
     - pass, 24 of 24, with coverage and the default mutant draw (29 of 30,
       17 of 20)
     - run bench-clean4 (runs/signoff_clean4.rst)
   * - gate-level runs of sign-off on the clean-3 netlists, bench of 3c218aa
     - fail, every run of both netlists within a few microseconds ("output 0
       carries cell 63 in slot 634, which no contending input sent")
     - sign-off ``gatesim`` in run clean-3
   * - ``counter_clear`` on the RTL with ``csr.sv`` of ceec252, which lost an
       event meeting a clear of another counter
     - fail, 4 counts one short ("counter at 100 reads 0000006f, expected 112
       to 113", cycle 20,527), and 3 to 11 from seeds 2 to 6
     - sign-off ``bench`` on a copy with that file
   * - ``counter_clear`` on the current RTL
     - pass from seeds 1 to 3
     - sign-off ``bench`` and the same command
   * - ``counter_bits``
     - pass, 9.0 ms simulated (1,050,000 cycles) in 159 s, which sign-off
       notes as over the 40 s for all runs together
     - sign-off ``bench`` on a copy whose run list holds only
       ``+test=counter_bits``
   * - longest answer with port 0 stuck
     - table 20 cycles (bound 24), register 14 cycles (bound 16)
     - ``stuck_start``
   * - ``egress_gbps``
     - 26.595
     - ``workload``
   * - ``copies_lost``
     - 0 of 2,428
     - ``workload``
   * - ``latency_cycles``
     - 39
     - ``latency``
   * - coverage
     - lines 99.76% (820 of 822), branches 99.42% (340 of 342), at depth 2
       with the runs before ``cell_slots`` and the class 1 rounds of
       ``contention`` (not repeated since)
     - sign-off ``coverage``
   * - mutants at depth 2, default draw and seeds 2 and 3
     - default 29 of 30 and 17 of 20 (bench of 4432afe), seed 2 26 of 30
       and 19 of 20, seed 3 27 of 30 and 19 of 20 (bench of 631648c), bars 26
       and 14, see Survivors of the depth-2 mutants check
     - sign-off ``mutants``, run record of the depth-2 mutant draws

The bench figures come from the ``bench`` step of ``signoff run
signoff/merestone_xbar.toml --only lock,design,bench,mutants --seed 2 -j 3``
on commit 8e88f31 at depth 2 with the runs above, and the run on the
earlier ``csr.sv`` from the same command, with ``--only design,bench``, on a
copy of the tree that holds ``git show ceec252:rtl/csr.sv``. Sign-off runs
every run from seed 1, and the other seeds were given by hand with
``+seed=N`` to the sign-off build. The wall times per run were these, and
those of the bench of 631648c in ``signoff run signoff/merestone_xbar.toml
--only lock,design,bench -j 3``, where only ``latency+contention`` is longer:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time, 8e88f31
     - Wall time, 631648c
   * - ``workload``
     - 178 us
     - 2.4 s
     - 3.0 s
   * - ``latency+contention``
     - 172 us (``latency`` 35 us), 199 us on 631648c
     - 2.5 s
     - 3.8 s
   * - ``errors``
     - 198 us
     - 2.9 s
     - 3.2 s
   * - ``axi+counter_clear``
     - 263 us (``axi`` 152 us)
     - 3.8 s
     - 4.1 s
   * - ``core_reset+reset_mid_traffic``
     - 138 us (``core_reset`` 91 us)
     - 2.9 s
     - 2.2 s
   * - ``axi_reset``
     - 46 us
     - 0.6 s
     - 1.0 s
   * - ``table_group+cell_slots``
     - 107 us (``table_group`` 37 us)
     - 1.6 s
     - 1.9 s
   * - ``far_slot``
     - 114 us
     - 1.6 s
     - 1.8 s
   * - ``scan_hold``
     - 42 us
     - 0.6 s
     - 0.9 s
   * - ``short_reset``
     - 164 us
     - 2.2 s
     - 2.9 s
   * - ``stuck_start``
     - 632 us
     - 9.2 s
     - 11.7 s
   * - ``backlog_cut``
     - 361 us
     - 6.3 s
     - 6.0 s

The bench of 08b25e3, which differs only in the start slots of the later cells
of the class 1 rounds, took 35.1 s in the seed 3 run and 37.6 s in the first
seed 2 run. The bench of 677ca26, before ``cell_slots`` and the class 1
rounds, took 35.0 s in a run a few minutes before the seed 3 run and 41 s in
one under more load, so the load of the machine moves the total by more than
the 1.6 s that the 102 us of the new tests cost at its usual rate.

The four rounds timed to the start stop's turn add 27 us, about 0.4 s at the
usual rate. In the run on 631648c the machine carried another long run, and
``stuck_start`` alone took 2.5 s longer than on 8e88f31 with the same code.
The bench of f5b3d20 took 40.1 s in the first seed 3 run of the depth-2 mutant
record, and that of 631648c 54.6 s and 52.7 s in the two draws that ran at the
same time. The 40 s of sign-off was therefore not met in any of these runs,
and no run on 631648c was made on an idle machine.

Weaknesses
----------

* The contention monitor judged an output whenever its watch list for that
  output was not zero, and the list had no value until the contention run set
  it. Verilator starts the RTL runs from zeros, so they passed, but sign-off's
  gate-level runs start the bench's variables from random values and from
  ones, and every run failed in run clean-3. The list now starts at zero
  (ec23571). The four-state simulator, where the list started unknown, was not
  run on that bench before the clean run.

* The mutants bar is met narrowly. Most survivors cannot be seen at the ports
  (see Survivors of the depth-2 mutants check): the crossbar's OR of one-hot
  sources, the upper bits of ``CELLS_OUT`` (over 8,192 counts), clock-gate
  enables that lose their reset, and at depth 4 the rotation of the start stop
  and the first clause of the order rule, which never binds with the
  oldest-first search (see the plan).
* Two survivors of seed 2 can be seen at the ports and have no test. The
  ``young_hold`` mutants of inputs 7 and 5 keep a cell from the nearest slot,
  although that is already its first allowed slot, when it moves up from its
  queue into the window with a visit of its stop left in that slot. At input
  7 this is the last cell taken, in any slot after that of its take, and at
  input 5 a cell taken in the slot after its arrival. The cell leaves one
  slot late. Such a cell was not among the two oldest of its class when it
  arrived, and the specification gives it no latency. 7 + d holds only with
  no contention, and the bench's reading under Blocked oldest cell covers
  only cells that enter the window as they arrive. The wait bound is the one
  limit that applies, and only while every waiting cell of the input wants
  one output. Under contention such an input gets the output at its turn, in
  the newest of the four future slots, which the hold does not cover, and
  without contention one slot of delay stays far inside the eight slots.
  This follows from the ring's rules and was not tried in a run. A
  version of ``backlog_cut`` with complete cells in place of the aimed cut
  cells also left 11 of 32 of them 1 to 5 slots late on the unchanged RTL,
  because the window entry did not always free at the aimed visit. No check
  at the ports follows from the specification, so the two stay listed.
* Only ``counter_bits`` takes ``CELLS_OUT`` past 8,192, and sign-off does not
  run it, so mutants in bits 13 to 15 still survive there. A count of 32,768
  needs 524,288 cycles at one cell per slot, and the bench simulates about
  6,500 cycles per second.
* A clock gate that loses its reset term was tried by hand for every gated
  register, on a copy of the RTL with the term removed. For the counters,
  ``reset_mid_traffic`` fails (counts from before the reset). For the bitmap
  and link store of the queues, the token register of each ring stop and the
  read data pair of each SRAM port, all twelve runs passed, on the bench
  before its two new tests were shortened. Each of these registers is written
  before it is read after a reset, and bookings left in the token return to
  free within four slots, while the ports ignore cells for the 256 cycles of
  the sweep. No test at the ports can tell these mutants from the design.
* ``scan_out`` is not checked, because the netlist drives it from the chains.
* In sign-off, saturation at 0xFFFF is run for ``DROP_TRUNCATED`` alone,
  which a stuck start raises by one per cycle. The other counters count at
  most one cell per slot. ``counter_bits`` saturates ``CELLS_OUT`` of every
  port and ``CELLS_IN`` of port 0 by hand, and the other outcome counters are
  never taken past 8,192.
* With a one-cycle core reset the bench cannot know the cycle in which the
  logic is in reset, so ready signals held at 0 are checked only through the
  waiting transfer (no other handshake before its answer) and the read offered
  during the pulse. After a one-cycle AXI reset the bench checks that responses
  are dropped, not that the ready signals wait for the core side.
* On the layout of run full3 the reset pipeline of the bypass stages was in a
  scan chain. Sign-off's gate-level runs of ``scan_hold`` on that final
  netlist failed from every start ("bypass_out 0000...0000 after scan_en fell,
  expected the held first stage"), because the shifted-in zeros held the stages
  in reset. The pipeline is now out of the chains, and the scan shift
  simulation checks the same release.
* Shares between contending inputs are not checked, because the
  specification leaves the order free and states that they are unequal. Under
  sustained contention the ring serves inputs in ring order. In the rounds of
  ``backlog_cut``, inputs 0 to 3 sharing output 0 wait 120, 273, 374 and 447
  cycles on average, and of two neighbouring inputs on one output the upper
  one holds the whole backlog.
* Under contention the only bound checked is the specification's wait bound,
  in ``contention``, for inputs whose cells are unicast and of one class.
  With multicast or mixed classes, as in ``backlog_cut``, ``far_slot`` and
  the workload, the specification gives no bound. A cell held back while
  other cells keep leaving is reported missing only once every output has
  been idle for 96 cycles after the drain limit, and the watchdog ends a run
  that never drains.
* The bench cannot know the cycle in which a clear acts, so a clear meets an
  event of its port in about one cycle of sixteen. ``counter_clear`` makes 336
  clears, and on the earlier ``csr.sv`` it found 3 to 11 lost counts per
  seed.
* Some rules of the interface specification are checked more loosely than
  they are written, or never offered, and no test was added for them.

  * The slot grid after a core reset (Clocks and cycles) is learned from the
    egress ports, not checked against the reset, so the seed 3 survivor in
    ``slot_timer`` passes.
  * A counter read or clear may leave out an event of the 4 cycles before its
    handshake, where the specification puts every event before the handshake
    in the value (Registers, Meeting cases).
  * Cells are offered only after a ``DELINEATION`` write has been answered,
    so its window of old and new values is not tried. ``ALPHA`` and ``DELTA``
    are never written below a count already held, although the bench's
    delineation model already treats a count above the limit as reaching it.
  * The bench frees a cell slot when the last word of the last copy has left,
    not the first, and a cell that meets a full queue or class, or the smaller
    of an old and a new ``QUEUE_LIMIT``, may be taken or dropped. It is judged
    by whether it leaves, so the cycle in which a slot is free again and the
    window of a ``QUEUE_LIMIT`` write are not checked exactly.
* Sign-off takes at most twelve runs, and the list is full, so a further test
  must follow an existing run in its simulation. The runs take 2,442 us of
  simulated time, and between 35 s and 55 s in all depending on the load of
  the machine, so sign-off's 40 s is not met under load. ``stuck_start``
  alone takes more than a quarter of it.

Release 1.1: output enables
---------------------------

Release 1.1 adds ``OUTPUT_ENABLE`` at 0x010. The bench change for it is kept
beside the RTL change as a patch of the ECO, and the ECO's sign-off
configuration runs the patched bench on the patched RTL. The bench keeps a
shadow of the register like the other configuration registers, and every lookup
takes the entry's bitmap AND the register as the bench judges it 8 cycles after
the cell's arrival. A write of the register opens the same window as a table
write. A cell whose first word arrives in it may take either value, and the
bench keeps both masked entries until the first copy shows which one was used.
A core reset sets the shadow to 0xFF and an AXI reset leaves it. The release
1.0 runs follow the release 1.1 register map: ``axi`` expects ID 0x4D580002,
checks the reset value and access types of ``OUTPUT_ENABLE``, and takes 0x014
in place of 0x010 as an unlisted address.

The test ``output_enable`` follows ``axi_reset`` in one simulation
(``+test=axi_reset+output_enable``), because all twelve runs of sign-off are
taken.

The reference model takes the register too (eco/model.patch): a lookup masks
the entry's bitmap with the value written before its take cycle, and
``make eco-reference-model`` runs the model's tests on the patched copy. Two
of them are new. One masks a multicast entry and drops a fully masked cell in
the table count, and one disables an output in the middle of a stream and
checks that every cell taken before keeps its copy. Both fail on a model that
does not apply the mask.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - What it checks
   * - register
     - The reset value 0xFF before any write, read-back of a written value
       with the upper data bits dropped, SLVERR at 0x011 to 0x013 and for
       every partial strobe with the value kept, ID 0x4D580002, OKAY at
       0x010 and DECERR at 0x014.
   * - fully masked cells
     - With outputs 0 to 3 on, entries for outputs 4 to 7 read back as
       stored. On every port, 14 cells whose bitmap lies wholly in the outputs
       that are off, of both classes and some of them cut short, add exactly
       14 to ``DROP_TABLE`` and nothing to ``CELLS_IN``. Cells of the same
       classes between them leave at exactly 7 + d on the outputs left on.
       An AXI reset in the middle of this traffic keeps the written value,
       which the first access after it reads back.
   * - sweep
     - Sixteen writes 96 cycles apart, each with two cells per port whose
       first words arrive from 12 cycles before to 19 cycles after the write
       is accepted, so that every port sees every offset. Each write turns
       every output over (0x0F and 0xF0, then 0x55 and 0xAA), and every entry
       holds two outputs of each set, so the two bitmaps a cell may take are
       disjoint. Each cell must reach exactly the old masked bitmap or exactly
       the new one, the old one if its first word arrived 8 or more cycles
       before acceptance and the new one if it arrived after the response.
       Every port must see every offset from 10 cycles before acceptance to
       2 cycles after the latest response.
   * - backlog
     - Multicast cells (fan-out 2 to 5, both classes) at one cell per port
       per slot for eight slots leave at least 32 cells queued. A write then
       turns three random outputs off, eight more slots of cells follow, and
       a last write turns every output on again. Cells queued before the
       change reach every output of their stored bitmap, some of their copies
       must leave on the outputs that are off after the change, and the later
       cells reach exactly the outputs left on. Every counter is then read.
   * - core reset
     - A core reset in mid-traffic after a write of 0x42. The register reads
       0xFF in the first access after the reset and after the sweep, and a
       broadcast from every port then reaches all eight outputs at exactly
       7 + d.

No cell arrives inside the window of a write except in the sweep, because the
bench can tell the two values apart by the first copy only when the two masked
bitmaps are disjoint.

Release 1.1 results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Check
     - Result
     - Run
   * - bench, 12 runs, patched bench on the patched RTL
     - pass, 48 s of simulation in all (over the 40 s of sign-off, as
       before). ``axi_reset+output_enable`` takes 121 us and 2.2 s, of
       which ``output_enable`` 75 us, against 46 us and 1.1 s for
       ``axi_reset`` alone on the release 1.0 bench. ``stuck_start`` stays
       the longest run (632 us, 11.3 s)
     - ``signoff run signoff/merestone_xbar_eco.toml --only
       lock,design,bench -j 6``, out folder eco_bench_final, on 6544393
   * - sweep, seeds 1 to 4
     - 256 cells, all with one value for the whole bitmap. The old value up
       to 7 cycles after acceptance, the new one from 8 cycles after, every
       response within 13 cycles of acceptance, 168 cells in the window
     - same run, and its build run by hand with ``+seed=2`` to ``4``
   * - backlog, seeds 1 to 4
     - three outputs off (0x94, 0x43, 0x26, 0x54) with 93, 132, 95 and 128
       copies of queued cells still to send on them, every copy delivered
     - same runs
   * - planted fault ``mask_not_applied``
     - fail, "output 4 carries cell 407 from port 0, which must not leave"
       (a fully masked cell), 16 errors
     - ``signoff run signoff/merestone_xbar_eco.toml --only faults -j 6``,
       out folder eco_faults, on d1b199f
   * - planted fault ``axi_reset_clears_enable``
     - fail in ``axi_reset`` and ``short_reset``, "cell 54 from port 0
       (arrival 1617) reached outputs 00 of 84"
     - same run
   * - planted fault ``unmasked_empty_test``, as first written
     - the faults check fails: the patched RTL does not elaborate in
       Verilator (a member selected from a cast, ``ingress.sv`` line 236),
       so no run goes from pass to fail
     - same run
   * - the same fault with the cast through a named signal, on a copy
       outside the repository
     - fail in ``output_enable``: ``DROP_TABLE`` of every port 0 where 7 are
       expected, ``CELLS_IN`` too high, after the fully masked cells of the
       acquisition. With assertions on, the RTL assertion
       ``take_bitmap_nonzero`` fires first (57.9 us)
     - the bench built by hand with sign-off's Verilator options, with and
       without ``--no-assert``
   * - the three planted faults, ``unmasked_empty_test`` rewritten through a
       named signal (875b00a)
     - faults check 3 of 3: ``unmasked_empty_test`` is caught in
       ``axi_reset+output_enable`` by the assertion ``take_bitmap_nonzero``
       of ``input_queue``, the other two as above
     - ``signoff run signoff/merestone_xbar_eco.toml --only faults -j 6``,
       out folder build/signoff/eco_faults, on 875b00a
   * - release 1.0 RTL, patched bench
     - fail. ``axi_reset`` reads ID 0x4D580001. ``output_enable`` gets DECERR
       and data 0 at 0x010, and then fully masked cells leave on outputs 4
       to 7 ("output 4 carries cell 407 from port 0, which must not leave")
     - the bench built by hand on rtl/ without the ECO's RTL patch
   * - mutants, default draw on the patched RTL
     - 29 of 30 (bar 26) and 17 of 20 in control logic (bar 14). The
       survivors are of the kinds listed under Weaknesses: bit 10 of the crossbar's OR,
       bit 13 of ``CELLS_OUT`` of port 4, and the reset term of two clock-gate
       enables (``u_pair_gate`` of input 1, ``u_token_gate`` of input 0). The
       draw holds one mutant of the output-enable logic, in the held entry's
       bit 1 of ``ingress``, which was proved equivalent, so no survivor lies
       in the new logic. The mutants list names
       ``axi_reset+output_enable`` as the catching run for 5 mutants
     - ``signoff run signoff/merestone_xbar_eco.toml --only
       lock,design,bench,mutants,coverage -j 6``, out folder eco_function,
       on d1b199f
   * - coverage of the patched RTL
     - lines 99.76% (830 of 832), branches 99.42% (345 of 347). Not reached:
       ``ring_stop.sv`` lines 321 and 322 and the else of line 363, all in
       release 1.0 logic
     - same run

The bench of d1b199f differs from that of 6544393 only in loop bounds held in
variables. The runs on the release 1.0 RTL and on the copy with the named
signal used the bench of 6544393 with one pragma more, which kept the pure
function ``sweep_bitmap`` out of line. Neither difference changes a check. The
fault ``unmasked_empty_test`` was rewritten at 875b00a, and the faults check
then passed on all three.

Weaknesses of the release 1.1 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Verilator's conversion of the bench took 349 s to 448 s in the sign-off runs
  above, against 193 s for the release 1.0 bench on the patched RTL earlier on
  the same day (sign-off's whole ``bench`` check 464 s to 574 s against
  278 s). The load of the machine moves these times, but the increase is
  larger than that. Every AXI task is inlined at each call, and the test is
  called from both places where a run names its tests. Loop bounds held in
  variables (the bench of d1b199f) made no difference.
* Only the sweep offers cells inside the window of a write, and there the two
  possible bitmaps of each cell are disjoint by construction. A fault that
  takes one value for some outputs and the other for the rest is found as a
  copy outside both bitmaps or as a missing copy, but not for bitmaps that
  overlap.
* The RTL switches every port at the same offset (8 cycles after acceptance),
  so the either-value cases of the specification are seen on one side only.

Release 1.2: the 136.08 MHz grade
---------------------------------

The grade runs release 1.1's function, so its bench is release 1.1's patched
bench, unchanged, on release 1.1's patched RTL, taken from the grade's source
folder (build/grade136/src). What changes is the period: the grade's design
description gives ``clk`` 7.349 ns and ``axi_clk`` 14.698 ns, sign-off passes
``+period_ns=7.349`` to every run, and the bench derives its clock phases, its
input drive time (a period over 8) and the throughput figure from it. Every
check of the bench is in cycles or in cells: cycle-exact outputs against the
bench's model, the latency of 7 + d cycles, the share of a contended output,
the ``OUTPUT_ENABLE`` window of 8 cycles, the AXI handshakes on every other
core edge. None of them depends on the period, so the twelve runs check at
7.349 ns what they check at 8.573 ns, with the time axis shortened by 1/7.

The throughput figure is 8 x 456 bits per 16-cycle slot: 31.025 Gbit/s at
7.349 ns, against 26.595 Gbit/s at 8.573 ns. The four-state bench takes the
period from the design description of the copy it runs (``make
grade-bench-four-state``), and the reference model takes it from the design
description of its own copy (``make grade-reference-model``):

.. code-block:: text

   make grade-bench-four-state (on aa67033, 39 s): bench-four-state: build/grade136/src/design.json, clock period 7.349 ns
     12 of 12 runs exit 0, BENCH PASS; workload FIGURE egress_gbps 31.025
   make grade-reference-model (on b1c9192): permutation at full rate: 31.025 Gbit/s on a 7.349 ns clock,
     every test passes

The timing of the grade is sign-off's, at 7.349 ns in the functional mode and
50 ns in the scan mode; the bench runs with no delays. The grade's own runs of
sign-off's function checks (bench, gate-level, mutants, coverage) are in its
release run (doc/releases.rst, Release 1.2): in run rel-1.2 the grade's bench
passed its 12 runs at 7.349 ns in 26.2 s of simulation, its gate-level runs
24 of 24, its mutants 29 of 30 and 17 of 20 with release 1.1's survivors, and
its coverage 99.76% of lines and 99.42% of branches. CI runs the grade's lock,
design and bench checks on every change, and leaves its mutants and coverage
to the release run, since they are those of release 1.1's RTL and bench.
