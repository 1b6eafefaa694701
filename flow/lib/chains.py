import json
import re
import sys


# Shift clocks of a level as its shift-mode constraints create them, in ns. The constraints count in ps,
# the kit's unit, and a clock without -waveform rises at 0.
def shift_clocks(level):
    clocks = {}
    with open(f"constraints/{level}/shift.sdc") as handle:
        for line in handle:
            if not re.match(r"\s*create_clock\s", line):
                continue
            name = re.search(r"-name\s+(\S+)", line).group(1)
            period = float(re.search(r"-period\s+(\S+)", line).group(1))
            waveform = re.search(r"-waveform\s+\{\s*(\S+)\s+(\S+)\s*\}", line)
            rise = float(waveform.group(1)) if waveform else 0.0
            clocks[name] = {"period_ns": round(period / 1000, 6), "phase_ns": round((rise % period) / 1000, 6)}
    return clocks


# Every chain lists its keys in one order, with its flops last, as the chain check reads them.
def definition(number, clock, clocks, length, flops, partition=None):
    if clock not in clocks:
        sys.exit(f"chain {number}: shift clock {clock} is not created in the shift-mode constraints")
    entry = {"chain": number, "scan_in": f"scan_in[{number}]", "scan_out": f"scan_out[{number}]",
             "shift_clock": clock, **clocks[clock], "length": length}
    if partition:
        entry["partition"] = partition
    entry["flops"] = flops
    return entry


def write(out_file, design, chains):
    with open(out_file, "w") as handle:
        json.dump({"design": design, "chains": chains}, handle, indent=1)
        handle.write("\n")


def nodelet_chains(nodelet):
    clocks = shift_clocks("nodelet")
    return [definition(chain["chain"], chain["shift_clock"], clocks, chain["length"], chain["flops"])
            for chain in sorted(nodelet["chains"], key=lambda item: item["chain"])]


# The tile's chain definitions: the nodelets' chains under their instance names and shift clocks,
# then the top's own chains.
def tile_chains(nodelet, top):
    clocks = shift_clocks("tile")
    instances = [("u_nodelet0", "scan_clk_even"), ("u_nodelet1", "scan_clk_odd"),
                 ("u_nodelet2", "scan_clk_even"), ("u_nodelet3", "scan_clk_odd")]
    per_nodelet = len(nodelet["chains"])
    chains = []
    for number, (instance, clock) in enumerate(instances):
        for chain in sorted(nodelet["chains"], key=lambda item: item["chain"]):
            index = number * per_nodelet + chain["chain"]
            chains.append(definition(index, clock, clocks, chain["length"],
                                     [f"{instance}/{name}" for name in chain["flops"]], instance))
    for chain in sorted(top["chains"], key=lambda item: item["chain"]):
        chains.append(definition(chain["chain"], chain["shift_clock"], clocks, chain["length"], chain["flops"], "top"))
    return chains


def load(file):
    with open(file) as handle:
        return json.load(handle)


if __name__ == "__main__":
    if len(sys.argv) == 3:
        write(sys.argv[2], "nodelet", nodelet_chains(load(sys.argv[1])))
    elif len(sys.argv) == 4:
        write(sys.argv[3], "tile", tile_chains(load(sys.argv[1]), load(sys.argv[2])))
    else:
        sys.exit("usage: chains.py NODELET_CHAINS OUT | chains.py NODELET_CHAINS TOP_CHAINS OUT")
