import re
import sys

# Usage: damage_model_arcs.py LIBERTY PIN
# Removes every timing group of one pin in place, as if the model writer had
# dropped the pin's arcs.
liberty_file, pin = sys.argv[1], sys.argv[2]
text = open(liberty_file).read()

start = text.find(f'pin("{pin}") {{')
if start < 0:
    sys.exit(f"damage_model_arcs: no pin {pin} in {liberty_file}")
depth = 0
for end in range(start, len(text)):
    if text[end] == "{":
        depth += 1
    elif text[end] == "}":
        depth -= 1
        if depth == 0:
            break
body = text[start : end + 1]

damaged = body
removed = 0
while True:
    match = re.search(r"\n\s*timing\(\) \{", damaged)
    if not match:
        break
    depth = 0
    for close in range(match.end() - 1, len(damaged)):
        if damaged[close] == "{":
            depth += 1
        elif damaged[close] == "}":
            depth -= 1
            if depth == 0:
                break
    damaged = damaged[: match.start()] + damaged[close + 1 :]
    removed += 1
if removed == 0:
    sys.exit(f"damage_model_arcs: pin {pin} of {liberty_file} has no timing group")

open(liberty_file, "w").write(text[:start] + damaged + text[end + 1 :])
print(f"damage_model_arcs: {removed} timing groups of {pin} removed from {liberty_file}")
