# Amphipod-RTR

Amphipod-RTR is the multicast spike router fabric of a 16-core neuromorphic inference chip in
sky130hd at 80 MHz. Four copies of a hardened router partition (`spike_router`) sit in a
west-east row inside the top level (`spike_fabric`), which holds eight 512 × 32 routing tables
(`sky130_sram_2kbyte_1rw1r_32x512_8`), the link PHY (a black box), a lookup side beside each
table and an inject merge above each router, the edge merge and split trees, four lanes of link
framing with PRBS7 test logic, tick control and an AXI4-Lite slave. Neuron cores report fired
neurons, the lookup side of the core's table looks up each neuron's routing entry, and the
routers deliver every spike to the cores in its bitmap, X first, then Y, with chained copies
along X.

![Routed top level](runs/spike_fabric_routed.png)

The picture is the GDS of the last routed top, top-8-r13-eco5, which has the injection as it
was before the split by side (below), drawn by the recipe of `make top-layout-picture`: routers
in the middle row, tables above and below, the PHY (an empty black box) at the east edge above
the notch, and the top's logic in the bands between. The placed top (top-side-15) is in
`runs/spike_fabric_placed.png` and the routed router in `runs/spike_router_routed.png`.

## Status

Figures come from commit `9f4d81d` and the runs it names. top-s15d's detailed route, after its
first antenna round, was running when this was written; no routed top on the present RTL and
constraints has been signed off.

The RTL changed twice after freeze. The injection is split by side (commit `d001b03`;
specification, Injection), since its one-cycle loop had crossed the router row up to four
times and the top closed only through ECO edits that named cells of one layout. The event
counter's clear selects after its adder (commit `d92c575`), off the carry chain from the AXI
write decode; an induction proof (`make formal`) shows the counter's function unchanged. Nothing
signed off before describes the present top.

- Function. The bench, coverage and mutants pass at both levels on the split injection (run
  verify-d001b03) and at the top on the counter of `d92c575` (run verify-d92c575): 320 M
  spikes/s, one lookup per cycle per router with only north or only south cores firing, 11
  cycles from north and south cores to the far core, lines and branches 100%.
- Router. Rebuilt from an empty build folder at commit `8692f36` (its RTL and flow files
  unchanged since `543ad58`) and signed off whole (`make signoff-router`, SIGNOFF PASS, 29
  checks, run router-s14): +0.618 ns setup (ss), +0.047 ns hold (ff), the same figures as
  router-543ad58 and router-d001b03.
- The controller's ports. The AXI ports and `i_tick` are timed against the arrival of `o_aclk`
  at its port (constraints, CONTROLLER CLOCK; interface, AXI timing): Δ, that arrival less the
  mean arrival of the registers that the port meets, is read from the tree in a session with
  one corner loaded, as sign-off times it. The flow's sessions, which load three corners, set
  Δ = 0, since OpenSTA then mixes the corners in the latency of a generated clock; the hold
  cells of these ports are planned one corner a session (`make top-port-plan`). `make
  controller-ports-cts` on top-s14b's tree (placement parasitics) reads Δ = −0.147, −0.103 and
  −0.080 ns at ss, tt and ff and passes; on the constraints of commit `c2120b9` (Δ = 0) it
  failed 178 rows at ss and 178 at ff, and `make controller-ports-selftest` sees it fail at ff
  with the offset forced to 0 (109 rows).
- Top placement and tree (top-s14b, repeated in top-s15c and top-s15d): no path crosses the
  router row twice, 2,174 end points cross it once, the worst at +0.453 ns (ss, placement
  parasitics; `make top-row-crossings`). The port plan put 138 delay cells on 89 ports for the
  func mode at ff. Global routing converged with no overflow, the flow's repair after it ended
  at +0.156 ns (ss, global-route parasitics), and the route of every net after the antenna and
  slew repair converged again (`runs/spike_fabric_routing.rst`, "Top-s14a to top-s15d").
- Top detailed route. top-s14b's stood at 13 violations after 30 iterations when its session
  ended. top-s15c, the same database routed again, repeated those counts and then held 13 and 6
  violations from its 29th to its 44th iteration at one place, the south-west corner of the
  register file's grid against `u_table6`'s bottom-east corner, and was stopped. top-s15d, with
  the antennas repaired again on the final global routes (commit `9f4d81d`), reached 0
  violations at its 42nd iteration (3 h 3 min at eight threads). The flow's antenna check after
  it found 297 nets over the ratio (773 on top-s14a) and added 638 diodes (1,999), and the
  detailed route after that round was at 30 violations at its 42nd iteration when this was
  written, all at the register file's corner named below.
- CI. `make ci` runs the two levels' bench runs, the router's placement and the early runs
  side by side (`make -j 4`); it passed in 471 s on the CI machine at commit `48a2b09`.

Figures name their run. "router-s14", "router-543ad58" and "router-d001b03" are router
sign-offs. "top-s14a" and "top-s14b" are the top from synthesis on the controller's constraints,
"top-s15c" is top-s14b's global-route database routed again in detail, and "top-s15d"
top-s14b's tree routed again with the antennas repaired again on the final global routes
(`runs/spike_fabric_routing.rst`). "verify-d001b03" is `signoff run --only
lock,design,bench,coverage,mutants` at both levels on commit `d001b03`. "rebuild-09deb53" is
the rebuild from an empty clone of commit `09deb53`.
"top-8-r13-eco5" is the last top signed off (`signoff run --record`, SIGNOFF PASS), on the
injection before the split.

| target | limit | measured | from |
|---|---|---|---|
| spike rate, 16 cores firing | ≥ 320 M/s | 320.0 M/s | verify-d001b03, bench |
| lookups per cycle per router, one side firing | 1 | 1.0 north, 1.0 south | same |
| core pin to far-core delivery | ≤ 12 cycles | 11 from north and south cores | same, `+test=latency` |
| hop per router | exactly 2 cycles | 2 | same |
| router port to first lane word at the PHY | ≤ 5 cycles | 4 (lane 3: 2) | same |
| line and branch coverage | ≥ 90% | 100% and 100% at both levels | verify-d001b03; top again in verify-d92c575, router in router-s14 |
| mutants caught, router's draw | ≥ 85% and 70% | 28 of 30, 20 of 20 | verify-d001b03, router-s14 |
| mutants caught, top's draw | ≥ 85% and 70% | 30 of 30, 19 of 20 | verify-d001b03, verify-d92c575 |
| router cells at the first synthesis | nearest 15,000 within depth 12–28 | 14,942 at depth 28 | `make router-sizes` |
| router utilization, routed | 50 ± 2% | 49.3% | router-s14 |
| router setup and hold, every mode and corner | ≥ 0 | +0.618 ns (ss), +0.047 ns (ff) | router-s14 |
| router static drop | 1% (16 mV) | 0.33 mV | router-s14 |
| router DRC, LVS, antennas | clean | clean | router-s14 |
| paths across the router row | at most one crossing | met at placement on top-s14b: none crossed twice, 2,174 once (worst +0.453 ns); the routed layout is still to be read | `make top-row-crossings` |
| AXI ports and `i_tick` against `o_aclk`, every corner | delays as the interface states them | met on top-s14b's tree (Δ −0.147 ns at ss, −0.080 ns at ff); the routed layout is still to be read | `make controller-ports-cts` |
| top sign-off | SIGNOFF PASS | not run on the present RTL and constraints; SIGNOFF PASS on top-8-r13-eco5 before the split | top-8-r13-eco5 |

## Open items

Each stands in `signoff/pending` where it has a row.

- The top on the present RTL and constraints is not routed to the end or signed off. After
  top-s15d's detailed route, `make signoff` runs the ECO stage, sign-off of the top in every mode
  and corner and the own checks of the routed top (`make controller-ports`, `clock-report`,
  `row-crossings`, `scan-shift-top`, `flat-timing`, `phy-interface`); none has run on it. So the
  AXI and `i_tick` port timing on the corrected constraints is measured only on the tree with
  placement parasitics (`make controller-ports-cts`), not by sign-off, and the targets table's
  row of the top's sign-off names top-8-r13-eco5, before the split.
- Detailed routing of the top is slow at one place, the south-west corner of the register file's
  grid against `u_table6`'s bottom-east corner (x = 3,610 to 3,628 um, y = 1,203 to 1,221 um),
  where top-side-14, top-s14b and top-s15c kept their last violations and top-s15d its last
  for 13 iterations. The first detailed route takes about three hours at eight threads, and each
  antenna round after it another detailed route. Cells cover only 29% of the square east of the
  corner, and some violations are spacing to the table's own met1 outline, so the routes past
  the macro's corner are the suspect; no fix there has been tried.
- The top carries many antenna diodes: the repairs at global route added 9,255 on top-s15d
  (2,569 by the flow's, 2,999 by ours with a margin of 30 on the ratio, 3,687 by ours again on
  the final routes). The last 3,687 come after the slew repair of that stage, so the ECO is the
  first to repair the slew that they cause.
- The row rule held at placement on top-side-6, -14, -15 and top-s14b; placements 7 to 13
  failed it (95 to 667 end points crossed twice), and their records stay in
  `runs/spike_fabric_placement.rst`. `row_sides.tcl` now holds it by construction at
  placement; the routed layout's crossings are still to be read (`make row-crossings`).
- Global routing converged with no overflow on top-side-12, -14, -15, top-s14b and top-s15d, at
  layer adjustments of 0.05, 0.05, 0, 0 and 0 (`flow/spike_fabric/pre_global_route.tcl`), which
  leave detailed routing less room than before.
- Correlation of the flow with sign-off: `make top-correlation` times sign-off's 20 worst setup
  end points on the flow's global-route database. It is written and tried on top-side-14's
  global route only; the table, and the top's wire RC set from it, wait for a routed layout's
  sign-off.
- The ECO: `make signoff` runs one scripted ECO stage whose edits are chosen from the layout's
  own reports; it has not run on the present top, and its route stage's time there is not
  known.
- The whole `make signoff` of a clean checkout, its wall time and the targets of the top are
  open until the top closes.
- Routers' clock pins. On top-8-r13-eco5 the routers' registers arrived 0.54 to 0.56 ns (ss)
  after the mean of the top's registers, from three differences that the README listed:
  balancing by late arrivals where the clock report reads nominal ones (0.30 ns), a router pin
  left 0.14 ns late by its last delay stage, and the router's sign-off mean register arrival
  0.08 ns behind its Liberty's clock tree path. `clock_sinks.tcl` now measures nominal
  arrivals, gives each chain's last stage the size that lands nearest its target, takes the
  router's insertion from its own sign-off, and delays the top's groups when the routers' pins
  cannot come early enough. On the rebuilt tree of the split injection (cts-side-2,
  `runs/spike_fabric_clock_tree.rst`, tree stage with placement parasitics) the routers'
  registers stand −0.078 to −0.099 ns (ss) and −0.126 to −0.135 ns (ff) from the top's mean.
  The routed layout and sign-off's own figures are still to come.
- The clock report's PHY balance rule is judged on the routed layout only, with its reason in
  the specification (Clock tree). On the rebuilt tree of the split injection (cts-side-2) the
  whole report passes at the tree stage (PHY balance 0.036 ns at ss), so its pending row is
  gone and `signoff/pending` is empty.
- The own drop run at default activity read 32.24 mV at its worst pin anywhere (on `vssd1`; 32
  mV is the top's share) on top-8-r13-eco5, where sign-off's run with the workload's activity
  read 27.5 mV.
- The routers' met4 corridors put top-level wires over the routers' met3. Neither level's
  extraction sees the coupling between them, and flat timing with the two SPEFs does not either.
- The PHY is a black box: its cell is empty in the top's GDS, and neither DRC, LVS nor the
  antenna check sees inside it or its inputs.
- The installed OpenROAD stopped trials of earlier ECOs with GRT-0183 (heap underflow) and
  DRT-0206 (a net left open after an antenna round); the cause of DRT-0206 is not found.
- Mutant survivors, with the reason each survives. Router draw: the drop pulse without its reset
  changes only the router's own pin during reset, which the top's bench cannot see and whose
  only reader, the drop counter, is held in reset too; bit 2 of the allocator's mesh overlap is
  proved by SBY (smtbmc, z3) to change no grant, since a packet never asks for two mesh outputs.
  Top draw: the ready of the first west receive slice only halves that slice's throughput during
  a backlog shorter than router 0's FIFO, so no port sees it.
- The bench cannot reach inside the design (sign-off's design check), so the table's assertion
  that port 0 never writes the address that port 1 reads is in the RTL (`table_memory.sv`);
  the bench's own check of the conflict is at the ports. The design check allows 12 runs, so
  the new checks are steps inside existing runs, which now take 49 s together (sign-off notes
  that over 40 s slows gate simulation and mutants).
- The hand-off views (`make views`) and their check were run on the layouts of
  rebuild-09deb53 only, whose top is not signed off.
- The locked `cells` limits (30,000 router, 32,000 top) are twice the requirements' estimates
  (15,000 and 16,000). They only bound the synthesized size and nothing fails under them.

## RTL freeze

The RTL is frozen again at commit `d92c575` ("Counter: the clear selects after the adder ..."),
the last change under `rtl/`; its commit message gives the reason from the tree stage's report,
and `make formal` proves the counter's function unchanged. The freezes before it stood at
commits `d001b03` (the split injection) and `813cfa3`. A later RTL change needs a reason from a
report, a review or a failing test, given in its commit message.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the PHY's behavioural model |
| `model/` | the Python reference model (`amphipod`) and the generators of the bench vectors |
| `tests/` | model tests, generated vectors, scan, four-state and clock-report benches |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and hooks by level, shared hooks in `flow/common` |
| `views/` | the PHY's LEF and Liberty and their generator |
| `designs/`, `signoff/` | the sign-off tool's design descriptions, configurations, limits and pending list |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset, clock report, flat timing, PHY interface, row crossings, the hand-off views (`views.mk`, `check_views.tcl`); one diagnostic report (`estimate_vs_spef.tcl`: a path with sign-off's SPEF and with the flow's estimate) |
| `doc/` | specification, interface, design review, integration notes and the PHY interface note |
| `runs/` | run table, records and sign-off figures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, OpenSTA and Yosys
(with `read_slang`), Verilator 5, Icarus Verilog 12 or later, KLayout, Python 3.11 with pytest,
and the sky130A PDK with `sky130_fd_sc_hd` and the sky130 SRAM macros in `$PDK_ROOT`.

## Use

```
make ci                  # the CI set: model tests, bench, coverage and mutants at both levels,
                         # router placement, floorplan check, early sign-off at both levels
                         # (the levels' runs side by side, make -j 4, CI_JOBS=5 jobs each)
make test                # model tests and the bench at both levels
make signoff             # both levels to GDS, the top's ECO, whole sign-off runs and the
                         # project's own checks
make views               # hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/views
make views-selftest      # the view check on damaged copies, which must fail
make router-abstract     # the router to GDS and its abstract; router-place, -cts, -route before it
make top-place           # the top through placement (top-row-crossings: its row crossings)
make top-cts             # the top through its clock tree, on the router's views and sign-off
make top-port-plan       # hold cells of the AXI ports, planned on the tree's layout
make top-final           # the top to GDS
make top-eco             # the ECO of the routed top (flow variant eco), which sign-off judges
make clock-report        # insertion, skew and the clock rules of both levels
make phy-interface       # PHY interface slack at ss and ff and the drop at its supply pins
make flat-timing         # both levels flat with extracted parasitics, ss and ff, both modes
make scan-shift-router   # scan shift simulation through the router's chains (-top for the top)
make xcheck              # four-state reset simulation of the RTL and netlists
make row-crossings       # paths of the routed top that cross the router row
```

The test command is `make ci`, which `.ci/run` calls. Builds go to `build/`.
