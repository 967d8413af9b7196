# Test signal sources and echo path

import math
import random

from lec_model import compress, expand, sat16

SAMPLE_RATE = 8000


def to_int16(value):
    return sat16(math.floor(value + 0.5))


class Silence:

    def sample(self):
        return 0.0


class Noise:

    def __init__(self, seed, rms):
        self.random = random.Random(seed)
        self.rms = rms

    def sample(self):
        return self.random.gauss(0.0, self.rms)


class Tone:

    def __init__(self, frequency, amplitude, phase=0.0):
        self.step = 2.0 * math.pi * frequency / SAMPLE_RATE
        self.amplitude = amplitude
        self.phase = phase

    def sample(self):
        value = self.amplitude * math.sin(self.phase)
        self.phase = math.fmod(self.phase + self.step, 2.0 * math.pi)
        return value


class Speech:

    # Shape bursts as low-pass noise under a syllable envelope
    def __init__(self, seed, rms, talking=True):
        self.random = random.Random(seed)
        self.rms = rms
        self.talking = talking
        self.remaining = self.burst_length()
        self.syllable_length = self.random.randint(600, 1600)
        self.syllable_position = self.random.randint(100, 400)
        self.colored = 0.0
        self.pole = 0.85
        self.drive = math.sqrt(1.0 - self.pole * self.pole)

    def burst_length(self):
        if self.talking:
            return self.random.randint(1200, 3200)
        return self.random.randint(400, 2000)

    def sample(self):
        # Toggle between talk spurts and pauses
        if self.remaining == 0:
            self.talking = not self.talking
            self.remaining = self.burst_length()
        self.remaining -= 1

        self.colored = self.pole * self.colored + self.drive * self.random.gauss(0.0, 1.0)
        if not self.talking:
            return 0.0

        # Shape syllables
        self.syllable_position += 1
        if self.syllable_position >= self.syllable_length:
            self.syllable_position = 0
            self.syllable_length = self.random.randint(600, 1600)
        envelope = math.sin(math.pi * self.syllable_position / self.syllable_length)
        return self.rms * 1.6 * envelope * self.colored


class Alternating:

    # Alternate the sign of a fixed magnitude at every sample
    def __init__(self, amplitude):
        self.amplitude = amplitude
        self.index = 0

    def sample(self):
        value = self.amplitude if self.index % 2 == 0 else -self.amplitude
        self.index += 1
        return float(value)


class Pulses:

    # Give the listed samples {index: value} and silence elsewhere
    def __init__(self, values):
        self.values = values
        self.index = 0

    def sample(self):
        value = self.values.get(self.index, 0)
        self.index += 1
        return float(value)


class EchoPath:

    def __init__(self, delay, gains):
        self.delay = delay
        self.gains = gains
        self.samples = [0] * (delay + len(gains))

    def push(self, x):
        self.samples = [x] + self.samples[:-1]
        return sum(gain * self.samples[self.delay + k] for k, gain in enumerate(self.gains))


class SparseEchoPath:

    # Reflect at scattered delays, each (delay, gain)
    def __init__(self, taps):
        self.taps = taps
        self.samples = [0] * (max(delay for delay, _ in taps) + 1)
        self.position = 0

    def push(self, x):
        self.position = (self.position - 1) % len(self.samples)
        self.samples[self.position] = x
        size = len(self.samples)
        return sum(gain * self.samples[(self.position + delay) % size] for delay, gain in self.taps)


class Burst:

    # Pass the source only for samples first .. last - 1
    def __init__(self, source, first, last):
        self.source = source
        self.first = first
        self.last = last
        self.index = 0

    def sample(self):
        value = self.source.sample()
        self.index += 1
        if self.first <= self.index - 1 < self.last:
            return value
        return 0.0


class LineStimulus:

    def __init__(self, far, near, echo):
        self.far = far
        self.near = near
        self.echo = echo
        self.last_echo = 0.0

    # Build one Rin and Sin byte pair
    def next_bytes(self, alaw):
        rin = compress(to_int16(self.far.sample()), alaw)
        x = expand(rin, alaw)
        self.last_echo = self.echo.push(x)
        sin = compress(to_int16(self.last_echo + self.near.sample()), alaw)
        return rin, sin
