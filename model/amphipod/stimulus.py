from collections import deque

from .fabric import CORES, FabricInputs
from .packet import table_axi_address


def write_tables(fabric, entries):
    """entries maps (core, neuron index) to an entry word; the writes land before it returns."""
    for (core, index), word in sorted(entries.items()):
        fabric.axi_write(table_axi_address(core, index), word)
    idle = FabricInputs()
    while any(table.waiting or table.writing for table in fabric.tables):
        fabric.step(idle)


def fabric_idle(fabric):
    busy = [
        any(unit.head is not None or unit.storage for router in fabric.routers for unit in router.inputs),
        any(buffer.entries for router in fabric.routers for buffer in router.buffers),
        any(side.busy() for side in fabric.sides),
        any(merge.busy() for merge in fabric.merges),
        any(s.entries for tree in fabric.merge + fabric.split for s in (tree.root, tree.left, tree.right)),
        any(s.entries for s in fabric.west_out + fabric.west_in),
        any(framer.phase is not None for framer in fabric.framers),
        any(receiver.fifo for receiver in fabric.receivers),
    ]
    return not any(busy)


class FireRun:
    """Drives fire lists into the fabric, each core firing as soon as it is ready.

    fires maps a core to its neuron indices in order. deliver_ready(edge, core) and
    tick(edge) give the other inputs; by default every core takes deliveries at once and
    i_tick stays low.
    """

    def __init__(self, fabric, fires, deliver_ready=None, tick=None, rx_data=None):
        self.fabric = fabric
        self.queues = {core: deque(indices) for core, indices in fires.items()}
        self.deliver_ready = deliver_ready or (lambda edge, core: 1)
        self.tick = tick or (lambda edge: 0)
        self.rx_data = rx_data or (lambda edge, outputs: [0, 0, 0, 0])
        self.fire_edges = []      # (edge, core, index)
        self.outputs = fabric.outputs()

    def step(self):
        edge = self.fabric.edge + 1
        inputs = FabricInputs()
        for core, queue in self.queues.items():
            if queue:
                inputs.fire_valid[core] = 1
                inputs.fire_index[core] = queue[0]
        inputs.deliver_ready = [int(bool(self.deliver_ready(edge, core))) for core in range(CORES)]
        inputs.tick = self.tick(edge)
        inputs.rx_data = list(self.rx_data(edge, self.outputs))
        for core, queue in self.queues.items():
            if queue and self.outputs.fire_ready[core]:
                self.fire_edges.append((edge, core, queue.popleft()))
        self.outputs = self.fabric.step(inputs)
        return self.outputs

    def pending(self):
        return any(self.queues.values())

    def run(self, limit=100000):
        """Runs until every fire is taken and the fabric is empty. Returns the edge count."""
        start = self.fabric.edge
        while self.pending() or not fabric_idle(self.fabric):
            self.step()
            assert self.fabric.edge - start < limit, "no progress"
        return self.fabric.edge - start
