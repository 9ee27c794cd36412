import random
import sys

from switch_model import CYCLE_NS, PORTS, SLOT_CYCLES, Switch, entry
from traffic import (VCNS, bernoulli_slots, multicast_table, periodic_slots,
                     permutation_table, to_arrivals, with_vcns)


def multicast_run(seed, slots, rate, **options):
    rng = random.Random(seed)
    table = multicast_table(rng)
    cells = with_vcns(rng, bernoulli_slots(rng, slots, rate))
    return Switch(**options).run(table, to_arrivals(cells))


def test_latency_without_contention():
    for phase in range(SLOT_CYCLES):
        table = [[entry(0, 0b10010001, 5)] * VCNS for _ in range(PORTS)]
        arrival = 40 * SLOT_CYCLES + phase
        result = Switch().run(table, [(arrival, phase % PORTS, 9)])
        assert result.clean and result.copies_delivered == 3
        assert result.worst_latency == 39 - phase
        assert 24 <= result.worst_latency <= 44


def test_permutation_at_full_rate():
    permutation = [3, 0, 6, 1, 7, 2, 5, 4]
    cells = [(slot, port, slot % VCNS) for slot in range(500) for port in range(PORTS)]
    result = Switch().run(permutation_table(permutation), to_arrivals(cells))
    assert result.clean and result.cells_dropped == 0
    assert result.throughput_gbps >= 26.59
    print(f"permutation at full rate: {result.throughput_gbps:.3f} Gbit/s on a {CYCLE_NS} ns clock")


def test_multicast_workload_every_depth():
    for depth in range(2, 7):
        rng = random.Random(11)
        table = multicast_table(rng)
        cells = with_vcns(rng, periodic_slots(rng, 2000))
        result = Switch(depth=depth).run(table, to_arrivals(cells))
        assert result.clean and result.cells_dropped == 0
        assert result.copies_delivered == result.copies_offered > 5500


def test_class_limit_drops_and_counts():
    table = [[entry(0, 0b1, 0)] * VCNS for _ in range(PORTS)]
    cells = [(slot, port, 0) for slot in range(400) for port in (0, 1)]
    result = Switch(limits=(32, 32)).run(table, to_arrivals(cells))
    assert result.dropped_full > 0 and result.peak_queue == 32
    assert result.copies_lost == result.dropped_full
    assert result.order_violations == 0


def test_invalid_entry_and_empty_bitmap_dropped():
    table = [[entry(0, 0, 1)] * VCNS for _ in range(PORTS)]
    table[2][7] = entry(1, 0b11, 1, valid=0)
    result = Switch().run(table, [(100, 2, 7), (200, 3, 4)])
    assert result.dropped_table == 2 and result.cells_taken == 0


def test_calls_split_over_slots():
    switch = Switch()
    rng = random.Random(4)
    table = multicast_table(rng)
    cells = with_vcns(rng, periodic_slots(rng, 1000))
    result = switch.run(table, to_arrivals(cells))
    slots_per_cell = {}
    for _, slot, number, _ in switch.deliveries:
        slots_per_cell.setdefault(number, set()).add(slot)
    assert result.clean
    assert any(len(slots) > 1 for slots in slots_per_cell.values())


def test_rotating_start_shares_one_output():
    table = [[entry(0, 0b1, 0)] * VCNS for _ in range(PORTS)]
    cells = [(slot, port, 0) for slot in range(800) for port in range(PORTS)]
    shares = {}
    for rotate in (True, False):
        switch = Switch(rotate_start=rotate)
        switch.run(table, to_arrivals(cells), drain_slots=0)
        sent = [0] * PORTS
        for _, slot, _, port in switch.deliveries:
            if 100 <= slot < 800:
                sent[port] += 1
        shares[rotate] = sent
    assert min(shares[True]) >= 70 and max(shares[True]) <= 105
    assert min(shares[False]) < 10


def test_order_rule_holds_order_against_a_wrong_search():
    for options in ({"youngest_first": True}, {"latest_slot_first": True}):
        result = multicast_run(5, 2000, 0.3, **options)
        assert result.clean, options


def test_order_check_sees_a_broken_rule():
    # with the order rule cut, the check must report the reordered copies
    older = multicast_run(5, 2000, 0.25, youngest_first=True, older_rule=False)
    later = multicast_run(5, 2000, 0.25, latest_slot_first=True, later_rule=False)
    assert older.order_violations > 0
    assert later.order_violations > 0


def test_loss_check_sees_a_dropped_booking():
    class LosingSwitch(Switch):
        def send(self, slot):
            if slot == 300:
                booked = [port for port in self.ports if slot in port.lane]
                booked[0].lane.pop(slot)
            super().send(slot)

    rng = random.Random(2)
    table = multicast_table(rng)
    cells = with_vcns(rng, periodic_slots(rng, 600))
    result = LosingSwitch().run(table, to_arrivals(cells))
    assert result.cells_dropped == 0
    assert result.copies_lost > 0 and not result.clean


if __name__ == "__main__":
    failures = 0
    for name, test in list(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"pass {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failures else 0)
