=======================
Amphipod-RTR interface
=======================

The fabric talks to sixteen neuron cores, to the chip's boot and configuration controller and,
through the link PHY, to its four neighbour links. Cores report fired neurons and take deliveries
on valid/ready ports. The controller writes the routing tables and control registers over
AXI4-Lite, drives the tick and clocks its AXI master from ``o_aclk``. This document gives what is
seen at every port of the top level ``spike_fabric`` and of the router partition
``spike_router``, cycle by cycle, and the outcome wherever two requests meet on one address or
resource. Behaviour inside the block is in the Amphipod-RTR specification.

All cycle counts are in cycles of the core clock ``clk`` (12.5 ns) unless they name ``clk_axi``.
An edge is a rising edge of ``clk``.

Transfers
=========

Every port pair below uses the same rules.

- A transfer happens at an edge where valid and ready are both 1. Nothing else moves a packet,
  a fire or an AXI beat.
- The block holds its own valid and data stable from the cycle valid rises until the transfer.
  It never withdraws valid.
- The block's ready outputs come from flops and never depend on the valid of the same cycle.
  A ready may fall without a transfer.
- The block takes a transfer only at the handshake and does not rely on the sender holding valid.
  The cores and the controller must still follow the usual rule (valid held until the transfer),
  since the testbench checks it on their side.
- Data outputs carry no meaning while their valid is 0.

Top level ports
===============

Core ``k`` runs from 0 (west) to 7 (east) on each side, and ``side`` is ``n`` or ``s``. Router
``r`` serves cores ``n(2r)``, ``n(2r+1)``, ``s(2r)`` and ``s(2r+1)``. Core ports are timed on
``clk`` with 5.0 ns of input and output delay. The AXI ports are timed on ``clk_axi`` as
described under AXI timing.

.. list-table:: ``spike_fabric`` ports
   :header-rows: 1
   :widths: 30 6 6 10 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``i_core_{side}{k}_fire_valid``
     - in
     - 1
     - clk
     - core has a fired neuron
   * - ``i_core_{side}{k}_fire_index``
     - in
     - 8
     - clk
     - index of the fired neuron (0 to 255)
   * - ``o_core_{side}{k}_fire_ready``
     - out
     - 1
     - clk
     - the core's fire buffer takes a fire at this edge
   * - ``o_core_{side}{k}_deliver_valid``
     - out
     - 1
     - clk
     - a spike is offered to the core
   * - ``o_core_{side}{k}_deliver_axon``
     - out
     - 8
     - clk
     - target axon of the spike
   * - ``o_core_{side}{k}_deliver_tick``
     - out
     - 4
     - clk
     - delivery tick of the spike, mod 16
   * - ``i_core_{side}{k}_deliver_ready``
     - in
     - 1
     - clk
     - the core takes the spike at this edge
   * - ``i_clk``
     - in
     - 1
     - clk
     - core clock, 80 MHz in func mode, 20 MHz in shift mode
   * - ``i_rst_n``
     - in
     - 1
     - async
     - reset, active low, asserted asynchronously
   * - ``o_aclk``
     - out
     - 1
     - clk_axi
     - forwarded AXI clock (40 MHz), clocks the controller's AXI master
   * - ``i_tick``
     - in
     - 1
     - clk
     - tick from the controller, each rising edge advances the tick once
   * - ``i_scan_en``
     - in
     - 1
     - clk
     - scan shift enable, also the test enable of every clock gate
   * - ``i_test_mode``
     - in
     - 1
     - static
     - 1 in shift mode, holds every reset inactive
   * - ``i_scan_in``
     - in
     - 4
     - clk
     - scan chain inputs
   * - ``o_scan_out``
     - out
     - 4
     - clk
     - scan chain outputs
   * - ``i_axi_awvalid``, ``o_axi_awready``, ``i_axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - clk_axi
     - write address channel (byte address)
   * - ``i_axi_wvalid``, ``o_axi_wready``, ``i_axi_wdata``, ``i_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - clk_axi
     - write data channel
   * - ``o_axi_bvalid``, ``i_axi_bready``, ``o_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - clk_axi
     - write response channel
   * - ``i_axi_arvalid``, ``o_axi_arready``, ``i_axi_araddr``
     - in, out, in
     - 1, 1, 16
     - clk_axi
     - read address channel (byte address)
   * - ``o_axi_rvalid``, ``i_axi_rready``, ``o_axi_rdata``, ``o_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - clk_axi
     - read data channel
   * - ``o_lane{L}_txp``, ``o_lane{L}_txn``
     - out
     - 1 each
     - analog
     - transmit pair of lane L, straight from the PHY
   * - ``i_lane{L}_rxp``, ``i_lane{L}_rxn``
     - in
     - 1 each
     - analog
     - receive pair of lane L, straight to the PHY

Lane 0 carries the west link of ``u_router0``, lane 1 the merged north ports, lane 2 the merged
south ports and lane 3 the east link of ``u_router3``.

Router ports
============

Router inputs are numbered north 0, south 1, east 2, west 3 and inject 4. This order is the
order of the rotating priority. Every router output comes straight from a flop, except
``o_scan_out``, which is tied low in the RTL and driven by the chains stitched after placement.
Every input reaches a flop through at most the FIFO write logic.

.. list-table:: ``spike_router`` ports (parameter ``FIFO_DEPTH``, 12 to 28)
   :header-rows: 1
   :widths: 34 6 6 8 46

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``i_clk``
     - in
     - 1
     - clk
     - core clock
   * - ``i_rst_n``
     - in
     - 1
     - clk
     - synchronized reset from the top, active low
   * - ``i_scan_en``
     - in
     - 1
     - clk
     - scan shift enable and clock gate test enable
   * - ``i_test_mode``
     - in
     - 1
     - static
     - 1 in shift mode, from the top's port
   * - ``i_scan_in``, ``o_scan_out``
     - in, out
     - 4, 4
     - clk
     - four scan chains
   * - ``i_{north,south,east,west,inject}_in_valid``
     - in
     - 1
     - clk
     - packet offered on the input
   * - ``i_{north,south,east,west,inject}_in_data``
     - in
     - 32
     - clk
     - packet
   * - ``o_{north,south,east,west,inject}_in_ready``
     - out
     - 1
     - clk
     - the input takes a packet at this edge
   * - ``o_{north,south,east,west}_out_valid``
     - out
     - 1
     - clk
     - packet offered on the mesh output
   * - ``o_{north,south,east,west}_out_data``
     - out
     - 32
     - clk
     - packet, with dx or dy already stepped
   * - ``i_{north,south,east,west}_out_ready``
     - in
     - 1
     - clk
     - the next stage takes the packet at this edge
   * - ``o_deliver{0..3}_valid``
     - out
     - 1
     - clk
     - spike offered to core 0 to 3 of this router
   * - ``o_deliver{0..3}_axon``
     - out
     - 8
     - clk
     - axon field of the packet
   * - ``o_deliver{0..3}_tick``
     - out
     - 4
     - clk
     - tick field of the packet
   * - ``i_deliver{0..3}_ready``
     - in
     - 1
     - clk
     - the core takes the spike at this edge
   * - ``o_drop_valid``
     - out
     - 1
     - clk
     - one-cycle pulse for each packet that requested no output

Delivery output ``deliver{i}`` of router ``r`` is core ``n(2r)``, ``n(2r+1)``, ``s(2r)`` and
``s(2r+1)`` for ``i`` = 0 to 3, and matches bit ``i`` of the packet's ``cores`` field. At the top,
``o_deliver{i}_*`` and ``i_deliver{i}_ready`` connect straight to the core pins. In shift mode the
top already holds the router's ``i_rst_n`` inactive.

Packet
======

A packet in flight and a table entry have the same 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - meaning
   * - 31:28
     - dx
     - signed router offset in X, east positive
   * - 27:24
     - dy
     - signed chip offset in Y, north positive
   * - 23:20
     - cores
     - bit 0 north core 2r, bit 1 north core 2r+1, bit 2 south core 2r, bit 3 south core 2r+1
   * - 19:12
     - axon
     - target axon
   * - 11:8
     - tick
     - in a table entry the delay in ticks, in flight the delivery tick mod 16
   * - 7:4
     - repeat
     - chained copies still to be made in the following routers
   * - 3
     - chain_west
     - chain direction for a packet that did not arrive on W or E
   * - 2:1
     - reserved
     - zero in flight
   * - 0
     - enable
     - entry in use, always 1 in flight

The lookup side writes bits 2:0 of every packet as 001 whatever the entry holds there, because
the link framing relies on that pattern.

Interface timing
================

Fire ports
----------

Each core has a two-entry fire buffer. ``o_core_*_fire_ready`` is 1 in a cycle exactly when the
logic is out of reset, the router's inject enable (``CTRL``) was 1 at the previous edge, and the
buffer holds fewer than two fires after that edge. A lone core can fire at every edge. Fires
already in a buffer when the inject enable is cleared are still looked up and injected.

Each router has a north and a south lookup side. A side serves the two cores of its table
(``n(2r)`` and ``n(2r+1)`` north, ``s(2r)`` and ``s(2r+1)`` south) and makes at most one
lookup per cycle. Its round-robin pointer starts at the even core after reset. When the core at
the pointer has a fire, that fire is looked up, and otherwise the other core's. After a lookup
the pointer moves to the core that was not looked up, and in a cycle without a lookup it stays.

A lookup also needs one of the side's 4 credits. The credit can be spent again by a lookup
sampled two edges after the router takes that packet, or three edges after the lookup when the
entry has ``enable`` = 0 and is dropped. One side alone therefore keeps one lookup per cycle
while the router takes a packet per cycle. Looked-up entries wait for the router in a queue of 4
per side, and an entry whose queue is empty goes to the router in its own cycle. When both sides
have an entry for the router, they take turns. The north side goes first after reset, and after
each transfer the side that did not transfer has priority. With all four cores firing, each therefore gets a
quarter of the router's inject rate, and each core of a side alone gets half of it.

Core to core
------------

Without contention and with every ready held at 1, a fire follows this schedule.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - E0
     - fire handshake at the core pin
   * - E1
     - the table samples the lookup address
   * - E2
     - entry in the lookup side's read register
   * - E3
     - router 0 takes the packet on its inject input (into its head register), past the empty
       queue of its side
   * - E4
     - packet in router 0's output buffer
   * - E5 + 2k
     - delivery handshake at a core of the router k columns away (k = 0 to 3)

The schedule is the same for north and south cores, so the core-to-far-core latency is 11 cycles
(E0 to E11 for k = 3) from every core. Each router hop is exactly two cycles, from the edge at
which one router takes a packet on an input to the edge at which the next router takes it. A
chain copy adds two cycles for each further router.

The delivered ``tick`` is the column's copy of ``tick_now`` in the cycle that ends at E1, plus
the entry's delay, mod 16. A delay of 0 counts as 1. A lookup whose entry has ``enable`` = 0 is
dropped at E2, counted in ``DROPPED[r]`` and never reaches the router. Its credit returns to the
side, so any number of such entries in a row leaves the side's rate unchanged.

Router port timing
------------------

- An input takes a packet at edge t into an empty FIFO, the packet is in the head register after
  t and in an output buffer after t + 1, so the next router can take it at t + 2.
- An input holds ``FIFO_DEPTH`` packets in its FIFO plus one in its head register.
  ``o_*_in_ready`` is 1 in a cycle exactly when the FIFO (head register not counted) held fewer
  than ``FIFO_DEPTH`` packets at the start of that cycle, after the write and pop of the previous
  edge. Each input takes at most one packet per cycle.
- Each of the eight outputs has a two-entry buffer. The output moves at most one packet per
  cycle. An output whose ready stays 1 passes one packet per cycle.
- ``o_drop_valid`` pulses in the cycle after a packet that requested no output leaves its head
  register. At most one packet per router is dropped in a cycle.

Lanes
-----

Timing on the lanes is given at the PHY's digital pins ``tx_data_L`` and ``rx_data_L``, one 8-bit
word per cycle. The testbench's PHY model reads and drives them. The PHY captures ``tx_data_L``
at the rising edge of its clock pin. Bit 7 of a word goes on the wire first. With that model,
``o_lane{L}_txp`` carries the parity of the word that the model captured at the last edge and
``o_lane{L}_txn`` its complement, in place of the serial stream. The model drives ``rx_data_L``
from the testbench's word queue (0x00 when it is empty), or from the lane's transmit word or a
constant in the loopback and stuck-lane tests, and the testbench holds ``i_lane{L}_rxp`` at 0 and
``i_lane{L}_rxn`` at 1, so those two ports carry no data.

- A packet goes out as five words: bits 7:0, 15:8, 23:16, 31:24, then the CRC-8. Packets follow
  each other with no gap, so a lane carries one packet every five cycles. Idle words are 0x00.
- The CRC-8 uses polynomial 0x07, initial value 0xFF, the four data bytes in wire order, most
  significant bit first, with no reflection and no final xor. The check value over the ASCII
  string ``123456789`` is 0xFB. The packet 0x2015A701 goes out as 0x01, 0xA7, 0x15, 0x20, 0x6F.
- From the edge that loads a packet into a router's output buffer to the edge at which the PHY
  captures its first word takes 4 cycles on lanes 0, 1 and 2 (two registered stages, then the
  framer) and 2 cycles on lane 3. The limit is 5.
- On lanes 1 and 2 the merge writes the source column (0 to 3) into dx before the CRC is
  computed. Lanes 0 and 3 pass the packet unchanged.
- The receiver starts on a word whose bits 2:0 are 001, takes five words and checks the CRC. A
  good packet goes into the lane's four-entry receive FIFO. A bad one is dropped and counted in
  ``CRC_ERRORS[L]``, and the search resumes at the word after the failed start. A good packet that
  meets a full FIFO is dropped and counted in ``RX_DROPPED[L]``.
- From the receive FIFO, lane 0 feeds the west input of ``u_router0`` through two registered
  stages and lane 3 the east input of ``u_router3``. Lanes 1 and 2 feed the split, which sends a
  packet to the north (south) input of router dx with dx cleared, or drops and counts a packet
  whose dx is outside 0 to 3. The receive path has no latency target. The testbench checks content,
  counts and order there, not cycles.

PRBS mode
---------

A lane in PRBS mode (``CTRL[8+L]``) sends the PRBS7 stream instead of packets and checks the
received words against it.

- The generator is the Galois form of x^7 + x^6 + 1, stepped eight times per cycle. The first
  bit of a word is bit 7. The generator restarts from all ones each time the lane enters PRBS
  mode, so the first PRBS words are 0xFC, 0x08, 0x30, 0xA3, 0xC8, 0xB3.
- The transmitter takes the mode only between packets. A packet that has started goes out
  whole, then the PRBS words follow. After the mode is cleared, packets resume at the next word.
- In PRBS mode the transmitter still takes a packet in every cycle in which one is offered, and
  drops and counts it in ``TX_DROPPED[L]``.
- The receiver stops framing in the cycle after the mode is set, and a packet it was collecting
  is lost without a count. When the mode is cleared it searches again once its five-word window
  holds only words received after the change.
- The checker compares every received bit with the xor of the bits received six and seven bits
  earlier and counts each mismatch. It also counts one error for every seven consecutive zero
  bits (a run of 14 zeros counts two). ``STATUS[L]`` is 1 after 64 error-free bits and falls at
  the next error or when the mode is left.
- The error count in the first cycles after entering PRBS mode is not specified. Software clears
  ``PRBS_ERRORS[L]`` once ``STATUS[L]`` is 1. From then a clean lane counts nothing.

Tick
----

``i_tick`` is registered on ``clk``. Its high time and its low time must each span at least one
edge. Let S be the first edge at which ``i_tick`` is sampled high after an edge at which it was
sampled low.

- ``TICK_NOW`` and ``TICK_COUNT`` advance by one at S + 1, once per rising edge of ``i_tick``
  however long it stays high.
- Each column's copy of ``tick_now`` follows at S + 2, in all four columns at the same edge.
- A lookup whose address is sampled at E1 = S + 3 or later is stamped with the new value.

AXI timing
----------

``clk_axi`` is ``clk`` gated on every other cycle, so its rising edges are the even rising edges
of ``clk`` and ``o_aclk`` carries the same edges. The controller's AXI master is clocked from
``o_aclk`` through its own tree with an insertion of 0 to 1.0 ns at every corner. The block's
AXI ports are constrained against that clock.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - check
     - controller clock taken
     - constraint at the port
   * - AXI input, setup
     - latest, o_aclk + 1.0 ns
     - data valid 11 ns after that clock edge
   * - AXI input, hold
     - earliest, o_aclk + 0 ns
     - data may change right after that edge
   * - AXI output, setup
     - earliest, o_aclk + 0 ns
     - data valid 11 ns before the next edge
   * - AXI output, hold
     - latest, o_aclk + 1.0 ns
     - data held until that edge

Counted from the mean clock arrival at our registers, with Δ the arrival of ``o_aclk`` at its
port less that mean, the SDC sets input delays of Δ + 12.0 ns (max) and Δ (min), and output
delays of 11.0 ns − Δ (max) and −(Δ + 1.0 ns) (min). Δ is read from the clock tree at each
corner, against the register nearest the mean from which the delays count, so that the
figures hold against ``o_aclk`` at the port exactly. The specification's budgets stand where
they are stricter: no AXI input or output delay under 11.0 ns and no minimum above 0.0. The
controller's tick flop is clocked the same way, so ``i_tick`` gets a minimum input delay of Δ
taken against the ``clk`` registers (0.0 where Δ is positive) and a maximum of 6.25 ns.

- The slave has a one-entry buffer on each of the AW, W and AR channels, and each ready comes
  from a flop. AW and W may arrive in either order or together.
- The slave holds each channel's request until its access completes, and takes the channel's
  next request while the response waits. A controller may issue further requests: the readies
  hold them back. A write starts when its AW and W are both held and no write response is
  waiting. A read starts when its AR is held and no read response is waiting. Accesses run one
  at a time.
- When no other access is in progress, ``bvalid`` or ``rvalid`` rises within 5 ``clk_axi``
  cycles of the handshake that completes the request, table accesses included. An access that
  waits behind another adds the other's time.
- A write has taken effect in the ``clk`` domain before its ``bvalid`` rises. A lookup that
  reaches the table after that edge reads the new entry.

Registers
=========

Byte addresses are 16 bits, data 32 bits. Address bits 1:0 are ignored. ``RC`` registers read
their count, and a write of any data with any strobes clears them with an OKAY response. Counters
are 16 bits wide, read in bits 15:0 (bits 31:16 read 0) and stop at 0xFFFF. A write to a read-only
register is ignored and answered OKAY. Any address not listed, read or write, is answered SLVERR
(2'b10), and a read then returns 0. Every register bit not listed reads 0.

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - address
     - name
     - access
     - content
   * - 0x0000 to 0x3FFF
     - TABLE
     - RW
     - table t = addr[13:11], entry = addr[10:2], byte strobes written as the SRAM's write mask.
       Undefined after every reset
   * - 0x4000
     - CTRL
     - RW
     - [3:0] inject enable of router 0 to 3, [11:8] PRBS mode of lane 0 to 3. Reset 0. Byte 0
       is written only with ``wstrb[0]``, byte 1 only with ``wstrb[1]``
   * - 0x4004
     - STATUS
     - RO
     - [3:0] PRBS lock of lane 0 to 3
   * - 0x4008
     - TICK_NOW
     - RO
     - [3:0] ``tick_now``
   * - 0x400C
     - TICK_COUNT
     - RO
     - 32-bit count of ticks since reset (wraps)
   * - 0x4010 + 4r
     - INJECTED[r]
     - RC
     - packets taken by router r's inject input
   * - 0x4020 + 4r
     - DROPPED[r]
     - RC
     - router r: lookups of an entry with enable = 0 on either side, plus packets that requested
       no output
   * - 0x4030
     - SPLIT_DROP_N
     - RC
     - packets from lane 1 whose dx is outside 0 to 3
   * - 0x4034
     - SPLIT_DROP_S
     - RC
     - the same for lane 2
   * - 0x4040 + 4L
     - CRC_ERRORS[L]
     - RC
     - received packets dropped for a bad CRC
   * - 0x4050 + 4L
     - RX_DROPPED[L]
     - RC
     - good received packets dropped at a full receive FIFO
   * - 0x4060 + 4L
     - TX_DROPPED[L]
     - RC
     - packets taken from the fabric and dropped while the lane is in PRBS mode
   * - 0x4070 + 4L
     - PRBS_ERRORS[L]
     - RC
     - PRBS checker errors

Table t belongs to router t / 2, north for even t and south for odd t. Within a table, entry
bit 8 selects the core (0 for core 2r, 1 for core 2r+1 of that side) and bits 7:0 are the neuron
index. For example, neuron 7 of core ``n5`` is entry 263 of table 4, at byte address 0x241C.

A counter adds every event of a cycle, so ``DROPPED[r]`` can rise by three in one cycle and
``PRBS_ERRORS[L]`` by up to ten.

Reset at the ports
==================

There is one reset, ``i_rst_n``. It clears both clock domains, so no domain is ever reset alone.
Its minimum length is 4 core cycles (50 ns) low with ``i_clk`` running. Let R1, R2 and so on be
the edges after ``i_rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - port
     - while in reset
     - after reset
   * - ``o_core_*_fire_ready``
     - 0
     - 0 until software sets the router's inject enable
   * - ``o_core_*_deliver_valid``, axon, tick
     - 0
     - 0 until a packet is delivered
   * - ``i_core_*``
     - ignored
     - taken from R3 on
   * - ``o_aclk``
     - stops low after at most two edges, never with a short pulse
     - first rising edge at R4
   * - ``o_axi_awready``, ``wready``, ``arready``
     - 0
     - 1 from the first ``clk_axi`` edge (R4), so the first AXI transfer can be at R6
   * - ``o_axi_bvalid``, ``rvalid``, ``rdata``, ``bresp``, ``rresp``
     - 0
     - 0 until a response
   * - ``i_tick``
     - ignored
     - sampled from R3 on. A tick that is high at R3 counts as a rising edge
   * - PHY ``tx_data_L``
     - 0x00 (idle)
     - idle until a packet or PRBS mode
   * - PHY ``rx_data_L``
     - ignored
     - framing searches from R3 on
   * - router ``o_*_in_ready``, ``o_*_out_valid``, ``o_deliver*_valid``, ``o_drop_valid``
     - 0
     - readies rise after R3

The synchronized reset rises after R2, or after R3 when ``i_rst_n`` rises inside the recovery
window of the synchronizer's first flop. The edges above move one later in that case. Table
contents are undefined after every reset. Software must rewrite every entry that can be looked
up before it sets an inject enable. In shift mode (``i_test_mode`` = 1) reset has no effect.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - AXI write to a table entry in the same cycle as a lookup of that entry
     - The write reaches the table in the cycle after its request and is never deferred. A
       lookup of the same entry in that cycle is held back one cycle and reads the new entry, so
       a fire that meets a write of its own entry delivers the new entry, one cycle later. The
       other core of the side waits behind it. A lookup waits at most one cycle, a write never
       waits, and every lookup after the write reads the new entry. A neuron that fires at every
       edge shows the write as old entries, one gap of a cycle, then new entries.
   * - AXI read of a table entry while a lookup reads it
     - Both read the same entry. The order is free.
   * - Two router inputs want one output
     - Rotating priority over N, S, E, W, inject (0 to 4), starting at input 0 after reset.
       Inputs are visited from the pointer on. An input is granted when every output it
       requests has space, is not granted earlier in the cycle, and is not reserved by the
       pointer input. The pointer input reserves every mesh output it requests, and also its
       delivery outputs once all its mesh outputs have space. The pointer stays while its input
       has a head that is not granted, and otherwise moves to the next input.
   * - Multicast packet with a chain copy
     - Atomic. Every copy, deliveries and chain copy alike, is written into its output buffer at
       the same edge, or none is. Each copy then leaves its output on its own handshake.
   * - Packets from one input to one output
     - Leave in the order they arrived. No order is promised between packets from different
       inputs, or between different outputs.
   * - Two merge inputs offer a packet together
     - Round robin per merge stage. After reset the west input goes first, and after each
       transfer the input that did not transfer has priority.
   * - Two cores of one side fire together
     - One lookup per cycle on that side, round robin from the even core after reset (see Fire
       ports).
   * - Both sides of a router have an entry for the router
     - They take turns, from the north side after reset. A side whose 4 credits are spent looks
       up nothing more until the router takes one of its entries.
   * - AXI write and read to the same register or entry
     - When both are ready to start in the same ``clk_axi`` cycle, the write goes first and the
       read returns the new value. Otherwise they run in the order they became ready to start.
   * - Counter clear and a counted event in the same cycle
     - The event is counted after the clear, so the counter reads 1 (or the number of events).
   * - Tick during flight
     - The delivery tick is stamped from the column's ``tick_now`` in the cycle of the lookup
       (the cycle that ends at E1). A tick later in flight, including while the entry waits for
       the router, does not change it.
   * - Inject enable cleared while fires wait in the buffers
     - New fires are refused. Fires already buffered are looked up, and they and the entries
       waiting in the queues are injected.
   * - Entries with enable = 0 in a row
     - Each is dropped and counted and returns its credit, so a valid fire behind any number of
       them is looked up as usual.
   * - Reset while entries wait for the router
     - The fire buffers and queues empty and the entries are lost. Every side has its 4
       credits again at the first edge after reset, with no credit in flight.
   * - Reset during a transfer between ``clk_axi`` and ``clk``
     - Everything clears. An AXI access in flight is lost and gets no response. The controller's
       master is reset by the same reset. A table write in flight leaves the tables undefined,
       as every reset does.
   * - Reset while a lane sends a packet
     - The lane goes idle at once. The far end sees a short packet and drops it for its CRC.
   * - PRBS mode changed during a packet
     - The transmitter changes mode only between packets. The receiver changes at once, and a
       packet it was collecting is lost without a count.
   * - Receive FIFO full
     - A good packet is dropped and counted in ``RX_DROPPED[L]``. The link has no flow control.
   * - Split output busy
     - The split holds the packet and the receive FIFO fills behind it. Packets of one lane keep
       their order.
   * - Packet that requests no output (dx = dy = 0, cores = 0, repeat = 0)
     - Dropped at its head register, counted in ``DROPPED[r]`` through ``o_drop_valid``. The drop
       takes one grant slot of its own, so two such heads in one router leave in two cycles.
