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

The picture is the GDS of the routed top after its fifth ECO (top-8-r13-eco5, drawn by the
recipe of `make top-layout-picture`):
routers in the middle row, tables above and below, the PHY (an empty black box) at the east edge
above the notch, and the top's logic in the bands between. The placed top is in
`runs/spike_fabric_placed.png` and the routed router in `runs/spike_router_routed.png`.

## Status

Both levels pass a whole `signoff run` (SIGNOFF PASS). The router partition is signed off as
before. The top, routed to GDS and repaired by five scripted ECO rounds, passed its whole
`signoff run --record` on top-8-r13-eco5 (SIGNOFF PASS, 31 checks pass; frozen, faults and record are not applicable there, and the record check wrote the top's rows of `runs/signoff.csv`): setup +0.074 ns at ss, hold
+0.052 ns at ff, no pin over the slew limit at any corner, DRC, LVS, antennas, clocks (port skew
and clock slew included), IR drop, power, equivalence with the RTL and the synthesized netlist,
gate simulation, crossings, mutants and the bench. The project's own checks pass on the same
layout except the clock report's row for the tree before routing (open items). A rebuild of
the chain by `make signoff` from an empty build folder ran to the end, but its top misses setup
by 0.123 ns (SIGNOFF FAIL on slack alone; below and open items), so the signed-off top is not
yet what the repository rebuilds. RTL freeze stands at commit `813cfa3` (below).

Figures name their run. "CI rehearsal" is `.ci/run` in a fresh clone of commit `186fc71` with
an empty HOME (passed in 30 minutes beside a rebuild; the mutant and coverage figures are the
same as in the rehearsal of commit `d574e54`). "Router sign-off" is `signoff run signoff/spike_router.toml
--record` on the router built by the flow files of commit `fa98e16` (run 7 in
`runs/spike_router_depth28.rst`). "Top sign-off" is `signoff run signoff/spike_fabric.toml
--record` on top-8-r13-eco5 of `runs/spike_fabric_routing.rst`: the top routed by `make
top-final` with the flow files of commit `598b654` (top-8), repaired by `make top-eco`
(top-8-eco2), by the second ECO with its clock taps, scan input edit and slew splits (top-8-r13:
scripts of commit `a8ca813`, with the clock taps' nets losing their non-default rule in a trial
script after the edits, where `eco_clock.tcl` now does it during them, and a route with the
diode step of the antenna rounds skipped, now that script's default), then by `make top-eco3`,
`make top-eco4` and `make top-eco5` with this commit's rules and scripts (each round ran before
the options of the rounds after it were added; they are off for it, and the rules' present form
gives the same commands, compared with `make --eval`). Own checks ran on the same layout.

Rebuilds from an empty clone: `make signoff` of this commit's chain has run to the end in a
clone with an empty build folder, and rebuilds every result from committed files, but the top
that it rebuilds does not pass sign-off. The clone was made of commit `8dac454` and started with
`make -k signoff`; it was stopped by the end of a session in the second ECO's route and brought
to commit `09deb53` (a fast-forward; no flow file has changed since), where its
targets ran again in the same build folder: `make signoff` in three steps (`runs/spike_fabric_routing.rst`,
"Rebuild from an empty clone"). The router passed its whole sign-off again (SIGNOFF PASS, 27
checks). The top went through `make top-final` and all five ECO rounds (4 h 23 min for the rounds),
and its whole `signoff run` ended SIGNOFF FAIL on one check, slack: setup −0.123 ns at ss in the
func mode over 22 endpoints: 21 from the head-valid register of `u_injection1.g_core[1]`'s fire
buffer and one AXI path from `clk_axi` into the register file (−0.10 ns in an own OpenSTA session
with sign-off's SPEF). The other 30 checks pass, DRC (0 results), LVS, antennas, slew, clocks (port skew
0.450 ns, clock slew 146.4 ps), IR drop (27.5 mV) and hold (+0.043 ns at ff) among them. The
rebuilt layout is not top-8's: the grid step has changed since top-8 was floorplanned (the
PHY's landing vias), and the second ECO's useful-skew edits, chosen on top-8's layouts, leave
that register on its leaf. The signed-off top is top-8-r13-eco5 (above), whose third to fifth
rounds these rules made one at a time on top-8-r13's layout (its first two by earlier scripts);
the rebuilt top is listed under open items.
Earlier clones of commits `ffab111`, `1ae8762` and `b7bb7c5` stopped where `make` met a failing
check or a fault that later commits removed (`runs/spike_fabric_routing.rst`).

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
| top setup, every mode and corner | ≥ 0 | +0.074 ns at ss, func (−0.107 ns on top-8-r13 after the second ECO, −0.552 ns after the first, −0.895 ns before it) | top sign-off; top-8-r13; top-8-eco2; top-8 |
| top hold, every mode and corner | ≥ 0 | +0.052 ns at ff; the AXI outputs, 7 of which missed by 0.236 ns on top-8-r2, meet | top sign-off |
| top slew | 0.75 ns | met at every corner: worst 0.648 ns at ss, a table's address input (25 pins over on top-8-r13, 272 after the first ECO) | top sign-off; `runs/spike_fabric_routing.rst` |
| top clock port skew and clock slew | 500 ps, 150 ps | port skew 0.463 ns (func, ss); clock slew 147.5 ps at tt | top sign-off |
| top static drop | 2% (32 mV) | 27.5 mV (1.72%) | top sign-off |
| channels between routers | ≤ 40 um | 39.56 um | `scripts/check_floorplan.py` on the final top (21 of 21 pass) |
| top outline | band of about 3:1, notch a fifth by half | 4,830 × 1,686.4 um (2.86:1), notch 966 × 843.2 um | same |
| read register before its SRAM clock pin | ≥ 0.2 ns at ss and ff | met at every table: 0.481 ns (ss) and 0.076 ns (ff) beyond the rule | `make clock-report` on the final top |
| top port registers around the mean | sign-off's 500 ps | −0.458 to +0.420 ns (ss), −0.211 to +0.186 ns (ff) | same |
| PHY clock pin against its flops | within 0.1 ns | 0.072 ns (ss), 0.034 ns (ff) | same |
| PHY interface slack | ≥ 0 | transmit setup +8.112 (ss), transmit hold +0.119 (ff), receive setup +8.742 (ss), receive hold +0.515 (ff) ns | `make phy-interface` on the final top |
| static drop at the PHY's supply pins | ≤ 32 mV | 27.5 mV (sign-off's run), 30.65 mV (own run at default activity) | same |
| flat timing across both levels | ≥ 0 | met: func ss +0.074 ns setup; hold +0.047 ns at ff (inside a router) and +0.325 ns at ss; every path between the levels meets (top to router +1.564 / +0.587 ns, router to top +1.740 / +0.763 ns, router to router +3.714 / +0.956 ns, setup / hold at ss) | `make flat-timing` on top-8-r13-eco5 |

## Open items

Each stands in `signoff/pending` where it has a row.

- The rebuilt top misses setup. `make signoff` in a clone with an empty build folder rebuilt
  the chain to the end (Status), and its top ends SIGNOFF FAIL on slack alone: −0.123 ns at ss
  over 22 endpoints (TNS −0.78 ns), 21 from `u_injection1.g_core[1]`'s head-valid register and
  one from `clk_axi` into the register file; flat timing reads the same −0.123 ns. So the
  hand-off's signed-off top, top-8-r13-eco5, is not what `make signoff` makes from this
  repository today. Two causes are read from that run (`runs/spike_fabric_routing.rst`,
  "Rebuild from an empty clone"); neither is changed in the scripts yet:
  - The second ECO's edits name cells of top-8's layouts. Its useful-skew taps cover the four
    launch registers that missed there; on the rebuilt layout, which differs from the floorplan
    on (the grid step's landing vias), the fifth, `u_injection1.g_core[1]`'s head-valid
    register, launches the worst path of every round from the second on (−0.492, −0.503,
    −0.116 and −0.123 ns after the second to fifth rounds).
  - The repairs' hybrid view is optimistic on nets that they touch across the router row. The
    third round's view read +0.062 ns after its repair, while sign-off then read −0.503 ns. On
    that round's worst path, `scripts/estimate_vs_spef.tcl` reads −0.503 ns with sign-off's SPEF
    and +0.630 ns with the flow's placement estimate: the nets cross the router row four times
    and their routed wires run longer than their Steiner trees (0.264 pF in the SPEF against
    0.155 pF estimated on one of them). The round resized that net's driver, routed the net
    again and made the path 0.164 ns worse. That the resizer times a resized cell's net by the
    estimate in place of the SPEF is inferred from these figures, not traced in its code.
  A trial sixth round, the fourth's repair again on the rebuilt fifth, made it worse (setup
  −0.502 ns over 66 endpoints, 24 slew pins; `runs/spike_fabric_routing.rst`), so more rounds
  of the same repair do not close it.
  By the run times of its steps the whole chain takes about nine hours at the pinned eight
  threads, more than a session; the ECO rounds, the extractions before them and the second
  round's port plan write a key of their inputs' content and are skipped while it holds, so a
  rebuild stopped between two of them goes on from there (seen in that clone). Every key holds
  all of the flow's Tcl scripts, so any edit to one of them runs all five rounds again.
- The clock report of the tree before routing gives 0.122 ns of PHY balance at ss (placement
  parasitics; row `clock_report_cts`); on the routed layout the rule is met (0.072 ns), but
  `make clock-report` fails on that row.
- Closing the top took five ECO rounds, and each round's detailed route moved the wires of
  about a fifth of the nets that it did not touch (5,359 of 25,275 in the fifth, which rerouted
  six nets): a round can put a net that it did not touch over a limit. The third round left 28
  pins over the slew limit on nets other than those it split, the fourth 12 on the routers'
  scan hops, which its own splits had made worse; `runs/spike_fabric_routing.rst` has each
  round's figures. The repair's view gives the paths from `clk_axi` into the register file no
  clock reconvergence credit with both corners loaded (0.443 ns on top-8-r13's worst such path,
  which sign-off passed), so the third and fourth rounds repaired paths that sign-off passes.
- Margins on the signed-off top are small: setup +0.074 ns at ss, hold +0.052 ns at ff, the
  head-valid register of `u_injection2`'s core 3 0.463 ns before the port registers' mean in
  sign-off's port-skew check (at most 0.5), clock slew 147.5 ps at tt (150). The routers' scan outputs carry 0.15 pF of their
  own wire in the router's slow view, about 0.65 ns of slew with nothing outside (0.75), so a
  scan hop between two routers stays near the limit however the top routes it.
- The installed OpenROAD stopped four trials of the second ECO: GRT-0183 (heap underflow in the
  global router's maze routing) in top-8-r9 and top-8-r11, after the router dropped a clock
  net's non-default rule for congestion (the tap nets now lose that rule before the repair), and
  DRT-0206 (a net left open) in top-8-r10 and top-8-r12 after an antenna round that took a net's
  diodes off, as in the rebuild of commit `b7bb7c5`. The antenna rounds no longer take diodes off
  (`ECO_ANTENNA_STRIP`, off by default). The cause of DRT-0206 is not found, and a net that the
  flow's repair cannot mend while it carries diodes (GRT-0243, one net on top-8-r4) would now
  stay a violation; none did in the rounds since.
- Attempts that are recorded and not used: top-8-r3, top-8-r4, top-8-r6 and top-8-r7 to
  top-8-r12 (the second ECO's forms and trials), top-8-r4-eco3 and top-8-r6-eco3 (the third
  ECO's first forms), and the first form of the fifth ECO, in `runs/spike_fabric_routing.rst`.
- Routers' clock pins. The routers' registers arrive 0.54 to 0.56 ns (ss) and 0.11 to 0.12 ns
  (ff) after the mean of the top's registers (top-8-r13-eco5, `make clock-report`, report only).
  Flat timing meets every path between the levels. At the tree stage the offset was 0.51 to
  0.52 ns at ss, which three differences add up to (read from the tree's log and the clock
  report, not tried in a run): the tree script (`clock_sinks.tcl`) took the registers' mean as
  7.319 ns by late arrivals, where the report's nominal mean is 7.019 ns (0.30); it aimed each
  pin at that mean less the router's Liberty clock tree path, 2.377 ns (4.94 ns), and the
  report reads the pins at 5.08 ns nominal (0.14); and the router's own sign-off puts its registers' mean 2.455 ns behind
  the pin, 0.08 ns more than its Liberty says.
- The second ECO's clock and scan input edits name cells of the first ECO's layout; on a layout
  built otherwise they stop the run rather than edit it (the scan input edit was seen to stop on
  top-8-r6's layout).
- The own drop run at default activity reads 32.24 mV at its worst pin anywhere (on `vssd1`; 32 mV is
  the top's share), where sign-off's run with the workload's activity reads 27.5 mV.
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
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset, clock report, flat timing, PHY interface; one diagnostic report (`estimate_vs_spef.tcl`: a path with sign-off's SPEF and with the flow's estimate) |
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
make signoff             # both levels to GDS, the top's five ECO rounds, whole sign-off runs
                         # and the project's own checks
make views               # hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/views
make router-abstract     # the router to GDS and its abstract; router-place, -cts, -route before it
make top-cts             # the top through its clock tree, on the router's views (top-final: to GDS)
make top-eco             # first repair of the routed top (flow variant eco)
make top-eco2            # second repair: AXI port delays, clock and scan input edits, slew splits (eco2)
make top-eco3            # third repair: extracted nets, slew splits over 0.75 ns (eco3)
make top-eco4            # fourth: the same, splitting nets over 0.65 ns (eco4)
make top-eco5            # fifth: slew splits alone, the routers' scan hops joined again (eco5)
make clock-report        # insertion, skew and the clock rules of both levels
make phy-interface       # PHY interface slack at ss and ff and the drop at its supply pins
make flat-timing         # both levels flat with extracted parasitics, ss and ff, both modes
make scan-shift-router   # scan shift simulation through the router's chains (-top for the top)
make xcheck              # four-state reset simulation of the RTL and netlists
```

The test command is `make ci`, which `.ci/run` calls. Builds go to `build/`.
