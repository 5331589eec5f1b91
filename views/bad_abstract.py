#!/usr/bin/env python3
"""A copy of a Liberty abstract with the delay tables of one arc scaled, for the timing check's failing case."""
import re
import sys


def block_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def scale_values(group, factor):
    def number(found):
        return f"{float(found.group(0)) * factor:.2f}"

    def scale(found):
        return found.group(1) + re.sub(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", number, found.group(2)) + found.group(3)

    def table(found):
        return re.sub(r'(values\s*\(\s*")(.*?)("\s*\))', scale, found.group(0), flags=re.S)

    return re.sub(r"\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{.*?\}", table, group, flags=re.S)


def main():
    if len(sys.argv) != 6:
        print("usage: bad_abstract.py LIB OUT PIN RELATED_PIN FACTOR", file=sys.stderr)
        return 1
    source, out, pin, related, factor = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not match:
        print(f"{source}: no pin {pin}", file=sys.stderr)
        return 1
    pin_end = block_end(text, match.start())
    body = text[match.start():pin_end]
    scaled = 0
    pieces = []
    position = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        end = block_end(body, timing.start())
        group = body[timing.start():end]
        if re.search(r'related_pin\s*:\s*"?%s"?\s*;' % re.escape(related), group) and "cell_rise" in group:
            pieces += [body[position:timing.start()], scale_values(group, float(factor))]
            position = end
            scaled += 1
    if not scaled:
        print(f"{source}: no delay arc from {related} to {pin}", file=sys.stderr)
        return 1
    pieces.append(body[position:])
    with open(out, "w") as handle:
        handle.write(text[:match.start()] + "".join(pieces) + text[pin_end:])
    print(f"{out}: {scaled} timing groups from {related} to {pin} scaled by {factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
