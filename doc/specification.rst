===========================
Amphipod-RTR specification
===========================

Design
======

Amphipod-RTR moves spikes between the sixteen neuron cores of the chip and out to its neighbour
chips. Eight cores sit north of the block and eight south, two of each above and below each of
four routers. When a core fires a neuron, the lookup side of its table reads the neuron's
32-bit routing entry from a table, stamps it with a delivery tick and hands it to the router as a
packet. Packets travel in X, then in Y, through a west-east row of four routers. At the
destination a packet is delivered in one pass to every core named in its bitmap, and it can be
copied on to the following routers in X as a chain. Packets that leave the row go off chip through
a 4-lane link PHY: the west and east ends directly, the north and south ports through one merged
stream each.

The block runs at 80 MHz in sky130hd and makes four lookups per cycle, one per router, which is
320 M spikes/s. The controller in the notch writes the tables and registers over AXI4-Lite and
drives the tick. What is seen at the ports and registers, cycle by cycle, is in the Amphipod-RTR
interface. This document gives the design behind it, its budgets, floorplan, clocking and power.

Levels and partitioning
=======================

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - level
     - name
     - contents
   * - top
     - ``spike_fabric``
     - eight tables (``table_memory`` around ``sky130_sram_2kbyte_1rw1r_32x512_8``), four
       lookup sides and inject merges, edge merge and split, west link slices, framing and PRBS for four lanes,
       the PHY ``link_phy`` (black box), tick control, AXI4-Lite slave and registers, reset
       synchronizer, AXI clock gate
   * - partition
     - ``spike_router``
     - one router, hardened once and placed four times as ``u_router0`` (west) to ``u_router3``
       (east), all in the same orientation

We harden the router because it is the repeated unit and holds the one-cycle allocation path,
which then closes once for all four copies. The tables stay at the top, because each must sit
against the die edge with its AXI-side register stage and that edge belongs to the top. The
partition routes on met1 to met4 and the top on met1 to met5.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - clock
     - source
     - period
     - use
   * - ``clk``
     - port ``i_clk``
     - 12.5 ns (func), 50 ns (shift)
     - every flop of both levels except the AXI slave's, both SRAM ports, the PHY
   * - ``clk_axi``
     - AXI clock gate output
     - 25 ns
     - AXI slave flops
   * - ``clk_axi_out``
     - port ``o_aclk``
     - 25 ns
     - the controller's AXI master

``clk_axi`` is ``clk`` through a ``clock_gate`` (sdlclkp) whose enable flop ``axi_phase`` toggles
every core cycle, so ``clk_axi`` rises on every other rising edge of ``clk``. It shares the root
and trunk of ``clk``. Paths between the two are ordinary synchronous paths, timed between the
``clk`` edges they start and end on, and need no synchronizer. The same gate drives ``o_aclk``.

There are two modes. In func mode ``i_test_mode`` and ``i_scan_en`` are 0. In shift mode
``i_test_mode`` is 1, which holds every reset inactive, and ``i_scan_en`` is 1, which opens every
clock gate through its test enable, so every flop shifts on ``clk`` at 20 MHz. Full scan uses
sky130 scan flops in four chains. Chain k starts at ``i_scan_in[k]``, runs through the top's own
flops and then through chain k of ``u_router0`` to ``u_router3``, and ends at ``o_scan_out[k]``.
The chains are stitched after placement, so the RTL ties the router's ``o_scan_out`` low.

Reset
=====

There is one reset, ``i_rst_n``, and no clock domain has a reset of its own. It is asserted
asynchronously and released through a two-flop synchronizer (``reset_sync``) on ``clk``. The
synchronized reset ``rst_n_sync`` clears every flop of both levels and both clock domains
asynchronously, with one exception. The AXI gate's enable flop ``axi_phase`` samples the
synchronized reset at ``clk``, so its output changes only just after a rising edge of ``clk``,
while the gate's latch is closed. Reset therefore never cuts a pulse of ``clk_axi`` or ``o_aclk``
short, and the AXI clock stops within two edges of the start of reset. The partitions take
``rst_n_sync`` on their own ``i_rst_n``.

The minimum reset is 4 core cycles (50 ns) low, with ``i_clk`` running. The first of those edges
can meet the fall of reset inside the setup window of ``axi_phase``, so that flop is surely clear
only after the second edge. The remaining two edges give one whole ``clk_axi`` period with
``o_aclk`` stopped and every flop held, so the controller's master, reset by the same
``i_rst_n``, and our slave both start from reset with no AXI edge between them. Every pipeline
and handshake clears at once through the asynchronous clears, so nothing needs a longer reset.

- While the logic behind a port is in reset, the port accepts no transfer. Every ready output and
  every valid output is 0, and ``o_aclk`` is stopped.
- The synchronized reset rises after the second edge after ``i_rst_n`` rises (the third if the
  rise meets the first flop's recovery window), and logic acts from the next edge. ``axi_phase``
  then sets, and ``o_aclk`` restarts two edges later.
- An AXI access in flight at reset is lost and gets no response.
- The SRAMs have no reset, and an access cut by reset can corrupt the word it touches. Table
  contents are therefore undefined after every reset. Software rewrites every entry that can be
  looked up before it sets an inject enable. The reference model invalidates every table entry
  at reset, and the testbench rewrites the tables after each reset.
- In shift mode ``i_test_mode`` holds the synchronized reset inactive, so no scan flop clears
  while a chain shifts.

Packet
======

A table entry and a packet in flight are the same 32 bits, with signed offsets dx and dy, a
4-bit core bitmap, the target axon, a tick field, a repeat count and a chain direction. The bit
layout is in the Amphipod-RTR interface, section Packet. In an entry the tick field holds the
delay in ticks. The injection replaces it with the delivery tick and writes bits 2:0 as 001, so
every packet in flight has enable = 1 and zero reserved bits.

Units and pipeline
==================

Each router serves cores n(2r), n(2r+1), s(2r) and s(2r+1). Router r owns two tables. The north
table (t = 2r) holds the entries of its two north cores at address {core bit, neuron index} and
the south table (t = 2r + 1) those of its two south cores.

.. list-table:: Core to far core, without contention
   :header-rows: 1
   :widths: 14 16 70

   * - edge
     - unit
     - work
   * - E0
     - lookup side
     - fire handshake, the index goes into the core's two-entry fire buffer
   * - E0 to E1
     - lookup side
     - round robin over the side's two cores, one credit spent, lookup address to the table's
       read port, ``tick_now`` of the column taken with it
   * - E1 to E2
     - table, lookup side
     - SRAM read, data valid after the falling edge, delivery tick added, taken by the side's
       read register beside the table
   * - E2 to E3
     - inject merge
     - round robin between the sides, from a queue or bypassed, packet into router 0's inject
       input
   * - E3 to E4
     - router 0
     - head register, allocation and crossbar into an output buffer
   * - E4 to E10
     - routers 1 to 3
     - two cycles per router, E5, E7 and E9 being the edges at which each takes the packet
   * - E10 to E11
     - router 3, core
     - delivery output buffer to the far core's pin, delivery handshake at E11

The latency from a core's fire pin to delivery at the far router's core is 11 cycles, against a
limit of 12. A router hop is exactly two cycles. No register may be added on this path.

.. list-table:: Router port to PHY
   :header-rows: 1
   :widths: 14 86

   * - edge
     - lanes 0 to 2 (lane 3 has no slices and takes T0, T1, T2)
   * - T0
     - packet loaded into the router's output buffer
   * - T1
     - first merge stage (or first west slice) takes it
   * - T2
     - merge root (or second west slice) takes it
   * - T3
     - framer takes it and loads the first word into the transmit register
   * - T4
     - the PHY captures the first word

The router-port-to-PHY latency is 4 cycles on lanes 0 to 2 and 2 cycles on lane 3, against a
limit of 5. The framer must load the first word at the edge at which it takes the packet.

Router
======

Each input has a FIFO of ``FIFO_DEPTH`` entries and a separate head register. The route is
computed as a packet enters the head register, straight from the input when the FIFO is empty and
from storage on a pop otherwise. The head then holds the stepped packet and its output request,
and the allocation cycle has no FIFO read multiplexer in it. Each storage entry is written through
its own ``clock_gate``.

Route function, for a packet that arrived on input ``in``:

- dx > 0 requests east and steps dx down by one. dx < 0 requests west and steps dx up.
- Otherwise dy > 0 requests north and steps dy down. dy < 0 requests south and steps dy up.
- Otherwise (dx = dy = 0) it requests every delivery output whose bit is set in ``cores``. If
  repeat > 0 it also requests one chain copy with repeat reduced by one and dx, dy left at zero.
  The copy goes east if the packet arrived on W, west if it arrived on E, and otherwise west when
  ``chain_west`` is 1 and east when it is 0.
- A packet that requests nothing (dx = dy = 0, cores = 0, repeat = 0) is dropped and pulses
  ``o_drop_valid`` once. The drop is a ninth request that always has space, so a router drops at
  most one packet per cycle.

Nothing turns back in legal traffic, so the mesh inside the chip has no dependency cycle.

Allocation takes one cycle from the head registers to the output buffers. Multicast is atomic. An
input is granted only when every output that it requests has space, is not granted to an input
visited earlier in the cycle, and is not reserved by the pointer input. A round-robin pointer over
the inputs N, S, E, W, inject (0 to 4) gives the order of the visits, starting at the pointer. The
pointer stays on its input while that input has a head that is not granted and otherwise moves on
by one. The pointer input reserves every mesh output that it requests. Once all its requested mesh
outputs have space, or if it requests none, it also reserves the delivery outputs that it requests.

This reservation rule keeps a multicast packet from starving and keeps opposing chains from
deadlocking. A reserved output cannot be taken by another input, and its space cannot vanish,
because an output buffer drains on its own. Once the pointer input holds space on all its mesh
outputs, it waits only for delivery outputs, and those drain to cores that never wait on the mesh.
Delivery outputs are not reserved before that, so a router whose pointer input waits on a full
mesh output still lets its other inputs deliver, and two routers with opposing chains cannot hold
each other's delivery outputs.

Each of the eight outputs has a two-entry buffer built so that its outputs come straight from the
head entry's flops (entry 1 shifts into entry 0). Its space flag is registered and means that the
buffer will hold fewer than two packets after the current edge. A port's ready input reaches only
that buffer's pointers and shift, never the allocator. This keeps the allocation path within one
router and gives every partition output a flop.

Injection
=========

Each router's injection is split by side, so that its data flow matches the floorplan (see
"Row rule" below). It has a north lookup side in the band between the north table and the router,
a south lookup side in the band between the router and the south table, and an inject merge in the
north band beside the router's inject pins. Side s of router r serves table t = 2r + s and its two
cores (local cores 2s and 2s + 1 of the router, that is n(2r) and n(2r+1) for the north side and
s(2r) and s(2r+1) for the south side). Q = 4 (``INJECT_CREDITS``).

Lookup side (``lookup_side``), one per table:

- Two two-entry fire buffers with registered ready, so a lone core can fire in every cycle. Ready
  is 0 while the router's inject enable is 0 or the logic is in reset. Entries already taken
  are looked up whatever the enable.
- A two-way round robin between the heads of its two fire buffers, starting at the even core after
  reset and, after each lookup, moving to the core that was not looked up.
- A credit counter that starts at Q. A lookup is issued when a head is valid, a credit is
  available and the table's conflict compare does not stall it. A credit is available when the
  counter is above 0 or the credit landing flop holds a returned credit. Each lookup spends one
  credit. The counter takes back, in the same cycle, one credit from the landing flop and one from
  the side's own drop flop.
- The lookup address {core bit, neuron index} goes to the table's port 1 (``csb1``, ``addr1``).
- A copy of the port-0 stage's address and write flag. It loads from the register file's write
  request at the same edge as the port-0 stage. While the copy holds a write whose address equals
  the lookup address, the lookup is held back for that cycle (the stall). Port 0 writes in that
  cycle, and the lookup goes in the next cycle and reads the new entry.
- A column tick register, loaded from ``tick_now`` in every cycle, and a stamp register that takes
  the column tick in the lookup cycle. Synthesis merges the equal column tick registers of the
  eight sides into one.
- The read register. At the edge after the lookup it takes the entry from ``dout1`` with the
  delivery tick added (stamp plus delay, mod 16, a delay of 0 counting as 1) and bits 2:0 written
  as 001. An entry with enable = 0 is not passed on: the side's drop flop pulses instead, the
  entry is counted in ``DROPPED[r]`` and its credit returns to the counter from that flop.
- Its outputs to the merge come straight from flops: entry valid (one cycle per entry) and the
  32-bit entry.

Inject merge (``inject_merge``), one per router:

- A queue of Q entries per side and a round robin between the two side heads. A side's head is its
  queue's oldest entry, or the entry arriving from its read register in this cycle when its queue
  is empty (the bypass, which adds no cycle). The pointer starts at the north side after reset and
  after each transfer gives priority to the side that did not transfer, so when both sides hold
  entries they alternate.
- A side's arriving entry that the router does not take in its own cycle goes into that side's
  queue. The credit bound keeps the queue from overflowing.
- One credit return flop per side, set for each entry of that side that the router takes (from the
  queue or bypassed). Its output goes to that side's credit landing flop. An entry's arrival in the
  queue returns nothing.
- ``o_injected`` pulses one cycle after each transfer into the router.

Credit loop. A lookup issued in the cycle before edge 1 lands in the read register at edge 2 and
goes into the router at edge 3 at the earliest. The return flop is set at edge 3 and the landing
flop at edge 4, and the side can spend that credit again in the cycle after edge 4. Q = 4 credits
therefore let one side alone issue a lookup in every cycle while the router takes one packet per
cycle. Reset empties the queues, clears both return flops and both landing flops and restores Q
credits on both sides in the same cycle.

Rates. Each side makes at most one lookup per cycle and the router's inject input takes at most one
packet per cycle. When both queues hold entries the merge alternates, so each of the four cores
gets at least a quarter of the router's inject rate.

Row rule. No timing path crosses the router row more than once. The crossings per column are the
south side's entry and valid flops to the merge (the path's only logic is the merge's multiplexer
and queue write at its north end), the south credit return flop to the south landing flop, the
column tick and inject enable from their register stages, the access request to the south table's
port-0 stage and to the south side's copy, and the router's own south-edge pins.

Table port conflict
===================

Port 0 of each table (the AXI side) and port 1 (the lookup) both run on ``clk``. The SRAM gives no
defined result when port 0 writes the word that port 1 reads in the same cycle. A port-0 write goes
to the SRAM in the cycle after the register file's request and is never deferred. The lookup side
holds a lookup of the same entry back for that one cycle (the stall, the only conflict rule), so a
fire that meets a write of its own entry reads the new entry, one cycle later. A write therefore
never waits and a lookup waits at most one cycle, and a neuron that fires on consecutive cycles
cannot hold a write off. The table's RTL asserts at every edge that its port 0 never writes the
address that its port 1 reads, and the bench checks at the ports that a fire meeting a write
delivers the new entry one cycle later.

Edge merge and split
====================

The four north ports merge in a tree of registered two-input stages, each with registered ready
and round-robin priority. One stage joins routers 0 and 1, one joins routers 2 and 3, and the
root sits at the boundary of routers 2 and 3. The first stages write the source column into dx,
which is zero on arrival because X is done first. The south side mirrors this.

The split does the reverse for packets received on lanes 1 and 2. It sends a packet to the north
(south) input of the router in column dx and clears dx. A packet whose dx is outside 0 to 3 is
dropped and counted. The split takes a packet only when it can pass it on, so a blocked column
holds the lane's receive FIFO.

The west link of ``u_router0`` reaches the PHY corner through two registered slices in each
direction. The east link of ``u_router3`` connects to its lane directly.

Link framing
============

Each lane carries 8 bits per cycle and nothing else, so framing is in band. A packet goes out as
five words, bits 7:0 first, then 15:8, 23:16, 31:24 and a CRC-8. Because bits 2:0 of a packet are
always 001 and idle words are zero, the first word marks a start.

- CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial value 0xFF, over the four data bytes
  in wire order, most significant bit first, no reflection and no final xor. With an initial
  value of zero a run of zero words would carry a valid CRC, and 0xFF prevents that.
- The receiver starts a packet on a word whose bits 2:0 are 001, collects five words and checks
  the CRC. A bad packet is dropped and counted, and the search resumes one word after the failed
  start, so a lost or corrupted word costs at most the packets it touches.
- Good packets wait in a four-entry receive FIFO. A full FIFO drops and counts, because the
  off-chip link has no flow control. This also keeps the multi-chip mesh free of deadlock.
- Links have no retransmission. A packet that fails its CRC is lost and counted.

PRBS7
=====

Each lane has a PRBS7 generator and checker for link test, selected per lane in ``CTRL``.

- The generator is the Galois form of x^7 + x^6 + 1 of "How to implement an LFSR in VHDL",
  section "VHDL implementation of LFSR". Bit 1 is the output and the feedback, and bit 6 takes
  bit 7 xor bit 1. It resets to all ones, restarts from all ones on each entry to PRBS mode, and
  steps eight times per cycle.
- The checker is the Fibonacci form of "Pseudorandom number generation using LFSR", ENGINE
  laboratory 6, section I. It shifts in the received bits instead of its own feedback, so it locks
  by itself. The Galois output obeys s(n+7) = s(n+1) xor s(n), and the checker's taps follow that
  recurrence. It counts each mismatch.
- A lane stuck at zero satisfies the recurrence, so the checker also counts an error for every
  run of seven zero bits, which PRBS7 never sends. It reports lock only after 64 error-free bits.
  Its error counter clears on a write.
- A lane in PRBS mode still takes packets from the fabric and drops and counts them, so the
  fabric behind it keeps moving. The transmitter changes mode only between packets.

Tick control
============

``i_tick`` is registered on ``clk``. ``tick_now`` (4 bits) and the 32-bit tick count advance once
per rising edge of ``i_tick``, seen as a 0 at one sample and a 1 at the next, however long the
pulse is. The minimum high time and the minimum low time of ``i_tick`` are one core cycle each.
A pulse from a 40 MHz flop of the controller is two core cycles long and advances the tick once.
``tick_now`` reaches the four columns through one register stage each, so a tick takes effect in
every column at the same edge.

AXI4-Lite slave
===============

The slave runs on ``clk_axi`` with 16-bit byte addresses and passes one access at a time to the
register file and tables on ``clk``. The register map and the access rules are in the
Amphipod-RTR interface, section Registers. A request from ``clk_axi`` acts at exactly one ``clk``
edge, and the response is held until the next ``clk_axi`` edge has taken it. When a write and a
read are both ready to start in the same cycle, the write goes first.

Each table's port-0 register stage sits in the row strip between the table and the die edge,
within about 20 um of its ``din0``, ``dout0``, ``addr0`` and ``wmask0`` pins, so only registered
signals travel to and from it. One port-0 bus per side serves the four tables of that side. It
carries the address, write data, mask and a table select out, and the four registered read
captures come back on an OR chain along the strip.

Timing budgets
==============

The sign-off corners are ss_100C_1v60 (setup), ff_n40C_1v95 (hold) and tt_025C_1v80. Setup
uncertainty is 0.4 ns and hold uncertainty 50 ps, with 5% derates on cells and nets and 10% on the
SRAMs, which have a typical model only. Port delays are counted from the mean clock arrival at
the registers. The figures below come from the Liberty tables before placement. The runs named in
the verification plan replace them.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - path
     - budget
     - margin
   * - table read
     - half cycle 6.25 ns, less SRAM clk1 to dout1 0.58 ns (0.53 ns typical plus 10%), read
       register setup 0.25 ns, uncertainty 0.4 ns, wire 0.1 ns, and 0.2 ns for the read-register
       clock rule below
     - about 4.7 ns, 3.7 ns after a 1.0 ns reserve kept on every SRAM path because the SRAM
       figures are estimates
   * - lookup address
     - fire buffer to ``addr1`` in one cycle, through the arbiter and about 0.5 mm of wire
     - about 9 ns
   * - PHY transmit setup (ss)
     - 12.5 ns less 1.5 ns PHY setup, 0.4 ns uncertainty, flop 0.85 ns and up to two delay cells
       of 1.15 ns
     - above 7 ns
   * - PHY transmit hold (ff)
     - 0.4 ns PHY hold plus 50 ps, against flop 0.2 ns and about 0.1 ns of skew
     - needs about 0.35 ns of added delay, one or two ``dlygate4sd3`` cells of 0.37 ns each
   * - PHY receive setup (ss)
     - 12.5 ns less the latest launch 2.5 ns, uncertainty 0.4 ns, setup 0.25 ns, wire 0.05 ns
     - about 9.3 ns
   * - PHY receive hold (ff)
     - earliest launch 0.6 ns less 50 ps and 0.1 ns of skew
     - about 0.45 ns
   * - core ports
     - 5.0 ns outside, about 1 ns of wire between the die edge and the router or injection
     - about 5 ns
   * - ``i_tick``
     - 6.25 ns outside, into the tick register beside the notch
     - above 5 ns
   * - AXI
     - 11 ns outside of the 25 ns period, against the controller's clock as in the Amphipod-RTR
       interface, section AXI timing
     - about 9 ns
   * - scan ports
     - 40% of the 50 ns shift period outside
     - large

The PHY captures transmit words 1.5 ns before and 0.4 ns after its clock pin at every corner, and
launches receive words 0.6 to 2.5 ns after it. Its internal clock insertion of 0.9 ns is already
inside those figures, so our tree gives the PHY clock pin no credit for it and balances the pin
with the transmit and receive flops beside the PHY's west edge.

Partition port budgets
----------------------

Every router output comes from a flop, and every input reaches a flop through at most the FIFO
write logic. The router's SDC budgets each port group from the top's side of the boundary, at ss
with repeated wire at about 1 ns/mm, counted from the mean clock arrival at the router's
registers. For a link between two routers the input and output budgets add up to the period
less the 0.4 ns setup uncertainty plus the 0.1 ns channel (4.0 + 8.2 = 12.5 − 0.4 + 0.1), so the
two sides meet exactly.

.. list-table:: Router port budgets, func mode (ns, of 12.5 ns)
   :header-rows: 1
   :widths: 30 12 12 46

   * - ports
     - input
     - output
     - derivation
   * - mesh links (``i_*``, ``o_*`` between routers)
     - 4.0
     - 8.2
     - the sender's register and port buffer within 3.9 ns, across a 40 um channel
   * - inject (``i_inject_in_*``, ``o_inject_in_ready``)
     - 5.0
     - 5.0
     - the top's read register, side select and tick adder
   * - core delivery (``i_deliver*_ready``, ``o_deliver*``)
     - 6.0
     - 6.0
     - the core port budget of 5.0 ns, about 0.8 mm to the die edge and the port buffer
   * - drop pulse ``o_drop_valid``
     - –
     - 8.2
     - registered at the top before the drop counter
   * - reset ``i_rst_n``
     - 6.0
     - –
     - the top's synchronizer and 4 mm of repeated wire
   * - scan, shift mode
     - 40% of 50 ns
     - 40% of 50 ns
     - the tester's share, as at the top

Flat timing of both levels with their extracted parasitics times the real paths between the
levels in place of these budgets (Amphipod-RTR integration notes, section Router port budgets).

Long wires
----------

Repeated wire at ss costs about 1.2 ns per mm with its buffers, and a register-to-register stage
adds about 1 ns for the launch, setup and local logic.

.. list-table::
   :header-rows: 1
   :widths: 56 16 28

   * - single-cycle wire
     - length
     - stage delay at ss
   * - south port-0 bus, AXI region to column 0 through the neck
     - about 4.5 mm
     - about 6.5 ns
   * - north port-0 bus, AXI region to column 0
     - about 4.3 mm
     - about 6.2 ns
   * - ``tick_now`` to column 0, counters and enables to and from the columns
     - about 4 mm
     - about 6 ns
   * - merge and split, first stage 0/1 to root 2/3
     - about 1.9 mm
     - about 3.3 ns
   * - merge and split, root to framer (south through the neck)
     - 1.6 to 2.0 mm
     - about 3.4 ns
   * - west link slices
     - about 1.45 mm each
     - about 2.7 ns

All of them close within the 12.1 ns left after uncertainty. The placed timing run of the top at
ss gives the real figures.

Floorplan
=========

The block is a band of 3:1 with its south-east corner cut out for the controller. The notch is a
fifth of the length and half the height, and is kept free of our cells, nets and straps on every
layer.

.. list-table:: Main sizes (um)
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - size
     - derivation
   * - block
     - 4,830 × 1,686.4
     - length from the column row, the neck and the notch; height from the column stack below,
       about 2.9 times shorter than the length
   * - notch
     - 966 × 843.2
     - 4,830 / 5 and 1,686.4 / 2
   * - column pitch
     - 928.28
     - (4,830 − 966 − 150) / 4 = 928.5, on the site grid
   * - router
     - 888.72 × 535.84
     - width is the pitch less a 40 um channel, on the site grid. At depth 28 the placed router
       holds about 206,700 um² and the tree and repair add about 21,500 um², so 193 rows
       (525 um of core) hold the routed cells at 50%
   * - table
     - 683.1 × 416.54
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - gap between tables
     - 245.18
     - 928.28 − 683.1
   * - port-0 strip
     - 40.8
     - 15 rows between each table and the die edge, the table keeping 2 um of its own
   * - north band, table to router
     - 137.0
     - half of 1,686.4 − 2 × 5.44 − 2 × 40.8 − 2 × 416.54 − 535.84, less the grid alignment of the
       tables, plus ten rows, less 0.94 for the north table's alignment
   * - south band, router to table
     - 83.6
     - the same half less ten rows
   * - edge margin
     - 5.44
     - die edge to the first row
   * - neck
     - 149.96
     - between the column row and the notch
   * - PHY region
     - 966 × 843.2
     - above the notch
   * - PHY with halo
     - 330 × 470
     - 280 × 420 plus 25 on each side
   * - PHY corridor
     - 25.44 × 470
     - from the PHY's east edge to the die edge, inside the halo

Heights add up as 5.44 + 40.8 + 416.54 + 137.0 + 535.84 + 83.6 + 416.54 + 40.8 + 5.44 ≈ 1,686.4. From
the north edge, each column holds the north port-0 strip, the north table, the north band, the
router, the south band, the south table and the south port-0 strip. The routers sit at
x = 40.48 + 928.28r with 39.56 um channels between them, and each table is centred over its
router. A table edge 0.8 um past a line of the 6.9 um routing grid routes cleanly, and a table
of 416.54 um cannot have both edges there. The south table aligns the edge that faces the
router, the north table its port-0 edge, which faces the strip that also carries the AXI bus.
With the north table aligned to the router, its port-0 edge lay 1.74 um past a line and kept 189
of overflow in global routing.

The plan's first outline of 4,830 × 1,610 um came from a router of 455 um. At depth 28 the
router is 535.84 um high, which left bands of 73 um. Placed on the routed router's views, that
top overflowed in global routing: long east-west nets had their repair buffers in the channels
and crossed the routers on met5. We fixed the outline at 4,830 × 1,686.4 um, which restores
bands of 110 um, keeps the notch at exactly half the height on the row grid, and gives a band of
about 2.9:1. The channels between routers and the strip west of ``u_router0`` are blocked for
cells, since they carry only the routers' own links. With the routers' met4 corridors open, global routing
still overflowed in the north band east of ``u_router2``, where every bus into the PHY corner
runs, while the south band was nearly empty. The router row therefore sits ten rows (27.2 um)
south of the middle.

- Router outline. The routed partition's standard cells (taps, buffers and clock tree included,
  fill and decap excluded) are 50% ± 2 points of its core. The width is fixed by the pitch, so
  the first synthesis sets the height from the cell area, and the block height follows from the
  stack above. The outline is then fixed for good.
- Tables. The north table of each column is mirrored about X, so its read port (``dout1`` and
  ``clk1`` on the macro's top edge) faces the router and its AXI port (bottom edge) faces the
  die edge. The south table is unmirrored. Port 0 also has ``addr0[8:2]``, ``csb0``, ``web0``
  and ``clk0`` on the macro's west edge, 40 to 185 um from its die-edge side. Port 1 has
  ``addr1[1:0]`` beside ``dout1``, ``addr1[6:2]`` and ``csb1`` on its east edge and
  ``addr1[8:7]`` on its die-edge side near the east corner. The lookup address therefore runs
  up the gap east of the table. The tables keep a 2 um placement keep-out, because the flow's
  default halo of 40 um would empty the strip.
- Port-0 strips. A 40 um strip of standard-cell rows with taps lies between each table and the
  die edge and holds that table's port-0 register stage, so ``dout0`` (27.6 fF limit) drives only
  a few micrometres of wire.
- Bands. The north band holds each column's north lookup side, below its table's read port, its
  inject merge above the router's inject pins, and the north merge and split stages. The south
  band holds the south lookup sides, above their tables' read ports, the south merge and split
  stages and the west link's register stages, in its top rows: the stage next to ``u_router0``
  (``u_west_tx_slice0`` and ``u_west_rx_slice1``) between the south lookup sides of columns 1
  and 2, and the stage next to the lane (``u_west_tx_slice1`` and ``u_west_rx_slice0``) between
  those of columns 2 and 3. ``u_router0`` takes the link's receive data on the south half of its
  west edge. The placement script (``fences.tcl``) puts the lookup sides', inject merges'
  and west slices' registers in their bands, the port-0 stages' control registers beside
  their tables, the receivers of lanes 0 and 2 in the neck south of the notch's corner (where a
  path counts on neither side of the row), and the register file north of the band east of
  ``u_table6``, before global placement, and holds them there through it. Each grid's odd
  rows stand half a pitch east of its even rows, so that the flops' met1 obstructions do not
  form walls across the band. The other units of
  the lanes, the AXI slave and tick control are left to the placer: held in the PHY region with
  the register file, they put the south split's ready loop and the AXI paths 3.5 ns short at
  placement. Only the south
  sides' entries and credit returns, the column tick, the enables and the port-0 requests cross
  the router row, each once, and ``scripts/row_crossings.tcl`` counts the paths that cross it
  more than once (none may).
- Router corridors. About 500 nets cross the router row between the bands, since the routers'
  inject ports face north. Each router keeps six met4 corridors of 47.6 um free of its own
  wires, at x = 64.52 + 138k um (k = 0 to 5) of the router, each over two gaps between its
  supply straps and the strap between them. The router's abstract blocks met1 to met3 and the
  met4 between the corridors, so the top routes north-south over the routers on met4. The global
  router counts a partly covered tile as blocked, and narrower corridors of 20 um added a third
  as many tracks per micrometre.
- Neck. The merged south link, the south split path and the south port-0 bus run north through
  the neck, about 180 wires against roughly 470 vertical tracks on met2 and met4.
- PHY corner. The PHY sits at the east edge north of the notch, unrotated, its east edge
  25.44 um inside the die edge and centred in the height of the region. Its lane pins and analog supply
  face the die edge. The corridor between them is blocked for every other net and strap. The
  framers, PRBS, receive FIFOs, tick control and the AXI slave fill the rest of the region, the
  slave against the notch.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 34 66

   * - edge
     - pins
   * - north and south edges
     - the ports of core n(k) and s(k) in the gap beside their table, core 2r west and core
       2r + 1 east of table r. Supply straps ``vccd1`` and ``vssd1`` on met5 just inside the
       edges
   * - west edge of the notch
     - ``i_clk``, ``i_rst_n``, ``i_tick``, ``i_scan_en``, ``i_test_mode``, ``i_scan_in``,
       ``o_scan_out``
   * - north edge of the notch
     - every ``i_axi_*`` and ``o_axi_*`` port, and ``o_aclk``
   * - east edge, in the PHY corridor
     - ``o_lane*_txp``, ``o_lane*_txn``, ``i_lane*_rxp``, ``i_lane*_rxn``, and the PHY's analog
       supply ``vdda_phy`` and ``vssa_phy``

The router's pins face their neighbours. North input and output, the inject input, deliveries 0
and 1 and the clock, reset and test pins are on its north edge. South input and output,
deliveries 2 and 3 and ``o_drop_valid`` are on its south edge. The west link and ``i_scan_in``
are on its west edge, and the east link and ``o_scan_out`` on its east edge.

Clock tree
==========

``i_clk`` enters on the west edge of the notch. A buffer beside the pin drives a trunk that runs
north through the neck into the north band and west along it to the middle of the router row,
with a repeater at least every 300 um. There it splits in a balanced H: two halves and then four
column nodes above the routers' clock pins, at equal wire lengths. A fifth branch runs from the
east half back east to the PHY corner. Each column node drives two group roots, one for the
registers of the column's north half and one for its south half, and the PHY corner's node
drives a ninth. The flow's tree builder makes the leaf tree of each group's registers under its
root. The trunk and the branches are ours and are not buffered again. The south root of a
column stands in the south band below the router's met4 corridor nearest the clock pin, fed by
a buffer above that corridor, so that the only clock wire across the router runs in the
corridor. A leaf tree over both bands crossed the router off the corridors and overflowed
there. The tree builder moves a root to the centre of its tree, so the scripts put every root
back before the tree is balanced. The clock tree scripts are
``flow/spike_fabric/clock_tree.tcl`` (before the tree builder) and ``clock_sinks.tcl`` (after it).

After the tree is built, the scripts time it at ss and adjust it. Arrivals are nominal (the middle
of the early and the late arrival with the SDC's derates), as the clock report and the router's
sign-off give them.

- Registers that the tree builder hangs on the nets between its own levels, beside the leaf
  buffers that those nets drive, move to the nearest leaf of their tree with fewer than 16
  registers. On such a net a register arrives a leaf buffer early and sees the net's whole
  wire, which broke the clock slew limit at tt and the port-register skew bound.
- Each router's clock pin hangs on its column node through a buffer beside the pin. The router's
  registers then arrive at that pin's arrival plus the router's mean register arrival from its
  own sign-off (``clock_arrival_clk_func_ss_100C_1v60_ns``), which the tree takes as the router's
  insertion.
- Group roots get stages ahead of them (clkbuf_16 of about 0.2 ns, or clkdlybuf4s50_1 of about
  1 ns while more is missing) until they meet the latest group, or the routers' registers if
  those come later.
- Each router pin then gets stages until it arrives its insertion before the registers' mean.
- The last stage of each such chain takes the clock buffer or delay cell that lands nearest its
  target.
- The AXI clock gate (upsized to ``sdlclkp_4``) hangs on the PHY corner's node, with stages
  until the AXI registers behind it meet the registers' mean. ``clk_axi`` is a short tree from
  the gate to the AXI slave and ``o_aclk``.
- Each SRAM clock pin hangs on a ``clkdlybuf4s50_1`` behind the latest leaf of the registers
  that capture that port's read data: a buffer of the leaf's size beside the leaf, on the
  leaf's input net, drives the wire to the delay cell, so that the leaf's registers do not see
  that wire.
- A register on a port path more than 0.25 ns from the registers' mean arrival moves to the leaf
  within 80 um whose registers arrive nearest the mean, if that leaf is nearer by 0.1 ns.
- The PHY clock pin hangs on a buffer fed from the parent of its transmit flops' leaf, sized so
  that the pin meets the mean of its transmit and receive flops.

On the routed layout the groups are balanced once more: the ECO's second round, with sign-off's
extraction of the first round's layout, removes stages of a group's delay chain (about 0.2 ns
each at ss) where the group's mean arrival is more than 0.15 ns after the median of the group
means, and adds stages where it is that much before (``flow/spike_fabric/eco_clock_groups.tcl``).
The routers' corridors can make a south group's feed longer than the tree stage's estimate.

The leaf trees cluster at most 12 registers within 40 um, to keep the clock slew at tt under
sign-off's 150 ps with room for the ECO.

The rules that the tree must meet:

- Each router's clock pin is fed earlier by the partition's own insertion delay, so that the
  flops of both levels and the SRAM clock pins meet the same mean arrival. Flat timing across both
  levels checks this.
- Registers on port paths stay within the sign-off skew bound of the mean arrival.
- Each table's read register, and each port-0 read capture, is clocked no later than its SRAM
  clock pin less 0.2 ns at every corner. The SRAM makes its read data unknown shortly after the
  next rising edge, and timing analysis sees only the launch at the falling edge, so this race is
  invisible to it. The project's clock skew script checks the rule at ss and ff after the clock
  tree.
- The PHY clock pin is balanced with the transmit and receive flops within 0.1 ns, and gets no
  credit for the PHY's internal insertion. The rule is judged on the routed layout: it guards
  the PHY's setup and hold, which exist only with routed wires, and on one tree the placement
  estimate read 0.122 ns where the routed layout read 0.072 ns (top-8-r13-eco5).
- The controller clocks its AXI master from ``o_aclk`` through its own tree with an insertion of
  0 to 1.0 ns at every corner. The AXI port constraints assume this range.

Timing repair after routing
===========================

The flow repairs setup and hold after the clock tree and again after global routing, with
global-route parasitics. The AXI ports' hold cells are planned before routing: the flow cannot
time hold to or from ``clk_axi`` (constraints, flow hold scope), so ``flow/common/port_hold.tcl``
times each AXI port as sign-off does, in one session for each mode and corner, with the mode's
SDC, on the tree's layout with the placement estimate, and adds ``dlygate4sd3_1`` cells until
its hold slack reaches 0.1 ns: between an input and its buffer, and in front of an output's
buffer, which keeps driving the port's wire. Each port gets the largest number that any mode and
corner asks for. The global route stage puts the cells in (``pre_global_route.tcl``), kept from
repair, and they are routed with everything else (``make top-port-plan``).

The routed top then has one ECO (``make top-eco``, scripts ``flow/common/eco.tcl`` and
``flow/common/eco_route.tcl``), in which every edit is chosen from that layout's own timing. The
antenna diodes that the flow adds after detailed routing load their nets, and the routed wires'
parasitics differ from those of the global routes. Sign-off's extraction of the layout gives
the figures before the repair. Every net keeps those parasitics, and only the nets that the
repair makes or changes are estimated, from placement. Its margins are 0.2 ns for setup and
0.05 ns for hold, and the flow's slew and capacitance margins are 20%. It may resize cells and
insert buffers, but removes none and swaps no pins. Each net over the slew limit in the
extracted parasitics gets ``buf_12`` buffers along its routed wire
(``flow/common/eco_slew_split.tcl``), at equal distances from the driver to the loads that miss
the limit, one for every 700 um of wire and at most three, each moved along the wire off the
hardened blocks and macros. Cells that it did not add or resize stay locked in place. The nets
on added, resized or moved cells lose their wires and are routed again in detail, in a session
of its own, followed by at most five rounds of antenna repair, fill (in a session of its own)
and the supply connections. The flow's final report and GDS stages then run on the result,
which is the layout that sign-off and the project's own checks judge. The flow's own extraction
is not used for this repair: it rewrites every wire in an order that the detailed router then
refuses on nets that the repair did not touch.

The ECO and sign-off's extraction before it write a key of their inputs' content (the layout,
the scripts that their sessions read, the settings) and are skipped while it holds, so that a
rebuild stopped between them goes on from there and an edit to another stage's script leaves
them standing.

Power plan
==========

The supply nets are ``vccd1`` and ``vssd1`` at 1.60 V (ss). The static drop limit of 3% (48 mV)
is shared between the levels, because their drops add. The top gets 2% (32 mV) and the partition
1% (16 mV), measured from its own pins. The PHY's supply pins must stay within 2% (32 mV) on the
top's grid. Power is taken at ss_100C_1v60 with 6 mA (9.6 mW) per SRAM and 18 mA (28.8 mW) for
the PHY, and the logic's share from the workload run's activity.

- The partition has met1 rails and met4 straps, with its power pins on met4.
- The top has met4 straps and met5 straps that cross the partitions and tables and connect to
  their met4 pins in macro grids.
- met5 runs east-west, and the tables block met4, so north-south current runs on met4 straps in
  the gaps beside the tables and in the channels.
- The supply pins are met5 straps just inside the north and south edges. The power sources are
  points along them at every column and above the PHY.
- The grid stops at the PHY halo. met4 straps land on the PHY's ``vccd1`` and ``vssd1`` pins on
  its west edge. The analog supply of the PHY is not touched or crossed.

The top-level IR run gives the drop, and the project's own script gives the figure at the PHY's
supply pins.

Size and FIFO depth
===================

The estimates are 15,000 cells per router and 16,000 at the top, about 76,000 placed cells in
all. A router holds 5 × depth × 32 storage flops and 5 × depth one-hot read-pointer flops,
and 640 more in head registers, output buffers and pointers. Each step of depth adds 165 flops,
five clock gates and a wider read multiplexer on each input, about 460 cells.

At the first synthesis we counted the cells of the synthesized router at the legal depths and
set ``FIFO_DEPTH`` to the one nearest 15,000 cells per router. The flow's synthesis gave:

.. list-table:: Router cells at the first synthesis
   :header-rows: 1
   :widths: 20 20 20 40

   * - FIFO_DEPTH
     - cells
     - flops
     - cell area (um²)
   * - 12
     - 8,014
     - 2,620
     - 87,251
   * - 20
     - 11,232
     - 3,940
     - 124,142
   * - 24
     - 12,493
     - 4,600
     - 141,413
   * - 28
     - 14,942
     - 5,260
     - 160,344

``FIFO_DEPTH`` is 28, the deepest legal value, since each entry adds about 460 cells and even
depth 28 stays below the estimate. The top synthesizes to 15,583 standard cells without the
routers. The router outline follows from the cell area as described under Floorplan.

Verification plan
=================

The self-checking top-level testbench drives every port from this specification and the
Amphipod-RTR interface and compares every port with the Python reference model. Each run is
selected with ``+test=NAME`` and runs on the RTL and on the netlists.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - run
     - drives and checks
     - figure printed
   * - workload
     - all 16 cores firing in every cycle on a table set that oversubscribes no output,
       sustained, with the activity written for power
     - ``FIGURE spike_rate_msps`` (target 320 at least)
   * - latency
     - single packets without contention to every column distance and every lane, a lone
       core firing in every cycle, and every pair of inputs of every router meeting at each
       pointer phase, to different cores (each at its time alone) and to one core (in the two
       cycles from that time)
     - ``FIGURE core_latency_cycles`` (12 at most), ``FIGURE hop_cycles`` (exactly 2),
       ``FIGURE lane_latency_cycles`` (5 at most)
   * - backpressure
     - random ready on deliveries, mesh outputs and lanes, full FIFOs, no loss or duplication
     -
   * - multicast
     - bitmaps, chains both ways, opposing chains at full load, and the pattern where a pointed
       multicast's delivery outputs are refilled by other inputs, with a progress watchdog
     -
   * - lanes
     - merge and split, columns outside 0 to 3, lane 1 in PRBS mode under full traffic while
       the other lanes and every core keep flowing
     -
   * - framing
     - back-to-back packets, idle gaps, a corrupted word, a lost word and recovery after each,
       a full receive FIFO
     -
   * - prbs
     - clean lane, stuck at 0, stuck at 1, injected bit errors, a mode change followed by a
       clear
     -
   * - axi
     - every register, SLVERR, byte strobes, write and read of one register together, a table
       write while a core fires the same neuron on consecutive cycles
     -
   * - tick
     - ``i_tick`` pulses of one and two core cycles, ticks during flight with delays 0, 1 and 15,
       and 2^17 ticks at the fastest legal rate with the tick count read back
     -
   * - reset
     - reset of minimum length in mid-traffic from a random state, an access in the first cycle
       after reset, tables rewritten after each reset
     -
   * - reset_phase
     - reset of minimum length in each cycle of a transfer between ``clk_axi`` and ``clk`` and at
       each phase of ``clk_axi``, with a check that no ``o_aclk`` pulse is shorter than half a
       core period
     -
   * - mesh
     - every router input loaded at once: all cores inject in every direction, all four lanes
       receive back to back, and held delivery readies fill the input FIFOs to their depth;
       contents against the model per core and per lane, and packet pairs on two inputs of one
       router with a fixed latency at every pointer phase
     -

Beside the testbench, the project's own scripts cover a scan shift simulation through every
chain, a four-state simulation (Icarus) in which no control output is unknown after reset, flat
timing across both levels, the clock skew rules above, the PHY interface slack at each corner and
the drop at the PHY's supply pins. Sign-off runs the rest.
