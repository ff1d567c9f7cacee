# Loopback modulator models

import math

# Wiener PA model of the FPGA Volterra series PA pre-distorter paper (SDR 04), section 3, Figure 5, equations 10 to 14
NUMERATOR = (1.0, 0.0, 0.5)
DENOMINATOR = (1.0, -0.2)
DC_GAIN = sum(NUMERATOR) / sum(DENOMINATOR)
B1 = 1.0108
B3 = 0.0879
B5 = -1.0992

# Keep the drive below the turnover of F (near v = 0.67), so full-scale codes give at most 0.89
INPUT_SCALE = 0.6


def to_code(value):
    code = math.floor(value * 128.0 + 0.5)
    return max(-128, min(127, code))


class WienerModulator:
    """H(z) = (1 + 0.5 z^-2) / (1 - 0.2 z^-1) scaled to DC gain 1, then F(v) = b1 v + b3 v^3 + b5 v^5.

    The drive into F is INPUT_SCALE times the filtered code value (code / 128), and the output
    is divided by INPUT_SCALE * b1, so the small-signal gain from DAC code to loopback code is 1.
    """

    def __init__(self, input_scale=INPUT_SCALE):
        self.input_scale = input_scale
        self.inputs = [0.0, 0.0]
        self.previous = 0.0

    def filter(self, x):
        v = (NUMERATOR[0] * x + NUMERATOR[1] * self.inputs[0] + NUMERATOR[2] * self.inputs[1]) / DC_GAIN
        v -= DENOMINATOR[1] * self.previous
        self.inputs = [x, self.inputs[0]]
        self.previous = v
        return v

    def sample(self, code):
        v = self.input_scale * self.filter(code / 128.0)
        y = B1 * v + B3 * v ** 3 + B5 * v ** 5
        return to_code(y / (self.input_scale * B1))

    def run(self, codes):
        return [self.sample(code) for code in codes]


class CubicModulator:
    """Memoryless z = y - 0.2 y^3 on the code value y = code / 128."""

    def __init__(self, cubic=0.2):
        self.cubic = cubic

    def sample(self, code):
        y = code / 128.0
        return to_code(y - self.cubic * y ** 3)

    def run(self, codes):
        return [self.sample(code) for code in codes]
