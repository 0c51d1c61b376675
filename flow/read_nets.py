"""SRAM read-data nets at global route, against the clock stage.

Each used read-data pin drives one capture flop, or one gate in front of such a flop, placed
beside the pin (specification, Floorplan). No repair of load, slew or timing should touch
these nets, so every read-data net of the global-route database must still reach exactly the
cells that it reached in the clock stage's database, antenna diodes apart. The SRAM views
give their read-data pins no diffusion area, so the antenna repair may put a diode on such a
net; the diodes are counted and named in the report, and do not fail it. The report also
gives, for the nets with the longest routing guides (summed over the guides of every
layer), the routing cells that the guides cover in the plane, against the distance between
the pin and its farthest load.

    openroad -no_splash -exit -python flow/read_nets.py CTS_DB GR_DB [--report FILE]
    openroad -no_splash -exit -python flow/read_nets.py --break GR_DB BAD_DB

The first form exits 1 when a net differs, when a database has no read-data net or
when a net has no guides. The second writes a copy of GR_DB with one buffer put in front of
the first read-data net's load, which the first form must reject.
"""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def cell_pitch():
    """The global router's cell pitch in um, as the floorplan takes it (flow/config.tcl)."""
    text = (ROOT / "flow/config.tcl").read_text()
    match = re.search(r"^set macro_grid_pitch (\S+)$", text, re.M)
    if match is None:
        sys.exit("read_nets: no macro_grid_pitch in flow/config.tcl")
    return float(match[1])


def read(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"read_nets: no block in {path}")
    return db, chip.getBlock()


def read_pins(block):
    """Every used SRAM read-data pin, by name, with its net."""
    pins = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for term in inst.getITerms():
            net = term.getNet()
            if not term.getMTerm().getName().startswith("dout") or net is None:
                continue
            if not any(load.isInputSignal() for load in net.getITerms()):
                continue
            pins[f"{inst.getName()}/{term.getMTerm().getName()}"] = (term, net)
    return pins


def is_diode(term):
    return term.getInst().getMaster().getName().startswith("sky130_fd_sc_hd__diode")


def loads(net):
    return sorted(f"{term.getInst().getName()}/{term.getMTerm().getName()}"
                  for term in net.getITerms() if term.isInputSignal() and not is_diode(term))


def diodes(net):
    return sorted(term.getInst().getName() for term in net.getITerms() if is_diode(term))


def check(cts_path, gr_path, report_path):
    _, cts = read(cts_path)
    _, routed = read(gr_path)
    scale = routed.getDbUnitsPerMicron()
    pitch = round(cell_pitch() * scale)
    before = read_pins(cts)
    after = read_pins(routed)
    lines = []
    failures = []
    diode_nets = []
    if not before or not after:
        failures.append(f"no read-data nets ({len(before)} in {cts_path}, {len(after)} in {gr_path})")
    for name in sorted(set(before) | set(after)):
        if name not in after:
            failures.append(f"{name}: drives nothing at global route")
            continue
        if name not in before:
            failures.append(f"{name}: drives nothing at the clock stage")
            continue
        was, now = loads(before[name][1]), loads(after[name][1])
        if was != now:
            failures.append(f"{name}: drives {' '.join(now)} at global route, {' '.join(was)} at the clock stage")
        term, net = after[name]
        if diodes(net):
            diode_nets.append(f"{name} ({' '.join(diodes(net))})")
        guides = list(net.getGuides())
        length = sum(max(guide.getBox().dx(), guide.getBox().dy()) for guide in guides) / scale
        if not guides:
            failures.append(f"{name}: no routing guides")
        cells = set()
        for guide in guides:
            box = guide.getBox()
            for x in range(box.xMin() // pitch, (box.xMax() - 1) // pitch + 1):
                for y in range(box.yMin() // pitch, (box.yMax() - 1) // pitch + 1):
                    cells.add((x, y))
        x, y = term.getAvgXY()[1:]
        apart = max((abs(load.getAvgXY()[1] - x) + abs(load.getAvgXY()[2] - y)
                     for load in net.getITerms() if load.isInputSignal() and not is_diode(load)), default=0) / scale
        lines.append((length, name, net.getName(), len(cells) * pitch / scale, apart))
    lines.sort(reverse=True)
    out = [f"read-data nets: {len(after)} at global route, {len(before)} at the clock stage, "
           f"{len(failures)} failing"]
    if lines:
        out.append(f"longest read-data net: {lines[0][0]:.1f} um of guides, {lines[0][1]}")
    farthest = max(lines, key=lambda line: line[4])
    out.append(f"farthest load: {farthest[4]:.1f} um from its pin, {farthest[1]} (pin to pin, in x plus y)")
    out.append("  guides (um)  cells covered (um)  pins apart (um)  pin")
    out += [f"  {length:11.1f}  {covered:18.1f}  {apart:15.1f}  {name}" for length, name, net, covered, apart in lines[:10]]
    out.append(f"antenna diodes on {len(diode_nets)} read-data nets")
    out += [f"  diode: {entry}" for entry in diode_nets]
    out += [f"FAIL {failure}" for failure in failures]
    text = "\n".join(out) + "\n"
    print(text, end="")
    if report_path:
        with open(report_path, "w") as stream:
            stream.write(text)
    return 1 if failures else 0


def break_database(gr_path, bad_path):
    import odb

    db, block = read(gr_path)
    pins = read_pins(block)
    if not pins:
        sys.exit(f"read_nets: no read-data net in {gr_path} to break")
    name = sorted(pins)[0]
    _, net = pins[name]
    load = next(term for term in net.getITerms() if term.isInputSignal())
    master = db.findMaster("sky130_fd_sc_hd__buf_2")
    if master is None:
        sys.exit("read_nets: no sky130_fd_sc_hd__buf_2 master")
    buffer = odb.dbInst_create(block, master, "read_nets_bad_buffer")
    buffered = odb.dbNet_create(block, "read_nets_bad_net")
    load.disconnect()
    load.connect(buffered)
    buffer.findITerm("A").connect(net)
    buffer.findITerm("X").connect(buffered)
    odb.write_db(db, str(bad_path))
    print(f"read_nets: {name} now drives read_nets_bad_buffer in {bad_path}")
    return 0


def main(argv):
    if len(argv) == 4 and argv[1] == "--break":
        return break_database(argv[2], argv[3])
    report = None
    if "--report" in argv:
        index = argv.index("--report")
        report = argv[index + 1]
        argv = argv[:index] + argv[index + 2:]
    if len(argv) != 3:
        sys.exit(__doc__)
    return check(argv[1], argv[2], report)


sys.exit(main(sys.argv))
