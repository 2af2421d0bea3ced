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

The picture is the GDS of top-s16a-eco2, after the second ECO round (not signed off;
Status), drawn by the recipe of `make top-layout-picture`: routers in the middle row, tables
above and below, the PHY (an empty black box) at the east edge above the notch, and the top's
logic in the bands between. The placed top (top-side-15) is in `runs/spike_fabric_placed.png` and the routed
router in `runs/spike_router_routed.png`.

## Status

The top is **not signed off**; the router is (router-s18, SIGNOFF PASS). Figures come from the
runs named with them (Runs, below, and `runs/README.rst`).

- The layout that `make signoff` of this commit builds is the top after its second ECO round
  (`make top-eco2`). No such layout has been routed to its end, so neither sign-off nor the
  project's own checks have judged it. Run top-s18 builds it from an empty build folder
  (commit `d0f9efe` through the top's tree, commit `44762b2`, whose flow files this commit
  keeps, from the top's global route on); when this was written the router was signed off
  (router-s18), the top routed, and its first ECO round under way. A whole `make signoff` of a
  clean checkout takes more than ten hours on this machine (Open items).
- top-s18's routed layout before its ECO (commit `44762b2`; excerpt in
  `runs/excerpts/top-s18-base.txt`): the global route ended with no overflow, the detailed
  route with no violation after 31 iterations (2 h 16 min at twelve threads), and the flow's
  own antenna check found 276 nets over the ratio, which the first ECO round repairs. Sign-off's
  slack, clocks and electrical checks on it: setup −0.145 ns at ss on 12 end points, hold
  −0.261 ns at ss and −0.180 ns at ff (the worst into a scan input of lane 2's transmit
  register), clock slew at tt met, port-register skew 0.774 ns at ss (15 of 309 registers, the
  worst the same one as on top-s17), 767 pins over the slew limit at ss and
  `u_table4.u_sram/dout1[13]` at 28.37 fF against 27.56 fF. The first ECO round's repair on it
  read setup +0.191 ns (ss) and hold +0.051 ns (ff) in its own view, with 10 pins over the slew
  limit left (893 cells added or resized, 2,128 nets to route again); its route was under way
  when this was written.
- The last top layout routed to its end and judged is top-s17 after its first ECO round (the
  build of commit `9298409`, its ECO run at commit `c90ac92`). Only sign-off's slack, clocks and
  electrical checks ran on it (`signoff run --only clocks,electrical,slack`; excerpt in
  `runs/excerpts/top-s17-eco1.txt`): setup **−0.062 ns** at ss on 2 of 14,998 end points
  (`u_axi_slave.o_request_write` to `u_table1.u_port0.o_addr0[0]`), hold +0.030 ns at ff, clock
  slew at tt met, port-register skew **0.660 ns** at ss (bound 0.5; 15 of 309 registers, the
  worst in `u_lookup5`'s fire buffer), **185 pins** over the slew limit at ss (the worst an
  antenna diode at 0.9645 ns against 0.75) and `u_table6.u_sram/dout1[13]` at **28.49 fF**
  against 27.56 fF. Each miss stands in `signoff/pending` with that figure. The other sign-off
  checks and the own checks did not run on it.
- The second ECO round balances the clock groups again on sign-off's extraction of the first
  round's layout (`eco_clock_groups.tcl`), buffers each table output over its capacitance limit
  (`eco_macro_loads.tcl`), holds the nets of the kept AXI delay cells out of its repair
  (`eco_keep_nets.tcl`), keeps 40% below the slew limit and 30% below the capacitance limits,
  and splits nets over 0.65 ns. On top-s17's first-round layout, with the scripts of this
  commit (run at commit `c6d1a49`), it removed two delay stages from the south clock group of
  column 1 and three from that of column 2 (group means 7.766 to 8.097 ns in its own estimate,
  without parasitics on the changed nets; 7.891 to 8.507 ns before), buffered
  `u_table6.u_sram/dout1[13]`, and its repair's own view read setup +0.210 ns at ss, hold
  +0.050 ns at ff and no pin over the slew or capacitance limits, with 3,091 cells added or
  resized and 7,304 nets to route again. Its detailed route had 5,366 violations left after its
  sixth iteration when that build stopped; nothing after its repair was seen.
- Port-register skew, as read from top-s17's routed layout with sign-off's ss extraction: the
  south clock groups of columns 1 and 2 arrive 0.41 and 0.51 ns after the median group, because
  their feeds down the routers' met4 corridors were routed with four to five times the wire of
  columns 0 and 3 (`clock_feed2` drives 0.337 pF, `clock_feed3` 0.080 pF). At the tree stage
  all groups lie within 0.2 ns and the port registers within −0.210 to +0.159 ns of the mean
  (`make clock-report`).
- Clock tree. `clock_sinks.tcl` moves registers that the tree builder hung on its inner nets to
  the nearest leaf and feeds each SRAM clock delay cell from a buffer of its own; sign-off's
  clock slew at tt passes on top-s17's routed layout before and after its first ECO round.
- top-s16a-eco2 (commit `21f5c35`, on the RTL and constraints of this commit and an earlier
  tree) is the last top with a whole sign-off run and the last on which the own checks ran
  (`runs/excerpts/top-s16a-eco2.txt`). Sign-off: SIGNOFF FAIL, on slack (setup −2.216 ns at
  ss on 18 end points, the AXI slave and `u_lookup3` to the register file round `u_table6`
  through chains of slew-split buffers; hold +0.049 ns at ff), electrical (one pin at 0.772 ns
  against 0.75), clocks (port-register skew 0.654 ns, clock slew 361 ps at tt on 48 pins) and
  record; the other 28 checks passed. Own checks: `make scan-shift-top`, `controller-ports` and
  the top's floorplan check pass (`xcheck` and the router's floorplan check passed on
  top-s16a's layout after its first round); `make row-crossings` finds 37 end points crossed
  twice;
  `make clock-report` fails the PHY balance at ss (transmit register 0.272 ns off the PHY clock
  pin, rule 0.1); `make flat-timing` fails (hold −0.041 ns at ff on 25 end points across the
  levels); `make phy-interface` meets its timing at ss and ff and fails the drop at the PHY's
  supply pins (32.13 mV on vccd1 and 32.42 mV on vssd1 at default activity, limit 32.0 mV,
  where sign-off's run with the workload's activity reads 28.21 and 28.23 mV). These four stand
  in `signoff/pending` under their own names with those figures.
- Router. `make signoff-router` of commit `d0f9efe` from an empty build folder (router-s18,
  the first step of top-s18): SIGNOFF PASS, 29 checks, setup +0.618 ns (ss), hold +0.047 ns
  (ff), utilization 49.3%, static drop 0.33 mV, mutants 28 of 30 and 20 of 20, the figures of
  router-s16 and router-s17. The router's RTL and flow files are unchanged since.
- Function. The bench, coverage and mutants pass at both levels on the split injection (run
  verify-d001b03) and at the top on the counter of `d92c575` (run verify-d92c575): 320 M
  spikes/s, one lookup per cycle per router with only north or only south cores firing, 11
  cycles from north and south cores to the far core, lines and branches 100%. In
  top-s16a-eco2's sign-off the bench, coverage, mutants and the bench on the synthesized and
  final netlists (gatesim) pass. The RTL is that of commit `d92c575` (RTL freeze, below).
- The controller's ports. The AXI ports and `i_tick` are timed against the arrival of `o_aclk`
  at its port (constraints, CONTROLLER CLOCK; interface, AXI timing), with Δ read from the tree
  in a session with one corner loaded. On top-s16a-eco2's routed layout with sign-off's
  extraction `make controller-ports` passes at ss, tt and ff (Δ for the AXI ports −0.118,
  −0.081 and −0.058 ns), and `make controller-ports-selftest` sees it fail with the offset
  forced to 0. Read from that run's per-end-point slack tables (`timing/MODE/CORNER/sta.tsv`),
  the paths to the AXI outputs and from the AXI inputs and `i_tick` meet setup and hold in
  both modes at ss and ff (func mode: worst setup +2.144 ns at ss, `i_tick`; worst hold
  +0.081 ns at ff, `o_axi_rdata[27]`).
- CI. `make ci` passed in 726 s on the CI machine at the landing of commit `d0f9efe`, and
  `.ci/run` passed on a fresh clone of commit `c210d8e` with an empty HOME on this machine.

Figures name their run (rows in `runs/README.rst`):

- router-s17, top-s17: the build of commit `9298409` from an empty build folder. The router to
  SIGNOFF PASS; the top through its tree, routing and `signoff run --only
  clocks,electrical,slack` of the routed layout before its ECO (`runs/excerpts/top-s17-base.txt`);
  its first ECO round run at commit `c90ac92` (the ECO scripts and settings of `9298409`) and
  judged by the same partial sign-off (`runs/excerpts/top-s17-eco1.txt`).
- router-s18 and top-s18: `make signoff`'s steps from an empty build folder, on commit
  `d0f9efe` through the top's tree and on commit `44762b2` from its global route on: the router
  to its whole sign-off, then the top, routed and judged by `signoff run --only
  clocks,electrical,slack` before its ECO (`runs/excerpts/top-s18-base.txt`), its ECO rounds
  under way.
- router-s16: router-s14's layout (`make signoff-router` of commit `8692f36` from an empty
  build folder) signed off again at commit `20b8280`, SIGNOFF PASS; its router RTL and flow
  files are those of this commit.
- top-s16a and top-s16a-eco2: the tree of top-s14b (commit `48a2b09`) routed at commit
  `20b8280` with the first ECO round, and the second round at commit `21f5c35`, its whole
  sign-off and the own checks (`runs/spike_fabric_routing.rst`). top-side-14 and top-side-15
  are placements of the top in `runs/spike_fabric_placement.rst`.
- rebuild-09deb53: `make signoff` of commit `09deb53` from an empty build folder, on the
  injection before the split.
- verify-d001b03 and verify-d92c575: `signoff run --only lock,design,bench,coverage,mutants`
  on those commits (both levels, and the top).
- top-8-r13-eco5: the last top signed off (`signoff run --record`, SIGNOFF PASS), on the
  injection before the split; `runs/signoff.csv` holds its figures.

| target | limit | measured | from |
|---|---|---|---|
| spike rate, 16 cores firing | ≥ 320 M/s | 320.0 M/s | verify-d001b03, bench |
| lookups per cycle per router, one side firing | 1 | 1.0 north, 1.0 south | same |
| core pin to far-core delivery | ≤ 12 cycles | 11 from north and south cores | same, `+test=latency` |
| hop per router | exactly 2 cycles | 2 | same |
| router port to first lane word at the PHY | ≤ 5 cycles | 4 (lane 3: 2) | same |
| line and branch coverage | ≥ 90% | 100% and 100% at both levels | verify-d001b03; top again in verify-d92c575, router in router-s18 |
| mutants caught, router's draw | ≥ 85% and 70% | 28 of 30, 20 of 20 | verify-d001b03, router-s18 |
| mutants caught, top's draw | ≥ 85% and 70% | 30 of 30, 19 of 20 | verify-d001b03, verify-d92c575 |
| router cells at the first synthesis | nearest 15,000 within depth 12–28 | 14,942 at depth 28 | `make router-sizes` |
| router utilization, routed | 50 ± 2% | 49.3% | router-s18 |
| router setup and hold, every mode and corner | ≥ 0 | +0.618 ns (ss), +0.047 ns (ff) | router-s18 |
| router static drop | 1% (16 mV) | 0.33 mV | router-s18 |
| router DRC, LVS, antennas | clean | clean | router-s18 |
| paths across the router row | at most one crossing | missed on top-s16a-eco2: 37 end points crossed twice (the tables' write data and masks, one response-data bit), 2,181 once; met at placement (none twice) | `make row-crossings`, top-s16a-eco2 |
| AXI ports and `i_tick` against `o_aclk`, every corner | delays as the interface states them | met on top-s16a-eco2 with sign-off's extraction (Δ −0.118 ns at ss, −0.081 at tt, −0.058 at ff); sign-off's timing of these ports met at ss and ff in both modes (setup ≥ +2.144 ns, hold ≥ +0.081 ns) | `make controller-ports`, sign-off of top-s16a-eco2 |
| top sign-off | SIGNOFF PASS | not run on the layout that `make signoff` builds (its second ECO round not routed to its end); on top-s18's routed layout before its ECO sign-off's slack, clocks and electrical checks fail (setup −0.145 ns, hold −0.261 ns at ss, port-register skew 0.774 ns, 767 slew pins, one table output at 28.37 fF); on top-s17's first-round layout sign-off's slack, clocks and electrical checks fail (setup −0.062 ns at ss, port-register skew 0.660 ns, 185 slew pins, one table output at 28.49 fF); SIGNOFF FAIL on top-s16a-eco2; SIGNOFF PASS only on top-8-r13-eco5, before the split injection | top-s18, top-s17, top-s16a-eco2 |

## Open items

Each stands in `signoff/pending` where it has a row; the rows under the names of the project's
own checks (no colon) are those checks' misses.

- The top is not signed off. The layout that `make signoff` builds (after the second ECO round)
  has not been routed to its end and judged. On the last layouts judged: setup −0.062 ns at ss
  on two end points, port-register skew 0.660 ns (bound 0.5), 185 pins over the slew limit and
  one table output at 28.49 fF against 27.56 fF (top-s17 after its first ECO round, sign-off's
  slack, clocks and electrical checks only); row crossings, flat hold at ff, the PHY balance at
  ss and the PHY's supply drop (top-s16a-eco2, own checks); and the record, which waits for a
  whole run of the layout that `make signoff` builds (`signoff run --record`). Whether the
  second round's clock-group balancing brings the port registers within the bound on a routed
  layout is not known; top-s18's routed layout before its ECO, with the clock nets routed
  without non-default rules, reads 0.774 ns.
- Run time. A whole `make signoff` of a clean checkout takes more than ten hours on this machine
  at the pinned thread counts: on top-s18 the router to its abstract took 57 min and its
  sign-off 28 min (beside the top's placement), the top from synthesis to its tree 51 min, its
  global route 19 min and its detailed route 2 h 16 min; on top-s17 the first ECO round took
  4 h 23 min (its route with five antenna rounds 4 h 16 min; 11,037 nets that its repair did
  not touch got new wires); the second round gives its route 7,304 nets against the first's 2,198, and its route had 5,366
  violations left 1 h 15 min in (after its sixth iteration). A stopped build goes on from the
  stage that was under way while its build folder stands; from an empty build folder it starts
  again at synthesis.
- The ECO's own counts of pins over their capacitance limit (`eco_report.txt`) come from the
  timer's violator list, which left `u_table6.u_sram/dout1[13]` out on top-s17's first-round
  layout (0 where the net's own report and sign-off read 28.49 fF). The macro-load edit judges
  each table output net on its own report; the counts in the report still use the list.
- The second ECO round holds the nets of the kept AXI delay cells from its repair; they stay as
  the first round routed them (at most 0.521 ns of slew on top-s17's first-round layout, limit
  0.75), not repaired to the round's 40% margin.
- Row crossings. Placement holds the rule that no path crosses the router row twice
  (`row_sides.tcl`); the repairs after it do not check it, and on top-s16a-eco2 the tables'
  write data and masks crossed twice through buffers of the global-route repair (37 end
  points).
- Flat timing across the levels missed hold at ff by 0.041 ns on 25 end points on
  top-s16a-eco2, where each level's own sign-off met hold.
- The PHY's supply drop in the project's own run at default activity was 32.13 mV (vccd1) and
  32.42 mV (vssd1) against 32.0 mV on top-s16a-eco2, and 35.21 mV at its worst pin anywhere
  (32 mV is the top's share); sign-off's run with the workload's activity read 28.21 and 28.23
  mV at the PHY's pins.
- The clock report's PHY balance is judged on the routed layout only (specification, Clock
  tree). It passes at ss and ff at top-s17's tree stage and failed at ss on top-s16a-eco2's
  routed layout (transmit registers −0.272 to +0.034 ns from the PHY clock pin; 0.094 ns at
  ff).
- Antenna diodes. On top-s16a the repairs at global route added 2,912 diodes on the first
  routes and more on the final ones, the first ECO round's five antenna rounds 730, 155, 41, 9
  and 1, and the second round's three 76, 31 and 7. The rounds leave a net alone once it has
  diodes; top-s17's first round left one net (net11449) over the ratio after its fifth antenna
  round in the flow's own check, and sign-off's antenna check did not run on that layout.
- Global routing converges with no overflow at layer adjustments of 0 to 0.05
  (`flow/spike_fabric/pre_global_route.tcl`), which leave detailed routing little room; at
  `u_table6`'s bottom-east corner the global route's capacity is halved, which one layout
  (top-s16a) shows to let the detailed route converge there.
- Correlation of the flow with sign-off: `make top-correlation` times sign-off's 20 worst setup
  end points on the flow's global-route database; it was tried on top-side-14's global route
  only, and the top's wire RC is not set from it.
- Routers' clock pins. `clock_sinks.tcl` measures nominal arrivals, sizes each chain's last
  stage to land nearest its target, takes the router's insertion from its own sign-off, and
  delays the top's groups when the routers' pins cannot come early enough; on top-s16a-eco2's
  routed layout the routers' registers stand −0.071 to −0.117 ns (ss) from the top's mean
  (`make clock-report`).
- The routers' met4 corridors put top-level wires over the routers' met3. Neither level's
  extraction sees the coupling between them, and flat timing with the two SPEFs does not either.
- The PHY is a black box: its cell is empty in the top's GDS, and neither DRC, LVS nor the
  antenna check sees inside it or its inputs.
- The installed OpenROAD stopped trials of earlier ECOs with GRT-0183 (heap underflow) and
  DRT-0206 (a net left open after an antenna round); the cause of DRT-0206 is not found.
  GRT-0183 also stopped the top's global route stage of top-s18 twice in the same way, in the
  second antenna repair's reroute on a clock net with the tree builder's non-default rule;
  `pre_global_route.tcl` now takes those rules off the 22 clock nets before routing, so the
  clock nets route at the default width and spacing.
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
make top-eco             # the first ECO round on the routed top (flow variant eco)
make top-eco2            # the second round on the first's layout (eco2), which sign-off judges
make clock-report        # insertion, skew and the clock rules of both levels
make phy-interface       # PHY interface slack at ss and ff and the drop at its supply pins
make flat-timing         # both levels flat with extracted parasitics, ss and ff, both modes
make scan-shift-router   # scan shift simulation through the router's chains (-top for the top)
make xcheck              # four-state reset simulation of the RTL and netlists
make row-crossings       # paths of the routed top that cross the router row
```

The test command is `make ci`, which `.ci/run` calls. Builds go to `build/`.
