#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trace_table.py  Difference trace of the equivalence checker as a table
# ----------------------------------------------------------------------------
import re
import sys
from collections import defaultdict


def read_vcd(path):
    codes = defaultdict(list)
    scope = []
    times = []
    values = {}
    changes = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                parts = line.split()
                codes[parts[3]].append(".".join(scope + [parts[4]]))
            elif line.startswith("#"):
                if times:
                    changes.append(dict(values))
                times.append(int(line[1:]))
            elif line and line[0] in "01xz" and times:
                values[line[1:]] = line[0]
            elif line and line[0] == "b" and times:
                value, code = line[1:].split()
                values[code] = value
    changes.append(dict(values))
    return codes, times, changes


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: trace_table.py TRACE.vcd [SCOPE]")
    wanted = sys.argv[2] if len(sys.argv) > 2 else None
    codes, times, frames = read_vcd(sys.argv[1])

    # Bits gathered into buses, per scope
    buses = defaultdict(dict)
    for code, names in codes.items():
        for name in names:
            match = re.match(r"(.*)\[(\d+)\]$", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
            if wanted and not base.startswith(wanted + "."):
                continue
            # Unnamed nets of the reference say nothing to a reader.
            if base.rsplit(".", 1)[-1][:1] in "_$":
                continue
            buses[base][bit] = code

    previous = {}
    for frame, values in zip(times, frames):
        shown = []
        for base in sorted(buses):
            bits = buses[base]
            text = "".join(values.get(bits[b], "x") for b in sorted(bits, reverse=True))
            value = text if "x" in text or len(text) == 1 else f"{int(text, 2):x}"
            if previous.get(base) != value:
                shown.append(f"{base}={value}")
            previous[base] = value
        print(f"frame {frame}: " + " ".join(shown))


if __name__ == "__main__":
    main()
