#!/usr/bin/env python3
"""Damaged hand-off views for the port figures fault case"""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the good views")
    parser.add_argument("out", help="folder for the damaged set")
    args = parser.parse_args()

    views = os.path.abspath(args.views)
    os.makedirs(args.out, exist_ok=True)
    slow = "hoodoo_corr_slow_1p08V_125C.spef"
    fast = "hoodoo_corr_fast_1p32V_m40C.spef"

    # Link every view that stays good
    for name in sorted(os.listdir(views)):
        if name not in (slow, fast):
            os.symlink(os.path.join(views, name), os.path.join(args.out, name))

    # Cut the slow SPEF at the net in its middle
    # The cut falls between two nets, so the file still reads, and only the
    # annotation check can tell that half of the nets are gone.
    with open(os.path.join(views, slow)) as stream:
        spef = stream.read()
    nets = [match.start() for match in re.finditer(r"^\*D_NET ", spef, flags=re.M)]
    if len(nets) < 2:
        sys.exit(f"port_figures_fault: {slow} has no nets to cut")
    with open(os.path.join(args.out, slow), "w") as stream:
        stream.write(spef[:nets[len(nets) // 2]])
    print(f"port_figures_fault: slow SPEF cut to {len(nets) // 2} of its {len(nets)} nets")

    # Leave the fast SPEF out
    print(f"port_figures_fault: no {fast}")


if __name__ == "__main__":
    main()
