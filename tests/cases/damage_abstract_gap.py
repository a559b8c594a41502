import re
import sys

# Usage: damage_abstract_gap.py LEF
# Every obstruction cut in place 0.571 um short of the north edge, which
# leaves that strip of the outline open as in the release 1.0 abstract
# (from y = 161.159 um on duc).
lef_file = sys.argv[1]
text = open(lef_file).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
if not size:
    sys.exit(f"damage_abstract_gap: no SIZE in {lef_file}")
cut = round(float(size.group(2)) - 0.571, 3)
match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
if not match:
    sys.exit(f"damage_abstract_gap: no OBS section in {lef_file}")

kept = []
for line in match.group(1).splitlines():
    words = line.split()
    if words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(word) for word in words[1:5])
        if y1 >= cut:
            continue
        line = f"     RECT  {words[1]} {words[2]} {words[3]} {min(y2, cut):g} ;"
    kept.append(line)

damaged = text[: match.start(1)] + "\n".join(kept) + text[match.end(1) :]
open(lef_file, "w").write(damaged)
print(f"damage_abstract_gap: obstructions of {lef_file} end at y = {cut:.3f} um")
