Router at depth 28: outline, clock tree and route
=================================================

The router was resized for ``FIFO_DEPTH`` 28 and taken through the clock tree, routing and
finishing to GDS in its own flow (``make router-sizes``, ``router-place``, ``router-cts``,
``router-grt``, ``router-route``, ``router-final``, ``router-abstract``). It took six runs, all on
one synthesized netlist. The last one signs off timing, layout, DRC and LVS in the router's own
sign-off configuration. The figures below are from that run unless a row names another.

Synthesis and outline
---------------------

``make router-sizes`` now builds depth 28 as the base and depths 12 and 20 beside it::

    depth     cells    flops    gates     area_um2
    12         8014     2620       60        87251
    20        11232     3940      100       124142
    28        14942     5260      140       160344

The width stays at the column pitch less the channel, 888.72 um. The height follows from the
routed area at 50% of the core. Scan flops, taps and port buffers take the 160,344 um² of
synthesis to 206,700 um² at placement. The clock tree adds 17,500 um² and repair after it about
4,000 um², so about 228,000 um² need 456,000 um² of core. We took 193 rows, a core of 877.68 ×
524.96 um and a die of 888.72 × 535.84 um, and the routed cells fill 49.2% of it.

==================  ============  ===========
stage               cells, um²    of the core
==================  ============  ===========
floorplan           200,918       43.6%
placement           206,748       44.9%
clock tree          225,031       48.8%
global route        226,682       49.2%
final               226,730       49.2%
==================  ============  ===========

Fill is left out, and taps, buffers, the clock tree and the antenna diodes are counted. The
floorplan check passes on the placed database::

    pass placed utilization: 44.9% of the core, placed band 44.0 to 52.0% for a routed 50 +- 2%
    floorplan: 13 passed, 0 failed

Utilization grew by 4.3 points from placement to the routed design, 3.9 of them in the clock tree
and hold repair. With that growth a placed band of about 43.7 to 47.7% gives a routed 48 to 52%,
so the upper half of the check's band (above 47.7%) would let a router through that ends above
52%.

The first placement also failed the check's supply rule, because the flow connects new cells to
the supplies only in its final report::

    FAIL supply pins: 4892 supply pins not on a supply net ['place1411/VGND', ...]

``flow/common/connect_supplies.tcl`` now runs ``global_connect`` after detailed placement, and
the hooks of the tree and global-route stages do the same.

Placement
---------

Timing with ideal clocks and placement parasitics:

=====================  ===========  ===========
                       ss_100C      ff_n40C
=====================  ===========  ===========
worst setup slack      +1.434 ns    +3.304 ns
setup TNS              0            0
worst hold slack       −0.142 ns    −0.003 ns
=====================  ===========  ===========

The worst path runs from a head's request register through allocation and the crossbar into
the data of a mesh output buffer, as at depth 20. The hold misses are repaired after the tree.

Clock tree
----------

The flow's tree builder treated the 140 entry gates as macros on one tree and the other 780
registers as a second one, and built a subtree under every gate::

    [INFO CTS-0011]  Clock net "i_clk" for macros has 140 sinks.
    [INFO CTS-0011]  Clock net "i_clk_regs" for registers has 780 sinks.
    [INFO CTS-0018]     Created 5 clock buffers.        (140 times, one subtree a gate)
    [INFO CTS-0207]  Dummy loads inserted 3               (109 times)

That gave 970 buffers and 21,706 um², and register arrivals from 2.259 to 2.737 ns at ss.

The gates of a FIFO sit together beside its write logic, while the 32 flops of an entry lie in
bit order across the whole FIFO. ``flow/spike_router/clock_tree.tcl`` (``PRE_CTS_TCL``) builds
the tree from that data flow, with clkbuf_16 throughout, and keeps the flow's tree builder off
the clock net:

- the root sits at the centroid of its taps, so the trunk runs from the ``i_clk`` pin on the
  north edge to the middle of the partition
- each FIFO has two taps beside its gates, each driving 14 gates
- each gate is upsized to sdlclkp_4 and drives four leaves of eight flops, cut by halving the
  flops' bounding box
- heads, pointers, the allocator and the output buffers get leaves of eight flops, branches of
  four leaves and taps of six branches

A gate with its slow output slew costs about one buffer stage more than a branch. With both
kinds of tap on the root, the other registers arrived 0.45 ns early at ss (0.14 ns at ff), so
their taps hang on one more buffer (``clock_registers``). The mean arrivals of the two kinds
then lie within 0.07 ns of each other at both corners. On the same placement:

==============================  ====================  ====================
                                flow's tree builder   designed tree
==============================  ====================  ====================
clock buffers                   970, 21,706 um²       700, 17,517 um²
arrival at ss (min, mean, max)  2.259, 2.512, 2.737   2.236, 2.373, 2.517
arrival at ff (min, mean, max)  0.899, 0.995, 1.083   0.855, 0.913, 1.016
==============================  ====================  ====================

The post-tree hook (``flow/common/post_cts.tcl``) sets ``::clock_tree_built``, reads the SDC
again so that the port budgets count from the mean arrival, repairs setup and hold at both
corners with a hold margin of 0.05 ns, and legalises. It inserted 24 hold buffers, and the
slack was then +1.313 ns for setup at ss and +0.051 ns for hold at ff.

``report_clock_skew`` gives 1.81 ns, between a write pointer and an entry gate's clock pin. That
is the gating check, since the gates sit two stages above the flops. Among the registers the
final layout, timed by sign-off, reads:

===============  =============  =====================  =================
corner           mean arrival   port registers within  limit
===============  =============  =====================  =================
ss_100C_1v60     2.384 ns       247 ps                 300 ps
tt_025C_1v80     1.303 ns       125 ps                 300 ps
ff_n40C_1v95     0.845 ns       73 ps                  300 ps
===============  =============  =====================  =================

The latest registers are the south FIFO's, whose entries span 400 um. The worst clock-pin slew
at the typical corner is 116 ps against 150.

Global route
------------

The routes on met1 to met4 have no overflow after the router's own extra iterations::

    met1             41727         25867           61.99%             0 /  0 /  0
    met2             73598         41899           56.93%             0 /  0 /  0
    met3             76076         43463           57.13%             0 /  0 /  0
    met4             51528         16658           32.33%             0 /  0 /  0
    Total           242929        127887           52.64%             0 /  0 /  0

In the first run the setup slack fell from +1.30 ns after the tree to +0.20 ns on the global
routes. On the worst path the wire loads of the allocation gates grew by 20 to 70% over the
placement estimate, and gates of drive 1 on 0.05 to 0.08 pF nets had slews above 1 ns. The
flow's repair did nothing, since it acts only below its setup margin, which was 0. Antenna
repair (``flow/common/post_global_route.tcl``, 5 iterations with a 30% margin on the ratio)
then put diodes on the same nets after the timing repair::

    [INFO GRT-0012] Found 373 antenna violations.
    [INFO GRT-0015] Inserted 574 diodes.
    [INFO GRT-0015] Inserted 40 diodes.
    [INFO GRT-0015] Inserted 5 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

With a margin of 0.3 ns the repair found one endpoint below it and changed nothing, and the
diodes still came after it. Routed and signed off so, the design had +0.073 ns of setup at ss,
and one net with a new diode was over both electrical limits (93.9 fF for 93.39, 1.503 ns for
1.499). We then set a setup margin of 0.5 ns and slew and
capacitance margins of 20%, and repaired slew and capacitance once more after the diodes. That
repair first stopped on a stale estimate left by the diodes::

    [ERROR EST-0104] inconsistent parasitics state

An estimate from placement clears it, and the repair after the diodes then found four slews::

    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0039] Resized 4 instances.

Detailed route and finish
-------------------------

The detailed router reached no violations in five iterations (8,723, 2,173, 2,193, 205, 16, 0).
Its antenna check then found 17 violations, and one more route after 19 diodes left none. The
detailed route took 42 minutes on four threads. Fill and the GDS followed.

Runs
----

Every run starts from the same synthesized netlist. Slacks are at ss for setup and ff for hold,
on the global routes or by sign-off on the final layout.

====  =======================================  ===========  ==========  ===================
run   change                                   GRT setup    sign-off    result
====  =======================================  ===========  ==========  ===================
1     designed tree, setup margin 0            +0.20 ns     not routed  stopped before route
2     setup margin 0.3 ns                      +0.20 ns     not read    nets named as their
                                                                        buffers broke SPEF
4     clock nets named apart from buffers      +0.24 ns     +0.073 ns   one net over slew
                                                            +0.045 ns   and capacitance
5     margins 0.5 ns and 20% from placement    +0.62 ns     +0.728 ns   a nor4_1 over both
                                                            +0.056 ns   limits after a detour
6     slew repair after the diodes             +0.62 ns     +0.711 ns   passes timing,
                                                            +0.055 ns   layout, DRC and LVS
====  =======================================  ===========  ==========  ===================

Run 3 was run 2 rebuilt from synthesis, with the same figures. In run 2 each clock net had the
name of its buffer, so the written netlist declared both with one name and the SPEF reader
could not place the nodes::

    [WARNING STA-1652] .../6_final.spef line 100126, pin clock_leaf_367:80 not found.

Final figures
-------------

=================================  ==========================================================
figure                             value
=================================  ==========================================================
outline                            888.72 × 535.84 um, core 877.68 × 524.96 um
placed cells                       16,784 (219,045 um² without taps, 49.2% with them)
setup slack, func                  +0.711 ns ss, +2.789 ns tt, +3.216 ns ff
hold slack, func and shift         +0.210 ns ss, +0.097 ns tt, +0.055 ns ff
setup slack, shift                 +27.05 ns ss
clock arrival at the registers     2.384 ns ss, 1.303 ns tt, 0.845 ns ff
wire length                        906,736 um, 153,241 vias
router and antenna violations      0, 0
power and static drop              6.77 mW (clock 3.38 mW), 0.33 mV (0.02%)
=================================  ==========================================================

``signoff run signoff/spike_router.toml --only timing,layout`` passes every item, and
``--only drc,lvs`` passes both decks. Density was not checked by the DRC deck.

.. image:: spike_router_routed.png

The picture (``make router-layout-picture``, from the GDS) shows met2 (magenta), met3 (cyan) and
met4 (violet) with the supply straps. The dense areas are the five FIFOs, and the thinly routed
corners hold only taps and fill.

Repeat and whole sign-off
-------------------------

With the margins and hooks of run 6 committed, ``make router-abstract`` was run once more from
an empty work folder at four threads. Every database from synthesis to ``6_final.odb``, the
final netlist and DEF, and the LEF and the three timing views came out byte for byte equal to
run 6 (the global-route database and the SPEF differ only in their headers). A whole
``signoff run signoff/spike_router.toml --record`` on that layout then gave::

    SIGNOFF PASS spike_router: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The mutants check passed with two survivors in the router's draw (the drop pulse's reset, and
bit 2 of the allocator's mesh overlap term), which are listed in the README until the bench
catches them.

Met4 corridors (run 7)
----------------------

The top's nets between its bands must cross the router row, and with met1 to met4 blocked over
every router the top's global routing overflowed (see ``spike_fabric_routing.rst``). Run 7
keeps six met4 corridors of 47.6 um free of the router's own wires. The routing hook
(``flow/spike_router/pre_global_route.tcl``) makes a met4 obstruction over every fifth strap
and the two gaps beside it, 3 um clear of the straps on either side, and the abstract blocks
met4 only between the corridors. The run restarted from ``4_cts.odb``; placement and the tree
are those of run 6. A whole ``signoff run signoff/spike_router.toml --record`` on it gave::

    SIGNOFF PASS spike_router: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

=================================  =====================  =====================
figure                             run 6                  run 7 (corridors)
=================================  =====================  =====================
global-route met4 usage            32.3% of 51,528        41.1% of 34,200
setup slack, func, ss              +0.711 ns              +0.618 ns
hold slack, ff                     +0.055 ns              +0.047 ns
port-register spread (ss)          247 ps                 235 ps
wire length                        906,736 um             920,081 um
power, static drop                 6.77 mW, 0.33 mV       6.79 mW, 0.33 mV
=================================  =====================  =====================

The corridors cost the router 93 ps of setup and 8 ps of hold at ff. Run 7 was not repeated from
an empty folder; the repeat above was of run 6.

Not checked
-----------

- The router's Liberty views time the top without the paths inside the partition. Flat timing
  across both levels is the project's own check (``make flat-timing``).
- The port-register spread at ss (235 ps of 300 in run 7) leaves little room. The south FIFO's gated
  flops are its latest registers.
