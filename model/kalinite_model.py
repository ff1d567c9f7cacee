# Kalinite-DPD reference model

from collections import deque

STORE_WORDS = 256
SET_WORDS = 16
LOADED_WORDS = 14
QUEUE_DEPTH = 16
CAPTURE_WORDS = 512
CAPTURE_SAMPLES = 2048
STROBE_HOLD = 14
READ_LATENCY = 2

OP_REG_WRITE = 0x1
OP_REG_READ = 0x2
OP_STORE_LOW = 0x3
OP_STORE_WRITE = 0x4
OP_STORE_READ = 0x5
OP_LOAD = 0x6
OP_SWAP = 0x7
OP_CAPTURE = 0x8
OP_READOUT = 0x9
OP_LEARN = 0xA
OP_LEARN_CLEAR = 0xB

STATUS_OK = 0
STATUS_BUSY = 1
STATUS_BAD_OP = 2
STATUS_SET_IN_USE = 3
STATUS_NOT_READY = 4

REG_ID = 0x00
REG_STATUS = 0x01
REG_ERRORS = 0x02
REG_DROPS = 0x03
REG_DELAY = 0x04
REG_LEARN_CTRL = 0x05
REG_WEIGHT = 0x40
LEARN_CTRL_RESET = 0x0026

IDENTITY_WEIGHT = 1 << 20


# Fixed-point helpers

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def usat(value, bits):
    high = (1 << bits) - 1
    return 0 if value < 0 else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def coefficient_index(t, m, k):
    return t * 9 + m * 3 + k


# Coefficient set

class CoefficientSet:
    def __init__(self, fir, poly, gain):
        self.fir = [list(taps) for taps in fir]
        self.poly = [[list(tap) for tap in trib] for trib in poly]
        self.gain = list(gain)

    @classmethod
    def identity(cls):
        poly = [[[0, 0, 0] for _ in range(3)] for _ in range(2)]
        poly[0][0][0] = 4096
        poly[1][0][0] = 4096
        return cls([[1024, 0, 0, 0], [1024, 0, 0, 0]], poly, [1024, 1024])

    @classmethod
    def from_words(cls, words):
        halves = []
        for word in words[:LOADED_WORDS]:
            halves.append(word & 0xFFFF)
            halves.append((word >> 16) & 0xFFFF)
        fir = [[signed(halves[t * 4 + i], 12) for i in range(4)] for t in range(2)]
        coefficients = [signed(h, 16) for h in halves[8:26]]
        poly = [[[coefficients[coefficient_index(t, m, k)] for k in range(3)]
                 for m in range(3)] for t in range(2)]
        gain = [halves[26] & 0xFFF, halves[27] & 0xFFF]
        return cls(fir, poly, gain)

    def to_words(self):
        halves = []
        for t in range(2):
            halves += [h & 0xFFFF for h in self.fir[t]]
        for t in range(2):
            for m in range(3):
                halves += [a & 0xFFFF for a in self.poly[t][m]]
        halves += [g & 0xFFFF for g in self.gain]
        return [halves[2 * w] | (halves[2 * w + 1] << 16) for w in range(LOADED_WORDS)]

    def __eq__(self, other):
        return (self.fir, self.poly, self.gain) == (other.fir, other.poly, other.gain)


IDENTITY_WORDS = CoefficientSet.identity().to_words()


# Sample and code packing

def unpack_samples(samp_data):
    return [[signed(samp_data >> (20 * t + 10 * lane), 10) for lane in range(2)]
            for t in range(2)]


def pack_samples(samples):
    data = 0
    for t in range(2):
        for lane in range(2):
            data |= (samples[t][lane] & 0x3FF) << (20 * t + 10 * lane)
    return data


def unpack_codes(dac_code):
    return [[signed(dac_code >> (16 * t + 8 * lane), 8) for lane in range(2)]
            for t in range(2)]


def pack_codes(codes):
    word = 0
    for t in range(2):
        for lane in range(2):
            word |= (codes[t][lane] & 0xFF) << (16 * t + 8 * lane)
    return word


def command_word(opcode, tag, payload):
    return ((opcode & 0xF) << 36) | ((tag & 0xF) << 32) | (payload & 0xFFFFFFFF)


def reply_header(opcode, tag, status, length):
    return ((opcode & 0xF) << 28) | ((tag & 0xF) << 24) | ((status & 0xF) << 20) | (length & 0x7FF)


# Datapath

def polynomial_tap(xm, sm, a1, a3, a5):
    t = sat(rnd(a5 * sm, 15) + a3, 18)
    u = sat(rnd(t * sm, 15) + a1, 18)
    return sat(rnd(u * xm, 8), 20)


class Datapath:
    def __init__(self, memory_taps):
        self.memory_taps = memory_taps
        self.raw = [[0, 0, 0] for _ in range(2)]
        self.shaped = [[0] * 3 for _ in range(2)]
        self.squared = [[0] * 3 for _ in range(2)]

    def sample(self, t, x_in, coefficients):
        h = coefficients.fir[t]
        raw = self.raw[t]
        acc = h[0] * x_in + h[1] * raw[0] + h[2] * raw[1] + h[3] * raw[2]
        xs = sat(rnd(acc, 8), 12)
        s = rnd(xs * xs, 7)
        self.raw[t] = [x_in, raw[0], raw[1]]
        self.shaped[t] = [xs] + self.shaped[t][:2]
        self.squared[t] = [s] + self.squared[t][:2]

        y = 0
        for m in range(self.memory_taps):
            a1, a3, a5 = coefficients.poly[t][m]
            y += polynomial_tap(self.shaped[t][m], self.squared[t][m], a1, a3, a5)
        y = sat(y, 20)
        return sat(rnd(y * coefficients.gain[t], 18), 8)

    def slot(self, samples, coefficients):
        codes = [[0, 0], [0, 0]]
        for lane in range(2):
            for t in range(2):
                codes[t][lane] = self.sample(t, samples[t][lane], coefficients)
        return codes


# Capture alignment

def capture_align(output_samples, loopback_samples, start, delay, offset):
    """Return (output capture, loopback capture), each [t][0..2047].

    output_samples[t][q] is the dac sample with cnt_dsp index q, and loopback_samples[t][r]
    is the r-th loopback sample after counter synchronization, with cnt_obs index r + offset.
    Indices are unwrapped counts, since the 16-bit wrap of both counters does not change the
    pairing. start is T (a multiple of four) and offset a multiple of four.
    """
    assert start % 4 == 0 and offset % 4 == 0
    first = start + delay
    stream_word = (first & ~3) - offset
    shift = first & 3
    assert stream_word >= 0
    output_capture = [list(output_samples[t][start:start + CAPTURE_SAMPLES]) for t in range(2)]
    loopback_capture = [list(loopback_samples[t][stream_word + shift:stream_word + shift + CAPTURE_SAMPLES])
                        for t in range(2)]
    for t in range(2):
        assert len(output_capture[t]) == CAPTURE_SAMPLES
        assert len(loopback_capture[t]) == CAPTURE_SAMPLES
    return output_capture, loopback_capture


def pack_output_capture(capture):
    words = []
    for w in range(CAPTURE_WORDS):
        word = 0
        for half in range(2):
            n = 4 * w + 2 * half
            code = pack_codes([[capture[t][n], capture[t][n + 1]] for t in range(2)])
            word |= code << (32 * half)
        words.append(word)
    return words


def pack_loopback_capture(capture):
    words = []
    for w in range(CAPTURE_WORDS):
        word = 0
        for t in range(2):
            for i in range(4):
                word |= (capture[t][4 * w + i] & 0xFF) << (32 * t + 8 * i)
        words.append(word)
    return words


# Learner

def identity_weights():
    weights = [[[0, 0, 0] for _ in range(3)] for _ in range(2)]
    weights[0][0][0] = IDENTITY_WEIGHT
    weights[1][0][0] = IDENTITY_WEIGHT
    return weights


def learner_pass(weights, output_capture, loopback_capture, memory_taps, mu, dshift):
    """Run one LMS pass over both tributaries and return the new weights."""
    weights = [[list(tap) for tap in trib] for trib in weights]
    step = 1 << dshift
    for t in range(2):
        w = weights[t]
        lb = loopback_capture[t]
        oc = output_capture[t]
        for n in range(memory_taps - 1, CAPTURE_SAMPLES, step):
            phi = []
            for m in range(memory_taps):
                v = lb[n - m] * 256
                v2 = rnd(v * v, 15)
                v3 = rnd(v2 * v, 15)
                v5 = rnd(v3 * v2, 15)
                phi.append((v, v3, v5))

            total = 0
            for m in range(memory_taps):
                for k in range(3):
                    total += (w[m][k] >> 6) * phi[m][k]
            z = sat(rnd(total, 14), 18)
            e = sat(oc[n] * 256 - z, 18)

            for m in range(memory_taps):
                for k in range(3):
                    w[m][k] = sat(w[m][k] + rnd(e * phi[m][k], 10 + mu), 24)
    return weights


def writeback_coefficients(weights, gains, memory_taps, gain_scaling=True):
    """Return c[0..17] written back for the given weights and 12-bit gains (I, Q)."""
    coefficients = [0] * 18
    for t in range(2):
        g = gains[t]
        g2 = rnd(g * g, 10)
        g4 = usat(rnd(g2 * g2, 10), 17)
        if not gain_scaling:
            g2 = g4 = 1024
        for m in range(memory_taps):
            w = weights[t][m]
            coefficients[coefficient_index(t, m, 0)] = sat(rnd(w[0], 8), 16)
            coefficients[coefficient_index(t, m, 1)] = sat(rnd((w[1] >> 6) * g2, 12), 16)
            coefficients[coefficient_index(t, m, 2)] = sat(rnd((w[2] >> 6) * g4, 12), 16)
    return coefficients


def writeback_words(weights, gain_word, memory_taps, gain_scaling=True):
    gains = [gain_word & 0xFFF, (gain_word >> 16) & 0xFFF]
    coefficients = writeback_coefficients(weights, gains, memory_taps, gain_scaling)
    return {4 + i: (coefficients[2 * i] & 0xFFFF) | ((coefficients[2 * i + 1] & 0xFFFF) << 16)
            for i in range(9)}


# Slice model

class Reply:
    def __init__(self, word, enqueued, ready, readout=None):
        self.word = word
        self.enqueued = enqueued
        self.ready = ready
        self.readout = readout


class KaliniteModel:
    """Slot-by-slot model of kalinite_dpd; cycle k of the model is slot k after reset.

    Reply port timing: a word queued at decode in cycle k may transfer at the end of cycle
    k+1 at the earliest, one word transfers per cycle (stat_ready held at 1), and the queue
    occupancy seen at decode counts every word not transferred by the end of the previous
    cycle. A STORE_READ data word is ready after the 2-cycle read latency. The learner pass
    runs at LEARN decode and its write-back follows at once, so learner and capture timing
    are not cycle-exact; the capture data come from complete_capture.
    """

    def __init__(self, memory_taps=2):
        assert 1 <= memory_taps <= 3
        self.memory_taps = memory_taps
        self.store = [None] * STORE_WORDS
        self.transferred = []
        self.obs_in_reset = True
        self.counters_synced = False
        self.handshake_idle = True
        self.reset()

    # Reset of the clk_dsp domain

    def reset(self):
        self.cycle = 0
        self.datapath = Datapath(self.memory_taps)
        self.shadow = list(IDENTITY_WORDS)
        self.shadow_set = None
        self.active = CoefficientSet.identity()
        self.active_set = None

        self.load_act = False
        self.load_set = 0
        self.load_rd = 0
        self.load_wait = False
        self.load_wait_set = 0
        self.swap_wait = False
        self.swap_first = False
        self.strobe_hold = 0
        self.shadow_writes = []

        self.wb_request = False
        self.wb_request_set = 0
        self.wb_act = False
        self.wb_set = 0
        self.wb_phase = None
        self.wb_gain_due = None
        self.wb_gain_word = None
        self.wb_writes = []

        self.errors = 0
        self.drops = 0
        self.delay = 0
        self.learn_ctrl = LEARN_CTRL_RESET
        self.staging = 0
        self.calibration_valid = False
        self.counters_synced = False

        self.capture_busy = False
        self.capture_valid = False
        self.output_memory = [None] * CAPTURE_WORDS
        self.loopback_memory = [None] * CAPTURE_WORDS
        self.output_capture = None
        self.loopback_capture = None
        self.learner_busy = False
        self.readout_busy = False
        self.readout_stream = deque()

        self.queue = deque()
        self.max_occupancy = 0
        self.events = []
        self.weights = identity_weights()

    # Domain state of the clk_obs side, set by the user of the model

    def set_obs_state(self, in_reset, synced, handshake_idle=True):
        self.obs_in_reset = in_reset
        self.counters_synced = synced and not in_reset
        self.handshake_idle = handshake_idle
        if in_reset or not synced:
            self.calibration_valid = False

    def complete_capture(self, output_capture, loopback_capture):
        assert self.capture_busy
        self.output_capture = [list(c) for c in output_capture]
        self.loopback_capture = [list(c) for c in loopback_capture]
        self.output_memory = pack_output_capture(output_capture)
        self.loopback_memory = pack_loopback_capture(loopback_capture)
        self.capture_busy = False
        self.capture_valid = True

    def abort_capture(self):
        self.capture_busy = False
        self.capture_valid = False
        self.errors |= 1

    # Registers

    def status(self):
        value = 0
        value |= (self.load_act or self.load_wait) << 0
        value |= self.swap_wait << 1
        value |= self.capture_busy << 2
        value |= self.learner_busy << 3
        value |= self.readout_busy << 4
        value |= self.obs_in_reset << 5
        value |= self.counters_synced << 6
        value |= self.calibration_valid << 7
        value |= self.capture_valid << 8
        if self.active_set is not None:
            value |= (1 << 11) | (self.active_set << 12)
        return value

    def read_register(self, address):
        if address == REG_ID:
            return 0x4B40 + self.memory_taps
        if address == REG_STATUS:
            return self.status()
        if address == REG_ERRORS:
            return self.errors
        if address == REG_DROPS:
            return self.drops
        if address == REG_DELAY:
            return self.delay
        if address == REG_LEARN_CTRL:
            return self.learn_ctrl
        if REG_WEIGHT <= address < REG_WEIGHT + 36:
            j = (address - REG_WEIGHT) >> 1
            t, rest = divmod(j, 9)
            m, k = divmod(rest, 3)
            weight = self.weights[t][m][k]
            if address & 1:
                return signed(weight >> 16, 8) & 0xFFFF
            return weight & 0xFFFF
        return 0

    def write_register(self, address, data):
        if address == REG_ERRORS:
            self.errors &= ~data & 0x7
        elif address == REG_DROPS:
            self.drops = 0
        elif address == REG_DELAY:
            self.delay = data & 0xFFF
            self.calibration_valid = True
        elif address == REG_LEARN_CTRL:
            self.learn_ctrl = data & 0x7F

    # Command decode and sequencer step 1

    def _reply_words(self, opcode):
        if opcode in (OP_REG_READ, OP_STORE_READ):
            return 2
        return 1

    def _enqueue(self, word, ready=None, readout=None):
        ready = self.cycle + 1 if ready is None else ready
        self.queue.append(Reply(word, self.cycle, ready, readout))
        self.max_occupancy = max(self.max_occupancy, len(self.queue))

    def _decode(self, data):
        opcode = (data >> 36) & 0xF
        tag = (data >> 32) & 0xF
        payload = data & 0xFFFFFFFF
        port = None

        # Drop a request whose whole reply does not fit
        if QUEUE_DEPTH - len(self.queue) < self._reply_words(opcode):
            self.drops = min(self.drops + 1, 0xFFFF)
            return port

        status = STATUS_OK
        if opcode == OP_REG_WRITE:
            self.write_register(payload >> 24, payload & 0xFFFF)
        elif opcode == OP_REG_READ:
            value = self.read_register(payload >> 24)
            self._enqueue(reply_header(opcode, tag, STATUS_OK, 1))
            self._enqueue(value)
            return port
        elif opcode == OP_STORE_LOW:
            self.staging = payload & 0xFFFF
        elif opcode == OP_STORE_WRITE:
            address = (payload >> 16) & 0xFF
            target = address >> 4
            if (self.load_act and target == self.load_set) or (self.wb_act and target == self.wb_set):
                status = STATUS_SET_IN_USE
            else:
                port = ("write", address, ((payload & 0xFFFF) << 16) | self.staging)
        elif opcode == OP_STORE_READ:
            address = (payload >> 16) & 0xFF
            self._enqueue(reply_header(opcode, tag, STATUS_OK, 1))
            self._enqueue(None, ready=self.cycle + READ_LATENCY + 1)
            return ("read", address, self.queue[-1])
        elif opcode == OP_LOAD:
            if self.load_wait:
                status = STATUS_BUSY
            else:
                self.load_wait = True
                self.load_wait_set = payload & 0xF
                self.swap_first = self.swap_wait
        elif opcode == OP_SWAP:
            if self.swap_wait:
                status = STATUS_BUSY
            else:
                self.swap_wait = True
                self.swap_first = not self.load_wait
        elif opcode == OP_CAPTURE:
            if self.capture_busy or self.learner_busy or self.readout_busy:
                status = STATUS_BUSY
            elif self.obs_in_reset or not self.counters_synced or not self.handshake_idle:
                status = STATUS_NOT_READY
            else:
                self.capture_busy = True
                self.capture_valid = False
        elif opcode == OP_READOUT:
            if self.capture_busy or self.learner_busy or self.readout_busy:
                status = STATUS_BUSY
            else:
                source = (payload >> 31) & 1
                first = (payload >> 16) & 0x1FF
                count = (payload & 0x1FF) + 1
                memory = self.loopback_memory if source else self.output_memory
                stream = []
                for i in range(count):
                    word = memory[(first + i) % CAPTURE_WORDS]
                    stream += [None, None] if word is None else [word & 0xFFFFFFFF, word >> 32]
                self.readout_busy = True
                self._enqueue(reply_header(opcode, tag, STATUS_OK, 2 * count), readout=stream)
                return port
        elif opcode == OP_LEARN:
            if not self.capture_valid:
                status = STATUS_NOT_READY
                self.errors |= 4
            elif self.capture_busy or self.readout_busy or self.learner_busy:
                status = STATUS_BUSY
            else:
                self._learn(payload & 0xF, (payload >> 4) & 1)
        elif opcode == OP_LEARN_CLEAR:
            self.weights = identity_weights()
        else:
            status = STATUS_BAD_OP

        if status != STATUS_OK:
            self.errors |= 2
        self._enqueue(reply_header(opcode, tag, status, 0))
        return port

    def _learn(self, destination, write_back):
        mu = self.learn_ctrl & 0xF
        dshift = (self.learn_ctrl >> 4) & 0x7
        self.weights = learner_pass(self.weights, self.output_capture, self.loopback_capture,
                                    self.memory_taps, mu, dshift)
        if write_back:
            self.learner_busy = True
            self.wb_request = True
            self.wb_request_set = destination

    # Sequencer steps 2 to 6

    def _sequencer(self, port):
        k = self.cycle

        # Issue a waiting swap
        strobe_set = False
        if self.swap_wait and not self.load_act and not (self.load_wait and not self.swap_first):
            self.active = CoefficientSet.from_words(self.shadow)
            self.active_set = self.shadow_set
            self.swap_wait = False
            self.strobe_hold = STROBE_HOLD
            strobe_set = True
            self.events.append((k, "swap", self.active_set))

        # Start a waiting load
        if (self.load_wait and not self.load_act and self.strobe_hold == 0
                and not (self.swap_wait and self.swap_first)
                and not (self.wb_act and self.wb_set == self.load_wait_set)):
            self.load_act = True
            self.load_set = self.load_wait_set
            self.load_rd = 0
            self.load_wait = False
            self.events.append((k, "load start", self.load_set))

        # Start a write-back after the load decision of the same cycle, which the cycle order leaves free
        if self.wb_request and not self.wb_act and not (self.load_act and self.load_set == self.wb_request_set):
            self.wb_act = True
            self.wb_set = self.wb_request_set
            self.wb_phase = "read"

        # Grant the store port
        if port is not None and port[0] == "write":
            self.store[port[1]] = port[2]
        elif port is not None and port[0] == "read":
            port[2].word = self.store[port[1]]
        elif self.load_act and self.load_rd < LOADED_WORDS:
            address = self.load_set * SET_WORDS + self.load_rd
            self.shadow_writes.append((k + READ_LATENCY, self.load_rd, self.store[address]))
            self.load_rd += 1
        elif self.wb_act and self.wb_phase == "read":
            self.wb_gain_word = self.store[self.wb_set * SET_WORDS + 13]
            self.wb_gain_due = k + READ_LATENCY
            self.wb_phase = "wait"
        elif self.wb_act and self.wb_phase == "write":
            word, value = self.wb_writes.pop(0)
            self.store[self.wb_set * SET_WORDS + word] = value
            if not self.wb_writes:
                self.wb_act = False
                self.wb_request = False
                self.wb_phase = None
                self.learner_busy = False

        # Write returning load words into the shadow bank
        due = [entry for entry in self.shadow_writes if entry[0] == k]
        self.shadow_writes = [entry for entry in self.shadow_writes if entry[0] != k]
        for _, word, value in due:
            assert value is not None, "load of an unwritten store word"
            self.shadow[word] = value
            if word == LOADED_WORDS - 1:
                self.load_act = False
                self.shadow_set = self.load_set
                self.events.append((k, "load done", self.load_set))

        # Form the write-back words once the gains have returned
        if self.wb_phase == "wait" and self.wb_gain_due == k:
            assert self.wb_gain_word is not None, "write-back gains unwritten"
            words = writeback_words(self.weights, self.wb_gain_word, self.memory_taps)
            self.wb_writes = sorted(words.items())
            self.wb_phase = "write"

        # Count down the strobe hold
        if self.strobe_hold > 0 and not strobe_set:
            self.strobe_hold -= 1

    # Status port

    def _port(self):
        if self.readout_stream:
            self.transferred.append(self.readout_stream.popleft())
            if not self.readout_stream:
                self.readout_busy = False
            return
        if self.queue and self.queue[0].enqueued < self.cycle and self.queue[0].ready <= self.cycle:
            reply = self.queue.popleft()
            assert reply.word is not None, "reply word unknown"
            self.transferred.append(reply.word)
            if reply.readout is not None:
                self.readout_stream.extend(reply.readout)

    # One slot

    def step(self, samp_type, samp_data):
        """Process the slot of this cycle and return its dac_code."""
        if samp_type:
            samples = [[0, 0], [0, 0]]
        else:
            samples = unpack_samples(samp_data)
        codes = self.datapath.slot(samples, self.active)

        port = self._decode(samp_data) if samp_type else None
        self._sequencer(port)
        self._port()
        self.cycle += 1
        return pack_codes(codes)

    def idle(self, cycles):
        codes = []
        for _ in range(cycles):
            codes.append(self.step(0, 0))
        return codes

    def drain(self, limit=10000):
        """Advance with zero samples until every reply has transferred."""
        for _ in range(limit):
            if not (self.queue or self.readout_stream or self.load_act or self.load_wait
                    or self.swap_wait or self.wb_act):
                return
            self.step(0, 0)
        raise RuntimeError("replies did not drain")
