from .packet import signed4

# Every slice has registered ready, and a packet spends exactly one cycle in each slice when
# nothing waits.


class PipeSlice:
    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = []
        self.ready = 0

    @property
    def valid(self):
        return int(bool(self.entries))

    @property
    def data(self):
        return self.entries[0] if self.entries else 0

    def clock(self, valid, data, ready):
        accepted = bool(valid and self.ready)
        if self.entries and ready:
            self.entries.pop(0)
        if accepted:
            self.entries.append(data)
        self.ready = int(len(self.entries) < 2)
        return accepted


class MergeSlice:
    """2:1 slice: an output register and one held entry per input. An input is ready while it
    holds nothing. When both inputs want the output, round robin decides, starting with input 0
    after reset and giving the other input priority after each transfer. A level-one slice
    writes the source column into dx."""

    def __init__(self, columns=None):
        self.columns = columns   # column of input 0 and 1, or None at the root
        self.reset()

    def reset(self):
        self.output = None
        self.held = [None, None]
        self.ready = [0, 0]
        self.second_first = 0

    @property
    def entries(self):
        return [word for word in [self.output] + self.held if word is not None]

    @property
    def valid(self):
        return int(self.output is not None)

    @property
    def data(self):
        return self.output if self.output is not None else 0

    def clock(self, valid, data, ready):
        accepted = [bool(valid[i] and self.ready[i]) for i in range(2)]
        candidates = list(self.held)
        for i in range(2):
            if accepted[i]:
                word = data[i]
                if self.columns is not None:
                    word = word & 0x0FFFFFFF | (self.columns[i] & 15) << 28
                candidates[i] = word
        free = self.output is None or ready
        grant = None
        if free and candidates[0] is not None and candidates[1] is not None:
            grant = 1 if self.second_first else 0
        elif free and candidates[0] is not None:
            grant = 0
        elif free and candidates[1] is not None:
            grant = 1
        if free:
            self.output = None if grant is None else candidates[grant]
        if grant is not None:
            self.second_first = int(grant == 0)
            candidates[grant] = None
        self.held = candidates
        self.ready = [int(entry is None) for entry in candidates]
        return accepted


class SplitSlice:
    """1:2 slice on one bit of dx. The root drops a column outside 0..3; a level-one slice
    clears dx. The head waits for its own branch."""

    def __init__(self, bit, root):
        self.bit = bit
        self.root = root
        self.reset()

    def reset(self):
        self.entries = []   # (word, branch)
        self.ready = 0

    def out_valid(self, branch):
        return int(bool(self.entries) and self.entries[0][1] == branch)

    @property
    def data(self):
        return self.entries[0][0] if self.entries else 0

    def clock(self, valid, data, ready):
        """ready is per branch. Returns (accepted, dropped)."""
        accepted = bool(valid and self.ready)
        dropped = False
        if self.entries and ready[self.entries[0][1]]:
            self.entries.pop(0)
        if accepted:
            column = signed4(data >> 28 & 15)
            if self.root and not 0 <= column <= 3:
                dropped = True
            else:
                branch = column >> self.bit & 1
                word = data if self.root else data & 0x0FFFFFFF
                self.entries.append((word, branch))
        self.ready = int(len(self.entries) < 2)
        return accepted, dropped


class MergeTree:
    def __init__(self):
        self.left = MergeSlice(columns=(0, 1))
        self.right = MergeSlice(columns=(2, 3))
        self.root = MergeSlice()

    def reset(self):
        for unit in (self.left, self.right, self.root):
            unit.reset()

    @property
    def in_ready(self):
        return self.left.ready + self.right.ready

    @property
    def valid(self):
        return self.root.valid

    @property
    def data(self):
        return self.root.data

    def clock(self, valid, data, ready):
        """valid and data per column; ready from the framer. Returns the columns accepted."""
        root_valid = [self.left.valid, self.right.valid]
        root_data = [self.left.data, self.right.data]
        root_ready = list(self.root.ready)
        self.root.clock(root_valid, root_data, ready)
        accepted = self.left.clock(valid[0:2], data[0:2], root_ready[0])
        accepted += self.right.clock(valid[2:4], data[2:4], root_ready[1])
        return accepted


class SplitTree:
    def __init__(self):
        self.root = SplitSlice(bit=1, root=True)
        self.left = SplitSlice(bit=0, root=False)
        self.right = SplitSlice(bit=0, root=False)

    def reset(self):
        for unit in (self.root, self.left, self.right):
            unit.reset()

    @property
    def in_ready(self):
        return self.root.ready

    def out_valid(self, column):
        unit = self.left if column < 2 else self.right
        return unit.out_valid(column & 1)

    def out_data(self, column):
        unit = self.left if column < 2 else self.right
        return unit.data

    def clock(self, valid, data, ready):
        """ready per column. Returns (accepted, dropped) at the root."""
        leaf_valid = [self.root.out_valid(0), self.root.out_valid(1)]
        leaf_ready = [self.left.ready, self.right.ready]
        root_data = self.root.data
        result = self.root.clock(valid, data, leaf_ready)
        self.left.clock(leaf_valid[0], root_data, ready[0:2])
        self.right.clock(leaf_valid[1], root_data, ready[2:4])
        return result
