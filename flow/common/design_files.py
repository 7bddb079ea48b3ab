"""Print a list from a design JSON as absolute paths, for make."""
import json
import sys
from pathlib import Path

design_json = Path(sys.argv[1])
key = sys.argv[2]
design = json.loads(design_json.read_text())
root = design_json.resolve().parent.parent
paths = [str((root / name).resolve()) for name in design.get(key) or []]
if key == "files":
    missing = [path for path in paths if not Path(path).exists()]
    if missing or not paths:
        sys.exit(f"{design_json}: missing design files {missing or '(none listed)'}")
print(" ".join(paths))
