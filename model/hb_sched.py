#!/usr/bin/env python3

import argparse
import random
from fractions import Fraction

CHANNELS = 4
BLOCK = 8                   # evaluations per block (B)
PRELOAD = 4                 # cycles to load the shadow window
LINE_SAMPLES = 48           # delay line of a later pass, 24 words of two samples
HISTORY = 23
PREFETCH_ROWS = 4
START_FIFO = 16             # Farrow starts producing at this FIFO level
LANE_TO_BUFFER = 10
STEP = 49152
MODULUS = 53125

CORE_MHZ = Fraction(10625, 10)
LANE_MHZ = Fraction(1953125, 10000)
RATE_MSPS = {30.72: Fraction(3072, 100), 61.44: Fraction(6144, 100), 122.88: Fraction(12288, 100)}
RATE_PASSES = {30.72: 3, 61.44: 2, 122.88: 1}
DRAIN = Fraction(STEP, MODULUS) / CHANNELS    # samples per cycle per channel


class Context:
    def __init__(self, chan, index, passes):
        self.chan = chan
        self.index = index
        self.rank = passes - index          # passes remaining, this one included
        self.final = index == passes - 1
        self.landed = 0                     # input samples written and complete
        self.reserved = 0                   # input samples taken by chosen blocks
        self.evaluated = 0                  # input samples evaluated
        self.claimed_input = 0              # input room taken by the pass before
        self.eligible_since = None


class Model:
    def __init__(self, rates, latency, depth, start_level, payload, offsets):
        self.latency = latency
        self.depth = depth
        self.start_level = start_level
        self.payload = payload
        self.rates = rates
        self.offsets = offsets

        self.contexts = []
        self.chain = []
        for chan, rate in enumerate(rates):
            passes = [Context(chan, index, RATE_PASSES[rate]) for index in range(RATE_PASSES[rate])]
            self.chain.append(passes)
            self.contexts.extend(passes)
        self.turn = {}                       # last channel served at each rank

        # channel buffer and prefetch
        self.buffer_rows = [0] * CHANNELS
        self.written_rows = [0] * CHANNELS
        self.prefetch_rows = [0] * CHANNELS  # rows held or being read
        self.started = [False] * CHANNELS

        # Farrow FIFOs
        self.fifo_level = [0] * CHANNELS
        self.fifo_claimed = [0] * CHANNELS   # level plus samples in flight or reserved
        self.producing = [False] * CHANNELS
        self.phase = [0] * CHANNELS
        self.fifo_min = [None] * CHANNELS
        self.underruns = [0] * CHANNELS

        # link source
        self.sent = [0] * CHANNELS
        self.packet = None
        self.slot = 0

        self.events = {}
        self.running = None
        self.left = 0
        self.shadow = None
        self.shadow_ready = 0
        self.shadow_since = 0
        self.longest_wait = 0
        self.busy = 0
        self.steady_from = None

    # EVENTS

    def schedule(self, cycle, action):
        self.events.setdefault(cycle, []).append(action)

    def generated(self, chan, cycle):
        if cycle < self.offsets[chan]:
            return 0
        rate = RATE_MSPS[self.rates[chan]]
        return int((cycle - self.offsets[chan]) * rate / CORE_MHZ)

    # LINK

    def link_word(self, cycle):
        position = self.slot % 64
        if position == 0:
            return
        if self.packet is not None:
            chan, remaining = self.packet
            self.schedule(cycle + LANE_TO_BUFFER, ("row", chan))
            self.packet = (chan, remaining - 1) if remaining > 1 else None
            return
        backlog = [self.generated(c, cycle) - self.sent[c] for c in range(CHANNELS)]
        chan = max(range(CHANNELS), key=lambda c: backlog[c])
        length = min(backlog[chan] // 4, 63 - position, self.payload)
        if length >= 1:
            self.sent[chan] += 4 * length
            self.packet = (chan, length)

    # ENGINE

    def input_ready(self, context):
        if context.index == 0:
            return self.started[context.chan] and context.landed - context.reserved >= BLOCK
        return context.landed - context.reserved >= BLOCK

    def output_room(self, context):
        if context.final:
            return self.depth - self.fifo_claimed[context.chan]
        following = self.chain[context.chan][context.index + 1]
        return LINE_SAMPLES - HISTORY - (following.claimed_input - following.evaluated)

    def eligible(self, cycle):
        ready = [c for c in self.contexts if self.input_ready(c) and self.output_room(c) >= 2 * BLOCK]
        for context in self.contexts:
            if context not in ready:
                context.eligible_since = None
            elif context.eligible_since is None:
                context.eligible_since = cycle
        return ready

    def choose(self, ready):
        if not ready:
            return None
        best_rank = min(c.rank for c in ready)
        candidates = [c for c in ready if c.rank == best_rank]
        last = self.turn.get(best_rank, CHANNELS - 1)
        chosen = min(candidates, key=lambda c: (c.chan - last - 1) % CHANNELS)
        self.turn[best_rank] = chosen.chan

        chosen.reserved += BLOCK
        self.shadow_since = chosen.eligible_since
        chosen.eligible_since = None
        if chosen.final:
            self.fifo_claimed[chosen.chan] += 2 * BLOCK
        else:
            self.chain[chosen.chan][chosen.index + 1].claimed_input += 2 * BLOCK
        return chosen

    def evaluate(self, cycle):
        context = self.running
        context.evaluated += 1
        if self.steady_from is not None:
            self.busy += 1
        if context.index == 0 and context.evaluated % 4 == 0:
            self.prefetch_rows[context.chan] -= 1
        self.schedule(cycle + self.latency, ("write", context))

    # FARROW

    def drain(self, cycle):
        chan = cycle % CHANNELS
        if not self.producing[chan]:
            if self.fifo_level[chan] >= START_FIFO:
                self.producing[chan] = True
            return
        total = self.phase[chan] + STEP
        if total < MODULUS:
            self.phase[chan] = total
            return
        self.phase[chan] = total - MODULUS
        if self.fifo_level[chan] == 0:
            self.underruns[chan] += 1
            return
        self.fifo_level[chan] -= 1
        self.fifo_claimed[chan] -= 1
        if self.fifo_min[chan] is None or self.fifo_level[chan] < self.fifo_min[chan]:
            self.fifo_min[chan] = self.fifo_level[chan]

    # CYCLE

    def step(self, cycle):
        writing = set()
        for action in self.events.pop(cycle, []):
            if action[0] == "row":
                writing.add(action[1])
                self.buffer_rows[action[1]] += 1
                self.written_rows[action[1]] += 1
                if self.written_rows[action[1]] * 4 >= self.start_level:
                    self.started[action[1]] = True
            elif action[0] == "prefetch":
                self.chain[action[1]][0].landed += 4
            else:
                context = action[1]
                if context.final:
                    self.fifo_level[context.chan] += 2
                else:
                    self.chain[context.chan][context.index + 1].landed += 2

        self.drain(cycle)
        if self.steady_from is None and all(self.producing):
            self.steady_from = cycle

        while self.slot * CORE_MHZ <= cycle * LANE_MHZ:
            self.link_word(cycle)
            self.slot += 1

        # prefetch reads one row when it has room and no write holds the macros
        for chan in range(CHANNELS):
            if chan not in writing and self.buffer_rows[chan] > 0 and self.prefetch_rows[chan] < PREFETCH_ROWS:
                self.buffer_rows[chan] -= 1
                self.prefetch_rows[chan] += 1
                self.schedule(cycle + 2, ("prefetch", chan))

        ready = self.eligible(cycle)
        if self.shadow is None and (self.running is None or self.left <= PRELOAD):
            self.shadow = self.choose(ready)
            if self.shadow is not None:
                self.shadow_ready = cycle + PRELOAD

        if self.running is None and self.shadow is not None and self.shadow_ready <= cycle:
            if self.shadow.final:
                self.longest_wait = max(self.longest_wait, cycle - self.shadow_since)
            self.running = self.shadow
            self.left = BLOCK
            self.shadow = None
        if self.running is not None:
            self.evaluate(cycle)
            self.left -= 1
            if self.left == 0:
                self.running = None

    def run(self, cycles):
        for cycle in range(cycles):
            self.step(cycle)
        return self


# worst case over several start patterns
def simulate(rates, latency, depth, cycles, seeds, start_level, payload):
    worst = [None] * CHANNELS
    underruns = [0] * CHANNELS
    longest = 0
    load = 0.0
    patterns = [[0] * CHANNELS]
    for seed in range(seeds):
        generator = random.Random(seed)
        patterns.append([generator.randrange(0, 2000) for _ in range(CHANNELS)])
    for offsets in patterns:
        model = Model(rates, latency, depth, start_level, payload, offsets).run(cycles)
        for chan in range(CHANNELS):
            low = model.fifo_min[chan]
            if low is not None and (worst[chan] is None or low < worst[chan]):
                worst[chan] = low
            underruns[chan] += model.underruns[chan]
        longest = max(longest, model.longest_wait)
        if model.steady_from is not None:
            load = max(load, model.busy / (cycles - model.steady_from))
    return worst, underruns, longest, load


def bound_table():
    drain = float(DRAIN)
    print("Worst-case final-pass wait against the FIFO reserve (B = %d, drain %.4f per cycle)" % (BLOCK, drain))
    print()
    print("%-4s %-4s %-12s %-20s %s" % ("D", "L", "5B + 2L", "(D - 2B) / drain", "result"))
    for depth in (32, 40):
        for latency in (14, 18, 32):
            wait = 5 * BLOCK + 2 * latency
            reserve = (depth - 2 * BLOCK) / drain
            result = "holds" if wait <= reserve else "fails"
            print("%-4d %-4d %-12d %-20.1f %s" % (depth, latency, wait, reserve, result))
    for depth in (32, 40):
        largest = int(((depth - 2 * BLOCK) / drain - 5 * BLOCK) // 2)
        print("largest L at D = %d: %d" % (depth, largest))
    print()


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the half-band scheduler and the Farrow FIFOs.")
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--seeds", type=int, default=3, help="random start patterns besides all at once")
    parser.add_argument("--start", type=int, default=64, help="CH_START in samples")
    parser.add_argument("--payload", type=int, default=8, help="payload link words per packet")
    parser.add_argument("--latency", default="14,18", help="engine latencies L to run")
    parser.add_argument("--depth", default="32,40", help="Farrow FIFO depths D to run")
    args = parser.parse_args()
    latencies = [int(v) for v in args.latency.split(",")]
    depths = [int(v) for v in args.depth.split(",")]

    bound_table()

    cases = [("4 x 30.72", [30.72] * 4), ("122.88 + 3 x 30.72", [122.88, 30.72, 30.72, 30.72])]
    print("Simulated minimum Farrow FIFO level per channel (%d cycles, %d start patterns)"
          % (args.cycles, args.seeds + 1))
    print()
    print("%-20s %-4s %-4s %-6s %-18s %-12s %s" % ("rates (Msps)", "L", "D", "load", "min ch0..ch3",
                                                   "underruns", "longest wait"))
    for name, rates in cases:
        for latency in latencies:
            for depth in depths:
                worst, underruns, longest, load = simulate(rates, latency, depth, args.cycles,
                                                           args.seeds, args.start, args.payload)
                print("%-20s %-4d %-4d %-6.3f %-18s %-12d %d" % (
                    name, latency, depth, load, " ".join("%3s" % w for w in worst),
                    sum(underruns), longest))


if __name__ == "__main__":
    main()
