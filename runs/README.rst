Runs
====

Each row is one flow run that decided something. Slacks are at ss_100C_1v60 in the func mode,
hold at ff unless the row says otherwise, read by the flow's reports, by sign-off or by our own
session on the saved database. Overflow is the total of a global-routing probe of a few
iterations where the flow's own global route did not finish. Area is standard-cell area without
fill, decap or macros. A dash means the stage did not reach that figure. Every top-level figure
rests on the typical-only SRAM view and so is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 9 8 10 12 6 12 18

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um²)
     - record
   * - router-d20-place
     - router
     - placement
     - +2.143
     - 0
     - −0.159
     - –
     - –
     - 159,825
     - ``spike_router_placement.rst``
   * - router-d28-place
     - router
     - placement
     - +1.434
     - 0
     - −0.142 (ff)
     - –
     - –
     - 206,748
     - ``spike_router_depth28.rst``
   * - router-d28-route
     - router
     - sign-off (SIGNOFF PASS)
     - +0.711
     - 0
     - +0.055 (ff)
     - 0
     - 0
     - 226,730
     - ``spike_router_depth28.rst``
   * - top-interim-place
     - top
     - placement
     - +0.02
     - 0
     - −0.02
     - –
     - –
     - about 175,400 synthesized
     - ``spike_fabric_placement.rst``
   * - top-1
     - top
     - clock tree; global route stopped
     - +0.027
     - –
     - –
     - 86,674 (probe)
     - –
     - –
     - ``spike_fabric_clock_tree.rst``
   * - top-2
     - top
     - placement
     - −0.41
     - −0.91
     - –
     - 59,238 (probe)
     - –
     - –
     - ``spike_fabric_clock_tree.rst``
   * - top-3
     - top
     - clock tree
     - +0.208
     - 0
     - +0.051 (flow)
     - 41,991 (probe)
     - –
     - –
     - ``spike_fabric_clock_tree.rst``
   * - router-d28-corridors
     - router
     - sign-off (SIGNOFF PASS)
     - +0.618
     - 0
     - +0.047 (ff)
     - 0
     - 0
     - 219,297
     - ``spike_router_depth28.rst``
   * - top-4
     - top
     - clock tree; global route stopped
     - –
     - –
     - –
     - 14,329 (20 iterations)
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - top-5
     - top
     - clock tree; global route stopped
     - –
     - –
     - –
     - 3,330 (25 iterations)
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - top-6
     - top
     - global route, stopped in antenna repair
     - +0.06
     - 0
     - –
     - 189
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - top-7
     - top
     - global route; its detailed route was stopped by the session's end
     - +0.03
     - 0
     - –
     - 0
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - top-8
     - top
     - GDS; whole sign-off run (diagnostic configuration)
     - −0.895
     - −79.2
     - −0.690 (ff, AXI outputs)
     - 0
     - 12
     - 333,143
     - ``spike_fabric_routing.rst``
   * - top-8-eco
     - top
     - GDS; whole sign-off run (``--record``, replaced by top-8-eco2's), SIGNOFF FAIL
     - −4.152
     - −484.3
     - −0.690 (ff, AXI outputs)
     - –
     - 0
     - 337,719
     - ``spike_fabric_routing.rst``
   * - top-8-eco2
     - top
     - GDS; whole sign-off run (``--record``, replaced by top-8-r2's), SIGNOFF FAIL
     - −0.552
     - −18.9
     - −0.690 (ff, AXI outputs)
     - –
     - 0
     - 335,206
     - ``spike_fabric_routing.rst``
   * - top-8-r2
     - top
     - GDS; whole sign-off run (``--record``, replaced by top-8-r6's), SIGNOFF OPEN
     - −0.231
     - −6.2
     - −0.236 (ff, AXI outputs)
     - –
     - 0
     - 341,708
     - ``spike_fabric_routing.rst``
   * - top-8-r4
     - top
     - GDS; sign-off's slack, electrical, clocks and antenna checks
     - −0.228
     - −5.2
     - +0.048
     - –
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - top-8-r6
     - top
     - GDS; whole sign-off run (``--record``, replaced by top-8-r13's), SIGNOFF OPEN
     - −0.169
     - −1.5
     - +0.042
     - –
     - 0
     - 341,773
     - ``spike_fabric_routing.rst``
   * - top-8-r4-eco3
     - top
     - GDS; sign-off's slack, electrical, clocks and antenna checks
     - −0.223
     - −3.6
     - +0.048
     - –
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - top-8-r6-eco3
     - top
     - GDS; sign-off's slack, electrical, clocks and antenna checks
     - −0.400
     - −0.5
     - +0.051
     - –
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - top-8-r7
     - top
     - GDS; sign-off's slack, electrical, clocks and antenna checks
     - −0.200
     - −3.5
     - +0.050
     - –
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - top-8-r8
     - top
     - GDS; sign-off's slack, electrical, clocks and antenna checks
     - −0.238
     - −4.9
     - +0.049
     - –
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - top-8-r9 to -r12
     - top
     - stopped in the ECO's global route (r9, r11) or detailed route (r10, r12)
     - –
     - –
     - –
     - –
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - top-8-r13
     - top
     - GDS; whole sign-off run (``--record``, replaced by top-8-r13-eco5's), SIGNOFF OPEN
     - −0.107
     - −1.3
     - +0.043
     - –
     - 0
     - 342,023
     - ``spike_fabric_routing.rst``
   * - top-8-r13-eco3
     - top
     - GDS; sign-off's slack, electrical, clocks and antenna checks
     - +0.086
     - 0
     - +0.053
     - –
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - top-8-r13-eco4
     - top
     - GDS; sign-off's slack, electrical, clocks and antenna checks
     - +0.073
     - 0
     - +0.052
     - –
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - top-8-r13-eco5, first form
     - top
     - GDS; sign-off's slack, electrical, clocks and antenna checks
     - +0.073
     - 0
     - +0.052
     - –
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - top-8-r13-eco5
     - top
     - GDS; whole sign-off run (``--record``), SIGNOFF PASS
     - +0.074
     - 0
     - +0.052
     - –
     - 0
     - 344,717
     - ``spike_fabric_routing.rst``
   * - rebuild-09deb53
     - top
     - GDS after five ECO rounds from an empty clone; whole sign-off run, SIGNOFF FAIL (slack)
     - −0.123
     - −0.78
     - +0.043
     - –
     - 0
     - 345,779
     - ``spike_fabric_routing.rst``
   * - router-d001b03
     - router
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +0.618
     - 0
     - +0.047
     - –
     - 0
     - 219,300
     - ``signoff.csv``
   * - top-side-6
     - top
     - placement, no path crosses the row twice
     - ≥ 0
     - 0
     - –
     - –
     - –
     - –
     - ``spike_fabric_placement.rst``
   * - cts-side-1
     - top
     - clock tree (AXI registers 2.6 ns late; rebuilt)
     - −1.758
     - −527.2
     - +0.050
     - –
     - –
     - –
     - ``spike_fabric_clock_tree.rst``
   * - cts-side-2
     - top
     - clock tree, clock report PASS
     - +0.230
     - 0
     - +0.050
     - –
     - –
     - –
     - ``spike_fabric_clock_tree.rst``
   * - grt-side-1
     - top
     - global route, stopped (no convergence)
     - –
     - –
     - –
     - not cleared in 30 iterations
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - cts-side-3
     - top
     - clock tree of top-side-6, clock report PASS (ss)
     - +0.300
     - 0
     - +0.050
     - –
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - grt-side-2
     - top
     - global route, stopped (no convergence)
     - –
     - –
     - –
     - not cleared in 30 iterations
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - top-side-10
     - top
     - placement, register file held; row rule fails (185)
     - +0.039
     - 0
     - –
     - 1,601 in the probe
     - –
     - –
     - ``spike_fabric_placement.rst``
   * - cts-side-4
     - top
     - clock tree of top-side-10, clock report PASS (ss, ff)
     - +0.094
     - –
     - +0.051
     - –
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - grt-side-3
     - top
     - global route, adjustments 0.15 0.15 0.05, stopped
     - –
     - –
     - –
     - 466 to 2,355
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - grt-side-4
     - top
     - global route, adjustments 0.05 0.05 0, GRT-0116
     - –
     - –
     - –
     - 55 after three rounds
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - top-side-12
     - top
     - placement, grids staggered; row rule fails (667)
     - +0.009
     - 0
     - –
     - 1,204 in the probe
     - –
     - –
     - ``spike_fabric_placement.rst``
   * - cts-side-5
     - top
     - clock tree of top-side-12
     - −0.254
     - −76.5
     - +0.051
     - –
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - grt-side-5
     - top
     - global route of cts-side-5, converged
     - −1.596 before repair
     - −321.4
     - –
     - 0
     - –
     - –
     - ``spike_fabric_routing.rst``
   * - verify-d92c575
     - top
     - bench, coverage and mutants on the counter of commit d92c575
     - –
     - –
     - –
     - –
     - –
     - –
     - ``signoff run --only lock,design,bench,coverage,mutants``
   * - router-543ad58
     - router
     - rebuilt from an empty build folder, whole sign-off, SIGNOFF PASS
     - +0.618
     - 0
     - +0.047
     - –
     - 0
     - 219,300
     - ``signoff run signoff/spike_router.toml``
   * - top-side-13
     - top
     - placement, row_sides first form; row rule fails (95)
     - ≥ 0
     - 0
     - –
     - –
     - –
     - –
     - ``spike_fabric_placement.rst``
   * - top-side-14
     - top
     - placement, row rule met (0 crossed twice; worst crossed once +0.516)
     - ≥ 0
     - 0
     - –
     - –
     - –
     - –
     - ``spike_fabric_placement.rst``
   * - top-side-14 route
     - top
     - global route converged; detailed route stuck at 170 violations, stopped at iteration 26
     - +0.151 at global route
     - –
     - –
     - 0
     - 170
     - –
     - ``spike_fabric_routing.rst``
   * - top-side-15
     - top
     - placement, register file in 45 rows; row rule met (worst crossed once +0.533)
     - ≥ 0
     - 0
     - –
     - –
     - –
     - –
     - ``spike_fabric_placement.rst``
   * - top-side-15 route
     - top
     - global route converged; detailed route at 437 violations after 12 iterations, running
     - +0.071 after repair
     - –
     - –
     - 0
     - 437
     - –
     - ``spike_fabric_routing.rst``
   * - router-s14
     - router
     - rebuilt from an empty build folder, whole sign-off, SIGNOFF PASS
     - +0.618
     - 0
     - +0.047
     - –
     - 0
     - 219,297
     - ``signoff run signoff/spike_router.toml``
   * - top-s14a
     - top
     - detailed route converged (0 at iteration 27), antenna round's route stopped by the session's end
     - +0.156 after repair
     - –
     - −1.508 (``i_tick``, flow)
     - 0
     - 978
     - –
     - ``spike_fabric_routing.rst``
   * - top-s14b
     - top
     - detailed route at 13 violations after 30 iterations, stopped by the session's end
     - +0.156 after repair
     - –
     - –
     - 0
     - 13
     - –
     - ``spike_fabric_routing.rst``
   * - top-s15c
     - top
     - top-s14b's global route in detail again; 6 violations at iteration 44, stopped
     - +0.156 after repair
     - –
     - –
     - 0
     - 6
     - –
     - ``spike_fabric_routing.rst``
   * - top-s15d
     - top
     - first detailed route 0 violations (iteration 42); route after the first antenna round at 30 when the session ended
     - +0.156 after repair
     - –
     - –
     - 0
     - 30
     - –
     - ``spike_fabric_routing.rst``
   * - router-s16
     - router
     - router-s14's layout, whole sign-off again, SIGNOFF PASS
     - +0.618
     - 0
     - +0.047
     - –
     - 0
     - 219,297
     - ``signoff run signoff/spike_router.toml``
   * - top-s16a
     - top
     - routed, one ECO, whole sign-off: SIGNOFF FAIL (slack, electrical, grid, ir, antenna, clocks, rtl, record)
     - −3.456 (sign-off)
     - −16.34
     - +0.026 (sign-off)
     - 0
     - 0
     - 410,784
     - ``spike_fabric_routing.rst``
   * - top-s16a-eco2
     - top
     - second ECO round on top-s16a, whole sign-off: SIGNOFF FAIL (slack, electrical, clocks, record)
     - −2.216 (sign-off)
     - −10.30
     - +0.049 (sign-off)
     - 0
     - 0
     - 413,339
     - ``spike_fabric_routing.rst``
   * - router-s17
     - router
     - from an empty build folder, whole sign-off: SIGNOFF PASS
     - +0.618
     - 0
     - +0.047
     - –
     - 0
     - –
     - ``make signoff-router``
   * - top-s17
     - top
     - routed; sign-off's slack, clocks and electrical checks only: fail
     - −0.294 (sign-off)
     - −3.05
     - −0.093 (sign-off)
     - –
     - –
     - –
     - ``excerpts/top-s17-base.txt``
   * - top-s17-eco1
     - top
     - first ECO round routed; sign-off's slack, clocks and electrical checks only: fail
     - −0.062 (sign-off)
     - −0.095
     - +0.030 (sign-off)
     - –
     - –
     - –
     - ``excerpts/top-s17-eco1.txt``
   * - top-s17-eco2
     - top
     - second ECO round: repaired; detailed route stopped at iteration 6 (5,366 violations) when the build was lost
     - +0.210 (repair's view)
     - 0
     - +0.050 (repair's view)
     - –
     - 5,366
     - –
     - ``excerpts/top-s17-eco1.txt``
   * - router-s18
     - router
     - from an empty build folder, whole sign-off: SIGNOFF PASS
     - +0.618
     - 0
     - +0.047
     - –
     - 0
     - 219,297
     - ``make signoff-router``
   * - top-s18
     - top
     - routed (31 iterations to 0 violations); sign-off's slack, clocks and electrical checks only: fail; first ECO round under way when this row was written
     - −0.145 (sign-off)
     - −0.728
     - −0.180 (sign-off; −0.261 at ss)
     - 0
     - 0 (flow)
     - –
     - ``excerpts/top-s18-base.txt``
   * - verify-d001b03
     - both
     - bench, coverage and mutants on the split injection
     - –
     - –
     - –
     - –
     - –
     - –
     - ``signoff run --only lock,design,bench,coverage,mutants``
   * - top-side-1
     - top
     - global placement, stopped (GPL-0304)
     - –
     - –
     - –
     - –
     - –
     - –
     - ``spike_fabric_placement.rst``
   * - top-side-2
     - top
     - placement
     - +0.010
     - 0
     - –
     - –
     - –
     - –
     - ``spike_fabric_placement.rst``
   * - top-side-3
     - top
     - global placement, stopped (no convergence)
     - –
     - –
     - –
     - –
     - –
     - –
     - ``spike_fabric_placement.rst``
   * - top-side-4
     - top
     - placement
     - −3.454
     - −255.9
     - –
     - –
     - –
     - –
     - ``spike_fabric_placement.rst``
   * - top-side-5
     - top
     - placement, 7 end points crossed twice
     - ≥ 0
     - 0
     - –
     - –
     - –
     - –
     - ``spike_fabric_placement.rst``

- router-d20 is the first placement at FIFO depth 20, before the depth was set.
- router-d28-route is run 6 of its record, repeated byte for byte from an empty work folder and
  signed off whole (``signoff run signoff/spike_router.toml --record``). Its figures are in
  ``signoff.csv``.
- top-interim used an interim router abstract of 888.72 × 454.24 um, so its slack leaves out the
  real router's pins and timing.
- router-d28-corridors is run 7 of its record: run 6 routed again with six met4 corridors for
  the top, and signed off whole with ``--record``. Area is sign-off's cell area.
- top-8 is top-7's flow files routed to GDS in the standard work folder; its sign-off run used
  the configuration before the top's scan, reset-crossing and AXI entries. top-8-eco is the first
  ECO on it (``make top-eco``), whose repair timed new nets without parasitics; top-8-eco2 is the
  ECO as committed. top-8-r2 is the second ECO on top-8-eco2 (``make top-eco2``) of commit
  ``60b1233``; top-8-r4 the same with the AXI output cells in front of the port buffer; top-8-r6
  the second ECO of commit ``1ae8762``; top-8-r4-eco3 and top-8-r6-eco3 are trials of the third
  ECO (``make top-eco3``) on top-8-r4 and top-8-r6. top-8-r7 to top-8-r13 repeat the second ECO
  with the clock taps, the scan input edit and the slew splits in their stages of development;
  the whole run of top-8-r13 wrote the top's rows of ``signoff.csv`` before top-8-r13-eco5's.
  top-8-r13-eco3 to top-8-r13-eco5 are the third to fifth ECO rounds on top-8-r13, the chain
  that ``make signoff`` now runs (``make top-eco3`` to ``make top-eco5``); the first form of the
  fifth is a trial whose buffers at the routers' scan outputs the legaliser moved 200 um away.
  Their slack and area are sign-off's; DRC was run only in the whole runs.
- rebuild-09deb53 is ``make signoff`` of commit ``09deb53`` in a clone whose build folder was
  empty (started at commit ``8dac454`` and brought forward), through all five ECO rounds on the
  rebuilt layout; its whole sign-off run was without ``--record``.
- top-4 to top-8 are on the views of router-d28-corridors. The slacks of top-6 and top-7 are
  their placement reports', and their overflow is the flow's own global route at its end.
- top-1 to top-3 are on the router's own views. top-1 had the first outline of 4,830 × 1,610 um,
  top-2 and top-3 the fixed outline of 4,830 × 1,686.4 um. top-2 stopped at its clock tree on two
  faults of our own, which top-3 fixes. The hold of top-3 is the flow's, without hold to and
  from ``clk_axi``.

- top-side-1 to top-side-6 are the placements of the top on the split injection (attempts 1 to
  6 of "Injection by side" in ``spike_fabric_placement.rst``). Their slack is the flow's setup
  pass after placement, with ideal clocks and placement parasitics. verify-d001b03 ran both
  levels' bench, coverage and mutants on commit ``d001b03``.
- router-d001b03 is the router's whole sign-off (``signoff run signoff/spike_router.toml
  --record``) on the layout of rebuild-09deb53, whose RTL and flow files are unchanged, with the
  bench of the split injection; it wrote the router's rows of ``signoff.csv``.
- cts-side-1 and cts-side-2 are the clock trees of top-side-5; their slack and hold are the
  flow's repair after the tree (with its 0.3 ns setup and 0.05 ns hold margins, both corners
  loaded). grt-side-1 is the global route of cts-side-2. cts-side-3 and grt-side-2 are the tree
  and global route of top-side-6.
- top-side-7 to top-side-12 are attempts 7 to 12 of the same record (top-side-7 to -9 and 11 in
  its text only). Their "overflow" is the global-route probe of the placement (five
  iterations, no tree). cts-side-4 and cts-side-5 are the trees of top-side-10 and -12 (the
  flow's repair after the tree), grt-side-3 and grt-side-4 the flow's global routes of
  cts-side-4 at two settings of the layer adjustments.
- verify-d92c575 ran the top's bench, coverage and mutants on commit ``d92c575`` (the counter's
  clear after its adder): 15 of 15 bench items, lines and branches 100%, mutants 30 of 30 and
  19 of 20 (the survivor is the first west receive slice's ready, as before).
- router-543ad58 is ``make signoff-router`` in a checkout of commit ``543ad58`` whose build
  folder was empty: the router from RTL to GDS and its abstract (29 minutes at four threads),
  then its whole sign-off run (10 minutes at six jobs), SIGNOFF PASS with 29 checks passed. Its
  figures equal router-d001b03's. Area is sign-off's cell area.
- top-side-13 to top-side-15 are on router-543ad58's views and the counter of commit ``d92c575``.
- router-s14 is ``make signoff-router`` of commit ``8692f36`` in a build folder that was empty;
  its figures equal router-543ad58's. top-s14a and later are on its views, with the AXI ports
  and ``i_tick`` timed against ``o_aclk`` at its port. top-s14a is commit ``8692f36`` with
  ``e4406c7`` (its flow sessions read a three-corner offset, hence the tree's extra hold
  buffers and the ``i_tick`` figure); top-s14b is commit ``48a2b09``. top-s15c is top-s14b's
  global-route database routed again in detail, top-s15d the same tree with the antennas
  repaired again on the final global routes.
- router-s16 is ``signoff run signoff/spike_router.toml`` at commit ``20b8280`` on router-s14's
  layout, whose GDS had been written again since (its hash differs, its figures do not).
  top-s16a is commit ``20b8280`` from top-s14b's tree, its first ECO round and ``signoff run
  signoff/spike_fabric.toml``; top-s16a-eco2 is the second round (commit ``21f5c35``) and its
  sign-off. Area is sign-off's cell area. Excerpts of top-s16a-eco2's sign-off log and check
  reports are in ``excerpts/top-s16a-eco2.txt``.
- router-s17 and top-s17 are the build of commit ``9298409`` from an empty build folder: the
  router to its whole sign-off (``make signoff-router``, SIGNOFF PASS, 29 checks, the figures of
  router-s16), and the top through its tree (three attempts of the tree stage, the last the
  committed one), routing and ``signoff run --only clocks,electrical,slack`` of the routed
  layout. Its figures are sign-off's; the other checks did not run. top-s17-eco1 is its first
  ECO round (``make top-eco`` at commit ``c90ac92``, whose ECO scripts and settings are those
  of ``9298409``): 927 cells added or resized, 2,198 nets routed again, five antenna rounds,
  4 h 23 min at twelve threads; judged by the same partial sign-off. top-s17-eco2 is the second
  round: at commit ``c90ac92`` it stopped in repair_design (RSZ-3006, a buffer chosen before a
  kept AXI delay cell); at commit ``c6d1a49`` its repair ended (the figures are the repair's own
  view) and its detailed route began with 95,914 violations at iteration 0, and the build was
  lost with its machine before the route ended.
- router-s18 and top-s18 are ``make signoff``'s steps (``make router-abstract``, then ``make
  signoff-router`` at three jobs beside ``make top-place``, then ``make top-final``, ``top-eco``, ``top-eco2``, the whole
  sign-off and the own checks) from an empty build folder, started at 15:02 UTC on
  2026-12-31: commit ``d0f9efe`` (its RTL, constraints and flow files those of ``c6d1a49``)
  through the top's tree, and commit ``44762b2`` from the top's global route on.
  The router reached its abstract in 57 minutes at four threads and its whole sign-off took
  28 minutes at three jobs: SIGNOFF PASS, 29 checks, the figures of router-s16 and router-s17
  (area is sign-off's cell area). The top's synthesis, placement and tree took 51 minutes and
  gave top-s17's tree (29 registers moved to leaves, mean arrival 7.541 ns at ss, port
  registers within 0.186 ns). Its global route stage stopped twice on ``d0f9efe`` with GRT-0183
  (heap underflow) on ``clknet_0_clock_group2_net`` in the second antenna repair's reroute;
  commit ``44762b2`` takes the tree builder's non-default rules off the 22 clock nets before
  routing, and the stage then ended in 19 minutes with no overflow. The detailed route reached
  0 violations at its 31st iteration (2 h 16 min). Sign-off's slack, clocks and electrical
  checks of that layout (``-D final=`` the base results, three jobs, 8 minutes) fail: setup
  −0.145 ns at ss on 12 end points, hold −0.261 ns at ss and −0.180 ns at ff, port-register
  skew 0.774 ns, 767 slew pins at ss and one table output at 28.37 fF; the clock slew at tt
  passes. The first ECO round (``make top-eco``) started at 20:05 UTC; its repair read, in
  its own view with sign-off's extraction, setup −0.636 ns (ss) and hold −0.261 ns before and
  +0.191 ns and +0.051 ns (ff) after, 10 pins over the slew limit left, 893 cells added or
  resized and 2,128 nets to route again, and its route was under way when this was written.
