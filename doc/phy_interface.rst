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

``make phy-interface`` checks both parts in three OpenROAD sessions, ss and ff timing and then the
drop. It fails when a slack at a PHY data pin is negative, when a lane's pin group is missing or one
of its eight pins has no constrained path, when a receive word ends anywhere but at a flop of the
top, when the drop at a PHY supply pin exceeds 2% of 1.60 V (32 mV), and when a report or a voltage
file cannot be read.

Every figure below is from run rebuild-09deb53 (run table), the top after its fifth ECO round as
rebuilt by ``make signoff`` of commit ``09deb53``. That top is not signed off (SIGNOFF FAIL on
setup elsewhere in the top). The tables will be refreshed from the closing run.

Interface timing
================

Each corner has a session of its own with the kit's Liberty of that corner, the tables' typical
view, the router's view and the PHY's view of the same speed, in the func mode with propagated
clocks and the flow's extraction of the final layout. For every transmit pin we take the worst path
that ends at the PHY's setup or hold check, and for every receive pin the worst path through it.
The table gives the worst of the eight pins of each lane.

.. list-table:: Worst slack per lane, rebuild-09deb53 (ns)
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
     - 8.111
     - 9.802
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
     - 1.211
     - 0.122
   * - 1
     - receive
     - setup
     - 8.742
     - 11.272
   * - 1
     - receive
     - hold
     - 2.516
     - 0.558
   * - 2
     - transmit
     - setup
     - 8.136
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

- Every pin meets both checks at both corners. Setup is far from critical on both sides, as the
  budget expects.
- Transmit hold at ff is the tight check: 119 to 150 ps. It rests on the PHY clock pin being
  balanced with the transmit registers, and the PHY's own 0.9 ns insertion is not credited.
- Receive hold at ff is 0.516 ns or more, against the budget's 0.45 ns.

Static drop at the PHY supply pins
==================================

Two runs judge the drop, both at ss_100C_1v60 with the supply points of the top's sign-off
configuration (squares of 5 um on the met5 edge straps):

- Sign-off's IR run, with the power of the workload run of the bench.
- Our own run, OpenROAD's PDNSim (``analyze_power_grid``) on each net in a session without Liberty.
  Instance power is OpenSTA's at its default activity from the ss timing session, with the
  specification's macro figures added (28.8 mW per PHY, 9.6 mW per table) and each router at the
  power of its own sign-off run. The PHY's Liberty has no power tables, so its 18 mA is set with
  ``set_pdnsim_inst_power``. Every metal and via layer takes the kit's nominal resistance.

PDNSim puts the whole current of a macro supply pin on one node at the centre of the pin, so that
node is the worst point of the pin, and both runs read it.

.. list-table:: Drop at the PHY supply pins, rebuild-09deb53 (limit 32 mV, 2%)
   :header-rows: 1
   :widths: 34 14 18 14 20

   * - run
     - net
     - drop (mV)
     - drop (%)
     - result
   * - sign-off, workload power
     - vccd1
     - 27.50
     - 1.72
     - pass
   * - sign-off, workload power
     - vssd1
     - 27.49
     - 1.72
     - pass
   * - own run, 258.8 mW
     - vccd1
     - 30.45
     - 1.90
     - pass
   * - own run, 258.8 mW
     - vssd1
     - 30.67
     - 1.92
     - pass

The PHY's pins pass in both runs, by 4.5 mV in sign-off's and by 1.3 mV in ours. The own run's
worst node anywhere on the grid is 32.28 mV (``vssd1``), just over the top's 2% at OpenSTA's
default activity. Sign-off's run at the workload's power gives 27.50 mV as the top's worst drop,
and its IR check passes.

Supply pin width
================

The PHY's supply pins were 5 um wide on the first top, and its own run then read 42.7 mV
(``vccd1``) and 73.3 mV (``vssd1``) at the pins. With the PHY's current set to zero the grid gave 12
to 16 mV there, so the PHY's 18 mA added about 30 mV, most of it along the 5 um met4 strap from
the pin centre to the landing vias (about 240 um, 2.3 ohm, on each side). The ``vssd1`` figure was
also inflated because its landing strap covered a core-grid met4 strap of the same net and its via
stacks, and PDNSim then linked the PHY's node southward only. The pins are now 20 um wide, and the
supply script clears the other net's met4, via stacks and pads from under the landing straps.

Open points
===========

- A PHY drawing its current along the pin, instead of at its centre, would show about half of the
  strap's share. The lumped figure is kept, because sign-off judges it.
- If the PHY's current grows, the next step is more landing vias and met5 straps over the halo's
  north and south edges.
- The PHY is a black box. Its Liberty has no power tables and its LEF no antenna areas, so its
  current is set by hand and its inputs are not seen by the antenna check.
- The timing tables use the flow's extraction of the final layout, not sign-off's.
