# Copy of a netlist in which the named outputs are inner wires

import argparse
import re
import sys

from netlist import TOKEN


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Port list of the module header
    tokens = []
    for match in TOKEN.finditer(text):
        if not match.group(0).startswith(("/*", "//")):
            tokens.append(match)
        if match.group(0) == ";":
            break
    start = next(index for index, match in enumerate(tokens) if match.group(0) == "module")
    end = len(tokens) - 1
    names = [match.group(0) for match in tokens[start + 3:end - 1] if match.group(0) != ","]
    missing = [port for port in arguments.ports if port not in names]
    if missing:
        print(f"remove_ports: no port {' '.join(missing)} in {arguments.netlist}", file=sys.stderr)
        return 1
    kept = [name for name in names if name not in arguments.ports]
    header = f"module {tokens[start + 1].group(0)}({', '.join(kept)});"
    body = text[tokens[end].end():]

    # Declarations
    for port in arguments.ports:
        pattern = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;")
        body, count = pattern.subn(lambda match: f"wire{match.group(1) or ''} {port};", body, count=1)
        if count != 1:
            print(f"remove_ports: no output declaration of {port}", file=sys.stderr)
            return 1

    with open(arguments.copy, "w") as handle:
        handle.write(text[:tokens[start].start()] + header + body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
