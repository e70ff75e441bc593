"""Unit tests of the Maia-BISR reference model."""

import dataclasses
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import exhaustive  # noqa: E402
import gen_cases  # noqa: E402
import maia_model as model  # noqa: E402
from maia_model import HARD, MARGINAL, NONE, SOFT, Settings  # noqa: E402


def run_sector(cells, settings, quadrant=0, sector=0):
    partition = model.Partition()
    for vector in gen_cases.sector_vectors(cells, settings):
        partition.accumulate(vector.kind, vector.row, vector.bits)
    transfer = model.sector_transfer(partition.counts, partition.retention, settings, sector)
    entries, info = model.allocate(transfer.header, transfer.summaries, quadrant)
    return transfer, entries, info, model.fail_map(transfer.classes, settings)


def sector_from_classes(cell_classes, settings):
    """Build counts and retention that give these classes with thresholds 2 and 1."""
    assert (settings.thr_hard, settings.thr_soft) == (2, 1)
    counts = [[0] * model.COLUMNS for _ in range(model.ROWS)]
    retention = [0] * model.ROWS
    for (r, c), cls in cell_classes.items():
        if cls == HARD:
            counts[r][c] = 2
        elif cls == SOFT:
            counts[r][c] = 1
        elif cls == MARGINAL:
            retention[r] |= 1 << c
    transfer = model.sector_transfer(counts, retention, settings, 0)
    entries, info = model.allocate(transfer.header, transfer.summaries, 0)
    return transfer, entries, info, model.fail_map(transfer.classes, settings)


def empty_classes():
    return [[NONE] * model.COLUMNS for _ in range(model.ROWS)]


def assert_sound(fails, info, settings):
    """A REPAIRED verdict must list a valid repair of the true fail map."""
    if info["verdict"] != model.REPAIRED:
        return
    assert exhaustive.is_valid_repair(
        fails, info["spare_rows"], info["spare_cols"],
        settings.spare_rows, settings.spare_cols, settings.ecc_budget)
    assert exhaustive.ecc_words(fails, info["spare_rows"], info["spare_cols"]) == info["ecc"]


# Settings

def test_reset_settings():
    s = model.RESET_SETTINGS
    assert (s.trials, s.thr_hard, s.thr_soft) == (1, 2, 1)
    assert (s.fail_classes, s.ecc_classes) == (7, 6)
    assert (s.spare_rows, s.spare_cols, s.ecc_budget) == (4, 2, 32)
    assert s.registers() == (0x1, 0x102, 0x607, 0x200204)


def test_settings_round_trip_and_unlisted_bits():
    s = Settings(trials=0, thr_hard=15, thr_soft=9, fail_classes=5, ecc_classes=3,
                 spare_rows=15, spare_cols=11, ecc_budget=511)
    assert Settings.from_registers(*s.registers()) == s
    assert s.trial_count == 16
    noisy = [value | mask for value, mask in zip(s.registers(), (0xFFFFFFF0, 0xFFFFF0F0, 0xFFFFF8F8, 0xFE00F0F0))]
    assert Settings.from_registers(*noisy) == s


# Accumulation and classes

def test_count_saturates_at_15():
    partition = model.Partition()
    for _ in range(20):
        partition.accumulate(0, 7, 1 << 5 | 1 << 127)
    for _ in range(3):
        partition.accumulate(0, 7, 1 << 6)
    partition.accumulate(1, 7, 1 << 6 | 1 << 64)
    assert partition.counts[7][5] == 15
    assert partition.counts[7][127] == 15
    assert partition.counts[7][6] == 3
    assert partition.retention[7] == 1 << 6 | 1 << 64
    assert sum(map(sum, partition.counts)) == 33


@pytest.mark.parametrize("thr_hard, thr_soft, count, retention, expected", [
    (2, 1, 0, 0, NONE),
    (2, 1, 0, 1, MARGINAL),
    (2, 1, 1, 1, SOFT),
    (2, 1, 2, 0, HARD),
    (2, 1, 15, 1, HARD),
    (0, 1, 15, 0, SOFT),
    (0, 0, 15, 1, MARGINAL),
    (0, 0, 15, 0, NONE),
    (15, 8, 14, 0, SOFT),
    (15, 8, 15, 0, HARD),
    (15, 8, 7, 0, NONE),
    (3, 0, 2, 0, NONE),
    (3, 0, 2, 1, MARGINAL),
    (3, 5, 4, 0, HARD),
])
def test_cell_class(thr_hard, thr_soft, count, retention, expected):
    settings = Settings(thr_hard=thr_hard, thr_soft=thr_soft)
    assert model.cell_class(count, retention, settings) == expected


@pytest.mark.parametrize("fail_classes, ecc_classes", [(7, 6), (3, 2), (5, 4), (7, 0), (2, 7), (0, 7)])
def test_policy_masks(fail_classes, ecc_classes):
    settings = Settings(fail_classes=fail_classes, ecc_classes=ecc_classes)
    classes = empty_classes()
    classes[1][1] = HARD
    classes[2][2] = SOFT
    classes[3][3] = MARGINAL
    expected = {}
    for cls, spot in ((HARD, (1, 1)), (SOFT, (2, 2)), (MARGINAL, (3, 3))):
        if fail_classes & cls:
            expected[spot] = bool(ecc_classes & cls)
    assert model.fail_map(classes, settings) == expected


# First sweep

def test_row_must_repair_rule():
    settings = Settings(fail_classes=7, ecc_classes=6, spare_cols=2)
    classes = empty_classes()
    for c in (0, 1, 2):
        classes[1][c] = SOFT
    for c in (0, 1):
        classes[2][c] = HARD
    classes[2][64] = HARD
    classes[3][0] = HARD
    classes[3][1] = SOFT
    classes[3][64] = HARD
    classes[3][65] = SOFT
    classes[4][0] = MARGINAL
    classes[4][64] = MARGINAL
    must_rows, _, _, _ = model.first_sweep(classes, settings)

    # Three eligible fails need two columns, two hard fails need two and one hard fail one
    assert must_rows == [2]
    settings = Settings(spare_cols=1)
    must_rows, _, _, _ = model.first_sweep(classes, settings)
    assert must_rows == [1, 2, 3]


def test_column_must_repair_rule():
    settings = Settings(spare_rows=3, spare_cols=2, ecc_budget=5)
    classes = empty_classes()
    for r in range(9):
        classes[r][10] = SOFT
    for r in range(8):
        classes[20 + r][11] = SOFT
    for r in range(4):
        classes[40 + r][12] = HARD
    for r in range(3):
        classes[50 + r][13] = HARD
    for r in range(2):
        classes[60 + r][14] = HARD
    for r in range(6):
        classes[70 + r][14] = SOFT
    _, hard_tally, ecc_tally, must_cols = model.first_sweep(classes, settings)
    assert (hard_tally[14], ecc_tally[14]) == (2, 6)
    assert must_cols == [10, 12]

    # Must rows are left out of the tallies and reduce rows_left
    for c in range(64):
        classes[100][c] = HARD
    _, hard_tally, ecc_tally, must_cols = model.first_sweep(classes, settings)
    assert hard_tally[10] == 0
    assert must_cols == [10, 11, 12, 13, 14]


def test_negative_rows_left_marks_every_column():
    settings = Settings(spare_rows=1, spare_cols=0)
    classes = empty_classes()
    for r in (3, 4):
        classes[r][0] = HARD
        classes[r][70] = HARD
    transfer = model.sector_transfer([[0] * 128] * 256, [0] * 256, settings, 0)
    assert transfer.must_cols == []
    must_rows, _, _, must_cols = model.first_sweep(classes, settings)
    assert must_rows == [3, 4]
    assert must_cols == list(range(128))


def random_small_classes(rng):
    rows = rng.sample(range(256), 5)
    columns = rng.sample(range(64), 3) + rng.sample(range(64, 128), 3)
    cells = {}
    for _ in range(rng.randint(2, 14)):
        cells[(rng.choice(rows), rng.choice(columns))] = rng.choice((HARD, SOFT, SOFT, MARGINAL))
    return cells


def random_small_settings(rng):
    return Settings(
        fail_classes=rng.choice((7, 7, 3, 5)),
        ecc_classes=rng.choice((6, 6, 2, 7, 0)),
        spare_rows=rng.randint(0, 3),
        spare_cols=rng.randint(0, 3),
        ecc_budget=rng.randint(0, 4),
    )


def test_must_lines_are_in_every_valid_repair():
    rng = random.Random(11)
    checked = 0
    must_lines = 0
    for _ in range(150):
        settings = random_small_settings(rng)
        transfer, _, info, fails = sector_from_classes(random_small_classes(rng), settings)
        repairs = exhaustive.all_repairs(fails, settings.spare_rows, settings.spare_cols, settings.ecc_budget)
        if not repairs:
            assert info["verdict"] != model.REPAIRED
            continue
        assert len(transfer.must_cols) <= 128
        for rows, cols in repairs:
            assert set(transfer.must_rows) <= set(rows)
            assert set(transfer.must_cols) <= set(cols)
        checked += 1
        must_lines += len(transfer.must_rows) + len(transfer.must_cols)
    assert checked > 50
    assert must_lines > 20


# Bit layouts

def test_header_layout():
    settings = Settings(trials=0, thr_hard=9, thr_soft=5, fail_classes=3, ecc_classes=6,
                        spare_rows=13, spare_cols=7, ecc_budget=300)
    words = model.header_words(settings, 0x1234, list(range(200)), [0, 63, 64, 127], (1000, 2000, 3000))
    h0, h1, h2, h3 = words
    assert h0 == (0xA << 60 | 200 << 51 | 300 << 42 | 7 << 38 | 13 << 34 | 6 << 31 | 3 << 28
                  | 5 << 24 | 9 << 20 | 0 << 16 | 0x1234)
    assert h1 == 1 << 63 | 1
    assert h2 == 1 << 63 | 1
    assert h3 == 4 << 48 | 3000 << 32 | 2000 << 16 | 1000
    assert model.decode_header(words)["settings"] == settings

    full = model.header_words(settings, 0xFFFF, list(range(256)), list(range(128)), (32768, 0, 0))
    assert full[0] >> 51 & 0x1FF == 256
    assert full[3] >> 48 == 128


def test_summary_layout():
    settings = Settings(fail_classes=7, ecc_classes=6)
    row = [NONE] * 128
    row[3] = SOFT
    row[17] = HARD
    row[40] = MARGINAL
    row[64 + 9] = HARD
    row[100] = SOFT
    word0 = 3 | 3 << 2 | 1 << 8 | 17 << 9 | 0 << 15
    word1 = 2 | 9 << 2 | 0 << 8 | 36 << 9 | 1 << 15
    assert model.summary_word(row, settings, False, 0) == (word0 << 1 | word1 << 17
                                                            | 2 << 33 | 2 << 41 | 1 << 49)

    # Must-repair columns are left out of the word fields, not of the class counts
    mask = 1 << 3 | 1 << 100
    word0 = 2 | 17 << 2 | 0 << 8 | 40 << 9 | 1 << 15
    word1 = 1 | 9 << 2
    assert model.summary_word(row, settings, True, mask) == (1 | word0 << 1 | word1 << 17
                                                             | 2 << 33 | 2 << 41 | 1 << 49)

    policy = Settings(fail_classes=2, ecc_classes=0)
    word0 = 1 | 3 << 2
    word1 = 1 | 36 << 2
    assert model.summary_word(row, policy, False, 0) == (word0 << 1 | word1 << 17
                                                          | 2 << 33 | 2 << 41 | 1 << 49)
    assert model.summary_word([HARD] * 128, policy, False, 0) == 128 << 33


def test_section_and_entry_layout():
    header = model.section_header(3, 0xBEEF, model.NO_REPAIR, 40, 15, 15, 511, 70000)
    assert header == 1 << 60 | 3 << 58 | 0xBEEF << 42 | 4 << 39 | 31 << 34 | 15 << 30 | 15 << 26 | 511 << 16 | 0xFFFF
    assert model.row_entry(2, 255, True) == 0x2 << 60 | 2 << 58 | 1 << 57 | 255
    assert model.column_entry(1, 127, False) == 0x3 << 60 | 1 << 58 | 127


def test_search_register_layout():
    info = {"search_cycles": 24 * 256, "ecc": 511}
    assert model.search_register(info) == 1 << 31 | 511 << 16 | 6144
    assert model.unpack(model.SEARCH_FIELDS, model.search_register(info)) == dict(info, valid=1)


def test_verdict_register_fields_are_disjoint():
    info = {"verdict": model.NO_REPAIR, "lines": 24, "rows": 15, "cols": 15}
    value = model.verdict_register(info, 0x0002)
    assert model.unpack(model.VERDICT_FIELDS, value) == dict(info, sector=2)


# CRC and record

def crc_bit_serial(data):
    crc = 0xFFFF
    for byte in data:
        for i in range(8):
            feedback = (crc >> 15 & 1) ^ (byte >> i & 1)
            crc = crc << 1 & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return int(f"{crc:016b}"[::-1], 2) ^ 0xFFFF


def test_crc_check_value():
    assert model.crc16_hdlc_bytes(b"123456789") == 0x906E
    assert crc_bit_serial(b"123456789") == 0x906E


def test_crc_word_byte_order():
    words = [0x34333231, 0x38373635]
    assert model.crc16_hdlc(words) == model.crc16_hdlc_bytes(b"12345678")
    rng = random.Random(5)
    words = [rng.getrandbits(32) for _ in range(40)]
    data = b"".join(w.to_bytes(4, "little") for w in words)
    assert model.crc16_hdlc(words) == crc_bit_serial(data)


def test_record_word_order():
    first = [0x1122334455667788, 0x99AABBCCDDEEFF00]
    second = [0x0123456789ABCDEF]
    words = model.record_words([first, second], 0x1234)
    assert words[:6] == [0x55667788, 0x11223344, 0xDDEEFF00, 0x99AABBCC, 0x89ABCDEF, 0x01234567]
    assert words[6] == 0x1234 << 16 | model.crc16_hdlc(words[:6])
    assert len(words) == 7


def test_whole_engine_sector_order():
    settings = [model.RESET_SETTINGS, Settings(trials=2, spare_rows=1)]
    vectors = [
        gen_cases.sector_vectors({(1, 1): (1, False)}, settings[0])
        + gen_cases.sector_vectors({(2, 2): ((1, 0), False)}, settings[1]),
    ]
    results = model.run_case(vectors, settings)
    sections = [model.decode_section_header(entries[0]) for entries, _ in results[0]]
    assert [s["sector"] for s in sections] == [0, 1]
    assert [s["ecc"] for s in sections] == [1, 1]
    with pytest.raises(ValueError):
        model.run_case([vectors[0][:-1]], settings)


# Review cases

def review(name):
    settings, cells = gen_cases.REVIEW_CASES[name]
    transfer, entries, info, fails = run_sector(cells, settings, quadrant=2, sector=5)
    assert_sound(fails, info, settings)
    found = exhaustive.find_repair(fails, settings.spare_rows, settings.spare_cols, settings.ecc_budget)
    if found is None:
        assert info["verdict"] != model.REPAIRED
    else:
        assert exhaustive.is_valid_repair(fails, *found, settings.spare_rows, settings.spare_cols,
                                          settings.ecc_budget)
    header = model.decode_section_header(entries[0])
    assert (header["quadrant"], header["sector"], header["verdict"]) == (2, 5, info["verdict"])
    assert len(entries) == 1 + info["rows"] + info["cols"]
    return transfer, entries, info, found


def test_review_bad_row():
    transfer, entries, info, found = review("bad_row")
    assert transfer.must_rows == [77]
    assert info["verdict"] == model.REPAIRED
    assert (info["spare_rows"], info["spare_cols"], info["ecc"]) == ([77], [], 0)
    assert entries[1] == model.row_entry(2, 77, True)


def test_review_bad_column():
    transfer, entries, info, found = review("bad_column")
    assert transfer.must_cols == [40]
    assert (info["verdict"], info["spare_rows"], info["spare_cols"]) == (model.REPAIRED, [], [40])
    assert entries[1] == model.column_entry(2, 40, True)


def test_review_four_columns_in_one_word():
    transfer, _, info, found = review("four_columns")
    assert transfer.must_rows == []
    assert transfer.must_cols == [8, 9, 10, 11]
    assert (info["verdict"], info["spare_rows"], info["spare_cols"], info["ecc"]) == (model.REPAIRED, [], [8, 9, 10, 11], 0)


def test_review_cluster_2x2():
    _, _, info, found = review("cluster_2x2")
    assert info["verdict"] == model.REPAIRED
    assert (info["spare_rows"], info["ecc"], info["lines"]) == ([], 2, 2)

    # The search drops the lower column first, so column 4 is the one spared
    assert info["spare_cols"] == [4]
    assert found is not None


def test_review_scattered_40():
    _, entries, info, _ = review("scattered_40")
    assert (info["verdict"], info["ecc"], info["lines"], info["search_cycles"]) == (model.REPAIRED, 40, 0, 0)
    assert len(entries) == 1


def test_review_mixed_classes():
    transfer, _, info, found = review("mixed_classes")
    classes = transfer.classes
    assert (classes[10][5], classes[10][9], classes[20][70], classes[20][100]) == (HARD, SOFT, HARD, SOFT)
    assert info["verdict"] == model.REPAIRED
    assert (info["spare_rows"], info["spare_cols"], info["ecc"], info["lines"]) == ([10], [70], 1, 4)
    assert info["search_cycles"] == 4 * 256


def test_review_table_full():
    _, entries, info, found = review("table_full_17")
    assert (info["verdict"], info["lines"], info["search_cycles"]) == (model.TABLE_FULL, 17, 0)
    assert model.decode_section_header(entries[0])["lines"] == 17
    assert len(entries) == 1

    # Conservative: two columns and ECC repair it
    assert found is not None


def test_review_saturated_word():
    transfer, _, info, found = review("saturated_word")
    assert transfer.must_cols == [20, 21]
    for r in (60, 61):
        count, _ = model.decode_summary(transfer.summaries[r])["words"][0]
        assert count == 1
    assert info["verdict"] == model.REPAIRED
    assert (info["spare_rows"], info["spare_cols"], info["ecc"]) == ([61], [20, 21], 1)


def test_review_lone_hard_fail():
    transfer, _, info, found = review("lone_hard")
    assert transfer.classes[10][5] == HARD
    assert info["verdict"] == model.REPAIRED
    assert info["rows"] + info["cols"] == 1
    assert info["spare_rows"] == [10]
    assert info["ecc"] == 0


def test_review_scattered_33_relief_row():
    transfer, entries, info, found = review("scattered_33")
    assert transfer.must_rows == []
    assert (info["verdict"], info["rows"], info["cols"], info["ecc"]) == (model.REPAIRED, 1, 0, 32)
    assert entries[1] >> 57 & 1 == 0


def test_review_two_columns_together():
    _, _, info, found = review("two_columns")
    assert (info["verdict"], info["spare_rows"], info["spare_cols"], info["ecc"]) == (model.REPAIRED, [], [13], 20)


def test_review_three_columns_is_conservative():
    transfer, _, info, found = review("three_columns")
    for r in range(20):
        count, _ = model.decode_summary(transfer.summaries[r])["words"][0]
        assert count == 3
    assert (info["verdict"], info["lines"]) == (model.NO_REPAIR, 0)

    # The exhaustive search spares two of the columns and leaves the third to ECC
    assert found is not None
    assert len(found[1]) == 2


def test_column_of_eligible_singles_is_conservative():
    settings = Settings(spare_rows=0, spare_cols=1, ecc_budget=4)
    cells = {(10 * i + 3, 7 + 83 * (i % 2)): (1, False) for i in range(6)}
    transfer, _, info, fails = run_sector(cells, settings)
    assert transfer.must_cols == []

    # Such a column never enters the table, so the engine cannot spend a spare column on ECC
    assert (info["verdict"], info["lines"]) == (model.NO_REPAIR, 0)
    assert exhaustive.find_repair(fails, 0, 1, 4) == ([], [7])


# Random cases against the exhaustive search

def random_sparse_classes(rng):
    cells = {}
    for _ in range(rng.randint(0, 12)):
        cells[(rng.randrange(256), rng.randrange(128))] = rng.choice((HARD, SOFT, SOFT, MARGINAL))
    for _ in range(rng.randint(0, 3)):
        r = rng.randrange(250)
        c = rng.randrange(124)
        shape = rng.choice(("square", "row run", "column run", "column pair"))
        if shape == "square":
            spots = [(r, c), (r, c + 1), (r + 1, c), (r + 1, c + 1)]
        elif shape == "row run":
            spots = [(r, c + i) for i in range(rng.randint(2, 4))]
        elif shape == "column run":
            spots = [(r + i, c) for i in range(rng.randint(2, 6))]
        else:
            spots = [(r + i, c + j) for i in range(rng.randint(2, 5)) for j in (0, 1)]
        for spot in spots:
            cells[spot] = rng.choice((HARD, SOFT, SOFT, SOFT))
    return cells


def test_random_soundness_against_exhaustive():
    rng = random.Random(7)
    disagreements = {}
    agreed = {"repaired": 0, "unrepairable": 0}
    for _ in range(300):
        settings = Settings(
            fail_classes=rng.choice((7, 7, 3)),
            ecc_classes=rng.choice((6, 6, 2, 7)),
            spare_rows=rng.randint(0, 4),
            spare_cols=rng.randint(0, 3),
            ecc_budget=rng.randint(0, 12),
        )
        _, _, info, fails = sector_from_classes(random_sparse_classes(rng), settings)
        assert_sound(fails, info, settings)
        found = exhaustive.find_repair(fails, settings.spare_rows, settings.spare_cols, settings.ecc_budget)
        if found is None:
            assert info["verdict"] != model.REPAIRED
            agreed["unrepairable"] += 1
        elif info["verdict"] == model.REPAIRED:
            agreed["repaired"] += 1
        else:
            name = model.VERDICT_NAMES[info["verdict"]]
            disagreements[name] = disagreements.get(name, 0) + 1

    print(f"random cases: agreed {agreed}, engine conservative {disagreements}")
    assert agreed["repaired"] > 50
    assert agreed["unrepairable"] > 20


def test_exhaustive_search_on_known_maps():
    two_by_two = {(10, 3): True, (10, 4): True, (11, 3): True, (11, 4): True}
    assert exhaustive.find_repair(two_by_two, 1, 1, 4) is not None
    assert exhaustive.find_repair(two_by_two, 1, 0, 4) is None
    assert exhaustive.find_repair(two_by_two, 0, 1, 1) is None
    assert exhaustive.find_repair(two_by_two, 2, 0, 0) == ([10, 11], [])
    assert exhaustive.find_repair({(1, 1): False}, 0, 0, 9) is None
    assert exhaustive.find_repair({(1, 1): True}, 0, 0, 1) == ([], [])
    assert exhaustive.ecc_words(two_by_two, [], [3]) == 2
    assert exhaustive.ecc_words(two_by_two, [], []) is None
    with pytest.raises(exhaustive.SearchLimit):
        pairs = {(r, c): True for r in range(20) for c in (2 * r, 2 * r + 1)}
        exhaustive.find_repair(pairs, 4, 4, 0, node_limit=1000)


def test_exhaustive_agrees_with_enumeration():
    rng = random.Random(13)
    for _ in range(120):
        settings = random_small_settings(rng)
        cells = random_small_classes(rng)
        fails = {spot: cls != HARD for spot, cls in cells.items()}
        repairs = exhaustive.all_repairs(fails, settings.spare_rows, settings.spare_cols, settings.ecc_budget)
        found = exhaustive.find_repair(fails, settings.spare_rows, settings.spare_cols, settings.ecc_budget)
        assert (found is None) == (not repairs)


# Generated cases

def test_case_files_match_model(tmp_path):
    for name, make in gen_cases.CASES.items():
        settings, vectors, properties = make()
        gen_cases.write_case(name, settings, vectors, properties, root=tmp_path)
        for path in sorted((tmp_path / name).iterdir()):
            committed = gen_cases.CASES_DIR / name / path.name
            assert committed.exists(), f"{committed} is missing: run model/gen_cases.py"
            assert committed.read_text() == path.read_text(), f"{committed} is stale: run model/gen_cases.py"


def test_settings_case_needs_its_own_settings():
    settings, vectors, _ = gen_cases.case_settings()
    results = model.run_case(vectors, settings)
    no_sector = ~(0xFFFF << 42)
    for q in range(4):
        cells = gen_cases.settings_map(q)
        for s, own in enumerate(settings):
            partition = model.Partition()
            for vector in gen_cases.sector_vectors(cells, own):
                partition.accumulate(vector.kind, vector.row, vector.bits)
            expected = [results[q][s][0][0] & no_sector] + results[q][s][0][1:]
            for t, other in enumerate(settings):
                if other == own:
                    continue
                wrong = dataclasses.replace(other, trials=own.trials)
                transfer = model.sector_transfer(partition.counts, partition.retention, wrong, s)
                entries, _ = model.allocate(transfer.header, transfer.summaries, q)
                assert [entries[0] & no_sector] + entries[1:] != expected, (q, s, t)


def test_case_file_formats():
    widths = {"settings": 32, "vectors": 36, "expect": 16}
    for folder in sorted(p for p in gen_cases.CASES_DIR.iterdir() if p.is_dir()):
        meta = (folder / "meta.hex").read_text().splitlines()
        assert meta[0] == gen_cases.NOTE
        sectors = int(meta[1], 16)
        settings = (folder / "settings.hex").read_text().splitlines()[1:]
        assert len(settings) == sectors
        assert settings[0] == "00000001000001020000060700200204"
        for path in folder.iterdir():
            lines = path.read_text().splitlines()
            assert lines[0] == gen_cases.NOTE
            kind = path.name.split("_")[0].split(".")[0]
            if kind in widths:
                assert all(len(line) == widths[kind] for line in lines[1:]), path
        for q in range(4):
            vectors = (folder / f"vectors_q{q}.hex").read_text().splitlines()[1:]
            assert vectors[-1] == "F" + "0" * 35
            lasts = sum(int(line, 16) >> 136 & 1 for line in vectors[:-1])
            trials = [Settings.from_registers(*(int(s[i:i + 8], 16) for i in range(0, 32, 8))).trial_count
                      for s in settings]
            assert lasts == sum(trials)
            expect = (folder / f"expect_q{q}.hex").read_text().splitlines()[1:]
            assert expect[-1] == "F" * 16
            headers = [int(e, 16) for e in expect[:-1] if int(e, 16) >> 60 == 1]
            assert [model.decode_section_header(h)["sector"] for h in headers] == list(range(sectors))
        assert sum(p.stat().st_size for p in folder.iterdir()) < 1 << 20
