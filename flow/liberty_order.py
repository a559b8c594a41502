import re
import sys

# write_timing_model lists a pin's timing groups in an order that follows
# the memory layout of the session, so the same database gave scan_en's
# groups in another order from another checkout path. Each run of timing
# groups under one parent is written in the order of related pin and
# timing type, so that a rebuilt model equals the committed one.

path = sys.argv[1]
lines = open(path).read().split("\n")
opening = re.compile(r"^\s*timing\s*\(\s*\)\s*\{\s*$")


def block_end(start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit("liberty_order: unbalanced group from line %d of %s" % (start + 1, path))


def key(block):
    text = "\n".join(block)
    related = re.search(r'related_pin\s*:\s*"([^"]*)"', text)
    kind = re.search(r"timing_type\s*:\s*(\w+)", text)
    return (related.group(1) if related else "", kind.group(1) if kind else "", text)


output = []
groups = 0
index = 0
while index < len(lines):
    if not opening.match(lines[index]):
        output.append(lines[index])
        index += 1
        continue
    run = []
    while index < len(lines) and opening.match(lines[index]):
        end = block_end(index)
        run.append(lines[index:end + 1])
        index = end + 1
    groups += len(run)
    for block in sorted(run, key=key):
        output.extend(block)

if groups == 0:
    sys.exit("liberty_order: no timing group in %s" % path)
sys.stdout.write("\n".join(output))
