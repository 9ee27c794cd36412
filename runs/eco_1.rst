Output-enable ECO: netlist patch and ECO stage
==============================================

These runs built the release 1.1 change on the routed release 1.0 layout of
build/flow/6_final.odb, which is byte for byte the layout of run rel-1. Each
stage run started again from that database, and the sign-off runs were partial
(``signoff run signoff/merestone_xbar_eco.toml --only ...``).

Netlist patch
-------------

The patch is the difference, at the registers, between the routed 1.0 netlist
and the synthesized patched RTL. Register inputs that differ on 16,384 random
values at the common start points are changed; every other register input of
``csr`` and of the eight ``ingress`` units is proved unchanged or found changed
by a solver (8,846 proved). That found 98 changed inputs and eight new flops.
Five ``take_request`` inputs simulated alike and differ only on rare inputs,
which only the proof found. A new net is taken from the 1.0 layout only when a
proof shows that an existing net, or its complement, is equal to it.

The first patch copied each changed register's input cone and came to 1,116
cells, 856 of them for the 16 read data bits of ``csr``. Synthesis had rebuilt
the whole counter read multiplexer around the new decode, so no net of the
1.0 multiplexer matched. An override module, synthesized alone from 24 lines
of SystemVerilog, now takes the 1.0 input of each of those registers and puts
``OUTPUT_ENABLE`` or the new ``ID`` bits in front of it. The sign-off
equivalence check proves the result against the synthesized patched RTL.

.. list-table::
   :header-rows: 1

   * - Patch
     - Targets
     - Cells
     - Read data cells
   * - whole cones
     - 98 inputs, 8 new flops
     - 1,116 and 8 flops
     - 856
   * - read data override
     - 98 inputs, 8 new flops
     - 292 and 8 flops
     - 30

Stage runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added
     - Setup, slow (stage)
     - Hold, fast (stage)
     - Result
   * - eco-1
     - first run
     - 305
     - +0.283 ns
     - +0.081 ns
     - 12 drivers over the fanout of 8, up to 22 loads
   * - eco-2
     - 1.0 nets that gain loads are repaired too
     - 338
     - +0.512 ns
     - +0.083 ns
     - sign-off: equiv, rtl, frozen, slack and electrical pass; setup
       +0.074 ns, hold +0.039 ns
   * - eco-3
     - timing repair to 0.6 ns setup and 0.1 ns hold
     - 418
     - +0.832 ns
     - +0.089 ns
     - 79 buffers strung on two read data paths
   * - eco-4
     - setup repair by sizing and pin swaps alone
     - 339
     - +0.747 ns
     - +0.089 ns
     - sign-off: setup +0.476 ns, hold +0.078 ns

In eco-1 the patch reused 1.0 nets (a table's read data, the decode of the
access address) as inputs of new gates at eight ports, so those nets went past
the fanout of 8 while design repair could touch only new nets. From eco-2 on,
a 1.0 net that gains loads is repaired as well, with new buffers only: 214
such nets, 38 buffers, and no 1.0 cell moved or resized.

The timing figures of the stage come from its own extraction without OCV. In
eco-2 sign-off read 0.44 ns less on the worst path, which runs from the core
reset through the 1.0 read multiplexer of ``csr`` into the override's last
gate (``nor2b_1``, 0.42 ns) and ``access_read_data[8]``. The stage therefore
aims at 0.6 ns of setup and 0.1 ns of hold on paths through the change. Plain
repair (eco-3) reached that with 79 inverters and buffers on two endpoints;
sizing and pin swaps alone (eco-4) sized one gate up and added one hold
buffer, which sign-off read as +0.476 ns. The sized gate is one of the patch's
new cells; the stage's ``cells_resized`` counts only release 1.0 cells whose
master changed, which is why it prints 0 below.

.. code-block:: text

   eco-2, --only logic (build/signoff/eco_logic)
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  rtl          6 of 6 items passed, 223 s
   PASS  frozen       5 of 5 items passed, 274 s
   eco-2, --only timing,layout (build/signoff/eco_phys)
   setup/func/slow_1p08V_125C pass 0.073688 ns, u_reset_csr.reset_n_out$_DFF_P_/Q to u_csr.access_read_data[8]$_SDFFE_PP0P_/D
   hold/func/fast_1p32V_m40C pass 0.039299 ns, u_axi.access_address[4]$_DFFE_PP_/Q to u_csr.access_read_data[11]$_SDFFE_PP0P_/D
   SIGNOFF PARTIAL merestone_xbar-eco (not signed off): 15 passed
   eco-4, --only equiv,frozen,slack,electrical,antenna,routing,placement (build/signoff/eco_check2)
   setup/func/slow_1p08V_125C 0.47616 ns, u_reset_csr.reset_n_out$_DFF_P_/Q to u_csr.access_read_data[1]$_SDFFE_PP0P_/D
   hold/func/fast_1p32V_m40C 0.078182 ns, axi_rst_n to u_reset_axi.stage$_DFF_P_/D
   figures: cells_added 339, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 782
   SIGNOFF PARTIAL merestone_xbar-eco (not signed off): 7 passed

Layout of eco-4
---------------

The eight enable flops take five clock leaves, which had five to seven sinks
before and have six to eight after, and three scan enable nets, which had four
to six loads before and have six to eight after. Each chain takes one flop
between two ``clk`` flops, 4 um to 912 um from its place; chain 7 takes its
flop at position 684, after the lockup latch at 73. The new cells lie in two
bands beside the table read registers, where the masked bitmaps go to the
ports, and beside ``csr``. The product-rule report passed in the stage before
and after routing (0 unpadded cells of 29,373, 0 Metal5 shapes near a reserved
track of 93,215). The detailed route of the 553 changed nets ended with 0
violations, and global routing put one diode and six jumpers on seven nets
against antenna faults.

.. image:: eco_1_cells.png

The picture (scripts/marked_cells_picture.py) shows the cells of the ECO
layout in grey by density, the SRAMs in green, and the 339 added cells in red.

Not run here: the bench, mutants, coverage, faults, gate-level simulation,
DRC, LVS and the own checks on the ECO layout. They run in the release run.
