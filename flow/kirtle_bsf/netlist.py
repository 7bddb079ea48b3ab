"""Drop the parameter values that synthesis writes on each partition instance.

The partitions are instantiated without overrides, so the values are the RTL's defaults, and the
gate-level readers refuse parameters on an instance of a hardened block.
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"(\n  dim_probe) #\(\n(?:    \.\w+\([^)]*\),?\n)+  \)", r"\1", text)
if count != 8:
    sys.exit(f"{source}: expected 8 dim_probe instances with parameters, found {count}")
open(target, "w").write(text)
