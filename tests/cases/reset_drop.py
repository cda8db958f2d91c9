#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_drop.py  RTL copy with the reset of pslverr removed
# ----------------------------------------------------------------------------
import os
import sys

UNIT       = "apb_regs.sv"
RESET_LINE = "      pslverr <= 1'b0;\n"
BRANCH     = "    if (rst_apb) begin\n"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: reset_drop.py FILE_LIST OUT_DIR")
    file_list, out_dir = sys.argv[1], sys.argv[2]
    os.makedirs(out_dir, exist_ok=True)

    # Unit copy without the reset assignment
    sources = [line.strip() for line in open(file_list) if line.strip()]
    originals = [path for path in sources if os.path.basename(path) == UNIT]
    if len(originals) != 1:
        sys.exit(f"reset_drop: {UNIT} is listed {len(originals)} times in {file_list}")
    text = open(originals[0]).read()
    branch = text.find(BRANCH)
    line = text.find(RESET_LINE, branch)
    if branch < 0 or line < 0 or text.find("end else begin", branch) < line:
        sys.exit(f"reset_drop: no reset of pslverr found in {originals[0]}")
    copy = os.path.join(out_dir, UNIT)
    open(copy, "w").write(text[:line] + text[line + len(RESET_LINE):])

    # File list with the copy in place of the unit
    with open(os.path.join(out_dir, "files.f"), "w") as handle:
        for path in sources:
            handle.write((copy if path == originals[0] else path) + "\n")
    print(f"{originals[0]}: reset of pslverr removed in {copy}")


if __name__ == "__main__":
    main()
