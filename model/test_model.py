# Reference model tests

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kalinite_model as km


def command(model, opcode, payload=0, tag=0):
    return model.step(1, km.command_word(opcode, tag, payload))


def write_set(model, number, coefficients):
    for w, word in enumerate(coefficients.to_words()):
        command(model, km.OP_STORE_LOW, word & 0xFFFF)
        command(model, km.OP_STORE_WRITE, ((number * 16 + w) << 16) | (word >> 16))


def headers(words):
    replies = []
    i = 0
    while i < len(words):
        header = words[i]
        length = header & 0x7FF
        replies.append((header >> 28, (header >> 20) & 0xF, words[i + 1:i + 1 + length]))
        i += 1 + length
    return replies


def full_range_set():
    rng = random.Random(7)
    poly = [[[rng.randint(-30000, 30000) for _ in range(3)] for _ in range(3)] for _ in range(2)]
    fir = [[rng.randint(-2048, 2047) for _ in range(4)] for _ in range(2)]
    return km.CoefficientSet(fir, poly, [rng.randint(0, 4095), rng.randint(0, 4095)])


def random_set(rng):
    fir = [[rng.randint(600, 1100)] + [rng.randint(-300, 300) for _ in range(3)] for _ in range(2)]
    poly = [[[rng.randint(2000, 5000), rng.randint(-4000, 4000), rng.randint(-4000, 4000)],
             [rng.randint(-2000, 2000), rng.randint(-2000, 2000), rng.randint(-2000, 2000)],
             [rng.randint(-2000, 2000), rng.randint(-2000, 2000), rng.randint(-2000, 2000)]]
            for _ in range(2)]
    return km.CoefficientSet(fir, poly, [rng.randint(500, 1500), rng.randint(500, 1500)])


# Datapath

def test_identity_is_quarter_rounded():
    model = km.KaliniteModel(2)
    rng = random.Random(1)
    for _ in range(2000):
        samples = [[rng.randint(-507, 507) for _ in range(2)] for _ in range(2)]
        codes = km.unpack_codes(model.step(0, km.pack_samples(samples)))
        for t in range(2):
            for lane in range(2):
                assert codes[t][lane] == (samples[t][lane] + 2) >> 2


def test_identity_saturates_at_full_scale():
    model = km.KaliniteModel(2)
    codes = km.unpack_codes(model.step(0, km.pack_samples([[510, 511], [-512, 508]])))
    assert codes == [[127, 127], [-128, 127]]


def test_saturation_in_shaper_and_gain():
    coefficients = km.CoefficientSet.identity()
    coefficients.fir[0] = [2047, 2047, 0, 0]
    coefficients.gain = [4095, 4095]
    datapath = km.Datapath(2)
    datapath.slot([[511, 511], [-512, 100]], coefficients)
    assert datapath.shaped[0][0] == 2047
    codes = datapath.slot([[-512, -512], [3, -3]], coefficients)
    assert datapath.shaped[0][0] == -2048
    assert codes == [[-2, -128], [3, -3]]
    assert km.sat(1 << 20, 20) == (1 << 19) - 1 and km.sat(-(1 << 20), 20) == -(1 << 19)
    assert km.usat(-5, 17) == 0 and km.usat(1 << 18, 17) == (1 << 17) - 1
    assert km.rnd(-3, 1) == -1 and km.rnd(3, 1) == 2


def test_words_round_trip_and_ignored_bits():
    coefficients = full_range_set()
    words = coefficients.to_words()
    words[0] |= 0xF000F000
    words[13] |= 0xF000F000
    assert km.CoefficientSet.from_words(words) == coefficients
    assert km.CoefficientSet.from_words(km.IDENTITY_WORDS) == km.CoefficientSet.identity()


def reference_codes(inputs, sets, memory_taps, recompute_history):
    """Codes of one tributary from the contract formulas, with sets[n] the set of sample n."""
    codes = []
    for n in range(len(inputs)):
        def shaped(i, taps):
            if i < 0:
                return 0
            acc = sum(taps[j] * (inputs[i - j] if i - j >= 0 else 0) for j in range(4))
            return km.sat(km.rnd(acc, 8), 12)

        y = 0
        for m in range(memory_taps):
            taps = sets[n].fir[0] if recompute_history else sets[n - m].fir[0] if n - m >= 0 else None
            xm = shaped(n - m, taps) if taps is not None else 0
            sm = km.rnd(xm * xm, 7)
            y += km.polynomial_tap(xm, sm, *sets[n].poly[0][m])
        codes.append(km.sat(km.rnd(km.sat(y, 20) * sets[n].gain[0], 18), 8))
    return codes


def test_swap_boundary_keeps_history():
    rng = random.Random(3)
    old = random_set(rng)
    new = random_set(rng)
    for memory_taps in (1, 2, 3):
        model = km.KaliniteModel(memory_taps)
        write_set(model, 1, old)
        write_set(model, 2, new)
        command(model, km.OP_LOAD, 1)
        model.idle(20)
        command(model, km.OP_SWAP)
        command(model, km.OP_LOAD, 2)
        model.idle(40)

        inputs = []
        codes = []
        for _ in range(30):
            samples = [[rng.randint(-512, 511) for _ in range(2)] for _ in range(2)]
            inputs += samples[0]
            codes += km.unpack_codes(model.step(0, km.pack_samples(samples)))[0]
        codes += km.unpack_codes(command(model, km.OP_SWAP))[0]
        inputs += [0, 0]
        boundary = len(inputs)
        for _ in range(30):
            samples = [[rng.randint(-512, 511) for _ in range(2)] for _ in range(2)]
            inputs += samples[0]
            codes += km.unpack_codes(model.step(0, km.pack_samples(samples)))[0]

        sets = [old] * boundary + [new] * (len(inputs) - boundary)
        expected = reference_codes(inputs, sets, memory_taps, recompute_history=False)
        recomputed = reference_codes(inputs, sets, memory_taps, recompute_history=True)
        assert codes == expected
        if memory_taps > 1:
            assert expected[boundary] != recomputed[boundary]


# Sequencer

def sequencer_model():
    model = km.KaliniteModel(2)
    rng = random.Random(5)
    for number in range(4):
        write_set(model, number, random_set(rng))
    model.idle(5)
    model.transferred.clear()
    model.events.clear()
    return model


def event_cycles(model, name):
    return [(k, value) for k, event, value in model.events if event == name]


def test_swap_waits_for_load():
    model = sequencer_model()
    start = model.cycle
    command(model, km.OP_LOAD, 1)
    command(model, km.OP_SWAP)
    model.idle(30)
    assert event_cycles(model, "load start") == [(start, 1)]
    assert event_cycles(model, "load done") == [(start + 15, 1)]
    assert event_cycles(model, "swap") == [(start + 16, 1)]
    assert model.status() >> 11 == (1 << 1) | 1


def test_load_waits_for_strobe_hold():
    model = sequencer_model()
    command(model, km.OP_LOAD, 1)
    model.idle(20)
    start = model.cycle
    command(model, km.OP_SWAP)
    model.idle(4)
    command(model, km.OP_LOAD, 2)
    model.idle(30)
    assert event_cycles(model, "swap") == [(start, 1)]
    assert event_cycles(model, "load start")[-1] == (start + 15, 2)


def test_second_waiting_load_and_swap_refused():
    model = sequencer_model()
    start = model.cycle
    command(model, km.OP_LOAD, 1, tag=1)
    command(model, km.OP_LOAD, 2, tag=2)
    command(model, km.OP_LOAD, 3, tag=3)
    command(model, km.OP_SWAP, tag=4)
    command(model, km.OP_SWAP, tag=5)
    model.drain()
    model.idle(5)
    statuses = [(op, status) for op, status, _ in headers(model.transferred)]
    assert statuses == [(6, 0), (6, 0), (6, 1), (7, 0), (7, 1)]
    assert event_cycles(model, "load start") == [(start, 1), (start + 16, 2)]
    assert event_cycles(model, "swap") == [(start + 32, 2)]
    assert model.errors & 2


def test_store_write_steals_port_and_same_set_refused():
    model = sequencer_model()
    start = model.cycle
    command(model, km.OP_LOAD, 1)
    command(model, km.OP_STORE_LOW, 0x1111)
    command(model, km.OP_STORE_WRITE, ((3 * 16 + 2) << 16) | 0x2222)
    command(model, km.OP_STORE_WRITE, ((1 * 16 + 2) << 16) | 0x2222)
    model.drain()
    assert event_cycles(model, "load done") == [(start + 16, 1)]
    assert model.store[3 * 16 + 2] == 0x22221111
    statuses = [(op, status) for op, status, _ in headers(model.transferred)]
    assert statuses == [(6, 0), (3, 0), (4, 0), (4, km.STATUS_SET_IN_USE)]


def test_drop_keeps_replies_whole():
    model = km.KaliniteModel(2)
    for i in range(40):
        command(model, km.OP_REG_READ, km.REG_ID << 24, tag=i)
    model.drain()
    replies = headers(model.transferred)
    assert all(op == 2 and data == [0x4B42] for op, _, data in replies)
    assert model.drops == 40 - len(replies) > 0
    assert model.max_occupancy <= km.QUEUE_DEPTH


# Capture and learner

def test_capture_alignment():
    output = [[q for q in range(6000)], [-q for q in range(6000)]]
    offset = 12
    loopback = [[r + offset + 1000 for r in range(6000)], [-(r + offset) for r in range(6000)]]
    for delay in (0, 1, 2, 3, 45):
        oc, lb = km.capture_align(output, loopback, 256, delay, offset)
        assert oc[0][0] == 256 and oc[0][-1] == 256 + 2047
        assert lb[0][0] == 256 + delay + 1000 and lb[1][5] == -(256 + delay + 5)


def test_learner_identity_is_fixed_point():
    rng = random.Random(9)
    capture = [[rng.randint(-100, 100) for _ in range(km.CAPTURE_SAMPLES)] for _ in range(2)]
    weights = km.learner_pass(km.identity_weights(), capture, capture, 2, 6, 2)
    assert weights == km.identity_weights()


def test_writeback_gain_scaling():
    weights = km.identity_weights()
    weights[0][0][1] = 209715
    weights[0][0][2] = 104858
    weights[1][1][1] = -209715
    half = km.writeback_coefficients(weights, [512, 4095], 2)
    assert half[km.coefficient_index(0, 0, 0)] == 4096
    assert half[km.coefficient_index(0, 0, 1)] == 205
    assert half[km.coefficient_index(0, 0, 2)] == 26
    assert half[km.coefficient_index(1, 1, 1)] == km.sat(km.rnd((-209715 >> 6) * 16376, 12), 16)
    unscaled = km.writeback_coefficients(weights, [512, 4095], 2, gain_scaling=False)
    assert unscaled[km.coefficient_index(0, 0, 1)] == 819
    one_tap = km.writeback_coefficients(weights, [512, 512], 1)
    assert one_tap[km.coefficient_index(1, 1, 1)] == 0


def test_learn_writes_back_through_store():
    model = km.KaliniteModel(2)
    model.set_obs_state(in_reset=False, synced=True)
    coefficients = km.CoefficientSet.identity()
    coefficients.gain = [512, 1024]
    write_set(model, 6, coefficients)
    command(model, km.OP_CAPTURE)
    rng = random.Random(11)
    oc = [[rng.randint(-60, 60) for _ in range(km.CAPTURE_SAMPLES)] for _ in range(2)]
    lb = [[km.sat(x + (x * x * x >> 12), 8) for x in trib] for trib in oc]
    model.complete_capture(oc, lb)
    command(model, km.OP_LEARN, 6 | 1 << 4)
    assert model.learner_busy
    model.idle(30)
    assert not model.learner_busy
    expected = km.writeback_words(model.weights, model.store[6 * 16 + 13], 2)
    for w, word in expected.items():
        assert model.store[6 * 16 + w] == word
    assert model.weights != km.identity_weights()


def test_readout_order_and_wrap():
    model = km.KaliniteModel(2)
    model.set_obs_state(in_reset=False, synced=True)
    command(model, km.OP_CAPTURE, tag=1)
    command(model, km.OP_READOUT, tag=2)
    oc = [[(n * 7) % 256 - 128 for n in range(km.CAPTURE_SAMPLES)], [(n * 3) % 256 - 128 for n in range(km.CAPTURE_SAMPLES)]]
    lb = [[(n * 5) % 256 - 128 for n in range(km.CAPTURE_SAMPLES)], [(n * 11) % 256 - 128 for n in range(km.CAPTURE_SAMPLES)]]
    model.complete_capture(oc, lb)
    command(model, km.OP_LEARN, 0, tag=3)
    command(model, km.OP_READOUT, (1 << 31) | (510 << 16) | 3, tag=4)
    command(model, km.OP_CAPTURE, tag=5)
    model.drain()
    replies = headers(model.transferred)
    assert [(op, status) for op, status, _ in replies] == [(8, 0), (9, 1), (10, 0), (9, 0), (8, 1)]
    words = km.pack_loopback_capture(lb)
    expected = []
    for w in (510, 511, 0, 1):
        expected += [words[w] & 0xFFFFFFFF, words[w] >> 32]
    assert replies[3][2] == expected
    assert expected[0] & 0xFF == lb[0][2040] & 0xFF and expected[1] & 0xFF == lb[1][2040] & 0xFF


# Two memory taps

def test_two_tap_swap_case_covers_history():
    import gen_cases
    case, _ = gen_cases.build_swap(random.Random("swap-%d" % gen_cases.SEED))
    codes, _ = gen_cases.run_case(case, 2)
    differing, swaps = gen_cases.history_boundaries(case, 2, codes)
    assert 0 < differing <= swaps
    one_tap_codes, _ = gen_cases.run_case(case, 1)
    assert gen_cases.history_boundaries(case, 1, one_tap_codes)[0] == 0


def test_two_tap_learner_fits_loop_memory():
    rng = random.Random(13)
    oc = [[rng.randint(-60, 60) for _ in range(km.CAPTURE_SAMPLES)] for _ in range(2)]
    lb = [[km.sat(x - (previous >> 3), 8) for x, previous in zip(trib, [0] + trib[:-1])] for trib in oc]
    weights = km.identity_weights()
    for _ in range(4):
        weights = km.learner_pass(weights, oc, lb, 2, 0, 2)
    for t in range(2):
        assert all(weights[t][2][k] == 0 for k in range(3))
        assert 0.09 < weights[t][1][0] / km.IDENTITY_WEIGHT < 0.16
    coefficients = km.writeback_coefficients(weights, [1024, 1024], 2)
    assert coefficients[km.coefficient_index(0, 1, 0)] == km.sat(km.rnd(weights[0][1][0], 8), 16) > 0
    one_tap = km.learner_pass(km.identity_weights(), oc, lb, 1, 0, 2)
    assert all(one_tap[t][m][k] == 0 for t in range(2) for m in (1, 2) for k in range(3))


def test_id_register_follows_memory_taps():
    for memory_taps in (1, 2, 3):
        model = km.KaliniteModel(memory_taps)
        command(model, km.OP_REG_READ, km.REG_ID << 24)
        model.drain()
        assert headers(model.transferred)[0][2] == [0x4B40 + memory_taps]
