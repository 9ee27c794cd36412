Mutant draws at checking depth 2
================================

Sign-off's mutants check was run on the depth-2 RTL for two draws after new
tests went into the bench for the survivors of earlier draws. The RTL is the
one frozen at depth 2 and was not changed. Each draw ran alone on three
threads, into an empty folder of its own, with the bench of the commit named:

.. code-block:: text

   signoff run signoff/merestone_xbar.toml --only lock,design,bench,mutants --seed 3 -j 3 --out build/signoff/mutants_seed3
   signoff run signoff/merestone_xbar.toml --only lock,design,bench,mutants --seed 2 -j 3 --out build/signoff/mutants_seed2
   signoff run signoff/merestone_xbar.toml --only lock,design,bench,mutants --seed 2 -j 3 --out build/signoff/mutants_seed2b

The figures before come from the whole run d2 (default draw) and from the same
command with ``--seed 2 -j 4`` on commit 3c218aa, which failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1053 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)

Cause and fix
-------------

Three of the seed 2 survivors change what the ports show, and no run made the
case that shows it. The AXI monitor took a write as waiting only while both
``s_axi_awvalid`` and ``s_axi_wvalid`` were 1, and no access offered a read
beside one channel of a write, so a slave that ignores ``s_axi_wvalid`` in its
read ready passed. No run held the 64 cell slots of an input full long enough
for every slot to be freed and taken again with a lookup of another bitmap
behind it, so a stored bitmap that is written in every cycle went unseen. The
blocked oldest cell of ``contention`` ran in class 0 only, so the hold of the
second class 1 window entry was never needed.

``axi`` now offers a read with the write data alone and with the write address
alone, and the monitor takes either valid as a waiting write (677ca26). The new
test ``cell_slots`` follows ``table_group`` in one simulation, because
sign-off allows twelve runs (08b25e3). ``contention`` has four more rounds of
the blocked oldest cell, with the classes alternating over the inputs
(e51e9c9). Each test was seen to fail on a copy of the RTL with its mutant in
that one instance, and a build without the change passed it:

.. code-block:: text

   axi:        BENCH ERROR axi cycle 13795: ARREADY while a write is waiting
   cell_slots: BENCH ERROR cell_slots cycle 8587: output 1 carries cell 1254 from port 0 outside its bitmap 05
   contention: BENCH ERROR contention cycle 15867: output 7 starts cell 2083 23 cycles after its header arrived, before the first allowed slot

The first seed 2 run on 08b25e3 caught the first two but still failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1095 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
           note: survivor 31 (all): rtl/ring_stop.sv:151: u_core.g_input[7].u_stop.window_hold[3] stuck at 0 in
                 'nearest_position & {SLOTS{window_hold[c][w]}}', in the logic of u_core.g_input[7].u_stop.held
                 (Yosys's $and, pin B, bit 1 of 4)

The copy had ignored the hold at all four token positions, while sign-off's
mutant ignores it only when the nearest slot has position 1. The later cells
of a round came every other slot from one parity, so their nearest slot took
only two positions, and in that run neither class 1 round of input 7 gave
position 1. From 8e88f31 the two rounds of each class start their later cells
on opposite parities.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before: all, control
     - After: all, control
     - Run after
   * - default (seed 1)
     - 27 of 30, 17 of 20 (run d2)
     - not run
     -
   * - seed 2
     - 24 of 30 (fail), 18 of 20 (3c218aa)
     - 25 of 30 (fail), 19 of 20
     - mutants_seed2, 08b25e3
   * - seed 2
     - 24 of 30 (fail), 18 of 20 (3c218aa)
     - 25 of 30 (fail), 19 of 20
     - mutants_seed2b, 8e88f31
   * - seed 3
     - not run
     - 26 of 30, 19 of 20
     - mutants_seed3, 08b25e3

The bench passed in each of these runs. Its twelve runs took 35.1 s (seed 3),
37.6 s (first seed 2) and 36.6 s (second seed 2), against 35.0 s for the bench
of 677ca26 a few minutes before the seed 3 run and 41 s for that of 3c218aa
under more load. The new tests add 102 us of simulated time (2,415 us in all).

Survivors
---------

Seed 3:

.. code-block:: text

   survivor 7 (all): rtl/csr.sv:157: u_csr.access_read_data[27] stuck at 0 in 'if (table_read_valid[access_address[10]]) begin'
   survivor 8 (all): rtl/slot_timer.sv:9: bit 0 of a constant inverted in 'if (!reset_n) begin', in the logic of u_slot_timer.slot_phase
   survivor 16 (all): rtl/ring_stop.sv:193: u_core.g_input[4].u_stop.usable[19] inverted in 'usable[k / DEPTH][p] & eligible[k]'
   survivor 27 (all): rtl/crossbar.sv:23: bit 31 of the value after 'selected_data[o] = selected_data[o] | port_data[i];' stuck at 0
   survivor 109 (control): rtl/input_queue.sv:327: '!reset_n' stuck at 0 in 'bitmap_write[i] | !reset_n', g_input[2], g_entry[33]

The held read data of a table read is written whole when the table data comes,
so a bit cleared while it waits never reaches the response. The slot grid after
a core reset is not fixed by the interface specification, and the bench learns
it from the egress ports. The crossbar's OR of earlier inputs takes effect only
when its own input is the source, and the earlier inputs then give 0, because
each output has one source per slot. The bitmap of a cell slot is written
before it is read after a reset. The ``usable`` survivor can be seen at the
ports (a late cell of input 4 for output 3, or a slot booked with no output),
but ``latency`` sends input 4 to output 3 in class 1 only, and no test was
added for it.

Seed 2, after the new tests:

.. code-block:: text

   survivor 0 (all): rtl/input_queue.sv:197: u_core.g_input[2].u_store.young_hold stuck at 0
   survivor 16 (all): rtl/input_queue.sv:204: the value after 'young_hold <= 1'b0;' stuck at 1, g_input[7]
   survivor 22 (all): rtl/clock_gate.sv:8: clk inverted at pin CLK of u_core.g_input[0].u_store.g_entry[53].u_link_gate.u_gate
   survivor 24 (all): rtl/input_queue.sv:204: u_core.g_input[5].u_store.take_hold inverted in 'if (take_grant) begin'
   survivor 31 (all): rtl/ring_stop.sv:151: u_core.g_input[7].u_stop.window_hold[3] stuck at 0, bit 1 of 4 in held
   survivor 92 (control): rtl/input_queue.sv:334: reset term of g_input[2].u_store.g_entry[3].u_link_gate.enable

The change of parity did not catch survivor 31. The mutants build of that
run, given ``+test=contention`` alone, fails on it ("cell 1715, port 7 class
1, arrival 14163, output 7, latency 23"), but in ``latency+contention`` it
passes. A later version that changes the parity halfway through each round also
passed ``latency+contention`` on that mutant, and was not kept. The cause was
not found in this run. The young_hold survivor at input 2 cannot be seen at
the ports (see the verification document), nor can the link clocked on the
falling edge or the lost reset term of a link that is written before it is
read. The other two young_hold survivors can be seen and have no test (below).

Not done
--------

The default draw was not run with the new tests.

Two ``young_hold`` survivors of seed 2 (input 7 holding every cell that moves
up from its queue, input 5 with the hold inverted) make a cell leave one slot
late, but only when it moves into the window in the slot after its take and
before the last visit of its stop in that slot. A version of ``backlog_cut``
that sent a complete cell for a free output in place of each aimed cut cell was
tried on the unchanged RTL, and 11 of its 32 such cells left 1 to 5 slots after
7 + d, because the window entry did not always free at the aimed visit. The
interface specification fixes no latency for a cell that waited outside the
window, so the bench cannot require 7 + d of these cells, and the change was
not kept.

Commit e51e9c9 (the class 1 rounds without ``cell_slots``) was not run through
sign-off on its own. Its runs are those of 677ca26, which passed, apart from
``latency+contention``, whose code and random sequence equal those of 08b25e3,
which passed.

Blocked oldest cell timed to the start stop's turn
--------------------------------------------------

Two ``ring_stop`` survivors, seed 2 survivor 31 and seed 3 survivor 16, act
only on the second window entry of one class at one token position. Survivor
31 ignores the hold of the second class 1 entry of stop 7 when the nearest
slot has position 1. In sign-off's mutated netlist, survivor 16 inverts bit 3
(output 3) of ``usable`` for class 0 and position 2 of stop 4 in the ``hit``
term of the second class 0 entry alone, whose ``eligible`` is the entry's
bitmap less that of the first entry. A cell without contention sits in the
first entry, so ``latency`` cannot show survivor 16. A version of ``latency``
that added full-rate permutations, every shift in both classes for four slots
in a row (22 us more), passed on that mutant in the mutants build of the seed 3
run on f5b3d20 and was not kept.

Both need a later cell in the second entry behind a blocked oldest cell. The
blocked cell leaves when the start stop reaches its input, or an input before
it whose own blocked cell has already left, so the slots for which a later cell
meets it depend on where the round starts in the start stop's rotation. That
rotation runs on from reset, and ``latency`` ahead of ``contention`` moves it.
This is taken to be why survivor 31 was caught by ``contention`` alone but not
in ``latency+contention``. It was not traced cycle by cycle.

``contention`` now learns the turn of the start stop from the slots in which
the blocked cells of rounds 4 to 7 left, and four more rounds send each blocked
cell two slots after its input's turn, in ring order from the input after the
busy pair. The later cells then sit in the second entry for six slots, and
over the two rounds of each class their nearest slots take all four
positions. Class 0 later cells go to the output below their input's own (input
4 to output 3), and class 1 later cells to their own output. The learned turn
sets only the timing of the cells, never a check (631648c). The new rounds
were first built with the mutated netlists of seeds 2 and 3, on a bench that
still held the ``latency`` version above and wrote the tables of the new
rounds in each round. They failed on both mutants, in ``latency+contention``
from bench seed 1 and one other seed and in ``contention`` alone, and passed
with no mutant. In the new sign-off runs, the mutants check reports:

.. code-block:: text

   runs/16.log (seed 3, latency+contention):
   BENCH ERROR contention cycle 20299: latency of cell 2372, port 4 to output 3, arrival 20244: 54 cycles, expected 7 + d = 38
   runs/31.log (seed 2, latency+contention):
   BENCH ERROR contention cycle 21227: output 7 starts cell 2417 23 cycles after its header arrived, before the first allowed slot
   BENCH ERROR contention cycle 21227: latency of cell 2417, port 7 to output 7, arrival 21203: 23 cycles, expected 7 + d = 39

The two ``young_hold`` survivors of seed 2 (16 and 24) get no test. They keep a
cell from the nearest slot, which is already its first allowed slot, when it
moves up from its queue into the window with a visit of its stop left. Such a
cell was not among the two oldest of its class when it arrived, and the
interface specification gives it no latency. The wait bound applies only while
every waiting cell of the input wants one output, and the input then gets the
output at its turn in the newest of the four future slots, which the hold does
not cover. The verification document gives the full reason.

The seed 3 draw was first repeated on f5b3d20 with the command above (output
folder ``mutants_seed3_base``) and gave the same counts and survivors as on
08b25e3. The seed 2 draw on f5b3d20 was stopped once its mutated netlist was
written, and its counts were not taken. The draws on 631648c ran at the same
time with ``-j 2`` each:

.. code-block:: text

   signoff run signoff/merestone_xbar.toml --only lock,design,bench,mutants --seed 3 -j 2 --out build/signoff/mutants_seed3
   signoff run signoff/merestone_xbar.toml --only lock,design,bench,mutants --seed 2 -j 2 --out build/signoff/mutants_seed2

.. list-table::
   :header-rows: 1

   * - Draw
     - Before: all, control
     - After: all, control
     - Runs
   * - seed 2
     - 25 of 30 (fail), 19 of 20 (8e88f31)
     - 26 of 30, 19 of 20
     - mutants_seed2, 631648c
   * - seed 3
     - 26 of 30, 19 of 20 (f5b3d20)
     - 27 of 30, 19 of 20
     - mutants_seed3_base, f5b3d20, and mutants_seed3, 631648c

Both draws now meet the bars of 26 and 14. The survivors left are those listed
above for seed 3 less survivor 16, and for seed 2 less survivor 31: the
young_hold of input 2 (not visible), the two young_hold survivors without a
test, the link clocked on the falling edge and the lost reset term of a link
gate. The bench passed in both runs, and its twelve runs took 54.6 s (seed 3)
and 52.7 s (seed 2) while both draws and other work loaded the machine.

The bench alone, ``signoff run signoff/merestone_xbar.toml --only
lock,design,bench -j 3 --out build/signoff/bench`` on 631648c, passed all
twelve runs in 42.4 s (2,442 us simulated), with another long run loading the
machine:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 307 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

``latency+contention`` grew from 172 us to 199 us, about 0.4 s at the usual
rate, and ``stuck_start`` with unchanged code took 11.7 s against 9.2 s before,
so most of the excess over 40 s is load. The bench was not run on an idle
machine, nor in the four-state simulator or at gate level.

The default draw was run afterwards on 4432afe, whose bench differs from
631648c only in comments, with ``signoff run signoff/merestone_xbar.toml
--only lock,design,bench,mutants -j 4 --out build/signoff/mutants_default``.
It gave 29 of 30 and 17 of 20, against 27 of 30 and 17 of 20 in run d2. The
survivors are the crossbar's OR (bit 10), bit 13 of ``CELLS_OUT`` of port 4,
the clock gate enable of the read data pair of input 1 and the lost reset term
of the token register of stop 0, all listed with their reasons in the
verification document. Its bench took 52.0 s with four threads busy.

Not done
~~~~~~~~

The seed 2 survivors 16 and
24 (``young_hold`` of inputs 7 and 5) stay without a test, because the interface
specification fixes no latency for a cell that waited outside the window.
