Top routing
===========

Run top-3 placed the top and built its clock tree, but global routing did not converge: a
five-iteration probe on ``3_place.odb`` left 41,991 of overflow. We traced the nets behind it
through their repair buffers to their logical ends. 506 nets join the north and south bands
across the router row, because every router has its inject port on the north edge and the
south tables, south cores and south merge stages feed it from the south. The router's abstract
blocked met1 to met4 over the whole partition, and met5 runs east-west, so these nets could
cross only in the three 40 um channels, the strip west of ``u_router0`` and the neck. The
second hot spot is the north band east of ``u_router2``, where the buses to the PHY corner
meet the AXI read path and spill over ``u_table6``.

Probes
------

Each probe reads the DEF of top-3's ``3_place.odb`` with a changed router LEF, sets the layer
adjustments and runs five iterations of global routing at four threads. The adjustments are
given for met1 to met5. met4 resource is the derated count that the global router reports.

.. list-table::
   :header-rows: 1
   :widths: 46 22 14 18

   * - router abstract
     - adjustments
     - met4 resource
     - overflow
   * - met1 to met4 blocked (top-3)
     - 0.6 0.45 0.2 0.15 0.15
     - 304,601
     - 42,055
   * - met4 blocked only on the routed router's met4 shapes
     - 0.6 0.45 0.2 0.15 0.15
     - 338,014
     - 28,799
   * - ten corridors of 20 um
     - 0.6 0.45 0.2 0.15 0.15
     - 321,541
     - 28,635
   * - six corridors of 47.6 um
     - 0.6 0.45 0.2 0.15 0.15
     - 330,473
     - 24,007
   * - ten corridors of 20 um
     - 0.3 0.3 0.15 0.1 0.1
     - –
     - 8,750
   * - six corridors of 47.6 um
     - 0.3 0.3 0.15 0.1 0.1
     - 358,180
     - 5,905
   * - ten corridors of 20 um
     - 0 0 0 0 0
     - –
     - 1,258

The router's own met4 covers 12% of its area (1.6 um straps included), but it is spread over
the whole partition in 7,749 rectangles, so an abstract with the real shapes gained only a
seventh of the met4 tracks over the routers. The global router treats a partly covered tile as
blocked. A 20 um corridor gave it about 5 tracks per tile row and a 47.6 um corridor about 14,
so the router now keeps six wide corridors free (see the specification, floorplan). The rest
of the overflow is in the north band, where the router's adjustments of 0.6 on met1 and 0.45
on met2 leave too few tracks. The top takes lower ones from its own global-routing hook.

The probes ran on a placement made with the fully blocked abstract, so they overstate what the
placer leaves once it sees the corridors.

Runs on the router with corridors
---------------------------------

Each run below is the flow's own global route (30 iterations unless the row says otherwise) on
the router of run 7 (``spike_router_depth28.rst``). Overflow is read from the congestion reports
that the router writes every five iterations.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - run
     - change
     - adjustments
     - overflow at iterations 5, 10, 15, 20, 25
   * - top-4
     - placed again on the corridors
     - 0.3 0.3 0.15 0.1 0.1
     - 28,292; 8,935; 9,702; 14,329; stopped
   * - top-5
     - clock groups split north and south, roots put back after the tree builder
     - 0.2 0.2 0.1 0.05 0.05
     - 7,189; 2,194; 2,698; 2,186; 3,330
   * - top-6
     - router row ten rows south of the middle, placed again
     - 0.2 0.2 0.1 0.05 0.05
     - 3,999; 977; 385; 953; 1,097
   * - top-6, global route again
     - 50 iterations
     - 0.15 0.15 0.05 0 0
     - 1,663; 218; 193; 184; 186 (187 at 50)
   * - top-7
     - north tables' port-0 edge 0.8 um past a tile line, placed again
     - 0.15 0.15 0.05 0 0
     - 1,238 at 5; none after 10 extra iterations

In top-4 one net, the root net of a column's clock group, carried 15,510 of the 28,292. The tree
builder had moved two group roots into the south band, under the column's tree, whose root it
had placed in the north band, and that net with its non-default rule crossed the router off the
corridors. Each column's leaf tree also spanned both bands. top-5 gives each column a north and a
south group, feeds the south root down the corridor nearest the router's clock pin, and puts
every root back where the clock scripts placed it after the tree builder has run. What remained
in top-5 lay in the north band east of ``u_router2`` and over ``u_table6``, where every bus into
the PHY corner runs east, while the south band was nearly empty. top-6 moves the router row ten
rows (27.2 um) south, which makes the north band 137.9 um and the south band 83.6 um.

The last 190 or so of overflow in top-6 sit in one row of tiles, on the north tables' port-0
edge. That edge lies 1.74 um above a line of the 6.9 um tile grid, inside the table, and the
port-0 pins there all leave north into the strip. The edge facing the router was aligned to the
grid (0.8 um past a line), and both edges cannot be, since the table is 416.54 um high.

The flow then stopped in its own incremental routes. Each call of ``global_route`` sets
``-allow_congestion`` anew, and the incremental routes after repair pass none, so the second of
them ended with GRT-0232 on the same overflow. The top's global-routing hook now adds the option
to every call. The repair of setup after global routing then worked for over 15 minutes at a
worst slack of −0.30 ns (the fire buffers of ``u_injection1``) against its 0.3 ns margin without
gaining, and the top skips that repair (``SKIP_INCREMENTAL_REPAIR``). The first round of antenna
repair found 1,117 violations, inserted 953 jumpers on 816 nets and then 1,913 diodes, and its
own incremental route stopped with GRT-0232 (``make top-final`` of commit ``ea89922``). Antenna
repair routes inside the command, so the hook's option does not reach it.

top-7 therefore aligns the north tables' port-0 edge instead, 0.8 um past a tile line, which
moves them 0.94 um south. Its global route ended without overflow, the flow's antenna repair
went from 30 violations to 7 in its rounds (about 1,500 jumpers and 159 diodes), and detailed
routing started. Its global-route report gives −1.13 ns of setup slack at ss (TNS −132.5 ns)
with no repair after global routing.

To see what detailed routing makes of the remaining overflow, top-6 was also routed in detail
with antenna repair and the post-route hook switched off on make's command line
(``SKIP_ANTENNA_REPAIR=1 SKIP_ANTENNA_REPAIR_POST_DRT=1 POST_GLOBAL_ROUTE_TCL=``). Its
violations fell from 31,102 after the first pass to 13,116, 11,339, 2,418, 956, 302, 131, 102
and 62 after the next eight, when this record was written. That run serves only as this probe;
its layout is not kept.

Run top-8: detailed routing, GDS and sign-off
---------------------------------------------

top-8 is ``make top-final`` with the flow files of top-7 (commit ``598b654``), in the standard
work folder, with the top's GDS inputs and final-report hook added in commit ``02f74b2``. Its
global route ended without overflow in 56 s, and the flow's antenna repair at global route left
one violation. Detailed routing reached 0 violations in 14 passes (41 minutes at 8 threads).
The flow's antenna rounds after detailed routing then found 247, 42, 16, 11 and 3 violating nets
and added 684, 167, 96, 63 and 33 diodes, each round with another detailed route; three nets
into table inputs still break the side-area ratio after the fifth round. The route stage took
96 minutes in all. The flow's final report (one extraction corner, the flow's SDC) gives a worst
setup slack of -0.83 ns at ss (TNS -23.2 ns).

The final report first stopped twice: the flow deletes every routing obstruction before it
writes the DEF, and the notch's obstructions are reserved by the database (ODB-1111), so the
top's ``pre_final_report.tcl`` skips those; and the platform names supplies ``VDD`` and ``VSS``
for the flow's own drop analysis (PSM-0028), which the top now leaves to sign-off. The GDS merge
takes the router's GDS and the tables' GDS from the kit; the PHY is a black box and stays an
empty cell.

A whole ``signoff run`` on this layout (``-D final=`` the flow's folder, with the configuration
before the scan, reset-crossing and AXI entries were added) failed on:

- setup at ss, -0.895 ns (210 endpoints, TNS -79.2 ns), the injection fire buffers and the AXI
  read path to the register file;
- AXI output hold against the controller's latest capture, -0.491 ns at tt and -0.690 ns at ff
  (39 ports), and AXI inputs into ``clk_axi`` registers in the shift mode, -0.255 ns at ss
  (57 endpoints); the flow leaves hold to and from ``clk_axi`` to sign-off (constraints,
  flow hold scope);
- hold at ff, -0.015 ns (3 endpoints);
- slew at ss, 321 pins up to 1.099 ns (0.75), on nets loaded by the antenna diodes;
- antenna, the three nets above;
- DRC, 8 via4.1_b and 4 via4.2 results on two stacked vias under the PHY's supply landing: where
  a met4 strap of the core grid lies over the PHY's ``vssd1`` pin, the grid's own via4 sat under
  the landing via array and their cuts merged. ``flow/spike_fabric/landing_vias.tcl`` removes
  such grid vias (2 on this layout) from the grid step on, and the ECO applies it to older
  layouts;
- clock port skew, one register of ``u_injection1`` 0.530 ns after the mean at ss (0.5), and
  clock slew at tt, 152.7 ps (150) on a leaf of ``u_table4``'s read registers whose 13 pins
  span 500 um;
- structure, crossings and equivalence, on configuration entries that this layout first called
  for: the AXI response bit 0 and address bits 1:0, the reset synchronizer, and the scan chains
  stitched into ``u_router0``. With those entries they pass (``--only`` runs on the same layout).

LVS, IR drop, power, DRC apart from the vias above, placement, grid, routing, corners, bench,
coverage, mutants and gate simulation passed there in every item but their stale pending rows. Flat timing on it (``make flat-timing`` with
``FLAT_FABRIC`` set to that run) gave -0.895 ns setup at ss in the func mode, -0.690 ns hold at
ff (the AXI outputs), and all paths between the levels met: top to router +1.582 / +0.581 ns,
router to top +1.500 / +0.773 ns, router to router +3.716 / +0.958 ns (setup at ss / hold at
ss), inside the routers +0.618 / +0.325 ns.

ECO on the routed top
---------------------

``make top-eco`` repairs the flow's final layout (see the specification, timing repair after
routing). Its first run (top-8-eco, ``eco.tcl`` of commit ``02f74b2``) read sign-off's
extraction of top-8 (setup -1.281 ns at ss, TNS -100.2 ns, hold -0.015 ns at ff in the flow's
SDC) and repaired with those parasitics: 507 slew and 4 capacitance violations (268 cells
resized, 137 buffers), setup on 276 endpoints (203 resized, 2 buffers, 20 clones, +0.090 ns by
its own estimate) and hold (19 buffers). 604 cells changed, 1,317 nets were routed again, and
the detailed router moved the wires of 6,845 of the 23,538 other nets too. Three antenna rounds
left one net. The script's last lines (SDC copies and the landing vias) were run by hand, after
an edit of the script during the run broke its tail.

Sign-off of top-8-eco showed the repair worse than nothing: setup -4.152 ns at ss (177
endpoints, TNS -484.3 ns), 840 pins over the slew limit (up to 5.309 ns) and 54 over their
capacitance limit. With the extracted parasitics loaded, the nets that the repair made had no
parasitics at all: it drove a new 900 um net from a ``buf_1`` (``wire22058``). The structure,
crossings, equivalence, placement, grid, routing, corners, constraint, bench and gate
simulation checks passed on it; DRC, LVS, IR and power had not reported when this record was
written.

The second run (top-8-eco2) estimates every net from a fresh global route for the repair and
keeps sign-off's extraction for the figures before it. It repaired 36 slew and 5 capacitance
violations (18 resized, 9 buffers), setup on 351 endpoints (234 resized, 59 buffers, 2 clones,
-0.099 ns by the global-route estimate, which read -1.13 ns where sign-off read -0.895 ns on
top-8) and hold (5 buffers); 296 cells changed and 758 nets were routed again. Detailed routing
and two antenna rounds (17 and 5 nets) left no antenna violation, and the detailed router moved
the wires of 6,004 of the 23,994 other nets. The landing-via edit removed two grid vias. The run
used the committed ECO scripts in the variant folder ``eco2``, which was then moved to ``eco``,
where ``make top-eco`` writes; top-8-eco's folder is kept as ``eco_first``.

Whole ``signoff run --record`` of top-8-eco2 (the rows of ``signoff.csv``):

- setup at ss in the func mode -0.552 ns, 106 endpoints, TNS -18.9 ns (the AXI read path into
  the register file and the injection fire buffers);
- AXI output hold -0.491 ns at tt and -0.690 ns at ff (39 ports), and AXI input hold in the shift
  mode -0.259 ns at ss, -0.213 ns at tt and -0.168 ns at ff (57 to 67 endpoints); every other
  hold check met, the three fast-corner misses of top-8 included;
- slew at ss, 272 pins up to 1.029 ns (0.75);
- clock port skew 0.528 ns at ss (0.5, one register of ``u_injection1``) and clock slew 152.7 ps
  at tt (150, ten read registers of ``u_table4`` on one leaf that spans 500 um);
- everything else passed: 28 checks, DRC, LVS, antennas, IR drop (27.49 mV, 1.72%), power
  (202.1 mW), equivalence, RTL comparison, gate simulation, crossings, bench, coverage and
  mutants among them. Verdict SIGNOFF FAIL: electrical was not on the pending list when the run
  started; slack and clocks were.

Flat timing on this run's netlist and parasitics (``make flat-timing``), the routers by instance:

.. list-table:: Flat timing of top-8-eco2 (ns; setup / hold)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - mode, corner
     - worst
     - top to router
     - router to top
     - router to router
     - inside routers
   * - func, ss
     - -0.552 / +0.033
     - +1.580 / +0.582
     - +1.801 / +0.778
     - +3.714 / +0.956
     - +0.618 / +0.325
   * - shift, ss
     - +4.883 / -0.008
     - +24.080 / +0.582
     - +26.338 / +0.778
     - +41.214 / +0.956
     - +38.118 / +0.325
   * - func, ff
     - +4.429 / -0.690
     - +5.422 / +0.188
     - +6.045 / +0.138
     - +9.453 / +0.302
     - +8.775 / +0.047
   * - shift, ff
     - +4.925 / -0.121
     - +27.922 / +0.188
     - +28.545 / +0.138
     - +46.953 / +0.302
     - +46.275 / +0.047

Every path between the levels meets at both corners and in both modes. The misses are the top's
own: setup at ss as in sign-off, and the AXI ports' hold. Flat timing gives the shift-mode AXI
input hold at ss as -0.008 ns over 4 endpoints where sign-off gives -0.259 ns over 57. The likely
cause, not traced: the port budgets count from the mean arrival of the registers that the
session sees, and flat those include the routers' registers, which arrive about 0.3 ns later
than the top's (``clk_arrival_ns`` in the summary: 7.330 for the top, 7.636 to 7.654 for the
routers). Hold inside the routers is 0.047 ns at ff, as in the router's own
sign-off.

Second ECO (top-8-r2)
---------------------

``make top-eco2`` repairs top-8-eco2 once more (see the specification, timing repair after
routing), in the flow variant ``eco2``. It timed with sign-off's extraction of top-8-eco2 on
every net and estimated from placement only the nets that it made or changed. The flow's own
session reads -0.993 ns where sign-off read -0.552 ns on the same layout: the paths from
``clk_axi`` into ``clk`` get no clock reconvergence credit there (0.44 ns in sign-off), which
made the repair overfix them. With every net estimated from the global route the same session
read -0.216 ns, 0.78 ns short of the extraction on the worst path, which is why the first ECO
chased the wrong paths.

Before the repair:

- ``port_hold.tcl`` timed the 114 AXI ports in six sessions (func and shift, ss, tt and ff) with
  sign-off's SDC and parasitics and asked for 0 to 3 ``dlygate4sd3_1`` cells a port: 3 on 24
  outputs and 2 on 15 at ff in the func mode, 1 on 59 to 68 inputs in the shift mode. The ECO
  put 170 cells on 107 ports. With ``PLAN_MAX=1`` the ff session fails, naming 39 ports short
  of the 0.1 ns margin (the check seen failing).
- ``eco_clock.tcl`` moved the late port register of ``u_injection1`` to leaf 14 and gave the
  delay buffer of ``u_table4``'s clk1 pin a clock buffer of its own.

The repair fixed 505 slew and 6 capacitance violations by its own count with the 20% margins
(270 resized, 129 buffers), setup on 155 endpoints (47 resized, 34 buffers, 3 clones) to
+0.183 ns by its view (target 0.2 ns), and hold on 13 endpoints (12 buffers); 636 cells changed
and 1,310 nets were routed again. The first slew repair with global-route estimates under the
extracted parasitics stopped on a net whose global route reached one of its two pins
(RSZ-0074), so the hybrid mode estimates from placement. The first detailed route stopped on a
pin without an access point (DRT-1231, the reset pin of a ``u_injection3`` register beside new
cells, on a net that the repair had not touched); the route rule now clears such a pin's net and
runs again, and the second attempt routed clean. Two antenna rounds (65 and 12 nets) left none,
and the detailed router changed the wires of 6,655 of the 23,791 other nets. Repair and route
took 5 minutes for the repair session and 77 minutes at 8 threads for the second route attempt
with its antenna rounds, the flow's final report and the GDS.

``signoff run --only parasitics,slack,electrical,clocks`` on it, then the whole run with
``--record`` (the top's rows of ``signoff.csv``):

- setup at ss in the func mode -0.231 ns, 68 endpoints, TNS -6.2 ns (from -0.552 ns and 106):
  43 in the fire buffers of ``u_injection2``, 21 in those of ``u_injection1``, 2 on the AXI read
  path, one scan input. The worst launch from ``u_injection1``'s head-valid registers on the
  south tree of column 1, whose leaf buffers drive 0.45 ns after those of the other groups on
  average at ss, into registers of the north tree 1.15 ns earlier;
- AXI output hold -0.236 ns at ff on 7 ports (from -0.690 ns on 39): the slew repair made the
  last delay cell of these ports, the one that drives the port's wire, a ``buf_4``. At tt the
  outputs and in the shift mode the inputs now meet hold;
- slew at ss, 88 pins up to 1.05 ns (0.75), the worst on an antenna diode, from 272;
- clocks pass: the port register's skew and the clock slew at ``u_table4`` are within their
  limits;
- everything else passed: 29 checks, DRC (0 results, 2,228 s), LVS, antennas, IR drop
  (27.5 mV, 1.72%), power (202.2 mW), equivalence, RTL comparison, gate simulation, crossings,
  bench, coverage and mutants among them. Cell area 341,708 um² (+6,502 um² over top-8-eco2).
  Verdict SIGNOFF OPEN (not signed off): slack and electrical open on their pending rows.

Flat timing (``make flat-timing``) gives -0.327 ns setup at ss in the func mode (68 endpoints,
TNS -6.5 ns), where sign-off gives -0.231 ns, and -0.236 ns hold at ff (the same 7 ports); both
shift-mode runs meet (hold +0.271 ns at ss, +0.047 ns at ff). The flat worst path is
the func-mode check of ``i_scan_in[3]`` into the scan input of lane 3's receive register, whose
input budget counts from the mean register arrival; flat, that mean takes in the routers'
registers and the reference register is one of ``u_router0``'s at 7.979 ns, so the port's
arrival comes later than in sign-off, which reads -0.134 ns on the same path. The next flat
path, -0.231 ns, is sign-off's worst. Every path between the levels meets: top
to router +1.599 / +0.584 ns, router to top +1.761 / +0.794 ns, router to router +3.727 /
+0.949 ns (setup / hold at ss), inside the routers +0.618 / +0.325 ns, and +0.047 ns hold at ff
inside the routers. The clock report passes on the final layout at ss and ff (PHY balance
0.070 / 0.033 ns, read registers 0.475 / 0.073 ns beyond their rule, port registers -0.273 to
+0.376 ns at ss around the mean, clk skew 0.846 ns at ss), and fails as before on the tree
before routing. The PHY note's figures are unchanged: transmit setup +8.112 ns (ss), transmit
hold +0.119 ns (ff), receive setup +8.742 ns (ss), receive hold +0.516 ns (ff); drop at the PHY
pins 27.5 mV in sign-off and 30.62 mV in the own run at default activity (32 mV), whose worst
pin anywhere is 32.18 mV.

Own checks on the layout: ``scripts/check_floorplan.py`` 21 of 21, scan shift through the four
top chains PASS.

A third repair attempt (top-8-r3)
---------------------------------

top-8-r3 ran the second ECO once more from top-8-eco2, in the variant folder ``eco3`` and with
three changes that are not in the committed scripts: the AXI output delay cells went in front of
the port's buffer (planned the same way, 178 cells on 107 ports) and were kept from the repair
(dont_touch until legalisation); the root of column 1's south group took its feed directly,
without the tree builder's two delay buffers; and the setup margin was 0.4 ns. Its repair read
+0.288 ns by its own view. Its first detailed route stopped on the same pin without an access
point, the second routed clean, and three antenna rounds (66 and fewer nets) left one net.

``signoff run --only parasitics,slack,electrical,clocks,antenna`` on it: AXI output hold met at
every corner (the delay cells work in front of the buffer); clocks pass; slew 74 pins at ss;
but setup -0.577 ns over 64 endpoints (the worst from ``u_injection3`` into ``u_table6``, with
the first stages of column 3's south tree slower than in top-8-r2), 7 new hold misses at ff
(-0.047 ns, ``i_core_s7_fire_index`` into ``u_injection3``: the earlier group moved the mean
register arrival, from which the input budgets count, earlier) and one antenna net on met5
(ratio 7,552 against 3,843). top-8-r3 is therefore not used, and its changes are not in the
scripts; placing the output delay cells in front of the port's buffer is the part to keep.

The third ECO on top-8-r6 (top-8-r6-eco3)
-----------------------------------------

``make -o top-eco3-parasitics top-eco3``, from sign-off's extraction of top-8-r6 (the ``--only``
run above) and with the scripts of commit ``1f37b7b`` (its route rule, read before
``eco_fill.tcl`` existed, was followed by that step and the final report and GDS by hand). The
repair split 28 nets over the slew limit and removed 48 diodes from them; its view read 4 pins
over the limit and +0.204 ns of setup after the repair. 149 cells changed and 322 nets were
routed again; five antenna rounds took 29 diodes off 4 nets, and the fill step added 15 cells.
``signoff run --only parasitics,slack,electrical,clocks,antenna``: slew 34 pins at ss (from 92;
worst 1.171 ns at ``_20461_/A4``) and one at tt (0.78 ns); setup -0.400 ns over 4 endpoints
(TNS -0.50 ns, from -0.169 ns over 19): the fire-buffer misses are gone, and the worst is now the
AXI read path from ``u_axi_slave.read_address[10]`` into the register file; hold met (+0.051 ns
at ff), antennas pass, and port skew 0.522 ns as before. It is not used. This record first put
the AXI path down to the flow's timing of ``clk_axi`` with the fast corner's latency mixed in.
Reading the layout afterwards showed the cause in the split itself: that path runs through the
net of ``_20461_/A4``, 1,097 um between ``place15978`` (x 1,372 um, y 30 um) and its load (y
1,123 um) across ``u_table3`` and ``u_router1``. Its buffer, set halfway on the straight line,
fell on the router and was legalised just south of it (y 541 um), and the wire behind it went
round the router on met1 and met2 (1,561 um for about 590 um between the pins), where the whole net
had crossed on met4 and met5 before. The load then saw 1.171 ns of slew and the path lost
0.4 ns. The split now follows the net's routed wire (see the second ECO with slew splits,
top-8-r8).

Second ECO with clock taps, the scan input edit and slew splits (top-8-r7 to top-8-r13)
----------------------------------------------------------------------------------------

These runs repeat the second ECO from top-8-eco2 (``make -o top-eco -o top-eco2-parasitics
top-eco2`` with their own ``FABRIC_ECO2_VARIANT``), each with the scripts of its row, and were
judged by ``signoff run --only parasitics,slack,electrical,clocks,antenna``. What they changed,
from the paths of top-8-r6:

- The setup misses of top-8-r6 start at the head-valid register of ``u_injection1``'s core 3
  and at ``u_injection1.pointer[0]``, except ``i_scan_in[3]`` (-0.052 ns), whose buffers ran
  from the port's buffer at x = 3,821 um west to x = 1,149 um and back east to the first
  register of top chain 3 at x = 4,473 um. ``eco_scan_input.tcl`` moves that register's scan
  input to the second buffer behind the port and removes the seven buffers behind it, with the
  20 diodes on their nets. On top-8-r6 the edit stops, as it should: the second ECO had put
  one more buffer on that chain (8, not 7).
- The head-valid register of ``u_injection2``'s core 3 is a port register: at 6.819 ns
  (nominal, ss) it stood 0.520 ns before the port registers' mean, and its own paths had
  0.17 ns of setup slack, so it may move only about 0.03 to 0.15 ns later.
- The nets over the slew limit on top-8-r6 ran 1.1 to 1.9 mm of wire, mostly on met1 and met2
  round the routers, for 0.6 to 1.3 mm between their pins.

top-8-r7 hung the three registers directly on a level of their group's tree nearer the root
(no cells of their own) and added the scan input edit. Port skew passed (the pending row then
fails, having nothing under it), but the registers hung so took the wire of those nets: the
head-valid register of ``u_injection2``'s core 3 saw 0.535 ns of clock slew at ss on the
262 fF net of ``clkbuf_2_2_0`` (its clock-to-output grew by 0.19 ns on top-8-r8), and
``pointer[0]``, 220 um from its new driver, 373 ps at tt (150 ps). Setup -0.200 ns over 29
endpoints (all but three from that head-valid register; the path from
``u_axi_slave.o_request_write`` into the register file -0.075 ns), slew 103
pins at ss, hold +0.050 ns, clock slew failed at tt on two pins, and one antenna net failed
(net15217 on met5 after the fifth antenna round). top-8-r8 added the slew splits along the
routed wire with a ``buf_8`` (``eco_slew_split.tcl``; 54 nets, 68 buffers): slew 29 pins at ss,
worst 0.769 ns (from 103), antennas pass, port skew 0.448 ns; setup -0.238 ns over 38 endpoints
(the same register; the AXI read path -0.169 ns through two split buffers; the head-valid
register of ``u_injection1``'s core 1 -0.112 ns), and the same clock slew misses.

top-8-r9 gave each moved register cells of its own and split with a ``buf_12``. Its repair
stopped in the incremental global route with GRT-0183 (heap underflow in the tool's 3D maze
router, on a signal net between two buffers), right after the router dropped the non-default
rule of ``clknet_0_clock_group1_south_net`` for congestion (GRT-0273). top-8-r10 repeated it with
a fallback in ``eco.tcl`` that routed every net globally afresh when the incremental route
stopped: it went on, but its detailed route left ``net16330`` open (two pins not visited, 220
guides) and stopped with DRT-0206 after the first antenna round. top-8-r11 (``buf_8`` splits)
met the same fault, and its fresh global route then stopped too (GRT-0172, invalid index). The
fallback is not kept. top-8-r12 took the non-default rule off the clock nets that the taps join
before the repair (a trial edit, now part of ``eco_clock.tcl``) and its incremental global route
went through. Its detailed route was stopped in the first antenna round to free the cores, then
run again from its repaired layout by the route rule's commands, started with the pin that the
rule's first attempt stops on already in the clear list, as its second attempt has it. That
route stopped like top-8-r10's: after the first antenna round, ``request_address[1]``, which had
lost its four diodes and its wire for the round, was left with three pins unconnected
(DRT-0206). The same antenna rounds routed in top-8-r6 to top-8-r8; the cause is not found.
These edits were then made options of the second ECO, with top-8-r6's edits as the default
(commit ``5310081``), and the session's closing note was filed on that state.

top-8-r13 routed top-8-r12's repaired layout again with antenna rounds that take no diodes off
(a copy of ``eco_route.tcl`` with that step skipped; ``ECO_ANTENNA_STRIP`` now chooses it, off
by default), started with the same clear list. Its first round went through; three rounds took
the antenna violations from 68 to 10, 1 and none, and the fill step added no cells.
``signoff run --only parasitics,slack,electrical,clocks,antenna``: setup -0.107 ns over 23
endpoints at ss (TNS -1.31 ns; 5 from ``u_injection1.pointer[0]`` at -0.107 ns and 18 from the
head-valid register of ``u_injection2``'s core 3 at -0.100 ns), hold +0.043 ns at ff, slew 25
pins at ss (worst 0.944 ns at ``place17577/A`` and its net's diode), clock port skew met
(0.464 ns; that register at 6.872 ns against a mean of 7.336 ns), clock slew met (147.45 ps at
tt), antennas pass. The clocks check failed only on the pending port-skew row, which had nothing
left under it. The options became the second ECO's defaults again, the route's diode step off,
and top-8-r13's folder ``eco13`` was moved to ``eco2`` (top-8-r6's to ``eco2_r6``) for the whole
run below.

The whole ``signoff run --record`` of top-8-r13 (the top's rows of ``signoff.csv``, replacing
top-8-r6's, until top-8-r13-eco5's replaced them) ended SIGNOFF OPEN (not signed off): 29 checks pass, DRC (3 of 3, 2,348 s), LVS,
antennas, clocks (port skew 0.464 ns at ss in the func mode, clock slew 147.45 ps at tt), IR drop
(27.49 mV, 1.72%), power (202.2 mW), equivalence, RTL comparison, gate simulation, crossings,
bench, coverage and mutants among them; slack (setup above) and electrical (slew, 25 pins) stand
open on their pending rows, whose port-skew row was removed before the run. Cell area
342,023 um². The own checks ran on the same layout: ``scripts/check_floorplan.py`` 21 of 21
(channels 39.56 um); scan shift through the four top chains PASS; the clock report passes on the
final layout at ss and ff (PHY balance 0.072 / 0.034 ns, read registers 0.473 / 0.072 ns beyond
their rule, port registers -0.459 to +0.414 ns at ss and -0.211 to +0.183 ns at ff, routers'
registers 0.51 to 0.52 ns after the top's mean at ss) and fails as before on the tree before
routing (0.122 ns of PHY balance at ss). Flat timing: -0.107 ns setup at ss in the func mode
over 23 endpoints, the paths that sign-off reads (the scan input's -0.335 ns of top-8-r6 is
gone); hold met in both modes at ss and ff (+0.043 ns at ff); every path between the levels
meets: top to router +1.562 / +0.583 ns, router to top +1.763 / +0.780 ns, router to router
+3.705 / +0.947 ns (setup / hold at ss). PHY note: transmit setup +8.112 ns (ss), transmit
hold +0.119 ns (ff), receive setup +8.742 ns (ss), receive hold +0.515 ns (ff); drop at the
PHY pins 27.49 mV in sign-off and 30.62 mV in the own run (32 mV), whose worst pin anywhere
reads 32.18 mV.

Third to fifth ECO on top-8-r13 (top-8-r13-eco3 to top-8-r13-eco5)
------------------------------------------------------------------

Each round ran by its rule (``make -o top-eco2 -o phy-views -o top-eco3-parasitics top-eco3``,
and so on), with its input folder holding sign-off's extraction of the layout before it, copied
from the check of that layout (the same ``signoff run --only parasitics`` that the rule runs),
and was judged by ``signoff run --only parasitics,slack,electrical,clocks,antenna``.

top-8-r13-eco3 (``make top-eco3`` on top-8-r13). The first attempt stopped in the slew split:
the split buffers were named from ``eco_slew_split_0`` again, a name that the second round had
taken, and the database refused the cell (``invalid command name "NULL"``). The split now goes
on to the first free number (commit of this record). The repair's view read -0.407 ns before the
repair; that path, from ``u_axi_slave.o_request_write`` (``clk_axi``) into the register file,
reads +0.036 ns at ss in a session with sign-off's SDC and the same extraction alone, which
gives it 0.443 ns of clock reconvergence credit where the repair's two-corner session gives
none. Seven nets over the slew limit were split by ten ``buf_12`` (14 diodes removed); the
repair changed 139 cells and read +0.092 ns after it; 295 nets were routed again, three antenna
rounds took the violations from 14 to 3, 1 and none, and the detailed router moved the wires of
5,926 of 24,920 untouched nets. The check: setup met, +0.086 ns at ss (the pending setup row
then fails, having nothing under it), hold +0.053 ns at ff, clocks pass (port skew 0.462 ns,
clock slew 147.45 ps at tt), antennas pass, and slew 28 pins at ss up to 1.081 ns. The nets over
the limit are other nets than before: four chains of the flow's ``wire`` buffers (``buf_16``)
that each drive 1.0 to 2.0 mm of wire for about 1.1 mm between their pins, and the output net of
one of the round's own splits (1,554 um of wire for 775 um, 23 diodes). A session with
sign-off's SDC and extraction alone counted 28 pins over 0.75 ns, 67 over 0.7 ns and 155 over
0.65 ns.

top-8-r13-eco4 (``make top-eco4`` on top-8-r13-eco3) splits each net over 0.65 ns
(``ECO_SLEW_SPLIT_LIMIT``): 46 nets by 52 ``buf_12`` (107 diodes removed), 119 cells changed, 260
nets routed again, two antenna rounds (15, 1, none), 5,803 of 25,027 untouched nets moved. The
check: setup +0.073 ns at ss, hold +0.052 ns at ff, clocks pass (port skew 0.463 ns, clock slew
147.47 ps), antennas pass, and slew 12 pins at ss, up to 0.898 ns: six nets, the scan outputs 1
and 2 of ``u_router0`` to ``u_router2``, each at the router's pin and at the split buffer that
the round put on it. These pins had read 0.65 to 0.70 ns before; each runs about 240 um, and
the router's slow view gives these pins 0.15 pF of their own, so with the split buffer and the
wire to it the pin stays over the limit.

The fifth ECO (``make top-eco5`` on top-8-r13-eco4) makes the slew splits alone, with no
repair (``ECO_REPAIR=none``). Its first form (folder ``eco5_first``) put a ``buf_4`` on each of
the six nets where its wire left the router's keep-out (``ECO_SLEW_SPLIT_BLOCK``): 12 nets routed
again, no antenna round, 5,362 of 25,281 untouched nets moved. The check: slew 17 pins at ss up
to 0.858 ns, on the same six nets; setup +0.073 ns, hold +0.052 ns, clocks and antennas pass.
The router pins at both ends of each hop stand face to face across the 39.56 um channel
(``u_router0``'s ``o_scan_out[1]`` at x = 929.2 um, ``u_router1``'s ``i_scan_in[1]`` at
x = 968.76 um, both at y = 753.6 um), but the channels are placement blockages, so the legaliser
put each ``buf_4`` below or above the router row (y = 538 to 541 or 1,085 to 1,088 um), and
the pin drove 219 to 236 um of wire to it. The buffers of the fourth round had stood there for
the same reason.

top-8-r13-eco5 (the form that the chain runs) joins such a net again to its loads when the
split buffers behind it lead to loads within 100 um of its pin, removing the buffers: six nets
joined, six ``buf_12`` of the fourth round removed, no other split, 6 nets routed again, no
antenna round, 5,359 of 25,275 untouched nets moved. The check: electrical passes (0 pins over
the slew limit at every corner; the worst pin at ss is a table's address input, 0.648 ns against
0.75), setup +0.074 ns at ss (from the head-valid register of ``u_injection2``'s core 3), hold
+0.052 ns at ff, clocks pass (port skew 0.463 ns at ss, clock slew 147.47 ps at tt), antennas
pass. slack and electrical failed only on their pending rows, which had nothing left under
them; both rows were removed for the whole run below.

The whole ``signoff run --record`` of top-8-r13-eco5 (the top's rows of ``signoff.csv``,
replacing top-8-r13's) ended SIGNOFF PASS: 31 checks pass, and frozen (the configuration freezes
nothing), faults (none listed) and record (it wrote the rows) are not applicable. Among them:
DRC (3 of 3, 236 KLayout rules, 2,496 s), LVS (374,748 instances, 25,749 nets, 532 ports
compared; no opens or shorts), antennas, clocks (port skew 0.463 ns at ss in the func mode, clock
slew 147.47 ps at tt), slack (setup +0.074 ns at ss, hold +0.052 ns at ff, output hold
+0.125 ns at ff), electrical (no pin over the slew limit at any corner), IR drop (27.5 mV,
1.72%), power (202.3 mW on the workload at ss), equivalence, RTL comparison, gate simulation,
crossings, bench, coverage and mutants. Cell area 344,717 um², wire 3,398,920 um. The own checks
ran on the same layout: ``scripts/check_floorplan.py`` 21 of 21 (channels 39.56 um, the four
top chains through the routers in order, 4,172 of 4,172 scan flops); scan shift through the four
top chains PASS; the clock report passes on the final layout at ss and ff (PHY balance 0.072 /
0.034 ns, read registers 0.481 / 0.076 ns beyond their rule, port registers -0.458 to
+0.420 ns at ss and -0.211 to +0.186 ns at ff, routers' registers 0.54 to 0.56 ns after the top's
mean at ss) and fails as before on the tree before routing (0.122 ns of PHY balance at ss). Flat
timing passes in both modes at ss and ff: setup +0.074 ns at ss in the func mode, hold +0.047 ns
at ff (inside a router) and +0.325 ns at ss, and every path between the levels meets: top to
router +1.564 / +0.587 ns, router to top +1.740 / +0.763 ns, router to router +3.714 /
+0.956 ns (setup / hold at ss). PHY note: transmit setup +8.112 ns (ss), transmit hold
+0.119 ns (ff), receive setup +8.742 ns (ss), receive hold +0.515 ns (ff); drop at the PHY pins
27.50 mV in sign-off and 30.65 mV in the own run (32 mV), whose worst pin anywhere reads
32.24 mV.

Rebuild from an empty clone
---------------------------

``make signoff`` ran in a fresh clone of commit ``ffab111`` (the state before the second ECO),
with an empty build folder, at the Makefile's pinned 8 threads and alongside the runs above. The
router went from RTL to GDS in 50 minutes, and its whole sign-off run passed (SIGNOFF PASS, the
record check matching every router row of ``signoff.csv``); its netlist, LEF and Liberty views
are identical to those that the sign-off of the committed router read; its GDS differs in bytes
and the two were not compared shape by shape. The top then went through ``make top-final``
and the first ECO, and its whole sign-off run ended 4 h 37 min after the start with SIGNOFF
FAIL (28 checks pass); ``make`` stopped there, as it does on a failing check, so the own checks,
flat timing and the PHY note did not run in the clone. The rebuilt top is not top-8-eco2 bit for
bit: its synthesized netlist differs only in source paths, but its floorplan database already
differs, since the grid step has removed grid vias under the PHY's landing vias
(``landing_vias.tcl``) since commit ``f8347bf``, after top-8 was floorplanned. Its sign-off
figures lie close to top-8-eco2's (that run's rows in ``signoff.csv`` of ``ffab111``, which the
record check compared and passed): setup -0.546 ns at ss over 91 endpoints (-0.552 over 106),
AXI output hold -0.490 ns (tt) and -0.689 ns (ff) on 39 ports, shift-mode input hold
-0.256 ns (ss), slew 247 pins up to 1.005 ns at ss (272, 1.029 ns), clock port skew 0.5215 ns
(0.528), clock slew 148.97 ps at tt (152.7 ps, so its pending row was left with nothing under it
and failed the clocks check), IR 27.5 mV, power 202.1 mW, cell area 334,940 um²; DRC, LVS and
antennas pass. The second ECO of this commit was not part of that rebuild.

The same clone was then brought to commit ``1ae8762`` and ``make -k signoff`` ran there again, at
the lowest scheduling priority beside the runs above. The router's flow was up to date and its
whole sign-off passed again (SIGNOFF PASS), but its views were written again, which made the
top's synthesis out of date, so the top was built again from synthesis (commit ``1f37b7b`` writes
the views only when the routed router or the script changes). The top then went through
``make top-final``, the first ECO and the second ECO's repair: the clock edits found the cells
they name, and 178 delay cells went on 107 AXI ports, as in top-8-r6. Its detailed route
stopped in the first antenna round with the segmentation fault of the flow's antenna repair that
top-8-r6 met first (holes in the diode names), which ``1f37b7b`` fixed; ``make`` stopped there.

A third clone, of commit ``b7bb7c5`` (the scripts that built top-8-r6), with an empty build
folder, ran ``make -k signoff`` at the lowest priority but one beside the runs of the second ECO
above. The router went from RTL to GDS and its whole sign-off passed (SIGNOFF PASS, 27 checks;
the lock check was not applicable there, since the clone has no lock to compare, and the record
check passed 20 of 20 rows). The top went through ``make top-final`` to GDS, sign-off's
extraction and the first ECO's repair (838 nets routed again). The first ECO's detailed route
then stopped after its first antenna round, in which seven nets lost their diodes and wires:
``net21956`` (13 diodes) was left with one pin not reached (DRT-0206), 5 h 12 min after the
start, and ``make -k`` had nothing left that did not depend on it. The first ECO had routed in
the first clone (commit ``ffab111``, whose route script took no diodes off) and in the second
(commit ``1ae8762``, which removed them at once rather than taking them off in place as commit
``190d208`` does). The rounds of ``190d208`` routed top-8-r6 to top-8-r8 and stopped top-8-r10
and top-8-r12 in the same way.

Second ECO with the output cells before the port buffer (top-8-r4, top-8-r6)
----------------------------------------------------------------------------

top-8-r4 ran the second ECO from top-8-eco2 with the output delay cells of top-8-r3 (in front of
the port's buffer, kept from that round's repair) and without its other two changes: the two
committed clock edits and a setup margin of 0.2 ns. Its repair output is identical byte for byte
to that of the committed scripts of commit ``1ae8762`` run later in this session (same
``eco_repaired.odb`` checksum). ``signoff run --only parasitics,slack,electrical,clocks,antenna``
on it: hold met in every mode and at every corner (+0.048 ns at ff), setup -0.228 ns over 60
endpoints (TNS -5.2 ns), slew 76 pins at ss, clocks pass, and one antenna net (met1 ratio 732
against 400 at a buffer's input, whose net carried a diode at its other sink; the flow's repair
adds none to a net with diodes, GRT-0243). 57 of the 60 setup misses started at two head-valid
registers, ``u_injection1.g_core[2]`` (21) and ``u_injection2.g_core[3]`` (36).

top-8-r6 is the second ECO as committed in ``1ae8762`` and ``1f37b7b``: top-8-r4's scripts, the
clock edit that gives those two registers a clock cell of their own on the first level below
their group's root (``clkbuf_4`` and ``clkdlybuf4s25_1``), and antenna rounds that take a
violating net's diodes off before the next repair. The repair's view read TNS -20.7 ns before the
repair (-29.5 ns without the clock edit) and +0.183 ns after it; 653 cells changed and 1,329 nets
were routed again. Its route ran three times: the first stopped on the flow's antenna repair
with SIGSEGV (diodes removed in the session had left holes in the ``ANTENNA_<n>`` names, and the
repair counts on from the first hole), the second stopped in the detailed router (diodes renamed
between two detailed routes of the session; DRT-0297 and broken connectivity), and the third
stopped with a Tcl parse error, because ``eco_route.tcl`` was edited while it ran and the tool
reads its script line by line. The scripts now take diodes off their nets in place and remove
and rename them only after the last detailed route. The fourth run routed clean: four antenna
rounds, 45 diodes taken off 7 nets, and the detailed router moved the wires of 6,680 of the
23,782 untouched nets. It was started with the pin that the first attempt of every run stops on
(DRT-1231, ``u_injection3.g_core[2].u_fire_buffer.second_valid`` RESET_B) already in its clear
list, as the route rule's second attempt has it; no net lost its diodes twice, so the rule that
allows that once per net, added while it ran, did not act. Its folder ``eco6`` was then moved to
``eco2``.

A first whole ``signoff run --record`` of top-8-r6 was stopped after its LVS check failed:
``vccd1`` in two pieces, the smaller one eight diodes at the start of a row segment
(x 2,685 um, y 128 to 131 um) whose n-well was cut off from the row's tap by empty sites. The
diodes taken off their nets had stood there; the route session removed them after its last
detailed route, but its own fill step still counted their sites as taken (the placer's grid from
the antenna repair). The route rule now fills the free sites again in a session of its own
(``eco_fill.tcl``), which added 26 fill cells to top-8-r6 before its final report and GDS were
made again. In that stopped run the 27 other checks that had reported passed, or stood open on
their pending rows (slack, electrical, clocks) with the figures below; DRC, frozen, levels,
goals, faults and record had not reported.

``signoff run --only parasitics,slack,electrical,clocks,antenna`` on top-8-r6: setup -0.169 ns
at ss over 19 endpoints (TNS -1.46 ns; the worst now from the head-valid register of
``u_injection1.g_core[3]``), hold met everywhere (+0.042 ns at ff), slew 92 pins up to 1.031 ns
at ss, antennas clean, and clocks fail on port skew: ``u_injection2.g_core[3]``'s head-valid
register is a port register, and the clock edit put it 0.519 ns before the mean (0.5).

The whole ``signoff run --record`` of top-8-r6 after the fill step (the top's rows of
``signoff.csv``) ended SIGNOFF OPEN (not signed off): 28 checks pass, DRC (0 results, 2,305 s),
LVS, antennas, IR drop (27.49 mV, 1.72%), power (202.2 mW), equivalence, RTL comparison, gate
simulation, crossings, bench, coverage and mutants among them; slack (setup -0.169 ns above),
electrical (slew, 92 pins) and clocks (port skew 0.519 ns) stand open on their pending rows.
Cell area 341,773 um². The own checks ran on the same layout: ``scripts/check_floorplan.py``
21 of 21 after the fill step; scan shift through the four top chains (PASS), the clock report
and flat timing ran on the layout before the fill step, whose logic and wires are the same. The clock report passes on the final layout at ss and ff (PHY balance 0.070 / 0.033 ns,
read registers 0.471 / 0.072 ns beyond their rule, port registers -0.512 to +0.414 ns at ss) and
fails as before on the tree before routing. Flat timing: -0.335 ns setup at ss in the func mode
(19 endpoints; the worst is ``i_scan_in[3]`` as on top-8-r2, and the next, -0.169 ns, is
sign-off's), hold met in both modes at ss and ff (+0.047 ns at ff), and every path between the
levels meets: top to router +1.568 / +0.582 ns, router to top +1.752 / +0.764 ns, router to
router +3.709 / +0.950 ns (setup / hold at ss). The PHY note's figures are unchanged: transmit
setup +8.112 ns (ss), transmit hold +0.119 ns (ff), receive setup +8.742 ns (ss), receive hold
+0.516 ns (ff); drop at the PHY pins 27.49 mV in sign-off and 30.62 mV in the own run (32 mV).

A third round on top-8-r4 (top-8-r4-eco3)
-----------------------------------------

The third ECO (``make top-eco3``, not yet in the chain) was run once, on top-8-r4 rather than on
top-8-r6, in the variant folder ``eco4r3c``. Its repair ran a draft of the committed script that
skipped nets driven by a macro and left holes in the diode names (the route closed them), and its
route ran the script of this commit. The repair split 24 nets over the slew limit with a
``buf_8`` and removed 41 diodes from them, and left 2 nets; two of the nets over the limit were
driven by ``u_router3``'s scan outputs, which that draft skipped. The repair's view went from 76 pins over the slew limit to
6, and read +0.206 ns of setup after the repair (-0.581 ns before, on the AXI read path, which the
flow times with the fast corner's clock latency mixed in). 142 cells changed, 290 nets were
routed again, and two antenna rounds left none. ``signoff run --only
parasitics,slack,electrical,clocks,antenna``: slew 13 pins at ss (from 76; worst 1.137 ns at
``_20461_/A4``, and 0.985 ns at the input of the first split buffer) and one pin at tt (0.757 ns),
setup -0.223 ns over 41 endpoints (from -0.228 ns over 60), hold met (+0.048 ns), clocks and
antennas pass. The splits remove most slew misses; the nets that remain need more than one
buffer, and setup does not move without the clock edit.

Not checked
-----------

- The coupling between the top's wires in the corridors and the routers' met3 is seen by
  neither level's extraction.
- The PHY is an empty cell in the top's GDS; DRC and LVS do not see inside it.
