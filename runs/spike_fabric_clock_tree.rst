Top: placement on the router's views, clock tree and routing attempts
=====================================================================

The top was placed again on the router's own views (its LEF and one Liberty per corner from
``make router-abstract``), given its clock tree and tried in global routing. Three runs decided
the outline, the channels, the scan order and the clock tree. Figures that involve the tables
rest on the typical-only SRAM model and are estimates. No run reached a routed layout.

Run 1: the first outline of 4,830 × 1,610 um
--------------------------------------------

Placed on the real views, the top had -0.04 ns of setup slack at ss with ideal clocks.

The flow's tree builder took the four routers and the AXI clock gate as macro sinks on one tree
and balanced it against the registers by delaying it::

    [INFO CTS-0011]  Clock net "i_clk" for macros has 5 sinks.
    [INFO CTS-0036]  inserted 21 delay buffers

The gate and the routers then got their clock 5.5 ns after the registers, and setup failed by
5.549 ns on 1,734 endpoints, from the AXI slave into the register file. We stopped that run and
held the routers, the gate, the SRAM clock pins and the PHY clock pin off the tree, to hang each
on the tree net whose arrival suited it. Setup then came to +0.027 ns after repair. The clock
report (``make clock-report``, placement parasitics) read:

==============  =======================  ==========  ==========================
corner          registers min/mean/max   skew        port registers from mean
==============  =======================  ==========  ==========================
ss_100C_1v60    5.104 / 5.808 / 6.520    1.416 ns    -0.402 / +0.427 ns
ff_n40C_1v95    2.080 / 2.316 / 2.608    0.527 ns    -0.151 / +0.163 ns
==============  =======================  ==========  ==========================

The PHY clock pin arrived 0.93 ns before its flops at ss, and 11 of 16 table clock pins failed
the read-register rule at ff. The sinks hung on the trunk had loaded it with millimetre wires.

Global routing did not converge. After 30 extra iterations the router dropped the non-default
rule of one clock net and started again, net by net, and we stopped it after 45 minutes. A probe
with the rules cleared and three iterations gave::

    Total          1394188        511139           36.66%            14 / 15 / 86674

Of the first 20,000 congested cells, 17,900 had no capacity at all: wires of long east-west
nets ran straight over the routers, where only met5 is free, between repair buffers that
placement had put into the 40 um channels (``place15357`` at x = 957 um and ``place15356`` at
x = 1,872 um, on both sides of ``u_router1``). The 73 um bands beside the router row had too few
tracks for the detour.

The PHY interface check on this tree gave a drop of 42.7 mV (vccd1) and 73.3 mV (vssd1) at the
PHY's supply pins against 32 mV. The 5 um met4 pin strap alone lost 26 mV, and a core-grid vssd1
strap under the vssd1 landing strap split the solver's current path.

Changes after run 1
-------------------

- Outline 4,830 × 1,686.4 um: bands of 110.7 um, the notch at exactly half the height on the row
  grid (specification, section Floorplan).
- The channels between the routers and the strip west of ``u_router0`` are blocked for cells.
- PHY supply pins 20 um wide, and the landing straps cleared of the other net's met4, via stacks
  and pads.
- The clock tree of the specification (section Clock tree): our own trunk and H, the flow's tree
  builder only below the five group roots, and every held pin timed into place.

Run 2: blocked channels
-----------------------

Placement gave -0.41 ns of setup slack at ss. The clock tree balanced its five groups within
0.07 ns and the routers within 0.15 ns of their targets. Two faults of our own showed up:

- The blocked channels kept their rows, and the taps that we removed from them left 2.6% of the
  rows more than 15 um from a tap, against 2% (``signoff run --early``, item
  ``placement:tapped_rows``). The rows in the channels are now removed with their taps.
- The PHY check stopped on ``PSM-0069``: the removed met4 segments had left met2 and met3 pads of
  their via stacks unconnected. Those pads now go with them.

Global routing probes on this placement, five iterations each, with the scan chains stitched
again in a session of ours where the row shows it:

=======================================================  ============
probe                                                    overflow
=======================================================  ============
as placed, flow's layer adjustments (0.6/0.45/0.2/0.15)  59,238
scan chains in rows, same adjustments                    43,498
scan chains in rows, adjustments 0.3/0.25/0.1/0.1         30,904
scan chains in rows, no adjustment, 15 iterations        14,582
=======================================================  ============

The top's scan chains had run north-south in 10 um columns through bands that held flops on both
sides of the router row, so they crossed the routers at almost every step. They now run in rows
(``SCAN_SWEEP = rows``). Even with no layer adjustment, 320 nets still cross the router row
north-south over a router, where met2 and met4 are blocked: the lookup address and read data of
each south table, the south cores' fire ports into the injection units of the north band, and
their repair buffers, which placement puts straight above and below each other.

Run 3: rows removed from the channels, scan chains in rows
----------------------------------------------------------

This is the top of record (``make top-cts``, figures read from its reports and by our own checks
on ``4_cts.odb`` with placement parasitics). The flow-only hold exception below was added to the
SDC after placement. Placement repairs no hold, so we kept the placed database and ran the
clock tree stage again rather than synthesis and placement.

Placement. Worst setup slack +0.01 ns at ss with ideal clocks, TNS 0. The four scan chains hold
1,043 top flops each and total 203 mm between flops (292 mm in run 1).

Clock tree. Before balancing, the five groups arrived at 7.891, 7.937, 7.283, 7.922 and
7.579 ns (ss). Stages brought them within 0.07 ns, the routers within 0.07 ns of their targets,
and the AXI gate and the PHY pin to their registers::

    clock sinks: group means 7.891 7.937 7.283 7.922 7.579 ns before balancing
    clock sinks: 4063 registers, mean arrival 7.926 ns at ss
    clock sinks: u_phy/clk on clkbuf_4 from clknet_3_5__leaf_clock_group_corner_net, -0.006 ns from its flops' mean

``make clock-report``:

=====================================  ========================  ========================
figure                                 ss_100C_1v60              ff_n40C_1v95
=====================================  ========================  ========================
clk registers min / mean / max         6.998 / 7.581 / 8.114     2.858 / 3.043 / 3.309
clk skew                               1.115 ns                  0.451 ns
port registers from the mean           -0.209 / +0.443 ns        -0.085 / +0.180 ns
clk_axi registers, mean and skew       7.597 ns, 0.014 ns        2.995 ns, 0.008 ns
routers' registers against the mean    +0.020 to +0.033 ns       -0.113 to -0.104 ns
worst table read-register margin       0.543 ns                  0.044 ns
PHY pin against its flops              within 0.040 ns           within 0.022 ns
=====================================  ========================  ========================

The read-register margin is what is left after the rule's 0.2 ns, so every table meets it at
both corners, by 44 ps at ff. The whole insertion is long, since the trunk runs 3.7 mm from the
pin to the far column at about 1 ns a millimetre.

Repair after the tree. Setup came to +0.208 ns at ss in the flow's estimate, with 508 hold
buffers. Two repair attempts stalled first on hold misses of 4.1 ns into the AXI registers and
2.7 ns from them along the scan chains::

    0 |       0 |       0 |            0 |    +0.0% |  -4.097 | -737.396 | u_axi_slave.o_request_data[6]$_DFFE_PP_/SCD

With both corners loaded, OpenSTA gives ``clk_axi`` the slow corner's latency up to its gate at
the fast corner too. The flow's SDC session now leaves hold to and from ``clk_axi`` to sign-off,
which times one corner at a time; the mode files never set that exception. In the first run the
gate hung near the root, and the same effect made the flow insert 492 hold buffers.

Checks on this tree:

- ``make phy-interface``: transmit setup at least +7.880 ns (ss), transmit hold at least
  +0.125 ns (ff), receive setup at least +8.730 ns (ss), receive hold at least +0.531 ns (ff).
  The drop at the PHY's supply pins is 30.97 mV on vccd1 and 31.17 mV on vssd1 against 32 mV,
  at 258.6 mW with OpenSTA's default activity.
- ``signoff run --early`` on ``4_cts.odb``: lock, sdc, constrained, exceptions and placement (the
  tap rule) pass, SIGNOFF PARTIAL.
- ``make scan-shift-top``: all four chains shift through the top and the four routers,
  SCAN SHIFT TOP PASS.
- ``make xcheck``: no control output is unknown after reset, on the RTL and on the synthesized
  netlists of both levels (XCHECK PASS, 25 s).
- ``scripts/check_floorplan.py``: 21 of 21 pass (outline 2.86:1, notch, channels 39.56 um,
  tables, PHY halo and corridor, pin sides, chains and scan coverage).

Global route. Probes of five iterations with the flow's layer adjustments:

=========================================================  ============
database                                                   overflow
=========================================================  ============
``3_place.odb``                                            41,991
``4_cts.odb``, with the tree's non-default rules cleared   47,881
=========================================================  ============

With the rules kept, the probe on ``4_cts.odb`` dropped them one clock net at a time, as in run
1, and we stopped it.

The overflow has the same cause as in run 2: nets that cross the router row north-south over a
router. We did not start the flow's global route, which would not converge.

Not done, and why
-----------------

- No routing, GDS, extraction, whole sign-off run, flat timing or final PHY and drop figures for
  the top: global routing overflows.
- The next step is to let the top route north-south over the routers on met4, whose own met4 is
  32% used, with an abstract that blocks only the router's met4 shapes, and to give the south
  tables' read paths and the south fire ports their own track budget in the channels.
- The drop at the PHY pins passes by under 1 mV with default activity on placement parasitics;
  the workload's activity and the routed grid decide it.
- The port registers spread to +0.443 ns from the mean at ss, against sign-off's 500 ps.

Split injection: first tree (cts-side-1)
----------------------------------------

The tree of placement top-side-5 with the clock scripts of commit ``7ae4bf4``: nominal arrivals
(the middle of early and late with the derates), the router's insertion from its own sign-off
(2.455 ns at ss), the last stage of each chain sized to land nearest its target, and leaf
clusters of at most 12 registers within 40 um. The routers' pins, on their column nodes with no
stage, would have put the routers' registers at 7.540 ns, after every group, so every group was
delayed to them::

    clock sinks: group means 6.421 6.767 6.604 6.766 6.621 6.954 6.560 6.997 7.081 ns before balancing, routers' registers 7.540 ns at the earliest
    clock sinks: 4903 registers, mean arrival 7.592 ns at ss
    clock sinks: u_router0_clock with 1 stages, 5.270 ns for a target of 5.137 ns

``make clock-report`` rows at the tree stage (placement parasitics, one corner a session):

====================================  ===================================
row                                   ss
====================================  ===================================
clk registers, min / mean / max       7.143 / 7.622 / 7.946 ns (skew 0.803)
clk_axi registers, mean               10.210 ns
port registers from the mean          −0.437 to +0.314 ns (clk)
table read registers, margin          0.595 to 0.692 ns, all met
PHY balance, worst                    0.036 ns, met
routers' registers to the mean        +0.097 to +0.128 ns (0.54 to 0.56 on top-8-r13-eco5)
====================================  ===================================

Two faults of the new scripts showed:

- The routers' pins took one stage each for 0.05 ns that they missed, and the smallest stage
  put them 0.13 ns late. A chain now takes a stage only for more than 0.1 ns.
- The AXI registers stood 2.6 ns after the top's (10.210 against 7.622 ns), and the repair
  after the tree ended at −1.758 ns on paths from ``clk_axi`` into the register file (619 end
  points). OpenSTA traces ``clk_axi``'s early arrival from the clock port and its late one
  through the gate's enable register: 4.518 and 10.748 ns at one AXI register at ss. The middle
  of the two is no measure of this clock, so the gate's chain aimed the AXI registers at the
  top's mean with a nominal figure 2.6 ns short of the report's. The gate is balanced by late
  arrivals again, as before the change.

The tree was rebuilt with both fixes (next run).

Split injection: rebuilt tree (cts-side-2)
------------------------------------------

The same placement with the clock scripts of commit ``8f9f08f``. No router pin took a stage, and
the AXI gate none, now balanced by late arrivals (7.879 ns for a target of 7.959 ns)::

    clock sinks: 4903 registers, mean arrival 7.580 ns at ss
    clock sinks: u_router0_clock with 0 stages, 5.070 ns for a target of 5.126 ns
    clock sinks: u_axi_clock_u_gate_u_gate_clock with 0 stages, 7.879 ns for a target of 7.959 ns

The repair after the tree found 20 end points inside its 0.3 ns setup margin and ended at
+0.230 ns; it put in 450 hold buffers. ``make clock-report``'s rows at the tree stage (placement
parasitics), both ``PASS``:

====================================  =====================  =====================
row                                   ss                     ff
====================================  =====================  =====================
clk registers, min / mean / max       7.152 / 7.619 / 7.867  2.864 / 3.029 / 3.131
clk skew                              0.715 ns               0.266 ns
clk_axi registers, mean               7.505 ns               2.960 ns
port registers from the mean (clk)    −0.425 to +0.201 ns    −0.151 to +0.086 ns
table read registers, least margin    0.595 ns               0.123 ns
PHY balance, worst                    0.036 ns               0.016 ns
routers' registers to the mean        −0.078 to −0.099 ns    −0.126 to −0.135 ns
====================================  =====================  =====================

The routers' registers now sit within 0.14 ns of the top's mean at both corners, where they
were 0.54 to 0.56 ns (ss) after it on top-8-r13-eco5. With nothing failing at the tree stage,
the clock report's pending row for it is removed. The AXI port plan on this tree asked for 178
``dlygate4sd3_1`` cells on 107 ports (the largest of six plans per port: 110 cells at ff in the
func mode, 68 at ff in the shift mode).
