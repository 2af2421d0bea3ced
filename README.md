# Amphipod-RTR

Amphipod-RTR is the multicast spike router fabric of a 16-core neuromorphic inference chip in
sky130hd at 80 MHz. Four copies of a hardened router partition (`spike_router`) sit in a
west-east row inside the top level (`spike_fabric`), which holds eight 512 × 32 routing tables
(`sky130_sram_2kbyte_1rw1r_32x512_8`), the link PHY (a black box), the injection units, the edge
merge and split trees, four lanes of link framing with PRBS7 test logic, tick control and an
AXI4-Lite slave. Neuron cores report fired neurons, the injection looks up each neuron's routing
entry, and the routers deliver every spike to the cores in its bitmap, X first, then Y, with
chained copies along X.

![Placed top level](runs/spike_fabric_placed.png)

The picture is the placed top of top-6 (`make top-picture`): routers in the middle row,
tables above and below with their port-0 registers (yellow) in the strips at the die edges, the
PHY at the east edge above the notch, and the units of the top in the bands between. The routed
router is in `runs/spike_router_routed.png`.

## Status

The design is **not signed off**. The router partition passes a whole `signoff run` (SIGNOFF
PASS) with six met4 corridors that let the top's nets cross it. The top is placed with its
designed clock tree and its global routing ends without overflow (42,055 on the same outline
before this round); its detailed routing was still running when this README was written, so the
top has no routed layout, GDS, extraction, whole sign-off run or flat timing yet. RTL freeze
stands at commit `813cfa3` (below).

Figures name their run. "CI rehearsal" is `.ci/run` in a fresh clone of commit `d574e54` with
an empty HOME (passed in 22 minutes). "Router sign-off" is `signoff run signoff/spike_router.toml
--record` on the router built by the flow files of commit `fa98e16` (run 7 in
`runs/spike_router_depth28.rst`). "Top run" is top-7 of `runs/spike_fabric_routing.rst`, `make
top-final` with the flow files of commit `2827e14`, which had reached detailed routing. The
next commit took out the options that let global routing end congested (`-allow_congestion` and
the hook that passed it to the flow's incremental routes), since top-7 ended without overflow.
"top-6" is the same run before the north tables moved 0.94 um (commit `ea89922`). "Earlier top
run" is `make top-cts` of commit `13d1533` (top-3).

| target | limit | measured | from |
|---|---|---|---|
| spike rate, 16 cores firing | ≥ 320 M/s | 320.0 M/s | CI rehearsal, bench at both levels |
| core pin to far-core delivery | ≤ 12 cycles | 11 | CI rehearsal, `+test=latency` |
| hop per router | exactly 2 cycles | 2 | same |
| router port to first lane word at the PHY | ≤ 5 cycles | 4 (lane 3: 2) | same |
| line and branch coverage | ≥ 90% | 100% and 100% at both levels | CI rehearsal |
| mutants caught, router's draw | ≥ 85% and 70% | 28 of 30, 20 of 20 | CI rehearsal |
| mutants caught, top's draw | ≥ 85% and 70% | 30 of 30, 19 of 20 | CI rehearsal |
| router cells at the first synthesis | nearest 15,000 within depth 12–28 | 14,942 at depth 28 | `make router-sizes` |
| router utilization, routed | 50 ± 2% | 49.3% | router sign-off run, `scripts/check_floorplan.py` |
| router setup and hold, every mode and corner | ≥ 0 | +0.618 ns (ss), +0.047 ns (ff) | router sign-off |
| router static drop | 1% (16 mV) | 0.33 mV | router sign-off |
| router DRC, LVS, antennas | clean | clean | router sign-off |
| channels between routers | ≤ 40 um | 39.56 um | `scripts/check_floorplan.py` on top-6's `4_cts.odb` (21 of 21 pass) |
| top outline | band of about 3:1, notch a fifth by half | 4,830 × 1,686.4 um (2.86:1), notch 966 × 843.2 um | same |
| placed setup slack at ss, top | ≥ −0.6 ns | +0.03 ns (TNS 0) | top run, placement report |
| read register before its SRAM clock pin | ≥ 0.2 ns at ss and ff | met at every table: 0.570 ns (ss) and 0.108 ns (ff) beyond the rule | top run, `scripts/clock_report.tcl` on `4_cts.odb` |
| top port registers around the mean | sign-off's 500 ps | −0.229 to +0.196 ns (ss), −0.097 to +0.091 ns (ff) | same |
| PHY clock pin against its flops | within 0.1 ns | **0.122 ns off at ss** for a transmit and a receive register of lane 2; within 0.053 ns at ff | same |
| PHY interface slack | ≥ 0 | transmit setup +7.880 (ss), transmit hold +0.125 (ff), receive setup +8.730 (ss), receive hold +0.531 (ff) ns, estimate on placement parasitics | earlier top run, `make phy-interface` |
| static drop at the PHY's supply pins | ≤ 32 mV | 30.97 mV vccd1, 31.17 mV vssd1 (estimate: placement parasitics, default activity) | same |
| top routing, GDS, sign-off, flat timing | specification | not reached: global routing without overflow, detailed routing unfinished; the flow's global-route report gives −1.13 ns setup (TNS −132.5 ns) at ss, with no repair after global routing | top run, `runs/spike_fabric_routing.rst` |

## Open items

Each stands in `signoff/pending` where sign-off judges it.

- Top routing. The top's global routing went from 42,055 of overflow to none in this round, by
  four changes (see `runs/spike_fabric_routing.rst`): the router keeps six met4 corridors of
  47.6 um free for the top's 506 nets between its bands; each column's clock has a north and a
  south group, the south one fed down a corridor, so that no leaf tree spans a router; the
  router row sits ten rows south of the middle, which gives the north band, where every bus into
  the PHY corner runs, 137 um; and the north tables align their port-0 edge, not their read
  edge, 0.8 um past a line of the routing grid (189 of overflow remained on that edge before).
  Detailed routing of the top run had not finished when this README was written. Hence no top
  GDS, extraction, whole `signoff run`, flat timing or final PHY and drop figures.
  `signoff/pending` lists every check that this leaves failing.
- Top timing after global routing. The flow's repair after global routing worked for over 15
  minutes in top-6 at −0.30 ns against its 0.3 ns setup margin (the injection of column 1)
  without gaining, so the top now skips it (`SKIP_INCREMENTAL_REPAIR`) and repairs slew and
  capacitance only. The flow's global-route report of the top run gives −1.13 ns of setup slack
  at ss (TNS −132.5 ns). The flow's clock-tree report of top-6 gave −3.09 ns where the flow's own
  repair, with the port budgets of the built tree, ended at +0.166 ns, so part of this figure may
  be the report session's budgets; neither was traced. Setup repair is left to the routed layout.
- Routers' clock pins. In the top run the routers' registers arrive 0.51 to 0.52 ns (ss) and
  0.10 ns (ff) after the mean of the top's registers (`make clock-report`, report only), against +0.03
  ns in the earlier top run. `clock_sinks.tcl` places a router's pin by the late arrival and
  the router Liberty's clock tree path, and the report compares nominal arrivals with the
  router's sign-off mean; which of them moved was not traced.
- PHY balance. A transmit and a receive register of lane 2 are 0.122 ns from the PHY clock pin
  at ss (rule 0.1 ns) in the top run's tree (0.175 ns for a receive register in top-6).
- Top clock skew. `clk` spreads 0.522 ns at ss over 4,063 registers in the top run (0.798 ns in
  top-6, 1.115 ns in the earlier top run).
- AXI output hold against the latest controller clock (second review, case 4): the flow's
  session leaves hold from and to `clk_axi` to sign-off, because with both corners loaded it sees
  misses that one corner does not show. No single-corner hold figure of the AXI ports exists yet.
- The drop at the PHY's supply pins passes by under 1 mV on placement parasitics with default
  activity, on the earlier top run; the routed grid and the workload decide it.
- The routers' met4 corridors put top-level wires over the routers' met3. Neither level's
  extraction sees the coupling between them, and flat timing with the two SPEFs will not either.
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
make signoff             # both levels to GDS, whole sign-off runs and the project's own checks
                         # (the top's detailed routing has not yet been seen to finish)
make views               # hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/views
make router-abstract     # the router to GDS and its abstract; router-place, -cts, -route before it
make top-cts             # the top through its clock tree, on the router's views (top-final: to GDS)
make clock-report        # insertion, skew and the clock rules of both levels
make phy-interface       # PHY interface slack at ss and ff and the drop at its supply pins
make flat-timing         # both levels flat with extracted parasitics, ss and ff, both modes
make scan-shift-router   # scan shift simulation through the router's chains (-top for the top)
make xcheck              # four-state reset simulation of the RTL and netlists
```

The test command is `make ci`, which `.ci/run` calls. Builds go to `build/`.
