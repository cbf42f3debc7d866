#!/usr/bin/env python3
# ==============================================================================
# hold_scenes.py
# Hold buffers counted as surplus in one session, across the repair scenes
# ==============================================================================
"""Read the hold-buffer lists that the hold-buffer check writes for one
level in several sessions (CHECK_HOLD_LIST, one mode and corner each) and
report, for the buffers that the first list counts as ``surplus``, in which
other sessions their path needs them, and, for those that no session needs,
how much hold slack the path keeps without its hold cells at the tightest
session. A session names a buffer that only another mode needs after that
mode (``shift_mode``); such a buffer counts as needed in the other mode's
sessions, not in this one.

    hold_scenes.py LEVEL FIRST.txt OTHER.txt [OTHER.txt ...]

Each list must name the same buffers; a missing buffer, an unread line or a
list without a header fails the script.
"""

import sys
from collections import Counter


class ListError(Exception):
    pass


def read_list(path):
    """{buffer: (cause, slack_ps or None, hold_delay_ps or None)} and the session."""
    try:
        lines = open(path).read().splitlines()
    except OSError as err:
        raise ListError(f"{path}: {err}")
    if not lines or not lines[0].startswith("# buffer cause"):
        raise ListError(f"{path}: no header")
    session = lines[0].split(";", 1)[-1].strip()
    entries = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != 4:
            raise ListError(f"{path}: cannot read '{line}'")
        name, cause, slack, delay = words
        try:
            values = (None, None) if slack == "-" else (float(slack), float(delay))
        except ValueError:
            raise ListError(f"{path}: cannot read '{line}'")
        entries[name] = (cause, *values)
    if not entries:
        raise ListError(f"{path}: no buffers")
    return session, entries


def main():
    if len(sys.argv) < 4:
        sys.exit("hold_scenes.py LEVEL FIRST.txt OTHER.txt [OTHER.txt ...]")
    level = sys.argv[1]
    sessions = [read_list(path) for path in sys.argv[2:]]
    first_name, first = sessions[0]
    for name, entries in sessions[1:]:
        if set(entries) != set(first):
            raise ListError(f"the lists of '{first_name}' and '{name}' name different buffers")

    def needs(cause):
        return cause != "surplus" and not cause.endswith("_mode")

    surplus = [b for b, entry in first.items() if entry[0] == "surplus"]
    by_mode = Counter(entry[0] for entry in first.values() if entry[0].endswith("_mode"))
    needed_in = Counter()
    spare = Counter()
    for buffer in surplus:
        needing = [name for name, entries in sessions[1:] if needs(entries[buffer][0])]
        needed_in[", ".join(needing) or "no other session"] += 1
        if not needing:
            least = min(entries[buffer][1] - entries[buffer][2] for _, entries in sessions)
            spare["under 5 ps" if least < 5 else "5 to 10 ps" if least < 10 else "10 ps or more"] += 1

    item = f"hold_scenes/{level}"
    for cause, count in sorted(by_mode.items()):
        print(f"{item}/{cause}_in_first  {count} of {len(first)} buffers ({first_name})")
    print(f"{item}/surplus_in_first  {len(surplus)} of {len(first)} buffers ({first_name})")
    for sessions_needing, count in sorted(needed_in.items(), key=lambda kv: -kv[1]):
        print(f"{item}/needed_in  {count} buffers: {sessions_needing}")
    for band in ("under 5 ps", "5 to 10 ps", "10 ps or more"):
        print(f"{item}/surplus_everywhere  {spare[band]} buffers keep {band} of hold slack without their cells")


if __name__ == "__main__":
    try:
        main()
    except ListError as err:
        print(f"hold_scenes.py: {err}", file=sys.stderr)
        sys.exit(1)
