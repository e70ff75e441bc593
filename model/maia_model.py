"""Reference model of the Maia-BISR engine, from partition to fuse record."""

from dataclasses import dataclass

ROWS = 256
COLUMNS = 128
WORD_BITS = 64
COUNT_MAX = 15
CAND_LINES = 16
SWEEP_CYCLES = 256

# Cell classes, as the bits of the policy masks
NONE = 0
HARD = 1
SOFT = 2
MARGINAL = 4

# Verdict codes
REPAIRED = 0
ROWS_OVER = 1
COLS_OVER = 2
TABLE_FULL = 3
NO_REPAIR = 4

VERDICT_NAMES = {
    REPAIRED: "REPAIRED",
    ROWS_OVER: "ROWS_OVER",
    COLS_OVER: "COLS_OVER",
    TABLE_FULL: "TABLE_FULL",
    NO_REPAIR: "NO_REPAIR",
}

RESET_REGISTERS = (0x00000001, 0x00000102, 0x00000607, 0x00200204)


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


@dataclass(frozen=True)
class Settings:
    trials: int = 1
    thr_hard: int = 2
    thr_soft: int = 1
    fail_classes: int = 7
    ecc_classes: int = 6
    spare_rows: int = 4
    spare_cols: int = 2
    ecc_budget: int = 32

    def __post_init__(self):
        limits = {
            "trials": 15,
            "thr_hard": 15,
            "thr_soft": 15,
            "fail_classes": 7,
            "ecc_classes": 7,
            "spare_rows": 15,
            "spare_cols": 15,
            "ecc_budget": 511,
        }
        for name, top in limits.items():
            value = getattr(self, name)
            if not 0 <= value <= top:
                raise ValueError(f"{name} = {value} is outside 0 to {top}")

    @classmethod
    def from_registers(cls, trials, thresh, policy, spares):
        return cls(
            trials=field(trials, 0, 4),
            thr_hard=field(thresh, 0, 4),
            thr_soft=field(thresh, 8, 4),
            fail_classes=field(policy, 0, 3),
            ecc_classes=field(policy, 8, 3),
            spare_rows=field(spares, 0, 4),
            spare_cols=field(spares, 8, 4),
            ecc_budget=field(spares, 16, 9),
        )

    def registers(self):
        """Return the TRIALS, THRESH, POLICY and SPARES register values."""
        return (
            self.trials,
            self.thr_hard | self.thr_soft << 8,
            self.fail_classes | self.ecc_classes << 8,
            self.spare_rows | self.spare_cols << 8 | self.ecc_budget << 16,
        )

    @property
    def trial_count(self):
        return self.trials or 16


RESET_SETTINGS = Settings.from_registers(*RESET_REGISTERS)


@dataclass(frozen=True)
class Vector:
    kind: int
    last: int
    row: int
    bits: int


def bit_list(value):
    return [c for c in range(value.bit_length()) if value >> c & 1]


# Partition

class Partition:
    def __init__(self):
        self.clear()

    def clear(self):
        self.counts = [[0] * COLUMNS for _ in range(ROWS)]
        self.retention = [0] * ROWS

    def accumulate(self, kind, row, bits):
        if kind:
            self.retention[row] |= bits
            return
        counts = self.counts[row]
        for c in bit_list(bits):
            counts[c] = min(COUNT_MAX, counts[c] + 1)


def cell_class(count, retention, settings):
    if settings.thr_hard and count >= settings.thr_hard:
        return HARD
    if settings.thr_soft and count >= settings.thr_soft:
        return SOFT
    if retention:
        return MARGINAL
    return NONE


def classify(counts, retention, settings):
    return [
        [cell_class(counts[r][c], retention[r] >> c & 1, settings) for c in range(COLUMNS)]
        for r in range(ROWS)
    ]


def fail_map(classes, settings):
    """Return {(row, column): eligible} for every fail of the sector."""
    fails = {}
    for r in range(ROWS):
        for c in range(COLUMNS):
            cls = classes[r][c]
            if cls & settings.fail_classes:
                fails[(r, c)] = bool(cls & settings.ecc_classes)
    return fails


def columns_needed(fails, eligible):
    if fails == 0:
        return 0
    return fails - 1 if eligible else fails


@dataclass
class SectorTransfer:
    header: list
    summaries: list
    must_rows: list
    must_cols: list
    classes: list
    hard_tally: list
    ecc_tally: list


def first_sweep(classes, settings):
    """Return the must-repair rows, the column tallies and the must-repair columns."""
    must_rows = []
    hard_tally = [0] * COLUMNS
    ecc_tally = [0] * COLUMNS

    for r in range(ROWS):
        needed = 0
        for word in range(2):
            fails = 0
            eligible = False
            for c in range(word * WORD_BITS, (word + 1) * WORD_BITS):
                cls = classes[r][c]
                if cls & settings.fail_classes:
                    fails += 1
                    eligible = eligible or bool(cls & settings.ecc_classes)
            needed += columns_needed(fails, eligible)
        if needed > settings.spare_cols:
            must_rows.append(r)
            continue

        for c in range(COLUMNS):
            cls = classes[r][c]
            if cls & settings.fail_classes:
                if cls & settings.ecc_classes:
                    ecc_tally[c] += 1
                else:
                    hard_tally[c] += 1

    rows_left = settings.spare_rows - len(must_rows)
    must_cols = [
        c for c in range(COLUMNS)
        if hard_tally[c] + max(0, ecc_tally[c] - settings.ecc_budget) > rows_left
    ]
    return must_rows, hard_tally, ecc_tally, must_cols


def header_words(settings, sector, must_rows, must_cols, class_totals):
    h0 = (
        (sector & 0xFFFF)
        | settings.trials << 16
        | settings.thr_hard << 20
        | settings.thr_soft << 24
        | settings.fail_classes << 28
        | settings.ecc_classes << 31
        | settings.spare_rows << 34
        | settings.spare_cols << 38
        | settings.ecc_budget << 42
        | len(must_rows) << 51
        | 0xA << 60
    )
    mask = sum(1 << c for c in must_cols)
    h1 = mask & (1 << 64) - 1
    h2 = mask >> 64
    hard, soft, marginal = class_totals
    h3 = hard | soft << 16 | marginal << 32 | len(must_cols) << 48
    return [h0, h1, h2, h3]


def word_field(classes_of_word, settings, must_in_word):
    """Summary field of one 64-bit word: count, two positions and eligible bits."""
    found = []
    for position, cls in enumerate(classes_of_word):
        if must_in_word >> position & 1:
            continue
        if cls & settings.fail_classes:
            found.append((position, bool(cls & settings.ecc_classes)))

    value = min(3, len(found))
    if found:
        value |= found[0][0] << 2 | found[0][1] << 8
    if len(found) > 1:
        value |= found[1][0] << 9 | found[1][1] << 15
    return value


def summary_word(row_classes, settings, must_row, must_mask):
    word0 = word_field(row_classes[:WORD_BITS], settings, must_mask & (1 << 64) - 1)
    word1 = word_field(row_classes[WORD_BITS:], settings, must_mask >> 64)
    hard = row_classes.count(HARD)
    soft = row_classes.count(SOFT)
    marginal = row_classes.count(MARGINAL)
    return int(must_row) | word0 << 1 | word1 << 17 | hard << 33 | soft << 41 | marginal << 49


def sector_transfer(counts, retention, settings, sector):
    """Classify a sector and return its header and 256 row summaries."""
    classes = classify(counts, retention, settings)
    must_rows, hard_tally, ecc_tally, must_cols = first_sweep(classes, settings)

    totals = [0, 0, 0]
    for row_classes in classes:
        totals[0] += row_classes.count(HARD)
        totals[1] += row_classes.count(SOFT)
        totals[2] += row_classes.count(MARGINAL)
    header = header_words(settings, sector, must_rows, must_cols, totals)

    must_set = set(must_rows)
    must_mask = sum(1 << c for c in must_cols)
    summaries = [
        summary_word(classes[r], settings, r in must_set, must_mask) for r in range(ROWS)
    ]
    return SectorTransfer(header, summaries, must_rows, must_cols, classes, hard_tally, ecc_tally)


def decode_header(words):
    h0, h1, h2, h3 = words
    settings = Settings(
        trials=field(h0, 16, 4),
        thr_hard=field(h0, 20, 4),
        thr_soft=field(h0, 24, 4),
        fail_classes=field(h0, 28, 3),
        ecc_classes=field(h0, 31, 3),
        spare_rows=field(h0, 34, 4),
        spare_cols=field(h0, 38, 4),
        ecc_budget=field(h0, 42, 9),
    )
    return {
        "sector": field(h0, 0, 16),
        "settings": settings,
        "must_rows": field(h0, 51, 9),
        "tag": field(h0, 60, 4),
        "must_mask": h1 | h2 << 64,
        "hard": field(h3, 0, 16),
        "soft": field(h3, 16, 16),
        "marginal": field(h3, 32, 16),
        "must_cols": field(h3, 48, 8),
    }


def decode_word_field(value):
    count = field(value, 0, 2)
    fails = []
    if count >= 1:
        fails.append((field(value, 2, 6), bool(field(value, 8, 1))))
    if count >= 2:
        fails.append((field(value, 9, 6), bool(field(value, 15, 1))))
    return count, fails


def decode_summary(word):
    return {
        "must": bool(word & 1),
        "words": [decode_word_field(field(word, 1, 16)), decode_word_field(field(word, 17, 16))],
        "hard": field(word, 33, 8),
        "soft": field(word, 41, 8),
        "marginal": field(word, 49, 8),
    }


# Allocator

@dataclass
class Evaluation:
    feasible: bool
    need: list
    ecc: int
    spare: int
    ecc_rows: dict


def evaluate(rows, chosen, rows_left, ecc_budget):
    """Judge a set of spare columns from the row summaries of non-must rows."""
    need = []
    ecc_rows = {}
    for r, words in rows:
        needs_row = False
        left = 0
        for word, (count, fails) in enumerate(words):
            if count == 0:
                continue
            if count == 3:
                needs_row = True
                continue
            remaining = [e for p, e in fails if word * WORD_BITS + p not in chosen]
            if len(remaining) == 2 or (len(remaining) == 1 and not remaining[0]):
                needs_row = True
            elif remaining:
                left += 1
        if needs_row:
            need.append(r)
        elif left:
            ecc_rows[r] = left

    ecc = sum(ecc_rows.values())
    n2 = sum(1 for v in ecc_rows.values() if v == 2)
    n1 = len(ecc_rows) - n2
    spare = rows_left - len(need)
    feasible = False
    if spare >= 0:
        relief2 = min(spare, n2)
        relief1 = min(spare - relief2, n1)
        feasible = ecc - 2 * relief2 - relief1 <= ecc_budget
    return Evaluation(feasible, need, ecc, spare, ecc_rows)


def relief_rows(evaluation, ecc_budget):
    excess = evaluation.ecc - ecc_budget
    if excess <= 0:
        return [], evaluation.ecc

    doubles = sorted(r for r, v in evaluation.ecc_rows.items() if v == 2)
    singles = sorted(r for r, v in evaluation.ecc_rows.items() if v == 1)
    k2 = min(len(doubles), evaluation.spare, (excess + 1) // 2)
    k1 = max(0, excess - 2 * k2)
    chosen = doubles[:k2] + singles[:k1]
    return chosen, evaluation.ecc - 2 * k2 - k1


def section_header(quadrant, sector, verdict, lines, rows, cols, ecc, fails):
    return (
        0x1 << 60
        | quadrant << 58
        | (sector & 0xFFFF) << 42
        | verdict << 39
        | min(lines, 31) << 34
        | rows << 30
        | cols << 26
        | ecc << 16
        | min(fails, 0xFFFF)
    )


def row_entry(quadrant, row, must):
    return 0x2 << 60 | quadrant << 58 | int(must) << 57 | row


def column_entry(quadrant, column, must):
    return 0x3 << 60 | quadrant << 58 | int(must) << 57 | column


def allocate(header_words, summary_words, quadrant, cand_lines=CAND_LINES):
    """Allocate one quadrant from its header and row summaries."""
    header = decode_header(header_words)
    settings = header["settings"]
    sector = header["sector"]
    must_mask = header["must_mask"]
    must_cols = bit_list(must_mask)

    fails = 0
    for cls, name in ((HARD, "hard"), (SOFT, "soft"), (MARGINAL, "marginal")):
        if settings.fail_classes & cls:
            fails += header[name]

    summaries = [decode_summary(w) for w in summary_words]
    must_rows = [r for r, s in enumerate(summaries) if s["must"]]
    rows_left = settings.spare_rows - len(must_rows)
    cols_left = settings.spare_cols - len(must_cols)

    def result(verdict, lines=0, rows=(), cols=(), ecc=0, searched=False):
        entries = [section_header(quadrant, sector, verdict, lines, len(rows), len(cols), ecc, fails)]
        if verdict == REPAIRED:
            must_row_set = set(must_rows)
            entries += [row_entry(quadrant, r, r in must_row_set) for r in rows]
            entries += [column_entry(quadrant, c, must_mask >> c & 1) for c in cols]
        info = {
            "verdict": verdict,
            "lines": min(lines, 31),
            "rows": len(rows),
            "cols": len(cols),
            "ecc": ecc,
            "search_cycles": SWEEP_CYCLES * lines if searched else 0,
            "spare_rows": list(rows),
            "spare_cols": list(cols),
        }
        return entries, info

    # Must-repair lines
    if rows_left < 0:
        return result(ROWS_OVER)
    if cols_left < 0:
        return result(COLS_OVER)

    # Table fill
    rows = [(r, s["words"]) for r, s in enumerate(summaries) if not s["must"]]
    qualifying = set()
    for r, words in rows:
        for word, (count, found) in enumerate(words):
            if count == 2:
                qualifying.update(word * WORD_BITS + p for p, _ in found)
            elif count == 1 and not found[0][1]:
                qualifying.add(word * WORD_BITS + found[0][0])
    if len(qualifying) > cand_lines:
        return result(TABLE_FULL, lines=len(qualifying))
    table = sorted(qualifying)
    lines = len(table)

    # Bounded search, lowest line first
    chosen = []
    for i, column in enumerate(table):
        trial = set(chosen) | set(table[i + 1:])
        if not evaluate(rows, trial, rows_left, settings.ecc_budget).feasible:
            chosen.append(column)

    # Final sweep
    final = evaluate(rows, set(chosen), rows_left, settings.ecc_budget)
    if not final.feasible or len(chosen) > cols_left:
        return result(NO_REPAIR, lines=lines, searched=True)

    # Record sweep
    relief, ecc = relief_rows(final, settings.ecc_budget)
    spare_rows = sorted(must_rows + final.need + relief)
    spare_cols = sorted(must_cols + chosen)
    return result(REPAIRED, lines, spare_rows, spare_cols, ecc, searched=True)


def decode_section_header(entry):
    return {
        "tag": field(entry, 60, 4),
        "quadrant": field(entry, 58, 2),
        "sector": field(entry, 42, 16),
        "verdict": field(entry, 39, 3),
        "lines": field(entry, 34, 5),
        "rows": field(entry, 30, 4),
        "cols": field(entry, 26, 4),
        "ecc": field(entry, 16, 10),
        "fails": field(entry, 0, 16),
    }


# Result registers, as (low bit, width)

VERDICT_FIELDS = {
    "verdict": (0, 3),
    "lines": (3, 5),
    "rows": (8, 4),
    "cols": (12, 4),
    "sector": (16, 16),
}

SEARCH_FIELDS = {
    "search_cycles": (0, 16),
    "ecc": (16, 10),
    "valid": (31, 1),
}


def pack(fields, values):
    value = 0
    for name, (low, width) in fields.items():
        value |= (values[name] & (1 << width) - 1) << low
    return value


def unpack(fields, value):
    return {name: field(value, low, width) for name, (low, width) in fields.items()}


def verdict_register(info, sector):
    return pack(VERDICT_FIELDS, dict(info, sector=sector))


def search_register(info):
    return pack(SEARCH_FIELDS, dict(info, valid=1))


# Record and fuse link

def crc16_hdlc_bytes(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = crc >> 1 ^ 0x8408 if crc & 1 else crc >> 1
    return crc ^ 0xFFFF


def crc16_hdlc(words32):
    """CRC-16 of fuse words, each taken as four bytes from bits 7 to 0 up."""
    data = b"".join((w & 0xFFFFFFFF).to_bytes(4, "little") for w in words32)
    return crc16_hdlc_bytes(data)


def entry_words(entries):
    words = []
    for entry in entries:
        words.append(entry & 0xFFFFFFFF)
        words.append(entry >> 32 & 0xFFFFFFFF)
    return words


def record_words(sections, record_number):
    """Fuse words of one record: sections in allocation order, then the closing word."""
    words = []
    for entries in sections:
        words += entry_words(entries)
    closing = (record_number & 0xFFFF) << 16 | crc16_hdlc(words)
    return words + [closing]


# Whole engine

def run_quadrant(vectors, settings_by_sector, quadrant, cand_lines=CAND_LINES):
    """Run one quadrant's vector stream and return (entries, info) for each sector."""
    partition = Partition()
    results = []
    sector = 0
    trials = 0

    for vector in vectors:
        if sector >= len(settings_by_sector):
            raise ValueError(f"quadrant {quadrant} sends vectors after its last sector")
        settings = settings_by_sector[sector]
        partition.accumulate(vector.kind, vector.row, vector.bits)
        if not vector.last:
            continue
        trials += 1
        if trials < settings.trial_count:
            continue

        transfer = sector_transfer(partition.counts, partition.retention, settings, sector)
        results.append(allocate(transfer.header, transfer.summaries, quadrant, cand_lines))
        partition.clear()
        sector += 1
        trials = 0

    if trials or sector != len(settings_by_sector):
        raise ValueError(f"quadrant {quadrant} ends in sector {sector} after {trials} trials")
    return results


def run_case(vectors_by_quadrant, settings_by_sector, cand_lines=CAND_LINES):
    """Return, per quadrant, the list of (entries, info) of every sector."""
    return [
        run_quadrant(vectors, settings_by_sector, q, cand_lines)
        for q, vectors in enumerate(vectors_by_quadrant)
    ]
