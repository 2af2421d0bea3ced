==============================
Amphipod-RTR integration notes
==============================

``spike_fabric`` is placed on the chip as a hard macro. It is a 4,830 × 1,686.4 um band with its
south-east corner (966 × 843.2 um) cut out for the boot and configuration controller, and it holds
its own tables, the four routers and the link PHY. Port behaviour is in the Amphipod-RTR
interface, and the floorplan and budgets are in the Amphipod-RTR specification.

Every figure below names the run that made it. rebuild-09deb53 is ``make signoff`` of commit
``09deb53`` from an empty build folder (run table, row rebuild-09deb53). Its top ends SIGNOFF FAIL
on setup alone, so these notes describe a layout that is not signed off. The design is being
implemented again with the injection split by side, and every table will be refreshed from the
closing run.

Hand-off views
==============

``make views`` writes the views of one ``make signoff`` into ``build/views`` and then runs the view
check. ``MANIFEST`` in that folder names each file, its corner or mode, its source and the run.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - the top with the four routers and the tables merged, and the router alone. The PHY's cell
       is empty
   * - LEF
     - abstract of ``spike_fabric`` (pins, obstructions and the met5 supply straps), of
       ``spike_router``, and the PHY's LEF
   * - Liberty
     - timing model of ``spike_fabric`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the router's
       three views and the PHY's views
   * - netlist
     - the netlist that sign-off extracts, antenna diodes included, of each level, and the PHY's
       port list
   * - SPEF
     - sign-off's extraction of each level at each of the three corners
   * - SDC
     - the top's func and shift constraints as written from a session on the routed top, and the
       router's constraints

The top's Liberty is written by ``write_timing_model`` from the routed top with sign-off's SPEF of
the same corner, one corner a session. The view check compares it with an OpenSTA session of the
routed top at ss and ff: every setup and hold arc of the core, tick and AXI inputs, the
clock-to-output of every core and AXI output and the rising edge of ``o_aclk``, within 2% or 2 ps.
It also compares every LEF pin with the pin placement in the routed database.

.. list-table:: View check on rebuild-09deb53 (``make views``)
   :header-rows: 1
   :widths: 30 20 50

   * - session
     - result
     - largest difference
   * - timing, ss_100C_1v60
     - PASS, 1,447 figures
     - +0.111 ns, ``o_axi_bresp[1]`` clock-to-output (0.9%)
   * - timing, ff_n40C_1v95
     - PASS, 1,447 figures
     - +0.050 ns, ``o_axi_awready`` clock-to-output
   * - pins
     - PASS, 532 pins and 28 obstructions
     - none

Input arcs agree to 1 ps. Output arcs are read from the model's load table at the pin's own load,
which the model builds from the driving cell's table, so they lie up to 0.11 ns above the routed
arrival.

Note the following about the timing model:

- Every arc is taken to ``i_clk``, including the AXI ports. The model is written with the AXI
  clock removed, because ``write_timing_model`` makes arcs only to clocks that are defined on
  ports. The chip's SDC must define ``clk_axi`` on the macro's ``o_aclk`` pin as ``i_clk`` divided
  by 2 and give the paths between the controller and our AXI ports a setup multiplier of 2.
- The model carries no derate. The 5% derate and the tables' 10% must be applied at the chip.
- A clock-to-output arc has one value, the latest arrival. For the chip's hold checks it is
  optimistic wherever the earliest path to an output is shorter.
- Of the four ``o_aclk`` entries only the rising edge is a path of the design. The gate passes
  every other pulse of ``clk``, so the falling edge follows the fall of ``i_clk``. The entry for the
  fall after a rising edge is not a path and must not be used.
- The unread address bits ``i_axi_araddr[1:0]`` and ``i_axi_awaddr[1:0]`` and the constant
  response bits ``o_axi_bresp[0]`` and ``o_axi_rresp[0]`` have no arcs.

Pins
====

.. list-table:: Pins of the routed top, rebuild-09deb53
   :header-rows: 1
   :widths: 26 10 10 54

   * - edge
     - layer
     - pins
     - ports
   * - north edge
     - met2
     - 192
     - core ports ``*_core_n{k}_*``, above router k / 2
   * - south edge
     - met2
     - 192
     - core ports ``*_core_s{k}_*``, below router k / 2
   * - west edge of the notch
     - met3
     - 13
     - ``i_clk``, ``i_rst_n``, ``i_tick``, ``i_scan_en``, ``i_test_mode``, ``i_scan_in[3:0]``,
       ``o_scan_out[3:0]``
   * - north edge of the notch
     - met2
     - 115
     - every AXI4-Lite port and ``o_aclk``, from x = 3,901 to 4,793 um
   * - east edge, north of the notch
     - met3
     - 16
     - lane pins ``o_lane{L}_txp``, ``o_lane{L}_txn``, ``i_lane{L}_rxp``, ``i_lane{L}_rxn``
   * - east edge, north of the notch
     - met5
     - 2
     - the PHY's analog supply ``vdda_phy`` and ``vssa_phy``
   * - inside the north and south edges
     - met5
     - 2
     - ``vccd1`` and ``vssd1``, two straps each

The lane pins and the PHY's analog supply lie in the PHY's corridor to the die edge. The chip
connects them to the package and to the PHY's own pad through that corridor and touches nothing of
ours there. The notch carries none of our cells, nets or straps on any layer, and the controller
drives AXI4-Lite and ``i_tick`` from its edges.

The kit has no overlap layer, so the LEF gives the bounding box as the macro's size. Its
obstructions cover the outline without the notch on every layer, and the chip's placer must let the
controller into the notch. On met5 the supply straps are left open in the obstruction, so that the
chip's grid can reach them.

Power
=====

.. list-table:: Supply straps, rebuild-09deb53
   :header-rows: 1
   :widths: 14 18 34 34

   * - net
     - width
     - north strap (um)
     - south strap (um)
   * - vccd1
     - 5 um, met5
     - y 1,665.96 to 1,670.96, x 18.29 to 4,823.67
     - y 3.44 to 8.44, x 18.29 to 3,846.63
   * - vssd1
     - 5 um, met5
     - y 1,672.96 to 1,677.96, x 31.86 to 4,810.10
     - y 10.44 to 15.44, x 31.86 to 3,860.20

The chip's grid must connect at the points where sign-off's IR run takes its supply, above and below
the middle of every column and on the north straps above the PHY:

.. list-table:: Supply points of the IR run (met5, um)
   :header-rows: 1
   :widths: 16 42 42

   * - net
     - north (y)
     - south (y)
   * - vccd1
     - x 484.84, 1,413.12, 2,341.40, 3,269.68 and 4,664.56 at y 1,668.46
     - x 484.84, 1,413.12, 2,341.40 and 3,269.68 at y 5.94
   * - vssd1
     - x 484.84, 1,413.12, 2,341.40, 3,269.68 and 4,664.56 at y 1,675.46
     - x 484.84, 1,413.12, 2,341.40 and 3,269.68 at y 12.94

Our budget is 3% static drop at 1.60 V from these points, shared as 2% for the top and 1% for the
routers. The chip's own drop up to the points is outside it.

.. list-table:: Static drop at ss_100C_1v60, rebuild-09deb53
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - worst drop
     - limit
     - result
   * - top sign-off, workload power
     - 27.50 mV (1.72%)
     - 32 mV (2%)
     - pass
   * - router sign-off
     - 0.33 mV
     - 16 mV (1%)
     - pass

Clocks
======

``i_clk`` is the core clock, 80 MHz in the func mode and 20 MHz in the shift mode, driven like a
``sky130_fd_sc_hd__clkbuf_8``. The neuron cores must be clocked with the mean arrival of our
registers, because the core ports are budgeted from it. ``o_aclk`` is the AXI clock at 40 MHz, the
core clock gated on every other cycle, and its rising edges fall on rising edges of ``i_clk``.

.. list-table:: Clock arrival after the ``i_clk`` pin (ns), rebuild-09deb53
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - ss_100C_1v60
     - ff_n40C_1v95
     - from
   * - ``i_clk`` to the registers, earliest and latest
     - 6.922 to 8.866
     - 2.585 to 3.353
     - the top's Liberty
   * - mean arrival at the top's ``clk`` registers
     - 7.366
     - 2.777
     - top sign-off
   * - mean arrival at the ``clk_axi`` registers
     - 7.586
     - 2.827
     - top sign-off
   * - ``o_aclk`` rising edge
     - 7.374
     - 2.724
     - view check, routed top

The controller must clock its AXI master and the flop that drives ``i_tick`` from ``o_aclk``,
through its own tree with an insertion of 0 to 1.0 ns at every corner. Our AXI ports and
``i_tick`` are timed against the arrival of ``o_aclk`` at our port, for that range and nothing
wider (Amphipod-RTR interface, section AXI timing). ``o_aclk`` leaves before the mean arrival of
our registers (table above), so these figures count from that port and not from the mean:

- The controller's AXI outputs must be valid 11 ns after its clock edge, and it must accept our
  outputs 11 ns before its next edge.
- Its latest capture edge is 1.0 ns after ``o_aclk`` at our port, and our AXI outputs are held
  until then. Its earliest launch edge is ``o_aclk`` at our port, and its clock-to-output must
  not be negative.
- ``i_tick`` must change no earlier than ``o_aclk`` at our port and arrive within 6.25 ns of the
  mean clock arrival at our registers, and its high and low times must each be at least one core
  cycle (12.5 ns).
- ``o_aclk`` stops during reset and restarts cleanly, with no pulse shorter than half a core
  period.

The constraints read Δ, the arrival of ``o_aclk`` at our port less the mean arrival of the
registers that each port meets, from the clock tree in a session with one corner loaded, as
sign-off times it (constraints, CONTROLLER CLOCK). ``make controller-ports`` compares the delays
that they set with that arrival at every corner.

.. list-table:: The controller's clock at our port (ns after the ``i_clk`` pin), routed top-s16a-eco2 with sign-off's extraction (``make controller-ports``; that layout's sign-off fails on other items)
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``o_aclk`` rising edge at our port
     - 7.786
     - 4.365
     - 2.883
   * - mean arrival at the ``clk_axi`` registers
     - 7.904
     - 4.446
     - 2.941
   * - mean arrival at the top's ``clk`` registers
     - 8.104
     - 4.592
     - 3.044
   * - Δ for the AXI ports (``o_aclk`` less the ``clk_axi`` mean)
     - −0.118
     - −0.081
     - −0.058
   * - Δ for ``i_tick`` (``o_aclk`` less the ``clk`` mean)
     - −0.317
     - −0.227
     - −0.161

Reset
=====

There is one reset, ``i_rst_n``. It is asserted asynchronously and released through a two-flop
synchronizer on ``clk``, and the synchronized reset clears both clock domains of the top and the
four routers.

1. Hold ``i_rst_n`` low for at least 4 core cycles (50 ns) with ``i_clk`` running, and keep
   ``i_tick`` low.
2. Reset the controller's AXI master with the same ``i_rst_n``, on flops that clear
   asynchronously. An AXI access in flight at reset gets no response.
3. Release ``i_rst_n``. ``o_aclk`` restarts at the fourth ``i_clk`` edge after the release (the
   fifth if the release meets the synchronizer's recovery window), and the first AXI transfer can
   complete at the second ``o_aclk`` edge after that.

.. list-table:: Reset by domain
   :header-rows: 1
   :widths: 20 80

   * - domain
     - in reset
   * - ``clk``, top
     - every flop is cleared, every ready output is low and no core port accepts a transfer
   * - ``clk_axi``
     - the AXI clock gate is closed, so ``o_aclk`` stops and the slave accepts nothing
   * - routers
     - each takes the synchronized reset on its own ``i_rst_n``, which clears every flop
   * - tables
     - not reset. An access cut by reset can corrupt the word it touches

Table contents are undefined after every reset, and ``CTRL`` is 0, so no core can fire:

1. Write every table entry that any core may look up (byte address ``table × 0x800 + entry × 4``,
   0x0000 to 0x3FFF). An unused entry should hold 0, so that a stray fire is dropped and counted in
   ``DROPPED[r]``.
2. Set the inject enables in ``CTRL[3:0]``. A core's fire ready rises from then on.
3. For a link test, set ``CTRL[11:8]`` per lane, wait for ``STATUS`` to show lock, clear
   ``PRBS_ERRORS`` and read it later.

In the shift mode ``i_test_mode`` is 1 and reset has no effect.

Router port budgets
===================

The router is signed off against the port budgets that the Amphipod-RTR specification gives,
with their derivation, in section Timing budgets, Partition port budgets. Flat timing of both
levels with their SPEF (``make flat-timing``) times the real paths between the levels in place of
the budgets.

.. list-table:: Worst slack between the levels, func mode, rebuild-09deb53 (ns, setup / hold)
   :header-rows: 1
   :widths: 34 33 33

   * - paths
     - ss_100C_1v60
     - ff_n40C_1v95
   * - top into a router
     - +1.568 / +0.578
     - +5.417 / +0.185
   * - router out to the top
     - +1.705 / +0.754
     - +6.026 / +0.136
   * - router through the top to a router
     - +3.729 / +0.947
     - +9.459 / +0.302
   * - inside a router
     - +0.618 / +0.325
     - +8.775 / +0.047

Every path between the levels meets with over 1.5 ns of setup margin at ss.

Flat timing
===========

.. list-table:: Flat timing of both levels, rebuild-09deb53 (ns)
   :header-rows: 1
   :widths: 22 26 26 26

   * - mode and corner
     - setup
     - hold
     - result
   * - func, ss_100C_1v60
     - −0.123 (22 endpoints, TNS −0.780)
     - +0.280
     - fail
   * - func, ff_n40C_1v95
     - +4.446
     - +0.047
     - pass
   * - shift, ss_100C_1v60
     - +4.881
     - +0.280
     - pass
   * - shift, ff_n40C_1v95
     - +4.924
     - +0.047
     - pass

The setup miss is inside the top (the head-valid register of one fire buffer and one AXI path), as
in the top's own sign-off run, and not on a path between the levels.

What is estimated and what is not seen
======================================

- The tables have only a typical view. It serves every corner with a 10% derate, so every path
  through a table is an estimate.
- The PHY is a black box. Its cell is empty in the GDS, and DRC, LVS and the antenna check see
  neither its inside nor the gates behind its inputs.
- The top's wires in the routers' met4 corridors run over the routers' met3. Neither level's
  extraction sees the coupling between them, and flat timing with the two SPEFs does not either.
- The top's Liberty has no derate and one clock-to-output value per arc (Hand-off views).
