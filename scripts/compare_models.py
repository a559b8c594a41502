#!/usr/bin/env python3
import re
import sys


# Every table of a model, keyed by pin, related pin, timing type and table
def tables(path):
    found = {}
    pin = related = kind = None
    table = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match:
            pin, related, kind = match.group(1), "", ""
            continue
        if text.startswith("timing ()") or text.startswith("timing()"):
            related, kind = "", ""
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', text)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'timing_type\s*:\s*"?([^";]+)"?\s*;', text)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'(\w+)\s*\(\s*[\w]*\s*\)\s*\{', text)
        if match and match.group(1) in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                        "rise_constraint", "fall_constraint"):
            table = match.group(1)
            continue
        match = re.match(r'values\s*\(\s*"([^"]*)"', text)
        if match and table and pin:
            key = (pin, related, kind, table)
            if key in found:
                sys.exit("compare_models: %s has two %s tables for %s" % (path, table, key))
            found[key] = [float(value) for value in match.group(1).split(",")]
            table = None
    if not found:
        sys.exit("compare_models: no timing tables in %s" % path)
    return found


old = tables(sys.argv[1])
new = tables(sys.argv[2])
threshold = float(sys.argv[3]) if len(sys.argv) > 3 else 0.5
if set(old) != set(new):
    only_old = sorted(set(old) - set(new))
    only_new = sorted(set(new) - set(old))
    print("arcs only in %s: %d, only in %s: %d" % (sys.argv[1], len(only_old), sys.argv[2], len(only_new)))
    for key in only_old[:5] + only_new[:5]:
        print("  ", key)

# Largest change of each arc's tables, by port group
moved = []
for key in sorted(set(old) & set(new)):
    if len(old[key]) != len(new[key]):
        sys.exit("compare_models: table sizes differ for %s" % (key,))
    change = max((b - a for a, b in zip(old[key], new[key])), key=abs)
    if abs(change) >= threshold:
        moved.append((key, change))
print("%d of %d tables moved by %.1f ps or more" % (len(moved), len(set(old) & set(new)), threshold))
groups = {}
for (pin, related, kind, table), change in moved:
    group = (re.sub(r"\[\d+\]", "", pin), related, kind)
    low, high, count = groups.get(group, (change, change, 0))
    groups[group] = (min(low, change), max(high, change), count + 1)
for (pin, related, kind), (low, high, count) in sorted(groups.items(), key=lambda item: -max(abs(item[1][0]), abs(item[1][1]))):
    print("%-24s %-14s %-22s %4d tables  %+8.1f to %+8.1f ps" % (pin, related or "-", kind or "-", count, low, high))
