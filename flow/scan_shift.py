import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

from cell_models import kit, model_files

ROOT = Path(__file__).resolve().parent.parent
PERIOD = 40
TIE_OFF = {
    "rx_iq": 80, "rx_mark": 5, "ahb_hsel": 1, "ahb_haddr": 16, "ahb_htrans": 2, "ahb_hwrite": 1,
    "ahb_hsize": 3, "ahb_hwdata": 32, "ahb_hready": 1, "evt_pulse": 8,
}

parser = argparse.ArgumentParser()
parser.add_argument("--database", default="build/llrf/9_scan.odb")
parser.add_argument("--chains", default="build/llrf/scan_chains.txt")
parser.add_argument("--work", default="build/scan/shift")
parser.add_argument("--cut-link", action="store_true", help="tie one scan input in the middle of the longest chain low, which must fail")
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

database = ROOT / args.database
chain_file = ROOT / args.chains
work = ROOT / args.work
for path in (database, chain_file):
    if not path.exists():
        sys.exit(f"{path}: missing")
work.mkdir(parents=True, exist_ok=True)

# chains
chains = {}
for line in chain_file.read_text().splitlines():
    port, domain, length, *flops = line.split()
    index = int(re.fullmatch(r"scan_out\[(\d+)\]", port)[1])
    if int(length) != len(flops):
        sys.exit(f"{chain_file}: {port} lists {len(flops)} flops, not {length}")
    chains[index] = {"domain": domain, "flops": flops}
if sorted(chains) != list(range(16)):
    sys.exit(f"{chain_file}: chains {sorted(chains)}, expected scan_out[0] to [15]")

# netlist
netlist = work / "llrf_scan.v"
script = work / "write_netlist.tcl"
script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
if result.returncode or not netlist.exists():
    sys.exit(f"write_verilog failed:\n{result.stdout}{result.stderr}")
text = netlist.read_text()

# instances and their cells, to find the falling-edge flops
models = kit() / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
falling_cells = set()
for match in re.finditer(r"^module (sky130_fd_sc_hd__\w+) \((.*?)\);", models.read_text(), re.M | re.S):
    if re.search(r"\bCLK_N\b", match[2]):
        falling_cells.add(match[1])
cells = {}
for match in re.finditer(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
    cells[match[2].lstrip("\\")] = match[1]
for index, chain in chains.items():
    missing = [flop for flop in chain["flops"] if flop not in cells]
    if missing:
        sys.exit(f"scan_out[{index}]: {len(missing)} flops not in the netlist, such as {missing[0]}")
    chain["falling"] = sum(cells[flop] in falling_cells for flop in chain["flops"])

# The bench applies scan_in before each rising edge and strobes scan_out just before the
# next one. A chain that starts on falling-edge flops takes its input half a cycle early,
# so it gives it back one cycle sooner than its length.
for chain in chains.values():
    length = len(chain["flops"])
    chain["latency"] = length - 1 if 0 < chain["falling"] < length else length

# one link cut
if args.cut_link:
    index = max(chains, key=lambda key: len(chains[key]["flops"]))
    flop = chains[index]["flops"][len(chains[index]["flops"]) // 2]
    pattern = re.compile(r"(\s" + re.escape("\\" + flop if not re.fullmatch(r"\w+", flop) else flop) + r"\s*\((?:[^;]*?))\.SCD\(([^()]*)\)", re.S)
    text, count = pattern.subn(r"\1.SCD(1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"--cut-link: no SCD pin found on {flop}")
    netlist = work / "llrf_scan_cut.v"
    netlist.write_text(text)
    print(f"scan input of {flop} tied low, in the middle of scan_out[{index}]")

# stimulus: an alternating pattern, then a random one, each longer than the longest chain,
# and a random tail that carries both out
longest = max(chain["latency"] for chain in chains.values())
span = longest + 16
generator = random.Random(args.seed)
stimulus = {}
for index in range(16):
    alternating = [(cycle + index) % 2 for cycle in range(span)]
    stimulus[index] = alternating + [generator.getrandbits(1) for _ in range(2 * span)]
cycles = 3 * span
(work / "stimulus.memb").write_text(
    "".join("".join(str(stimulus[index][cycle]) for index in reversed(range(16))) + "\n" for cycle in range(cycles)))

# bench
ties = "\n".join(f"      .{name} ({width}'d0)," for name, width in TIE_OFF.items())
bench = work / "scan_shift_tb.v"
bench.write_text(f"""`timescale 1ns/1ps

module scan_shift_tb;

  reg clk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  reg [15:0] stimulus [0:{cycles - 1}];
  wire [15:0] scan_out;
  integer cycle;
  integer response;

  llrf dut (
      .clk_core   (clk),
      .clk_rx     (clk),
      .hclk       (clk),
      .clk_tmg    (clk),
      .rst_core_n (1'b1),
      .rst_rx_n   (1'b1),
      .hresetn    (1'b1),
      .rst_tmg_n  (1'b1),
      .test_mode  (1'b1),
      .scan_en    (1'b1),
{ties}
      .scan_in    (scan_in),
      .scan_out   (scan_out)
  );

  initial begin
    $readmemb("{work / 'stimulus.memb'}", stimulus);
    response = $fopen("{work / 'response.txt'}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      clk = 1'b1;
      #{PERIOD // 4} scan_in = stimulus[cycle];
      #{PERIOD // 4} clk = 1'b0;
      #{3 * PERIOD // 8} $fdisplay(response, "%b", scan_out);
      #{PERIOD // 8};
    end
    $fclose(response);
    $finish;
  end

endmodule
""")

image = work / "scan_shift.vvp"
result = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", str(image), "-s", "scan_shift_tb",
                         *model_files(work / "models"), str(netlist), str(bench)], capture_output=True, text=True)
if result.returncode:
    sys.exit(f"iverilog failed:\n{result.stdout}{result.stderr}")
(work / "response.txt").unlink(missing_ok=True)
result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True)
(work / "scan_shift.log").write_text(result.stdout + result.stderr)
if result.returncode:
    sys.exit(f"vvp failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

# compare
lines = (work / "response.txt").read_text().split()
if len(lines) != cycles:
    sys.exit(f"response has {len(lines)} cycles, expected {cycles}")
failures = 0
print(f"{'port':<13} {'domain':<9} {'flops':>5} {'falling':>7} {'latency':>7} {'checked':>7} {'wrong':>6}  result")
for index in range(16):
    chain = chains[index]
    latency = chain["latency"]
    wrong = 0
    first_wrong = None
    for cycle in range(latency, cycles):
        seen = lines[cycle][15 - index]
        if seen != str(stimulus[index][cycle - latency]):
            wrong += 1
            first_wrong = cycle if first_wrong is None else first_wrong
    checked = cycles - latency
    verdict = "ok" if wrong == 0 else f"FAIL from cycle {first_wrong}"
    failures += wrong > 0
    print(f"scan_out[{index:2d}] {chain['domain']:<9} {len(chain['flops']):5d} {chain['falling']:7d} {latency:7d} {checked:7d} {wrong:6d}  {verdict}")
print(f"scan shift: {cycles} cycles at {PERIOD} ns, {16 - failures} of 16 chains give back their input")
sys.exit(1 if failures else 0)
