import pytest

from amphipod import FabricInputs, SpikeFabric, UnknownEntry, entry_word
from amphipod import registers as reg
from amphipod.injection import CREDITS, InjectMerge, LookupSide
from amphipod.stimulus import FireRun, fabric_idle, write_tables
from amphipod.tables import TableMemory


# TABLE PORT 0

def test_write_goes_to_port_0_in_the_cycle_after_the_request():
    table = TableMemory(0)
    table.request_write(7, 0x11)
    table.clock(None)
    assert table.lookup_stalled(7) and not table.lookup_stalled(8)
    table.clock(None)
    assert not table.lookup_stalled(7)
    assert table.clock(7) == 0x11


def test_lookup_of_another_entry_reads_during_a_write():
    table = TableMemory(0)
    for entry in (1, 2):
        table.request_write(entry, entry)
    table.clock(None)
    table.clock(None)
    table.clock(None)
    table.request_write(1, 0x55)
    table.clock(None)
    assert table.clock(2) == 2
    assert table.read(1) == 0x55


def test_stalled_lookup_reads_the_new_entry(make_fabric):
    """A write of neuron 9's entry at each offset of a stream of fires of neuron 9."""
    old = entry_word(cores=1, axon=0x10)
    new = entry_word(cores=1, axon=0x20)
    for offset in range(8):
        fabric = make_fabric({(0, 9): old})
        run = FireRun(fabric, {0: [9] * 24})
        for _ in range(4 + offset):
            run.step()
        fabric.axi_write(0x0000 | 9 << 2, new)
        run.run()
        side = fabric.sides[0]
        axons = [axon for _, core, axon, _ in fabric.deliveries]
        edges = [edge for edge, *_ in fabric.deliveries]
        gaps = [b - a for a, b in zip(edges, edges[1:])]
        assert side.stalls == 1
        assert axons == sorted(axons) and 0x10 in axons and axons[-1] == 0x20
        assert gaps.count(2) == 1 and set(gaps) == {1, 2}


def test_write_conflict_with_consecutive_lookups(make_fabric):
    """n0 fires neuron 9 in every cycle while the controller rewrites its entry."""
    fabric = make_fabric({(0, 9): entry_word(cores=1, axon=0x10)}, trace=True)
    run = FireRun(fabric, {0: [9] * 60})
    for _ in range(20):
        run.step()
    fabric.axi_write(0x0000 | 9 << 2, entry_word(cores=1, axon=0x20))
    run.run()
    assert fabric.sides[0].stalls == 1
    axons = [axon for _, core, axon, _ in fabric.deliveries]
    assert axons == sorted(axons) and axons.count(0x10) > 15 and axons.count(0x20) > 15
    edges = [edge for edge, *_ in fabric.deliveries]
    gaps = [b - a for a, b in zip(edges, edges[1:])]
    assert max(gaps) == 2


# LOOKUP SIDE AND MERGE

def test_lone_core_fires_every_cycle(make_fabric):
    fabric = make_fabric({(5, 1): entry_word(cores=2)})
    run = FireRun(fabric, {5: [1] * 50})
    run.run()
    edges = [edge for edge, *_ in run.fire_edges]
    assert edges == list(range(edges[0], edges[0] + 50))


def test_round_robin_over_the_four_cores(make_fabric):
    cores = (4, 5, 12, 13)
    fabric = make_fabric({(core, 0): entry_word(cores=1 << i, axon=core) for i, core in enumerate(cores)})
    run = FireRun(fabric, {core: [0] * 20 for core in cores})
    run.run()
    order = [axon for _, _, axon, _ in sorted(fabric.deliveries)]
    assert order[:4] == [4, 12, 5, 13]
    for i in range(0, 80, 4):
        assert sorted(order[i:i + 4]) == list(cores)
    assert fabric.axi_read(reg.INJECTED + 4 * 2) == (80, reg.OKAY)


@pytest.mark.parametrize("cores", [(0, 1, 2, 3, 4, 5, 6, 7), (8, 9, 10, 11, 12, 13, 14, 15)])
def test_one_side_alone_makes_a_lookup_per_cycle(make_fabric, cores):
    fabric = make_fabric({(core, 0): entry_word(cores=1 << (core // 8 * 2 + core % 2)) for core in cores})
    run = FireRun(fabric, {core: [0] * 200 for core in cores})
    for _ in range(40):
        run.step()
    before = [side.lookups for side in fabric.sides]
    for _ in range(100):
        run.step()
    lookups = [side.lookups - first for side, first in zip(fabric.sides, before)]
    side = cores[0] // 8
    assert lookups == [100 if t % 2 == side else 0 for t in range(8)]


@pytest.mark.parametrize("credits, rate", [(CREDITS, 1.0), (CREDITS - 1, 0.75)])
def test_credit_loop_is_four_edges_long(credits, rate):
    """Lookup at edge 1, entry at edge 2, router at edge 3, return flop 3, landing flop 4."""
    side = LookupSide(credits)
    merge = InjectMerge(credits)
    table = TableMemory(0)
    for entry in (0, 256):
        table.request_write(entry, entry_word(cores=1))
    for _ in range(3):
        table.clock(None)
    for edge in range(100):
        arriving = [side.entry, None]
        side.clock([1, 1], [0, 0], 1, table, 0, merge.credit[0])
        merge.clock(arriving, router_ready=1)
        if edge == 19:
            before = side.lookups
    assert (side.lookups - before) / 80 == rate


def test_merge_alternates_and_bypasses_an_empty_queue():
    merge = InjectMerge()
    assert merge.outputs([None, 0x21]) == (1, 0x21)
    assert merge.clock([None, 0x21], 1) == 1 and merge.queues == [[], []]
    assert merge.credit == [0, 1]
    assert merge.clock([0x11, 0x22], 1) == 1
    assert merge.queues == [[], [0x22]] and merge.credit == [1, 0]
    assert merge.outputs([0x13, None]) == (1, 0x22)
    assert merge.clock([0x13, None], 0) == 0 and merge.queues == [[0x13], [0x22]]
    assert merge.clock([None, None], 1) == 1 and merge.credit == [0, 1]
    assert merge.outputs([None, None]) == (1, 0x13)


def test_disabled_entries_return_their_credits(make_fabric):
    """Q + 1 fires of entries with enable 0 on one side, then a fire that must be delivered."""
    fabric = make_fabric({(10, 5): entry_word(cores=1, enable=0), (11, 9): entry_word(cores=1, enable=0),
                          (10, 3): entry_word(cores=0b0100, axon=0x33)})
    FireRun(fabric, {10: [5, 5, 5], 11: [9, 9]}).run()
    assert fabric.axi_read(reg.DROPPED + 4) == (CREDITS + 1, reg.OKAY)
    FireRun(fabric, {10: [3]}).run()
    assert [(core, axon) for _, core, axon, _ in fabric.deliveries] == [(10, 0x33)]
    assert fabric.axi_read(reg.INJECTED + 4) == (1, reg.OKAY)
    assert fabric.sides[3].credits == CREDITS


def test_entry_not_in_use_is_dropped_and_counted(make_fabric):
    fabric = make_fabric({(2, 3): entry_word(cores=1, enable=0), (2, 4): entry_word(cores=1)})
    FireRun(fabric, {2: [3, 4, 3]}).run()
    assert len(fabric.deliveries) == 1
    assert fabric.axi_read(reg.DROPPED + 4) == (2, reg.OKAY)
    assert fabric.axi_read(reg.INJECTED + 4) == (1, reg.OKAY)


def test_both_sides_drop_in_one_cycle(make_fabric):
    fabric = make_fabric({(0, 1): entry_word(cores=1, enable=0), (8, 1): entry_word(cores=1, enable=0)})
    FireRun(fabric, {0: [1], 8: [1]}).run()
    assert fabric.axi_read(reg.DROPPED) == (2, reg.OKAY)


def test_reset_with_credits_in_flight_restores_every_credit(make_fabric):
    entries = {(core, 0): entry_word(cores=1 << (core // 8 * 2 + core % 2)) for core in range(16)}
    fabric = make_fabric(entries)
    run = FireRun(fabric, {core: [0] * 40 for core in range(16)}, deliver_ready=lambda edge, core: 0)
    for _ in range(30):
        run.step()
    assert all(merge.queues[0] and merge.queues[1] for merge in fabric.merges)
    fabric.reset()
    assert fabric_idle(fabric)
    assert all(side.credits == CREDITS and not side.landing for side in fabric.sides)
    assert all(merge.credit == [0, 0] for merge in fabric.merges)
    fabric.step(FabricInputs())
    write_tables(fabric, entries)
    fabric.axi_write(reg.CTRL, 0xF)
    fabric.step(FabricInputs())
    run = FireRun(fabric, {core: [0] * 100 for core in range(16)})
    for _ in range(20):
        run.step()
    before = [side.lookups for side in fabric.sides]
    for _ in range(40):
        run.step()
    assert [side.lookups - first for side, first in zip(fabric.sides, before)] == [20] * 8


def test_fire_ready_follows_inject_enable(make_fabric):
    fabric = make_fabric({}, enable=0b0100)
    out = fabric.step(FabricInputs())
    assert [out.fire_ready[c] for c in range(16)] == [int(c % 8 // 2 == 2) for c in range(16)]
    fabric.axi_write(reg.CTRL, 0)
    assert fabric.step(FabricInputs()).fire_ready == [0] * 16


def test_buffered_fires_are_injected_after_the_enable_falls(make_fabric):
    fabric = make_fabric({(core, 0): entry_word(cores=1 << (core // 8 * 2 + core % 2)) for core in range(16)})
    run = FireRun(fabric, {core: [0] * 40 for core in range(16)}, deliver_ready=lambda edge, core: edge % 3 == 0)
    for _ in range(30):
        run.step()
    fabric.axi_write(reg.CTRL, 0)
    run.step()
    taken = len(run.fire_edges)
    assert run.outputs.fire_ready == [0] * 16
    for _ in range(400):
        run.step()
    assert len(run.fire_edges) == taken and fabric_idle(fabric)
    assert len(fabric.deliveries) == taken
    fabric.axi_write(reg.CTRL, 0xF)
    run.run()
    assert len(fabric.deliveries) == 16 * 40


def test_tables_are_unknown_after_every_reset():
    fabric = SpikeFabric()
    fabric.reset()
    fabric.step(FabricInputs())
    write_tables(fabric, {(0, 1): entry_word(cores=1)})
    fabric.axi_write(reg.CTRL, 1)
    FireRun(fabric, {0: [1]}).run()
    assert len(fabric.deliveries) == 1

    fabric.reset()
    assert fabric.axi_read(0x0004) == (None, reg.OKAY)
    assert fabric.outputs().fire_ready == [0] * 16
    fabric.step(FabricInputs())
    fabric.axi_write(reg.CTRL, 1)
    with pytest.raises(UnknownEntry):
        FireRun(fabric, {0: [1]}).run()


def test_partial_write_leaves_the_entry_unknown(make_fabric):
    fabric = make_fabric({})
    fabric.axi_write(0x0010, 0x12345678, strobe=0b0011)
    assert fabric.axi_read(0x0010) == (None, reg.OKAY)
    fabric.axi_write(0x0010, 0xABCD0000, strobe=0b1100)
    assert fabric.axi_read(0x0010) == (0xABCD5678, reg.OKAY)
