import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
from cell_models import kit  # noqa: E402

# Icarus 13 does not take the RTL's "inside" expressions, so this bench runs in Verilator,
# which also takes the kit's cell and SRAM models as they are.
parser = argparse.ArgumentParser()
parser.add_argument("--work", default="build/bridge_race")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--phases", type=int, default=6, help="clk_core phases for each transfer and fall cycle")
parser.add_argument("--hresetn-phases", type=int, default=3, help="clk_core phases for each hresetn scenario")
parser.add_argument("--cases", nargs="+", choices=["core", "hresetn", "rx"], default=["core", "hresetn", "rx"],
                    help="groups of cases to run")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--okay-edges", type=int, help="hclk edges from the fall to the last cycle that may still end OKAY")
parser.add_argument("--error-edges", type=int, help="hclk edges from the fall within which the ERROR must end")
parser.add_argument("--hclk-reset-async", action="store_true",
                    help="build u_hclk_core_reset as reset_sync, an input on which the bench must fail")
parser.add_argument("--hresetn-in-issue", action="store_true",
                    help="build the bridge with hresetn in its issue term, an input on which the bench must fail")
args = parser.parse_args()

work = ROOT / args.work
work.mkdir(parents=True, exist_ok=True)
design = json.loads((ROOT / "design.json").read_text())
sources = [ROOT / name for name in design["files"]]


def edit(path, pattern, replacement, what):
    text, count = re.subn(pattern, replacement, path.read_text(), flags=re.M)
    if count != 1:
        sys.exit(f"{path}: {what} matched {count} times, expected once")
    path.write_text(text)


# bad inputs, edited in a copy of the RTL
if args.hclk_reset_async or args.hresetn_in_issue:
    copy = work / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir()
    for source in sources:
        shutil.copy(source, copy / source.name)
    sources = [copy / source.name for source in sources]

# the hclk copy of the core reset cleared asynchronously
if args.hclk_reset_async:
    edit(copy / "llrf.sv", r"^(\s*)core_reset_sync(\s+u_hclk_core_reset\b)", r"\1reset_sync\2",
         "the core_reset_sync instance u_hclk_core_reset")

# the earlier bridge, in which hresetn reaches the request toggle and the held-register enables
# through the issue term
if args.hresetn_in_issue:
    bridge = copy / "ahb_bridge.sv"
    edit(bridge, r"^(\s*)assign issue = direct_issue \|\| \(waited_launch && ready\);$",
         r"\1assign issue = state == ISSUE && ready && !outstanding && (hresetn || !waited);", "the issue assignment")
    edit(bridge, r"^(\s*)if \(direct_issue \|\| waited_ready\) begin$", r"\1if (issue) begin",
         "the held-register enable")
    edit(bridge, r"(ISSUE: begin\s+if \(!ready\) begin\s+state_next = ERROR_FIRST;\s+end else if \()issue\b",
         r"\1!outstanding", "the ISSUE case of the state machine")

cells = kit() / "sky130_fd_sc_hd/verilog"
models = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
models += [kit() / f"sky130_sram_macros/verilog/{name}.v" for name in design["macros"]]
bench = ROOT / "tests/bridge_race/bridge_race_tb.sv"
for path in [*models, *sources, bench]:
    if not path.exists():
        sys.exit(f"{path}: missing")

objects = work / "obj"
shutil.rmtree(objects, ignore_errors=True)
build_command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "bridge_race_tb",
                 "-Mdir", str(objects), "-o", "bridge_race", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                 "--no-sched-zero-delay",
                 *map(str, models), *map(str, sources), str(bench)]
result = subprocess.run(build_command, capture_output=True, text=True)
(work / "build.log").write_text(" ".join(build_command) + "\n" + result.stdout + result.stderr)
if result.returncode:
    print(result.stdout[-3000:] + result.stderr[-3000:])
    sys.exit(f"bridge_race: verilator failed, see {work / 'build.log'}")

run_command = [str(objects / "bridge_race"), f"+seed={args.seed}", f"+phases={args.phases}",
               f"+core_cases={int('core' in args.cases)}",
               f"+hresetn_phases={args.hresetn_phases if 'hresetn' in args.cases else 0}"]
if "rx" not in args.cases:
    run_command.append("+rx_cases=0")
if args.okay_edges is not None:
    run_command.append(f"+okay_edges={args.okay_edges}")
if args.error_edges is not None:
    run_command.append(f"+error_edges={args.error_edges}")
try:
    result = subprocess.run(run_command, capture_output=True, text=True, timeout=1200)
except subprocess.TimeoutExpired:
    sys.exit("bridge_race: the simulation timed out")
log = work / "bridge_race.log"
log.write_text(result.stdout + result.stderr)

# the SRAM models report every access, so only the bench's own lines are shown
lines = result.stdout.splitlines()
failures = [index for index, line in enumerate(lines) if line.startswith("FAIL case")]
for index in failures[:10]:
    print("\n".join(lines[index:index + 3]))
if len(failures) > 10:
    print(f"... {len(failures) - 10} more failing cases in {log}")
for line in lines:
    if line.startswith("bridge_race: "):
        print(line)
summary = re.search(r"^bridge_race: (\d+) of (\d+) cases failed$", result.stdout, re.M)
if result.returncode or summary is None or int(summary[2]) == 0:
    print(result.stderr[-2000:], end="")
    sys.exit(f"bridge_race: the simulation did not finish, see {log}")
if int(summary[1]):
    sys.exit("bridge_race: FAIL")
print("bridge_race: PASS")
