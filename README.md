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

The picture is the GDS of the routed top after its second ECO (top-8-r13, drawn by the recipe
of `make top-layout-picture`):
routers in the middle row, tables above and below, the PHY (an empty black box) at the east edge
above the notch, and the top's logic in the bands between. The placed top is in
`runs/spike_fabric_placed.png` and the routed router in `runs/spike_router_routed.png`.

## Status

The design is **not signed off**. The router partition passes a whole `signoff run` (SIGNOFF
PASS). The top is routed to GDS and repaired by two scripted ECO rounds; its whole `signoff
run` with `--record` (top-8-r13) ends **SIGNOFF OPEN** (not signed off): 29 checks pass, and
slack and electrical are open on their rows in `signoff/pending`. DRC, LVS, antennas, clocks
(port skew and clock slew included), IR drop, power, equivalence with the RTL and the
synthesized netlist, gate simulation, crossings, mutants and the bench pass there, and hold is
met in every mode and at every corner. What misses is setup at ss (−0.107 ns, 23 endpoints)
and slew at ss on 25 pins (up to 0.944 ns). RTL freeze stands at commit `813cfa3` (below).

Figures name their run. "CI rehearsal" is `.ci/run` in a fresh clone of commit `d574e54` with
an empty HOME (passed in 22 minutes). "Router sign-off" is `signoff run signoff/spike_router.toml
--record` on the router built by the flow files of commit `fa98e16` (run 7 in
`runs/spike_router_depth28.rst`). "Top sign-off" is `signoff run signoff/spike_fabric.toml
--record` on top-8-r13 of `runs/spike_fabric_routing.rst`: the top routed by `make top-final`
with the flow files of commit `598b654` (top-8), repaired by `make top-eco` (top-8-eco2), then by
the second ECO with this commit's defaults (the four clock taps, the scan input edit and
`buf_12` slew splits). That repair ran with the scripts of commit `a8ca813`, with the clock taps'
nets losing their non-default rule in a trial script after the edits, where `eco_clock.tcl` now
does it during them; its route ran a copy of `eco_route.tcl` with the diode step of the antenna
rounds skipped, which is now that script's default, started with the rule's clear list as its
second attempt has it. The chain of this commit has not been rebuilt end to end. Own checks
ran on the same layout.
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
there). That is the stop of top-8-r10 and top-8-r12 (open items): the antenna rounds with the
diode step could stop any ECO's route, the first one's too, which is why that step is now off.
The chain has not been rebuilt from an empty clone to the end.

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
| top setup, every mode and corner | ≥ 0 | **−0.107 ns** at ss, func (23 endpoints, TNS −1.31 ns); −0.169 ns on top-8-r6, −0.231 ns on top-8-r2, −0.552 ns after the first ECO, −0.895 ns before it | top sign-off; top-8-r6; top-8-r2; top-8-eco2; top-8 |
| top hold, every mode and corner | ≥ 0 | +0.043 ns at ff; the AXI outputs, 7 of which missed by 0.236 ns on top-8-r2, meet | top sign-off |
| top slew | 0.75 ns | **0.944 ns** at ss, 25 pins (92 on top-8-r6, 103 on top-8-r7 without the slew splits, 272 after the first ECO) | top sign-off; `runs/spike_fabric_routing.rst` |
| top clock port skew and clock slew | 500 ps, 150 ps | port skew 0.464 ns (func, ss; 0.519 ns on top-8-r6); clock slew 147.5 ps at tt | top sign-off |
| top static drop | 2% (32 mV) | 27.5 mV (1.72%) | top sign-off |
| channels between routers | ≤ 40 um | 39.56 um | `scripts/check_floorplan.py` on the final top (21 of 21 pass) |
| top outline | band of about 3:1, notch a fifth by half | 4,830 × 1,686.4 um (2.86:1), notch 966 × 843.2 um | same |
| read register before its SRAM clock pin | ≥ 0.2 ns at ss and ff | met at every table: 0.473 ns (ss) and 0.072 ns (ff) beyond the rule | `make clock-report` on the final top |
| top port registers around the mean | sign-off's 500 ps | −0.459 to +0.414 ns (ss), −0.211 to +0.183 ns (ff) | same |
| PHY clock pin against its flops | within 0.1 ns | 0.072 ns (ss), 0.034 ns (ff) | same |
| PHY interface slack | ≥ 0 | transmit setup +8.112 (ss), transmit hold +0.119 (ff), receive setup +8.742 (ss), receive hold +0.515 (ff) ns | `make phy-interface` on the final top |
| static drop at the PHY's supply pins | ≤ 32 mV | 27.5 mV (sign-off's run), 30.62 mV (own run at default activity) | same |
| flat timing across both levels | ≥ 0 | func ss **−0.107 ns** setup (23 endpoints, the paths that sign-off reads; −0.335 ns on top-8-r6 through the scan input's detour); hold met in both modes at ss and ff (+0.043 ns at ff); every path between the levels meets (router to top +1.763 / +0.780 ns setup / hold at ss) | `make flat-timing` on top-8-r13 |

## Open items

Each stands in `signoff/pending` where sign-off judges it.

- Top setup at ss: −0.107 ns over 23 endpoints (top-8-r13), from −0.169 ns over 19 on top-8-r6:
  paths from `u_injection1.pointer[0]` (5 endpoints, −0.107 ns) and from the head-valid
  register of `u_injection2`'s core 3 (18, −0.100 ns) through the fire buffers. The second ECO
  gives both registers clock cells of their own nearer their group's root; the second is a port
  register, now 0.464 ns before the port registers' mean (at most 0.5), so its clock may not go
  earlier. The repair read +0.173 ns by its own view, which estimates the nets it changes from
  placement at typical RC; on the long nets the extracted resistance was two to three times that
  estimate.
- Slew at ss: 25 pins up to 0.944 ns (0.75) on top-8-r13, from 92 on top-8-r6: the second ECO
  splits each net over the limit in the first ECO's extraction along its routed wire (one
  `buf_12` per 700 um, off the blocks); what remains are nets over the limit only after the
  second ECO's own changes, and antenna diodes added after its repair. On top-8-r6 the slow nets
  ran 1.1 to 1.9 mm of wire, mostly met1 and met2 round the routers, for 0.6 to 1.3 mm between
  their pins. The straight-line split of the third ECO's first form put a buffer beside a router
  on top-8-r6 (top-8-r6-eco3), the wire behind it went round the router on met1 and met2, and
  the AXI read path lost 0.4 ns; this record first blamed the flow's mixed-corner timing of
  `clk_axi` for that.
- Clock port skew is met on top-8-r13 (0.464 ns). The trials that hung registers directly on a
  tree level (top-8-r7, top-8-r8) met it too, but broke the clock slew limit at tt (375 ps) and
  setup; each moved register now has a cell of its own.
- The installed OpenROAD stopped four trials of the second ECO. GRT-0183 (heap underflow in the
  global router's maze routing) stopped the incremental global route after the repair in
  top-8-r9 and top-8-r11, both right after it dropped a clock net's non-default rule for
  congestion; a fresh global route after it stopped in top-8-r11 (GRT-0172). The tap nets now
  lose that rule before the repair (top-8-r12, top-8-r13). top-8-r10 and top-8-r12 stopped in the
  detailed route after the first antenna round (DRT-0206): a net that had lost its diodes and
  wire for the round (`net16330`, `request_address[1]`) was left with pins unconnected, and the
  rebuild of commit `b7bb7c5` from an empty clone stopped in its first ECO's route the same way.
  The antenna rounds no longer take diodes off (`ECO_ANTENNA_STRIP`, off by default; top-8-r13
  passed the antenna check without it). The cause of DRT-0206 is not found, and a net that the
  flow's repair cannot mend while it carries diodes (GRT-0243, one net on top-8-r4) would now
  stay a violation.
- Flat timing reads −0.107 ns on top-8-r13, the paths that sign-off reads; on top-8-r6 it read
  −0.335 ns on the func-mode check of `i_scan_in[3]`, whose buffers ran 2.7 mm west of the port
  and back, which the second ECO now removes.
- Attempts that are recorded and not used: top-8-r3 (output delay cells before the port buffer,
  with a changed clock group and a 0.4 ns margin: setup −0.577 ns and new input hold misses) and
  top-8-r4 (the output cells alone: hold met, setup −0.228 ns, one antenna net), top-8-r6 (the
  record before top-8-r13: setup −0.169 ns, slew 92 pins, port skew 0.519 ns), and the trials of
  the second ECO's newer edits, top-8-r7 to top-8-r12, in `runs/spike_fabric_routing.rst`.
- The ECO route of top-8-r6 crashed twice in the flow's tools after diodes were removed in the
  session (a hole in the diode names; renamed diodes between two detailed routes) and once on an
  edit of its script while it ran. The scripts then detached diodes in place and removed them
  after the last detailed route (a step that is now off, above). The sites of the removed diodes were left empty, which cut a row's
  n-well and failed LVS in the first whole sign-off run of top-8-r6; the free sites are now
  filled again in a session of their own (`flow/common/eco_fill.tcl`, 26 cells on top-8-r6).
  The record is in `runs/spike_fabric_routing.rst`.
- Routers' clock pins. The routers' registers arrive 0.51 to 0.52 ns (ss) and 0.11 ns (ff) after
  the mean of the top's registers (top-8-r13, `make clock-report`, report only; 0.55 ns on
  top-8-r6). Flat timing meets every path between
  the levels; the cause of the offset is not traced.
- The first ECO run (top-8-eco) repaired with the extracted parasitics loaded, under which the
  nets it made had none, and made setup −4.152 ns and 840 slew violations. The first ECO now
  estimates from global routes, and the second keeps the extraction and estimates only the nets
  it changes. Each ECO's detailed route also rerouted about a quarter of the untouched nets
  (6,655 of 23,791 in top-8-r2).
- The second ECO's clock and scan input edits name cells of the first ECO's layout; on a layout
  built otherwise they stop the run rather than edit it (the scan input edit was seen to stop on
  top-8-r6's layout).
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
make top-eco2            # second repair: AXI port delays, clock and scan input edits, slew splits (eco2)
make top-eco3            # a third repair with slew splits (variant eco3), not yet in the chain
make clock-report        # insertion, skew and the clock rules of both levels
make phy-interface       # PHY interface slack at ss and ff and the drop at its supply pins
make flat-timing         # both levels flat with extracted parasitics, ss and ff, both modes
make scan-shift-router   # scan shift simulation through the router's chains (-top for the top)
make xcheck              # four-state reset simulation of the RTL and netlists
```

The test command is `make ci`, which `.ci/run` calls. Builds go to `build/`.
