from pathlib import Path

import pytest

from util import sim

HERE = Path(__file__).resolve().parent

# WIDTH, DEPTH, write and read clock periods in ns. Together they cover every cell shape, words
# spread over two or more cells, and a depth that is not a power of two.
SHAPES = {
    "512x36": (36, 512, 8.0, 13.333),
    "16x35": (35, 16, 13.333, 8.0),
    "300x72": (72, 300, 10.0, 6.4),
    "1024x18": (18, 1024, 8.0, 20.0),
    "2048x13": (13, 2048, 20.0, 8.0),
    "4096x4": (4, 4096, 6.4, 8.3),
    "8192x3": (3, 8192, 8.3, 6.4),
    "16384x1": (1, 16384, 13.333, 10.0),
}


def binary(shape):
    width, depth, write_period, read_period = SHAPES[shape]
    return sim.build(f"block_ram_{shape}", "tb_block_ram", HERE / "tb_block_ram.sv",
                     rtl_folders=["rtl/common"], modules=["block_ram"],
                     defines=dict(WIDTH=width, DEPTH=depth, WRITE_PERIOD=write_period, READ_PERIOD=read_period),
                     extra_sources=[sim.UTIL / "tb_clock.sv"])


@pytest.mark.parametrize("shape", sorted(SHAPES))
def test_block_ram(shape):
    result = sim.run(binary(shape), ["drift=0.01"], log_name="traffic")
    assert result.passed, str(result)


def test_block_ram_without_resets():
    result = sim.run(binary("512x36"), ["drift=0.01", "reset_percent=0"], log_name="no_resets")
    assert result.passed, str(result)


def test_block_ram_planted_fault_is_caught():
    # The bench expects the address stage on read_data, one read edge too early.
    result = sim.run(binary("512x36"), ["plant=1"], log_name="plant1")
    assert not result.passed and result.errors > 0, str(result)
