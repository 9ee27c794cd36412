Sign-off from a clean checkout after the second plan findings
=============================================================

``make signoff`` ran in a fresh clone of commit b7b7be9 at eight threads. It
synthesized the RTL and took the netlist through every layout stage to GDS.
The clone was then brought to commit e344efa, which changes only the bench and
the documents, so no stage was rebuilt. ``make signoff`` then ran the whole
sign-off and the project's own checks on that layout (run clean-2). The run
holds every change of this round: the 0.30 ns clock-port skew in the
uncertainty between the clocks, the bypass stages held in scan and left out of
the chains with their reset pipeline, ``core_ready`` held one cycle past a
core reset, and the twelve bench runs.

.. code-block:: text

   route: exit 0 after 1200 s
   PASS  bench        16 of 16 items passed, 323 s
   PASS  slack        30 of 30 items passed, 442 s
   PASS  gatesim      24 of 24 items passed, 1541 s
   PASS  mutants      2 of 2 items passed, 2055 s
   PASS  lvs          11 of 11 items passed, 2184 s
   PASS  drc          3 of 3 items passed, 2244 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_egress_gbps=26.595 bench_copies_lost=0 bench_latency_cycles=39 synth_cells=63435
            power_mw=86.998 setup_slack_ns=1.1665 hold_slack_ns=0.073223
   SIGNOFF PASS merestone_xbar: 30 passed; not applicable: frozen, rebuilt, levels, faults

Two attempts came before it. The first clean build stopped in the clock tree
stage: with the bypass reset pipeline out of the chains, placement moved and
three queue SRAMs were clocked only 0.60 to 0.64 ns ahead of their registers,
outside the flow's own window of 0.7 to 0.9 ns. The worst SRAM input needs
1.05 ns of hold against 0.42 ns of clock to output, so the floor was set to
0.55 ns and the hold repair covers the rest (b7b7be9). The first sign-off of
this layout was stopped after its equivalence check, when the bench fixes
below were ready.

Sign-off's gate-level runs of the new ``short_reset`` run on the full3 netlists
had failed from some random starts. Both were bench faults. A cell that starts
while a one-cycle reset enters was judged against a slot grid that no earlier
cell had set, and the drain gave up on a class 1 cell that was still waiting
behind class 0 on an oversubscribed output. With those fixed, the 24 gate-level
items pass, ``scan_hold`` on the final netlist included.

.. list-table::
   :header-rows: 1

   * - Figure
     - full3
     - clean-2
   * - setup slack, func, slow / typical / fast
     - +1.162 / +2.365 / +2.832 ns
     - +1.167 / +2.458 / +2.882 ns
   * - hold slack, func, slow / typical / fast
     - +0.157 / +0.104 / +0.057 ns
     - +0.204 / +0.141 / +0.073 ns
   * - setup slack, scan, slow
     - +22.34 ns
     - +22.41 ns
   * - worst hold between the clocks, fast
     - +0.100 ns
     - +0.124 ns (lockup latch), +0.135 ns (registers)
   * - worst setup between the clocks, slow
     - +1.813 ns
     - +1.570 ns
   * - clock latency, skew, port skew, clock slew
     - 1.809 ns, 0.260 ns, 0.067 ns, 55 ps
     - 1.708 ns, 0.229 ns, 0.050 ns, 54 ps
   * - SRAM clock lead, slow
     - 0.756 to 0.849 ns
     - 0.604 to 0.828 ns
   * - lines and branches covered
     - 99.5%, 98.8% (eight bench runs)
     - 99.8%, 99.4% (twelve bench runs)
   * - mutants caught
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - power on the workload, IR drop
     - 87.4 mW, 0.26%
     - 87.0 mW, 0.25%
   * - scan flops, chains
     - 16,999 in 2,124 to 2,125
     - 16,997 in 2,124 to 2,125
   * - die, utilisation after routing
     - 2885.28 um x 1924.02 um, 55.76%
     - 2885.28 um x 1924.02 um, 55.70%
   * - DRC markers (main rules), router violations
     - 0, 0
     - 0, 0

Own checks on the same database, run by the same ``make signoff``:

.. code-block:: text

   product rules: PASS
   reserved_track_drc: PASS, 0 faults
   bypass_out: after scan_en falls, the held word and then bypass_in two cycles late
   bypass_out: held 5a3c96e15a3c96e15a3c96e15a3c96e1 through 2637 shift cycles
   chain 7: 2124 flops + 1 lockup, OK (513 bits out after 2124 cycles)
   PASS: every chain shifts its pattern out after its length, and bypass_out holds
   PASS: no checked output is unknown after reset
   check_floorplan: die 2885.28 x 1924.02 um, core 2865.12 x 1908.90 um, cells 1547340 um2, macros 1299796 um2, utilization 52.06%
   check_floorplan: PASS, 0 faults

Chains 6 and 7 now both start on ``axi_clk`` registers, each with its own
lockup latch. The scan cases of tests/cases/scan were moved to the chains of
this layout, and every scan and reset case was caught on it. The twelve bench
runs also pass on the RTL in the four-state simulator
(``make bench-four-state``).

Not run: the kit's extra DRC rules and the density rules.
