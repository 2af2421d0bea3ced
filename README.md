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

The picture is the GDS of the routed top after its ECO (top-8-eco2, `make top-layout-picture`):
routers in the middle row, tables above and below, the PHY (an empty black box) at the east edge
above the notch, and the top's logic in the bands between. The placed top is in
`runs/spike_fabric_placed.png` and the routed router in `runs/spike_router_routed.png`.

## Status

The design is **not signed off**. The router partition passes a whole `signoff run` (SIGNOFF
PASS). The top is routed to GDS for the first time in this round and has a whole `signoff
run` with `--record` (**SIGNOFF FAIL**: 28 checks pass; electrical fails, slack and clocks are
open). DRC, LVS, antennas, IR drop, power, equivalence with the RTL and the synthesized
netlist, gate simulation, crossings, mutants and the bench pass there. What fails is setup at
ss (−0.552 ns), hold of the AXI ports (outputs at tt and ff, inputs in the shift mode), slew at
ss on 272 pins, one port register's clock arrival and clock slew at tt; `signoff/pending` lists
each. The slew misses were not on the pending list when the run started; with the present list,
`signoff run --only slack,electrical,clocks` on the same layout finds all three open. RTL freeze stands at commit `813cfa3` (below).

Figures name their run. "CI rehearsal" is `.ci/run` in a fresh clone of commit `d574e54` with
an empty HOME (passed in 22 minutes). "Router sign-off" is `signoff run signoff/spike_router.toml
--record` on the router built by the flow files of commit `fa98e16` (run 7 in
`runs/spike_router_depth28.rst`). "Top sign-off" is `signoff run signoff/spike_fabric.toml
--record` on top-8-eco2 of `runs/spike_fabric_routing.rst`: the top routed by `make top-final`
with the flow files of commit `598b654`, then repaired by the ECO scripts of this README's
commit (`make top-eco`, run by hand in the variant folder `eco2` and moved to `eco`). "Top
flow" is the flow's own report of that route (top-8). Own checks ran on the same layout.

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
| top setup, every mode and corner | ≥ 0 | **−0.552 ns** at ss, func (106 endpoints, TNS −18.9 ns); −0.895 ns before the ECO | top sign-off; top-8 |
| top hold, every mode and corner | ≥ 0 | **−0.690 ns** at ff (AXI outputs, 39 ports), **−0.259 ns** at ss in the shift mode (AXI inputs, 57 endpoints); the other endpoints met | top sign-off |
| top slew | 0.75 ns | **1.029 ns** at ss, 272 pins | top sign-off |
| top static drop | 2% (32 mV) | 27.49 mV (1.72%) | top sign-off |
| channels between routers | ≤ 40 um | 39.56 um | `scripts/check_floorplan.py` on the final top (21 of 21 pass) |
| top outline | band of about 3:1, notch a fifth by half | 4,830 × 1,686.4 um (2.86:1), notch 966 × 843.2 um | same |
| read register before its SRAM clock pin | ≥ 0.2 ns at ss and ff | met at every table: 0.478 ns (ss) and 0.075 ns (ff) beyond the rule | `make clock-report` on the final top |
| top port registers around the mean | sign-off's 500 ps | **−0.262 to +0.524 ns** (ss), −0.101 to +0.223 ns (ff) | same |
| PHY clock pin against its flops | within 0.1 ns | 0.070 ns (ss), 0.033 ns (ff) | same |
| PHY interface slack | ≥ 0 | transmit setup +8.112 (ss), transmit hold +0.119 (ff), receive setup +8.742 (ss), receive hold +0.516 (ff) ns | `make phy-interface` on the final top |
| static drop at the PHY's supply pins | ≤ 32 mV | 27.49 mV (sign-off's run), 30.57 mV (own run at default activity) | same |
| flat timing across both levels | ≥ 0 | func ss −0.552 ns setup (as sign-off); every path between the levels meets (router to top +1.801 / +0.778 ns setup / hold at ss) | `make flat-timing` on the top sign-off |

## Open items

Each stands in `signoff/pending` where sign-off judges it.

- Top setup at ss: −0.552 ns over 106 endpoints after the ECO (the AXI read path into the
  register file and the injection fire buffers), from −0.895 ns over 210 on the flow's layout.
  The ECO's repair estimates from global routes, which read −1.13 ns where sign-off read
  −0.895 ns on the flow's layout, and its setup repair stopped at −0.099 ns by that estimate.
- AXI hold. Outputs miss the controller's latest capture (minimum output delay −1.0 ns) by up to
  0.491 ns at tt and 0.690 ns at ff on 39 ports; in the shift mode the AXI inputs, which the
  tester drives at 0 ns, miss hold into the `clk_axi` registers by up to 0.259 ns at ss. The
  flow leaves hold to and from `clk_axi` to sign-off, because with both corners loaded OpenSTA
  gives `clk_axi` the slow corner's latency at the fast one; the ECO does the same. A hold
  repair of these ports in a session with one corner loaded is the next step.
- Slew at ss: 272 pins up to 1.029 ns (0.75). The ECO's estimate saw 36 violations where
  sign-off's extraction at maximum RC sees 272; most are on nets loaded by antenna diodes.
- Clocks: one port register of `u_injection1` arrives 0.528 ns after the mean at ss (0.5), and
  10 clock pins of `u_table4`'s read registers see 152.7 ps of slew at tt (150), on a leaf that
  the tree builder spread over 500 um along the table. Clock skew is 0.841 ns at ss over 4,063 registers.
- Routers' clock pins. The routers' registers arrive 0.55 ns (ss) and 0.11 ns (ff) after the mean
  of the top's registers (`make clock-report`, report only). Flat timing meets every path between
  the levels; the cause of the offset is not traced.
- The first ECO run (top-8-eco) repaired with the extracted parasitics loaded, under which the
  nets it made had none, and made setup −4.152 ns and 840 slew violations. The ECO now estimates
  from global routes. Its detailed route also rerouted about a quarter of the untouched nets
  (6,004 of 23,994 in top-8-eco2).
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
make signoff             # both levels to GDS, the top's ECO, whole sign-off runs and the
                         # project's own checks
make views               # hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/views
make router-abstract     # the router to GDS and its abstract; router-place, -cts, -route before it
make top-cts             # the top through its clock tree, on the router's views (top-final: to GDS)
make top-eco             # repair of the routed top and its final layout (flow variant eco)
make clock-report        # insertion, skew and the clock rules of both levels
make phy-interface       # PHY interface slack at ss and ff and the drop at its supply pins
make flat-timing         # both levels flat with extracted parasitics, ss and ff, both modes
make scan-shift-router   # scan shift simulation through the router's chains (-top for the top)
make xcheck              # four-state reset simulation of the RTL and netlists
```

The test command is `make ci`, which `.ci/run` calls. Builds go to `build/`.
