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

The picture is the GDS of top-s16a-eco2, after the second ECO round (not signed off; Status), drawn by the
recipe of `make top-layout-picture`: routers in the middle row, tables above and below, the
PHY (an empty black box) at the east edge above the notch, and the top's logic in the bands
between. The placed top (top-side-15) is in `runs/spike_fabric_placed.png` and the routed
router in `runs/spike_router_routed.png`.

## Status

Figures come from commit `21f5c35` (top-s16a-eco2, the last layout through both ECO rounds) and
run top-s17 (a build of commit `9298409` from an empty folder: the router again, and the top
through its tree, routing and the first ECO round, which ran at commit `c90ac92`, with sign-offs
of the routed layout before and after that round). The top on the present RTL and constraints is
not signed off: top-s16a-eco2's sign-off **fails** (SIGNOFF FAIL: 28 checks passed; failed:
slack, clocks, electrical, record), and top-s17 has no whole sign-off run yet: its second ECO
round stopped in its repair at commit `c90ac92` (below), runs again at commit `c6d1a49`, and had
not ended when this was written. `signoff/pending` lists the items known to fail at this commit
(port-register skew, slew and capacitance, record), each with its figure; `make signoff` still
fails on any other. The router is signed off (router-s17, SIGNOFF PASS).

- Clock tree (commit `9298409`). The tree builder hung 29 registers on the nets between its own
  levels, where they saw 200 to 700 um of wire; on top-s16a-eco2 they and the wire to the SRAM
  clock delay cells broke the clock slew limit at tt (361 ps on 48 pins, limit 150).
  `clock_sinks.tcl` now moves them to the nearest leaf and feeds each SRAM delay cell from a
  buffer of its own. Sign-off's clocks check on top-s17's routed layout passes the clock slew at
  tt, before the ECO and after its first round, and every other item but the port-register
  skew: 0.626 ns at ss before the ECO and 0.660 ns after the first round (bound 0.5, 15 of 309
  registers, the worst in `u_lookup5`'s fire buffer), where the tree stage's estimate read
  -0.210 to +0.159 ns (`make clock-report`, cts rows, which pass at ss and ff). The cause, read
  from the routed layout with sign-off's ss extraction: the south groups of columns 1 and 2
  arrive 0.41 and 0.51 ns after the median group (group means 8.408 and 8.507 ns against 7.891
  to 8.097 ns on the first round's layout; at the tree stage all groups lay within 0.2 ns),
  because their feeds down the routers' met4 corridors were routed with detours of four to five
  times the wire of columns 0 and 3 (`clock_feed2` drives 0.337 pF, `clock_feed3` 0.080 pF).
  The second ECO round balances the groups again on sign-off's extraction
  (`flow/spike_fabric/eco_clock_groups.tcl`): on the first round's layout it removed two delay
  stages from the south group of column 1 and three from that of column 2, which leaves the
  group means within 7.766 to 8.097 ns in its own estimate (changed nets without parasitics).
  No layout with that edit has been routed, so sign-off has not judged it.
- top-s17's first ECO round (`runs/excerpts/top-s17-eco1.txt`): 927 cells added or resized,
  2,198 nets routed again; `make top-eco` took 4 h 23 min at twelve threads, of which the route
  session with its five antenna rounds 4 h 16 min, and 11,037 nets that the repair did not
  touch got new wires.
  Sign-off's slack, clocks and electrical checks on its layout: setup -0.062 ns at ss on two end
  points (from `u_axi_slave.o_request_write` to `u_table1`'s port), hold +0.030 ns at ff, 185
  pins over the slew limit at ss (the worst on antenna diodes, 0.9645 ns against 0.75; 1,046
  before the round), and `u_table6.u_sram/dout1[13]` at 28.49 fF against 27.56 fF (28.88 before).
- The second ECO round keeps 40% below the slew limit and 30% below the capacitance limits and
  splits nets over 0.65 ns. At commit `c90ac92` it stopped in repair_design (RSZ-3006): the
  wider margin chose a net into a kept AXI delay cell, where the resizer cannot put a buffer.
  Commit `c6d1a49` holds the kept cells' nets from the repair (`eco_keep_nets.tcl`; 261 nets,
  the worst at 0.521 ns in sign-off's extraction). The macro-load edit of commit `c210d8e` found
  no pin over its limit there, because the timer's violator lists leave that table pin out while
  its report of the net reads it over (as sign-off does); commit `bcf8ff7` judges each macro
  output net on its own report and buffered `dout1[13]`. In the run at commit `c6d1a49` the
  round's repair read setup +0.210 ns at ss, hold +0.050 ns at ff, and no pin over the slew or
  capacitance limits in its own view, with 3,091 cells added or resized and 7,304 nets to route
  again; its route had not ended when this was written.

The RTL changed twice after freeze. The injection is split by side (commit `d001b03`;
specification, Injection), since its one-cycle loop had crossed the router row up to four
times and the top closed only through ECO edits that named cells of one layout. The event
counter's clear selects after its adder (commit `d92c575`), off the carry chain from the AXI
write decode; an induction proof (`make formal`) shows the counter's function unchanged.

- Function. The bench, coverage and mutants pass at both levels on the split injection (run
  verify-d001b03) and at the top on the counter of `d92c575` (run verify-d92c575): 320 M
  spikes/s, one lookup per cycle per router with only north or only south cores firing, 11
  cycles from north and south cores to the far core, lines and branches 100%. In
  top-s16a-eco2's sign-off the bench, coverage, mutants and the bench on the synthesized and final netlists
  (gatesim) pass.
- Router. `make signoff-router` at commit `20b8280` on the router built from an empty folder at
  `8692f36` (its RTL and flow files unchanged since `543ad58`): SIGNOFF PASS, 29 checks (run
  router-s16), +0.618 ns setup (ss), +0.047 ns hold (ff), the figures of router-s14.
- The controller's ports. The AXI ports and `i_tick` are timed against the arrival of `o_aclk`
  at its port (constraints, CONTROLLER CLOCK; interface, AXI timing), with Δ read from the tree
  in a session with one corner loaded. On top-s16a-eco2's routed layout with sign-off's
  extraction `make controller-ports` passes at ss, tt and ff (Δ for the AXI ports −0.118,
  −0.081 and −0.058 ns, as on the first round's layout); on the constraints of commit `c2120b9` (Δ = 0) it failed 178 rows at ss and ff
  (top-s14a's tree), and `make controller-ports-selftest` sees it fail with the offset forced
  to 0. Sign-off's timing of top-s16a-eco2 meets hold at every end point, the AXI ports and
  `i_tick` included (worst +0.049 ns at ff). Read from its per-end-point slack tables (`timing/MODE/CORNER/sta.tsv`), the
  paths to the AXI outputs and from the AXI inputs and `i_tick` meet setup and hold in both
  modes at ss and ff: in the func mode the worst setup is +2.144 ns (ss, `i_tick`) and the
  worst hold +0.081 ns (ff, `o_axi_rdata[27]`). Its 18 setup misses at ss are all inside the
  top (below).
- top-s16a (`runs/spike_fabric_routing.rst`, "Top-s16a"). top-s14b's placement and tree; the
  global route halves the met1 and met2 capacity at `u_table6`'s bottom-east corner, where the
  detailed routes of top-side-14 to top-s15d stuck. The first detailed route converged at its
  26th iteration in 65 minutes (twelve threads), against 42 iterations and 3 h 3 min for
  top-s15d. The first ECO round's route (antennas now repaired there only) converged after each
  of its five antenna rounds; its layout's sign-off failed on setup (−3.456 ns at ss), slew, the
  AXI delay cells' supply pins (grid, ir), one antenna net, the clocks, rtl and record. The
  second round (`make top-eco2`) repaired that layout with sign-off's extraction of it, and its
  route converged after three antenna rounds.
- top-s16a-eco2's sign-off misses, each with its cause as read from the reports:
  - slack: setup −2.216 ns at ss on 18 end points (10.3 ns in all). The worst path, from
    `u_axi_slave.o_request_write` to `u_register_file.o_response_data[21]`, runs round
    `u_table6` along the strip at the die's north edge through a chain of the ECO's slew-split
    buffers (170 to 300 fF a stage); the next are the register file's drop counters of router 1
    from `u_lookup3.o_discarded` (−0.86 to −0.62 ns). Hold +0.049 ns at ff.
  - electrical: one pin over the slew limit at ss, `eco_slew_split_203/A`, 0.772 ns against
    0.75.
  - clocks: port-register skew 0.654 ns at ss (limit 0.5; 18 of 309 port registers, the worst
    in `u_lookup5`'s fire buffer) and clock slew 361 ps at tt on 48 pins (limit 150; the worst
    at `u_table0.u_port0.o_read_data[31]`). Both are of the tree, which neither ECO round
    changes.
  - record: the run's figures against `runs/signoff.csv`, which holds top-8-r13-eco5's; a
    passing run is recorded with `--record`.
- Mended between the rounds: the AXI delay cells' supply pins (the second round frees them
  from don't-touch, and its route joins them; commit `c705d08` joins them where they are
  inserted), the antenna net, and rtl, which had failed because synthesis flattens the inject
  merges' queue arrays so that their flops' names do not name the RTL's bits; commit `4ea69f5`
  lists them as renamed (`[[retimed]]`).
- Own checks on top-s16a-eco2: `make scan-shift-top`, `controller-ports` and the top's
  floorplan check pass (`xcheck` and the router's floorplan check passed on the first round's
  layout and read nothing that the second changes); `make row-crossings` finds 37 end points
  crossed twice (the tables' write data and masks through buffers of the global-route repair,
  and one response-data bit), 2,181 once; `make clock-report` fails the PHY balance at ss
  (transmit register 0.272 ns off the PHY clock pin, limit 0.1; at ff 0.094 ns, met).
  `make flat-timing` fails (setup −2.216 ns at ss as in sign-off; hold −0.041 ns at ff on 25
  end points across the levels, where each level's own sign-off meets hold); `make
  phy-interface` passes its timing at ss and ff and fails the drop in the project's own run
  at default activity (32.13 mV on vccd1 and 32.42 mV on vssd1 at the PHY's pins, limit 32.0
  mV), where sign-off's drop run with the workload's activity reads 28.21 and 28.23 mV.
- CI. `make ci` passed in 424 s on the CI machine at the landing of commit `9bd6bde`, and
  `.ci/run` passed on a fresh clone of commit `c210d8e` with an empty HOME on this machine (11 min
  at the lowest priority beside the top's ECO).

Figures name their run. "router-s16", "router-s14", "router-543ad58" and "router-d001b03" are
router sign-offs (router-s16 is router-s14's layout signed off again at commit `20b8280`).
"top-s14a" and "top-s14b" are the top from synthesis on the controller's constraints,
"top-s15c" is top-s14b's global-route database routed again in detail, "top-s15d" top-s14b's
tree routed again with the antennas repaired again on the final global routes, and "top-s16a"
top-s14b's tree routed at commit `20b8280` with its first ECO round, sign-off and own checks;
"top-s16a-eco2" is its second ECO round (commit `21f5c35`), sign-off and own checks
(`runs/spike_fabric_routing.rst`). "verify-d001b03" is `signoff run --only
lock,design,bench,coverage,mutants` at both levels on commit `d001b03`. "rebuild-09deb53" is
the rebuild from an empty clone of commit `09deb53`.
"router-s17" and "top-s17" are the build of commit `9298409` from an empty build folder: the
router to SIGNOFF PASS (29 checks, +0.618 ns and +0.047 ns, the figures of router-s16), and the top
through its tree (three attempts of the tree stage, the last the committed one), routing and
`signoff run --only clocks,electrical,slack` of the routed layout before its ECO; its first ECO
round ran at commit `c90ac92` (its scripts and settings those of `9298409`) and was judged by the
same partial sign-off, and its second round runs at commit `c6d1a49`.
"top-8-r13-eco5" is the last top signed off (`signoff run --record`, SIGNOFF PASS), on the
injection before the split.

| target | limit | measured | from |
|---|---|---|---|
| spike rate, 16 cores firing | ≥ 320 M/s | 320.0 M/s | verify-d001b03, bench |
| lookups per cycle per router, one side firing | 1 | 1.0 north, 1.0 south | same |
| core pin to far-core delivery | ≤ 12 cycles | 11 from north and south cores | same, `+test=latency` |
| hop per router | exactly 2 cycles | 2 | same |
| router port to first lane word at the PHY | ≤ 5 cycles | 4 (lane 3: 2) | same |
| line and branch coverage | ≥ 90% | 100% and 100% at both levels | verify-d001b03; top again in verify-d92c575, router in router-s16 |
| mutants caught, router's draw | ≥ 85% and 70% | 28 of 30, 20 of 20 | verify-d001b03, router-s16 |
| mutants caught, top's draw | ≥ 85% and 70% | 30 of 30, 19 of 20 | verify-d001b03, verify-d92c575 |
| router cells at the first synthesis | nearest 15,000 within depth 12–28 | 14,942 at depth 28 | `make router-sizes` |
| router utilization, routed | 50 ± 2% | 49.3% | router-s16 |
| router setup and hold, every mode and corner | ≥ 0 | +0.618 ns (ss), +0.047 ns (ff) | router-s16 |
| router static drop | 1% (16 mV) | 0.33 mV | router-s16 |
| router DRC, LVS, antennas | clean | clean | router-s16 |
| paths across the router row | at most one crossing | missed on top-s16a-eco2: 37 end points crossed twice (the tables' write data and masks, one response-data bit), 2,181 once; met at placement (none twice) | `make row-crossings`, top-s16a-eco2 |
| AXI ports and `i_tick` against `o_aclk`, every corner | delays as the interface states them | met on top-s16a-eco2 with sign-off's extraction (Δ −0.118 ns at ss, −0.081 at tt, −0.058 at ff); sign-off's timing of these ports met at ss and ff in both modes (setup ≥ +2.144 ns, hold ≥ +0.081 ns) | `make controller-ports`, sign-off of top-s16a-eco2 |
| top sign-off | SIGNOFF PASS | not run on top-s17's final layout (its second ECO round not ended); on its first round's layout sign-off's slack, clocks and electrical checks fail (setup −0.062 ns at ss, port-register skew 0.660 ns, 185 slew pins, one table pin at 28.49 fF); SIGNOFF FAIL on top-s16a-eco2; SIGNOFF PASS only on top-8-r13-eco5 before the split | top-s17, top-s16a-eco2 |

## Open items

Each stands in `signoff/pending` where it has a row.

- The top on the present RTL and constraints is not signed off: top-s16a-eco2's sign-off fails
  on the items listed under Status, and top-s17 has no whole sign-off run. What each needs, as
  read from the reports and not yet run: on top-s16a-eco2 the paths from the AXI slave and
  `u_lookup3` to the register file ran round `u_table6` through chains of the ECO's slew-split
  buffers (−2.216 ns); on top-s17's first-round layout setup misses by 0.062 ns on two end
  points; the port-register skew of the tree on the routed layout (0.660 ns on top-s17's
  first-round layout, bound 0.5, where the tree stage's estimate read at most 0.210 ns: the
  corridor feeds of columns 1 and 2 route with detours, Status), which the second round's
  group balancing has to bring within the bound on a routed layout; the PHY balance of the
  transmit registers at ss (top-s16a-eco2); the slew and capacitance left by the first round
  (185 pins and one table pin on top-s17); and the record, which waits for a whole run of this
  commit's layout (`signoff run --record`). The second round of the run at commit `c6d1a49` had
  not ended its route when this was written.
- The ECO's own counts of pins over their capacitance limit (`eco_report.txt`) come from the
  timer's violator list, which left `u_table6.u_sram/dout1[13]` out on top-s17's first-round
  layout (the report read 0 where the net's own report and sign-off read 28.49 fF against
  27.56). The macro-load edit no longer uses that list; the counts in the report still do.
- The second ECO round holds the nets of the kept AXI delay cells from its repair; they are
  left as the first round routed them (at most 0.521 ns of slew on top-s17's first-round
  layout, limit 0.75) and are not repaired to the round's 40% margin.
- The rows of the tables' write data and masks cross the router row twice on the routed
  layout (37 end points, top-s16a-eco2) through buffers that the repair at global route put in;
  placement held the rule (`row_sides.tcl`), the repairs after it do not check it.
- Flat timing across the levels misses hold at ff by 0.041 ns on 25 end points
  (top-s16a-eco2), where each level's own sign-off meets it.
- The PHY's supply drop in the project's own run at default activity is 32.13 mV (vccd1) and
  32.42 mV (vssd1) against 32.0 mV (top-s16a-eco2); sign-off's run with the workload's activity
  reads 28.21 and 28.23 mV.
- Detailed routing at `u_table6`'s bottom-east corner, where top-side-14 to top-s15d kept their
  last violations for up to 28 iterations, no longer holds the route on top-s16a with the global
  route's capacity there halved (commit `20b8280`); one layout is the evidence.
- The top carries many antenna diodes: the repairs at global route added 2,912 on the first
  routes and more on the final ones on top-s16a, the first ECO round's five antenna rounds
  added 730, 155, 41, 9 and 1, and the second round's three 76, 31 and 7. The ECO's rounds
  leave a net alone once it has diodes; one such net stayed over the ratio after the first
  round and not after the second.
- Global routing converged with no overflow on top-side-12, -14, -15, top-s14b, top-s15d and top-s16a, at
  layer adjustments of 0.05, 0.05, 0, 0 and 0 (`flow/spike_fabric/pre_global_route.tcl`), which
  leave detailed routing less room than before.
- Correlation of the flow with sign-off: `make top-correlation` times sign-off's 20 worst setup
  end points on the flow's global-route database. It is written and tried on top-side-14's
  global route only; the table, and the top's wire RC set from it, wait for a routed layout's
  sign-off.
- The ECO: `make signoff` runs one scripted ECO stage whose edits are chosen from the layout's
  own reports, in two rounds (`make top-eco`, `make top-eco2`). On top-s16a the first took 2 h
  29 min (twelve threads), most of it its detailed route (73 minutes to its first 0) and five
  antenna rounds, and the second 55 minutes with its extraction; they left the misses listed
  under Status. On top-s17 the first took 4 h 23 min, and the second, with its wider margins,
  gives its route 7,304 nets (2,198 in the first). A whole `make signoff` of a clean checkout
  thus takes more than ten hours on this machine (top-s17: the router and its sign-off 1 h 20
  min, the top through routing about 4 h, the first ECO round 4 h 23 min, before the second
  round and the sign-off runs).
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
  registers stand −0.078 to −0.099 ns (ss) and −0.126 to −0.135 ns (ff) from the top's mean,
  and on top-s16a-eco2's routed layout −0.071 to −0.117 ns (ss, `make clock-report`).
- The clock report's PHY balance rule is judged on the routed layout only, with its reason in
  the specification (Clock tree). On the rebuilt tree of the split injection (cts-side-2) the
  whole report passed at the tree stage (PHY balance 0.036 ns at ss); on top-s16a-eco2's routed
  layout it fails at ss (transmit registers −0.272 to +0.034 ns from the PHY clock pin,
  receive registers within 0.049 ns) and is met at ff (0.094 ns); on top-s17's tree stage it
  passes at ss and ff.
- The own drop run at default activity read 35.21 mV at its worst pin anywhere (on `vssd1`; 32
  mV is the top's share) on top-s16a-eco2, and 32.24 mV on top-8-r13-eco5, where sign-off's run with
  the workload's activity read 27.5 mV.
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
