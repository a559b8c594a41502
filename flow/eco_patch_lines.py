import json
import sys


def word(text):
    text = str(text)
    if not text or any(character in text for character in "{}\\\"") or text != text.strip():
        sys.exit("eco_patch_lines: name not written as a Tcl word: %r" % text)
    return "{%s}" % text


patch = json.load(open(sys.argv[1]))
for key in ("registers", "cells", "leaves"):
    if key not in patch:
        sys.exit("eco_patch_lines: %s has no %s" % (sys.argv[1], key))

for net, leaf in sorted(patch["leaves"].items()):
    if leaf["kind"] == "register":
        print("leaf", word(net), "register", word(leaf["instance"]), word(leaf["pin"]))
    elif leaf["kind"] == "port":
        print("leaf", word(net), "port", word(leaf["port"]))
    elif leaf["kind"] == "constant":
        print("leaf", word(net), "constant", int(leaf["value"]))
    else:
        sys.exit("eco_patch_lines: leaf %s of unknown kind %s" % (net, leaf["kind"]))

for cell in patch["cells"]:
    pins = " ".join("%s %s" % (word(pin), word(net)) for pin, net in sorted(cell["pins"].items()))
    print("cell", word(cell["name"]), word(cell["master"]), "{%s}" % pins)

for register in patch["registers"]:
    print("register", word(register["instance"]), word(register["pin"]), word(register["net"]))
