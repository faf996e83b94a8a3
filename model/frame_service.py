#!/usr/bin/env python3
# ==============================================================================
# frame_service.py
# Flow buffer occupancy under a calendar, from the rules at the ports
# ==============================================================================
"""Units that a flow holds while its frames serve it.

The model takes only the rules of the interface specification: the calendar,
its share order and the pool (section 6), the data count of a frame (section
5.4) and the provisioning of section 7.1. A flow's client sends data blocks
at a constant fraction of its rate r; four blocks make a unit. A frame takes
the units held four core cycles before it issues and frees what it read
fifteen cycles after, at the bound L of section 7.1. A unit that arrives
while twelve are held is dropped.

It works the two inputs of the bench's provision run (tb/imp_tb.sv,
plan_single and plan_mix) with their flows outside the pool, as the old
rule laid them, and pooled, as the rule of section 7.1 lays them. It then
lays random lanes of up to 64 flows whose rates sum to 1,024 by that rule
and runs each at the full rate of every flow. The run fails when a lane
laid by the rule drops a unit or holds more than eleven units in a flow.
It also switches lanes to lanes of the same flows at other rates, the
clients moving to the new rates at the switch, with the same verdict. It
models no pipeline beyond these rules, so it bounds the rule, not the
design's cycles.
"""

import argparse
import multiprocessing
import random
import sys

SLOT_CYCLES = 22
CALENDAR_SLOTS = 256
BUFFER_UNITS = 12
HELD_LIMIT = 11
HELD_LEAD = 4
FREE_LATENCY = 15
RATE_CAP = 47104
DATA_LIMIT = 184
LANE_RATE = 1024

# Pool of section 6
LAG_MAX = 2047
LAG_FLOOR = -1024
FRAME_LAG = 1024

# Provisioning of section 7.1
POOL_RATE_LIMIT = 96
POOL_SHARE_FLOOR = 64
POOL_SHARE = 0.35
HELD_CHECK_BYTES = 353.375
UNIT_BYTES = 32.125


def bitrev4(value):
    return int(f"{value:04b}"[::-1], 2)


def sixteenths(rate):
    """q = ceil(r x 706.75 / 184), where 706.75 / 184 = 2827 / 736."""
    return (rate * 2827 + 735) // 736


def frame_rate(rate, q):
    """R = ceil(256 x 706.75 x r / q) in 8.8 fixed point, 0 without sixteenths."""
    if q == 0:
        return 0
    return -(-(256 * 70675 * rate) // (100 * q))


def half_word(flow_a, flow_b, share):
    return (flow_a, flow_b, share)


# ------------------------------------------------------------------------------
# Provision run inputs
# ------------------------------------------------------------------------------

def plan_single():
    """Input 1: flow 3 at r = 7, whole slot 20 and 11 sixteenths of slot 148."""
    calendar = [half_word(60, 60, 0)] * CALENDAR_SLOTS
    calendar[20] = half_word(3, 3, 0)
    calendar[148] = half_word(3, 60, 11)
    return calendar, {3: 7, 60: 0}


def plan_mix():
    """Input 2: flows 0 to 30 at r = 14, 31 to 62 at r = 18, flow 63 idle."""
    low_flows, high_flows, spacing, share, filler = 31, 32, 43, 6, 63
    calendar = [None] * CALENDAR_SLOTS
    for slot in range(0, CALENDAR_SLOTS, 2):
        flow = low_flows + (slot // 2) % high_flows
        calendar[slot] = half_word(flow, flow, 0)
    for flow in range(low_flows):
        for index in range(3):
            calendar[2 * (flow + spacing * index) + 1] = half_word(flow, flow, 0)
        slot = 2 * (low_flows + spacing * (flow % 3) + flow // 3) + 1
        calendar[slot] = half_word(flow, low_flows + flow, share)
    free = [slot for slot in range(CALENDAR_SLOTS) if calendar[slot] is None]
    calendar[free[0]] = half_word(filler - 1, filler, share)
    for slot in free[1:]:
        calendar[slot] = half_word(filler, filler, 0)
    rates = {flow: 14 if flow < low_flows else 18 if flow < filler else 0 for flow in range(64)}
    return calendar, rates


# ------------------------------------------------------------------------------
# Layout by the rule of section 7.1
# ------------------------------------------------------------------------------

def held_check(rate, slots):
    """Most bytes held by a whole-slot flow over two turns of its slots."""
    per_cycle = rate * 257 / 32768.0
    carried = 0.0
    most = 0.0
    ordered = sorted(slots)
    for _ in range(2):
        for index, slot in enumerate(ordered):
            gap = ((slot - ordered[index - 1]) % CALENDAR_SLOTS or CALENDAR_SLOTS) * SLOT_CYCLES
            most = max(most, carried + per_cycle * (gap + HELD_LEAD + FREE_LATENCY) + UNIT_BYTES)
            carried = max(0.0, carried + per_cycle * gap - DATA_LIMIT)
    return most


def spread(counts):
    """Slots 0 to 255 by the largest counter; the pool entry, None, goes last on a tie."""
    counters = {entry: 0 for entry in counts}
    order = sorted(counts, key=lambda entry: (entry is None, entry if entry is not None else 0))
    owners = []
    for _ in range(CALENDAR_SLOTS):
        for entry in order:
            counters[entry] += counts[entry]
        owner = max(order, key=lambda entry: counters[entry])
        counters[owner] -= CALENDAR_SLOTS
        owners.append(owner)
    return owners


def lay_lane(rates, pool_limit=POOL_RATE_LIMIT):
    """Calendar and pool of a lane, or None where the rule finds no layout."""
    whole = {flow: rate for flow, rate in rates.items() if rate > pool_limit}
    pooled = sorted(flow for flow, rate in rates.items() if 0 < rate <= pool_limit)
    counts = {flow: CALENDAR_SLOTS if rate >= LANE_RATE else -(-sixteenths(rate) // 16)
              for flow, rate in whole.items()}

    # A pooled flow above 64 takes at most 35% of the rate that the slots
    # left give the pool; the largest that takes more holds whole slots
    while True:
        left = CALENDAR_SLOTS - sum(counts.values())
        large = [flow for flow in pooled
                 if rates[flow] > POOL_SHARE_FLOOR and rates[flow] > POOL_SHARE * 4 * left]
        if not large:
            break
        flow = max(large, key=lambda flow: (rates[flow], -flow))
        pooled.remove(flow)
        whole[flow] = rates[flow]
        counts[flow] = -(-sixteenths(rates[flow]) // 16)

    pool_slots = -(-4 * sum(rates[flow] for flow in pooled) // 16)
    while True:
        if sum(counts.values()) + pool_slots > CALENDAR_SLOTS:
            return None
        entries = dict(counts)
        if sum(counts.values()) < CALENDAR_SLOTS:
            entries[None] = CALENDAR_SLOTS - sum(counts.values())
        owners = spread(entries)
        failing = [flow for flow in counts if counts[flow] < CALENDAR_SLOTS
                   and held_check(whole[flow], [slot for slot, owner in enumerate(owners) if owner == flow])
                   > HELD_CHECK_BYTES]
        if not failing:
            break
        for flow in failing:
            counts[flow] += 1
    member = pooled[0] if pooled else min(counts)
    calendar = [half_word(member, member, 0) if owner is None else half_word(owner, owner, 0) for owner in owners]
    return calendar, set(pooled)


# Lanes of the design review of the pool (cases R6-1 to R6-3): a large pooled
# flow beside whole-slot flows, a lane of modest flows, and one flow at the
# full lane rate
CROWDED_SEEDS = 1000000
REVIEW_LANES = [
    {0: 120, 7: 4, 1: 150, 2: 150, 3: 150, 4: 150, 5: 150, 6: 150},
    {0: 179, 1: 179, 2: 179, 3: 179, 4: 179, 5: 122, 6: 7},
    {0: 150, 1: 150, 2: 150, 3: 150, 4: 150, 5: 150, 6: 118, 7: 4, 8: 1, 9: 1},
    {0: 275, 1: 188, 2: 156, 3: 140, 4: 135, 5: 68, 6: 62},
    {0: 1024},
]


def random_lane(seed, rate_limit=LANE_RATE // 4):
    """Up to 64 flows of unequal rates, each at most rate_limit, summing to 1,024."""
    generator = random.Random(seed)
    count = generator.randint(4, 64)
    kind = generator.randrange(4)
    if kind == 0:
        weights = [generator.random() for _ in range(count)]
    elif kind == 1:
        weights = [generator.paretovariate(1.2) for _ in range(count)]
    elif kind == 2:
        weights = [generator.choice((1, 2, 3, 5, 8, 13, 21)) for _ in range(count)]
    else:
        weights = [generator.random() ** 4 for _ in range(count)]
    total = sum(weights)
    count = max(count, -(-LANE_RATE // rate_limit))
    weights += [generator.random() for _ in range(count - len(weights))]
    total = sum(weights)
    rates = [min(rate_limit, max(1, int(LANE_RATE * weight / total))) for weight in weights]
    while sum(rates) > LANE_RATE:
        index = generator.randrange(count)
        if rates[index] > 1:
            rates[index] -= 1
    while sum(rates) < LANE_RATE:
        index = generator.randrange(count)
        if rates[index] < rate_limit:
            rates[index] += 1
    return dict(enumerate(rates))


def crowded_lane(seed):
    """Three to eight equal whole-slot flows beside one large pooled flow and a few small ones."""
    generator = random.Random(seed + 2000003)
    large = generator.randint(42, POOL_RATE_LIMIT)
    small = [generator.randint(1, 10) for _ in range(generator.randint(1, 4))]
    count = generator.randint(3, 8)
    rest = LANE_RATE - large - sum(small)
    rates = {flow: rest // count + (1 if flow < rest % count else 0) for flow in range(count)}
    rates[10] = large
    for index, rate in enumerate(small):
        rates[11 + index] = rate
    return rates


def switched_lane(seed, rates, rate_limit=LANE_RATE // 4):
    """The same flows at rates from half to one and a half times, summing to at most 1,024."""
    generator = random.Random(seed + 1000003)
    new = {flow: max(1, min(rate_limit, int(rate * generator.uniform(0.5, 1.5)))) for flow, rate in rates.items()}
    while sum(new.values()) > LANE_RATE:
        flow = generator.choice(sorted(new))
        if new[flow] > 1:
            new[flow] -= 1
    return new


# ------------------------------------------------------------------------------
# Frame service
# ------------------------------------------------------------------------------

class Flow:
    def __init__(self, rate, load):
        self.load = load
        self.segments = []
        self.set_rate(rate, 0)
        self.offset = 0
        self.accumulator = 0
        self.freed = 0
        self.dropped = 0
        self.most = 0
        self.first_drop = None
        self.frees = []
        self.lag = 0

    def set_rate(self, rate, cycle):
        """Tables and client move to a new rate from a cycle on."""
        self.rate = rate
        self.q = sixteenths(rate)
        self.frame_rate = min(frame_rate(rate, self.q), RATE_CAP)
        self.segments.append((cycle, self.load * rate / 4096.0))

    def arrived(self, cycle):
        if cycle < 0:
            return 0
        units = 0.0
        for index, (start, per_cycle) in enumerate(self.segments):
            end = self.segments[index + 1][0] if index + 1 < len(self.segments) else cycle
            units += per_cycle * max(0, min(end, cycle) - start)
        return int(units + 1e-9) - self.dropped

    def hold(self, cycle):
        """Units held at a cycle, dropping those beyond the buffer."""
        held = self.arrived(cycle) - self.freed
        if held > BUFFER_UNITS:
            if self.first_drop is None:
                self.first_drop = cycle
            self.dropped += held - BUFFER_UNITS
            held = BUFFER_UNITS
        self.most = max(self.most, held)
        return held

    def settle(self, cycle):
        while self.frees and self.frees[0][0] <= cycle:
            free_cycle, units = self.frees.pop(0)
            self.hold(free_cycle)
            self.freed += units


def run(calendar, rates, multiframes, load, pooled=frozenset(), then=None):
    """Frames of a calendar; `then` is (calendar, rates, pooled, multiframes) after a switch."""
    flows = {flow: Flow(rate, load) for flow, rate in rates.items()}
    phases = [(calendar, rates, pooled, multiframes)] + ([then] if then else [])
    for phase_calendar, phase_rates, _, _ in phases:
        for flow in phase_rates:
            flows.setdefault(flow, Flow(0, load))
        for flow_a, flow_b, _ in phase_calendar:
            for flow in (flow_a, flow_b):
                flows.setdefault(flow, Flow(0, load))
    slot_count = 0
    for number, (calendar, rates, pooled, multiframes) in enumerate(phases):
        if number:
            for flow, state in flows.items():
                state.set_rate(rates.get(flow, 0), slot_count * SLOT_CYCLES)
        members = sorted(pooled)
        for _ in range(multiframes * CALENDAR_SLOTS):
            serve(flows, calendar, pooled, members, slot_count)
            slot_count += 1
    for flow in flows.values():
        flow.settle(slot_count * SLOT_CYCLES)
    return flows


def serve(flows, calendar, pooled, members, slot_count):
    cycle = slot_count * SLOT_CYCLES
    multiframe = (slot_count // CALENDAR_SLOTS) % 16
    flow_a, flow_b, share = calendar[slot_count % CALENDAR_SLOTS]
    chosen = flow_a if bitrev4(multiframe) < share else flow_b

    # Pool lags step at every slot; a pool slot goes to the largest
    for flow, state in flows.items():
        state.lag = min(state.lag + state.rate, LAG_MAX) if flow in pooled else 0
    if chosen in pooled:
        chosen = max(members, key=lambda member: (flows[member].lag, -member))
        lag = flows[chosen].lag
        flows[chosen].lag = LAG_FLOOR if lag < 0 else lag - FRAME_LAG

    flow = flows[chosen]
    flow.settle(cycle - HELD_LEAD)
    units = flow.hold(cycle - HELD_LEAD)
    held_bytes = max(0, (257 * units - flow.offset) // 8)
    count = min((flow.accumulator + flow.frame_rate) // 256, DATA_LIMIT, held_bytes)
    flow.accumulator = min(flow.accumulator + flow.frame_rate - 256 * count, DATA_LIMIT * 256)
    end = flow.offset + 8 * count
    flow.offset = end % 257
    flow.frees.append((cycle + FREE_LATENCY, end // 257))


def summary(flows):
    dropping = sorted(flow for flow, state in flows.items() if state.dropped)
    first = [state.first_drop for state in flows.values() if state.first_drop is not None]
    first_text = f", first drop {min(first) / 1562.5:.2f} us after the enable" if first else ""
    return (f"{sum(state.dropped for state in flows.values())} units dropped by {len(dropping)} flows {dropping}, "
            f"at most {max(state.most for state in flows.values())} units held{first_text}")


def lane_result(arguments):
    seed, multiframes, load, pool_limit, rate_limit, switch = arguments
    if seed < 0:
        rates = REVIEW_LANES[-1 - seed]
    elif seed >= CROWDED_SEEDS:
        rates = crowded_lane(seed - CROWDED_SEEDS)
    else:
        rates = random_lane(seed, rate_limit)
    laid = lay_lane(rates, pool_limit)
    if switch:
        new_rates = switched_lane(seed, rates, rate_limit)
        new_laid = lay_lane(new_rates, pool_limit)
        if laid is None or new_laid is None:
            return seed, rates, None
        flows = run(laid[0], rates, multiframes, load, laid[1], (new_laid[0], new_rates, new_laid[1], multiframes))
    else:
        if laid is None:
            return seed, rates, None
        flows = run(laid[0], rates, multiframes, load, laid[1])
    worst = max(flows.values(), key=lambda state: (state.dropped, state.most))
    return seed, rates, (sum(state.dropped for state in flows.values()), worst.most, worst.rate)


def sweep(workers, label, count, arguments, switch):
    """Lanes laid by the rule, each run at the lane load; the failures listed."""
    if label == "lanes":
        seeds = range(-len(REVIEW_LANES), count)
    elif label == "crowded pools":
        seeds = range(CROWDED_SEEDS, CROWDED_SEEDS + count)
    else:
        seeds = range(count)
    results = workers.map(lane_result, [(seed, arguments.lane_multiframes, arguments.lane_load,
                                         arguments.pool_limit, arguments.rate_limit, switch)
                                        for seed in seeds])
    laid = [result for result in results if result[2] is not None]
    failing = [result for result in laid if result[2][0] or result[2][1] > HELD_LIMIT]
    held = {}
    for _, _, (_, most, _) in laid:
        held[most] = held.get(most, 0) + 1
    print(f"frame service {label}: {len(laid)} of {len(results)} laid, flows up to r = {arguments.rate_limit}, "
          f"pooled up to {arguments.pool_limit}, at {arguments.lane_load:.2f} of every rate; "
          f"most units held in a lane " + ", ".join(f"{most}: {number}" for most, number in sorted(held.items())))
    for seed, rates, outcome in results:
        if outcome is None:
            print(f"frame service {label} {seed}: no layout, {len(rates)} flows up to r = {max(rates.values())}")
    for seed, rates, (dropped, most, rate) in failing:
        print(f"frame service {label} {seed}: {dropped} units dropped, {most} units held by a flow at r = {rate}")
    return not failing and len(laid) == len(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--multiframes", type=int, default=28)
    parser.add_argument("--load", type=float, default=0.98, help="data rate of the provision inputs")
    parser.add_argument("--lanes", type=int, default=400)
    parser.add_argument("--switches", type=int, default=140)
    parser.add_argument("--crowded", type=int, default=200)
    parser.add_argument("--lane-multiframes", type=int, default=32, help="multiframes of a lane, and of each bank")
    parser.add_argument("--lane-load", type=float, default=1.0)
    parser.add_argument("--pool-limit", type=int, default=POOL_RATE_LIMIT)
    parser.add_argument("--rate-limit", type=int, default=LANE_RATE // 4, help="largest rate in a random lane")
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    for number, (calendar, rates) in enumerate((plan_single(), plan_mix()), start=1):
        members = frozenset(flow for flow, rate in rates.items())
        for label, pooled in (("outside the pool", frozenset()), ("pooled", members)):
            flows = run(calendar, rates, arguments.multiframes, arguments.load, pooled)
            print(f"frame service input {number}, {label}: {summary(flows)}")

    with multiprocessing.Pool(arguments.threads) as workers:
        passed = sweep(workers, "lanes", arguments.lanes, arguments, False)
        passed &= sweep(workers, "crowded pools", arguments.crowded, arguments, False)
        passed &= sweep(workers, "switches", arguments.switches, arguments, True)
    print(f"frame service: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
