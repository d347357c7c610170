import re
from pathlib import Path

from durazno import banks


def test_engine_count_matches_rtl_package():
    package = Path(__file__).resolve().parents[2] / "rtl" / "durazno_pkg.sv"
    match = re.search(r"localparam int NUM_ENGINES = (\d+);", package.read_text())
    assert match, "NUM_ENGINES not found in the RTL package"
    assert banks.NUM_ENGINES == int(match.group(1))


def test_chip_id_and_version_match_rtl_package():
    package = Path(__file__).resolve().parents[2] / "rtl" / "durazno_pkg.sv"
    text = package.read_text()
    chip_id = re.search(r"CHIP_ID = 32'h([0-9A-Fa-f_]+);", text)
    version = re.search(r"CHIP_VERSION = 8'd(\d+);", text)
    assert chip_id and version, "CHIP_ID or CHIP_VERSION not found in the RTL package"
    assert banks.CHIP_ID == int(chip_id.group(1).replace("_", ""), 16)
    assert banks.CHIP_VERSION == int(version.group(1))
