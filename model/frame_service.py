#!/usr/bin/env python3
# ==============================================================================
# frame_service.py
# Flow buffer occupancy under a calendar, from the rules at the ports
# ==============================================================================
"""Units that a flow holds while its frames serve it.

The model takes only the rules of the interface specification: the calendar
and its share order (section 6), the data count of a frame (section 5.4) and
the provisioning of q and R (section 7.1). A flow's client sends data blocks
at a constant fraction of its rate r; four blocks make a unit. A frame takes
the units held four core cycles before it issues and frees what it read
fifteen cycles after, at the bound L of section 7.1. A unit that arrives
while twelve are held is dropped.

It lays out the two inputs of the bench's provision run (tb/imp_tb.sv,
plan_single and plan_mix) and prints, for each, the units dropped, the flows
that drop and the most units held, over the run's window of 28 multiframes.
It models no pipeline beyond these rules, so it serves to study layouts and
frame orders, not as a reference for the design's cycles.
"""

import argparse

SLOT_CYCLES = 22
CALENDAR_SLOTS = 256
BUFFER_UNITS = 12
HELD_LEAD = 4
FREE_LATENCY = 15
RATE_CAP = 47104
DATA_LIMIT = 184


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


class Flow:
    def __init__(self, rate, load):
        self.rate = rate
        self.q = sixteenths(rate)
        self.frame_rate = min(frame_rate(rate, self.q), RATE_CAP)
        self.unit_cycles = 4096.0 / (load * rate) if rate > 0 else None
        self.offset = 0
        self.accumulator = 0
        self.freed = 0
        self.dropped = 0
        self.most = 0
        self.first_drop = None
        self.frees = []

    def arrived(self, cycle):
        if self.unit_cycles is None or cycle < 0:
            return 0
        return int(cycle // self.unit_cycles) - self.dropped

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


def run(calendar, rates, multiframes, load):
    flows = {flow: Flow(rate, load) for flow, rate in rates.items()}
    for slot_count in range(multiframes * CALENDAR_SLOTS):
        cycle = slot_count * SLOT_CYCLES
        multiframe = (slot_count // CALENDAR_SLOTS) % 16
        flow_a, flow_b, share = calendar[slot_count % CALENDAR_SLOTS]
        flow = flows[flow_a if bitrev4(multiframe) < share else flow_b]
        flow.settle(cycle - HELD_LEAD)
        units = flow.hold(cycle - HELD_LEAD)
        held_bytes = max(0, (257 * units - flow.offset) // 8)
        count = min((flow.accumulator + flow.frame_rate) // 256, DATA_LIMIT, held_bytes)
        flow.accumulator = min(flow.accumulator + flow.frame_rate - 256 * count, DATA_LIMIT * 256)
        end = flow.offset + 8 * count
        flow.offset = end % 257
        flow.frees.append((cycle + FREE_LATENCY, end // 257))
    for flow in flows.values():
        flow.settle(multiframes * CALENDAR_SLOTS * SLOT_CYCLES)
    return flows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--multiframes", type=int, default=28)
    parser.add_argument("--load", type=float, default=0.98)
    args = parser.parse_args()
    for number, (calendar, rates) in enumerate((plan_single(), plan_mix()), start=1):
        flows = run(calendar, rates, args.multiframes, args.load)
        dropping = sorted(flow for flow, state in flows.items() if state.dropped)
        first = [state.first_drop for state in flows.values() if state.first_drop is not None]
        first_text = f", first drop {min(first) / 1562.5:.2f} us after the enable" if first else ""
        print(f"frame service input {number}: {sum(state.dropped for state in flows.values())} units dropped "
              f"by {len(dropping)} flows {dropping}, at most {max(state.most for state in flows.values())} "
              f"units held{first_text}")


if __name__ == "__main__":
    main()
