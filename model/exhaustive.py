"""Exhaustive repair search on a fail map, for small budgets."""

from itertools import combinations

WORD_BITS = 64


class SearchLimit(RuntimeError):
    pass


def normalize(fails):
    """Accept {(row, col): eligible} or a set of (row, col, eligible)."""
    if isinstance(fails, dict):
        return {(r, c): bool(e) for (r, c), e in fails.items()}
    return {(r, c): bool(e) for r, c, e in fails}


def group_words(fails):
    words = {}
    for (r, c), eligible in sorted(fails.items()):
        words.setdefault((r, c // WORD_BITS), []).append((c, eligible))
    return words


def ecc_words(fails, rows, cols):
    """Words left to ECC by spare rows and columns, or None if a word is not repaired."""
    rows = set(rows)
    cols = set(cols)
    left = 0
    for (r, _), cells in group_words(normalize(fails)).items():
        if r in rows:
            continue
        remaining = [e for c, e in cells if c not in cols]
        if len(remaining) > 1 or (remaining and not remaining[0]):
            return None
        left += len(remaining)
    return left


def is_valid_repair(fails, rows, cols, spare_rows, spare_cols, ecc_budget):
    if len(set(rows)) > spare_rows or len(set(cols)) > spare_cols:
        return False
    left = ecc_words(fails, rows, cols)
    return left is not None and left <= ecc_budget


def all_repairs(fails, spare_rows, spare_cols, ecc_budget, max_lines=14):
    """Every valid repair made of lines that contain fails, by brute force."""
    fails = normalize(fails)
    fail_rows = sorted({r for r, _ in fails})
    fail_cols = sorted({c for _, c in fails})
    if len(fail_rows) + len(fail_cols) > max_lines:
        raise SearchLimit(f"{len(fail_rows)} rows and {len(fail_cols)} columns are too many to enumerate")

    repairs = []
    for nr in range(min(spare_rows, len(fail_rows)) + 1):
        for rows in combinations(fail_rows, nr):
            for nc in range(min(spare_cols, len(fail_cols)) + 1):
                for cols in combinations(fail_cols, nc):
                    left = ecc_words(fails, rows, cols)
                    if left is not None and left <= ecc_budget:
                        repairs.append((rows, cols))
    return repairs


def find_repair(fails, spare_rows, spare_cols, ecc_budget, node_limit=200_000):
    """Return (rows, cols) of a valid repair, or None when none exists.

    Branches on an unrepaired word (its row or one of its remaining columns),
    then settles the ECC budget by trying the columns of the ECC words with the
    best choice of rows. Raises SearchLimit rather than guess on a large case.
    """
    fails = normalize(fails)
    words = group_words(fails)
    seen = set()
    nodes = 0

    def count_node():
        nonlocal nodes
        nodes += 1
        if nodes > node_limit:
            raise SearchLimit(f"more than {node_limit} nodes")

    def remaining(cells, cols):
        return [(c, e) for c, e in cells if c not in cols]

    def settle_ecc(rows, cols):
        left = []
        for (r, _), cells in words.items():
            if r in rows:
                continue
            rest = remaining(cells, cols)
            if rest:
                left.append((r, rest[0][0]))
        if len(left) <= ecc_budget:
            return rows, cols

        rows_free = spare_rows - len(rows)
        candidates = sorted({c for _, c in left})
        for k in range(min(spare_cols - len(cols), len(candidates)) + 1):
            for extra in combinations(candidates, k):
                count_node()
                extra_set = set(extra)
                per_row = {}
                for r, c in left:
                    if c not in extra_set:
                        per_row[r] = per_row.get(r, 0) + 1
                ranked = sorted(per_row, key=lambda r: (-per_row[r], r))
                relief = ranked[:rows_free]
                if sum(per_row.values()) - sum(per_row[r] for r in relief) <= ecc_budget:
                    return rows | set(relief), cols | extra_set
        return None

    def search(rows, cols):
        key = (frozenset(rows), frozenset(cols))
        if key in seen:
            return None
        seen.add(key)
        count_node()

        cols_free = spare_cols - len(cols)
        forced_rows = set()
        best = None
        for (r, _), cells in words.items():
            if r in rows:
                continue
            rest = remaining(cells, cols)
            if len(rest) < 2 and (not rest or rest[0][1]):
                continue
            needed = len(rest) - (1 if any(e for _, e in rest) else 0)
            if needed > cols_free:
                forced_rows.add(r)
            if best is None or len(rest) < len(best[1]):
                best = (r, rest)

        if len(forced_rows) > spare_rows - len(rows):
            return None
        if best is None:
            return settle_ecc(rows, cols)

        r, rest = best
        if len(rows) < spare_rows:
            found = search(rows | {r}, cols)
            if found:
                return found
        if r in forced_rows:
            return None
        for c, _ in rest:
            if len(cols) < spare_cols:
                found = search(rows, cols | {c})
                if found:
                    return found
        return None

    found = search(frozenset(), frozenset())
    if found is None:
        return None
    return sorted(found[0]), sorted(found[1])
