#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tie_bit_constant.py  Netlist copy with one revision bit built as a constant
# ----------------------------------------------------------------------------
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: tie_bit_constant.py NETLIST_IN NETLIST_OUT BIT")
    source, target, bit = sys.argv[1], sys.argv[2], int(sys.argv[3])
    text = open(source).read()

    # The tie in use is the one whose net is read elsewhere.
    for kind, pin, value in (("lo", "L", "1'b0"), ("hi", "H", "1'b1")):
        name = re.escape(f"\\u_apb_regs.gen_metal_revision[{bit}].u_tie.u_tie_{kind}")
        match = re.search(name + r"\s+\(\s*\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", text)
        if not match:
            sys.exit(f"tie_bit_constant: no u_tie_{kind} of bit {bit} in {source}")
        net = match.group(1).strip()
        loads = re.compile(r"\.(?!" + pin + r"\()(\w+)\(\s*" + re.escape(net) + r"(?=[\s)])\s*\)")
        changed, count = loads.subn(lambda found: f".{found.group(1)}({value})", text)
        if count:
            open(target, "w").write(changed)
            print(f"tie_bit_constant: bit {bit}, {count} pins moved off {net} onto {value}")
            return
    sys.exit(f"tie_bit_constant: no load of bit {bit} in {source}")


if __name__ == "__main__":
    main()
