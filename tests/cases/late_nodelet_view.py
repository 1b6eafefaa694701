# A copy of the nodelet's Liberty view whose rising clock tree paths are longer by the given number of ps,
# as if its tree had grown after the tile's was balanced to it; scripts/clock_skew.tcl must reject it.
import re
import sys
from pathlib import Path

view, extra, copy = sys.argv[1], float(sys.argv[2]), sys.argv[3]
text = Path(view).read_text()
pattern = re.compile(r'(timing_type\s*:\s*(?:min|max)_clock_tree_path\s*;.*?values\s*\(\s*")([-0-9.eE+]+)', re.S)
text, count = pattern.subn(lambda match: f"{match[1]}{float(match[2]) + extra:.5f}", text)
if not count:
    sys.exit(f"{view} has no clock tree path")
Path(copy).write_text(text)
print(f"{copy}: {count} clock tree paths {extra:+.0f} ps")
