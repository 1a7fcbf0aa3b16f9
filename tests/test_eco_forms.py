import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import cases  # noqa: E402
import dpi_model as dm  # noqa: E402

BUILT = "gate_reports"
ASKED = "stop_rearming"
FORMS = (BUILT, ASKED)

ECO_CASES = os.path.join(os.path.dirname(__file__), "cases", "eco")
CASE_NAMES = sorted(name[:-len(".hits.hex")] for name in os.listdir(ECO_CASES) if name.endswith(".hits.hex"))
CLUSTER = dm.Cluster

SEED = 41
PACKETS = 5000
FILLS = 300
IDLE = 0x00
SYMBOLS = [0x41 + k for k in range(8)]


def first_difference(built, asked):
    for index, (first, second) in enumerate(zip(built, asked)):
        if first != second:
            return f"hit {index}: {BUILT} {first}, {ASKED} {second}"
    return f"{BUILT} gives {len(built)} hits, {ASKED} {len(asked)}"


def tracker_words(generator):
    words = {}
    for number in range(dm.TRACKERS):
        limit = generator.choice([0, 1, 2, 3, 5, 8, 20, 100, dm.LIMIT_MAX])
        matcher_a = generator.choice(list(range(14)) + [30])
        matcher_b = generator.choice(list(range(14)) + [30])
        words[number] = dm.tracker_word(limit, matcher_a, matcher_b)
    return words


def matcher_words(generator):
    length = generator.choice([1, 1, 2, 2, 3])
    return dm.matcher_words([generator.randrange(12) for _ in range(length)])


def tracker_differences(built, asked):
    """Tracker fields in which the two forms' contexts differ. No other field may differ, and a
    tracker may differ only once its rule has fired, when the asked form holds it disarmed."""
    count = 0
    for flow in range(dm.FLOWS):
        first = built.contexts[flow]
        second = asked.contexts[flow]
        assert first.pack()[0] == second.pack()[0], f"flow {flow}: history or byte counter differs"
        assert first.spare == second.spare, f"flow {flow}: fired bits {first.spare:#06x} and {second.spare:#06x}"
        for t in range(dm.TRACKERS):
            if first.trackers[t] == second.trackers[t]:
                continue
            assert (first.spare >> t) & 1, f"flow {flow}: tracker {t} differs before its rule fired"
            assert second.trackers[t] == dm.DISARMED, f"flow {flow}: tracker {t} of a fired rule is armed"
            count += 1
    return count


# cases of the ECO testbench

def builder(name):
    if name.startswith("random_s"):
        seed = int(name[len("random_s"):])
        return lambda eco: cases.random_traffic(seed, eco)
    return getattr(cases, name)


def cluster_in_form(form):
    def make(matchers=32, eco=False):
        return CLUSTER(matchers, form if eco else False)
    return make


def test_every_run_has_eco_hits():
    assert len(CASE_NAMES) == len(cases.RUNS)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_gives_the_same_hits_in_both_forms(name, monkeypatch, tmp_path):
    # The generator builds its own models, so the ECO form is chosen by swapping the model class
    # it sees, and its files are written to a scratch folder.
    runs = {}
    for form in FORMS:
        monkeypatch.setattr(dm, "Cluster", cluster_in_form(form))
        monkeypatch.setattr(cases, "ECO_DIR", str(tmp_path / form))
        runs[form] = builder(name)(True)
        runs[form].save()
    monkeypatch.undo()

    built = runs[BUILT].eco_hits
    asked = runs[ASKED].eco_hits
    assert built == asked, first_difference(built, asked)

    with open(os.path.join(ECO_CASES, f"{name}.hits.hex")) as committed:
        expected = committed.read()
    for form in FORMS:
        assert (tmp_path / form / f"{name}.hits.hex").read_text() == expected, f"{form} differs from the case file"

    differing = tracker_differences(runs[BUILT].eco, runs[ASKED].eco)
    print(f"{name}: {runs[BUILT].eco.beats} beats, {len(built)} hits, {differing} tracker fields differ")


# contexts filled with any contents

def test_filled_contexts_give_the_same_hits_in_both_forms():
    generator = random.Random(SEED)
    engine = dm.EngineConfig(24)
    engine.write(dm.SPACE_CLASS, IDLE, 0)
    for k, value in enumerate(SYMBOLS):
        engine.write(dm.SPACE_CLASS, value, generator.getrandbits(12) | 1 << k)

    hits = 0
    for _ in range(FILLS):
        for number in range(12):
            low, high = matcher_words(generator)
            engine.write(dm.SPACE_MATCHER, 2 * number, low)
            engine.write(dm.SPACE_MATCHER, 2 * number + 1, high)
        for number, word in tracker_words(generator).items():
            engine.write(dm.SPACE_TRACKER, number, word)

        # any contents that a fill can carry, fired bits beside armed trackers included
        history = [engine.class_vector(generator.choice(SYMBOLS + [IDLE])) for _ in range(dm.HISTORY)]
        trackers = [generator.choice([dm.DISARMED, generator.randrange(40), generator.randrange(dm.DISARMED)])
                    for _ in range(dm.TRACKERS)]
        spare = generator.getrandbits(dm.TRACKERS)
        contexts = {form: dm.Context(list(history), 0, list(trackers), spare) for form in FORMS}
        for offset in range(64):
            vector = engine.class_vector(generator.choice(SYMBOLS + [IDLE]))
            fired = {form: dm.step(contexts[form], vector, engine, form) for form in FORMS}
            assert fired[BUILT] == fired[ASKED], f"byte {offset} after a fill with fired bits {spare:#06x}"
            hits += len(fired[BUILT])
        assert contexts[BUILT].spare == contexts[ASKED].spare
    print(f"filled contexts: {FILLS} fills, {64 * FILLS} bytes, {hits} hits")


# long random stimulus

class Stimulus:
    """Drives the base model and both ECO forms with the same traffic and ring commands."""

    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.base = CLUSTER(24)
        self.models = {form: CLUSTER(24, form) for form in FORMS}
        self.hits = {form: [] for form in FORMS}
        self.base_hits = 0
        self.open_packets = {}
        self.pool = self.generator.sample(range(dm.FLOWS), 320)
        self.counts = dict.fromkeys(["packets", "beats", "bytes", "closes", "misses", "resets", "ring writes"], 0)
        self.differing = 0

    def every_model(self):
        return [self.base] + list(self.models.values())

    def command(self, node, space, address, data):
        header = dm.header(True, node, space, address)
        responses = {model.ring_command(header, data) for model in self.every_model()}
        assert len(responses) == 1
        self.counts["ring writes"] += 1

    def configure(self):
        generator = self.generator
        for number in range(12):
            low, high = matcher_words(generator)
            self.command(dm.NODE_BROADCAST, dm.SPACE_MATCHER, 2 * number, low)
            self.command(dm.NODE_BROADCAST, dm.SPACE_MATCHER, 2 * number + 1, high)
        for number, word in tracker_words(generator).items():
            self.command(dm.NODE_BROADCAST, dm.SPACE_TRACKER, number, word)

    def load_classes(self):
        self.command(dm.NODE_BROADCAST, dm.SPACE_CLASS, IDLE, 0)
        for k, value in enumerate(SYMBOLS):
            vector = self.generator.getrandbits(12) | 1 << k
            self.command(dm.NODE_BROADCAST, dm.SPACE_CLASS, value, vector)

    def core_reset(self):
        for model in self.every_model():
            model.core_reset()
        self.open_packets.clear()
        self.counts["resets"] += 1
        self.configure()

    def rewrite(self):
        generator = self.generator
        node = generator.choice([dm.NODE_BROADCAST, dm.NODE_BROADCAST, 1, 2, 3, 4])
        if generator.random() < 0.7:
            number = generator.randrange(dm.TRACKERS)
            self.command(node, dm.SPACE_TRACKER, number, tracker_words(generator)[number])
        else:
            number = generator.randrange(12)
            low, high = matcher_words(generator)
            self.command(node, dm.SPACE_MATCHER, 2 * number, low)
            self.command(node, dm.SPACE_MATCHER, 2 * number + 1, high)

    def announce(self, flow):
        """Steers the miss of `flow` to a random engine, pinning the flows with open packets there."""
        engine = self.generator.randrange(dm.ENGINES)
        resident = self.base.engine_flows(engine)
        held = [other for other in self.open_packets if self.base.resident_engine(other) == engine]
        held += self.generator.sample(resident, self.generator.randrange(3))
        for model in self.every_model():
            model.announce_miss(engine, sorted(set(held)))
        self.counts["misses"] += 1

    def beat(self, flow, count, sop, eop, close):
        data = [self.generator.choice(SYMBOLS + [IDLE]) for _ in range(count)] + [IDLE] * (16 - count)
        if sop and flow not in self.open_packets and self.base.resident_engine(flow) is None:
            self.announce(flow)
        dropped, hits = self.base.beat(flow, data, count, sop, eop, close)
        self.base_hits += len(hits)
        results = {form: model.beat(flow, data, count, sop, eop, close) for form, model in self.models.items()}
        built, asked = results[BUILT], results[ASKED]
        assert built[0] == asked[0] == dropped
        beat = self.base.beats - 1
        assert built[1] == asked[1], f"beat {beat}, flow {flow}: " + first_difference(built[1], asked[1])
        for form in FORMS:
            self.hits[form].extend(results[form][1])

        first = self.models[BUILT].contexts[flow]
        second = self.models[ASKED].contexts[flow]
        assert first.pack()[0] == second.pack()[0] and first.spare == second.spare, f"beat {beat}, flow {flow}"
        self.counts["beats"] += 1
        self.counts["bytes"] += count

    def run(self, packets):
        generator = self.generator
        self.load_classes()
        self.configure()
        while self.counts["packets"] < packets:
            draw = generator.random()
            if draw < 0.0015:
                self.core_reset()
                continue
            if draw < 0.01:
                self.rewrite()
                continue

            # next beat of an open packet
            if self.open_packets and (len(self.open_packets) >= dm.OPEN_PACKETS or generator.random() < 0.6):
                flow = generator.choice(sorted(self.open_packets))
                left = self.open_packets[flow]
                last = left <= 16
                close = last and generator.random() < 0.12
                self.beat(flow, min(left, 16), False, last, close)
                self.counts["closes"] += close
                if last:
                    del self.open_packets[flow]
                else:
                    self.open_packets[flow] = left - 16
                continue

            # packet rules broken on purpose now and then
            flow = generator.choice(self.pool)
            if generator.random() < 0.01:
                self.beat(flow, 16, flow in self.open_packets, flow not in self.open_packets, False)
                continue
            if flow in self.open_packets:
                continue

            # start of packet
            length = generator.choice([1, 2, 4, 7, 16, 20, 32, 48, 64, 100])
            last = length <= 16
            close = last and generator.random() < 0.12
            self.beat(flow, min(length, 16), True, last, close)
            self.counts["packets"] += 1
            self.counts["closes"] += close
            if not last:
                self.open_packets[flow] = length - 16

        for flow in sorted(self.open_packets):
            self.beat(flow, 4, False, True, False)
        self.open_packets.clear()
        self.differing = tracker_differences(self.models[BUILT], self.models[ASKED])


def test_random_traffic_gives_the_same_hits_in_both_forms():
    stimulus = Stimulus(SEED)
    stimulus.run(PACKETS)

    built = stimulus.hits[BUILT]
    asked = stimulus.hits[ASKED]
    assert built == asked, first_difference(built, asked)

    # the run must reach what the forms treat differently
    counts = stimulus.counts
    assert stimulus.base_hits > 2 * len(built) > 0
    assert stimulus.differing > 0
    assert counts["misses"] > 1000 and counts["resets"] > 2 and counts["closes"] > 300
    summary = ", ".join(f"{value} {key}" for key, value in counts.items())
    print(f"random: {summary}, {len(built)} hits ({stimulus.base_hits} in the base revision), "
          f"{stimulus.differing} tracker fields differ")
