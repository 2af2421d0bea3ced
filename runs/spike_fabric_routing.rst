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

Not checked
-----------

- Detailed routing of top-7 had not finished at the end of this round.
- The probes and runs judge routability only. Setup after global routing is known only from the
  stopped repair (−0.30 ns against the margin).
