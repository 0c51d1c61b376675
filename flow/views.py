import os
import re
import sys

macros = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
source = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros")
target = sys.argv[1]
os.makedirs(target, exist_ok=True)

# liberty without the 0.04 ns input limit
for macro in macros:
    with open(f"{source}/lib/{macro}_TT_1p8V_25C.lib") as lib:
        text = lib.read()
    text, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    if count == 0:
        sys.exit(f"{macro}: no 0.04 ns max_transition found")
    with open(f"{target}/{macro}.lib", "w") as lib:
        lib.write(text)

# lef with gate area on every input
for macro in macros:
    with open(f"{source}/lef/{macro}.lef") as lef:
        text = lef.read()
    text = text.replace("VERSION 5.4 ;", "VERSION 5.7 ;", 1).replace("NAMESCASESENSITIVE ON ;\n", "", 1)
    text, count = re.subn(r"(\n(\s*)DIRECTION INPUT ;)", r"\1\n\2ANTENNAGATEAREA 0.06 ;", text)
    if count == 0:
        sys.exit(f"{macro}: no input pins found")
    with open(f"{target}/{macro}.lef", "w") as lef:
        lef.write(text)
