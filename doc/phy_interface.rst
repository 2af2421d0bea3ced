===============================
Amphipod-RTR PHY interface note
===============================

The link PHY ``u_phy`` (``link_phy``) sits at the east edge of ``spike_fabric``, north of the
notch. Each lane's transmit register beside its west edge drives ``tx_data_L[7:0]``, which the PHY
captures at its ``clk`` pin with 1.5 ns setup and 0.4 ns hold at every corner. Receive words leave
``rx_data_L[7:0]`` 0.6 ns (ff) to 2.5 ns (ss) after ``clk`` and go straight into the lane's receive
register. The PHY draws 18 mA (28.8 mW at 1.60 V) from ``vccd1`` and ``vssd1`` through two met4
pins, 20 um wide, that run the full 420 um height of its west edge. A met4 landing strap lies on
each pin and reaches through the halo to a met5 strap of its net to the north and to the south.
The Amphipod-RTR specification gives these figures and the limits below in its sections Timing
budgets, Clock tree and Power plan.

``make phy-interface`` checks both parts with ``scripts/phy_interface.tcl`` in three OpenROAD
sessions, ss and ff timing and then the drop. It fails when:

- a slack at a PHY data pin is negative,
- a lane's pin group is missing, or one of its eight pins has no constrained path,
- a receive word ends anywhere but at a flop of the top,
- the drop at a PHY supply pin exceeds 2% of 1.60 V (32 mV),
- a report or a voltage file cannot be read.

By default it reads the routed top (``6_final.odb``, ``6_final.spef``) with propagated clocks, and
sign-off's own drop results of the top. On a placed or clock-tree database it runs with
``PHY_SPEF=`` (placement estimate), ``PHY_CLOCKS=ideal`` before the clock tree and
``PHY_SIGNOFF_IR=`` while the top's sign-off has not run. Its tables and worst-path reports are
written to ``build/phy_interface``.

Interface timing
================

Each corner has a session of its own with the kit's Liberty of that corner, the SRAM and router
views of the same speed and the PHY view of the corner, in func mode. For every transmit pin we
take the worst path that ends at the PHY's setup or hold check, and for every receive pin the worst
path through it. The table gives the worst of the eight pins of each lane, in ns, on the top after
the clock tree (``4_cts.odb`` of the top run recorded in the run table as top-3) with propagated
clocks and the placement parasitic estimate.

.. list-table:: Worst slack per lane after the clock tree (ns)
   :header-rows: 1
   :widths: 10 18 12 20 20

   * - lane
     - word
     - check
     - ss_100C_1v60
     - ff_n40C_1v95
   * - 0
     - transmit
     - setup
     - 8.090
     - 9.793
   * - 0
     - transmit
     - hold
     - 1.328
     - 0.158
   * - 0
     - receive
     - setup
     - 8.732
     - 11.265
   * - 0
     - receive
     - hold
     - 2.522
     - 0.562
   * - 1
     - transmit
     - setup
     - 8.066
     - 9.783
   * - 1
     - transmit
     - hold
     - 1.208
     - 0.125
   * - 1
     - receive
     - setup
     - 8.735
     - 11.266
   * - 1
     - receive
     - hold
     - 2.523
     - 0.562
   * - 2
     - transmit
     - setup
     - 7.991
     - 9.764
   * - 2
     - transmit
     - hold
     - 1.230
     - 0.130
   * - 2
     - receive
     - setup
     - 8.733
     - 11.265
   * - 2
     - receive
     - hold
     - 2.527
     - 0.564
   * - 3
     - transmit
     - setup
     - 7.880
     - 9.723
   * - 3
     - transmit
     - hold
     - 1.238
     - 0.132
   * - 3
     - receive
     - setup
     - 8.730
     - 11.262
   * - 3
     - receive
     - hold
     - 2.443
     - 0.531

- Setup is far from critical on both sides, as the budget expects.
- The PHY clock pin is balanced with its transmit and receive registers within 0.040 ns (ss)
  and 0.022 ns (ff), by the project's clock report. Transmit hold at ff is met by 125 to
  158 ps.
- Receive hold at ff is 0.53 ns, against the budget's 0.45 ns.
- On the first top, whose PHY pin arrived 0.93 ns early at ss, transmit hold at ff was met by
  only 30 to 49 ps, through that skew.

Static drop at the PHY supply pins
==================================

The script runs OpenROAD's PDNSim (``analyze_power_grid``) on each net at ss, in a session that reads no
Liberty:

- Sources are the feed points of the top's sign-off configuration, each a square of 5 um (the
  edge straps' width) on met5, written as voltage source files.
- Every metal and via layer takes the resistance of the kit's nominal technology LEF, read at run
  time. The platform's technology LEF gives no via resistance.
- Each instance's power comes from OpenSTA at ss at its default activity, written by the ss
  timing session. The specification's macro figures are added to it (28.8 mW per PHY and 9.6 mW per
  SRAM, from the limits), and each router counts with the power of its own sign-off run (6.79 mW in run 7).
  Sign-off adds its macro figures the same way (``signoff help layout``, section ir).
- PDNSim takes an instance's power from OpenSTA only. The PHY's Liberty has no power tables, so
  OpenSTA gives it 0.36 uW of pin switching. Its 18 mA is in the run only because the script sets it with
  ``set_pdnsim_inst_power``.
- PDNSim puts all the current of a macro supply pin on one node at the centre of the pin shape, so
  the voltage of that node is the worst on the pin. The check reads it from the solver's voltage
  file. Once the top's sign-off has run, the check also reads sign-off's own voltage files at the
  PHY's pins, and both figures must meet the limit.

.. list-table:: Drop at the PHY supply pins, own run at ss (limit 32 mV)
   :header-rows: 1
   :widths: 30 14 18 14 24

   * - database
     - net
     - drop (mV)
     - drop (%)
     - total power (mW)
   * - top-3 ``4_cts.odb``, 20 um pins
     - vccd1
     - 30.97
     - 1.94
     - 258.6
   * - top-3 ``4_cts.odb``, 20 um pins
     - vssd1
     - 31.17
     - 1.95
     - 258.6
   * - top-1 ``4_cts.odb``, 5 um pins
     - vccd1
     - 42.70
     - 2.67
     - 242.0
   * - top-1 ``4_cts.odb``, 5 um pins
     - vssd1
     - 73.30
     - 4.58
     - 242.0

The first top failed on both nets. The cause was found on its placed database, with one change each
made in the session:

.. list-table:: Diagnosis on the first top's ``3_place.odb`` (mV at the PHY pins)
   :header-rows: 1
   :widths: 60 20 20

   * - case
     - vccd1
     - vssd1
   * - as built
     - 41.97
     - 72.32
   * - PHY current set to zero
     - 11.76
     - 16.36
   * - core-grid vssd1 strap and via stacks removed from the landing strap
     - 41.97
     - 44.51

- Without the PHY's own current the grid gave 12 to 16 mV at its pins. The PHY's 18 mA added
  about 30 mV, most of it in the 5 um met4 strap: from the pin centre to the landing vias is
  about 240 um (2.3 ohm) on each side.
- The vssd1 figure was inflated by the solver. The vssd1 landing strap covered a core-grid met4
  strap of the same net and its via stacks, and PDNSim then linked the PHY's node southward only.

The PHY's supply pins are now 20 um wide (its view generator), and the supply script clears the
other net's met4, via stacks and pads from under the landing straps. On top-3 both nets then
passed, with under 1 mV to spare.

Note that a PHY drawing its current along the pin, instead of at its centre, would show about half
the strap's share. The lumped figure is kept, because it is the one that sign-off judges.

Routed top
==========

``make phy-interface`` on the routed top after its fifth ECO (top-8-r13-eco5, the layout of the
top's sign-off run in the README), with the flow's extraction (``6_final.spef``), propagated
clocks and sign-off's own voltage files of that run. Every pin meets its checks. The worst
slacks are transmit setup +8.112 ns (ss), transmit hold +0.119 ns (ff), receive setup +8.742 ns
(ss) and receive hold +0.515 ns (ff), as on top-8-r13. The drop at the PHY's pins is 27.50 mV
(``vccd1``) and 27.49 mV (``vssd1``) in sign-off's run, and 30.43 and 30.65 mV in the own run
(258.3 mW at OpenSTA's default activity), whose worst pin anywhere reads 32.24 mV (``vssd1``).
The tables below are of top-8-eco2, the first routed top so checked (receive hold +0.516 ns
there); they were not made again for the later layouts.

.. list-table:: Worst slack per lane on the routed top, top-8-eco2 (ns)
   :header-rows: 1
   :widths: 10 18 12 20 20

   * - lane
     - word
     - check
     - ss_100C_1v60
     - ff_n40C_1v95
   * - 0
     - transmit
     - setup
     - 8.112
     - 9.803
   * - 0
     - transmit
     - hold
     - 1.299
     - 0.147
   * - 0
     - receive
     - setup
     - 8.742
     - 11.270
   * - 0
     - receive
     - hold
     - 2.513
     - 0.557
   * - 1
     - transmit
     - setup
     - 8.327
     - 9.880
   * - 1
     - transmit
     - hold
     - 1.210
     - 0.122
   * - 1
     - receive
     - setup
     - 8.742
     - 11.271
   * - 1
     - receive
     - hold
     - 2.516
     - 0.558
   * - 2
     - transmit
     - setup
     - 8.137
     - 9.811
   * - 2
     - transmit
     - hold
     - 1.319
     - 0.150
   * - 2
     - receive
     - setup
     - 8.743
     - 11.271
   * - 2
     - receive
     - hold
     - 2.403
     - 0.516
   * - 3
     - transmit
     - setup
     - 8.123
     - 9.806
   * - 3
     - transmit
     - hold
     - 1.205
     - 0.119
   * - 3
     - receive
     - setup
     - 8.742
     - 11.270
   * - 3
     - receive
     - hold
     - 2.514
     - 0.558

.. list-table:: Drop at the PHY supply pins on the routed top, at ss (limit 32 mV)
   :header-rows: 1
   :widths: 30 14 18 14

   * - run
     - net
     - drop (mV)
     - drop (%)
   * - own run (256.9 mW)
     - vccd1
     - 30.35
     - 1.90
   * - own run (256.9 mW)
     - vssd1
     - 30.57
     - 1.91
   * - sign-off, workload power
     - vccd1
     - 27.49
     - 1.72
   * - sign-off, workload power
     - vssd1
     - 27.48
     - 1.72

The own run's worst node anywhere on the grid is 32.08 mV (vssd1), just over the top's 2%, at
OpenSTA's default activity; sign-off's run at the workload's power gives 27.49 mV as the top's
worst drop, and its IR check passes.

Open points
===========

- The tables before the routed top come from the placement estimate with OpenSTA's default
  activity, on the earlier floorplan and tree (top-3).
- On the routed top the drop passes by 1.4 mV in the own run and by 4.5 mV in sign-off's. If the
  PHY's current grows, the next step is more landing vias and met5 straps over the halo's north
  and south edges.
- The PHY is a black box. Its Liberty has no power tables and its LEF no antenna areas, so its
  current is set by hand and its inputs are not seen by the antenna check.
