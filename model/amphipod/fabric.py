from dataclasses import dataclass, field

from . import registers as reg
from .edge import MergeTree, PipeSlice, SplitTree
from .injection import InjectMerge, LookupSide
from .link import Framer, Receiver
from .packet import EAST, INJECT, NORTH, SOUTH, WEST, core_name, fabric_core
from .router import RouterInputs, SpikeRouter
from .tables import TableMemory
from .tick import TickControl

CORES = 16
LANES = 4
LANE_WEST, LANE_NORTH, LANE_SOUTH, LANE_EAST = 0, 1, 2, 3


@dataclass
class FabricInputs:
    fire_valid: list = field(default_factory=lambda: [0] * CORES)     # n0..n7, s0..s7
    fire_index: list = field(default_factory=lambda: [0] * CORES)
    deliver_ready: list = field(default_factory=lambda: [0] * CORES)
    tick: int = 0
    rx_data: list = field(default_factory=lambda: [0] * LANES)        # PHY rx_data_L

    @classmethod
    def from_ports(cls, values):
        """values maps spike_fabric input port names (and the PHY's rx_data_L) to values."""
        inputs = cls(tick=values.get("i_tick", 0))
        for core in range(CORES):
            prefix = f"i_core_{core_name(core)}"
            inputs.fire_valid[core] = values.get(f"{prefix}_fire_valid", 0)
            inputs.fire_index[core] = values.get(f"{prefix}_fire_index", 0)
            inputs.deliver_ready[core] = values.get(f"{prefix}_deliver_ready", 0)
        for lane in range(LANES):
            inputs.rx_data[lane] = values.get(f"rx_data_{lane}", 0)
        return inputs


@dataclass
class FabricOutputs:
    fire_ready: list
    deliver_valid: list
    deliver_axon: list
    deliver_tick: list
    tx_data: list                                                     # PHY tx_data_L

    def ports(self):
        values = {}
        for core in range(CORES):
            prefix = f"o_core_{core_name(core)}"
            values[f"{prefix}_fire_ready"] = self.fire_ready[core]
            values[f"{prefix}_deliver_valid"] = self.deliver_valid[core]
            values[f"{prefix}_deliver_axon"] = self.deliver_axon[core]
            values[f"{prefix}_deliver_tick"] = self.deliver_tick[core]
        for lane in range(LANES):
            values[f"tx_data_{lane}"] = self.tx_data[lane]
        return values


class SpikeFabric:
    def __init__(self, fifo_depth=28, tick_stages=1, trace=False):
        self.routers = [SpikeRouter(fifo_depth) for _ in range(4)]
        self.sides = [LookupSide() for _ in range(8)]      # side t serves table t
        self.merges = [InjectMerge() for _ in range(4)]
        self.tables = [TableMemory(t) for t in range(8)]
        self.merge = [MergeTree(), MergeTree()]        # north, south
        self.split = [SplitTree(), SplitTree()]
        self.west_out = [PipeSlice(), PipeSlice()]     # from u_router0 towards the PHY
        self.west_in = [PipeSlice(), PipeSlice()]      # from the PHY towards u_router0
        self.framers = [Framer() for _ in range(LANES)]
        self.receivers = [Receiver() for _ in range(LANES)]
        self.tick = TickControl(tick_stages)
        self.counters = reg.CounterBank()
        self.trace = trace
        self.events = []
        self.deliveries = []     # (edge, core, axon, tick)
        self.edge = 0
        self.reset()

    def reset(self):
        """The synchronized reset: call it in every cycle that reset is asserted. The first
        step() after it is the first edge at which the logic leaves reset."""
        units = (self.routers + self.sides + self.merges + self.tables + self.merge + self.split
                 + self.west_out + self.west_in + self.framers + self.receivers)
        for unit in units:
            unit.reset()
        self.tick.reset()
        self.counters.reset()
        self.ctrl = 0

    def log(self, edge, *event):
        if self.trace:
            self.events.append((edge,) + event)

    # PORTS

    def outputs(self):
        tick = self.tick.column
        fire_ready = [0] * CORES
        deliver_valid = [0] * CORES
        deliver_axon = [0] * CORES
        deliver_tick = [0] * CORES
        for r in range(4):
            ready = self.sides[2 * r].fire_ready + self.sides[2 * r + 1].fire_ready
            out = self.routers[r].outputs()
            for local in range(4):
                core = fabric_core(r, local)
                fire_ready[core] = ready[local]
                deliver_valid[core] = out.deliver_valid[local]
                deliver_axon[core] = out.deliver_axon[local]
                deliver_tick[core] = out.deliver_tick[local]
        tx_data = [framer.tx_data for framer in self.framers]
        return FabricOutputs(fire_ready, deliver_valid, deliver_axon, deliver_tick, tx_data)

    def step(self, inputs):
        """One rising edge of clk. inputs are the port values in the cycle before the edge;
        the result is the port values in the cycle after it. Every output comes from a flop."""
        self.edge += 1
        edge = self.edge
        ctrl = self.ctrl

        # values in this cycle, before the edge
        routers = [router.outputs() for router in self.routers]
        tick = self.tick.column
        arriving = [[side.entry for side in self.sides[2 * r:2 * r + 2]] for r in range(4)]
        inject_ports = [merge.outputs(arriving[r]) for r, merge in enumerate(self.merges)]
        credits = [list(merge.credit) for merge in self.merges]
        fire_ready = [side.fire_ready[:] for side in self.sides]
        merge_ready = [tree.in_ready for tree in self.merge]
        merge_valid = [tree.valid for tree in self.merge]
        merge_data = [tree.data for tree in self.merge]
        split_ready = [tree.in_ready for tree in self.split]
        split_valid = [[tree.out_valid(c) for c in range(4)] for tree in self.split]
        split_data = [[tree.out_data(c) for c in range(4)] for tree in self.split]
        west_out = [(s.ready, s.valid, s.data) for s in self.west_out]
        west_in = [(s.ready, s.valid, s.data) for s in self.west_in]
        framer_ready = [framer.ready for framer in self.framers]
        framer_prbs = [framer.prbs for framer in self.framers]
        framer_first = [framer.phase == 0 and not framer.prbs for framer in self.framers]
        rx_valid = [receiver.valid for receiver in self.receivers]
        rx_data = [receiver.data for receiver in self.receivers]

        # ROUTERS
        for r, router in enumerate(self.routers):
            inputs_r = RouterInputs()
            for side, port in ((0, NORTH), (1, SOUTH)):
                inputs_r.in_valid[port] = split_valid[side][r]
                inputs_r.in_data[port] = split_data[side][r]
                inputs_r.out_ready[port] = merge_ready[side][r]
            if r < 3:
                inputs_r.in_valid[EAST] = routers[r + 1].out_valid[WEST]
                inputs_r.in_data[EAST] = routers[r + 1].out_data[WEST]
                inputs_r.out_ready[EAST] = routers[r + 1].in_ready[WEST]
            else:
                inputs_r.in_valid[EAST] = rx_valid[LANE_EAST]
                inputs_r.in_data[EAST] = rx_data[LANE_EAST]
                inputs_r.out_ready[EAST] = framer_ready[LANE_EAST]
            if r > 0:
                inputs_r.in_valid[WEST] = routers[r - 1].out_valid[EAST]
                inputs_r.in_data[WEST] = routers[r - 1].out_data[EAST]
                inputs_r.out_ready[WEST] = routers[r - 1].in_ready[EAST]
            else:
                inputs_r.in_valid[WEST] = west_in[1][1]
                inputs_r.in_data[WEST] = west_in[1][2]
                inputs_r.out_ready[WEST] = west_out[0][0]
            inputs_r.in_valid[INJECT], inputs_r.in_data[INJECT] = inject_ports[r]
            for local in range(4):
                inputs_r.deliver_ready[local] = inputs.deliver_ready[fabric_core(r, local)]

            out = routers[r]
            for o in range(4):
                if out.out_valid[o] and inputs_r.out_ready[o]:
                    self.log(edge, "mesh_out", r, o, out.out_data[o])
            for local in range(4):
                if out.deliver_valid[local] and inputs_r.deliver_ready[local]:
                    core = fabric_core(r, local)
                    self.deliveries.append((edge, core, out.deliver_axon[local], out.deliver_tick[local]))
                    self.log(edge, "deliver", core, out.deliver_axon[local], out.deliver_tick[local])
            if out.drop_valid:
                self.counters.dropped[r].add()

            accepted, _ = router.clock(inputs_r)
            for port in range(5):
                if accepted[port]:
                    self.log(edge, "accept", r, port, inputs_r.in_data[port])

        # LOOKUP SIDES, TABLES AND INJECT MERGES
        for t, side in enumerate(self.sides):
            r = t // 2
            cores = [fabric_core(r, local) for local in (2 * (t % 2), 2 * (t % 2) + 1)]
            fire_valid = [inputs.fire_valid[core] for core in cores]
            fire_index = [inputs.fire_index[core] for core in cores]
            for local, core in enumerate(cores):
                if fire_valid[local] and fire_ready[t][local]:
                    self.log(edge, "fire", core, fire_index[local] & 255)
            dropped = side.clock(fire_valid, fire_index, ctrl >> r & 1, self.tables[t], tick, credits[r][t % 2])
            self.counters.dropped[r].add(dropped)
        for r, merge in enumerate(self.merges):
            self.counters.injected[r].add(merge.clock(arriving[r], routers[r].in_ready[INJECT]))

        # MERGE TREES AND WEST LINK TOWARDS THE PHY
        for side, port, lane in ((0, NORTH, LANE_NORTH), (1, SOUTH, LANE_SOUTH)):
            self.merge[side].clock([routers[c].out_valid[port] for c in range(4)],
                                   [routers[c].out_data[port] for c in range(4)],
                                   framer_ready[lane])
        self.west_out[0].clock(routers[0].out_valid[WEST], routers[0].out_data[WEST], west_out[1][0])
        self.west_out[1].clock(west_out[0][1], west_out[0][2], framer_ready[LANE_WEST])

        # FRAMING
        framer_in = [(west_out[1][1], west_out[1][2]), (merge_valid[0], merge_data[0]),
                     (merge_valid[1], merge_data[1]),
                     (routers[3].out_valid[EAST], routers[3].out_data[EAST])]
        for lane, framer in enumerate(self.framers):
            if framer_first[lane]:
                # the PHY captures the word one edge after the tx register loads it
                self.log(edge + 1, "phy_first_word", lane)
            started, dropped = framer.clock(*framer_in[lane], ctrl >> (8 + lane) & 1)
            if started:
                self.log(edge, "frame", lane, framer_in[lane][1])
            self.counters.tx_dropped[lane].add(dropped)

        # RECEIVE, SPLIT TREES AND WEST LINK FROM THE PHY
        rx_ready = [west_in[0][0], split_ready[0], split_ready[1], routers[3].in_ready[EAST]]
        for lane, receiver in enumerate(self.receivers):
            crc_errors, rx_dropped, prbs_errors, received = receiver.clock(
                inputs.rx_data[lane], rx_ready[lane], framer_prbs[lane])
            self.counters.crc_errors[lane].add(crc_errors)
            self.counters.rx_dropped[lane].add(rx_dropped)
            self.counters.prbs_errors[lane].add(prbs_errors)
            if received is not None:
                self.log(edge, "received", lane, received)
        for side, port, lane in ((0, NORTH, LANE_NORTH), (1, SOUTH, LANE_SOUTH)):
            _, dropped = self.split[side].clock(rx_valid[lane], rx_data[lane],
                                                [routers[c].in_ready[port] for c in range(4)])
            self.counters.split_drop[side].add(dropped)
        self.west_in[0].clock(rx_valid[LANE_WEST], rx_data[LANE_WEST], west_in[1][0])
        self.west_in[1].clock(west_in[0][1], west_in[0][2], routers[0].in_ready[WEST])

        # TICK
        self.tick.clock(inputs.tick)
        return self.outputs()

    # AXI4-LITE, TRANSACTION LEVEL
    # A write or read here is one complete transaction between two core cycles. Register
    # effects are immediate. A table write is requested at the next core edge and written by
    # port 0 at the edge after it, and a lookup of that entry waits for that one cycle.
    # When a write and a read start together the caller issues the write first.

    def axi_write(self, address, data, strobe=0xF):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address < reg.TABLE_END:
            self.tables[address >> 11 & 7].request_write(address >> 2 & 0x1FF, data, strobe)
            return reg.OKAY
        if address == reg.CTRL:
            mask = reg.strobe_mask(strobe) & reg.CTRL_BITS
            self.ctrl = self.ctrl & ~mask | data & mask
            return reg.OKAY
        if address in (reg.STATUS, reg.TICK_NOW, reg.TICK_COUNT):
            return reg.OKAY
        counter = self.counters.by_address().get(address)
        if counter is None:
            return reg.SLVERR
        counter.clear()
        return reg.OKAY

    def axi_read(self, address):
        """Returns (data, resp); data is None for a table entry that is unknown."""
        address &= 0xFFFC
        if address < reg.TABLE_END:
            return self.tables[address >> 11 & 7].peek(address >> 2 & 0x1FF), reg.OKAY
        if address == reg.CTRL:
            return self.ctrl, reg.OKAY
        if address == reg.STATUS:
            return sum(r.checker.lock << lane for lane, r in enumerate(self.receivers)), reg.OKAY
        if address == reg.TICK_NOW:
            return self.tick.now, reg.OKAY
        if address == reg.TICK_COUNT:
            return self.tick.count, reg.OKAY
        counter = self.counters.by_address().get(address)
        if counter is None:
            return 0, reg.SLVERR
        return counter.value, reg.OKAY
