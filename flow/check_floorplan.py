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
                pins.append({"name": term.getMTerm().getName(), "box": box(term.getBBox()), "tied": tied(term.getNet())})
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

    chains = []
    for term in block.getBTerms():
        if not term.getName().startswith("scan_in"):
            continue
        length = 0
        net = term.getNet()
        while net is not None:
            loads = [load for load in net.getITerms() if load.getMTerm().getName() == "SCD"]
            if not loads:
                break
            length += 1
            net = loads[0].getInst().findITerm("Q").getNet()
        if length:
            chains.append(length)
    flops = sum(1 for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None)

    row = block.getRows()[0].getSite()
    return {
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "row_height": row.getHeight() / scale,
        "cell_area": cells,
        "macros": macros,
        "ports": ports,
        "scan": {"flops": flops, "chains": chains},
    }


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
        steps = (box[3] - offset) / pitch
        if abs(steps - round(steps)) * pitch > TOLERANCE:
            failures.append(f"{name}: top edge {box[3]:.3f} is off the {pitch} um grid at {offset} um")

        enabled = {port_of(pin["name"]) for pin in macro["pins"] if pin["name"].startswith("csb") and not pin["tied"]}
        used_edges = {edge_of(pin["box"], box) for pin in macro["pins"] if port_of(pin["name"]) in enabled}
        others = [other["box"] for other in facts["macros"] if other is not macro]
        for edge in ("north", "south", "east", "west"):
            gap, to_core = clearance(edge, box, core, others)
            if edge in used_edges and gap < channel - TOLERANCE:
                failures.append(f"{name}: {gap:.2f} um in front of its used pins on the {edge} edge, under the {channel:.0f} um channel")
            if row_height <= to_core < channel - TOLERANCE and gap == to_core:
                failures.append(f"{name}: {to_core:.2f} um from the core edge on the {edge}, neither flush nor a channel")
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
        longest = int(settings["scan_max_length"])
        needed = math.ceil(facts["scan"]["flops"] / longest)
        if max(chains) > longest:
            failures.append(f"scan: a chain of {max(chains)} flops, over {longest}")
        if len(chains) < needed:
            failures.append(f"scan: {len(chains)} chains for {facts['scan']['flops']} flops, at least {needed} needed")
        if sum(chains) != facts["scan"]["flops"]:
            failures.append(f"scan: chains hold {sum(chains)} of {facts['scan']['flops']} scan flops")
    return failures, notes


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_floorplan.py DATABASE.odb|FACTS.json [--facts OUT.json]")
    source = Path(sys.argv[1])
    if not source.exists():
        sys.exit(f"{source}: no such file")
    facts = json.loads(source.read_text()) if source.suffix == ".json" else facts_from_database(source)
    if "--facts" in sys.argv:
        Path(sys.argv[sys.argv.index("--facts") + 1]).write_text(json.dumps(facts, indent=1) + "\n")
    with open(ROOT / "signoff/llrf.limits.toml", "rb") as stream:
        limits = tomllib.load(stream)
    failures, notes = check(facts, flow_settings(), limits)
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {len(failures)} failures")
    sys.exit(1 if failures else 0)


main()
