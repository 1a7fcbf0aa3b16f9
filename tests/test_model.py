import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import dpi_model as dm  # noqa: E402

A_BYTE = 0x61
B_BYTE = 0x62
AB_BYTE = 0x63
IDLE = 0x00


def config(trackers, matchers=None):
    """Engine registers with 'a' in class 0, 'b' in class 1 and 'c' in both."""
    engine = dm.EngineConfig(24)
    engine.class_table[IDLE] = 0
    engine.class_table[A_BYTE] = 1 << 0
    engine.class_table[B_BYTE] = 1 << 1
    engine.class_table[AB_BYTE] = (1 << 0) | (1 << 1)
    matchers = matchers or {0: [0], 1: [1]}
    for number, classes in matchers.items():
        low, high = dm.matcher_words(classes)
        engine.write(dm.SPACE_MATCHER, 2 * number, low)
        engine.write(dm.SPACE_MATCHER, 2 * number + 1, high)
    for number, (limit, matcher_a, matcher_b) in trackers.items():
        engine.write(dm.SPACE_TRACKER, number, dm.tracker_word(limit, matcher_a, matcher_b))
    return engine


def run(engine, stream, context=None, eco=False):
    context = context or dm.Context()
    fired = []
    for offset, value in enumerate(stream):
        for rule in dm.step(context, engine.class_vector(value), engine, eco):
            fired.append((rule, offset))
    return fired, context


def spaced(distance, last=B_BYTE, total=None):
    stream = [IDLE] * (total or distance + 1)
    stream[0] = A_BYTE
    stream[distance] = last
    return stream


# tracker rules

def test_b_is_judged_before_a_within_a_byte():
    engine = config({0: (5, 0, 1)})
    fired, _ = run(engine, [AB_BYTE, IDLE, AB_BYTE, AB_BYTE])
    assert fired == [(0, 2), (0, 3)]


def test_first_byte_matching_both_does_not_fire():
    engine = config({0: (1, 0, 0)})
    fired, context = run(engine, [A_BYTE])
    assert fired == []
    assert context.trackers[0] == 0


def test_a_then_b_at_distance_one():
    engine = config({0: (1, 0, 1)})
    fired, context = run(engine, [A_BYTE, B_BYTE])
    assert fired == [(0, 1)]
    assert context.trackers[0] == dm.DISARMED


def test_fire_disarms_until_the_next_a():
    engine = config({0: (10, 0, 1)})
    fired, _ = run(engine, [A_BYTE, B_BYTE, B_BYTE, A_BYTE, IDLE, B_BYTE])
    assert fired == [(0, 1), (0, 5)]


def test_limit_32766_fires_at_distance_32766():
    engine = config({0: (dm.LIMIT_MAX, 0, 1)})
    fired, _ = run(engine, spaced(32766))
    assert fired == [(0, 32766)]


def test_limit_32766_does_not_fire_at_distance_32767():
    engine = config({0: (dm.LIMIT_MAX, 0, 1)})
    fired, context = run(engine, spaced(32767))
    assert fired == []
    assert context.trackers[0] == dm.DISARMED


def test_limit_one_below_the_distance_does_not_fire():
    engine = config({0: (32765, 0, 1)})
    fired, _ = run(engine, spaced(32766))
    assert fired == []


def test_state_saturates_at_disarmed():
    engine = config({0: (dm.LIMIT_MAX, 0, 1)})
    _, context = run(engine, spaced(32766, last=IDLE, total=32767))
    assert context.trackers[0] == 32766
    _, context = run(engine, [IDLE], context)
    assert context.trackers[0] == dm.DISARMED
    _, context = run(engine, [IDLE] * 100, context)
    assert context.trackers[0] == dm.DISARMED


def test_limit_zero_turns_the_tracker_off():
    engine = config({0: (0, 0, 1)})
    fired, _ = run(engine, [A_BYTE, B_BYTE])
    assert fired == []


def test_matcher_number_at_or_above_matchers_never_matches():
    engine = config({0: (100, 0, 63), 1: (100, 63, 1), 2: (100, 24, 1)})
    fired, _ = run(engine, [A_BYTE, B_BYTE, A_BYTE, B_BYTE])
    assert fired == []


def test_rules_of_one_byte_leave_in_rule_order():
    engine = config({3: (1, 0, 1), 1: (1, 0, 1), 2: (1, 0, 1)})
    fired, _ = run(engine, [A_BYTE, B_BYTE])
    assert fired == [(1, 1), (2, 1), (3, 1)]


# matchers and contexts

def test_matcher_needs_every_position():
    engine = config({0: (3, 2, 3)}, matchers={2: [0], 3: [0, 1, 1]})
    fired, _ = run(engine, [A_BYTE, B_BYTE, B_BYTE, A_BYTE, B_BYTE, A_BYTE])
    assert fired == [(0, 2)]


def test_no_match_reaches_back_past_the_start_of_the_flow():
    engine = config({0: (5, 1, 1)}, matchers={1: [1, 1]})
    fired, _ = run(engine, [B_BYTE, B_BYTE, B_BYTE])
    assert fired == [(0, 2)]


def cluster_with(trackers, matchers=None, eco=False):
    cluster = dm.Cluster(24, eco)
    template = config(trackers, matchers)
    for engine in cluster.engines:
        engine.class_table = list(template.class_table)
        engine.matcher_regs = list(template.matcher_regs)
        engine.tracker_regs = list(template.tracker_regs)
        engine._compiled = None
    return cluster


def test_close_resets_context():
    cluster = cluster_with({0: (100, 0, 1)})
    flow = 300
    _, hits = cluster.beat(flow, [IDLE, A_BYTE], 2, True, True, True)
    assert hits == []
    assert cluster.contexts[flow].pack() == dm.Context().pack()
    _, hits = cluster.beat(flow, [B_BYTE], 1, True, True, False)
    assert hits == []
    _, hits = cluster.beat(flow, [A_BYTE, B_BYTE], 2, True, True, False)
    assert [(hit.rule, hit.offset) for hit in hits] == [(0, 2)]


def test_context_carries_across_packets_without_close():
    cluster = cluster_with({0: (100, 0, 1)})
    cluster.beat(20, [A_BYTE], 1, True, True, False)
    _, hits = cluster.beat(20, [IDLE, B_BYTE], 2, True, True, False)
    assert [(hit.flow, hit.rule, hit.offset, hit.lane) for hit in hits] == [(20, 0, 2, 1)]


def test_empty_context_word():
    half0, half1 = dm.Context().pack()
    assert half0 == 0
    assert half1 == (1 << 240) - 1


def test_context_word_round_trip():
    context = dm.Context(history=[k * 0x01010101 for k in range(7)], counter=0xDEADBEEF,
                         trackers=[t * 1000 for t in range(16)])
    half0, half1 = context.pack()
    assert (half0 >> 224) == 0xDEADBEEF
    assert (half1 >> 15) & 0x7FFF == 1000
    assert dm.Context.unpack(half0, half1) == context


def test_byte_counter_wraps():
    cluster = cluster_with({0: (1, 0, 1)})
    cluster.contexts[400].counter = 0xFFFFFFFF
    cluster.contexts[400].trackers[0] = 0
    _, hits = cluster.beat(400, [B_BYTE, A_BYTE, B_BYTE], 3, True, True, False)
    assert [hit.offset for hit in hits] == [0xFFFFFFFF, 1]


# ECO revision

def test_eco_rule_reports_once_per_flow():
    engine = config({0: (10, 0, 1)})
    stream = [A_BYTE, B_BYTE, B_BYTE, A_BYTE, IDLE, B_BYTE, A_BYTE, B_BYTE]
    fired, base = run(engine, stream)
    assert fired == [(0, 1), (0, 5), (0, 7)]
    fired, context = run(engine, stream, eco=True)
    assert fired == [(0, 1)]
    assert context.spare == 1
    assert base.spare == 0


def test_eco_changes_no_field_but_the_spare_bits():
    engine = config({0: (3, 0, 1), 1: (40, 1, 0), 2: (1, 0, 0), 5: (7, 1, 1)})
    generator = random.Random(5)
    stream = [generator.choice([IDLE, A_BYTE, B_BYTE, AB_BYTE]) for _ in range(400)]
    base_fired, base = run(engine, stream)
    eco_fired, context = run(engine, stream, eco=True)
    assert base.pack()[0] == context.pack()[0]
    assert base.trackers == context.trackers
    rules = {rule for rule, _ in base_fired}
    assert len(base_fired) > 4 * len(rules)
    first = [(rule, min(offset for fired, offset in base_fired if fired == rule)) for rule in rules]
    assert eco_fired == sorted(first, key=lambda hit: (hit[1], hit[0]))
    assert context.spare == sum(1 << rule for rule in rules)


def test_eco_fired_tracker_still_arms_and_disarms():
    engine = config({0: (2, 0, 1)})
    _, context = run(engine, [A_BYTE, B_BYTE, A_BYTE], eco=True)
    assert context.trackers[0] == 0
    _, context = run(engine, [B_BYTE], context, eco=True)
    assert context.trackers[0] == dm.DISARMED
    assert context.spare == 1


def test_eco_filled_context_holds_its_fired_rules_back():
    engine = config({0: (1, 0, 1), 1: (1, 0, 1), 2: (1, 0, 1)})
    context = dm.Context(spare=0b101)
    fired, context = run(engine, [A_BYTE, B_BYTE], context, eco=True)
    assert fired == [(1, 1)]
    assert context.pack()[1] >> 240 == 0b111


def test_base_carries_the_spare_bits_unchanged():
    engine = config({0: (1, 0, 1)})
    context = dm.Context(spare=0xA5A5)
    fired, context = run(engine, [A_BYTE, B_BYTE, A_BYTE, B_BYTE], context)
    assert fired == [(0, 1), (0, 3)]
    assert context.spare == 0xA5A5


def test_eco_several_firings_in_one_lane_group_give_one_hit():
    base = cluster_with({0: (1, 0, 1)})
    eco = cluster_with({0: (1, 0, 1)}, eco=True)
    data = [A_BYTE] + [AB_BYTE] * 7
    _, hits = base.beat(300, data, 8, True, True, False)
    assert [hit.lane for hit in hits] == [1, 2, 3, 4, 5, 6, 7]
    _, hits = eco.beat(300, data, 8, True, True, False)
    assert [(hit.rule, hit.offset, hit.lane) for hit in hits] == [(0, 1, 1)]
    _, hits = eco.beat(300, data, 8, True, True, False)
    assert hits == []


def test_eco_close_clears_the_fired_bits():
    cluster = cluster_with({0: (1, 0, 1), 1: (5, 1, 0)}, eco=True)
    _, hits = cluster.beat(300, [A_BYTE, B_BYTE, A_BYTE], 3, True, True, False)
    assert [(hit.rule, hit.offset) for hit in hits] == [(0, 1), (1, 2)]
    _, hits = cluster.beat(300, [B_BYTE, A_BYTE, B_BYTE], 3, True, True, True)
    assert hits == []
    assert cluster.contexts[300].spare == 0
    _, hits = cluster.beat(300, [A_BYTE, B_BYTE, A_BYTE], 3, True, True, False)
    assert [(hit.rule, hit.offset) for hit in hits] == [(0, 1), (1, 2)]
    assert cluster.contexts[300].spare == 0b11


def test_eco_fired_bits_move_with_the_flow_to_another_engine():
    cluster = cluster_with({0: (1, 0, 1), 1: (1, 0, 1)}, eco=True)
    flow = 7
    cluster.announce_miss(0)
    _, hits = cluster.beat(flow, [A_BYTE, B_BYTE], 2, True, True, False)
    assert cluster.resident_engine(flow) == 0
    assert [hit.rule for hit in hits] == [0, 1]

    # every other slot of engine 0 used, so that the flow's slot is the oldest
    slot = cluster.location[flow][1]
    for other in range(dm.SLOTS):
        if other != slot:
            cluster.beat(cluster.slot_flow[0][other], [IDLE], 1, True, True, False)
    assert cluster.victim(0) == slot
    cluster.announce_miss(0)
    cluster.beat(8, [IDLE], 1, True, True, False)
    assert cluster.resident_engine(flow) is None

    cluster.announce_miss(1)
    _, hits = cluster.beat(flow, [A_BYTE, B_BYTE], 2, True, True, False)
    assert cluster.resident_engine(flow) == 1
    assert hits == []
    assert cluster.contexts[flow].spare == 0b11


def test_eco_core_reset_clears_the_fired_bits():
    cluster = cluster_with({0: (1, 0, 1)}, eco=True)
    cluster.beat(300, [A_BYTE, B_BYTE], 2, True, True, False)
    assert cluster.contexts[300].spare == 1
    cluster.core_reset()
    assert cluster.contexts[300].spare == 0


# packet rules

def test_packet_rules_drop_and_count():
    cluster = cluster_with({0: (100, 0, 1)})
    data = [A_BYTE] * 16
    assert cluster.beat(300, data, 16, True, False, False)[0] is False
    assert cluster.beat(300, data, 16, True, False, False)[0] is True
    assert cluster.beat(301, data, 16, False, True, False)[0] is True
    assert cluster.beat(300, data, 8, False, False, False)[0] is True
    assert cluster.beat(300, data, 16, False, True, False)[0] is False
    for flow in (302, 303, 304, 305):
        assert cluster.beat(flow, data, 16, True, False, False)[0] is False
    assert cluster.beat(306, data, 16, True, False, False)[0] is True
    assert cluster.payload_drops == 4


def test_core_reset_keeps_class_tables_only():
    cluster = cluster_with({0: (100, 0, 1)})
    cluster.beat(260, [A_BYTE] * 16, 16, True, False, False)
    cluster.core_reset()
    assert cluster.open_packets == {}
    assert cluster.engines[0].class_table[A_BYTE] == 1
    assert cluster.engines[0].tracker_regs == [0] * 16
    assert cluster.contexts[260].pack() == dm.Context().pack()


# ring registers

def test_ring_write_and_read_back_with_unused_bits_zero():
    cluster = dm.Cluster(32)
    word = dm.header(True, 2, dm.SPACE_MATCHER, 11)
    response, data, _ = cluster.ring_command(word, 0xFFFFFFFF)
    assert response == word | dm.HDR_DONE
    assert data == 0xFFFFFFFF
    response, data, defined = cluster.ring_command(dm.header(False, 2, dm.SPACE_MATCHER, 11), 0)
    assert (response & dm.HDR_DONE, data, defined) == (dm.HDR_DONE, 0x3FFF, True)


@pytest.mark.parametrize("write,node,space,address", [
    (True, 1, dm.SPACE_CLASS, 256),
    (True, 1, dm.SPACE_MATCHER, 96),
    (True, 1, dm.SPACE_TRACKER, 16),
    (True, 3, dm.SPACE_STATUS, 0),
    (False, 4, dm.SPACE_STATUS, 2),
    (False, 7, dm.SPACE_CLASS, 0),
    (True, 0, dm.SPACE_STATUS, 1),
    (False, 0, dm.SPACE_TRACKER, 0),
])
def test_ring_errors(write, node, space, address):
    cluster = dm.Cluster(48)
    word = dm.header(write, node, space, address)
    response, _, _ = cluster.ring_command(word, 5)
    assert response == word | dm.HDR_ERROR


def test_ring_commands_fail_during_core_reset():
    cluster = dm.Cluster(32)
    cluster.core_in_reset = True
    word = dm.header(True, 7, dm.SPACE_CLASS, 3)
    response, _, _ = cluster.ring_command(word, 9)
    assert response == word | dm.HDR_ERROR
    assert cluster.engines[2].class_table[3] is None


def test_ring_broadcast_writes_every_engine():
    cluster = dm.Cluster(32)
    word = dm.header(True, 7, dm.SPACE_TRACKER, 4)
    response, _, _ = cluster.ring_command(word, dm.tracker_word(9, 1, 2))
    assert response == word | dm.HDR_DONE
    assert all(engine.tracker_regs[4] == dm.tracker_word(9, 1, 2) for engine in cluster.engines)


def test_ring_words_for_no_node_pass_unchanged():
    cluster = dm.Cluster(32)
    word = dm.header(True, 5, dm.SPACE_CLASS, 1)
    assert cluster.ring_command(word, 77) == (word, 77, True)


def test_ring_drop_counts_saturate_and_clear_at_ring_reset():
    cluster = dm.Cluster(32)
    for _ in range(70000):
        cluster.ring_dropped(2)
    response, data, _ = cluster.ring_command(dm.header(False, 2, dm.SPACE_STATUS, 0), 0)
    assert data == 0xFFFF
    cluster.ring_reset()
    assert cluster.ring_command(dm.header(False, 2, dm.SPACE_STATUS, 0), 0)[1] == 0


# victim choice

def used_engine(order=range(64)):
    """A cluster whose engine 0 has had one beat for each slot, in the given order."""
    cluster = cluster_with({})
    for slot in order:
        cluster.beat(256 + slot, [IDLE], 1, True, True, False)
    return cluster


def test_places_after_core_reset():
    cluster = cluster_with({})
    assert cluster.resident_engine(300) == 0
    assert cluster.resident_engine(511) == 3
    assert cluster.resident_engine(255) is None


def test_idle_engine_names_slot_63_first_after_reset():
    cluster = cluster_with({})
    assert cluster.victim(0) == 63


def test_least_recently_used_slot_not_held():
    cluster = used_engine()
    assert cluster.victim(0) == 0
    assert cluster.victim(0, held=[256]) == 1
    cluster.beat(256, [IDLE], 1, True, True, False)
    assert cluster.victim(0) == 1


def test_open_run_of_an_idle_engine_is_pinned():
    cluster = cluster_with({})
    cluster.beat(256, [IDLE] * 16, 16, True, False, False)
    for slot in range(1, 64):
        cluster.beat(256 + slot, [IDLE], 1, True, True, False)
    assert cluster.victim(0) == 0
    cluster.beat(256, [IDLE], 1, False, True, False)
    assert cluster.victim(0) == 1


def test_closed_slot_goes_before_the_least_recently_used():
    cluster = used_engine()
    cluster.beat(300, [IDLE], 1, True, True, True)
    assert cluster.victim(0) == 44
    assert cluster.victim(0, held=[300]) == 0
    cluster.beat(300, [IDLE], 1, True, True, False)
    assert cluster.victim(0) == 0


def test_ages_saturate_and_ties_go_to_the_lower_slot():
    cluster = used_engine(reversed(range(64)))
    assert cluster.victim(0) == 63
    cluster.beat(256, [IDLE], 1, True, True, False)
    assert cluster.victim(0) == 62


def test_announced_miss_swaps_the_victim_out():
    cluster = used_engine()
    cluster.announce_miss(0, held=[256])
    cluster.beat(7, [IDLE], 1, True, True, False)
    assert cluster.last_miss
    assert cluster.resident_engine(7) == 0
    assert cluster.resident_engine(257) is None
    assert cluster.engine_flows(0)[1] == 7


def test_miss_not_announced_leaves_every_place_unknown():
    cluster = used_engine()
    cluster.beat(7, [IDLE], 1, True, True, False)
    assert cluster.resident_engine(300) is None
    with pytest.raises(dm.ModelError):
        cluster.announce_miss(0)


# timing

def test_uncontended_latency():
    assert dm.uncontended_hit_cycle(100, 0) == 109
    assert dm.uncontended_hit_cycle(100, 15) == 112


def test_issue_cycles_rule():
    assert dm.issue_cycles([4, 4, 4]) == 12
    assert dm.issue_cycles([2, 2]) == 4
    assert dm.issue_cycles([1, 1, 1]) == 7
    assert dm.issue_cycles([1]) == 1
