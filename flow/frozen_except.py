import re
import sys

# The except list of signoff's [frozen] check, from the "gates swept" line of
# an ECO round's patch record, five names a line in the order of their numbers.
record = open(sys.argv[1]).read()
match = re.search(r"gates swept\s+\d+ \((.*)\)", record)
if match is None:
    sys.exit("frozen_except: no gates swept line in " + sys.argv[1])
names = sorted(match.group(1).split(), key=lambda name: int(re.sub(r"\D", "", name)))
print(f"# {len(names)} gates swept")
for start in range(0, len(names), 5):
    print("  " + " ".join(f'"{name}",' for name in names[start:start + 5]))
