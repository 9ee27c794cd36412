Design review
=============

Each finding below was raised against the implementation plan with a failing
case, and the plan or the design carries its fix. Findings R1 to R15 came before
design work and R16 to R20 once the design was built. The last column names the
test or run that covers it. Results of the runs are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 28 25

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - Lookups on a shared table port wait 0 to 3 cycles. Two cells 16 cycles
       apart on one input, the first waiting 3 and the second 0, then want the
       same SRAM write cycles, and a descriptor released early can book a slot
       whose reads run ahead of its writes.
     - Every step of a cell is timed from its first word: lookup result taken
       after the worst wait, pair k written at a fixed even cycle, descriptor
       into the window at a fixed cycle.
     - Assertion in ``switch_core`` that no pair is read before it is written.
       Bench run ``table_group``: four inputs of one group aligned, then
       staggered.
   * - R2
     - high
     - The lane schedule holds four slots, but while slot x is read the
       boundary stop can already book x + 4, overwriting the entry of x. Its
       copies are lost and its cell slot is never freed.
     - At each boundary the booking of the slot that begins moves into a
       current-slot register in ``sram_port``.
     - Protocol model property that no booking is lost before it is sent.
       Assertion that every booking is read. Bench runs ``far_slot`` and
       ``workload``.
   * - R3
     - high
     - After a core reset the clear sweep holds the table port for 256 cycles.
       Lookups either wait far beyond their bound or read entries not yet
       cleared, and unknown values spread into the token and the egress.
     - Ingress ignores the ports, and no lookup is served, until the sweep has
       ended.
     - Bench run ``core_reset`` with cells offered across the sweep.
       Four-state reset simulation of the netlist with unknown SRAM contents.
   * - R4
     - high
     - A valid entry with an empty bitmap puts a cell into the window that can
       never claim. Four such cells block their class at that input for good.
     - Ingress drops and counts cells whose entry is invalid or has an empty
       bitmap.
     - Bench run ``errors``: an empty-bitmap entry, then ordinary traffic in the
       same class.
   * - R5
     - high
     - With cut-through a truncated cell may already be on the egress pins
       when its truncation is seen, and its bookings cannot be withdrawn.
     - A cell may claim only slots that begin 17 or more cycles after its first
       word. A truncated cell is withdrawn before any of its slots begins, its
       bookings go out idle, and it is counted. The worst latency stays 39.
     - Bench run ``errors``: truncation at every word position and by an early
       start. Bench run ``latency``.
   * - R6
     - high
     - The spine of the first outline was too small for the queue and ring
       logic (119%), so units spilled away from their rows and the ring hops
       grew.
     - The outline follows the tools' utilization measure (R13), which widens
       the spine to about 0.97 mm. Ring stops, windows and queue stores sit
       beside their rows.
     - Floorplan check in CI of region density at placement. Placed ring hop
       lengths in the run record.
   * - R7
     - high
     - A 0.64 um Metal5 strap between reserved tracks leaves 0.21 um to a chip
       wire on the reserved track, where wide metal needs 0.24 um.
     - Straps are at most 0.58 um wide. The rule report checks that no Metal5
       shape wider than 0.39 um comes within 0.34 um of a reserved track's
       centre line.
     - Rule report from the routed database. DRC of a copy of the GDS with a
       minimum-width wire drawn on every reserved track.
   * - R8
     - medium
     - Choosing the checking depth by cell count alone picks depth 2, whose
       saturation throughput may not carry the multicast workload (0.75 copies
       per output per slot).
     - The depth is the one nearest the planned size among those with which the
       reference model carries the workload with no drop and with margin.
     - Reference-model runs at every depth (runs/depth_study.rst). Bench run
       ``workload``.
   * - R9
     - medium
     - Holding the token one extra cycle at the slot boundary makes a
       revolution take 9 cycles, against the fixed 8.
     - The token moves every cycle. Roll-over happens as it passes stop 0, and a
       start index rotates which stop may claim the new slot first.
     - Assertion that each stop sees the token exactly every 8 cycles. Protocol
       model of the claim pipeline.
   * - R10
     - medium
     - Delineation passes cells only in SYNC, so the first DELTA + 1 cells after
       a reset are dropped, and a workload from reset could not report zero
       lost copies.
     - The specification states these drops and their counter. The workload and
       latency runs acquire delineation first.
     - Bench run ``core_reset`` checks the count of cells dropped outside SYNC.
       Bench run ``workload``.
   * - R11
     - medium
     - After an AXI reset alone, a table or counter access already sent to the
       core side returns late and is taken as the answer to the next access, or
       the next access hangs.
     - The core side samples the AXI reset and clears its access state. The
       slave keeps its ready signals low until the core side is idle.
     - Bench run ``axi_reset``: AXI reset in the middle of a table read, then a
       counter read in the first cycle after the reset.
   * - R12
     - medium
     - With synchronous reset, a clock-gated descriptor group whose gate is
       closed during reset is never cleared.
     - Every clock-gate enable includes the local reset.
     - Four-state reset simulation. Gate-level simulation from random starts.
   * - R13
     - medium
     - The plan measured utilization without the macros, while the floorplan
       command and sign-off count them, and its own arithmetic gave 56%.
     - Utilization is standard cells entering the floorplan plus macros, over
       the core.
     - Floorplan check in CI. Outline derived from the frozen netlist.
   * - R14
     - medium
     - The unit estimate left out clock and scan-enable buffers, tie cells and
       repair buffers, and even depth 2 lands above the planned size.
     - Cells are counted as sign-off counts them (buffers and ties aside) with
       the placed total beside it. If the count stays off at the chosen depth,
       the planned size is corrected.
     - Synthesis counts per unit and per depth in runs/. Sign-off's size check.
   * - R15
     - medium
     - SRAM input holds at the slow corner (up to 1.05 ns) exceed a register's
       clock-to-output (0.42 ns), so about 660 SRAM input pins fail hold by
       about 0.6 ns.
     - The SRAM clock pins are clocked about 0.8 ns before their registers. The
       rest of hold is repaired after the clock tree.
     - Sign-off slack at every corner. Hold at the SRAM pins after the tree in
       the run record.

   * - R16
     - high
     - A port whose deframer holds valid and start at 1 with zero data (a good
       header, since the CRC-8 of zero bytes is 0) asks for a lookup in every
       cycle at the top fixed priority. The other three ports of its table
       group are never served, take its entry at their fixed cycle, and table
       accesses wait for ever.
     - Already built: a start is accepted only 16 cycles or more after the
       previous accepted start, only an accepted start asks for a lookup, and
       each port takes the entry on its own valid. A rejected start is counted
       in ``DROP_TRUNCATED``.
     - Bench run ``stuck_start``: port 0 with start held at 1 and zero data,
       the other ports in traffic, table and register accesses bounded.
   * - R17
     - high
     - A truncated cell whose descriptor still waits in its class FIFO behind
       a full window is not found by a removal from the window alone. It later
       claims its outputs and is sent with old SRAM contents under a new header
       check.
     - Already built: the cancel names the input's youngest cell and removes it
       from the tail of its class FIFO, the window, a pop or a claim in the same
       cycle, and the ring's bookings, and its cell slot returns to the free
       stack.
     - Bench run ``backlog_cut``: truncation by a missing word and by an
       early start while the window of its class is full, and of lone cells.
   * - R18
     - medium
     - The SDC created both clocks at their ports with edges aligned and only
       the common 0.05 ns of hold uncertainty. A skew of 0.30 ns between the
       ports, which block sign-off never sees, fails a crossing that closed with
       zero hold slack by 0.25 ns.
     - The interface specification bounds the skew between the clock ports at
       0.30 ns either way, and both modes add it to the setup and hold
       uncertainty between ``clk`` and ``axi_clk``.
     - Sign-off slack in both modes at every corner.
   * - R19
     - high
     - The bypass stages were scan flops in the chains, so every shift clock
       drove test patterns onto the downlink framers' bus. The planned scan
       simulation checked only that the chains shift.
     - Both stages update only while ``scan_en`` is 0, a reset included, and
       are left out of the chains with their reset pipeline.
     - Scan shift simulation: ``bypass_out`` must hold a loaded word through
       the shift with ``bypass_in`` changing and a reset pulse, and follow
       ``bypass_in`` once ``scan_en`` falls. Bench run ``scan_hold``.
   * - R20
     - high
     - A core reset one ``clk`` cycle long, between two ``axi_clk`` edges, is
       never sampled by the AXI slave, so a transfer accepted before it is not
       answered with SLVERR.
     - ``core_ready`` is held low one cycle past the core reset, so every core
       reset meets an ``axi_clk`` edge. The specification drops the minimum
       reset width.
     - Bench run ``short_reset``: one-cycle core resets in both ``axi_clk``
       phases with a register read, a counter write or a table read waiting,
       and one-cycle AXI resets.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - No.
     - Result
     - Run
   * - R1
     - ``read_after_write`` never fires. Four aligned, then staggered inputs of a
       table group run at full rate with every latency exact.
     - bench ``table_group``, every run
   * - R2
     - ``booking_read_whole`` never fires, no copy is lost. The protocol models
       show no lost booking, and fail when the current-slot register is removed.
     - bench ``far_slot``, ``workload``, ``make model``
   * - R3
     - Cells offered across the sweep are ignored. No control output of the
       final netlist is unknown after reset with unknown SRAM contents.
     - bench ``core_reset``, ``make reset-sim``
   * - R4
     - Empty-bitmap cells are dropped into ``DROP_TABLE`` and the class keeps
       flowing.
     - bench ``errors``
   * - R5
     - Truncation at every word and by an early start is counted, and no part of
       the cell leaves. Worst latency 39 cycles.
     - bench ``errors``, ``latency``
   * - R6
     - Region densities on the routed database 36.3% to 49.8%. Ring hops 177 to
       498 um, against a spine of 1.3 mm and a row pitch of 191 um plus
       channels.
     - runs/route_1.rst
   * - R7
     - No Metal5 shape lies near a reserved track, and the DRC with a 0.20 um
       wire on all 1,527 reserved tracks finds no Metal5 marker. A 0.64 um strap
       gives two M5.e markers.
     - rule report, reserved-track DRC
   * - R8
     - Every depth from 2 to 6 carries the workload with no drop. Depth 2 is
       nearest the requirements' size and is chosen (runs/synth_2.rst). The
       bench's ``workload`` run loses no copy at depth 2.
     - runs/depth_study.rst
   * - R9
     - ``token_every_eight`` never fires. The pipeline model fails when the
       token pauses at roll-over.
     - every bench run, ``make model-faults``
   * - R10
     - Exactly ``DELTA`` + 1 cells are counted in ``DROP_UNSYNC`` after a core
       reset, and the workload loses no copy after acquiring delineation.
     - bench ``core_reset``, ``workload``
   * - R11
     - After an AXI reset in the middle of a table read, a counter read in the
       first cycle after it returns the right value.
     - bench ``axi_reset``
   * - R12
     - Gate-level runs from three random starts and from all ones pass on both
       netlists, and the four-state reset simulation finds no unknown output.
       A core reset with full windows, far bookings and over 64 queued cells is
       followed by a full-rate permutation at exact latency and exact counts.
       Three counter gates without their reset term fail that run. The gates of
       the queue stores, the ring token and the SRAM read register are written
       before they are read after any reset, so their reset terms cannot be
       seen at the ports.
     - sign-off gatesim (run d2), ``make reset-sim``, bench
       ``core_reset+reset_mid_traffic``
   * - R13
     - 52.03% starting utilization as defined at depth 2 (52.10% by the
       floorplan check on the placed layout), and the die held to the outline
       fixed at RTL freeze.
     - check_floorplan.py in CI
   * - R14
     - At depth 2, 55,088 cells with buffers and ties aside and 57,212 in all
       by the synthesis report (sign-off's size check counts 57,202). The
       planned size is corrected to about 55,000, and the sign-off limit of
       62,000 is a ceiling. At depth 4 the counts were 60,528 and 62,938
       (run full2).
     - runs/synth_2.rst, run d2
   * - R15
     - SRAM clock leads 0.658 to 0.801 ns (slow) and 0.314 to 0.361 ns
       (fast), inside the flow's window of 0.55 to 0.9 ns at the slow corner.
       Worst SRAM input hold +0.226 ns (slow) and +0.089 ns (fast, flow
       figure). Hold slack at every corner 0.078 ns or more.
     - runs/signoff_d2.rst, run d2
   * - R16
     - Port 0 stuck for about 4,400 slots. Every cell of the other ports leaves
       on its own entry, table accesses are answered within 20 cycles (bound
       24) and register accesses within 14 (bound 16). ``DROP_TRUNCATED``
       counts one a cycle and saturates.
     - bench ``stuck_start``
   * - R17
     - Cells cut behind a full window with 5 to 10 cells ahead, and lone cells,
       never leave and are counted. Over 1,000 cells pass through the 64 cell
       slots of each input. A cancel that meets the move of its cell into the
       window is caught as a mutant at depth 4, and at depth 2 by a phase of
       its own that aims cuts at that cycle on every input.
     - bench ``backlog_cut``, sign-off mutants
   * - R18
     - With the skew in the uncertainty, the worst path between the clock
       domains' registers has +0.166 ns of hold slack at the fast corner and
       +1.194 ns of setup slack at the slow one (run d2; +0.135 ns and
       +1.570 ns at depth 4, run clean-2).
     - run d2
   * - R19
     - ``bypass_out`` holds through the shift and gives the held word, then
       ``bypass_in`` two cycles late, once ``scan_en`` falls. The check failed
       on the full2 layout (bypass flops in a chain) and on the full3 layout
       (their reset pipeline in a chain). ``scan_hold`` failed on the RTL
       before the hold.
     - scan shift simulation, bench ``scan_hold``
   * - R20
     - Before the fix, the three trials with the reset between ``axi_clk``
       edges were answered OKAY or after the sweep. After it, every trial gets
       SLVERR within its bound.
     - bench ``short_reset``

Output-enable ECO (release 1.1)
-------------------------------

The output-enable ECO changes the architecture, so the plan of the change
(Implementation plan, Output-enable ECO) and the RTL patch were reviewed in the
same way, against the requirements and the interface specification. The cases
worked include a write of ``OUTPUT_ENABLE`` at every cycle offset to a lookup
at each port, an entry held from age 3 to age 6, a fully masked cell, both
resets in the middle of a write, the decode of 0x010 and the hand-off. The RTL
patch masks the entry in the cycle it arrives, so one value of the register
covers the whole bitmap of a cell, and it meets the meeting case, the drop
order and the response table as specified. The faults below are in the layout
plan, the sign-off configuration and the tests. Figures marked rel-1 are
measured on the routed release 1.0 layout of run rel-1. The structure of the
1.1 netlist is that of the synthesized patched sources (``make eco-synth``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 28 25

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - E1
     - high
     - A frozen-layout exception written ahead of the run for the fill cells
       that the edit removes matches nothing, because fill is not compared, and
       an exception that matches nothing fails the frozen check.
     - Exceptions are added only for what the frozen check prints as changed,
       each with its reason. The configuration has none at present.
     - The ECO configuration's sign-off run (frozen).
   * - E2
     - high
     - Fill is removed for the edit, which opens the padding site beside each
       fixed 1.0 cell of five or more pins (29,321 cells, rel-1). A new buffer
       of two or three pins is legalized into such a site, and the fixed cell
       loses its padding.
     - Padding by cell type is set before every legalization of the stage, so
       the fixed cells keep their free sites, and the rule report runs in the
       stage before and after routing.
     - The rule report and the reserved-track DRC on the ECO database.
   * - E3
     - high
     - Each enable bit must reach all eight ports. With the mask at the ports,
       each bit drives two gates at each port, which with its read-back and its
       own hold makes 18 loads against the fanout of 8. As synthesized, the
       mask sits at the read registers of the two tables, about 0.8 mm and 1.4
       mm from the ``csr`` registers (rel-1), so either way the net spans about
       1.9 mm and needs antenna repair. A new flop hung on a clock leaf that
       already has eight flops (163 of the 3,546 leaf nets, rel-1) makes nine
       sinks.
     - New nets get fanout, slew, capacitance and antenna repair with new cells
       only. Each new flop takes a clock leaf with fewer than eight sinks, and
       no cell is added on a trunk.
     - The ECO configuration's sign-off run (electrical, antenna).
   * - E4
     - high
     - The scan shift simulation and the floorplan check read the 1.0 chain
       list, in which the eight new flops are in no chain. A new flop last in a
       chain, or before the lockup latch of chain 7 (after its 73 ``axi_clk``
       flops), breaks the clock-order rules. Chains 0 to 2 hold no ``csr``
       register and lie between x = 168 um and 1,183 um, against 1,685 um to
       1,761 um for the ``csr`` configuration registers (rel-1), so their new
       flops need scan wires of up to 1 mm.
     - The stage writes its own chain list. Each new flop goes between two
       adjacent ``clk`` flops of its chain, never last, and after the lockup
       latch in chain 7. The chains stay within one flop of each other, and the
       scan wires are repaired as new nets.
     - The scan shift simulation on the ECO database. The floorplan check.
   * - E5
     - medium
     - The release 1.1 bench test fails on the 1.0 RTL at the ``ID`` read and
       the decode of 0x010 alone. An RTL that decodes 0x010 but never masks the
       bitmap, tests the unmasked bitmap for empty, or clears the register on
       the AXI reset would pass it.
     - Three faults are listed for the ECO configuration: no mask, the empty
       test on the unmasked bitmap and a clear on the AXI reset. The test
       sweeps the write across the lookup of each port, held entries included,
       with cells of the same class after it.
     - The ECO configuration's sign-off run (faults). The release 1.1 bench
       test.
   * - E6
     - high
     - A new flop also joins a scan-enable net and a tie net for its reset pin.
       In rel-1, 1,053 of the 3,488 scan-enable nets already drive eight scan
       flops, as do 12 of the 24 that serve scan flops within 100 um of the
       ``csr`` configuration registers. The reset-pin tie nets of those flops
       are full in 9 of 28 cases. A new flop joined to the nets of its
       neighbour makes nine loads, and the plan repairs only new nets.
     - The scan-enable net of each new flop is chosen like its clock leaf, with
       fewer than eight loads. Each new flop takes its tie from a net with room
       or from a new tie cell.
     - The ECO configuration's sign-off run (electrical).
   * - E7
     - high
     - The plan states that the chip keeps its views, but the abstract holds
       the block's exact Metal5 shapes. An ECO wire on a Metal5 track that the
       1.0 abstract shows free is unseen by the chip, whose wire on that track
       shorts to it.
     - The plan and the integration notes say that the chip takes a new
       abstract, and the hand-off writes the abstract with the GDS, netlist,
       SPEF and Liberty views from the ECO database. Keeping the change off
       Metal5 was not chosen, because the router's top layer holds for every
       net that it routes, and lowering it on a routed database stops at the
       old routing guides.
     - ``make handoff`` on the ECO layout, which reads the abstract back.
   * - E8
     - low
     - The plan bounds the cells added at 600, twice its estimate, but the ECO
       configuration's goal allows 1,000. An ECO that adds 800 cells passes
       sign-off.
     - The goal on ``cells_added`` is set to 600.
     - The ECO configuration's sign-off run (goals).

Speed grade at 136.08 MHz (release 1.2)
---------------------------------------

The speed grade runs release 1.1's function on a 7.349 ns core clock in the
release 1.0 outline, so the plan of the grade was reviewed against the
requirements, the release 1.0 and 1.1 layouts and the locked scripts that the
grade reuses. Figures marked rel-1.1 are measured on the layouts of run
rel-1.1 at 8.573 ns; figures marked grade-1 come from the grade's first build
(runs/grade_1.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 28 25

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - G1
     - high
     - The locked floorplan script sizes the die from the netlist's cell area
       at 52%. The 1.1 netlist is about 2,000 um2 larger than 1.0's (floorplan
       check 1,464,912 against 1,462,891 um2, rel-1.1), which gives a
       2843.52 um die of 5,385,001 um2: ``die_area_um2`` fails, every
       east-edge pin moves 0.96 um and the north and south pins shift, so the
       frozen outline and pins fail and the drop-in claim is false. Synthesis
       at 7.349 ns adds area.
     - The grade's own floorplan stage (grade136/floorplan.tcl) reads die,
       core, rows, tracks, macro places and pins from the release 1.0
       floorplan, checks each against it, then builds the grid and reserves
       the tracks. In grade-1 its rows, tracks, pins and supply grid equal
       release 1.0's line for line in the DEF, with the grade's netlist at
       52.07% of the 1.0 core.
     - The floorplan check on the grade's placed database; the grade's frozen
       and goals checks.
   * - G2
     - high
     - The SDC times ``clk`` and ``axi_clk`` together, so sign-off's setup
       check holds the csr read paths at 7.349 ns: ``u_axi.access_address``
       to ``u_csr.access_read_data`` at +1.194 ns (1.0) and +0.652 ns (1.1
       ECO) at 8.573 ns, and the core reset into ``access_read_data`` at
       +0.476 ns (ECO), are 0.03 to 0.75 ns short. The plan named only the
       cross-clock script.
     - Both are paths that the grade closes beside the ring path, and its
       timing stage reports each by name. The plan places csr's access
       registers and read multiplexer beside ``u_axi`` at the east end of the
       north band; in grade-1 the timing-driven placer put the
       ``access_read_data`` registers in the north band from x = 1,920 um to
       2,793 um, against ``u_axi`` at 2,689 um to 2,816 um, with the path from
       ``access_address`` at +0.82 ns and from the core reset at +1.51 ns, so
       no placement region was added.
     - The grade's sign-off timing (setup/func/slow) and the worst-path
       report of each mode; the named paths of the grade's timing stage.
   * - G3
     - high
     - The locked synthesis script reads the functional SDC by its usual path
       and the synthesis make include stamps that file, so a fresh synthesis
       of the grade is optimized against 8.573 ns.
     - make builds the grade's source folder (the 1.1 copy with the grade's
       constraints/ and design description at their usual paths) and runs the
       locked synthesis script and layout stages from inside it; the grade's
       synthesis stamp holds the grade's SDC.
     - The grade's synthesis report (build/grade136/synth/reports/checks.txt)
       shows required times of 6.866 ns against the 7.349 ns clock; its
       estimate line names the 7.35 ns clock.
   * - G4
     - medium
     - The hand-off SDC is built and compared from the 1.0 SDC by path, the
       four-state bench passes ``+period_ns=8.573``, and the reference model
       fixes its cycle at 8.573 ns: the grade's hand-off would state 8.573 ns
       and still print "equals the working SDC", and the four-state bench
       would print 26.595 Gbit/s. The 1.0 SDC comment calls the 4.3 ns reset
       budget half the period, which is 59% at 7.349 ns.
     - Each layout's hand-off SDC is written from and compared with its own
       constraints, and stops unless its clocks are those of the layout's
       design description; the four-state bench and the reference model take
       the period from the design description of their copy; the grade's SDC
       gives 4.3 ns as the chip's figure.
     - ``make handoff`` for the grade writes ``create_clock -period 7.349``;
       the four-state bench on the grade prints 31.025 Gbit/s, as does the
       reference model on the grade's copy (``make grade-reference-model``).
   * - G5
     - medium
     - The locked flow frees ``scan_en`` and times it at 4.3 ns against
       ``clk`` in every stage; the 1.0 placed worst path was this one
       (+0.531 ns), which at 7.349 ns is about -0.69 ns. Sign-off never times
       it (held in func, 50 ns in scan), so placement and repair would chase
       a path that does not exist, and an RTL change could be argued from it.
     - The grade's settings (grade136/settings.tcl) bound ``scan_en`` by the
       scan plan's 50 ns cycle after every reading of the constraints, with
       its hold check kept; RTL changes are argued only from sign-off's func
       or scan reports, and none was needed.
     - The grade's placed timing report does not start at ``scan_en``
       (grade-1: its worst path starts at ``scan_in[7]``, and ``scan_en``
       reaches its loads with 31 ns to spare under the bound); sign-off's func
       report has no such path.

Run rel-1.2 (runs/signoff_rel12.rst) rebuilt the grade from a fresh clone with
the same final DEF as grade-1, byte for byte, and signed it off: every check
of the grade's configuration passes, goals and frozen included, and the
figures of the rows above are those of that run as well. The hand-off of
that run writes ``create_clock -period 7.349`` and reads back equal to the
working SDC in grade136/constraints.
