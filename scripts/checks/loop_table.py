# ============================================================================
# loop_table.py : loop-path register table for the database checks
# ============================================================================

import re
from pathlib import Path

TABLE = Path(__file__).resolve().parent / "loop_registers.txt"

# A stage is Tn, or Tn with a letter when one index spans two register stages
STAGE = r"T\d+[a-z]?"


class TableError(Exception):
    pass


def read_table(path=TABLE):
    rows = []
    for count, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or not re.fullmatch(STAGE, words[0]) or words[1] not in ("tile", "top", "block"):
            raise TableError(f"{path}:{count}: cannot read '{line}'")
        try:
            pattern = re.compile(words[2])
        except re.error as error:
            raise TableError(f"{path}:{count}: {error}")
        rows.append((words[0], words[1], pattern))
    if not rows:
        raise TableError(f"{path} names no register")
    return rows


def stage_order(stage):
    found = re.fullmatch(r"T(\d+)([a-z]?)", stage)
    return int(found.group(1)), found.group(2)


def stage_of(name, level, rows):
    for stage, row_level, pattern in rows:
        if row_level == level and pattern.match(name):
            return stage
    return None
