import sys
import tomllib
from pathlib import Path

level, folder = sys.argv[1], Path(sys.argv[2])
sources_file = sys.argv[3] if len(sys.argv) > 3 else ""
supply = 0.7

limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())
limit = limits["limits"]["ir_drop_pct"]
macro_mw = limits.get("power", {}).get("macro_mw", {})

folder.mkdir(parents=True, exist_ok=True)
lines = [f"set ir_limit_pct {limit}", f"set supply {supply}",
         "set macro_mw {" + " ".join(f"{name} {value}" for name, value in macro_mw.items()) + "}"]

# bump feed points as PSM's source files: x, y, size and voltage, one point a line
if sources_file:
    sources = tomllib.loads(Path(sources_file).read_text()).get("power", {}).get("sources", {})
    layers = set()
    for net, volts in (("VDD", supply), ("VSS", 0.0)):
        points = sources.get(net, [])
        if not points:
            sys.exit(f"{sources_file} gives no power sources for {net}")
        layers.update(point[0] for point in points)
        (folder / f"{net}.vsrc").write_text("".join(f"{x:.3f},{y:.3f},0,{volts}\n" for _, x, y in points))
        lines.append(f"set source_count({net}) {len(points)}")
    lines.append("set source_layers {" + " ".join(sorted(layers)) + "}")

(folder / "settings.tcl").write_text("\n".join(lines) + "\n")
