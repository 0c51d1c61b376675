import json
import sys
from pathlib import Path

path = sys.argv[1]
with open(path) as source:
    design = json.load(source)

missing = [key for key in ("top", "files") if not design.get(key)]
if missing:
    sys.exit(f"{path}: no {' or '.join(missing)}")

if len(sys.argv) > 2 and sys.argv[2] == "--files":
    included = [str(name) for folder in design.get("inc") or []
                for name in sorted(Path(folder).glob("*")) if name.is_file()]
    print(" ".join(design["files"] + included))
    sys.exit()


def words(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


print("top", design["top"])
print("files", words(design["files"]))
print("inc", words(design.get("inc") or []))
defines = design.get("defines") or []
if isinstance(defines, dict):
    defines = [f"{name}={value}" for name, value in defines.items()]
print("defines", words(defines))
