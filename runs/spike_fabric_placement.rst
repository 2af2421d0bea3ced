Top: floorplan, power grid and placement
========================================

We synthesized the top (``make top-synth``), built its floorplan and grid and placed it
(``make top-place``) with the interim router abstract of 888.72 x 454.24 um, since the router
flow had not written its own views yet. Every figure below rests on that abstract and on the
typical-only SRAM model, so all of them are estimates.

Synthesis
---------

The router, the tables and the PHY are black boxes read from their Liberty. The Yosys statistics
of ``synth_stat.txt`` read::

    15596 4.18E+06 cells

That is 15,583 standard cells (4,172 flops, one clock gate, about 175,400 um2) and 13 macros,
against the 16,000 cells that the specification estimates for the top. Scan replacement, port buffers
and repair bring the placed design to 21,846 standard cells, taps not counted.

Floorplan
---------

OpenROAD takes the rectilinear outline as the die: ``initialize_floorplan`` makes no rows in the
notch and blocks it on every layer and for placement. The scripts find every macro by its master
and place it from the die polygon and the masters' sizes.

==============================  ====================================================
item                            figure (um)
==============================  ====================================================
die                             4,830 x 1,610, notch 966 x 805 at the south-east
core inset                      5.52 west and east, 5.44 south and north
routers                         x = 40.48 + 928.28 r, y = 576.64, R0
channels between routers        39.56
tables                          x = 143.52 + 928.28 r, north MX at 1,144.60, south R0 at 46.56
port-0 strips                   15 rows, 41.12 (south) and 40.94 (north)
bands, table to router          113.54 (south) and 113.72 (north)
neck, ``u_router3`` to notch    149.96
PHY                             (4,524.56, 992.80), R0, 25 um halo
lane corridor                   25.44 x 470, PHY east edge to die edge
==============================  ====================================================

- The table edge that faces the router lies 0.8 um past a line of the 6.9 um routing grid
  (463.10 = 67 x 6.9 + 0.8 and 1,144.60 = 166 x 6.9 - 0.8).
- Rows stop 2 um short of the tables and routers and at the PHY's instance halo.
- The corridor is blocked on met1, met2 and met4, and on met3 and met5 except one track at each
  lane pin and the two analog supply straps.

Pins
----

The core ports sit above the gaps beside their tables, placed by ``place_edge_pins`` of the
partitions' pin script. With ``-force_to_die_boundary``, which that script uses, ``place_pin``
snaps a pin to the outline's bounding box, so on the first floorplan ``i_clk`` landed at
x = 4,829.2, inside the notch, and the AXI pins on the north die edge::

    i_clk              met3 4829.20 781.51 4830.00 781.81

The pins of the notch edges are now placed at their exact positions with ``place_pin`` and no
snapping, so they touch the notch edges from inside the die.

Power grid
----------

met1 rails, met4 straps of 1.6 um every 27.14 um and met5 straps of 3.2 um every 40.8 um. met5
crosses the tables and the routers and drops onto their met4 pins in a macro grid. The lowest and
highest met5 pair, 5 um wide, carry the block's supply pins. The grid stops at the PHY's halo.
Two met4 straps over the PHY's ``vccd1`` and ``vssd1`` pins reach through the halo to the next
met5 strap of their net on each side, each joined by a 2 x 3 via array. The analog supply gets
a met5 strap across the corridor, which is also its pin. ``check_power_grid`` found every shape of
``vccd1``, ``vssd1``, ``vdda_phy`` and ``vssa_phy`` connected.

The first grid script ran ``pdngen`` itself, and the flow then ran it a second time, which did
not finish in ten minutes. The grid definitions are now the flow's ``PDN_TCL`` and the pins and
the PHY straps its ``POST_PDN_TCL``.

Placement
---------

A fence for each table's port-0 stage stopped global placement at once::

    [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Fences around the injection units failed the same way, so this version's placer cannot take a
region. After global placement, a hook moves each register that drives or reads an SRAM pin
beside its pin, into the strip or just west of the table, and the PHY's transmit and receive
registers beside the PHY's west edge. It removes the buffers that global placement had left on
those nets, on the way to where the registers were, and repair buffers them afresh. Detailed
placement legalises the moves, and the chains are stitched afterwards. The nearest cell on each
port-0 net now lies 12 um from the SRAM pin on average and 29 um at most.

Moving every flop of the port-0 stage at first pulled its control flops, which wait for the
lookup of the same cycle, into the strips, and the conflict loop of the south tables crossed
the router row twice more. Only the registers at SRAM pins move now. The worst path left is the
injection loop of column 3: a south fire buffer, the arbiter, the lookup address, the conflict
compare in both tables and the pop back into a north fire buffer, crossing the router row four
times through the neck. One setup repair pass after the flow's own repair shortens it::

    [INFO RSZ-0094] Found 108 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 1 buffers.
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT

Timing at ss_100C_1v60 with ideal clocks, placement parasitics and the derates, read in a
session of our own with the functional SDC:

======================================  ============  ============  ==================
run                                     worst slack   TNS           worst endpoint
======================================  ============  ============  ==================
first placement, no moves               -0.21 ns      -3.59 ns      injection 3
all port-0 flops moved                  -0.74 ns      -41.13 ns     table 7 control
registers at SRAM pins moved            -0.70 ns      -39.53 ns     injection 3
with the setup pass                     +0.07 ns      0             lane 0 PRBS errors
PHY registers moved, buffers removed    +0.02 ns      0             lane 0 PRBS errors
======================================  ============  ============  ==================

The PHY paths, which the last step moved, read::

    transmit register to tx_data, 1.5 ns setup    +5.15 ns before, +9.40 ns after
    rx_data, 2.5 ns launch, to receive register    +4.17 ns before, +8.74 ns after

The shift mode has +4.82 ns. Hold is -0.02 ns at ss and is repaired after the clock tree,
together with the AXI outputs, which need about 0.7 ns more at ff to meet their -1.0 ns minimum
output delay. 38 pins end up to 0.05 ns over the 0.75 ns slew limit, among them the enables of
the read registers, whose net now runs the length of a strip, and ``addr0[8]`` of table 0.

Early sign-off
--------------

``signoff run signoff/spike_fabric.toml --early`` on the placed database, with the interim router
views (``-D router=``), gave ``SIGNOFF PARTIAL``::

    PASS  exceptions   3 of 3 items passed, 50 s
    PASS  constrained  19 of 19 items passed, 51 s
    PASS  sdc          20 of 20 items passed, 52 s
    PASS  placement    2 of 2 items passed, 127 s

Before that run the lane nets had port buffers, so ``[[timing.analog_port]]`` matched no port
that meets only the PHY, and every port without a budget in the locked limits failed ``sdc``.
The lane nets are now kept from buffering and repair, and ``signoff/spike_fabric.budgets.toml``
gives the scan ports in the functional mode and every data port in the shift mode 40% of the
period.

Not checked yet
---------------

- The router abstract is an interim one, so the router's pins, timing and height are guesses.
  The router's outline is now 535.84 um high, which at this die height leaves bands of about
  73 um.
- No clock tree, routing, IR drop or extracted timing.
- The scan chains of the top total 292 mm between flops, because the bands of the stitching
  script run the whole length of the block.


Injection by side
-----------------

With the injection split by side (specification, Injection), each lookup side belongs in the
band beside its table's read port and each inject merge in the north band above its router's
inject pins. Four placements of the top led to the present hook (``fences.tcl``):

1. Regions (``odb::dbRegion_create``, exclusive) for the eight sides and four merges stopped
   global placement at its first step, as fences did before::

       [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
       Automatically adjusting to uniform density -0.0000.
       [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

   The placer counts every macro of the core against a region's free area, which is then
   negative.
2. The sides' and merges' registers (flat synthesis keeps names on registers only) placed in a
   grid in their bands before global placement and held there (placement status FIRM) through
   it, then freed. The injection met the row rule: no end point of the sides or merges was
   reached by a path that crosses the router row twice. ``scripts/row_crossings.tcl`` still
   counted 178 end points crossed twice, none of them in the injection: the placer had drawn
   the west lane's receive FIFO to router 0, 3.7 mm from the PHY, and split it across the row,
   and had put the south tables' port-0 control registers north of it::

       row_crossings: 2700 endpoints crossed once, 178 crossed more than once
       64 g_lane[].u_lane.u_receive.o_packet_data[]
       55 g_lane[].u_lane.u_receive.fifo_data[]
       32 u_table3.u_port0.o_read_data[]
       23 u_table1.u_port0.o_read_data[]

3. The same, with the lanes, the AXI slave, the register file, tick control and the reset
   synchronizer held in the PHY region, the west link's slices in the north band at a third and
   two thirds of the way, and the port-0 control registers beside their tables' west edges
   (3,610 registers held). Its global placement did not converge: the placer's congestion
   estimate counted half of the die's tiles as overflowed, as it had on every placement of this
   floorplan, and reverted to its snapshot 16 times, while its first timing-driven step came at
   the fifth iteration, on cells still heaped at the core's centre, and kept 6,162 buffers. It
   was stopped after 2,800 iterations with the overflow between 0.55 and 0.75.
4. The same holds, with the placer's congestion mode off (``GPL_ROUTABILITY_DRIVEN = 0``) and
   its timing-driven reweighting at overflows of 0.40 and 0.20, keeping no buffers. Global
   placement took 56 minutes, of which a stray copy of attempt 3, left running by a stop that
   ended its make but not its OpenROAD, shared the cores for about 50. The placed top was worse
   on both counts. The setup pass after the flow's repair ended at -3.454 ns with 329 end points
   short, and 240 end points were crossed twice::

       final |  183 |  471 |  55 |  2 |  81 | +0.0% | -3.454 | -46.2 | -255.9 | 329 | u_register_file.o_response_data\[1\]
       row_crossings: 2744 endpoints crossed once, 240 crossed more than once
       32 u_table{0,2,4,6}.u_port0.o_din0[] (each), 32 u_register_file.o_response_data[],
       9 u_table{0,2,4,6}.u_port0.o_addr0[] (each), 9 u_lookup6.copy_address[], ...

   Held in the PHY region, the register file sent its table requests and write data, and took
   the tables' read data, over 4 mm of wire, and the repair's buffer trees on those nets ran
   north and south of the row in turn. The south split's ready loop to the receive FIFO of lane
   2 ran three legs of 10 to 20 buffers (-3.532 ns). Only the placement differed from attempt 2
   in these units, so the PHY region's hold was dropped.
5. Attempt 2's holds with the port-0 control registers and the west link's slices held as in
   attempt 3, and the PHY region's units free, with attempt 4's placer settings but keeping the
   timing-driven step's buffers. Global placement took 25 minutes, and the setup pass after the
   flow's repair found no violation (ideal clocks, placement parasitics)::

       [INFO RSZ-0098] No setup violations found
       row_crossings: 2436 endpoints crossed once, 7 crossed more than once
       worst setup slack at an endpoint crossed once: 0.911 ns (u_register_file.o_response_data[29])

   The seven end points crossed twice are lane 2's receive status registers (``o_crc_error``,
   ``o_fifo_dropped``, the PRBS checker's ``o_errors[3:0]`` and ``o_lock``), placed north of the
   row, while the logic before them sits in the south band beside the south split's root, fed
   from the receive word registers in the neck through a buffer north of the row. They have
   1.2 to 3.5 ns of slack; the rule is not met on them. This placement went on to the clock tree.

6. Attempt 5 with the placer's congestion mode back on, since attempt 5's layout did not route
   globally (run grt-side-1 of the routing record). Global placement took 26 minutes with 19
   congestion rounds, the setup pass after the flow's repair again found no violation, and no
   path crosses the router row twice::

       [INFO RSZ-0098] No setup violations found
       row_crossings: 2332 endpoints crossed once, 0 crossed more than once
       worst setup slack at an endpoint crossed once: 0.312 ns (u_register_file.o_response_data[1])

   This placement (top-side-6) meets the row rule and went on to the clock tree.

The placed top of attempt 15 (top-side-15) is ``spike_fabric_placed.png`` (below): lookup
sides green beside the tables' read ports, inject merges cyan above the routers, port-0
registers yellow, edge merge, split and west link magenta (the west link's stages are the two
grids in the top rows of the south band), lanes red (lanes 0 and 2's receivers in the neck),
and the AXI slave, register file, tick and reset dark green.

.. image:: spike_fabric_placed.png

The picture was drawn by ``flow/spike_fabric/picture.tcl``, the recipe of ``make top-picture``,
from top-side-15's placed database; the register file is the tall dark green grid east of the
north-east table.

7. Attempt 6 with the west link's stages moved to the south band (top-side-7), after a
   global-route probe of top-side-6 (below) found the north band short of horizontal tracks.
   ``fences.tcl`` then held slice 0 of both directions at the west stage and slice 1 at the
   east one. That pairing is wrong for the receive direction, whose slice 0 takes the lane's
   data and slice 1 feeds ``u_router0``: the receive bus ran the band three times, west to the
   west stage, east to the east stage and west again to the router. It had done so in the north
   band in attempts 3 to 6. Global placement met setup (``RSZ-0098``), but the row rule failed,
   since lane 0's receive FIFO, drawn towards its consumer at the west stage, was split across
   the row::

       row_crossings: 2333 endpoints crossed once, 233 crossed more than once
       3  g_lane[0].u_lane.u_receive.fifo_data[100..127], ...

   The probe of five global-route iterations moved 1,000 of the north band's horizontal
   overflow into the south band (table below). The pairing is corrected in attempt 8.

8. Attempt 7 with the west link's stages paired by their neighbours (top-side-8): the stage next
   to ``u_router0`` holds ``u_west_tx_slice0`` and ``u_west_rx_slice1``, the stage next to the
   lane ``u_west_tx_slice1`` and ``u_west_rx_slice0``. Setup met at placement (``RSZ-0098``).
   The probe's overflow fell to 3,662, but lane 2's receiver (193 registers), left free, was
   drawn 300 um into the bands and split across the row::

       row_crossings: 2332 endpoints crossed once, 240 crossed more than once
       3  g_lane[2].u_lane.u_receive.fifo_data[], o_packet_data[], fifo_valid[] (235)

9. Attempt 8 with the receivers of lanes 0 and 2 held in the neck, east of ``u_router3`` and
   south of the notch's corner, where a path counts on neither side (top-side-9). Setup met
   (``RSZ-0098``) and the probe fell to 2,061. The row rule failed on other paths: the AXI
   write request's buffer trees (the placer's timing repair, ``place*`` cells) ran from the PHY
   corner into the south band and back north to the north tables' port-0 stages, and the
   register file's counters were placed on both sides::

       row_crossings: 2372 endpoints crossed once, 377 crossed more than once
       2  u_register_file.g_router[].u_dropped.o_value[] (64), u_injected (48),
          u_table{0,2,4,6}.u_port0.o_din0[] (32 each), u_register_file.o_response_data[] (32)

10. Attempt 9 with the register file's 458 registers held north of the band, east of
    ``u_table6`` (top-side-10). The probe fell to 1,601, the lowest of the split injection's
    placements. The setup pass after the flow's repair found 148 end points short, the worst
    ``u_register_file.o_response_data[5]`` at -1.473 ns (ideal clocks, placement parasitics), and
    ended at +0.039 ns: the register file's counters of the routers' drops and injections are
    now farther from the routers. The worst end point crossed once has +0.150 ns. The row rule still
    fails on the AXI write request's buffer trees::

        row_crossings: 2155 endpoints crossed once, 185 crossed more than once
        2  u_table{0,2,4}.u_port0.o_din0[] (32 each, enable), u_register_file.o_response_data[]
           (32), u_table{0,2,4}.u_port0.o_addr0[] (9 each), u_lookup4.copy_address[] (9), ...

    A traced path: ``u_axi_slave.o_request_write``, three gates in the PHY region, then the
    repair buffers ``place7508`` to ``place7522`` south of the row and ``wire12848`` north of it,
    into ``u_lookup4.copy_address[0]``'s enable. These paths have 0.15 ns or more at placement.
    The rule is not met on them; this placement went on to the clock tree with
    ``make -o top-row-crossings``, since its global-route probe was the best one.

11. Attempt 10 with the inject merges' grids in 20 rows instead of 27 (13 columns of 24.38
    um). The probe read 1,540, about the same, and the row rule failed on 667 end points (the
    register file's counters and the north tables' port-0 inputs). Not taken further.
12. Attempt 10 with every held grid's odd rows half a pitch east (top-side-12), after global
    routing of attempt 10's tree (grt-side-3 and grt-side-4 in the routing record) left its
    overflow on a line across ``u_inject3``'s grid, whose columns put a flop in every row at
    the same x. Setup met after the flow's repair (+0.009 ns, ideal clocks). The probe fell to
    1,204, the north band's share from 698 to 398. The row rule fails on 667 end points, most
    of them the register file's counters (64 each of the routers' drop and injection counts
    and of the lanes' drop, CRC and PRBS error counts) and the north tables' port-0 inputs::

        row_crossings: 2052 endpoints crossed once, 667 crossed more than once
        worst setup slack at an endpoint crossed once: 0.111 ns (u_table1.u_port0.o_addr0[0])

    This placement went on to the clock tree with ``make -o top-row-crossings``.

13. Attempt 12 with the counter of commit ``d92c575`` (its clear after the adder) and the first
    form of ``row_sides.tcl`` (commit ``543ad58``), on the views of router-543ad58, from an
    empty build folder (top-side-13). The hook, after global placement and again after the
    placement's repair, moves each cell whose paths come from and go on to the far side of the
    row across it. It moved 5 cells and then none, and setup met after the repair
    (``RSZ-0098``). The row rule still failed::

        row_crossings: 2199 endpoints crossed once, 95 crossed more than once
        worst setup slack at an endpoint crossed once: 0.580 ns (u_register_file.g_router[0].u_dropped.o_value[14])
        2  u_table{0,2}.u_port0 enables (go, write, o_addr0, o_din0, o_wmask0), u_router0/i_scan_in[3]

    A traced path: the AXI write request's buffers ``place6594`` (north), ``place6595`` and
    ``place6596``, then ``place6597`` (north). After global placement ``place6595`` stood at
    y = 798.7 um, over the row (546.7 to 1,082.6 um), where the hook counted it for neither side,
    and the legaliser put it at y = 541.3 um, south. The repair's wire buffers on the scan input
    of ``u_router0`` (``wire12567`` at y = 788.5 um) went the same way.
14. Attempt 13 with the cells that global placement leaves over the row put at its nearer edge,
    at the same x, before the hook judges them (commit ``f419398``; top-side-14). Global
    placement took 15 min 9 s, the whole placement 18 minutes. The hook put 33 cells at the edge
    and moved 9 across after global placement; setup met after the repair (``RSZ-0098``), and no
    path crosses the row twice::

        row_crossings: 2201 endpoints crossed once, 0 crossed more than once
        worst setup slack at an endpoint crossed once: 0.516 ns (u_register_file.g_router[0].u_dropped.o_value[14])

    The same hook on top-side-13's resized database (a session of our own with the tool's
    default detailed placement) had put 124 cells at the edge and counted none crossed twice
    either (worst crossed once +0.407 ns). This placement went on to the clock tree in the same
    ``make signoff``.
15. Attempt 14 with the register file's 458 flops held in 45 rows instead of 30 (11 columns
    of 30.82 um from x = 3,619.74 um, y = 1,224 um; top-side-15), after top-side-14's detailed
    route stuck at about 490 violations under that grid's south-west corner (routing record,
    "Top-side-14"). Setup met after the repair (``RSZ-0098``), and the row rule holds::

        row_crossings: 2178 endpoints crossed once, 0 crossed more than once
        worst setup slack at an endpoint crossed once: 0.533 ns (u_register_file.o_response_data[30])

    In 20 um bins of the placed database the grid's rows fill 0.36 to 0.86 of the sites, where
    top-side-14's bottom rows filled 0.72 to 0.95 on its global-route database.

Global-route probes of placements
---------------------------------

Each probe reads the placed top (``3_place.odb``, no clock tree), runs the top's pre-route hook
(layer adjustments 0.15, 0.15, 0.05, 0 and 0), pin access and five extra iterations of global
routing with ``-allow_congestion`` at four threads, and writes the congestion report. Overflow
is summed by region from that report: the north and the south band (between the routers and
the tables, west of ``u_router3``'s east edge) and elsewhere, that is the strips, the neck, the
PHY region and the edges over the macros. The report gives those edges no capacity: the global
router also blocks the top routing layer (met5) over a macro whose obstructions reach the layer
below it, so only the bands, the strips and the corridors carry horizontal wires. That rule is
in ``GlobalRouter::extendObstructions`` of the OpenROAD source, read in the public repository
(not in the installed build). The installed router agrees: its met5 resource (112,783) is what
the straps leave outside the macros, and rebuild-09deb53's guides put 6 boxes of met5 over the
routers and none over the tables.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - placement
     - total
     - north band
     - south band
     - elsewhere
     - wirelength (um)
   * - rebuild-09deb53 (injection before the split), converged later in 10 minutes
     - 568
     - 11
     - 8
     - 549
     - 3,670,634
   * - top-side-6
     - 10,871
     - 1,941
     - 4
     - 8,926
     - 4,703,033
   * - top-side-6, adjustments 0.10 on met1 and met2
     - 8,660
     - 1,708
     - 5
     - 6,947
     - 4,684,161
   * - top-side-7 (west link in the south band, receive pairing wrong)
     - 6,624
     - 872
     - 696
     - 5,056
     - 4,498,565
   * - top-side-8 (pairing corrected)
     - 3,662
     - 959
     - 339
     - 2,364
     - 4,334,649
   * - top-side-9 (lane receivers in the neck)
     - 2,061
     - 806
     - 261
     - 994
     - 4,288,398
   * - top-side-10 (register file north of the band)
     - 1,601
     - 698
     - 146
     - 757
     - 4,405,208
   * - attempt 11 (merge grids in 20 rows)
     - 1,540
     - 624
     - 159
     - 757
     - 4,386,695
   * - top-side-12 (held grids' odd rows staggered)
     - 1,204
     - 398
     - 153
     - 653
     - 4,254,305

Counted across vertical cuts of the placed tops (nets with every pin inside the band), the
north band carried 207 nets at x = 2,150 um on rebuild-09deb53 and 442 on top-side-6; 33 each
of these were the west link's transmit and receive stages and 14 more its receive stage's
path back to ``u_router0``. In the bands' cells the flops' met1 obstructions cut the global
router's horizontal capacity from about 20 tracks a tile to about 14 over the inject merges'
and the west link's register grids.
