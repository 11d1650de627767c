"""Judges a failed CI step against the project's own rows of signoff/pending.

Usage: listed_misses.py STEP LOG [PENDING]; exits 0 only when every miss of the step is listed.
"""
import fnmatch
import re
import sys

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"

# FAIL ITEM FIGURE[%| unit] (BOUND) text, where BOUND is "at most X", "at least X",
# "exactly X" or "X to Y"
FAIL_LINE = re.compile(
    rf"^FAIL\s+(?P<item>\w+)\s+(?P<figure>{NUMBER})%?(?:\s+[A-Za-z]+)?\s+\((?P<bound>[^)]*)\)")
BOUNDS = [
    (re.compile(rf"^at most ({NUMBER})$"), lambda m: (None, float(m[1]))),
    (re.compile(rf"^at least ({NUMBER})$"), lambda m: (float(m[1]), None)),
    (re.compile(rf"^exactly ({NUMBER})$"), lambda m: (float(m[1]), float(m[1]))),
    (re.compile(rf"^({NUMBER}) to ({NUMBER})$"), lambda m: (float(m[1]), float(m[2]))),
]

# Unconstrained endpoints, constraint names that match nothing, illegal macros, unconnected
# supplies and unrouted nets fail whatever signoff/pending says
NEVER_LISTED = ["unconstrained_*", "sdc_*", "macros", "supplies", "routing"]


def read_rows(path):
    """Own rows of the pending list: key to (figure or None, row text after the key)."""
    rows = {}
    with open(path) as pending:
        for line in pending:
            words = line.split(None, 2)
            if not words or words[0].startswith("#") or ":" in words[0]:
                continue
            figure = None
            if len(words) > 1 and re.fullmatch(NUMBER, words[1]):
                figure = float(words[1])
            rows[words[0]] = (figure, line.split(None, 1)[1].strip() if len(words) > 1 else "")
    return rows


def parse_bound(text):
    for pattern, limits in BOUNDS:
        match = pattern.match(text)
        if match:
            return limits(match)
    return None


def judge(step, log_path, pending_path):
    rows = read_rows(pending_path)
    with open(log_path, errors="replace") as log:
        fail_lines = [line.rstrip("\n") for line in log if line.startswith("FAIL")]

    # A row keyed by the step alone covers a step that names no item of its own
    if not fail_lines:
        if step in rows:
            print(f"listed {step}: the step names no failing item; row: {rows[step][1]}")
            return True
        print(f"unlisted {step}: the step failed and names no failing item")
        return False

    ok = True
    for line in fail_lines:
        match = FAIL_LINE.match(line)
        bound = parse_bound(match["bound"]) if match else None
        if bound is None:
            print(f"unlisted (no item, figure and bound to judge): {line}")
            ok = False
            continue
        item = match["item"]
        figure = float(match["figure"])
        key = f"{step}.{item}"
        low, high = bound
        if any(fnmatch.fnmatchcase(item, pattern) for pattern in NEVER_LISTED):
            print(f"unlisted {key} {match['figure']} (never listed): {line}")
            ok = False
            continue
        if key not in rows or rows[key][0] is None:
            print(f"unlisted {key} {match['figure']}: {line}")
            ok = False
            continue
        listed = rows[key][0]
        # Worse is further out on the side where the figure now lies
        if low is not None and figure < low:
            no_worse = figure >= listed
        elif high is not None and figure > high:
            no_worse = figure <= listed
        else:
            print(f"unlisted {key} {match['figure']} (within its own bound): {line}")
            ok = False
            continue
        if no_worse:
            print(f"listed {key} {match['figure']}, listed at {listed}")
        else:
            print(f"worse {key} {match['figure']}, listed at {listed}: {line}")
            ok = False
    return ok


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip())
    pending_path = sys.argv[3] if len(sys.argv) == 4 else "signoff/pending"
    sys.exit(0 if judge(sys.argv[1], sys.argv[2], pending_path) else 1)
