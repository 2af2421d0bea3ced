import pytest

from amphipod import FabricInputs, SpikeFabric
from amphipod import registers as reg


@pytest.fixture
def fabric():
    unit = SpikeFabric()
    unit.reset()
    unit.step(FabricInputs())
    return unit


def test_ctrl_honours_strobes_and_unused_bits_read_zero(fabric):
    assert fabric.axi_write(reg.CTRL, 0xFFFFFFFF, strobe=0b0001) == reg.OKAY
    assert fabric.axi_read(reg.CTRL) == (0x000F, reg.OKAY)
    fabric.axi_write(reg.CTRL, 0x0000FA00, strobe=0b0010)
    assert fabric.axi_read(reg.CTRL) == (0x0A0F, reg.OKAY)


@pytest.mark.parametrize("address", [0x4038, 0x403C, 0x4080, 0x40FC, 0x4100, 0x8000, 0xFFFC])
def test_unmapped_addresses_answer_slverr(fabric, address):
    assert fabric.axi_write(address, 1) == reg.SLVERR
    assert fabric.axi_read(address) == (0, reg.SLVERR)


def test_read_only_writes_are_ignored(fabric):
    for address in (reg.STATUS, reg.TICK_NOW, reg.TICK_COUNT):
        assert fabric.axi_write(address, 0xFFFFFFFF) == reg.OKAY
        assert fabric.axi_read(address) == (0, reg.OKAY)


def test_counters_saturate_and_clear_on_any_write(fabric):
    counter = fabric.counters.crc_errors[2]
    counter.add(0xFFFE)
    counter.add(3)
    assert fabric.axi_read(reg.CRC_ERRORS + 8) == (0xFFFF, reg.OKAY)
    assert fabric.axi_write(reg.CRC_ERRORS + 8, 0x1234) == reg.OKAY
    assert fabric.axi_read(reg.CRC_ERRORS + 8) == (0, reg.OKAY)


def test_every_counter_address(fabric):
    addresses = sorted(fabric.counters.by_address())
    assert addresses == sorted([0x4010 + 4 * i for i in range(4)] + [0x4020 + 4 * i for i in range(4)]
                               + [0x4030, 0x4034] + [base + 4 * i for base in (0x4040, 0x4050, 0x4060, 0x4070)
                                                     for i in range(4)])


def test_table_map(fabric):
    fabric.axi_write(0x2804, 0xCAFEF00D)            # table 5 (router 2 south), entry 1
    fabric.step(FabricInputs())
    fabric.step(FabricInputs())
    assert fabric.tables[5].read(1) == 0xCAFEF00D
    assert fabric.axi_read(0x2804) == (0xCAFEF00D, reg.OKAY)
