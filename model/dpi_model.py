"""Reference model of the Isabelline-DPI cluster, written from the interface specification.

The model is exact for everything that the specification fixes: the class tables, matchers and
trackers, each flow's context word, closes, the packet rules and their drop count, both resets,
and the register map and results of every ring command. It gives the hits of each flow, in the
order in which that flow's hits must leave the cluster.

It is cycle-accurate only for uncontended traffic (a resident flow on an idle engine, hit_ready
high, no swap and no ring write in progress), where a hit of byte b of a beat taken on edge c is
valid from edge c + 9 + b // 4 (uncontended_hit_cycle). Everything else is transaction-level:
swaps, queueing behind credits, ring transit and the round-robin merge between engines are not
timed, and ring commands take effect between the beats before and after them.

Which engine a missing flow lands in depends on the engines' credits, which the model does not
track. A test may name that engine before the miss, together with the flows that the engine
holds at that moment (a queued beat, a pending write or a queued hit). The model adds the open
run that an idle engine keeps, names the victim by the engine's rules and keeps every flow's
place. A miss that is not announced so leaves the place of every flow unknown until the next
core reset.
"""

from dataclasses import dataclass, field

LANES = 4
BEAT_BYTES = 16
FLOWS = 512
ENGINES = 4
TRACKERS = 16
HISTORY = 7
MAX_POSITIONS = 8
OPEN_PACKETS = 4
SLOTS = 64
AGE_MAX = 63

DISARMED = 0x7FFF
LIMIT_MAX = 32766
COUNTER_MASK = 0xFFFFFFFF
STATUS_MAX = 0xFFFF

ECO_FORMS = ("gate_reports", "stop_rearming")

# ring header
HDR_WRITE = 1 << 31
HDR_ERROR = 1 << 27
HDR_DONE = 1 << 26
NODE_CLUSTER = 0
NODE_BROADCAST = 7
SPACE_CLASS = 0
SPACE_MATCHER = 1
SPACE_TRACKER = 2
SPACE_STATUS = 3

MATCHER_LOW_MASK = 0x3FFFFFFF
MATCHER_HIGH_MASK = 0x3FFF
TRACKER_MASK = 0x7FFFFFF


class ModelError(Exception):
    """The stimulus asks for something that the specification leaves open."""


def header(write, node, space, address):
    return (HDR_WRITE if write else 0) | (node << 28) | (space << 24) | (address & 0xFFFF)


def header_fields(word):
    return {
        "write": bool(word & HDR_WRITE),
        "node": (word >> 28) & 7,
        "error": bool(word & HDR_ERROR),
        "done": bool(word & HDR_DONE),
        "space": (word >> 24) & 3,
        "address": word & 0xFFFF,
    }


def matcher_words(classes, enable=True):
    """Register values (address 2m, address 2m+1) of a matcher on the given class indices."""
    length = len(classes)
    if not 1 <= length <= MAX_POSITIONS:
        raise ValueError("a matcher has 1 to 8 positions")
    padded = list(classes) + [0] * (MAX_POSITIONS - length)
    low = 0
    for position in range(6):
        low |= (padded[position] & 31) << (5 * position)
    high = (padded[6] & 31) | ((padded[7] & 31) << 5) | ((length - 1) << 10) | (int(enable) << 13)
    return low, high


def tracker_word(limit, matcher_a, matcher_b):
    return (limit & 0x7FFF) | ((matcher_a & 63) << 15) | ((matcher_b & 63) << 21)


@dataclass
class Hit:
    flow: int
    rule: int
    offset: int
    beat: int
    lane: int


@dataclass
class Context:
    """A flow's 512-bit context: window history, byte counter and tracker states."""

    history: list = field(default_factory=lambda: [0] * HISTORY)
    counter: int = 0
    trackers: list = field(default_factory=lambda: [DISARMED] * TRACKERS)
    spare: int = 0

    def pack(self):
        half0 = self.counter << 224
        for k, vector in enumerate(self.history):
            half0 |= (vector & 0xFFFFFFFF) << (32 * k)
        half1 = (self.spare & 0xFFFF) << 240
        for t, state in enumerate(self.trackers):
            half1 |= (state & 0x7FFF) << (15 * t)
        return half0, half1

    @classmethod
    def unpack(cls, half0, half1):
        return cls(
            history=[(half0 >> (32 * k)) & 0xFFFFFFFF for k in range(HISTORY)],
            counter=(half0 >> 224) & COUNTER_MASK,
            trackers=[(half1 >> (15 * t)) & 0x7FFF for t in range(TRACKERS)],
            spare=(half1 >> 240) & 0xFFFF,
        )

    def copy(self):
        return Context(list(self.history), self.counter, list(self.trackers), self.spare)


class EngineConfig:
    """Registers of one engine: class table, matchers and trackers."""

    def __init__(self, matchers):
        self.matchers = matchers
        self.class_table = [None] * 256
        self.core_reset()

    def core_reset(self):
        self.matcher_regs = [0] * (2 * self.matchers)
        self.tracker_regs = [0] * TRACKERS
        self._compiled = None

    def key(self):
        """What decides the hits: registers of disabled matchers do not count."""
        matchers, trackers = self.compiled()
        return (tuple(self.class_table), tuple(map(str, matchers)), tuple(trackers))

    def compiled(self):
        if self._compiled is None:
            matchers = []
            for m in range(self.matchers):
                low = self.matcher_regs[2 * m]
                high = self.matcher_regs[2 * m + 1]
                if not (high >> 13) & 1:
                    matchers.append(None)
                    continue
                classes = [(low >> (5 * p)) & 31 for p in range(6)]
                classes += [high & 31, (high >> 5) & 31]
                length = ((high >> 10) & 7) + 1
                matchers.append(classes[:length])
            trackers = []
            for word in self.tracker_regs:
                trackers.append((word & 0x7FFF, (word >> 15) & 63, (word >> 21) & 63))
            self._compiled = (matchers, trackers)
        return self._compiled

    def class_vector(self, value):
        vector = self.class_table[value]
        if vector is None:
            raise ModelError(f"byte value {value:#04x} is used before its class table entry is loaded")
        return vector

    def read(self, space, address):
        """Value of a register, or None when the address is outside the space."""
        if space == SPACE_CLASS:
            return self.class_table[address] if address < 256 else None
        if space == SPACE_MATCHER:
            return self.matcher_regs[address] if address < 2 * self.matchers else None
        if space == SPACE_TRACKER:
            return self.tracker_regs[address] if address < TRACKERS else None
        return None

    def write(self, space, address, data):
        """Carries out a write; False when the address is outside the space or read-only."""
        if space == SPACE_CLASS and address < 256:
            self.class_table[address] = data & 0xFFFFFFFF
        elif space == SPACE_MATCHER and address < 2 * self.matchers:
            mask = MATCHER_HIGH_MASK if address & 1 else MATCHER_LOW_MASK
            self.matcher_regs[address] = data & mask
        elif space == SPACE_TRACKER and address < TRACKERS:
            self.tracker_regs[address] = data & TRACKER_MASK
        else:
            return False
        self._compiled = None
        return True


def eco_form(eco):
    """ECO form that a model's `eco` argument selects, or None for the base revision.

    True selects "gate_reports", the form that is built.
    """
    if eco is True:
        return "gate_reports"
    if not eco:
        return None
    if eco not in ECO_FORMS:
        raise ValueError(f"unknown ECO form {eco!r}, expected one of {ECO_FORMS}")
    return eco


def step(context, vector, config, eco=False):
    """Runs one byte with class vector `vector` through a context; returns the rules fired.

    With `eco`, a rule whose fired bit is set in the context's spare field gives no hit, and a
    rule that fires sets its bit. In the form "gate_reports" the tracker of a fired rule still
    arms and disarms as in the base revision. In the form "stop_rearming" it is held disarmed
    until its flow closes.
    """
    form = eco_form(eco)
    matchers, trackers = config.compiled()
    window = [vector] + context.history
    matched = []
    for classes in matchers:
        if classes is None:
            matched.append(False)
            continue
        length = len(classes)
        hit = True
        for position, class_index in enumerate(classes):
            if not (window[length - 1 - position] >> class_index) & 1:
                hit = False
                break
        matched.append(hit)

    def matches(number):
        return number < len(matched) and matched[number]

    fired = []
    for t, (limit, matcher_a, matcher_b) in enumerate(trackers):
        fired_before = form is not None and (context.spare >> t) & 1
        if fired_before and form == "stop_rearming":
            context.trackers[t] = DISARMED
            continue

        state = context.trackers[t]
        if state != DISARMED:
            state += 1
        if matches(matcher_b) and 1 <= state <= limit and state != DISARMED:
            state = DISARMED
            if not fired_before:
                fired.append(t)
            if form is not None:
                context.spare |= 1 << t
        if matches(matcher_a) and not (form == "stop_rearming" and (context.spare >> t) & 1):
            state = 0
        context.trackers[t] = state

    context.history = [vector] + context.history[:-1]
    context.counter = (context.counter + 1) & COUNTER_MASK
    return fired


def uncontended_hit_cycle(accept_cycle, lane):
    """Edge at which a hit of byte `lane` of a beat taken on `accept_cycle` is valid."""
    return accept_cycle + 9 + lane // LANES


def lane_groups(byte_count):
    return (byte_count + LANES - 1) // LANES


def issue_cycles(runs):
    """Least cycles in which an engine issues runs of lane groups, one flow each.

    `runs` lists the lane groups of each run in order. A flow change costs nothing after a run of
    two or more groups and at most two cycles after a one-group run.
    """
    cycles = 0
    for index, groups in enumerate(runs):
        cycles += groups
        if index + 1 < len(runs) and groups == 1:
            cycles += 2
    return cycles


class Cluster:
    """Transaction-level model of dpi_cluster, or with `eco` of its ECO revision.

    `eco` is True or "gate_reports" for the ECO revision as built, and "stop_rearming" for the
    form of the same rule in which a fired rule's tracker is held disarmed (see step).
    """

    def __init__(self, matchers=32, eco=False):
        if not 24 <= matchers <= 48:
            raise ValueError("MATCHERS is accepted from 24 to 48")
        self.matchers = matchers
        self.eco = eco
        self.eco_form = eco_form(eco)
        self.engines = [EngineConfig(matchers) for _ in range(ENGINES)]
        self.beats = 0
        self.core_in_reset = False
        self.ring_drops = [0] * 5
        self.core_reset()

    # resets

    def core_reset(self):
        self.contexts = [Context() for _ in range(FLOWS)]
        self.open_packets = {}
        self.payload_drops = 0
        for engine in self.engines:
            engine.core_reset()
        self.placed = True
        self.announced = None
        self.runner_up = None
        self.last_miss = False
        self.refusals = None
        self.slot_flow = [[256 + SLOTS * engine + slot for slot in range(SLOTS)]
                          for engine in range(ENGINES)]
        self.location = {flow: divmod(flow - 256, SLOTS) for flow in range(256, FLOWS)}
        self.empty = [set(range(SLOTS)) for _ in range(ENGINES)]
        self.age = [list(range(SLOTS)) for _ in range(ENGINES)]
        self.open_run = [None] * ENGINES
        self.refused = [set() for _ in range(ENGINES)]

    def ring_reset(self):
        self.ring_drops = [0] * 5

    # flow placement

    def resident_engine(self, flow):
        """Engine that holds a flow, or None when it is spilled or its place is unknown."""
        if not self.placed or flow not in self.location:
            return None
        return self.location[flow][0]

    def engine_flows(self, engine):
        """Flows resident in an engine, by slot."""
        if not self.placed:
            raise ModelError("the flows' places are unknown since a miss that was not announced")
        return list(self.slot_flow[engine])

    def touch(self, engine, slot):
        """A start-of-packet beat for the slot, or a command 1 or 2, makes it the most recently used."""
        ages = self.age[engine]
        for other in range(SLOTS):
            ages[other] += 1
        ages[slot] = 0

    def victim(self, engine, held=(), after_refusal=False):
        """Slot that an idle engine names for command 0 while the flows `held` are pinned.

        The slot of the engine's open run is pinned too, because an idle engine keeps that run in
        its flops. An unpinned empty slot goes first, then the least recently used one, and equal
        ranks go to the lower slot number. The ages are six-bit counters, so ages from 63 up are
        equal. The model counts one step for each touch, which is the engine's count as long as
        no two touches of one engine fall in the same cycle. Tests that announce a miss keep to
        that. An empty mark clears once the slot's context is saved, which the context of every
        unpinned slot is, so the model clears it with the slot's first beat.

        The engine may count the age step of a command 1 only after its next answer, so right
        after a refusal a choice that this step decides is left open.
        """
        pinned = set()
        for flow in held:
            place = self.location.get(flow)
            if place is None or place[0] != engine:
                raise ModelError(f"flow {flow} is not resident in engine {engine}")
            pinned.add(place[1])
        if self.open_run[engine] is not None:
            pinned.add(self.open_run[engine])
        free = [slot for slot in range(SLOTS) if slot not in pinned]
        ages = self.age[engine]
        preferred = self.empty[engine] - self.refused[engine]

        def best(lag):
            return max(free, key=lambda slot: (slot in preferred, min(ages[slot] - lag, AGE_MAX), -slot))

        if after_refusal and best(0) != best(1):
            raise ModelError(f"engine {engine}: the choice after a refusal depends on when it ages the slots")
        return best(0)

    def announce_miss(self, engine, held=()):
        """The next miss goes to `engine`, which holds the flows `held` when it names a victim."""
        if not self.placed:
            raise ModelError("a miss is announced while the flows' places are unknown")
        self.announced = (engine, tuple(held))

    def miss(self, flow):
        """Swaps `flow` in. After an announced miss, runner_up is the flow that the engine would
        have named had the victim been pinned too, and refusals the number of victims refused."""
        self.last_miss = True
        self.refusals = None
        if self.announced is None:
            self.placed = False
            return
        engine, held = self.announced
        self.announced = None
        slot = self.victim(engine, held)
        victim = self.slot_flow[engine][slot]

        # the cluster refuses a slot with an open packet and sends command 1 for it
        self.refusals = 0
        while victim in self.open_packets:
            self.refusals += 1
            self.touch(engine, slot)
            self.refused[engine].add(slot)
            slot = self.victim(engine, held, after_refusal=True)
            victim = self.slot_flow[engine][slot]
        self.runner_up = self.slot_flow[engine][self.victim(engine, list(held) + [victim])]
        del self.location[victim]
        self.location[flow] = (engine, slot)
        self.slot_flow[engine][slot] = flow
        self.empty[engine].discard(slot)
        self.refused[engine].discard(slot)
        self.touch(engine, slot)

    def config_for(self, flow):
        engine = self.resident_engine(flow)
        if engine is not None:
            return self.engines[engine]
        first = self.engines[0].key()
        if any(other.key() != first for other in self.engines[1:]):
            raise ModelError(f"flow {flow} may be in any engine while the engines' registers differ")
        return self.engines[0]

    # payload port

    def beat_dropped(self, flow, byte_count, sop, eop):
        if sop:
            if flow in self.open_packets or len(self.open_packets) >= OPEN_PACKETS:
                return True
            if byte_count < BEAT_BYTES and not eop:
                raise ModelError("a short start-of-packet beat without pl_eop breaks two rules")
            return False
        if flow not in self.open_packets:
            return True
        return byte_count < BEAT_BYTES and not eop

    def beat(self, flow, data, byte_count, sop, eop, close):
        """Offers one taken beat; returns (dropped, hits). `data` is at least byte_count bytes."""
        beat_index = self.beats
        self.beats += 1
        self.last_miss = False
        if self.core_in_reset:
            raise ModelError("no beat is taken while the core is in reset")
        if self.beat_dropped(flow, byte_count, sop, eop):
            self.payload_drops = min(self.payload_drops + 1, STATUS_MAX)
            return True, []
        if sop:
            if not self.placed or flow not in self.location:
                self.miss(flow)
            config = self.config_for(flow)
            self.open_packets[flow] = config
        config = self.open_packets[flow]
        if self.placed:
            engine, slot = self.location[flow]
            if sop:
                self.touch(engine, slot)
            self.refused[engine].discard(slot)
            if eop and close:
                self.empty[engine].add(slot)
                self.open_run[engine] = None
            else:
                self.empty[engine].discard(slot)
                self.open_run[engine] = slot
        context = self.contexts[flow]
        hits = []
        for lane in range(byte_count):
            offset = context.counter
            for rule in step(context, config.class_vector(data[lane]), config, self.eco_form):
                hits.append(Hit(flow, rule, offset, beat_index, lane))
        if eop:
            del self.open_packets[flow]
            if close:
                self.contexts[flow] = Context()
        return False, hits

    # ring

    def ring_command(self, word, data):
        """Response (header, data, data_defined) to a whole command, or None for no response."""
        fields = header_fields(word)
        node = fields["node"]
        space = fields["space"]
        address = fields["address"]
        write = fields["write"]
        if node in (5, 6):
            return word, data, True
        if self.core_in_reset:
            return word | HDR_ERROR, data, write
        if node == NODE_CLUSTER:
            if write or space != SPACE_STATUS or address > 1:
                return word | HDR_ERROR, data, write
            value = self.ring_drops[0] if address == 0 else self.payload_drops
            return word | HDR_DONE, value, True
        if node == NODE_BROADCAST:
            if not write:
                return word | HDR_ERROR, data, False
            results = [self._engine_write(engine, space, address, data) for engine in self.engines]
            return word | (HDR_DONE if all(results) else HDR_ERROR), data, True
        engine = self.engines[node - 1]
        if write:
            done = self._engine_write(engine, space, address, data)
            return word | (HDR_DONE if done else HDR_ERROR), data, True
        if space == SPACE_STATUS:
            if address == 0:
                return word | HDR_DONE, self.ring_drops[node], True
            if address == 1:
                return word | HDR_DONE, self.matchers, True
            return word | HDR_ERROR, data, False
        value = engine.read(space, address)
        if space == SPACE_CLASS and address < 256 and value is None:
            return word | HDR_DONE, 0, False
        if value is None:
            return word | HDR_ERROR, data, False
        return word | HDR_DONE, value, True

    def _engine_write(self, engine, space, address, data):
        if space == SPACE_STATUS:
            return False
        return engine.write(space, address, data)

    def ring_dropped(self, node):
        """A command for `node` arrived while the node was busy, or lost its data word."""
        if node in range(5):
            self.ring_drops[node] = min(self.ring_drops[node] + 1, STATUS_MAX)
