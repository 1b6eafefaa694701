# usage: python3 tests/cases/chain_phase.py moved|missing LEVEL DEFINITIONS COPY
# A copy of a level's chain definitions in which the last chain's phase is moved by half a period, or left
# out, so that scripts/check_chains must reject it. Definitions without phases, as the scan stage writes
# them, are given the phases of the level's shift-mode constraints first.
import json
import sys

sys.path.insert(0, "flow/lib")
import chains

mode, level, source, copy = sys.argv[1:5]
with open(source) as handle:
    definitions = json.load(handle)

clocks = chains.shift_clocks(level)
for chain in definitions["chains"]:
    if "phase_ns" not in chain:
        flops = chain.pop("flops")
        chain.update(clocks[chain["shift_clock"]])
        chain["flops"] = flops

last = max(definitions["chains"], key=lambda item: item["chain"])
if mode == "moved":
    last["phase_ns"] = (last["phase_ns"] + last["period_ns"] / 2) % last["period_ns"]
elif mode == "missing":
    del last["period_ns"], last["phase_ns"]
else:
    sys.exit(f"unknown case {mode}")

with open(copy, "w") as handle:
    json.dump(definitions, handle, indent=1)
    handle.write("\n")
print(f"chain {last['chain']}: phase {mode} in {copy}")
