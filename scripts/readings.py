"""Line-by-line reader of the TSV readings that the timing scripts write."""

import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lines(path, patterns):
    """The reading line's fields, the matched body lines as (number, kind, match) and the
    end line's counts. Stops on a line that no pattern matches, on a body line before the
    reading line or after the end line, and on a reading without either."""
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        fail(f"read: {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    header, counts, body = None, None, []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        kind = line.split("\t", 1)[0]
        match = patterns[kind].match(line) if kind in patterns else None
        if match is None:
            fail(f"read: {path} line {number} is not a reading line: {line[:80]!r}")
        if counts is not None:
            fail(f"read: {path} line {number} follows the end line")
        if kind == "reading":
            if header is not None:
                fail(f"read: {path} line {number} is a second reading line")
            header = match.groups()
        elif header is None:
            fail(f"read: {path} line {number} comes before the reading line")
        elif kind == "end":
            counts = tuple(int(group) for group in match.groups())
        else:
            body.append((number, kind, match))
    if header is None:
        fail(f"read: {path} has no reading line")
    if counts is None:
        fail(f"read: {path} ends before its end line")
    return header, body, counts
