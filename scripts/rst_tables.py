import argparse
import re
import sys


class TableError(Exception):
    pass


def section_span(lines, title):
    """Line range of a section, from its title to the next title."""
    start = None
    for number in range(len(lines) - 1):
        underline = lines[number + 1]
        is_title = lines[number].strip() and re.fullmatch(r"([-=~^])\1*", underline) and len(underline) >= len(lines[number])
        if not is_title:
            continue
        if start is not None:
            return start, number
        if lines[number] == title:
            start = number
    if start is None:
        raise TableError(f"no section '{title}'")
    return start, len(lines)


def table_rows(lines, first, last):
    """Rows of the list-table body that starts at line first, and the line after it."""
    rows = []
    number = first
    while number < last:
        line = lines[number]
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - "):
            if not rows:
                raise TableError(f"line {number + 1}: a cell before the first row")
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and line.strip() and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip():
            break
        number += 1
    while number > first and not lines[number - 1].strip():
        number -= 1
    return rows, number


def find_table(lines, title, header):
    """Body range and rows of the list-table in a section whose first row is header."""
    start, end = section_span(lines, title)
    for number in range(start, end):
        if not lines[number].startswith(".. list-table::"):
            continue
        body = number + 1
        while body < end and (lines[body].startswith("   :") or not lines[body].strip()):
            body += 1
        rows, after = table_rows(lines, body, end)
        if rows and rows[0] == list(header):
            return body, after, rows
    raise TableError(f"no list-table headed {', '.join(header)} in section '{title}'")


def format_rows(rows):
    text = []
    for row in rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return text


def replace_table(text, title, header, rows):
    """The document with the body of one list-table replaced by header and rows."""
    lines = text.split("\n")
    body, after, _ = find_table(lines, title, header)
    return "\n".join(lines[:body] + format_rows([list(header)] + rows) + lines[after:])


def read_table(text, title, header):
    _, _, rows = find_table(text.split("\n"), title, header)
    return rows[1:]


def changed_number(cell, step):
    """The cell's number raised by step, in the cell's own format."""
    found = re.fullmatch(r"(\d{1,3}(?:,\d{3})*|\d+)(\.\d+)?(.*)", cell)
    if not found:
        raise TableError(f"no number in the cell '{cell}'")
    whole, fraction, rest = found.groups()
    value = float(whole.replace(",", "") + (fraction or "")) + step
    decimals = len(fraction) - 1 if fraction else 0
    return f"{value:{',' if ',' in whole else ''}.{decimals}f}{rest}"


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a document with one list-table cell changed.")
    parser.add_argument("document")
    parser.add_argument("output")
    parser.add_argument("section")
    parser.add_argument("header", help="the table's first row, cells joined by ' | '")
    parser.add_argument("row", type=int, help="body row, from 0")
    parser.add_argument("column", type=int, help="column, from 0")
    parser.add_argument("value", help="new text, or +N to raise the cell's number by N")
    args = parser.parse_args()
    header = args.header.split(" | ")
    with open(args.document) as handle:
        text = handle.read()
    try:
        rows = read_table(text, args.section, header)
        cell = rows[args.row][args.column]
        rows[args.row][args.column] = changed_number(cell, float(args.value[1:])) if args.value.startswith("+") else args.value
    except (TableError, IndexError) as error:
        sys.exit(f"rst_tables: {args.document}: {error}")
    with open(args.output, "w") as handle:
        handle.write(replace_table(text, args.section, header, rows))
    print(f"rst_tables: {args.section}, row {args.row}, column {args.column}: {cell} became {rows[args.row][args.column]} in {args.output}")


if __name__ == "__main__":
    main()
