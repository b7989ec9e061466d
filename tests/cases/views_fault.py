#!/usr/bin/env python3
"""Damaged hand-off views for the read-back fault case"""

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
    damaged = {"hoodoo_corr.lef", "hoodoo_corr_fast_1p32V_m40C.lib"}

    # Link every view that stays good
    for name in sorted(os.listdir(views)):
        if name not in damaged:
            os.symlink(os.path.join(views, name), os.path.join(args.out, name))

    # Drop the smp_valid pin from the abstract
    with open(os.path.join(views, "hoodoo_corr.lef")) as stream:
        lef = stream.read()
    lef, count = re.subn(r"\n  PIN smp_valid\n.*?\n  END smp_valid\n", "\n", lef, flags=re.S)
    if count != 1:
        sys.exit("views_fault: no smp_valid pin in the abstract")
    with open(os.path.join(args.out, "hoodoo_corr.lef"), "w") as stream:
        stream.write(lef)
    print("views_fault: abstract without the smp_valid pin")

    # Cut the fast Liberty view in the middle of its pins
    with open(os.path.join(views, "hoodoo_corr_fast_1p32V_m40C.lib")) as stream:
        liberty = stream.read()
    with open(os.path.join(args.out, "hoodoo_corr_fast_1p32V_m40C.lib"), "w") as stream:
        stream.write(liberty[:len(liberty) // 2])
    print(f"views_fault: fast Liberty cut to {len(liberty) // 2} of {len(liberty)} characters")


if __name__ == "__main__":
    main()
