#!/usr/bin/env python3
"""Put the cells of the synthesis views back into a netlist.

With clock gating on, gatesyn reads the clock multiplexers as one buffer and
the reset synchronizers as black boxes (tools/views). This writes each back as
the cells that the RTL instantiates, under the names that a flat synthesis
gives them, and fails on a view that it does not find exactly once or that is
left over. The synchronizers' constant input comes from a tie cell of their
own (u_clock_reset.u_view_tie_hi).

Usage: expand_views.py VIEWS_NETLIST NETLIST
"""
import re
import sys

MUXES = ("u_clock_reset.u_mux_core", "u_clock_reset.u_mux_apb")
SYNCS = ("u_clock_reset.u_sync_phase", "u_clock_reset.u_sync_div4",
         "u_clock_reset.u_sync_div2", "u_clock_reset.u_sync_core",
         "u_clock_reset.u_sync_apb")
TIE_CELL = "u_clock_reset.u_view_tie_hi"
TIE_NET = "u_clock_reset.view_tie_high"


def fail(message):
    sys.exit(f"expand_views: {message}")


def instance(text, cell, name):
    pattern = re.compile(r"^  %s \\%s  \((.*?)\n  \);\n" % (re.escape(cell), re.escape(name)),
                         re.S | re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail(f"{cell} {name} found {len(found)} times")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found[0].group(1)))
    return found[0], {pin: net.strip() for pin, net in pins.items()}


def escaped(name):
    return "\\" + name + " "


def main(source, target):
    text = open(source).read()
    # The synchronizers get a tie of their own, so that no tie of synthesis,
    # of a spare group or of the ID register is shared with them.
    for name in (TIE_CELL, TIE_NET):
        if escaped(name) in text:
            fail(f"{name} is already in the netlist")
    high = escaped(TIE_NET)
    wires = [high]
    extra = [f"  TIEHIx1_ASAP7_75t_R {escaped(TIE_CELL)} (\n    .H({high})\n  );\n"]
    for mux in MUXES:
        match, pins = instance(text, "BUFx2_ASAP7_75t_R", mux + ".u_view")
        select_n = escaped(mux + ".select_n")
        wires.append(select_n)
        cells = (f"  INVx1_ASAP7_75t_R \\{mux}.u_select_inv  (\n    .Y({select_n}),\n    .A(scan_mode)\n  );\n"
                 f"  AO22x2_ASAP7_75t_R \\{mux}.u_and_or  (\n    .Y({pins['Y']}),\n    .A1({pins['A']}),\n"
                 f"    .A2({select_n}),\n    .B1(scan_clk),\n    .B2(scan_mode)\n  );\n")
        text = text[:match.start()] + cells + text[match.end():]
    for sync in SYNCS:
        match, pins = instance(text, "cell_sync_reset", sync)
        first_n = escaped(sync + ".first_n")
        wires.append(first_n)
        cells = (f"  DFFASRHQNx1_ASAP7_75t_R \\{sync}.u_first  (\n    .QN({first_n}),\n    .CLK({pins['clk']}),\n"
                 f"    .D({high}),\n    .RESETN({pins['rst_n_async']}),\n    .SETN({high})\n  );\n"
                 f"  DFFASRHQNx1_ASAP7_75t_R \\{sync}.u_second  (\n    .QN({pins['q_n']}),\n    .CLK({pins['clk']}),\n"
                 f"    .D({first_n}),\n    .RESETN({high}),\n    .SETN({pins['rst_n_async']})\n  );\n")
        text = text[:match.start()] + cells + text[match.end():]
    if "cell_sync_reset" in text or ".u_view" in text:
        fail("a view is left in the netlist")
    first_wire = re.search(r"^  wire ", text, re.M)
    if not first_wire:
        fail("no wire declarations")
    declared = "".join(f"  wire {wire};\n" for wire in wires)
    text = text[:first_wire.start()] + declared + text[first_wire.start():]
    if extra:
        end = text.rindex("endmodule")
        text = text[:end] + "".join(extra) + text[end:]
    open(target, "w").write(text)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: expand_views.py VIEWS_NETLIST NETLIST")
    main(sys.argv[1], sys.argv[2])
