import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LAYERS = ["met1", "met2", "met3", "met4", "met5"]
SIDES = {
    "west": ["rx_*", "clk_rx", "rst_rx_n"],
    "east": ["tx_*", "clk_tx"],
    "north": ["ahb_*", "hclk", "hresetn", "clk_tmg", "rst_tmg_n", "evt_*"],
    "south": ["clk_core", "rst_core_n", "test_mode", "scan_*"],
}
MACROS = {
    "bp_ram_0": ("north", "east", "R0"),
    "bp_ram_1": ("north", "east", "R0"),
    "bp_ram_2": ("south", "east", "MX"),
    "bp_ram_3": ("south", "east", "MX"),
    "window_ram": ("north", "west", "MX"),
    "offset_ram": ("south", "west", "R0"),
    "integrator_ram": ("south", "west", "R0"),
}
TOLERANCE = 0.005


def flow_settings():
    settings = {}
    for line in (ROOT / "flow/config.tcl").read_text().splitlines():
        match = re.fullmatch(r"set (\w+) (\S+)", line.strip())
        if match:
            settings[match[1]] = match[2]
    return settings


def facts_from_database(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale]

    def tied(net):
        if net is None:
            return True
        return any(
            term.getInst().getMaster().getName().startswith("sky130_fd_sc_hd__conb")
            for term in net.getITerms()
            if term.isOutputSignal()
        )

    cells = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale / scale
        if master.isBlock():
            pins = []
            for term in inst.getITerms():
                if term.getMTerm().getSigType() in ("POWER", "GROUND"):
                    continue
                pin = {"name": term.getMTerm().getName(), "box": box(term.getBBox()), "tied": tied(term.getNet())}
                if pin["name"].startswith("dout"):
                    net = term.getNet()
                    loads = [load.getInst() for load in net.getITerms() if load.isInputSignal()] if net else []
                    pin["loads"] = [[load.getName(), *box(load.getBBox())] for load in loads]
                pins.append(pin)
            macros.append({"name": inst.getName(), "master": master.getName(), "orient": inst.getOrient(),
                           "box": box(inst.getBBox()), "pins": pins})
        elif "decap" not in master.getName() and master.getType() != "CORE_SPACER":
            cells += area

    ports = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                ports.append({"name": term.getName(), "layer": shape.getTechLayer().getName(), "box": box(shape)})

    flop_count = sum(1 for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None)
    chains = []
    for term in block.getBTerms():
        if not term.getName().startswith("scan_in"):
            continue
        flops = []
        net = term.getNet()
        end = None
        while net is not None and len(flops) <= flop_count:
            loads, outputs = scan_loads(net)
            if len(loads) + len(outputs) > 1:
                end = f"a fork at {net.getName()}"
                break
            if outputs:
                end = outputs[0]
                break
            if not loads:
                break
            inst = loads[0]
            domain, falling = clock_of(inst)
            flops.append({"name": inst.getName().replace("\\", ""), "domain": domain, "falling": falling,
                          "first_stage": re.search(r"(^|\.)stage1(\$|$)", inst.getName()) is not None})
            net = inst.findITerm("Q").getNet()
        if flops:
            chains.append({"port": term.getName(), "end": end, "flops": flops})
    row = block.getRows()[0].getSite()
    return {
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "row_height": row.getHeight() / scale,
        "cell_area": cells,
        "macros": macros,
        "ports": ports,
        "scan": {"flops": flop_count, "chains": chains},
    }


def is_buffer(inst):
    return re.search(r"__(clk)?buf_|__dlygate", inst.getMaster().getName()) is not None


def scan_loads(net):
    """The scan inputs and scan output ports that a net reaches, through buffers."""
    loads, ports = [], []
    nets = [net]
    while nets:
        net = nets.pop()
        ports += [port.getName() for port in net.getBTerms() if port.getName().startswith("scan_out")]
        for term in net.getITerms():
            if term.isOutputSignal():
                continue
            inst = term.getInst()
            if term.getMTerm().getName() == "SCD":
                loads.append(inst)
            elif is_buffer(inst) and (output := inst.findITerm("X")) is not None and output.getNet() is not None:
                nets.append(output.getNet())
    return loads, ports


def clock_of(inst):
    """The clock port of a flop, followed back through clock gates, buffers and inverters, and its edge."""
    pin = inst.findITerm("CLK")
    falling = pin is None
    if falling:
        pin = inst.findITerm("CLK_N")
    net = pin.getNet()
    for _ in range(64):
        if net is None:
            return None, falling
        if net.getBTerms():
            return net.getBTerms()[0].getName(), falling
        drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None, falling
        master = drivers[0].getMaster().getName()
        if not re.search(r"__(clk)?(buf|inv|dlygate)|__s?dlclkp", master):
            return None, falling
        falling ^= "inv" in master
        term = drivers[0].findITerm("CLK") or drivers[0].findITerm("A")
        net = term.getNet()
    return None, falling


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def port_of(pin):
    match = re.fullmatch(r"[a-z]+?([01])(\[\d+\])?", pin)
    return int(match[1]) if match else None


def edge_of(pin, box):
    x0, y0, x1, y1 = pin
    distances = {"west": abs(x0 - box[0]), "east": abs(x1 - box[2]), "south": abs(y0 - box[1]), "north": abs(y1 - box[3])}
    return min(distances, key=distances.get)


def side_of(port, die):
    x0, y0, x1, y1 = port["box"]
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)


def clearance(edge, box, core, others):
    x0, y0, x1, y1 = box
    if edge in ("north", "south"):
        gaps = [core[3] - y1 if edge == "north" else y0 - core[1]]
        for other in others:
            if other[0] < x1 and other[2] > x0:
                gap = other[1] - y1 if edge == "north" else y0 - other[3]
                if gap >= 0:
                    gaps.append(gap)
    else:
        gaps = [core[2] - x1 if edge == "east" else x0 - core[0]]
        for other in others:
            if other[1] < y1 and other[3] > y0:
                gap = other[0] - x1 if edge == "east" else x0 - other[2]
                if gap >= 0:
                    gaps.append(gap)
    return min(gaps), gaps[0]


def check(facts, settings, limits):
    failures = []
    notes = []
    core = facts["core"]
    die = facts["die"]
    center_x = (core[0] + core[2]) / 2
    center_y = (core[1] + core[3]) / 2
    channel = float(settings["macro_channel"])
    row_height = facts["row_height"]

    # utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    utilization = 100 * (facts["cell_area"] + macro_area) / core_area
    target = 100 * float(settings["target_utilization"])
    if not target - 8 <= utilization <= target + 1:
        failures.append(f"utilization {utilization:.1f}% is outside {target - 8:.0f} to {target + 1:.0f}%")
    else:
        notes.append(f"utilization {utilization:.1f}% (target {target:.0f}% when routed)")

    # macros
    pitch = float(settings["macro_grid_pitch"])
    offset = float(settings["macro_grid_offset"])
    north_gap = float(settings["macro_north_pin_gap"])
    seen = set()
    for macro in facts["macros"]:
        name = macro["name"]
        box = macro["box"]
        role = next((key for key in MACROS if key in name), None)
        if role is None:
            failures.append(f"{name}: not a macro of the floorplan")
            continue
        seen.add(role)
        row, half, orient = MACROS[role]
        here_row = "north" if (box[1] + box[3]) / 2 > center_y else "south"
        here_half = "east" if (box[0] + box[2]) / 2 > center_x else "west"
        if (here_row, here_half) != (row, half):
            failures.append(f"{name}: in the {here_row}-{here_half} quarter, planned {row}-{half}")
        if macro["orient"] != orient:
            failures.append(f"{name}: orientation {macro['orient']}, planned {orient}")
        if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE or box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE:
            failures.append(f"{name}: outside the core")
        enabled = {port_of(pin["name"]) for pin in macro["pins"] if pin["name"].startswith("csb") and not pin["tied"]}
        used_edges = {edge_of(pin["box"], box) for pin in macro["pins"] if port_of(pin["name"]) in enabled}

        # a top edge with used pins ends just below a routing cell boundary, any other on the macro grid
        edge_offset = pitch - north_gap if "north" in used_edges else offset
        steps = (box[3] - edge_offset) / pitch
        if abs(steps - round(steps)) * pitch > TOLERANCE:
            failures.append(f"{name}: top edge {box[3]:.3f} is off the {pitch} um grid at {edge_offset:.1f} um")
        others = [other["box"] for other in facts["macros"] if other is not macro]
        for edge in ("north", "south", "east", "west"):
            gap, to_core = clearance(edge, box, core, others)
            if edge in used_edges and gap < channel - TOLERANCE:
                failures.append(f"{name}: {gap:.2f} um in front of its used pins on the {edge} edge, under the {channel:.0f} um channel")
            if row_height <= to_core < channel - TOLERANCE and gap == to_core:
                failures.append(f"{name}: {to_core:.2f} um from the core edge on the {edge}, neither flush nor a channel")
    # read capture flops in front of the read-data pins
    reach = float(settings["sram_capture_reach"])
    farthest = 0.0
    for macro in facts["macros"]:
        for pin in macro["pins"]:
            if not pin["name"].startswith("dout"):
                continue
            if "loads" not in pin:
                failures.append(f"{macro['name']}/{pin['name']}: no loads in the facts")
                continue
            x = (pin["box"][0] + pin["box"][2]) / 2
            y = (pin["box"][1] + pin["box"][3]) / 2
            for name, x0, y0, x1, y1 in pin["loads"]:
                distance = abs((x0 + x1) / 2 - x) + abs((y0 + y1) / 2 - y)
                farthest = max(farthest, distance)
                if distance > reach:
                    failures.append(f"{macro['name']}/{pin['name']}: load {name} at {distance:.1f} um, beyond {reach:.0f} um")
    notes.append(f"SRAM read data: farthest load {farthest:.1f} um from its pin (at most {reach:.0f} um)")

    for role in MACROS:
        if role not in seen:
            failures.append(f"{role}: missing")

    # pins
    north_row = [m["box"] for m in facts["macros"] if (m["box"][1] + m["box"][3]) / 2 > center_y]
    south_row = [m["box"] for m in facts["macros"] if (m["box"][1] + m["box"][3]) / 2 <= center_y]
    for port in facts["ports"]:
        x0, y0, x1, y1 = port["box"]
        side = side_of(port, die)
        planned = next((key for key, patterns in SIDES.items() if matches(port["name"], patterns)), None)
        if planned is None:
            failures.append(f"{port['name']}: no interface")
        elif side != planned:
            failures.append(f"{port['name']}: on the {side} edge, planned {planned}")
        if LAYERS.index(port["layer"]) > LAYERS.index(settings["max_routing_layer"]):
            failures.append(f"{port['name']}: on {port['layer']}, above {settings['max_routing_layer']}")
        along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
        if side in ("west", "east"):
            half = [b for b in north_row + south_row if ((b[0] + b[2]) / 2 > center_x) == (side == "east")]
            low = max(b[3] for b in half if b in south_row)
            high = min(b[1] for b in half if b in north_row)
            if not low <= along <= high:
                failures.append(f"{port['name']}: at {along:.1f} um, outside the band from {low:.1f} to {high:.1f} um")
        else:
            row = north_row if side == "north" else south_row
            if any(b[0] <= along <= b[2] for b in row):
                failures.append(f"{port['name']}: at {along:.1f} um, beside a macro on the {side} edge")

    for side, clock, pattern, width in (("west", "clk_rx", r"rx_iq\[(\d+)\]|rx_mark\[(\d+)\]", 16),
                                        ("east", "clk_tx", r"tx_(?:amp|phase)\[(\d+)\]|tx_valid\[(\d+)\]", 16)):
        placed = sorted(((p["box"][1] + p["box"][3]) / 2, p["name"]) for p in facts["ports"]
                        if matches(p["name"], SIDES[side]) and side_of(p, die) == side)
        if not placed:
            continue
        groups = []
        for _, name in placed:
            match = re.fullmatch(pattern, name)
            if match:
                groups.append(int(match[1]) // width if match[1] else int(match[2]))
        if groups != sorted(groups):
            failures.append(f"{side} pins are not grouped by lane or group")
        middle = (placed[0][0] + placed[-1][0]) / 2
        span = placed[-1][0] - placed[0][0]
        position = next((along for along, name in placed if name == clock), None)
        if position is None or abs(position - middle) > 0.1 * span:
            failures.append(f"{clock}: not in the middle of the {side} pins")

    # routing layers
    top = limits.get("routing", {}).get("top_layer")
    if top is None:
        failures.append("the limits give no routing top layer")
    elif settings["max_routing_layer"] != top:
        failures.append(f"the flow routes up to {settings['max_routing_layer']}, the limits up to {top}")

    # scan
    chains = facts["scan"]["chains"]
    if not chains:
        notes.append(f"scan: {facts['scan']['flops']} scan flops, no chain stitched yet, so chains are not judged")
    else:
        failures += check_chains(chains, facts, settings)
        lengths = sorted(len(chain["flops"]) for chain in chains)
        notes.append(f"scan: {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops")
    return failures, notes


def check_chains(chains, facts, settings):
    failures = []
    longest = int(settings["scan_max_length"])
    ports = {port["name"] for port in facts["ports"] if port["name"].startswith("scan_in")}
    if len(chains) != len(ports):
        failures.append(f"scan: {len(chains)} chains for {len(ports)} scan inputs")
    if len(ports) < math.ceil(facts["scan"]["flops"] / longest):
        failures.append(f"scan: {len(ports)} chains cannot hold {facts['scan']['flops']} flops at {longest} a chain")
    names = [flop["name"] for chain in chains for flop in chain["flops"]]
    if len(names) != facts["scan"]["flops"] or len(set(names)) != len(names):
        failures.append(f"scan: chains hold {len(names)} flop places ({len(set(names))} distinct) for {facts['scan']['flops']} scan flops")
    for chain in chains:
        port = chain["port"]
        flops = chain["flops"]
        if len(flops) > longest:
            failures.append(f"scan: {port} has {len(flops)} flops, over {longest}")
        domains = {flop["domain"] for flop in flops}
        if len(domains) != 1 or None in domains:
            failures.append(f"scan: {port} runs through the clock domains {sorted(map(str, domains))}")
        edges = [flop["falling"] for flop in flops]
        if edges != sorted(edges, reverse=True):
            failures.append(f"scan: {port} has a falling-edge flop after a rising-edge one")
        if flops[-1]["first_stage"]:
            failures.append(f"scan: {port} ends on the synchronizer first stage {flops[-1]['name']}")
        if chain["end"] != port.replace("scan_in", "scan_out"):
            failures.append(f"scan: {port} ends at {chain['end']}, not at its own scan output")
    return failures


def compare_chain_file(path, chains):
    """The chain order written by the stitching stage, against the chains traced in the database."""
    failures = []
    listed = {}
    for line in Path(path).read_text().splitlines():
        port, domain, length, *names = line.split()
        listed[port] = (domain, int(length), names)
    traced = {chain["end"] or chain["port"]: chain for chain in chains}
    if sorted(listed) != sorted(traced):
        failures.append(f"{path}: lists {len(listed)} chains, the database has {len(traced)}")
    for port, (domain, length, names) in listed.items():
        chain = traced.get(port)
        if chain is None:
            continue
        if length != len(names) or names != [flop["name"] for flop in chain["flops"]]:
            failures.append(f"{path}: the order of {port} differs from the database")
        if domain != chain["flops"][-1]["domain"]:
            failures.append(f"{path}: {port} is listed in {domain}, traced in {chain['flops'][-1]['domain']}")
    return failures


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_floorplan.py DATABASE.odb|FACTS.json [--facts OUT.json] [--chains CHAINS.txt]")
    source = Path(sys.argv[1])
    if not source.exists():
        sys.exit(f"{source}: no such file")
    facts = json.loads(source.read_text()) if source.suffix == ".json" else facts_from_database(source)
    if "--facts" in sys.argv:
        Path(sys.argv[sys.argv.index("--facts") + 1]).write_text(json.dumps(facts, indent=1) + "\n")
    with open(ROOT / "signoff/llrf.limits.toml", "rb") as stream:
        limits = tomllib.load(stream)
    failures, notes = check(facts, flow_settings(), limits)
    if "--chains" in sys.argv:
        path = Path(sys.argv[sys.argv.index("--chains") + 1])
        if not path.exists():
            failures.append(f"{path}: no such file")
        elif not facts["scan"]["chains"]:
            failures.append(f"{path}: given, but the database has no stitched chain")
        else:
            failures += compare_chain_file(path, facts["scan"]["chains"])
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {len(failures)} failures")
    sys.exit(1 if failures else 0)


main()
