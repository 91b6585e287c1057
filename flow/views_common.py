# ----------------------------------------------------------------------------
# views_common.py : file reading and tables for the view checks
# ----------------------------------------------------------------------------

import sys


def fail(message):
    sys.exit(f"VIEWS FAIL: {message}")


def read_lines(path):
    try:
        with open(path) as text:
            return text.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def records(paths, count):
    """Tab-separated records of the given length from every file."""
    for path in paths:
        for line in read_lines(path):
            fields = line.split("\t")
            if len(fields) != count:
                fail(f"{path}: line not understood: {line}")
            yield fields


def table(header, rows, numeric_from=None, ruled=False):
    """Rows in aligned columns, figures to the right from the given column."""
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]

    def line(row):
        return "  ".join(field.rjust(width) if numeric_from is not None and index >= numeric_from
                         else field.ljust(width)
                         for index, (field, width) in enumerate(zip(row, widths))).rstrip()

    if not ruled:
        return [line(row) for row in [header] + rows]
    rule = "  ".join("=" * width for width in widths)
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def finish(path, lines, verdict, failed, code=1):
    """Write the lines and the verdict, print them, and exit on a miss."""
    lines = lines + ["", verdict]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(code)
