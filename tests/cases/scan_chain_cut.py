#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chain_cut.py  Netlist copy with one scan flop bypassed
# ----------------------------------------------------------------------------
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
PASS_CELLS = re.compile(r"^(BUF|HB|INV)")


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        instances.append({"cell": match.group(1), "name": match.group(2),
                          "pins": pins, "span": match.span(3)})
    return instances


def scan_input_of(net, loads):
    """Follow a net through buffers and inverters to the SI pin it reaches."""
    seen = set()
    while net not in seen:
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if instance["cell"].startswith("SDFH") and pin == "SI":
                return instance
        passing = [instance for instance, pin in loads.get(net, [])
                   if PASS_CELLS.match(instance["cell"]) and pin == "A"]
        if len(passing) != 1:
            return None
        net = passing[0]["pins"]["Y"]
    return None


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: scan_chain_cut.py NETLIST_IN NETLIST_OUT [CHAIN]")
    source, target = sys.argv[1], sys.argv[2]
    chain = int(sys.argv[3]) if len(sys.argv) == 4 else 3
    text = open(source).read()

    # Loads of every net
    loads = {}
    for instance in read_instances(text):
        for pin, net in instance["pins"].items():
            loads.setdefault(net, []).append((instance, pin))

    head = scan_input_of(f"scan_in[{chain}]", loads)
    if head is None:
        sys.exit(f"scan_chain_cut: no scan flop found behind scan_in[{chain}]")
    second = scan_input_of(head["pins"]["QN"], loads)
    if second is None:
        sys.exit(f"scan_chain_cut: no scan flop found behind {head['name']}")

    # Rewire the second flop's SI to the head's SI net
    start, end = second["span"]
    body = text[start:end]
    old = f".SI({second['pins']['SI']})"
    new = f".SI({head['pins']['SI']})"
    if body.count(old) != 1:
        sys.exit(f"scan_chain_cut: SI of {second['name']} not found once")
    text = text[:start] + body.replace(old, new) + text[end:]
    open(target, "w").write(text)
    print(f"chain {chain}: {second['name']} SI moved from {second['pins']['SI']} "
          f"to {head['pins']['SI']}, bypassing {head['name']}")


if __name__ == "__main__":
    main()
