import re
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]


def read(path):
    text = Path(path).read_text()
    lanes = re.findall(r"^(\d|all)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+(ok|FAIL)", text, re.M)
    receive = re.search(r"clk_rx insertion at the capture flops ([\d.]+) ns, min ([\d.]+) ns\s+(ok|FAIL)", text)
    transmit = re.findall(r"^(\d)\s+33\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(ok|FAIL) (ok|FAIL)", text, re.M)
    inverter = re.search(r"against u_clk_tx_inv.u_cell/A ([\d.]+) ns", text)
    core = re.search(r"earliest\s+([\d.]+) ns\s+(\S+)\nlatest\s+([\d.]+) ns\s+(\S+)\n"
                     r"insertion ([\d.]+) ns\s+(ok|FAIL).*\nskew\s+([\d.]+) ns\s+(ok|FAIL)", text)
    if len(lanes) != 6 or not receive or len(transmit) != 4 or not inverter or not core:
        sys.exit(f"{path}: not a complete skew report")
    return lanes, receive.groups(), transmit, inverter.group(1), core.groups()


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: skew_table.py REPORTS_DIR RUN COMMIT > runs/skew_report.rst")
    folder, run, commit = sys.argv[1:]
    ss, ff = (read(Path(folder) / f"skew.{corner}.txt") for corner in CORNERS)
    out = ["===========", "Skew report", "===========", "",
           f"Written by flow/skew_table.py from the project's skew report (``make skew-report``, flow/skew_report.tcl) "
           f"on the final database of the {run}, commit {commit}, with the sign-off's parasitics, at ss_100C_1v60 and ff_n40C_1v95. "
           "Offsets are the centre of the data window at the capture flop's D pin against the clock at the flop.", "",
           "Receive lanes (ns)", "------------------", ""]
    rows = []
    for low, high in zip(ss[0], ff[0]):
        rows.append([low[0], low[1], f"{low[2]} to {low[3]}", low[4], f"{high[2]} to {high[3]}", high[4],
                     "1.0" if low[0] == "all" else "0.5"])
    out.append(table(["Lane", "Flops", "Centres at ss", "Spread at ss", "Centres at ff", "Spread at ff", "Spread budget"], rows))
    out += ["Clock insertion (ns)", "--------------------", ""]
    out.append(table(["Clock", "ss", "ff", "Budget"], [
        ["clk_rx at the capture flops", f"{ss[1][1]} to {ss[1][0]}", f"{ff[1][1]} to {ff[1][0]}", "3.0"],
        ["clk_core insertion", ss[4][4], ff[4][4], "3.5"],
        ["clk_core skew", f"{ss[4][6]} ({ss[4][7]})", f"{ff[4][6]} ({ff[4][7]})", "0.7"],
        ["clk_core earliest, latest", f"{ss[4][0]}, {ss[4][2]}", f"{ff[4][0]}, {ff[4][2]}", ""],
    ]))
    out.append(f"The earliest clk_core pin is ``{ss[4][1]}`` and the latest ``{ss[4][3]}`` at ss.\n")
    out += ["Transmit lanes (ns)", "-------------------", ""]
    rows = [[a[0], f"{a[1]} to {a[2]}", a[3], a[4], f"{b[1]} to {b[2]}", b[3], b[4]] for a, b in zip(ss[2], ff[2])]
    out.append(table(["Lane", "Arrival at ss", "Spread at ss", "To inverter at ss", "Arrival at ff", "Spread at ff",
                      "To inverter at ff"], rows))
    out.append(f"The clk_tx inverter's input sees the clock at {ss[3]} ns at ss and {ff[3]} ns at ff. "
               "The budgets are 0.6 ns of spread in a lane and 0.3 ns from each flop to the inverter.\n")
    print("\n".join(out))


main()
