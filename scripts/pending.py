"""Verdict of an own check against the own rows of signoff/pending."""

import re

KEY = re.compile(r"^[a-z][a-z0-9_]*(\.[A-Za-z0-9_]+)+$")
FAILURE = re.compile(r"^failure (\S+): ")


def check_name(target):
    return target.replace("-", "_")


def own_rows(path):
    """{key: reason} of the rows without a colon in their key; a malformed key is an error."""
    rows = {}
    if not path.exists():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" in key:
            continue
        if not KEY.match(key):
            raise ValueError(f"{path}:{number}: {key} is not CHECK.PART[.PART...]")
        if key in rows:
            raise ValueError(f"{path}:{number}: {key} is listed twice")
        rows[key] = reason.strip()
    return rows


def judge(target, code, text, rows):
    """(verdict, notes) of one step from its exit code and log."""
    check = check_name(target)
    keys = []
    closing = None
    closing_line = re.compile(rf"^{re.escape(check)}: (\d+) failures? by key$")
    for line in text.splitlines():
        match = FAILURE.match(line)
        if match:
            keys.append(match.group(1))
            continue
        match = closing_line.match(line)
        if match:
            closing = int(match.group(1))
    own = {key for key in rows if key.split(".", 1)[0] == check}
    failed = set(keys)
    notes = []

    # rows that nothing failed under
    for key in sorted(own - failed):
        notes.append(f"{key} is listed but did not fail; remove its row")
    if code == 0:
        if keys or (closing or 0) != 0:
            notes.append("exited 0 with failures printed")
        return ("FAIL" if notes else "PASS"), notes

    if not keys:
        return "FAIL", notes
    if closing is None:
        notes.append("no closing count, so the check did not finish")
    elif closing != len(keys):
        notes.append(f"closing count {closing}, but {len(keys)} failure lines")
    for key in sorted(failed - own):
        notes.append(f"{key} failed and is not listed")
    return ("FAIL" if notes else "KNOWN"), notes
