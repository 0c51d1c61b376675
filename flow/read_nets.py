"""SRAM read-data nets at global route, against the clock stage.

Each used read-data pin drives one capture flop, or one gate in front of such a flop, placed
beside the pin (specification, Floorplan). No repair should touch these nets, so every
read-data net of the global-route database must still reach exactly the cells that it
reached in the clock stage's database. The report gives, for each net, the summed length of
its routing guides, and the longest of them.

    openroad -no_splash -exit -python flow/read_nets.py CTS_DB GR_DB [--report FILE]
    openroad -no_splash -exit -python flow/read_nets.py --break GR_DB BAD_DB

The first form exits 1 when a net differs, when a database has no read-data net or
when a net has no guides. The second writes a copy of GR_DB with one buffer put in front of
the first read-data net's load, which the first form must reject.
"""

import sys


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


def loads(net):
    return sorted(f"{term.getInst().getName()}/{term.getMTerm().getName()}"
                  for term in net.getITerms() if term.isInputSignal())


def check(cts_path, gr_path, report_path):
    _, cts = read(cts_path)
    _, routed = read(gr_path)
    scale = routed.getDbUnitsPerMicron()
    before = read_pins(cts)
    after = read_pins(routed)
    lines = []
    failures = []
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
        guides = list(net.getGuides())
        length = sum(max(guide.getBox().dx(), guide.getBox().dy()) for guide in guides) / scale
        if not guides:
            failures.append(f"{name}: no routing guides")
        lines.append((length, name, net.getName()))
    lines.sort(reverse=True)
    out = [f"read-data nets: {len(after)} at global route, {len(before)} at the clock stage, "
           f"{len(failures)} failing"]
    if lines:
        out.append(f"longest read-data net: {lines[0][0]:.1f} um of guides, {lines[0][1]}")
    out += [f"  {length:8.1f} um  {name}  ({net})" for length, name, net in lines[:10]]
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
