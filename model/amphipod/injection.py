from .packet import Packet, table_entry

CREDITS = 4


def stamped(word, tick):
    packet = Packet.from_word(word)
    delay = packet.tick if packet.tick else 1
    return packet.with_fields(tick=(tick + delay) & 15, reserved=0, enable=1).word()


class LookupSide:
    """Lookup side of one table: its two cores' fire buffers, round robin, credits and read register.

    A lookup needs a credit from the counter or from the landing flop. The entry is read at the
    lookup edge and lands in the read register one edge later, stamped with the column tick of
    the lookup cycle. An entry with enable 0 stops there and returns its credit through the
    drop flop.
    """

    def __init__(self, credits=CREDITS):
        self.capacity = credits
        self.reset()

    def reset(self):
        self.buffers = [[], []]
        self.fire_ready = [0, 0]
        self.pointer = 0
        self.credits = self.capacity
        self.landing = 0             # credit landing flop
        self.in_flight = None        # (entry word, stamp) read at the last edge
        self.entry = None            # read register, valid for one cycle
        self.discarded = 0           # drop flop
        self.lookups = 0
        self.stalls = 0

    def grant(self):
        return self.pointer if self.buffers[self.pointer] else 1 - self.pointer

    def clock(self, fire_valid, fire_index, enable, table, tick, credit):
        """One edge. fire_* are the side's two cores, tick the column tick in this cycle and
        credit the merge's return flop of this side. Returns 1 when the drop flop was set."""
        lookup = None
        if any(self.buffers):
            core = self.grant()
            entry = table_entry(core, self.buffers[core][0])
            if table.lookup_stalled(entry):
                self.stalls += 1
            elif self.credits or self.landing:
                lookup = (core, entry)

        data = table.clock(None if lookup is None else lookup[1])

        # read register and drop flop
        self.entry = None
        returned = self.discarded
        self.discarded = 0
        if self.in_flight is not None:
            word, stamp = self.in_flight
            if word & 1:
                self.entry = stamped(word, stamp)
            else:
                self.discarded = 1

        # credits
        self.credits += self.landing + returned - int(lookup is not None)
        assert 0 <= self.credits <= self.capacity
        self.landing = int(bool(credit))

        self.in_flight = None
        if lookup is not None:
            self.buffers[lookup[0]].pop(0)
            self.in_flight = (data, tick)
            self.pointer = 1 - lookup[0]
            self.lookups += 1

        # fire buffers
        for core in range(2):
            if fire_valid[core] and self.fire_ready[core]:
                self.buffers[core].append(fire_index[core] & 255)
            assert len(self.buffers[core]) <= 2
            self.fire_ready[core] = int(bool(enable) and len(self.buffers[core]) < 2)
        return self.discarded

    def busy(self):
        return any(self.buffers) or self.in_flight is not None or self.entry is not None


class InjectMerge:
    """Inject merge of one router: a queue per side, bypassed when empty, and a round robin.

    Side 0 is north and side 1 south. The pointer starts at north and moves to the other side
    after every transfer. A credit returns one edge after each transfer, to the side whose
    entry the router took.
    """

    def __init__(self, credits=CREDITS):
        self.capacity = credits
        self.reset()

    def reset(self):
        self.queues = [[], []]
        self.pointer = 0
        self.credit = [0, 0]

    def heads(self, arriving):
        return [queue[0] if queue else entry for queue, entry in zip(self.queues, arriving)]

    def grant(self, heads):
        return self.pointer if heads[self.pointer] is not None else 1 - self.pointer

    def outputs(self, arriving):
        """(valid, data) at the router's inject input; arriving are the sides' read registers."""
        heads = self.heads(arriving)
        if heads[0] is None and heads[1] is None:
            return 0, 0
        return 1, heads[self.grant(heads)]

    def clock(self, arriving, router_ready):
        """One edge. Returns 1 when the router took a packet."""
        heads = self.heads(arriving)
        accept = (heads[0] is not None or heads[1] is not None) and bool(router_ready)
        grant = self.grant(heads)
        for side in range(2):
            taken = accept and grant == side
            bypass = taken and not self.queues[side]
            if taken and self.queues[side]:
                self.queues[side].pop(0)
            if arriving[side] is not None and not bypass:
                self.queues[side].append(arriving[side])
            assert len(self.queues[side]) <= self.capacity
            self.credit[side] = int(taken)
        if accept:
            self.pointer = 1 - grant
        return int(accept)

    def busy(self):
        return any(self.queues)
