import json
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
facts = json.loads(source.read_text())
chains = facts["scan"]["chains"]
by_domain = {}
for chain in chains:
    by_domain.setdefault(chain["flops"][-1]["domain"], []).append(chain)
core = by_domain.get("clk_core", [])
others = [chain for chain in chains if chain["flops"][-1]["domain"] != "clk_core"]
if len(core) < 6 or not others:
    sys.exit(f"{source}: needs six clk_core chains and one of another domain")

# a chain that ends on a synchronizer's first stage
core[0]["flops"][-1]["first_stage"] = True

# a chain that ends at another chain's output
core[1]["end"] = "scan_out[99]"

# a flop of another domain in a clk_core chain
core[2]["flops"].append(others[0]["flops"].pop())

# a falling-edge flop after rising-edge ones
core[3]["flops"][-1]["falling"] = True

# two chains joined into one that is too long, leaving one scan input without a chain
core[4]["flops"].extend(core[5]["flops"])
chains.remove(core[5])

target.write_text(json.dumps(facts, indent=1) + "\n")
