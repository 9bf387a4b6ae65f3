import symbols


def test_successor_within_slot():
    assert symbols.successor(symbols.pack(3, 2, 1, 5), 1) == symbols.pack(3, 2, 1, 6)


def test_successor_after_symbol_13():
    assert symbols.successor(symbols.pack(3, 2, 0, 13), 1) == symbols.pack(3, 2, 1, 0)
    assert symbols.successor(symbols.pack(3, 2, 1, 13), 1) == symbols.pack(3, 3, 0, 0)
    assert symbols.successor(symbols.pack(3, 2, 0, 13), 0) == symbols.pack(3, 3, 0, 0)
    assert symbols.successor(symbols.pack(3, 2, 6, 13), 3) == symbols.pack(3, 2, 7, 0)
    assert symbols.successor(symbols.pack(3, 2, 7, 13), 3) == symbols.pack(3, 3, 0, 0)


def test_successor_at_subframe_and_frame_wrap():
    assert symbols.successor(symbols.pack(3, 9, 1, 13), 1) == symbols.pack(4, 0, 0, 0)
    assert symbols.successor(symbols.pack(255, 9, 1, 13), 1) == symbols.pack(0, 0, 0, 0)
    assert symbols.successor(symbols.pack(255, 9, 15, 13), 4) == symbols.pack(0, 0, 0, 0)


def test_full_cycle_visits_every_symbol_once():
    for mu in (0, 1):
        start = symbols.pack(17, 4, 0, 9)
        seen = set()
        number = start
        while True:
            seen.add(number)
            number = symbols.successor(number, mu)
            if number == start:
                break
        assert len(seen) == symbols.period(mu)


def test_period_is_not_a_multiple_of_three():
    for mu in range(5):
        assert symbols.period(mu) % 3 != 0


def test_distance_across_wrap():
    last = symbols.pack(255, 9, 1, 12)
    first = symbols.pack(0, 0, 0, 1)
    assert symbols.distance(last, first, 1) == 3
