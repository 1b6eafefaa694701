"""Router markers left on each level's final route.

Reads the log of each level's change order (the last stage that routes) and takes the router's last count
of markers ("[INFO DRT-0199] Number of violations = N."). Sign-off's design-rule deck runs on a sample of
the die's windows, so a marker that the router leaves, a short among them, can reach the GDS unseen: the
check passes only when the last count of every level is zero. A log without a count fails.

Usage: route_markers.py LEVEL=LOG [LEVEL=LOG ...]
"""
import re
import sys

COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")


def main(pairs):
    if not pairs:
        print("FAIL route_markers: no level named")
        return 1
    status = 0
    for pair in pairs:
        level, _, path = pair.partition("=")
        try:
            with open(path, encoding="utf-8", errors="replace") as stream:
                counts = COUNT.findall(stream.read())
        except OSError as error:
            print(f"FAIL route_markers: {level}: {error}")
            status = 1
            continue
        if not counts:
            print(f"FAIL route_markers: {level}: {path} holds no count of the router's markers")
            status = 1
            continue
        last = int(counts[-1])
        print(f"FIGURE route_markers_{level} {last}")
        if last:
            print(f"FAIL route_markers: {level}: the router's last count in {path} is {last} markers")
            status = 1
    if not status:
        print("PASS route_markers: the last route of every level ended with no marker")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
