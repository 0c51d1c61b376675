import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
from cell_models import model_files  # noqa: E402

# Icarus 13 does not take the RTL's "inside" expressions, so the synthesized netlist is
# simulated with the kit's cell models in its place.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/llrf/1_synth.v")
parser.add_argument("--work", default="build/scan/reset_xcheck")
parser.add_argument("--core-reset-missing", action="store_true", help="leave rst_core_n high, which must fail")
args = parser.parse_args()

netlist = ROOT / args.netlist
work = ROOT / args.work
if not netlist.exists():
    sys.exit(f"{netlist}: missing")
work.mkdir(parents=True, exist_ok=True)

image = work / "reset_xcheck.vvp"
compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", str(image), "-s", "reset_xcheck_tb",
                   *model_files(work / "models"), str(netlist), str(ROOT / "tests/reset_xcheck/reset_xcheck_tb.v")]
result = subprocess.run(compile_command, capture_output=True, text=True)
if result.returncode:
    sys.exit(f"iverilog failed:\n{result.stdout}{result.stderr}")

run_command = ["vvp", "-n", str(image)]
if args.core_reset_missing:
    run_command.append("+core_reset_missing")
result = subprocess.run(run_command, capture_output=True, text=True)
(work / "reset_xcheck.log").write_text(result.stdout + result.stderr)
print(result.stdout, end="")
summary = re.search(r"^reset_xcheck: (\d+) of (\d+) samples", result.stdout, re.M)
if result.returncode or summary is None or int(summary[2]) == 0:
    sys.exit("reset_xcheck: the simulation did not finish")
if int(summary[1]):
    sys.exit("reset_xcheck: FAIL")
print("reset_xcheck: PASS")
