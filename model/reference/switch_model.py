import json
from dataclasses import dataclass, field
from pathlib import Path

PORTS = 8
SLOT_CYCLES = 16
FUTURE_SLOTS = 4
CELL_SLOTS = 64
CELL_BITS = 456


# the core clock of the design description two folders up, so that each release's copy of the model
# reports the throughput at its own clock
def design_cycle_ns():
    path = Path(__file__).resolve().parents[2] / "design.json"
    try:
        period = float(json.loads(path.read_text())["clocks"][0]["period_ns"])
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise RuntimeError(f"{path}: cannot read the core clock period ({error!r})") from error
    if not period > 0:
        raise RuntimeError(f"{path}: core clock period of {period} ns")
    return period


CYCLE_NS = design_cycle_ns()

TAKE_CYCLE = 8
WINDOW_CYCLE = 9
FIRST_CLAIM_CYCLE = 17
EGRESS_OFFSET = 7

ALL_OUTPUTS = (1 << PORTS) - 1


def outputs_of(bitmap):
    return [o for o in range(PORTS) if bitmap >> o & 1]


def entry(cls, bitmap, downlink_vcn, valid=1):
    return valid << 15 | cls << 14 | bitmap << 6 | downlink_vcn


def entry_fields(value):
    return value >> 15 & 1, value >> 14 & 1, value >> 6 & 0xFF, value & 0x3F


class Cell:
    __slots__ = ("number", "port", "vcn", "cls", "bitmap", "remaining", "arrival",
                 "first_slot", "window_cycle", "last_slot", "sequence")

    def __init__(self, number, port, vcn, cls, bitmap, arrival):
        self.number = number
        self.port = port
        self.vcn = vcn
        self.cls = cls
        self.bitmap = bitmap
        self.remaining = bitmap
        self.arrival = arrival
        self.first_slot = (arrival + FIRST_CLAIM_CYCLE + SLOT_CYCLES - 1) // SLOT_CYCLES
        self.window_cycle = arrival + WINDOW_CYCLE
        self.last_slot = -1
        self.sequence = -1


class InputPort:
    def __init__(self, number):
        self.number = number
        self.pending = ([], [])
        self.occupied = [0, 0]
        self.peak = [0, 0]
        self.lane = {}
        self.last_booked = ([-1] * PORTS, [-1] * PORTS)
        self.taken = [0, 0]


@dataclass
class Result:
    depth: int
    slots: int = 0
    cells_offered: int = 0
    cells_taken: int = 0
    dropped_full: int = 0
    dropped_table: int = 0
    copies_offered: int = 0
    copies_delivered: int = 0
    copies_dropped: int = 0
    copies_lost: int = 0
    worst_latency: int = 0
    order_violations: int = 0
    duplicate_copies: int = 0
    misrouted_copies: int = 0
    output_conflicts: int = 0
    lane_conflicts: int = 0
    peak_queue: int = 0
    first_egress_slot: int = -1
    last_egress_slot: int = -1
    stuck_cells: int = 0
    delivered_per_output: list = field(default_factory=lambda: [0] * PORTS)
    expected_per_output: list = field(default_factory=lambda: [0] * PORTS)
    copies_by_slot: dict = field(default_factory=dict)

    @property
    def cells_dropped(self):
        return self.dropped_full + self.dropped_table

    def rate(self, first_slot, end_slot):
        # copies per output per slot, egress slots in [first_slot, end_slot)
        copies = sum(n for s, n in self.copies_by_slot.items() if first_slot <= s < end_slot)
        return copies / (PORTS * max(1, end_slot - first_slot))

    @property
    def throughput_gbps(self):
        if self.first_egress_slot < 0:
            return 0.0
        slots = self.last_egress_slot - self.first_egress_slot + 1
        return self.copies_delivered * CELL_BITS / (slots * SLOT_CYCLES * CYCLE_NS)

    @property
    def intact(self):
        # every copy of every taken cell delivered once, in order, without a conflict
        return (self.copies_lost == self.copies_dropped and self.order_violations == 0
                and self.duplicate_copies == 0 and self.misrouted_copies == 0
                and self.output_conflicts == 0 and self.lane_conflicts == 0
                and self.stuck_cells == 0)

    @property
    def clean(self):
        return self.intact and self.copies_lost == 0


class Switch:
    def __init__(self, depth=2, limits=(32, 32), older_rule=True, later_rule=True,
                 rotate_start=True, youngest_first=False, latest_slot_first=False,
                 future_slots=FUTURE_SLOTS):
        self.depth = depth
        self.future_slots = future_slots
        self.limits = tuple(min(limit, CELL_SLOTS) for limit in limits)
        self.older_rule = older_rule
        self.later_rule = later_rule
        self.rotate_start = rotate_start
        self.youngest_first = youngest_first
        self.latest_slot_first = latest_slot_first

    def run(self, table, arrivals, drain_slots=400):
        """table[port][vcn] is a 16-bit entry, arrivals are (cycle, port, vcn)."""
        self.ports = [InputPort(n) for n in range(PORTS)]
        self.token = [ALL_OUTPUTS] * self.future_slots
        self.releases = {}
        self.cells = []
        self.deliveries = []
        result = Result(depth=self.depth)

        arrivals = sorted(arrivals)
        previous = {}
        for arrival, port_number, _ in arrivals:
            if arrival - previous.get(port_number, -SLOT_CYCLES) < SLOT_CYCLES:
                raise ValueError(f"port {port_number}: two starts within one slot at {arrival}")
            previous[port_number] = arrival

        index = 0
        last_take = arrivals[-1][0] + TAKE_CYCLE if arrivals else 0
        limit_cycle = last_take + drain_slots * SLOT_CYCLES
        cycle = 0
        while True:
            slot, phase = divmod(cycle, SLOT_CYCLES)

            # slot boundary
            if phase == 0:
                if cycle > last_take and self.idle():
                    break
                if cycle >= limit_cycle:
                    break
                self.token = self.token[1:] + [ALL_OUTPUTS]
                self.send(slot)
                for port, cls in self.releases.pop(slot, ()):
                    port.occupied[cls] -= 1

            # lookup and take
            while index < len(arrivals) and arrivals[index][0] + TAKE_CYCLE <= cycle:
                self.take(table, *arrivals[index], result)
                index += 1

            self.visit(cycle % PORTS, cycle, slot, phase)
            cycle += 1

        result.slots = cycle // SLOT_CYCLES
        result.stuck_cells = sum(len(p.pending[0]) + len(p.pending[1]) for p in self.ports)
        result.stuck_cells += sum(1 for p in self.ports for _ in p.lane)
        return self.score(result)

    def idle(self):
        return all(not p.pending[0] and not p.pending[1] and not p.lane for p in self.ports)

    def take(self, table, arrival, port_number, vcn, result):
        result.cells_offered += 1
        valid, cls, bitmap, _ = entry_fields(table[port_number][vcn])
        if not valid or not bitmap:
            result.dropped_table += 1
            return
        result.copies_offered += bin(bitmap).count("1")
        for o in outputs_of(bitmap):
            result.expected_per_output[o] += 1

        port = self.ports[port_number]
        if port.occupied[cls] >= self.limits[cls] or sum(port.occupied) >= CELL_SLOTS:
            result.dropped_full += 1
            result.copies_dropped += bin(bitmap).count("1")
            return

        cell = Cell(len(self.cells), port_number, vcn, cls, bitmap, arrival)
        cell.sequence = port.taken[cls]
        port.taken[cls] += 1
        self.cells.append(cell)
        port.pending[cls].append(cell)
        port.occupied[cls] += 1
        port.peak[cls] = max(port.peak[cls], port.occupied[cls])
        result.cells_taken += 1

    def visit(self, stop, cycle, slot, phase):
        port = self.ports[stop]
        if not port.pending[0] and not port.pending[1]:
            return
        start = slot % PORTS if self.rotate_start else 0

        # windowed cells and what older cells of the class still need
        windows = []
        for cls in (0, 1):
            window = []
            needed = 0
            for cell in port.pending[cls][:self.depth]:
                if cell.window_cycle > cycle:
                    break
                window.append((cell, needed))
                needed |= cell.remaining
            if self.youngest_first:
                window.reverse()
            windows.append(window)

        slots = range(self.future_slots)
        if self.latest_slot_first:
            slots = reversed(slots)
        for k in slots:
            target = slot + 1 + k

            # the slot added at this boundary opens at the start stop
            if k == self.future_slots - 1 and phase < start:
                continue
            if target in port.lane:
                continue
            free = self.token[k]
            if not free:
                continue

            for cls in (0, 1):
                later = None
                for cell, older in windows[cls]:
                    if cell.first_slot > target:
                        continue
                    allowed = cell.remaining & free
                    if self.older_rule:
                        allowed &= ~older
                    if allowed and self.later_rule:
                        if later is None:
                            booked = port.last_booked[cls]
                            later = sum(1 << o for o in range(PORTS) if booked[o] < target)
                        allowed &= later
                    if allowed:
                        self.claim(port, cell, k, target, allowed)
                        return

    def claim(self, port, cell, k, target, outputs):
        self.token[k] &= ~outputs
        cell.remaining &= ~outputs
        port.lane[target] = (cell, outputs)
        booked = port.last_booked[cell.cls]
        for o in outputs_of(outputs):
            booked[o] = max(booked[o], target)
        cell.last_slot = max(cell.last_slot, target)

        # the cell slot is free once the last pair of its last booking is read
        if not cell.remaining:
            port.pending[cell.cls].remove(cell)
            self.releases.setdefault(cell.last_slot + 1, []).append((port, cell.cls))

    def send(self, slot):
        for port in self.ports:
            booking = port.lane.pop(slot, None)
            if booking is None:
                continue
            cell, outputs = booking
            for o in outputs_of(outputs):
                self.deliveries.append((o, slot, cell.number, port.number))

    def score(self, result):
        """Judges the delivery log alone, apart from the claim logic."""
        seen = set()
        used_output = set()
        used_lane = set()
        last_sequence = {}
        for o, slot, number, port_number in sorted(self.deliveries, key=lambda d: (d[1], d[0])):
            cell = self.cells[number]
            if (o, slot) in used_output:
                result.output_conflicts += 1
            used_output.add((o, slot))
            if (port_number, slot) in used_lane and (port_number, slot, number) not in used_lane:
                result.lane_conflicts += 1
            used_lane.add((port_number, slot))
            used_lane.add((port_number, slot, number))

            if not cell.bitmap >> o & 1 or cell.port != port_number:
                result.misrouted_copies += 1
                continue
            if (number, o) in seen:
                result.duplicate_copies += 1
                continue
            seen.add((number, o))

            key = (cell.port, cell.cls, o)
            if last_sequence.get(key, -1) > cell.sequence:
                result.order_violations += 1
            last_sequence[key] = max(last_sequence.get(key, -1), cell.sequence)

            result.copies_delivered += 1
            result.delivered_per_output[o] += 1
            result.copies_by_slot[slot] = result.copies_by_slot.get(slot, 0) + 1
            latency = slot * SLOT_CYCLES + EGRESS_OFFSET - cell.arrival
            result.worst_latency = max(result.worst_latency, latency)
            if result.first_egress_slot < 0:
                result.first_egress_slot = slot
            result.last_egress_slot = slot

        result.copies_lost = result.copies_offered - result.copies_delivered
        result.peak_queue = max(max(p.peak) for p in self.ports)
        return result
