import collections
import glob
import re
import sys

CHANNEL = r"channel %d rate (\d+): \d+ rows stored, \d+ FIFO pairs, (\d+) copies checked, underruns (\d+), overflows \d+"
INPUT = r"channel %d input class: \d+ blocks, usable to write (-?\d+) \(FIFO sample -?\d+ at cycle -?\d+\)"
ROOM = r"channel %d room class: \d+ blocks within \d+ cycles, input row before room (-?\d+)"
EVERY = r"channel %d every block: store to write -?\d+, copy after own store -?\d+, K (\d+) to (\d+), read slack (-?\d+)"
BUFFER = r"channel %d buffer: lowest level while reading (-?\d+), underruns with 8 or more samples in the buffer (\d+)"
MISSED = r"channel %d underruns: most stored samples not reached (\d+), longest lead of a missing row (-?\d+)"

logs = sorted(glob.glob(sys.argv[1] + "/run*.log"))
if not logs:
    sys.exit("transit summary: no logs in " + sys.argv[1])

worst = collections.defaultdict(lambda: None)
failed = []
runs_by_load = collections.Counter()


def keep(key, value, run):
    if worst[key] is None or value > worst[key][0]:
        worst[key] = (value, run)


for path in logs:
    text = open(path).read()
    args = text.splitlines()[0]
    load = re.search(r"\+rates=(\d+)", args).group(1)
    runs_by_load[load] += 1
    if not text.rstrip().endswith("PASS"):
        failed.append(args)
    for c in range(4):
        found = [re.search(pattern % c, text) for pattern in (CHANNEL, INPUT, ROOM, EVERY, BUFFER)]
        if not all(found):
            sys.exit("transit summary: %s lacks a line of channel %d" % (path, c))
        channel, usable, room, every, buffer = found
        rate = channel.group(1)
        keep((load, rate, "transit"), int(usable.group(1)), args)
        keep((load, rate, "room"), int(room.group(1)), args)
        keep((load, rate, "K low"), -int(every.group(1)), args)
        keep((load, rate, "K high"), int(every.group(2)), args)
        keep((load, rate, "least read slack"), -int(every.group(3)), args)
        keep((load, rate, "underruns with a block stored"), int(buffer.group(2)), args)
        missed = re.search(MISSED % c, text)
        if missed:
            keep((load, rate, "most not reached"), int(missed.group(1)), args)
            keep((load, rate, "longest lead of a missed row"), int(missed.group(2)), args)

for load in sorted(runs_by_load):
    print("rates %s: %d runs" % (load, runs_by_load[load]))
for key in sorted(worst):
    value, run = worst[key]
    if key[2].startswith("K low") or key[2].startswith("least"):
        value = -value
    print("rates %s, channel rate %s, %s: %d  (%s)" % (key[0], key[1], key[2], value, run))
print("failed runs: %d" % len(failed))
for args in failed:
    print("FAIL " + args)
sys.exit(1 if failed else 0)
