==============================
Amphipod-RTR design review
==============================

The plan was reviewed before design work started, by working concrete cases through it and
recomputing its budgets. Only faults that could be shown with a failing case were kept. The fixed
plan then had a second review of the same kind. Each row gives the failing case, its severity,
the fix now in the Amphipod-RTR specification (or the reason for none) and the test or run that
covers it. Testbench runs are named by their ``+test=NAME`` argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Routers 0 and 1 send eastbound chains and routers 2 and 3 westbound, all to north core 2r.
       A pointer input that reserves a delivery output while its mesh output is full lets two
       routers with opposing chains wait on each other for ever.
     - high
     - The pointer input reserves its delivery outputs only once all its mesh outputs have space
       (see S1).
     - ``+test=multicast``, opposing chains at full load with a progress watchdog
   * - R2
     - The lane has no spare bit for a frame flag. A north packet from column 0 with dy = +1
       starts with 0x00 like an idle word, and a CRC with initial value 0 over zeros is 0.
     - high
     - In-band framing. Bits 7:0 go first and end in 001, idle words are 0x00, the CRC-8 starts
       at 0xFF, and the search resumes one word after a failed start.
     - ``+test=framing``, back-to-back packets, idle gaps, a corrupted and a lost word, recovery
   * - R3
     - A lane stuck at 0 satisfies the PRBS7 recurrence, so the checker counts no error. A mode
       change gives a few false errors.
     - high
     - One error for every run of seven zero bits, lock only after 64 error-free bits, error
       counter cleared by a write.
     - ``+test=prbs``, clean, stuck at 0, stuck at 1, bit errors, mode change and clear
   * - R4
     - A lane in PRBS mode stops taking packets, the merge and the inject FIFO fill and fire
       ready falls, and traffic behind a blocked head stops too.
     - medium
     - A lane in PRBS mode takes packets from the fabric and drops and counts them.
     - ``+test=lanes``, lane 1 in PRBS mode under full traffic
   * - R5
     - An asynchronous clear of the AXI clock gate's enable inside its setup window gives a runt
       ``o_aclk`` pulse.
     - medium
     - The enable flop takes reset synchronously, ``o_aclk`` stops during reset, and the
       controller's master is reset by the same reset.
     - ``+test=reset_phase``, reset at every phase of ``clk_axi`` with a minimum pulse check
   * - R6
     - An entry with delay 0 stamped in tick 5 is delivered after the next tick, and tick 5 then
       also reads as 15 ticks ahead.
     - medium
     - Delays are 1 to 15, and the injection treats 0 as 1.
     - ``+test=tick``, ticks during flight with delays 0, 1 and 15
   * - R7
     - The tables' AXI pins face a strip with no legal cell site. ``dout0`` sees 26 to 75 fF
       against its 27.6 fF limit on 31 of 32 bits of every table.
     - high
     - A 40 um strip of rows with taps between each table and the die edge holds that table's
       port-0 register stage. Outline about 4,830 × 1,610 um.
     - placement run of the top, electrical check on SRAM pins at ss
   * - R8
     - met5 runs east-west, so straps fed only from the west ends give about 52 mV (3.2%) at
       the PHY's supply pins against 2%.
     - medium
     - Supply pins are met5 straps inside the north and south edges, with sources at every
       column and above the PHY, and north-south current on met4 beside the tables.
     - top-level IR run, and the project's own PHY pin drop figure
   * - R9
     - The merge-tree wires from the first stage to a root at the PHY corner are 3.3 mm (north)
       and up to 4 mm (south), not 2 mm.
     - low
     - The root sits at the boundary of routers 2 and 3. The longest single-cycle wires close at
       about 6.5 ns at ss when repeated.
     - placed timing of the top at ss
   * - R10
     - A one-entry fire register with registered ready takes a fire, drops ready and takes the
       next only a cycle later, so a lone core fires at half rate.
     - low
     - Two-entry fire buffers per core.
     - ``+test=latency``, one core firing in every cycle

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A multicast can starve because its delivery outputs are never reserved. W at the pointer
       wants deliveries 0 and 1. E refills delivery 0 and inject refills delivery 1 while cores
       0 and 1 drain on alternate cycles, so both are never free together.
     - high
     - The pointer input also reserves its delivery outputs once all its mesh outputs have
       space. Reserved space cannot vanish, so it then waits only on cores. Opposing chains still
       cannot deadlock, because reserved delivery outputs drain to cores that never wait on the
       mesh.
     - ``+test=multicast``, the exact pattern with a progress watchdog
   * - S2
     - The read register races the SRAM's invalidation of its data at the next rising edge.
       Timing analysis sees only the launch at the falling edge.
     - high
     - Each read register and each port-0 read capture is clocked no later than its SRAM clock
       pin less 0.2 ns at every corner. Each SRAM clock pin hangs on a delay cell behind the
       latest leaf of its read registers, fed by a buffer of its own beside that leaf.
     - ``scripts/clock_report.tcl`` (``make clock-report``) at ss and ff on the top's clock tree,
       with placement parasitics, and on the routed top-8-r2 with its extracted parasitics: met
       at every table, by 0.475 ns (ss) and 0.073 ns (ff) at the least
   * - S3
     - A tick pulse from a 40 MHz flop is two core cycles long and would advance the tick twice.
     - medium
     - ``i_tick`` is registered on ``clk`` and advances the tick once per rising edge, whatever
       the pulse length. Minimum high and low time one core cycle each.
     - ``+test=tick``, pulses of one and two core cycles
   * - S4
     - The AXI port timing ignored the delay of ``o_aclk`` and the controller's own clock tree.
     - medium
     - The controller clocks its master and its tick flop from ``o_aclk`` through a tree of 0
       to 1.0 ns at every corner, a requirement on the integrator. The AXI ports and ``i_tick``
       are timed against the arrival of ``o_aclk`` at its port, read from the tree at each
       corner: AXI outputs are held past the latest controller clock (minimum output delay
       −(Δ + 1.0 ns)), AXI inputs and ``i_tick`` may change at the earliest (minimum input delay
       Δ), and setup counts from the latest launch and the earliest capture.
     - ``make controller-ports`` (``scripts/controller_ports.tcl``) on the routed
       top-s16a-eco2 with sign-off's extraction at ss, tt and ff: the delays set on the 114 AXI ports and
       ``i_tick`` agree with ``o_aclk`` at the port (Δ −0.118, −0.081 and −0.058 ns from the
       ``clk_axi`` mean) and the check passes, as ``make controller-ports-cts`` did on
       top-s14b's tree; on the constraints of commit ``c2120b9``, which assumed Δ = 0, it
       failed 178 rows at ss and ff (top-s14a's tree), and ``make controller-ports-selftest``
       sees it fail with the offset forced to 0. Hold at these ports is met by delay cells that
       ``flow/common/port_hold.tcl`` plans one corner a session before global routing; sign-off
       of top-s16a-eco2 meets setup and hold on every path to and from these ports at ss and ff
       in both modes (func: setup +2.144 ns at ss, hold +0.081 ns at ff, read from its
       per-end-point slack tables); that sign-off fails on other items (README, Open items).
   * - S5
     - A single deferral does not cover a repeated read of one address, as when a core fires
       neuron 5 on consecutive cycles.
     - high
     - The conflict is checked in every cycle. After one deferral the lookup is held back one
       cycle so the write goes first. The deferral was later removed (see V2).
     - ``+test=axi``, a table write while a core fires the same neuron on consecutive cycles
   * - S6
     - An asynchronous reset can corrupt the tables, and their state after reset was not
       defined.
     - low
     - Table contents are undefined after every reset. Software rewrites them before it sets an
       inject enable.
     - ``+test=reset``, with the reference model invalidating the tables at reset

Review of the change "Injection by side"
========================================

The first routed top showed a fault of the plan, so the injection was split by side. The changed
plan was reviewed in the same way, by working concrete cases through the change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The injection's one-cycle loop ran from a fire buffer's head valid through the four-core
       arbiter, the lookup address and the south table's conflict compare back to the other
       cores' fire buffers, and one path crossed the router row four times. Those wires ran about
       1 ns longer than the flow's estimate, and a rebuild from a clean checkout missed setup
       (run rebuild-09deb53).
     - high
     - Injection by side. A lookup side beside each table's read port holds its two cores' fire
       buffers, round robin, credits, conflict stall and read register. An inject merge per
       router holds a queue of Q = 4 per side and alternates the sides. No timing path crosses
       the row more than once.
     - ``+test=latency``, 11 cycles from north and south cores to the far core;
       ``+test=workload``, 320 M spikes/s; ``+test=reset``, reset with entries queued and
       credits in flight; ``+test=backpressure``, inject enables off and on with entries
       queued; placed and routed timing of the top at ss
   * - V1
     - Neurons 5 and 9 of a south core have enable = 0. Four fires of them spend all Q = 4
       credits, nothing returns them, and both south cores stop until reset.
     - high
     - Entries with enable = 0 are dropped and counted at the side's read register, which
       returns their credit itself. A credit returns for each entry that the router takes or
       the side drops, never on arrival in the queue.
     - ``+test=axi``, Q + 1 fires of entries with enable 0 from each core and from both cores of
       each side, then a valid fire that must be delivered
   * - V2
     - The plan kept the table wrapper's write deferral and added the side's stall. A write to
       entry A deferred to cycle k + 1 meets the side's read of A there, which the side's copy
       of the port-0 access does not see, and an undefined entry is injected.
     - medium
     - The stall in the side is the only conflict rule. Its copy of the port-0 address and write
       flag loads with the port-0 stage, a write is never deferred, and the held lookup reads the
       new entry one cycle later.
     - ``+test=axi``, a write of the entry at 16 offsets of a stream of its fires from a north
       and a south core, each stream old entries, one gap of a cycle, then new entries; in every
       run, the table's assertion that port 0 never writes the address that port 1 reads (seen
       to fire on a copy of the RTL without the stall)
   * - V3
     - Lookup at edge 0, return flop at E3, landing flop at E4. A side that grants on its counter
       alone sees the credit at E5, so one side alone makes 4 lookups in 5 cycles, 256 M
       spikes/s for the chip when only one side fires.
     - low to medium
     - Q is counted to the edge at which a returned credit can be spent. The side grants on its
       counter or its landing flop, so Q = 4 gives one lookup per cycle.
     - ``+test=workload``, north cores alone and south cores alone, one lookup per cycle at
       every router (``north_lookups_per_cycle``, ``south_lookups_per_cycle``)

Review of the change "Counter clear after the adder"
====================================================

The tree stage of the top (run cts-side-5, placement parasitics, ss) showed a timing fault of the
event counter's form, so the counter was changed after RTL freeze. Its function is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C2
     - A register write's decode cleared every counter of the register file through the adder's
       operand, so the clear rippled through the whole 16-bit carry chain: about 5 ns of
       two-input gates after the AXI request register, which launches late on the gated AXI
       clock. ``u_register_file.g_router[0].u_injected.o_value[12]`` missed setup by 0.214 ns
       at the tree stage and by 1.596 ns at global route, where the flow's repair did not
       converge on 446 such end points.
     - medium
     - The counter adds its increment first and the clear selects after the adder: a clear
       loads the cycle's increment, which cannot saturate, else the sum saturates at all ones.
     - ``make formal``: an induction proof (Yosys ``sat -tempinduct``) of the counter against
       its specification, which also passes on the previous counter and fails on a copy that
       adds one on a clear; the top's bench, coverage and mutants on the changed RTL (run
       verify-d92c575: 15 of 15 bench items, lines and branches 100%, mutants 30 of 30 and 19
       of 20)
