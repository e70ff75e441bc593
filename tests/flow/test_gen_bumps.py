import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import gen_bumps  # noqa: E402


def listing(extra_vdd_rows=(), extra_width=1.2):
    lines = ["DIE 0.000 0.000 200.000 120.000"]
    for rail, columns, rows in (("VDD", (49.2, 99.2, 149.2), (49.2, 99.2)), ("VSS", (24.2, 74.2, 124.2), (24.2, 74.2))):
        lines += [f"STRAP {rail} M9 {x - 0.8:.3f} 0.000 {x + 0.8:.3f} 120.000" for x in columns]
        lines += [f"STRAP {rail} M8 0.000 {y - 0.8:.3f} 200.000 {y + 0.8:.3f}" for y in rows]
    half = extra_width / 2
    lines += [f"STRAP VDD M8 0.000 {y - half:.3f} 200.000 {y + half:.3f}" for y in extra_vdd_rows]
    return "\n".join(lines) + "\n"


def test_narrow_strip_straps_carry_no_bumps():
    die, straps = gen_bumps.parse_straps(listing(extra_vdd_rows=(12.5, 37.5)))
    grid = gen_bumps.bump_grid(die, straps, 50.0)
    assert sorted({y for _, y in grid["VDD"]}) == [49.2, 99.2]


def test_extra_strap_of_bump_width_fails():
    die, straps = gen_bumps.parse_straps(listing(extra_vdd_rows=(12.5,), extra_width=1.6))
    with pytest.raises(gen_bumps.BumpError, match="not 50.0 um apart"):
        gen_bumps.bump_grid(die, straps, 50.0)
