ENTRIES = 512


class UnknownEntry(Exception):
    pass


class TableMemory:
    """One 512x32 table behind its wrapper. Contents are unknown after every reset."""

    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.data = [0] * ENTRIES
        self.known = [0] * ENTRIES   # byte lanes written since reset
        self.waiting = []            # port-0 writes not yet requested
        self.writing = None          # (entry, data, mask) at port 0 in this cycle

    # PORT 0 (AXI)

    def request_write(self, entry, data, mask=0xF):
        self.waiting.append((entry, data & 0xFFFFFFFF, mask & 0xF))

    def write_now(self, entry, data, mask):
        for byte in range(4):
            if mask >> byte & 1:
                bits = 0xFF << 8 * byte
                self.data[entry] = self.data[entry] & ~bits | data & bits
        self.known[entry] |= mask

    def peek(self, entry):
        """Port-0 read; earlier writes of the same master go first."""
        data = self.data[entry]
        known = self.known[entry]
        pending = ([self.writing] if self.writing else []) + self.waiting
        for address, value, mask in pending:
            if address == entry:
                for byte in range(4):
                    if mask >> byte & 1:
                        bits = 0xFF << 8 * byte
                        data = data & ~bits | value & bits
                known |= mask
        return data if known == 0xF else None

    # PORT 1 (LOOKUP)

    def lookup_stalled(self, entry):
        return self.writing is not None and self.writing[0] == entry

    def read(self, entry):
        if self.known[entry] != 0xF:
            raise UnknownEntry(f"table {self.index} entry {entry} read before it was written")
        return self.data[entry]

    def clock(self, lookup):
        """One core cycle. lookup is the port-1 entry read at this edge, or None.

        A write is requested at one edge and goes to port 0 in the cycle after it, never later.
        The lookup side holds back a lookup of that entry for that cycle, so the caller has
        already checked lookup_stalled(). Returns the data read at this edge.
        """
        data = None
        if lookup is not None:
            assert not self.lookup_stalled(lookup)
            data = self.read(lookup)

        if self.writing is not None:
            self.write_now(*self.writing)
        self.writing = self.waiting.pop(0) if self.waiting else None
        return data
