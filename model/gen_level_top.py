#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SOURCE = ROOT / "rtl" / "duc.sv"


# A derivative level is the released top under its own cell name, so that
# both blocks can stand in one chip library. Instance names stay as they are.
def level_text(name):
    lines = SOURCE.read_text().split("\n")
    if not lines[0].startswith("//"):
        sys.exit("%s does not begin with its one-line comment" % SOURCE)
    text = "\n".join(lines[1:])
    text, count = re.subn(r"^module duc \(", "module %s (" % name, text, flags=re.M)
    if count != 1:
        sys.exit("%s has no single 'module duc (' line" % SOURCE)
    header = "// Top of %s, generated from rtl/duc.sv by model/gen_level_top.py --name %s, not to be edited by hand." % (name, name)
    return header + "\n" + text


def main():
    parser = argparse.ArgumentParser(description="Write the top of a derivative level from rtl/duc.sv.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--check", action="store_true",
                        help="compare with the existing file instead of writing it")
    args = parser.parse_args()

    out = ROOT / "rtl" / ("%s.sv" % args.name)
    text = level_text(args.name)
    if args.check:
        if not out.exists() or out.read_text() != text:
            sys.exit("%s differs from the generator output" % out.relative_to(ROOT))
        print("%s matches" % out.relative_to(ROOT))
    else:
        out.write_text(text)
        print("wrote %s" % out.relative_to(ROOT))


if __name__ == "__main__":
    main()
