# Amphipod-RTR

Amphipod-RTR is the multicast spike router fabric of a 16-core neuromorphic inference chip in
sky130hd at 80 MHz. Four copies of a hardened router partition (`spike_router`) sit in a
west-east row inside the top level (`spike_fabric`), which holds eight 512 × 32 routing tables
(`sky130_sram_2kbyte_1rw1r_32x512_8`), the link PHY (a black box), the injection units, the edge
merge and split trees, four lanes of link framing with PRBS7 test logic, tick control and an
AXI4-Lite slave. Neuron cores report fired neurons, the injection looks up each neuron's routing
entry, and the routers deliver every spike to the cores in its bitmap, X first, then Y, with
chained copies along X.

![Routed top level](runs/spike_fabric_routed.png)

The picture is the GDS of the routed top after its second ECO (top-8-r6, drawn by the recipe of `make top-layout-picture`):
routers in the middle row, tables above and below, the PHY (an empty black box) at the east edge
above the notch, and the top's logic in the bands between. The placed top is in
`runs/spike_fabric_placed.png` and the routed router in `runs/spike_router_routed.png`.

## Status

The design is **not signed off**. The router partition passes a whole `signoff run` (SIGNOFF
PASS). The top is routed to GDS and repaired by two scripted ECO rounds. Its recorded whole
`signoff run` with `--record` (top-8-r6) ends **SIGNOFF OPEN** (not signed off): 28 checks pass,
and slack, electrical and clocks are open on their rows in `signoff/pending`. DRC, LVS, antennas,
IR drop, power, equivalence with the RTL and the synthesized netlist, gate simulation,
crossings, mutants and the bench pass there, and hold is met in every mode and at every corner.
What misses is setup at ss (−0.169 ns, 19 endpoints), slew at ss on 92 pins, and the clock port
skew of one register that the second ECO's clock edit moved (0.519 ns against 0.5).

The second ECO has new edits that are not in the chain by default: clock cells of their own for
the four registers that launch the remaining setup misses (`FABRIC_ECO2_CLOCK_TAPS=four`), the
removal of `i_scan_in[3]`'s detour (`FABRIC_ECO2_SCAN_INPUT=yes`) and splits of the nets over
the slew limit along their routed wires (`FABRIC_ECO2_SLEW_SPLIT`). Their trials (top-8-r7 to
top-8-r12 in `runs/spike_fabric_routing.rst`) showed what each does, but the last two stopped in
the ECO's detailed route (DRT-0206 after the first antenna round), so no layout of the full set
exists. With the defaults, the scripts of this commit make the edits of top-8-r6 (its two
clock cells): the clock edit script makes the same cells and connections as that of commit
`b7bb7c5` on the first ECO's layout (compared in a scratch session), and the rest of the repair
script changed only where those options act; the chain was not run again at this commit. RTL
freeze stands at commit `813cfa3` (below).

Figures name their run. "CI rehearsal" is `.ci/run` in a fresh clone of commit `d574e54` with
an empty HOME (passed in 22 minutes). "Router sign-off" is `signoff run signoff/spike_router.toml
--record` on the router built by the flow files of commit `fa98e16` (run 7 in
`runs/spike_router_depth28.rst`). "Top sign-off" is `signoff run signoff/spike_fabric.toml
--record` on top-8-r6 of `runs/spike_fabric_routing.rst`: the top routed by `make top-final`
with the flow files of commit `598b654` (top-8), repaired by `make top-eco` (top-8-eco2) and then
by the second ECO of commit `1ae8762`, whose route script is that of this README's commit (the
route was run by hand with the rule's clear list, as its second attempt has it, and its fill step
was run by hand as the rule of this commit runs it; see the record).
Own checks ran on the same layout.
`make signoff` of commit `ffab111` (before the second ECO) from an empty clone rebuilt the
router to SIGNOFF PASS and the top through its first ECO to a whole sign-off run (SIGNOFF FAIL;
setup −0.546 ns where top-8-eco2 read −0.552 ns) in 4 h 37 min, where `make` stopped as it does on
a failing check; the own checks did not run there (`runs/spike_fabric_routing.rst`). The
chain with the second ECO has not been run from an empty clone to the end: `make -k signoff` of
commit `1ae8762` in that clone (its router unchanged, and signed off again: SIGNOFF PASS)
rebuilt the top from synthesis, since the router's views had been rewritten (the Makefile now
avoids that), ran the first ECO and the second ECO's repair, whose clock edits found their
cells, and stopped in the second ECO's route with the antenna-repair crash that commit `1f37b7b`
fixed (below). A third clone, of commit `b7bb7c5` (the chain that built top-8-r6) with an empty
build folder, was started with `make -k signoff` at the start of this commit's session: the
router went from RTL to SIGNOFF PASS again (27 checks), and the top went through `make
top-final` to GDS and the first ECO's repair. The first ECO's detailed route then stopped with
DRT-0206 after its first antenna round: `net21956`, which had lost its 13 diodes and its wire
for the round, was left with a pin unconnected (5 h 12 min after the start; `make` stopped
there). That is the stop of top-8-r10 and top-8-r12 (open items): the antenna rounds of
`eco_route.tcl` as committed can stop any ECO's route, the first one's too, and the chain has
not been rebuilt from an empty clone to the end.

| target | limit | measured | from |
|---|---|---|---|
| spike rate, 16 cores firing | ≥ 320 M/s | 320.0 M/s | top sign-off, bench |
| core pin to far-core delivery | ≤ 12 cycles | 11 | top sign-off, `+test=latency` |
| hop per router | exactly 2 cycles | 2 | same |
| router port to first lane word at the PHY | ≤ 5 cycles | 4 (lane 3: 2) | same |
| line and branch coverage | ≥ 90% | 100% and 100% at both levels | CI rehearsal, top sign-off |
| mutants caught, router's draw | ≥ 85% and 70% | 28 of 30, 20 of 20 | CI rehearsal |
| mutants caught, top's draw | ≥ 85% and 70% | 30 of 30, 19 of 20 | CI rehearsal |
| router cells at the first synthesis | nearest 15,000 within depth 12–28 | 14,942 at depth 28 | `make router-sizes` |
| router utilization, routed | 50 ± 2% | 49.3% | router sign-off run, `scripts/check_floorplan.py` |
| router setup and hold, every mode and corner | ≥ 0 | +0.618 ns (ss), +0.047 ns (ff) | router sign-off |
| router static drop | 1% (16 mV) | 0.33 mV | router sign-off |
| router DRC, LVS, antennas | clean | clean | router sign-off |
| top DRC, LVS, antennas | clean | clean (the PHY's inside and inputs are not seen) | top sign-off |
| top setup, every mode and corner | ≥ 0 | **−0.169 ns** at ss, func (19 endpoints, TNS −1.46 ns); −0.231 ns on top-8-r2, −0.552 ns after the first ECO, −0.895 ns before it | top sign-off; top-8-r2; top-8-eco2; top-8 |
| top hold, every mode and corner | ≥ 0 | +0.042 ns at ff; the AXI outputs, 7 of which missed by 0.236 ns on top-8-r2, meet | top sign-off |
| top slew | 0.75 ns | **1.03 ns** at ss, 92 pins (88 on top-8-r2, 272 after the first ECO; 13 after a trial third ECO on top-8-r4) | top sign-off; `runs/spike_fabric_routing.rst` |
| top clock port skew and clock slew | 500 ps, 150 ps | port skew **0.519 ns** (one register that the second ECO's clock edit moved); clock slew met | top sign-off |
| top static drop | 2% (32 mV) | 27.5 mV (1.72%) | top sign-off |
| channels between routers | ≤ 40 um | 39.56 um | `scripts/check_floorplan.py` on the final top (21 of 21 pass) |
| top outline | band of about 3:1, notch a fifth by half | 4,830 × 1,686.4 um (2.86:1), notch 966 × 843.2 um | same |
| read register before its SRAM clock pin | ≥ 0.2 ns at ss and ff | met at every table: 0.471 ns (ss) and 0.072 ns (ff) beyond the rule | `make clock-report` on the final top |
| top port registers around the mean | sign-off's 500 ps | −0.512 to +0.414 ns (ss), −0.231 to +0.185 ns (ff); the −0.512 ns register is the one above | same |
| PHY clock pin against its flops | within 0.1 ns | 0.070 ns (ss), 0.033 ns (ff) | same |
| PHY interface slack | ≥ 0 | transmit setup +8.112 (ss), transmit hold +0.119 (ff), receive setup +8.742 (ss), receive hold +0.516 (ff) ns | `make phy-interface` on the final top |
| static drop at the PHY's supply pins | ≤ 32 mV | 27.5 mV (sign-off's run), 30.62 mV (own run at default activity) | same |
| flat timing across both levels | ≥ 0 | func ss **−0.335 ns** setup (sign-off −0.169 ns; the flat worst is a scan input, see open items); hold met in both modes at ss and ff; every path between the levels meets (router to top +1.752 / +0.764 ns setup / hold at ss) | `make flat-timing` on top-8-r6 |

## Open items

Each stands in `signoff/pending` where sign-off judges it.

- Top setup at ss: −0.169 ns over 19 endpoints (top-8-r6), from −0.231 ns over 68 on top-8-r2:
  fire buffers of `u_injection1` and `u_injection2`, launched by head-valid registers on late
  leaves of their columns' south trees into registers up to 1.15 ns earlier (top-8-r2), and one
  scan input (`i_scan_in[3]`, −0.052 ns) whose buffers ran 2.7 mm west of the port and back.
  The repair read +0.183 ns by its own view, which estimates the nets it changes from placement
  at typical RC; on the nets over the slew limit the extracted resistance was two to three times
  that estimate. The second ECO's `four` clock cells give the two launch registers that now lead
  (`u_injection1`'s core 3 and `pointer[0]`) clock cells of their own, and its scan input edit
  removes the detour; neither has a routed layout yet. The trials that hung registers directly
  on a tree level read −0.200 ns (top-8-r7) and −0.238 ns (top-8-r8, with slew splits): the port
  register of `u_injection2`'s core 3 took 0.535 ns of clock slew there; with splits the AXI
  read path into the register file (−0.169 ns) and `u_injection1`'s core 1 (−0.112 ns) appeared
  too.
- Clock port skew 0.519 ns at ss (0.5) on top-8-r6: the clock edit put `u_injection2.g_core[3]`'s
  head-valid register, which is a port register, 0.519 ns before the mean, where a
  `clkdlybuf4s25_1` gave 0.547 ns from the first tree level. Its own paths allow at most about
  0.15 ns later. top-8-r7 and top-8-r8 met the rule (0.448 ns) with the register on the next
  level's net, at the cost of clock slew (next item) and setup; the `four` set gives it a
  `clkbuf_1` and a `clkdlybuf4s18_1` in series (about 0.59 ns by the Liberty tables), not yet
  measured on a routed layout.
- Clock slew at tt, trials only: top-8-r7 and top-8-r8 broke the 150 ps limit on two registers
  hung directly on a tree level (375 ps at `u_injection1.pointer[0]`, 220 um from its driver);
  top-8-r6 meets it. In the `four` set each moved register has a cell of its own beside it.
- Slew at ss: 92 pins up to 1.03 ns (0.75) on top-8-r6: nets of 1.1 to 1.9 mm of wire, mostly
  met1 and met2 round the routers, for 0.6 to 1.3 mm between their pins, and antenna diodes
  added after the repair. `FABRIC_ECO2_SLEW_SPLIT` splits each such net along its routed wire
  (one buffer per 700 um, off the blocks): 29 pins up to 0.769 ns with `buf_8` splits on
  top-8-r8, from 103 without (top-8-r7). The straight-line split of the third
  ECO's first form put a buffer beside a router on top-8-r6 (top-8-r6-eco3), the wire behind it
  went round the router on met1 and met2, and the AXI read path lost 0.4 ns; this record first
  blamed the flow's mixed-corner timing of `clk_axi` for that.
- The installed OpenROAD stopped four trials of the second ECO with the `four` set. GRT-0183
  (heap underflow in the global router's maze routing) stopped the incremental global route
  after the repair in top-8-r9 and top-8-r11, both right after it dropped a clock net's
  non-default rule for congestion; a fresh global route after it stopped in top-8-r11
  (GRT-0172). Taking the rule off the tap nets (top-8-r12, now in the `four` set) avoided that
  fault. top-8-r10 (with that fresh route) and top-8-r12 both then stopped in the detailed route
  after the first antenna round (DRT-0206): a net that had lost its diodes and wire for the
  round (`net16330`, `request_address[1]`) was left with two or three pins unconnected. The same
  antenna rounds routed in top-8-r6 to top-8-r8, and stopped the first ECO's route in the
  rebuild of commit `b7bb7c5` from an empty clone in the same way (`net21956`). The cause is not
  found; it lies in the antenna rounds of `eco_route.tcl` (diodes taken off a net in place and
  its wire destroyed), not in the second ECO's options.
- Flat timing reads −0.335 ns where sign-off reads −0.169 ns on top-8-r6: its worst path is the
  func-mode check of `i_scan_in[3]` into a lane register's scan input (the detour above), whose
  input budget counts from the mean register arrival, and flat that mean takes in the routers'
  later registers. The next flat path is sign-off's worst.
- Attempts that are recorded and not used: top-8-r3 (output delay cells before the port buffer,
  with a changed clock group and a 0.4 ns margin: setup −0.577 ns and new input hold misses) and
  top-8-r4 (the output cells alone: hold met, setup −0.228 ns, one antenna net), in
  `runs/spike_fabric_routing.rst`.
- The ECO route of top-8-r6 crashed twice in the flow's tools after diodes were removed in the
  session (a hole in the diode names; renamed diodes between two detailed routes) and once on an
  edit of its script while it ran. The scripts now detach diodes in place and remove them after
  the last detailed route. The sites of the removed diodes were left empty, which cut a row's
  n-well and failed LVS in the first whole sign-off run of top-8-r6; the free sites are now
  filled again in a session of their own (`flow/common/eco_fill.tcl`, 26 cells on top-8-r6).
  The record is in `runs/spike_fabric_routing.rst`.
- Routers' clock pins. The routers' registers arrive 0.55 ns (ss) and 0.11 ns (ff) after the mean
  of the top's registers (`make clock-report`, report only). Flat timing meets every path between
  the levels; the cause of the offset is not traced.
- The first ECO run (top-8-eco) repaired with the extracted parasitics loaded, under which the
  nets it made had none, and made setup −4.152 ns and 840 slew violations. The first ECO now
  estimates from global routes, and the second keeps the extraction and estimates only the nets
  it changes. Each ECO's detailed route also rerouted about a quarter of the untouched nets
  (6,655 of 23,791 in top-8-r2).
- The second ECO's clock edits name cells of the first ECO's layout; on a layout built otherwise
  they stop the run rather than edit it.
- The own drop run at default activity reads 32.18 mV at its worst pin anywhere (32 mV is the
  top's share), where sign-off's run with the workload's activity reads 27.5 mV.
- The clock report of the tree before routing gives 0.122 ns of PHY balance at ss (placement
  parasitics); on the routed layout the rule is met, but `make clock-report` fails on that row.
- The routers' met4 corridors put top-level wires over the routers' met3. Neither level's
  extraction sees the coupling between them, and flat timing with the two SPEFs does not either.
- The PHY is a black box: its cell is empty in the top's GDS, and neither DRC, LVS nor the
  antenna check sees inside it or its inputs.
- Mutant survivors, with the reason each survives. Router draw: the drop pulse without its reset
  changes only the router's own pin during reset, which the top's bench cannot see and whose
  only reader, the drop counter, is held in reset too; bit 2 of the allocator's mesh overlap is
  proved by SBY (smtbmc, z3) to change no grant, since a packet never asks for two mesh outputs.
  Top draw: the ready of the first west receive slice only halves that slice's throughput during
  a backlog shorter than router 0's FIFO, so no port sees it.
- The locked `cells` limits (30,000 router, 32,000 top) are twice the requirements' estimates
  (15,000 and 16,000). They only bound the synthesized size and nothing fails under them.

## RTL freeze

The RTL is frozen at commit `813cfa3` ("Set FIFO_DEPTH to 28 ..."), the last change under
`rtl/`. A later RTL change needs a reason from a report, a review or a failing test, given in its
commit message.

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
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset, clock report, flat timing, PHY interface |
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
make test                # model tests and the bench at both levels
make signoff             # both levels to GDS, the top's first two ECO rounds, whole sign-off runs
                         # and the project's own checks
make views               # hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/views
make router-abstract     # the router to GDS and its abstract; router-place, -cts, -route before it
make top-cts             # the top through its clock tree, on the router's views (top-final: to GDS)
make top-eco             # first repair of the routed top (flow variant eco)
make top-eco2            # second repair, with the AXI port delays and clock edits (variant eco2)
make top-eco3            # a third repair with slew splits (variant eco3), not yet in the chain
make clock-report        # insertion, skew and the clock rules of both levels
make phy-interface       # PHY interface slack at ss and ff and the drop at its supply pins
make flat-timing         # both levels flat with extracted parasitics, ss and ff, both modes
make scan-shift-router   # scan shift simulation through the router's chains (-top for the top)
make xcheck              # four-state reset simulation of the RTL and netlists
```

The test command is `make ci`, which `.ci/run` calls. Builds go to `build/`.
