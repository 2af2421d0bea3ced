#!/usr/bin/env python3
"""Join the flow's global-route slack with sign-off's on the same end points.

A diagnostic report, not a check (scripts/grt_vs_signoff.tcl writes both files). Each input
line is "pin slack-ns". The table gives, for each of sign-off's worst end points, sign-off's
slack, the flow's slack at global route and their difference (flow minus sign-off: positive
where the flow was optimistic), then the largest optimism. It stops with a non-zero status on a
missing file, an unparsed line, or an end point that one file has and the other has not.

    python3 scripts/grt_vs_signoff.py SIGNOFF_FILE FLOW_FILE
"""
import sys


def read(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"grt_vs_signoff: {path}:{number}: not 'pin slack': {line.rstrip()}")
            try:
                rows.append((fields[0], float(fields[1])))
            except ValueError:
                sys.exit(f"grt_vs_signoff: {path}:{number}: slack is not a number: {fields[1]}")
    if not rows:
        sys.exit(f"grt_vs_signoff: {path} holds no end point")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    signoff = read(sys.argv[1])
    flow = dict(read(sys.argv[2]))
    missing = [pin for pin, _ in signoff if pin not in flow]
    if missing or len(flow) != len(signoff):
        sys.exit(f"grt_vs_signoff: end points differ between the files: {missing[:5]}")
    print(f"{'end point':70s} {'sign-off':>9s} {'flow GRT':>9s} {'optimism':>9s}")
    worst = None
    for pin, slack in signoff:
        difference = flow[pin] - slack
        worst = difference if worst is None else max(worst, difference)
        print(f"{pin:70s} {slack:+9.3f} {flow[pin]:+9.3f} {difference:+9.3f}")
    print(f"largest optimism of the flow at global route: {worst:+.3f} ns on {len(signoff)} end points")


if __name__ == "__main__":
    main()
