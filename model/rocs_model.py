from collections import deque, namedtuple
from dataclasses import dataclass, field
import math

CRC_GENERATOR = 0x1FFF409
NUM_DECODERS = 3
TARGET_COUNT = 1024
SLOT_SAMPLES = 395
DEFERRED_DEPTH = 32
MAX_PERIODS = 16
MAX_ENTRIES = 16
READ_TO_CANDIDATE = 6
PORT_FRAME = 32
SHORT_REPLY_SAMPLES = 1280
LONG_REPLY_SAMPLES = 2400
CYCLES_PER_SAMPLE = 5
HOST_FIFO_WORDS = 32

CONTROL_SCREEN = 1
CONTROL_SEQUENCER = 2
CONTROL_DETAIL = 4
CONTROL_DECODER = 8

REGISTER_ID = 0x00
REGISTER_CONTROL = 0x01
REGISTER_PERIOD = 0x02
REGISTER_TX_LIMIT = 0x03
REGISTER_REPLY_DELAY = 0x04
REGISTER_MARGIN = 0x05
REGISTER_THRESHOLD = 0x06
REGISTER_UPLINK = 0x07
REGISTER_CONFIG_INFO = 0x08
DROPS_FULL = 0x11
DROPS_MALFORMED = 0x12
DROPS_BEAM = 0x13
DROPS_DEFERRED = 0x14
DROPS_RANGE = 0x15
DROPS_PLAN = 0x16
DROPS_PREAMBLE = 0x17
DROPS_REPORT = 0x18
OVERRUNS = 0x19
SCREEN_CYCLES = 0x1A

REGISTER_RESET = {
    REGISTER_CONTROL: 0,
    REGISTER_PERIOD: 20000,
    REGISTER_TX_LIMIT: 16000,
    REGISTER_REPLY_DELAY: 2655,
    REGISTER_MARGIN: 20,
    REGISTER_THRESHOLD: 64,
    REGISTER_UPLINK: 0,
}
REGISTER_WIDTH = {
    REGISTER_CONTROL: 4,
    REGISTER_PERIOD: 16,
    REGISTER_TX_LIMIT: 16,
    REGISTER_REPLY_DELAY: 16,
    REGISTER_MARGIN: 8,
    REGISTER_THRESHOLD: 10,
    REGISTER_UPLINK: 22,
}

PACKET_TARGET = 1
PACKET_BEAM = 2
PACKET_WRITE = 3
PACKET_READ = 4
PACKET_LENGTH = {PACKET_TARGET: 9, PACKET_BEAM: 4, PACKET_WRITE: 3, PACKET_READ: 1}

# host link latency in core cycles, used only to place events in time
LINK_LATENCY = 4

# a decision closer than these margins to the event it depends on is reported as unpredictable
HOST_MARGIN_SAMPLES = 40
ORDER_MARGIN_SAMPLES = 60
ADDRESS_MARGIN_SAMPLES = 60
ASSEMBLY_MARGIN_SAMPLES = 20
BOUNDARY_MARGIN_SAMPLES = 300


def crc24(bits):
    remainder = 0
    for bit in list(bits) + [0] * 24:
        remainder = (remainder << 1) | bit
        if remainder >> 24:
            remainder ^= CRC_GENERATOR
    return remainder


def uplink_address(address):
    # the uplink overlays the upper half of the address times the generator, not the address
    product = 0
    for shift in range(25):
        if (CRC_GENERATOR >> shift) & 1:
            product ^= address << shift
    return product >> 24


def int_to_bits(value, width):
    return [(value >> (width - 1 - position)) & 1 for position in range(width)]


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


def divide_toward_zero(numerator, denominator):
    if denominator == 0:
        return 0
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


@dataclass
class TargetRecord:
    address: int = 0
    valid: int = 0
    long: int = 0
    uf5: int = 0
    range: int = 0
    azimuth: int = 0
    range_rate: int = 0
    azimuth_rate: int = 0
    reference_time: int = 0
    host_data: int = 0

    def to_int(self):
        low = (self.address & 0xFFFFFF) | (self.valid << 24) | (self.long << 25) | (self.uf5 << 26)
        low |= (self.range & 0xFFFF) << 32 | (self.azimuth & 0xFFFF) << 48
        high = (self.range_rate & 0xFFFF) | (self.azimuth_rate & 0xFFFF) << 16
        high |= (self.reference_time & 0xFFFF) << 32 | (self.host_data & 0xFFFF) << 48
        return low | high << 64

    @classmethod
    def from_int(cls, value):
        return cls(
            address=value & 0xFFFFFF,
            valid=(value >> 24) & 1,
            long=(value >> 25) & 1,
            uf5=(value >> 26) & 1,
            range=(value >> 32) & 0xFFFF,
            azimuth=(value >> 48) & 0xFFFF,
            range_rate=signed(value >> 64, 16),
            azimuth_rate=signed(value >> 80, 16),
            reference_time=(value >> 96) & 0xFFFF,
            host_data=(value >> 112) & 0xFFFF,
        )

    def words(self):
        value = self.to_int()
        return [(value >> (16 * position)) & 0xFFFF for position in range(8)]


Dwell = namedtuple("Dwell", "azimuth half_width time")
Candidate = namedtuple("Candidate", "index long uf5 start end")
Prediction = namedtuple("Prediction", "in_beam range azimuth offset")


def predict(record, dwell):
    elapsed = (dwell.time - record.reference_time) & 0xFFFF
    predicted_range = saturate(record.range + ((record.range_rate * elapsed) >> 8), 0, 0xFFFF)
    predicted_azimuth = (record.azimuth + ((record.azimuth_rate * elapsed) >> 8)) & 0xFFFF
    offset = signed(predicted_azimuth - dwell.azimuth, 16)
    in_beam = bool(record.valid) and abs(offset) <= dwell.half_width
    return Prediction(in_beam, predicted_range, predicted_azimuth, offset)


def screen_target(index, record, dwell, registers):
    prediction = predict(record, dwell)
    if not prediction.in_beam:
        return None
    length = LONG_REPLY_SAMPLES if record.long else SHORT_REPLY_SAMPLES
    delay = registers[REGISTER_REPLY_DELAY]
    margin = registers[REGISTER_MARGIN]
    start = prediction.range + delay - margin
    end = prediction.range + delay + length + margin
    if end > registers[REGISTER_PERIOD]:
        return "range"
    return Candidate(index, record.long, record.uf5, start, end)


@dataclass
class PlanEntry:
    slot: int
    index: int
    long: int
    uf5: int
    start: int
    end: int

    def words(self):
        first = (self.slot << 16) | (1 << 15) | (self.uf5 << 14) | (self.long << 13) | (int(self.start < 0) << 12)
        first |= self.index
        return [first, ((self.end & 0xFFFF) << 16) | (self.start & 0xFFFF)]


@dataclass
class Plan:
    periods: list = field(default_factory=list)
    in_beam: int = 0
    commits: int = 0
    range_drops: int = 0
    deferred_drops: int = 0
    plan_drops: int = 0
    periods_used: int = 1
    replays: int = 0
    screen_cycles: int = 0
    complete_cycle: int = 0
    decisions: list = field(default_factory=list)

    def report(self):
        return [
            (3 << 28) | (self.screen_cycles & 0xFFFF),
            (self.commits << 16) | self.in_beam,
            (self.range_drops << 16) | self.deferred_drops,
            (self.plan_drops << 16) | self.periods_used,
        ]


class Packer:
    def __init__(self, period, tx_limit):
        self.period = period
        self.tx_limit = tx_limit
        self.plan = Plan()
        self.deferred = deque()
        self.replay_left = 0
        self.entries = []
        self.slot = 0
        self.full = False

    def judge(self, candidate):
        window_start = self.slot + candidate.start
        window_end = self.slot + candidate.end
        transmit_end = self.slot + SLOT_SAMPLES
        blocking = None
        reply_hit = False
        for entry in self.entries:
            if blocking is None and self.slot < entry.end and entry.start < transmit_end:
                blocking = entry
            if window_start < entry.end and entry.start < window_end:
                reply_hit = True

        if blocking is not None:
            self.slot = blocking.end
            return "transmit"
        if reply_hit:
            return "reply"
        if window_end > self.period:
            return "beyond"
        self.entries.append(PlanEntry(self.slot, candidate.index, candidate.long, candidate.uf5,
                                      window_start, window_end))
        self.slot += SLOT_SAMPLES
        self.plan.commits += 1
        return "commit"

    def close_due(self):
        return len(self.entries) == MAX_ENTRIES or self.slot > self.tx_limit

    def next_period(self):
        self.plan.periods.append(self.entries)
        self.entries = []
        self.slot = 0
        return len(self.plan.periods) == MAX_PERIODS

    def decide(self, candidate, cycle, replay):
        plan = self.plan
        if self.full:
            plan.plan_drops += 1
            return
        outcome = self.judge(candidate)
        if outcome == "commit":
            plan.screen_cycles = cycle
        else:
            self.defer(candidate)
        plan.decisions.append((cycle, len(plan.periods), candidate.index, outcome, replay))
        if self.close_due():
            self.close()

    def defer(self, candidate):
        if len(self.deferred) == DEFERRED_DEPTH:
            self.plan.deferred_drops += 1
        else:
            self.deferred.append(candidate)

    def close(self):
        if self.next_period():
            self.full = True
            self.plan.plan_drops += len(self.deferred)
            self.deferred.clear()
            self.replay_left = 0
        else:
            self.replay_left = len(self.deferred)

    def finish(self, cycle):
        plan = self.plan
        if not self.full:
            if self.entries:
                plan.periods.append(self.entries)
            plan.periods_used = max(1, len(plan.periods))
            if not plan.periods:
                plan.periods.append([])
        else:
            plan.periods_used = MAX_PERIODS
        plan.complete_cycle = cycle
        return plan


def run_screen(results, registers):
    # cycle by cycle as the predictor and the packer run it. cycle 0 follows the edge that
    # takes screen_start, and an event in cycle c counts c + 1 cycles from screen_start.
    packer = Packer(registers[REGISTER_PERIOD], registers[REGISTER_TX_LIMIT])
    plan = packer.plan
    arrivals = {}
    next_read = 0
    done_cycle = None
    screen_ended = False

    waiting = deque()
    deferred = packer.deferred
    replay_count = 0
    current = None
    current_replay = False
    sums_ready = True
    close_pending = False
    retire_commit = False
    retire_deferred = None
    write_count = 0
    write_word = 0

    cycle = 0
    while True:
        result = arrivals.pop(cycle, None)
        incoming = None
        if result == "range":
            plan.range_drops += 1
        elif result is not None:
            plan.in_beam += 1
            incoming = result

        # packer control
        drained = screen_ended and incoming is None and not waiting and current is None and not replay_count
        close = not packer.full and (close_pending or (drained and bool(deferred)))
        if drained and not deferred and not retire_commit and retire_deferred is None and not write_count:
            return packer.finish(cycle + 1)
        stall = write_count == 2 or (write_count == 1 and retire_commit)
        decide = current is not None and not packer.full and sums_ready and not close and not stall
        consume = decide or (packer.full and current is not None)
        load = not close and (current is None or consume)
        take_replay = load and replay_count > 0
        take_new = load and not replay_count and (bool(waiting) or incoming is not None)

        # the predictor reads only while the packer's input queue is empty
        if next_read < len(results) and cycle % PORT_FRAME != PORT_FRAME - 1 and not waiting:
            arrivals[cycle + READ_TO_CANDIDATE] = results[next_read]
            next_read += 1
            if next_read == len(results):
                done_cycle = cycle + READ_TO_CANDIDATE

        # stage 6
        outcome = None
        if decide:
            outcome = packer.judge(current)
            if outcome == "commit":
                plan.screen_cycles = cycle + 1
            plan.decisions.append((cycle + 1, len(plan.periods), current.index, outcome, current_replay))
            if current_replay:
                plan.replays += 1
        elif consume:
            plan.plan_drops += 1

        # stage 7 and the plan write queue, two words an entry
        push = retire_deferred is not None and len(deferred) < DEFERRED_DEPTH
        if retire_deferred is not None and not push:
            plan.deferred_drops += 1
        write_pop = write_count > 0 and write_word
        if write_count:
            write_word ^= 1
        write_count += retire_commit - write_pop

        # next stage 6 candidate
        if incoming is not None:
            waiting.append(incoming)
        taken = None
        if take_replay:
            taken = deferred.popleft()
        elif take_new:
            taken = waiting.popleft()
        if close and current is not None:
            (deferred if current_replay else waiting).appendleft(current)
        if push:
            deferred.append(retire_deferred)
        retire_commit = outcome == "commit"
        retire_deferred = current if outcome not in (None, "commit") else None

        # registered state
        # a transmit hit zeroes the sums, so the next cycle only rebuilds them
        if close:
            if packer.next_period():
                packer.full = True
            replay_count = len(deferred)
            close_pending = False
        else:
            replay_count -= take_replay
            if outcome == "commit":
                close_pending = packer.close_due()
            else:
                close_pending = outcome != "transmit" and packer.slot > packer.tx_limit
        sums_ready = outcome != "transmit"
        if taken is not None:
            current = taken
            current_replay = take_replay
        elif consume or close:
            current = None

        if cycle == done_cycle:
            screen_ended = True
        cycle += 1


def pack_candidates(candidates, registers):
    # packing alone, with every read giving a candidate
    return run_screen(list(candidates), registers)


def uplink_message(entry, address, uplink):
    fields = [
        (5 if entry.uf5 else 4, 5),
        (uplink & 0x7, 3),
        (16 if entry.long else 0, 5),
        ((uplink >> 3) & 0x7, 3),
        ((uplink >> 6) & 0xFFFF, 16),
    ]
    bits = []
    for value, width in fields:
        bits += int_to_bits(value, width)
    parity = crc24(bits) ^ uplink_address(address)
    return bits_to_int(bits + int_to_bits(parity, 24))


Reply = namedtuple("Reply", "decoder arrival claim done length bits confidence amplitudes angles "
                            "reference address angle")


def preamble_flags(sums, thresholds):
    return [1 if value >= threshold else 0 for value, threshold in zip(sums, thresholds)]


def preamble_at(prefix, flags, newest):
    # the flag before sample 0 counts as 0, so a preamble may start at sample 0
    start = newest - 99
    if start < 0 or not flags[start] or (start > 0 and flags[start - 1]):
        return False

    def count(first, last):
        return prefix[last + 1] - prefix[first]

    for offset in (0, 20, 70, 90):
        if count(start + offset, start + offset + 9) < 8:
            return False
    quiet = count(start + 10, start + 19) + count(start + 30, start + 69) + count(start + 80, start + 89)
    return quiet <= 6


def prefix_sums(values):
    prefix = [0]
    for value in values:
        prefix.append(prefix[-1] + value)
    return prefix


def decode_reply(sums, ratios, start):
    reference = sum(sums[start + 90:start + 100]) & 0x3FFF
    bits = []
    confidence = []
    amplitudes = []
    angles = []
    total_weighted = 0
    total_amplitude = 0
    length = 56
    position = 0
    while position < length:
        first = start + 160 + 20 * position
        early = sum(sums[first:first + 10])
        late = sum(sums[first + 10:first + 20])
        bit = 1 if early > late else 0
        chosen = range(first, first + 10) if bit else range(first + 10, first + 20)
        amplitude = sum(sums[sample] for sample in chosen)
        weighted = sum(sums[sample] * ratios[sample] for sample in chosen)
        bits.append(bit)
        confidence.append(1 if 2 * abs(early - late) >= reference else 0)
        amplitudes.append(amplitude)
        angles.append(saturate(divide_toward_zero(weighted, amplitude), -512, 511))
        total_weighted += weighted
        total_amplitude += amplitude
        if position == 0 and bit:
            length = 112
        position += 1
    address = crc24(bits[:length - 24]) ^ bits_to_int(bits[length - 24:])
    angle = saturate(divide_toward_zero(total_weighted, total_amplitude), -512, 511)
    return bits, confidence, amplitudes, angles, reference, address, angle


def run_decoders(sums, ratios, thresholds, enables, decoders=NUM_DECODERS):
    flags = preamble_flags(sums, thresholds)
    prefix = prefix_sums(flags)
    free_at = [0] * decoders
    replies = []
    overflows = []
    for newest in range(99, len(sums)):
        if not preamble_at(prefix, flags, newest):
            continue
        if not enables[newest]:
            continue
        free = [decoder for decoder in range(decoders) if free_at[decoder] <= newest]
        if not free:
            overflows.append(newest)
            continue
        decoder = free[0]
        start = newest - 99
        bits, confidence, amplitudes, angles, reference, address, angle = decode_reply(sums, ratios, start)
        length = len(bits)
        last = start + 160 + 20 * length - 1
        if last >= len(sums):
            raise ValueError(f"reply at sample {start} runs past the end of the video")
        done = last + 1 + 8
        free_at[decoder] = done
        replies.append(Reply(decoder, start, newest, done, length, bits, confidence, amplitudes,
                             angles, reference, address, angle))
    return replies, overflows


def reply_report(reply, matched, index, detail):
    low_confidence = reply.confidence.count(0)
    first = (1 << 28) | (reply.decoder << 25) | ((reply.length == 112) << 24) | (matched << 23)
    first |= (index if matched else 0) << 13 | detail << 12 | low_confidence
    message = bits_to_int(reply.bits + [0] * (128 - reply.length))
    words = [first, reply.address]
    words += [(message >> (96 - 32 * position)) & 0xFFFFFFFF for position in range(4)]
    words.append(reply.arrival & 0xFFFFFFFF)
    words.append(((reply.angle & 0x3FF) << 22) | (reply.reference << 8))
    if detail:
        for position in range(reply.length):
            words.append(((reply.angles[position] & 0x3FF) << 22) | (reply.amplitudes[position] << 8)
                         | (reply.confidence[position] << 1) | reply.bits[position])
    return words


HostPacket = namedtuple("HostPacket", "cycle words")


@dataclass
class ScheduledPlan:
    dwell: Dwell
    plan: Plan
    screen_start: float
    screen_end: float
    ready: float
    swap: float
    start: int
    end: int
    registers: dict


@dataclass
class Outcome:
    reports: list
    masks: list
    uplinks: list
    plans: list
    replies: list
    overflows: list
    warnings: list
    actions: list
    beam_drops: list
    report_log: list
    matches: list


class Chip:
    def __init__(self, start_sample, registers=None, decoders=NUM_DECODERS):
        self.start_sample = start_sample
        self.decoders = decoders
        self.registers = dict(REGISTER_RESET)
        for address, value in (registers or {}).items():
            self.registers[address] = value & ((1 << REGISTER_WIDTH[address]) - 1)
        self.targets = [TargetRecord() for _ in range(TARGET_COUNT)]
        self.address_log = [[(-math.inf, 0)] for _ in range(TARGET_COUNT)]
        self.warnings = []

    def warn(self, text):
        self.warnings.append(text)

    def run(self, sums, ratios, packets):
        schedule = self.host_schedule(packets)
        thresholds, enables, details = self.register_timelines(len(sums), schedule["writes"])
        replies, overflows = run_decoders(sums, ratios, thresholds, enables, self.decoders)
        self.check_threshold_changes(sums, schedule["writes"])
        uplinks = self.uplinks(schedule["plans"], len(sums) + SLOT_SAMPLES + ADDRESS_MARGIN_SAMPLES)

        reply_entries = []
        records = []
        matches = []
        for reply in replies:
            index = self.match(reply, schedule["plans"])
            records.append(index)
            matched = index is not None and self.address_at(index, reply.done) == reply.address
            matches.append((int(matched), index if matched else 0))
            words = reply_report(reply, *matches[-1], details[min(reply.done, len(sums) - 1)])
            reply_entries.append((reply.done * CYCLES_PER_SAMPLE, 2, reply.decoder, words, [0xFFFFFFFF] * len(words),
                                  f"reply decoder {reply.decoder} arrival {reply.arrival}"))
        other_entries = []
        for scheduled in schedule["plans"]:
            words = scheduled.plan.report()
            other_entries.append((scheduled.ready * CYCLES_PER_SAMPLE, 1, 0, words,
                                  [0xFFFF0000, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF],
                                  f"dwell at sample {scheduled.screen_start:.0f}"))
        for cycle, address in schedule["reads"]:
            value, mask = self.register_value(address, cycle / CYCLES_PER_SAMPLE, schedule, overflows)
            other_entries.append((cycle, 0, 0, [(2 << 28) | address, value], [0xFFFFFFFF, mask],
                                  f"register 0x{address:02x}"))
        for due, _, _, _, _, name in other_entries:
            for reply_due, _, _, _, _, reply_name in reply_entries:
                if abs(due - reply_due) < ORDER_MARGIN_SAMPLES * CYCLES_PER_SAMPLE:
                    self.warn(f"order of {name} and {reply_name} is not predictable")
        entries = sorted(other_entries + reply_entries, key=lambda entry: (entry[0], entry[1], entry[2]))
        self.check_report_queue(entries)
        self.check_match_records(replies, records, entries)

        # run end
        end_cycle = len(sums) * CYCLES_PER_SAMPLE
        for entry in entries:
            if end_cycle - 200 * CYCLES_PER_SAMPLE < entry[0]:
                self.warn(f"{entry[5]} is due too close to the end of the run")
        entries = [entry for entry in entries if entry[0] < end_cycle]
        for start, _, index in uplinks:
            if len(sums) - SLOT_SAMPLES - 40 < start < len(sums) + 40:
                self.warn(f"uplink to target {index} at {start} meets the end of the run")
        uplinks = [uplink for uplink in uplinks if uplink[0] < len(sums)]

        reports = []
        masks = []
        for entry in entries:
            reports += entry[3]
            masks += entry[4]
        return Outcome(reports, masks, uplinks, schedule["plans"], replies, overflows, self.warnings,
                       schedule["actions"], schedule["beam_drops"], entries, matches)

    # host packets, screens and the plan pair

    def host_schedule(self, packets):
        registers = dict(self.registers)
        plans = []
        writes = []
        reads = []
        actions = []
        fifo = []
        parser_free = 0
        beam_drops = []
        host_drops = 0
        base_cycle = self.start_sample * CYCLES_PER_SAMPLE
        for packet in sorted(packets, key=lambda item: item.cycle):
            kind = packet.words[0] >> 12
            length = PACKET_LENGTH.get(kind)
            if length != len(packet.words):
                raise ValueError(f"malformed packet {packet}")
            first_word = base_cycle + packet.cycle - length + 1 + LINK_LATENCY
            last_word = base_cycle + packet.cycle + LINK_LATENCY

            # input fifo admission
            fifo = [(pop_start, size) for pop_start, size in fifo if pop_start + size > first_word]
            occupancy = sum(min(size, pop_start + size - first_word) for pop_start, size in fifo)
            if occupancy + length > HOST_FIFO_WORDS:
                host_drops += 1
                self.warn(f"packet at hin cycle {packet.cycle} finds the input fifo full")
                continue
            if occupancy + length > HOST_FIFO_WORDS - 3:
                self.warn(f"packet at hin cycle {packet.cycle} nearly fills the input fifo")

            pop_start = max(first_word, parser_free)
            pop_end = max(pop_start + length, last_word + 1)
            fifo.append((pop_start, length))
            action = pop_end
            screen = self.running_screen(plans, action)
            if kind == PACKET_TARGET and screen is not None:
                offset = (action - screen.screen_start * CYCLES_PER_SAMPLE) % 32
                action += (31 - offset) % 32
            parser_free = action + 1
            sample = action / CYCLES_PER_SAMPLE
            actions.append((sample, packet))

            if kind == PACKET_WRITE:
                address = packet.words[0] & 0xFF
                value = (packet.words[1] << 16) | packet.words[2]
                if address in REGISTER_WIDTH:
                    registers[address] = value & ((1 << REGISTER_WIDTH[address]) - 1)
                    writes.append((sample, address, registers[address]))
                    if address in (REGISTER_PERIOD, REGISTER_TX_LIMIT, REGISTER_REPLY_DELAY, REGISTER_MARGIN):
                        self.check_quiet(plans, sample, f"write of register 0x{address:02x}")
            elif kind == PACKET_READ:
                reads.append((action, packet.words[0] & 0xFF))
            elif kind == PACKET_TARGET:
                self.write_target(packet, plans, sample)
            elif kind == PACKET_BEAM:
                dwell = Dwell(packet.words[1], packet.words[2], packet.words[3])
                if self.accept_beam(registers, plans, sample):
                    plans.append(self.start_screen(registers, dwell, plans, sample))
                else:
                    beam_drops.append(sample)
        self.host_drops = host_drops
        return {"plans": plans, "writes": writes, "reads": reads, "actions": actions,
                "beam_drops": beam_drops, "registers": registers}

    def running_screen(self, plans, cycle):
        for scheduled in plans:
            if scheduled.screen_start * CYCLES_PER_SAMPLE <= cycle < scheduled.screen_end * CYCLES_PER_SAMPLE:
                return scheduled
        return None

    def check_quiet(self, plans, sample, name):
        if plans and sample < plans[-1].end * 1.0:
            self.warn(f"{name} at sample {sample:.0f} while a plan is pending")

    def write_target(self, packet, plans, sample):
        index = packet.words[0] & 0x3FF
        value = 0
        for position, word in enumerate(packet.words[1:]):
            value |= word << (16 * position)
        old = self.targets[index]
        new = TargetRecord.from_int(value)
        for scheduled in plans:
            near = scheduled.screen_start - HOST_MARGIN_SAMPLES <= sample <= scheduled.screen_end + HOST_MARGIN_SAMPLES
            if near and screen_target(index, old, scheduled.dwell, scheduled.registers) != \
                    screen_target(index, new, scheduled.dwell, scheduled.registers):
                self.warn(f"update of target {index} at sample {sample:.0f} changes the screen it meets")
        self.targets[index] = new
        self.address_log[index].append((sample, new.address))

    def address_at(self, index, sample):
        address = 0
        for time, value in self.address_log[index]:
            if time > sample:
                break
            address = value
        return address

    def address_changes(self, index, first, last):
        log = self.address_log[index]
        return [time for (time, value), (_, previous) in zip(log[1:], log)
                if first <= time <= last and value != previous]

    def accept_beam(self, registers, plans, sample):
        if not registers[REGISTER_CONTROL] & CONTROL_SCREEN:
            return False
        for scheduled in plans:
            for edge in (scheduled.screen_end, scheduled.swap):
                if abs(sample - edge) < HOST_MARGIN_SAMPLES:
                    self.warn(f"beam at sample {sample:.0f} is too close to a plan event at {edge:.0f}")
            if scheduled.screen_start <= sample < scheduled.swap:
                return False
        return True

    def start_screen(self, registers, dwell, plans, sample):
        snapshot = dict(registers)
        results = [screen_target(index, record, dwell, snapshot) for index, record in enumerate(self.targets)]
        plan = run_screen(results, snapshot)
        screen_start = sample + 1 / CYCLES_PER_SAMPLE
        ready = screen_start + plan.complete_cycle / CYCLES_PER_SAMPLE
        period = snapshot[REGISTER_PERIOD]
        busy_until = plans[-1].end if plans else -math.inf
        if not snapshot[REGISTER_CONTROL] & CONTROL_SEQUENCER:
            swap = math.inf
            start = math.inf
        elif ready >= busy_until:
            if abs(ready - busy_until) < HOST_MARGIN_SAMPLES:
                self.warn(f"plan ready at {ready:.0f} too close to the end of the last plan")
            swap = ready
            start = (int(ready) // period + 1) * period
            if start - ready < BOUNDARY_MARGIN_SAMPLES:
                self.warn(f"plan ready at {ready:.0f} too close to the boundary at {start}")
        else:
            # a plan completed while another executes is taken when the last period of that
            # one has elapsed and starts at the boundary after, so one period stays idle
            swap = busy_until
            start = busy_until + period
        end = start + plan.periods_used * period
        return ScheduledPlan(dwell, plan, screen_start, ready, ready, swap, start, end, snapshot)

    def register_timelines(self, length, writes):
        thresholds = [self.registers[REGISTER_THRESHOLD]] * length
        control = [self.registers[REGISTER_CONTROL]] * length
        for sample, address, value in writes:
            first = min(length, math.ceil(sample))
            if address == REGISTER_THRESHOLD:
                thresholds[first:] = [value] * (length - first)
            if address == REGISTER_CONTROL:
                control[first:] = [value] * (length - first)
        enables = [1 if value & CONTROL_DECODER else 0 for value in control]
        details = [1 if value & CONTROL_DETAIL else 0 for value in control]
        return thresholds, enables, details

    def check_threshold_changes(self, sums, writes):
        # a threshold change may act on the flags of samples already received or only on
        # later ones, so no preamble may end within reach of the change under any split
        current = self.registers[REGISTER_THRESHOLD]
        uncertainty = HOST_MARGIN_SAMPLES // 2
        for sample, address, value in writes:
            if address != REGISTER_THRESHOLD:
                continue
            change = math.ceil(sample)
            first = max(0, change - uncertainty - 101)
            last = min(len(sums) - 1, change + uncertainty + 101)
            window = sums[first:last + 1]
            old_flags = [1 if level >= current else 0 for level in window]
            new_flags = [1 if level >= value else 0 for level in window]
            newest_range = range(max(99 - first, change - uncertainty - first), last - first + 1)
            cuts = range(max(0, change - uncertainty - first), min(len(window), change + uncertainty - first) + 1)
            candidates = [old_flags, new_flags] + [old_flags[:cut] + new_flags[cut:] for cut in cuts]
            for flags in candidates:
                prefix = prefix_sums(flags)
                hits = [newest + first for newest in newest_range if preamble_at(prefix, flags, newest)]
                if hits:
                    self.warn(f"preamble at sample {hits[0]} depends on the threshold change at {change}")
                    break
            current = value

    # sequencer

    def uplinks(self, plans, until=math.inf):
        uplinks = []
        for scheduled in plans:
            if scheduled.start == math.inf:
                continue
            period = scheduled.registers[REGISTER_PERIOD]
            uplink = scheduled.registers[REGISTER_UPLINK]
            for number, entries in enumerate(scheduled.plan.periods):
                base = scheduled.start + number * period
                read_from = base
                for entry in entries:
                    slot = base + entry.slot
                    if slot > until:
                        break

                    # the read may fall anywhere from the previous interrogation to the own slot,
                    # so an address change near or inside that interval has no single outcome
                    first = read_from - ADDRESS_MARGIN_SAMPLES
                    for time in self.address_changes(entry.index, first, slot + ADDRESS_MARGIN_SAMPLES):
                        self.warn(f"address of target {entry.index} changes at sample {time:.0f} "
                                  f"near its read for the slot at {slot}")
                    address = self.address_at(entry.index, slot)
                    uplinks.append((slot, uplink_message(entry, address, uplink), entry.index))
                    read_from = slot
        return sorted(uplinks)

    def match(self, reply, plans):
        # the window is taken from the period open at the claim, 99 samples after the arrival
        for scheduled in plans:
            if scheduled.start == math.inf:
                continue
            period = scheduled.registers[REGISTER_PERIOD]
            number = (reply.claim - scheduled.start) // period
            if not 0 <= number < len(scheduled.plan.periods):
                continue
            base = scheduled.start + number * period
            for entry in scheduled.plan.periods[number]:
                if entry.start <= reply.arrival - base < entry.end:
                    return entry.index
        return None

    def check_match_records(self, replies, records, entries):
        # the address is compared when the report is assembled, so a change between the done
        # sample and the estimated end of assembly has no single outcome. the match record of
        # a decoder is replaced at its next claim, which must wait for that assembly.
        finished = {}
        for entry, finish in zip(entries, self.assembly_times(entries)):
            finished[entry[:3]] = finish / CYCLES_PER_SAMPLE
        assembled_by_decoder = {}
        for reply, index in zip(replies, records):
            assembled = finished[(reply.done * CYCLES_PER_SAMPLE, 2, reply.decoder)]
            if index is not None:
                first = reply.done - ADDRESS_MARGIN_SAMPLES
                for time in self.address_changes(index, first, assembled + ADDRESS_MARGIN_SAMPLES):
                    self.warn(f"address of target {index} changes at sample {time:.0f} "
                              f"near the report of the reply at {reply.arrival}")
            previous = assembled_by_decoder.get(reply.decoder)
            if previous is not None and reply.claim < previous + ASSEMBLY_MARGIN_SAMPLES:
                self.warn(f"decoder {reply.decoder} claims at {reply.claim} before its last report is assembled")
            assembled_by_decoder[reply.decoder] = assembled

    # registers and reports

    def register_value(self, address, sample, schedule, overflows):
        full = 0xFFFFFFFF
        registers = dict(self.registers)
        for write_sample, write_address, value in schedule["writes"]:
            if write_sample <= sample:
                registers[write_address] = value
        if address == REGISTER_ID:
            return 0x524F4353, full
        if address in REGISTER_WIDTH:
            return registers[address], full
        if address == REGISTER_CONFIG_INFO:
            return self.decoders, full
        done = [scheduled for scheduled in schedule["plans"] if scheduled.ready <= sample]
        for scheduled in schedule["plans"]:
            if abs(scheduled.ready - sample) < ORDER_MARGIN_SAMPLES:
                self.warn(f"read at sample {sample:.0f} meets a dwell completion")
        counters = {
            DROPS_FULL: self.host_drops,
            DROPS_MALFORMED: 0,
            DROPS_BEAM: sum(1 for drop in schedule["beam_drops"] if drop <= sample),
            DROPS_DEFERRED: sum(scheduled.plan.deferred_drops for scheduled in done),
            DROPS_RANGE: sum(scheduled.plan.range_drops for scheduled in done),
            DROPS_PLAN: sum(scheduled.plan.plan_drops for scheduled in done),
            DROPS_PREAMBLE: sum(1 for overflow in overflows if overflow <= sample),
            DROPS_REPORT: 0,
            OVERRUNS: 0,
        }
        if address in counters:
            for overflow in overflows:
                if address == DROPS_PREAMBLE and abs(overflow - sample) < ORDER_MARGIN_SAMPLES:
                    self.warn(f"read at sample {sample:.0f} meets a preamble overflow")
            return min(counters[address], 0xFFFF), full
        if address == SCREEN_CYCLES:
            return (done[-1].plan.screen_cycles if done else 0), 0
        return 0, full

    def check_report_queue(self, entries):
        # a dropped report would make the list timing dependent, so a near-full queue is
        # reported as well
        finishes = self.assembly_times(entries)
        occupancy_log = [(finish, len(entry[3]), entry[5]) for entry, finish in zip(entries, finishes)]
        drain_free = 0
        pending = deque()
        for written, size, name in occupancy_log:
            while pending and pending[0][0] <= written:
                pending.popleft()
            drain_start = max(written, drain_free)
            drain_free = drain_start + 2 * size + 1
            pending.append((drain_free, size))
            occupancy = sum(item[1] for item in pending)
            if occupancy > 512 - 64:
                self.warn(f"report queue nearly full at {name}")

    def assembly_times(self, entries):
        finish = []
        assembler_free = 0
        for entry in entries:
            start = max(entry[0], assembler_free)
            assembler_free = start + len(entry[3]) + 4
            finish.append(assembler_free)
        return finish
