import os
import re
from pathlib import Path

SRAMS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]


def kit():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SystemExit("PDK_ROOT is not set")
    return Path(root) / "sky130A/libs.ref"


def model_files(work):
    """Cell models from the PDK, and run-time copies of the SRAM models that Icarus can elaborate."""
    cells = kit() / "sky130_fd_sc_hd/verilog"
    files = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    work.mkdir(parents=True, exist_ok=True)

    # Icarus takes mem[addr] in the read messages for a scope until mem is declared, so the
    # copy declares mem ahead of its use and turns the messages off.
    for name in SRAMS:
        source = kit() / f"sky130_sram_macros/verilog/{name}.v"
        text = source.read_text()
        declaration = re.search(r"^\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\s*$", text, re.M)
        anchor = re.search(r"^\s*output \[DATA_WIDTH-1:0\] dout1;\s*$", text, re.M)
        verbose = re.search(r"parameter VERBOSE = 1 ;", text)
        if not (declaration and anchor and verbose):
            raise SystemExit(f"{source}: the SRAM model no longer has the expected form")
        text = text.replace(declaration[0], "\n")
        text = text.replace(anchor[0], anchor[0] + "\n" + declaration[0].strip("\n"))
        text = text.replace(verbose[0], "parameter VERBOSE = 0 ;")
        copy = work / f"{name}.v"
        copy.write_text(text)
        files.append(copy)
    for path in files:
        if not path.exists():
            raise SystemExit(f"{path}: missing")
    return [str(path) for path in files]
