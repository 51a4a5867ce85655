#!/usr/bin/env python3
"""Hold at the ECO's touched endpoints: own extraction against sign-off"""

import argparse
import os
import sys

CORNERS = {"slow": "SS", "fast": "FF"}


def fail(message):
    print(f"hold_correlation: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("touched", help="touched_slack.tsv of the ECO run")
    parser.add_argument("timing", help="timing folder of the sign-off run")
    parser.add_argument("--allowed-ps", type=float, required=True,
                        help="largest difference that the ECO's hold margin covers")
    args = parser.parse_args()

    # Read the ECO's own slack at each touched endpoint
    own = {}
    with open(args.touched) as file:
        header = file.readline().split()
        if header != ["endpoint", "scene", "setup_ps", "hold_ps"]:
            fail(f"{args.touched} has no header row")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"cannot read line: {line.strip()}")
            endpoint, scene, setup, hold = fields
            endpoint = endpoint.replace("\\", "")
            if hold == "":
                fail(f"{endpoint} has no hold path in {scene}")
            own[(endpoint, scene)] = float(hold)
    if not own:
        fail(f"{args.touched} lists no endpoint")
    print(f"hold_correlation: {len(own)} endpoint rows from {args.touched}")

    # Read the sign-off's hold slack, in ns, for each mode and corner that the rows name
    signoff = {}
    for scene in sorted({scene for _, scene in own}):
        mode, corner = scene.split("_")
        path = os.path.join(args.timing, mode, CORNERS[corner], "sta.tsv")
        if not os.path.exists(path):
            fail(f"no sign-off timing table {path}")
        with open(path) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and fields[1] == "min" and fields[2] == "hold":
                    signoff[(fields[5], scene)] = float(fields[4]) * 1000.0

    # Compare each endpoint
    print(f"{'endpoint':<48} {'scene':<11} {'own ps':>8} {'sign-off ps':>12} {'own - sign-off':>15}")
    worst = None
    for key in sorted(own):
        if key not in signoff:
            fail(f"the sign-off table has no hold slack for {key[0]} in {key[1]}")
        difference = own[key] - signoff[key]
        print(f"{key[0]:<48} {key[1]:<11} {own[key]:8.1f} {signoff[key]:12.1f} {difference:15.1f}")
        if worst is None or difference > worst[0]:
            worst = (difference, key)
    print(f"hold_correlation: largest difference {worst[0]:.1f} ps at {worst[1][0]} ({worst[1][1]}), "
          f"margin covers {args.allowed_ps:.1f} ps")
    if worst[0] > args.allowed_ps:
        fail(f"the sign-off extraction reads {worst[0]:.1f} ps less hold than the ECO's own, more than the "
             f"{args.allowed_ps:.1f} ps that its margin covers")
    print("hold_correlation: PASS")


if __name__ == "__main__":
    main()
