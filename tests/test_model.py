import shutil
import subprocess
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import rocs_model as model
import screen_bound

# the ADS-B identification message of The 1090 Megahertz Riddle (address 4840D6)
EXAMPLE = "8D4840D6202CC371C32CE0576098"


def example_bits():
    return model.int_to_bits(int(EXAMPLE, 16), 112)


def reply_video(bits, level=200, ratio=100, start=50):
    sums = [2] * (start + 160 + 20 * len(bits) + 50)
    ratios = [0] * len(sums)

    def pulse(first):
        for sample in range(first, first + 10):
            sums[sample] = level
            ratios[sample] = ratio

    for offset in (0, 20, 70, 90):
        pulse(start + offset)
    for position, bit in enumerate(bits):
        pulse(start + 160 + 20 * position + (0 if bit else 10))
    return sums, ratios


def decode(sums, ratios, threshold=64):
    return model.run_decoders(sums, ratios, [threshold] * len(sums), [1] * len(sums))


def test_crc_of_published_example():
    bits = example_bits()
    assert model.crc24(bits[:88]) == 0x576098
    assert model.crc24(bits[:88]) ^ model.bits_to_int(bits[88:]) == 0


def test_crc_rejects_flipped_bit():
    bits = example_bits()
    bits[40] ^= 1
    assert model.crc24(bits[:88]) ^ model.bits_to_int(bits[88:]) != 0


def test_uplink_parity_leaves_uplink_address():
    entry = model.PlanEntry(slot=0, index=3, long=1, uf5=0, start=0, end=0)
    message = model.int_to_bits(model.uplink_message(entry, 0x4840D6, 0), 56)
    assert message[:5] == [0, 0, 1, 0, 0]
    assert model.bits_to_int(message[8:13]) == 16
    assert model.crc24(message[:32]) ^ model.bits_to_int(message[32:]) == model.uplink_address(0x4840D6)


def test_blocked_slot_moves_on():
    registers = dict(model.REGISTER_RESET)
    registers[model.REGISTER_PERIOD] = 13000
    registers[model.REGISTER_TX_LIMIT] = 9000
    delays = [200, 1200, 2200, 3200, 4200, 5200, 6200, 300, 2500]
    candidates = [model.Candidate(index, 0, 0, delay + 2635, delay + 3955) for index, delay in enumerate(delays)]

    packer = model.Packer(13000, 9000)
    slots = []
    for candidate in candidates:
        packer.decide(candidate, 0, False)
        slots.append(packer.slot)
    assert slots == [395 * slot for slot in range(1, 8)] + [4155, 5550]
    assert [entry.start for entry in packer.entries] == [2835 + 1395 * slot for slot in range(7)]

    plan = model.pack_candidates(candidates, registers)
    outcomes = [(index, outcome) for _, _, index, outcome, _ in plan.decisions]
    assert outcomes[7:9] == [(7, "transmit"), (8, "transmit")]
    assert [entry.index for entry in plan.periods[1]] == [7, 8]
    assert plan.report()[1:] == [(9 << 16) | 9, 0, 2]


def test_decoder_on_clean_reply():
    bits = model.int_to_bits(4, 5) + [0] * 27
    bits += model.int_to_bits(model.crc24(bits) ^ 0xA47FD9, 24)
    sums, ratios = reply_video(bits)
    replies, overflows = decode(sums, ratios)
    assert not overflows
    assert len(replies) == 1
    reply = replies[0]
    assert (reply.arrival, reply.length, reply.bits) == (50, 56, bits)
    assert reply.address == 0xA47FD9
    assert all(reply.confidence)
    assert reply.angle == 100
    assert reply.reference == 2000
    assert reply.done == 50 + 160 + 20 * 56 + 8


def test_long_reply_of_published_example():
    sums, ratios = reply_video(example_bits(), level=500, ratio=-77)
    replies, _ = decode(sums, ratios)
    assert [(reply.length, reply.address, reply.angle) for reply in replies] == [(112, 0, -77)]


def test_preamble_quiet_limit():
    bits = model.int_to_bits(4, 5) + [0] * 51
    for extra, found in ((6, 1), (7, 0)):
        sums, ratios = reply_video(bits)
        for sample in range(50 + 40, 50 + 40 + extra):
            sums[sample] = 200
        replies, _ = decode(sums, ratios)
        assert len(replies) == found


def test_preamble_at_sample_zero():
    bits = model.int_to_bits(4, 5) + [0] * 51
    sums, ratios = reply_video(bits, start=0)
    replies, _ = decode(sums, ratios)
    assert [(reply.arrival, reply.claim) for reply in replies] == [(0, 99)]


def overlapping_pair(gap):
    # the second preamble is raised above a threshold step, so it is found over the data of the first
    first_bits = model.int_to_bits(4, 5) + [1, 0] * 25 + [1]
    second_bits = model.int_to_bits(5, 5) + [0, 1] * 25 + [0]
    sums, ratios = reply_video(first_bits)
    done = 50 + 160 + 20 * 56 + 8
    second = done - 99 + gap
    later, _ = reply_video(second_bits, level=900, start=second)
    sums += [2] * (len(later) - len(sums))
    ratios += [0] * (len(later) - len(ratios))
    for sample in range(second, len(later)):
        sums[sample] = later[sample] if sample >= second + 100 else max(sums[sample], later[sample])
    thresholds = [64] * (second - 40) + [500] * (len(sums) - second + 40)
    return model.run_decoders(sums, ratios, thresholds, [1] * len(sums))[0]


def test_decoder_free_at_done_sample():
    replies = overlapping_pair(0)
    assert [(reply.decoder, reply.claim) for reply in replies] == [(0, 149), (0, 50 + 160 + 20 * 56 + 8)]
    replies = overlapping_pair(-1)
    assert [reply.decoder for reply in replies] == [0, 1]


def stacked_replies(levels, thresholds, spacing=200):
    # every reply is stronger than all earlier ones together, and the threshold is raised
    # between their preambles, so each preamble is found over the data of the others
    bits = model.int_to_bits(4, 5) + [0] * 51
    length = 50 + spacing * len(levels) + 160 + 20 * len(bits) + 50
    sums = [2] * length
    for step, level in enumerate(levels):
        start = 50 + spacing * step
        single, _ = reply_video(bits, level=level, start=start)
        for sample in range(start, min(len(single), length)):
            sums[sample] += single[sample] - 2
    changes = [50 + spacing * step + 150 for step in range(len(levels) - 1)]
    steps = [thresholds[sum(1 for change in changes if change <= sample)] for sample in range(length)]
    return sums, [0] * length, steps


def test_preamble_with_every_decoder_busy():
    sums, ratios, thresholds = stacked_replies([40, 60, 135, 300], [30, 50, 115, 255])
    replies, overflows = model.run_decoders(sums, ratios, thresholds, [1] * len(sums))
    assert [(reply.decoder, reply.arrival) for reply in replies] == [(0, 50), (1, 250), (2, 450)]
    assert overflows == [650 + 99]

    replies, overflows = model.run_decoders(sums, ratios, thresholds, [1] * len(sums), decoders=4)
    assert [reply.decoder for reply in replies] == [0, 1, 2, 3]
    assert not overflows


def test_decoder_count_register():
    schedule = {"writes": []}
    assert model.Chip(240).register_value(model.REGISTER_CONFIG_INFO, 0, schedule, []) == (3, 0xFFFFFFFF)
    chip = model.Chip(240, decoders=5)
    assert chip.register_value(model.REGISTER_CONFIG_INFO, 0, schedule, []) == (5, 0xFFFFFFFF)


def target_packet(cycle, index, record):
    return model.HostPacket(cycle, [(model.PACKET_TARGET << 12) | index] + record.words())


def sequencer_run(updates, arrival, reply_address):
    # one target in a 6000-sample period, the plan starts at sample 6000 with the slot at offset 0
    control = model.CONTROL_SCREEN | model.CONTROL_SEQUENCER | model.CONTROL_DECODER
    registers = {model.REGISTER_CONTROL: control, model.REGISTER_PERIOD: 6000, model.REGISTER_TX_LIMIT: 3000}
    chip = model.Chip(240, registers)
    record = model.TargetRecord(address=0x4840D6, valid=1, range=300, azimuth=0x1000, reference_time=100)
    packets = [target_packet(100, 5, record)]
    packets.append(model.HostPacket(400, [model.PACKET_BEAM << 12, 0x1000, 0x100, 100]))
    for sample, address in updates:
        packets.append(target_packet((sample - 240) * 5, 5, replace(record, address=address)))

    bits = model.int_to_bits(4, 5) + [0] * 27
    bits += model.int_to_bits(model.crc24(bits) ^ reply_address, 24)
    sums, ratios = reply_video(bits, start=arrival)
    sums += [2] * 400
    ratios += [0] * 400
    return chip.run(sums, ratios, packets)


def uplink_overlay(message):
    bits = model.int_to_bits(message, 56)
    return model.crc24(bits[:32]) ^ model.bits_to_int(bits[32:])


def test_reply_in_window_matches():
    outcome = sequencer_run([], 6000 + 2955, 0x4840D6)
    assert not outcome.warnings
    assert [(start, index) for start, _, index in outcome.uplinks] == [(6000, 5)]
    assert [entry.start for entry in outcome.plans[0].plan.periods[0]] == [2935]
    assert outcome.matches == [(1, 5)]


def test_address_read_for_the_slot():
    outcome = sequencer_run([(3000, 0xA47FD9)], 6000 + 2955, 0xA47FD9)
    assert not outcome.warnings
    assert uplink_overlay(outcome.uplinks[0][1]) == model.uplink_address(0xA47FD9)
    assert outcome.matches == [(1, 5)]

    outcome = sequencer_run([(5950, 0xA47FD9)], 6000 + 2955, 0xA47FD9)
    assert any("near its read" in warning for warning in outcome.warnings)


def test_address_compared_at_report():
    outcome = sequencer_run([(9500, 0xA47FD9)], 6000 + 2955, 0x4840D6)
    assert not outcome.warnings
    assert uplink_overlay(outcome.uplinks[0][1]) == model.uplink_address(0x4840D6)
    assert outcome.matches == [(0, 0)]

    outcome = sequencer_run([(10200, 0xA47FD9)], 6000 + 2955, 0x4840D6)
    assert any("near the report" in warning for warning in outcome.warnings)


def test_window_of_period_open_at_claim():
    chip = model.Chip(240)
    entry = model.PlanEntry(slot=0, index=9, long=0, uf5=0, start=5800, end=5990)
    plan = model.Plan(periods=[[entry], []], periods_used=2)
    scheduled = model.ScheduledPlan(None, plan, 0, 0, 0, 0, 6000, 18000, {model.REGISTER_PERIOD: 6000})
    reply = model.Reply(*([0] * 12))
    assert chip.match(reply._replace(arrival=6000 + 5890, claim=6000 + 5989), [scheduled]) == 9
    assert chip.match(reply._replace(arrival=6000 + 5902, claim=6000 + 6001), [scheduled]) is None


def test_window_before_its_slot():
    # with MARGIN above REPLY_DELAY both windows begin before their slot, and target 1's
    # transmit interval at slot 395 meets target 0's window
    control = model.CONTROL_SCREEN | model.CONTROL_SEQUENCER | model.CONTROL_DECODER
    registers = {model.REGISTER_CONTROL: control, model.REGISTER_PERIOD: 6000, model.REGISTER_TX_LIMIT: 5000,
                 model.REGISTER_REPLY_DELAY: 20, model.REGISTER_MARGIN: 200}
    chip = model.Chip(240, registers)
    first = model.TargetRecord(address=0xA00000, valid=1, range=0, azimuth=0x1000, reference_time=100)
    second = replace(first, address=0xB00001, range=100)
    packets = [target_packet(100, 0, first), target_packet(300, 1, second)]
    packets.append(model.HostPacket(600, [model.PACKET_BEAM << 12, 0x1000, 0x100, 100]))

    # the reply arrives 50 samples before the plan starts and is claimed in its first period
    bits = model.int_to_bits(4, 5) + [0] * 27
    bits += model.int_to_bits(model.crc24(bits) ^ 0xA00000, 24)
    sums, ratios = reply_video(bits, start=6000 - 50)
    sums += [2] * 12400
    ratios += [0] * 12400
    outcome = chip.run(sums, ratios, packets)

    periods = outcome.plans[0].plan.periods
    assert [[(entry.index, entry.slot, entry.start, entry.end) for entry in period] for period in periods] == [
        [(0, 0, -180, 1500)], [(1, 0, -80, 1600)]]
    assert [(start, index) for start, _, index in outcome.uplinks] == [(6000, 0), (12000, 1)]
    assert outcome.matches == [(1, 0)]


def test_screen_bound_on_small_sample():
    registers = dict(model.REGISTER_RESET)
    for long in (0, 1):
        record = model.TargetRecord(valid=1, long=long, range=screen_bound.range_limit(registers, long))
        assert model.screen_target(0, record, model.Dwell(0, 0, 0), registers).end == 20000

    rows = screen_bound.estimate(counts=(4, 30), draws=5)
    assert [row[0] for row in rows] == [4, 30]
    assert rows[0][2] < rows[1][1]
    assert [row[5] for row in rows] == [1.0, 0.0]
    assert screen_bound.bound(rows) == 4


def screen_decisions(windows, tx_limit=16000):
    registers = dict(model.REGISTER_RESET)
    registers[model.REGISTER_TX_LIMIT] = tx_limit
    results = [None] * model.TARGET_COUNT
    for index, (start, end) in windows.items():
        results[index] = model.Candidate(index, 0, 0, start, end)
    plan = model.run_screen(results, registers)
    return [(cycle, index, outcome) for cycle, _, index, outcome, _ in plan.decisions], plan.screen_cycles


def test_screen_event_costs():
    # read to decision, and the reserved port cycle
    assert screen_decisions({0: (2635, 3955)})[1] == 8
    assert screen_decisions({30: (2635, 3955)})[1] == 38
    assert screen_decisions({31: (2635, 3955)})[1] == 40
    assert screen_decisions({1023: (2635, 3955)})[1] == 1064

    # a reply hit costs nothing, a transmit hit one cycle
    decisions, _ = screen_decisions({0: (800, 2200), 1: (500, 1000), 2: (2000, 3400)})
    assert decisions[:3] == [(8, 0, "commit"), (9, 1, "reply"), (10, 2, "commit")]
    decisions, _ = screen_decisions({0: (600, 2000), 1: (500, 1000), 2: (100, 1500)})
    assert decisions[:3] == [(8, 0, "commit"), (9, 1, "transmit"), (11, 2, "commit")]

    # the replay after the screen ends waits for the close and the reload
    assert decisions[3] == (1066, 1, "commit")

    # a period close costs two cycles, three after a transmit hit, and its replays go first
    decisions, _ = screen_decisions({0: (2635, 3955), 1: (4000, 5320)}, tx_limit=300)
    assert decisions == [(8, 0, "commit"), (11, 1, "commit")]
    decisions, _ = screen_decisions({0: (600, 2000), 1: (500, 1000), 2: (100, 1500)}, tx_limit=1000)
    assert decisions[:3] == [(8, 0, "commit"), (9, 1, "transmit"), (13, 1, "commit")]

    # plan writes hold stage 6 for two cycles after back-to-back commits, then one
    spread = {0: (2635, 3955), 1: (4000, 5320), 2: (6000, 7320), 3: (8000, 9320)}
    decisions, _ = screen_decisions(spread)
    assert [cycle for cycle, _, _ in decisions] == [8, 9, 12, 14]

    # no read while the input queue holds a candidate
    decisions, _ = screen_decisions({**spread, 10: (10000, 11320)})
    assert decisions[-1] == (20, 10, "commit")
    del spread[3]
    decisions, _ = screen_decisions({**spread, 10: (10000, 11320)})
    assert decisions[-1] == (18, 10, "commit")


# the bench's cases are locked as committed, and the model must still write them exactly
LOCKED_CASES = ("adc", "packer", "power_virus", "replies", "workload")


def differing_case_files(written, committed):
    differing = []
    for name in LOCKED_CASES:
        written_files = {path.name: path for path in (written / name).iterdir()}
        committed_files = {path.name: path for path in (committed / name).iterdir()}
        for file_name in sorted(set(written_files) | set(committed_files)):
            if file_name not in written_files or file_name not in committed_files:
                differing.append(f"{name}/{file_name}")
            elif written_files[file_name].read_bytes() != committed_files[file_name].read_bytes():
                differing.append(f"{name}/{file_name}")
    return differing


def regenerated_cases(tmp_path):
    root = Path(__file__).resolve().parent.parent
    shutil.copytree(root / "model", tmp_path / "model")
    subprocess.run([sys.executable, str(tmp_path / "model" / "make_cases.py")], check=True,
                   capture_output=True)
    return tmp_path / "tests" / "cases", root / "tests" / "cases"


def test_cases_regenerate_exactly(tmp_path):
    written, committed = regenerated_cases(tmp_path)
    assert differing_case_files(written, committed) == []


def test_case_comparison_sees_one_changed_byte(tmp_path):
    written, committed = regenerated_cases(tmp_path)
    target = sorted((written / "packer").iterdir())[0]
    data = bytearray(target.read_bytes())
    data[-2] ^= 1
    target.write_bytes(bytes(data))
    assert differing_case_files(written, committed) == [f"packer/{target.name}"]


def test_uplink_parity_of_address_123456():
    # the uplink overlays the address times the generator, the reply the plain address
    control = model.CONTROL_SCREEN | model.CONTROL_SEQUENCER
    chip = model.Chip(240, {model.REGISTER_CONTROL: control, model.REGISTER_PERIOD: 6000,
                            model.REGISTER_TX_LIMIT: 3000})
    record = model.TargetRecord(address=0x123456, valid=1, range=300, azimuth=0x1000, reference_time=100)
    packets = [target_packet(100, 0, record)]
    packets.append(model.HostPacket(400, [model.PACKET_BEAM << 12, 0x1000, 0x100, 100]))
    outcome = chip.run([0] * 12000, [0] * 12000, packets)
    assert [(index, message) for _, message, index in outcome.uplinks] == [(0, 0x200000009C416D)]
    assert model.uplink_address(0x123456) == 0x1C2732


def test_confidence_at_exact_half_of_reference():
    # the last preamble pulse sums to 3011, and bit 9 has A = 3010 and B = 1505, just under half
    bits = model.int_to_bits(4, 5) + [0, 0, 0, 0, 1] + [0] * 22
    bits += model.int_to_bits(model.crc24(bits) ^ 0x123456, 24)
    sums, ratios = reply_video(bits, level=301)
    sums = [0 if value == 2 else value for value in sums]
    sums[50 + 90] = 302
    late = 50 + 160 + 20 * 9 + 10
    sums[late:late + 10] = [301] * 5 + [0] * 5
    chip = model.Chip(240, {model.REGISTER_CONTROL: model.CONTROL_DECODER | model.CONTROL_DETAIL})
    outcome = chip.run(sums + [0] * 400, ratios + [0] * 400, [])
    reply = outcome.replies[0]
    assert reply.reference == 3011
    assert reply.confidence == [1] * 9 + [0] + [1] * 46
    assert outcome.reports[0] == 0x10001001
    assert outcome.reports[8 + 9] & 0x3 == 0x1
