Releases
========

Release 1.2
-----------

Release 1.2 adds a speed grade of the block at 136.08 MHz (plan, Speed grade
at 136.08 MHz): release 1.1's function on a 7.349 ns core clock, in a new
layout in release 1.0's outline. Its RTL, bench and reference model are
release 1.1's patched copy; its constraints, design description, floorplan,
ECO and timing stages and settings are in grade136/, and its sign-off
configuration is signoff/merestone_xbar_136.toml. Releases 1.0 and 1.1 are
rebuilt and signed off in the same run as before.

.. list-table::
   :header-rows: 0

   * - release commit
     - c6ba9f9 ("Record the 136.08 MHz grade's sign-off figures in
       runs/signoff.csv ..."), the first commit with the grade's row of
       runs/signoff.csv; it changes nothing that make builds from e31f27d,
       the commit of the run
   * - sources of the grade
     - build/grade136/src: release 1.1's patched copy (eco/) with
       grade136/constraints and grade136/design.json at their usual paths,
       built by scripts/grade_sources.py; no patch of the grade's own
   * - layout of the grade
     - the locked stages from placement to the finished database, run from the
       source folder with the grade's settings (grade136/settings.tcl, applied
       by tools/pnr_hooks_136.tcl), the grade's floorplan stage from the 1.0
       floorplan, and its ECO stage on the finished database, into
       build/grade136/flow/6_1_eco.*
   * - sign-off run
     - run rel-1.2 (run record "Release 1.2: the three layouts"): ``make -j 2
       signoff THREADS=8 SIGNOFF_CORES=14`` in a fresh clone of e31f27d under
       an empty home folder, then ``signoff run
       signoff/merestone_xbar_136.toml --record -j 7`` in the same clone, and
       ``make -j 2 handoff`` there
   * - verdicts
     - ``SIGNOFF PASS merestone_xbar: 30 passed; not applicable: frozen,
       rebuilt, levels, faults`` (release 1.0), ``SIGNOFF PASS
       merestone_xbar-eco: 32 passed; not applicable: rebuilt, levels``
       (release 1.1), and for the grade ``SIGNOFF FAIL merestone_xbar-136
       (not signed off): 30 passed; failed: record`` in ``make signoff``,
       where runs/signoff.csv had no row for it, then ``SIGNOFF PASS
       merestone_xbar-136: 30 passed; not applicable: rebuilt, levels,
       faults, record`` in its ``--record`` run, which wrote the row
   * - own checks on the three databases
     - the grade: product-rule report 0 / 0 / 0 (1,802 trunk nets, 29,381
       padded cells, 94,260 Metal5 shapes), reserved-track DRC 0 faults, scan
       shift with chains of 2,063 to 2,064 flops and ``bypass_out`` held,
       four-state reset, floorplan (52.14% in the 1.0 core): all pass.
       Releases 1.1 and 1.0: the same checks pass with rel-1.1's figures
   * - hand-off
     - ``make -j 2 handoff`` in the same clone: every view of the grade built
       into build/handoff-1.2 and read back, with ``create_clock -period
       7.349``, in 7 min 33 s
   * - sign-off command
     - ``signoff`` version 1.6d
   * - record commits
     - c6ba9f9 adds the grade's row of runs/signoff.csv, and the commits
       after it the run record, this section, the README's figures and the
       integration notes' figures. They change only runs/, doc/ and the
       README

Limits
~~~~~~

The grade is signed off against the locked limits in
signoff/merestone_xbar.limits.toml through its own configuration, in both
modes at the slow, typical and fast corners, with the kit's main and extra DRC
rules, and with its own goals and frozen table.

.. list-table::
   :header-rows: 1

   * - Limit
     - Bar
     - Release 1.2 (grade), run rel-1.2
   * - clock ``clk``, func, slow corner, 5% OCV, uncertainty 0.05 / 0.26 ns
     - locked 8.573 ns at most; the grade's goal ``period_ns`` 7.349 at most
     - 7.349 ns: setup +0.417 ns (``axi_rst_n`` to
       ``u_reset_csr_axi.stage``); hold +0.074 ns (fast)
   * - clock ``axi_clk``, func
     - 14.698 ns (68.04 MHz), timed with ``clk``
     - met; between the clocks' registers setup +0.931 ns (slow), hold
       +0.102 ns (fast), runs/cross_clock.tcl on the hand-off views
   * - scan mode, every clock
     - 50 ns
     - setup +22.02 ns, hold +0.074 ns
   * - port budgets: ``ingress_*`` 3.4, ``egress_*`` 3.9, ``bypass_*`` 4.3,
       ``s_axi_*`` 7.7, resets and scan ports 4.3 ns
     - as locked
     - pass (``sdc``, ``constrained``)
   * - size (``cells``)
     - 62,000 (read as a ceiling)
     - 57,385 by sign-off's count (55,462 logic cells, 16,767 registers)
   * - static IR drop
     - 3% of the supply
     - 0.30% (VDD), 0.33% (VSS), at 97.1 mW (typical corner, workload)
   * - routing
     - signals to Metal5, supplies to TopMetal1
     - pass (``routing``)
   * - goals ``bench_egress_gbps``
     - 26.59 at least (locked), 31.02 at least (grade)
     - 31.025
   * - goal ``bench_copies_lost``
     - 0
     - 0
   * - goal ``bench_latency_cycles``
     - 44 at most
     - 39
   * - goal ``die_area_um2``
     - 5,383,184 at most
     - 5,383,183.28
   * - frozen against the 1.0 layout of the same run: ports, pins, pin order,
       outline
     - 0 changes, exceptions only for what the check prints
     - 0 changes in each, no exception
   * - mutants, coverage
     - 85% and 70%; 90% of lines and branches
     - 29 of 30 and 17 of 20; 99.76% and 99.42%, release 1.1's survivors
   * - DRC (main and extra rules), LVS
     - clean
     - 0 markers with 862 rules, clean

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds the views of the grade from
build/grade136/flow/6_1_eco.*, its chain list and the grade's sign-off folder,
into build/handoff-1.2/, and reads each one back (Integration notes, Release
1.2). The pins, pin order, outline and bypass pin order are release 1.0's; the
GDS, abstract, netlist, SPEF, Liberty views, clock arrivals and SDC are new,
and the SDC states ``create_clock -period 7.349``. ``make handoff
HANDOFF_LAYOUT=release-1.1`` and ``HANDOFF_LAYOUT=release-1.0`` still build
the views of the earlier releases.

What stays open
~~~~~~~~~~~~~~~

Everything listed as open for releases 1.1 and 1.0 below stays open. For the
grade in addition:

* The release is signed off by one ``make signoff`` of e31f27d and the grade's
  ``--record`` run after it, not by one clean ``make signoff`` of the release
  commit: the record check needs the grade's row in runs/signoff.csv, which
  only a run could write. That clean run is still to be made.
* Two sign-off runs side by side at 7 cores each used up to 47.36 GB of the
  machine's 48.3 GB, and 0.4 GB of swap was in use at one point, so ``make
  signoff THREADS=8 SIGNOFF_CORES=14`` does not fit 48 GB without swap with
  room to spare (run record "Release 1.2: the three layouts").
* The grade's ECO stage mends the one clock trunk that the route stage's
  antenna cure took off its layers by sizing a clock buffer up; a trunk whose
  antenna falls on another kind of cell would stop the stage.
* The chip's test patterns must be generated for the grade's chains, whose
  order is new.

Release 1.1
-----------

Release 1.1 adds ``OUTPUT_ENABLE`` (interface specification, Registers and
Lookup) as an ECO on the routed release 1.0 layout. The 1.0 RTL, bench,
constraints, synthesis script and layout scripts are those of release 1.0, and
``make signoff`` rebuilds the 1.0 layout from them before the ECO stage
patches it. Both layouts are signed off in the same run, each by its own
configuration.

.. list-table::
   :header-rows: 0

   * - release commit
     - dd132a0 ("Say in the integration notes that the 1.1 abstract carries
       the block's Metal5 shapes and the hand-off SDC a new reference
       register")
   * - changes, as patches to a copy of the 1.0 sources
     - eco/rtl.patch (RTL), eco/bench.patch (bench and its runs),
       eco/model.patch (reference model, ``make eco-reference-model``)
   * - netlist patch
     - scripts/eco_patch.py on the routed 1.0 netlist and the synthesized
       patched RTL, with eco/read_data_override.sv and its map for the read
       data of ``csr``
   * - ECO stage
     - flow/eco_output_enable.tcl on build/flow/6_final.odb of the same run,
       into build/eco/flow/7_eco.*
   * - sign-off run
     - run rel-1.1 (run record "Release 1.1: clean rebuild of both layouts"),
       ``make signoff THREADS=8 SIGNOFF_CORES=14`` and ``make -j 2 handoff``
       in a fresh clone of dd132a0 under an empty home folder
   * - verdicts
     - ``SIGNOFF PASS merestone_xbar: 30 passed; not applicable: frozen,
       rebuilt, levels, faults`` (release 1.0 layout) and ``SIGNOFF PASS
       merestone_xbar-eco: 32 passed; not applicable: rebuilt, levels``
       (release 1.1); the four goals of the locked limits met on each, and
       the ECO's goals ``cells_added`` (339 of 600) and ``cells_moved`` (0)
   * - own checks on both databases
     - release 1.1: product-rule report 0 / 0 / 0 (29,373 padded cells, 93,438
       Metal5 shapes), reserved-track DRC 0 faults, scan shift with chains of
       2,063 to 2,064 flops and ``bypass_out`` held, four-state reset, floorplan
       (52.14%): all pass. Release 1.0: the same checks pass, with rel-1's
       figures (29,321 cells, 91,981 shapes, chains of 2,062 to 2,063, 52.10%)
   * - hand-off
     - ``make -j 2 handoff`` in the same clone: every view of the ECO layout
       built and read back, in 8 min 29 s
   * - sign-off command
     - ``signoff`` version 1.6d
   * - record commits
     - 329b895 adds the run record, and the commits after it this record,
       the README's figures and the layout picture. They change only runs/,
       doc/ and the README

Limits
~~~~~~

Both layouts are signed off against the locked limits in
signoff/merestone_xbar.limits.toml, each through its own configuration, in
both modes (``func`` and ``scan``) at the slow, typical and fast corners, with
the kit's main and extra DRC rules. The ECO's configuration adds the frozen
table and its own goals.

.. list-table::
   :header-rows: 1

   * - Limit
     - Bar
     - Release 1.1 (ECO), run rel-1.1
     - Release 1.0 layout, run rel-1.1
   * - clock ``clk``, func, slow corner, 5% OCV, uncertainty 0.05 / 0.26 ns
     - 8.573 ns (116.64 MHz), slack 0 or more
     - setup +0.476 ns; hold +0.078 ns (fast)
     - setup +1.104 ns; hold +0.078 ns (fast)
   * - clock ``axi_clk``, func
     - 17.146 ns (58.32 MHz)
     - met; between the clocks' registers hold +0.1538 ns (fast), setup
       +0.6516 ns (slow)
     - met
   * - scan mode, every clock
     - 50 ns
     - setup +21.99 ns, hold +0.078 ns
     - setup +21.98 ns, hold +0.078 ns
   * - port budgets: ``ingress_*`` 3.4, ``egress_*`` 3.9, ``bypass_*`` 4.3, ``s_axi_*`` 7.7 ns
     - as locked
     - pass (``sdc``, ``constrained``)
     - pass (``sdc``, ``constrained``)
   * - size (``cells``)
     - 62,000 (read as a ceiling; planned about 55,000)
     - 57,410 by sign-off's count, in the synthesized patched netlist
     - 57,202 by sign-off's count
   * - static IR drop
     - 3% of the supply
     - 0.31% (VDD), 0.29% (VSS)
     - 0.31% (VDD), 0.29% (VSS)
   * - routing
     - signals to Metal5, supplies to TopMetal1
     - pass (``routing``)
     - pass (``routing``)
   * - goal ``bench_egress_gbps``
     - 26.59 at least
     - 26.595
     - 26.595
   * - goal ``bench_copies_lost``
     - 0
     - 0
     - 0
   * - goal ``bench_latency_cycles``
     - 44 at most
     - 39
     - 39
   * - goal ``die_area_um2``
     - 5,383,184 at most
     - 5,383,183.28
     - 5,383,183.28
   * - ECO goal ``cells_added``
     - 600 at most (twice the plan's estimate of 300)
     - 339
     - 
   * - ECO goal ``cells_moved``
     - 0
     - 0
     - 
   * - frozen: ports, pins, pin order, outline, placement of the 1.0 cells
     - unchanged against build/flow/6_final.def of the same run
     - pass, no exception
     - 
   * - coverage, lines and branches
     - 90% each
     - 99.76%, 99.42%
     - 99.76%, 99.42%
   * - mutants, all and control
     - 85% of 30, 70% of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - planted faults (``faults``)
     - the bench fails on each
     - 3 of 3 caught in ``axi_reset+output_enable``
     - 
   * - DRC (main and extra rules), LVS
     - clean
     - 0 markers with 862 rules, clean
     - 0 markers with 862 rules, clean

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds the same views as for release 1.0 from the ECO layout
(build/eco/flow/7_eco.*, its chain list and build/signoff/eco), and reads each
one back. The pins, the outline and the bypass pin order are those of release
1.0. The GDS, abstract, netlist, SPEF and Liberty views are new, and the
hand-off SDC keeps every budget with another reference register for the port
budgets (Integration notes, Release 1.1). ``make handoff
HANDOFF_LAYOUT=release-1.0`` still builds the views of release 1.0.

What stays open
~~~~~~~~~~~~~~~

Everything listed as open for release 1.0 below stays open for release 1.1.
For release 1.1 in addition:

* The first ``make signoff`` of run rel-1.1 lost the ECO's sign-off process to
  the kernel's out-of-memory killer when a CI run and the hand-off shared the
  machine, and was run again in the same clone, where the layouts were up to
  date (run record "Release 1.1: clean rebuild of both layouts"). The two
  sign-off runs side by side held up to 45 GB of memory in run rel-1.1, so a machine
  with less memory than that plus what else runs on it needs swap or
  ``SIGNOFF_CORES`` lowered.
* The 1.0 layout of run rel-1.1 is not the same byte for byte as run rel-1's
  after detailed routing (the README's open items). The ECO starts from the
  1.0 layout of its own run, so the ECO layout differs from eco-4's in the same
  1.0 wires.
* The bench's simulation took 25.8 s in the ECO's sign-off and 31.6 s in
  release 1.0's in run rel-1.1, within the 40 s that sign-off asks for, but
  48 s on the machine of the earlier runs, and its conversion takes longer
  than release 1.0's (Verification notes, Weaknesses of the release 1.1
  bench). The other
  weaknesses listed there stay: only the sweep offers cells inside a write's
  window, with disjoint bitmaps, and the RTL switches every port at one
  offset.
* The scan chains of release 1.1 are one flop longer and in a new order, so
  the chip's test patterns must be generated again (Integration notes,
  Release 1.1).

Release 1.0
-----------

.. list-table::
   :header-rows: 0

   * - release commit
     - ae42f0b ("Name the die-area goal in the outline rows of the README
       and the plan")
   * - RTL
     - frozen at 6aba453, checking depth 2
   * - sign-off run
     - run rel-1 (run record "Release 1.0: clean rebuild of the release
       commit"), ``make signoff THREADS=8 SIGNOFF_CORES=10`` and ``make -j 4
       handoff`` in a fresh clone of ae42f0b under an empty home folder
   * - verdict
     - ``SIGNOFF PASS merestone_xbar: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``; the four goals met
   * - own checks on the same database
     - product-rule report 0 / 0 / 0, reserved-track DRC 0 faults, scan shift
       with ``bypass_out`` held, four-state reset, floorplan: all pass
   * - hand-off
     - ``make -j 4 handoff`` in the same clone: every view built and read
       back, in 11 min 49 s
   * - sign-off command
     - ``signoff`` version 1.6d
   * - record commits
     - d696c2d adds this record and the run record, and the commit after it
       writes d696c2d's name here. Both change only runs/, doc/ and the
       README.

Limits
~~~~~~

Release 1.0 is signed off against the locked limits as they stand in
signoff/merestone_xbar.limits.toml at the release commit, read through
signoff/merestone_xbar.toml, in both modes (``func`` and ``scan``) at the
slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners,
with the kit's main and extra DRC rules.

.. list-table::
   :header-rows: 1

   * - Limit
     - Bar
     - Run rel-1
   * - clock ``clk``, func, slow corner, 5% OCV, uncertainty 0.05 / 0.26 ns
     - 8.573 ns (116.64 MHz), slack 0 or more
     - setup +1.103 ns; hold +0.078 ns (fast)
   * - clock ``axi_clk``, func
     - 17.146 ns (58.32 MHz)
     - met; between the clocks' registers hold +0.1655 ns (fast), setup +1.1941 ns (slow)
   * - scan mode, every clock
     - 50 ns
     - setup +21.98 ns, hold +0.078 ns
   * - port budgets: ``ingress_*`` 3.4, ``egress_*`` 3.9, ``bypass_*`` 4.3, ``s_axi_*`` 7.7 ns
     - as locked
     - pass (``sdc``, ``constrained``)
   * - size (``cells``)
     - 62,000 (read as a ceiling; planned about 55,000)
     - 57,202 by sign-off's count
   * - static IR drop
     - 3% of the supply
     - 0.31% (VDD), 0.29% (VSS)
   * - routing
     - signals to Metal5, supplies to TopMetal1
     - pass (``routing``)
   * - goal ``bench_egress_gbps``
     - 26.59 at least
     - 26.595
   * - goal ``bench_copies_lost``
     - 0
     - 0
   * - goal ``bench_latency_cycles``
     - 44 at most
     - 39
   * - goal ``die_area_um2``
     - 5,383,184 at most
     - 5,383,183.28
   * - coverage, lines and branches
     - 90% each
     - 99.76%, 99.42%
   * - mutants, all and control
     - 85% of 30, 70% of 20
     - 29 of 30, 17 of 20
   * - DRC (main and extra rules), LVS
     - clean
     - 0 markers with 862 rules, clean

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds these from the routed database of the release run and
reads each one back (Integration notes, Views):

* merestone_xbar.gds, the routed block with the kit's cells and SRAMs merged
* merestone_xbar.lef, the abstract with antenna areas on every signal pin
* merestone_xbar_func_slow.lib, _func_typ.lib, _func_fast.lib,
  _scan_slow.lib, _scan_typ.lib, _scan_fast.lib
* merestone_xbar.v, the routed netlist with scan chains, lockup latch and
  clock trees
* merestone_xbar_slow.spef, _typ.spef, _fast.spef
* merestone_xbar.func.sdc, merestone_xbar.scan.sdc
* merestone_xbar.func.arrival.csv, merestone_xbar.scan.arrival.csv
* bypass_pin_order.csv

What stays open
~~~~~~~~~~~~~~~

Each of these is written down in the README (Closed and open) and in the
documents named:

* Density rules were not run. They belong to the filled chip, with the chip's
  fill (Integration notes).
* Mutant survivors of the default draw: one of the 30 (``crossbar.sv:23``, the
  OR of an earlier input's data, which is 0 whenever the mutated term matters,
  since each output has one source per slot) and three of the 20 control
  mutants (bit 13 of ``CELLS_OUT`` of port 4, reached only by the by-hand
  ``counter_bits`` run of about a million cycles; two reset terms of
  clock-gate enables of registers that are written before they are read,
  which cannot be seen at the ports). At seed 2, two ``young_hold`` survivors
  delay a cell by one slot after it moves into the window, which the
  specification gives no latency (Verification).
* The bench takes 50 s in sign-off (run rel-1), over the 40 s that sign-off
  asks for, which slows the gate-level and mutant runs.
* The Liberty views match the routed netlist only with the SDC's 5% derates
  applied, and the slow and fast SPEF are the nominal extraction with the
  capacitance unit scaled by 1.12 and 0.88 (Integration notes, Views).
* The chip-level reserved-track check has not run, since no chip layout
  exists yet; scripts/reserved_track_drc.py is the check to run on it
  (Integration notes).
