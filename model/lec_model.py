# Kupa-LEC reference model

from dataclasses import dataclass

# Sizes and constants
CHANNELS = 32
SLOTS = 32
TAPS = 1024
DELTA = 328
REG_D = 512
HANG = 240
LFSR_SEED = 0xACE1
LFSR_TAPS = 0xB400
IDLE_MULAW = 0xFF
IDLE_ALAW = 0xD5

# Constants that follow from the tail length: REG_D, and the longest normal and initializing passes in CLK cycles
TAIL_CONSTANTS = {
    1024: (REG_D, 340, 80),
    512: (REG_D // 2, 212, 48),
}

# Register map
ADDR_ID = 0x00
ADDR_CTRL = 0x01
ADDR_STATUS = 0x02
ADDR_IRQ_EN = 0x03
ADDR_OVERRUN_COUNT = 0x04
ADDR_MU = 0x05
ADDR_PASS_CYCLES = 0x06
ADDR_PASS_COUNT = 0x07
ADDR_CHAN_CTRL = 0x20
ADDR_CHAN_STATUS = 0x40
ADDR_CHIP_RESET = 0x80
ID_VALUE = 0x4C45
MU_RESET = 0x4000
CORE_RESET_CYCLES = 16

# Event frame used for writes before the first fsync
FRAME_BEFORE_START = 0xFFFE


class ModelError(Exception):
    pass


def sat16(value):
    if value < -32768:
        return -32768
    if value > 32767:
        return 32767
    return value


def abs16(value):
    return min(abs(value), 32767)


def msb(value):
    return value.bit_length() - 1


# G.711 expand
def mulaw_expand(byte):
    u = ~byte & 0xFF
    t = ((u & 0x0F) << 3) + 0x84
    t = t << ((u & 0x70) >> 4)
    return (0x84 - t) if (u & 0x80) else (t - 0x84)


def alaw_expand(byte):
    a = byte ^ 0x55
    t = (a & 0x0F) << 4
    segment = (a & 0x70) >> 4
    if segment == 0:
        t = t + 8
    elif segment == 1:
        t = t + 0x108
    else:
        t = (t + 0x108) << (segment - 1)
    return t if (a & 0x80) else -t


# G.711 compress
MULAW_SEGMENT_ENDS = (0x3F, 0x7F, 0xFF, 0x1FF, 0x3FF, 0x7FF, 0xFFF, 0x1FFF)
ALAW_SEGMENT_ENDS = (0x1F, 0x3F, 0x7F, 0xFF, 0x1FF, 0x3FF, 0x7FF, 0xFFF)


def find_segment(value, ends):
    for segment, end in enumerate(ends):
        if value <= end:
            return segment
    return 8


def mulaw_compress(linear):
    p = linear >> 2
    if p < 0:
        p = -p
        mask = 0x7F
    else:
        mask = 0xFF
    if p > 8159:
        p = 8159
    p = p + 0x21
    segment = find_segment(p, MULAW_SEGMENT_ENDS)
    if segment >= 8:
        return 0x7F ^ mask
    return ((segment << 4) | ((p >> (segment + 1)) & 0x0F)) ^ mask


def alaw_compress(linear):
    p = linear >> 3
    if p >= 0:
        mask = 0xD5
    else:
        mask = 0x55
        p = -p - 1
    segment = find_segment(p, ALAW_SEGMENT_ENDS)
    if segment >= 8:
        return 0x7F ^ mask
    mantissa = (p >> 1) if segment < 2 else (p >> segment)
    return ((segment << 4) | (mantissa & 0x0F)) ^ mask


def expand(byte, alaw):
    return alaw_expand(byte) if alaw else mulaw_expand(byte)


def compress(linear, alaw):
    return alaw_compress(linear) if alaw else mulaw_compress(linear)


def idle_code(alaw):
    return IDLE_ALAW if alaw else IDLE_MULAW


@dataclass
class PassRecord:
    frame: int
    channel: int
    x: int
    s: int
    yhat: int
    e: int
    out: int
    adapt: bool
    double_talk: bool
    nlp_active: bool
    sout: int
    rout: int


class Channel:

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.regularizer = TAIL_CONSTANTS[taps][0]
        self.initialize(False)

    def initialize(self, alaw):
        self.coefficients = [0] * self.taps
        self.history = [0] * self.taps
        self.step = 0
        self.step_shift = 0
        self.wmax = 0
        self.level_far = 0
        self.level_near = 0
        self.level_error = 0
        self.level_noise = 0
        self.hangover = 0
        self.lfsr = LFSR_SEED
        self.head = 0
        self.pending_sout = idle_code(alaw)
        self.pending_rout = idle_code(alaw)
        self.double_talk = False
        self.nlp_active = False

    def normal_pass(self, rin, sin, alaw, freeze, nlp_enable, mu):
        x = expand(rin, alaw)
        s = expand(sin, alaw)

        # Set gain scale and floor
        largest = max(DELTA, self.wmax)
        gain_shift = 14 - msb(largest)
        floor = largest >> 7

        # Build filter samples x(n) .. x(n-taps+1)
        taps = self.taps
        update_samples = self.history
        filter_samples = [x] + update_samples[:taps - 1]

        # Update taps
        step = self.step
        shift = self.step_shift
        rounding = (1 << (shift - 1)) if shift >= 1 else 0
        coefficients = self.coefficients
        new_coefficients = [0] * taps
        D = 0
        for i in range(taps):
            w = coefficients[i]
            xu = update_samples[i]
            a = 32767 if w == -32768 else abs(w)
            g = (a if a > floor else floor) << gain_shift
            t1 = (g * xu) >> 7
            D += (t1 * xu) >> 16
            if shift:
                w = w + ((t1 * step + rounding) >> shift)
                if w > 32767:
                    w = 32767
                elif w < -32768:
                    w = -32768
            new_coefficients[i] = w

        # Filter with the updated taps
        Y = sum(w * xf for w, xf in zip(new_coefficients, filter_samples))
        wmax_new = min(32767, max(max(new_coefficients), -min(new_coefficients)))
        xmax = min(32767, max(max(filter_samples), -min(filter_samples)))

        # Form the error
        yhat = sat16((Y + 16384) >> 15)
        e = sat16(s - yhat)

        # Track levels
        self.level_far = self.level_far + ((abs16(x) - self.level_far) >> 5)
        self.level_near = self.level_near + ((abs16(s) - self.level_near) >> 5)
        self.level_error = self.level_error + ((abs16(e) - self.level_error) >> 5)
        if self.level_near < self.level_noise:
            self.level_noise = self.level_near
        else:
            self.level_noise = min(self.level_noise + 1, 32767)

        # Detect double talk (Geigel with hangover)
        if abs16(s) >= (xmax >> 1):
            self.hangover = HANG
        elif self.hangover > 0:
            self.hangover = self.hangover - 1
        double_talk = self.hangover != 0
        adapt = (not freeze) and (not double_talk)

        # Normalize the step for the next pass
        Dt = D + self.regularizer
        k = msb(Dt)
        Dn = (Dt >> (k - 15)) if k >= 15 else (Dt << (15 - k))
        num = (mu * e) >> 15
        q = (abs(num) << 15) // Dn
        if adapt:
            self.step = -q if num < 0 else q
            self.step_shift = min(k + 1, 39)
        else:
            self.step = 0
            self.step_shift = 0

        # Generate comfort noise
        lfsr = self.lfsr
        for _ in range(16):
            lsb = lfsr & 1
            lfsr = lfsr >> 1
            if lsb:
                lfsr = lfsr ^ LFSR_TAPS
        self.lfsr = lfsr
        noise = lfsr - 0x10000 if lfsr & 0x8000 else lfsr
        comfort = sat16((noise * self.level_noise) >> 14)

        # Decide nonlinear processing
        nlp_active = (nlp_enable and not double_talk and self.level_far >= 64
                      and (self.level_error << 3) < self.level_far)
        out = comfort if nlp_active else e

        # Store results
        self.coefficients = new_coefficients
        self.history = filter_samples
        self.head = (self.head - 1) & 0xFF
        self.wmax = wmax_new
        self.pending_sout = compress(out, alaw)
        self.pending_rout = rin
        self.double_talk = double_talk
        self.nlp_active = bool(nlp_active)
        return PassRecord(-1, -1, x, s, yhat, e, out, adapt, double_talk, bool(nlp_active),
                          self.pending_sout, rin)


@dataclass
class QueuedPass:
    channel: int
    initializing: bool
    rin: int
    sin: int
    frame: int
    queued_at: int
    start: int = 0
    end: int = 0
    alaw: bool = False
    freeze: bool = False
    nlp_enable: bool = False
    mu: int = 0
    disabled: bool = False


class Chip:

    # Tail length of a chip built without one, which a generator may set once for a whole run
    default_taps = TAPS

    def __init__(self, cycles_per_slot=352, normal_pass_cycles=None, init_pass_cycles=None, keep_log=False,
                 strict=True, taps=None):
        self.taps = taps or Chip.default_taps
        _, longest_pass, init_pass = TAIL_CONSTANTS[self.taps]
        self.cycles_per_slot = cycles_per_slot
        self.strict = strict
        self.normal_pass_cycles = normal_pass_cycles or longest_pass
        self.init_pass_cycles = init_pass_cycles or init_pass
        self.channels = [Channel(self.taps) for _ in range(CHANNELS)]
        self.log = [] if keep_log else None
        self.time = -cycles_per_slot
        self.chip_reset(-1)

    # Chip reset
    def chip_reset(self, frame):
        self.tdm_reset = False
        self.core_reset_end = self.time
        self.status_overrun = 0
        self.irq_enable = 0
        self.overrun_count = 0
        self.mu = MU_RESET
        self.pass_cycles = 0
        self.pass_count = 0
        self.chan_ctrl = [0] * CHANNELS
        self.initialized = [False] * CHANNELS
        self.status_double_talk = [False] * CHANNELS
        self.status_nlp_active = [False] * CHANNELS
        self.queue = []
        self.running = None
        self.sequencer_free = self.time
        self.hold = [None] * SLOTS
        self.free = set()
        self.resume_frame = frame + 1
        self.last_reset_slot = None

    # Core reset
    def core_reset(self, frame, slot):
        self.running = None
        self.queue = []
        self.initialized = [False] * CHANNELS
        self.hold = [None] * SLOTS
        self.core_reset_end = self.time + CORE_RESET_CYCLES
        self.sequencer_free = self.core_reset_end
        self.resume_frame = max(self.resume_frame, frame + 1)
        for offset in range(3):
            position = frame * SLOTS + slot + offset
            self.free.add((position // SLOTS, position % SLOTS))

    # Channel control fields
    def enabled(self, channel):
        return bool(self.chan_ctrl[channel] & 1)

    def alaw(self, channel):
        return bool(self.chan_ctrl[channel] & 2)

    def freeze(self, channel):
        return bool(self.chan_ctrl[channel] & 4)

    def nlp_enable(self, channel):
        return bool(self.chan_ctrl[channel] & 8)

    # Register read
    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CTRL:
            core_reset_active = 1 if self.time < self.core_reset_end else 0
            return (int(self.tdm_reset) << 1) | core_reset_active
        if address == ADDR_STATUS:
            return self.status_overrun
        if address == ADDR_IRQ_EN:
            return self.irq_enable
        if address == ADDR_OVERRUN_COUNT:
            return self.overrun_count
        if address == ADDR_MU:
            return self.mu
        if address == ADDR_PASS_CYCLES:
            return self.pass_cycles
        if address == ADDR_PASS_COUNT:
            return self.pass_count
        if ADDR_CHAN_CTRL <= address < ADDR_CHAN_CTRL + CHANNELS:
            return self.chan_ctrl[address - ADDR_CHAN_CTRL]
        if ADDR_CHAN_STATUS <= address < ADDR_CHAN_STATUS + CHANNELS:
            channel = address - ADDR_CHAN_STATUS
            return (int(self.initialized[channel]) | (int(self.status_double_talk[channel]) << 1)
                    | (int(self.status_nlp_active[channel]) << 2))
        return 0

    def irq_n(self):
        return 0 if (self.status_overrun and self.irq_enable) else 1

    # Register write
    def write(self, address, data, frame, slot):
        data = data & 0xFFFF
        if address == ADDR_CTRL:
            self.set_tdm_reset(bool(data & 2), frame, slot)
            if data & 1:
                self.core_reset(frame, slot)
        elif address == ADDR_STATUS:
            if data & 1:
                self.status_overrun = 0
        elif address == ADDR_IRQ_EN:
            self.irq_enable = data & 1
        elif address == ADDR_OVERRUN_COUNT:
            self.overrun_count = 0
        elif address == ADDR_MU:
            self.mu = data & 0x7FFF
        elif address == ADDR_PASS_CYCLES:
            self.pass_cycles = 0
        elif address == ADDR_PASS_COUNT:
            self.pass_count = 0
        elif ADDR_CHAN_CTRL <= address < ADDR_CHAN_CTRL + CHANNELS:
            self.write_chan_ctrl(address - ADDR_CHAN_CTRL, data & 0xF)

    # Strict mode refuses the cases that the specification leaves open
    def unspecified(self, message):
        if self.strict:
            raise ModelError(message)

    def write_chan_ctrl(self, channel, value):
        was_enabled = self.enabled(channel)
        self.chan_ctrl[channel] = value
        if was_enabled and not value & 1:
            self.initialized[channel] = False
            self.queue = [entry for entry in self.queue if entry.channel != channel]
            if self.running is not None and self.running.channel == channel:
                self.unspecified("channel %d disabled during its own pass" % channel)
                self.running.disabled = True

    # TDM reset level
    def set_tdm_reset(self, level, frame, slot):
        if level and not self.tdm_reset:
            self.hold = [None] * SLOTS
            self.free.add((frame, slot))
            self.resume_frame = 1 << 30
            if frame >= 0 and self.enabled(slot):
                self.unspecified("TDM reset in slot %d of an enabled channel, whose arrival is free" % slot)
        if self.tdm_reset and not level:
            self.resume_frame = frame + 1
        self.tdm_reset = level

    # Sequencer
    def advance(self, time):
        while True:
            if self.running is not None and self.running.end <= time:
                self.finish(self.running)
                self.running = None
                continue
            if self.running is None and self.queue:
                entry = self.queue[0]
                start = max(entry.queued_at, self.sequencer_free)
                if start <= time:
                    self.queue.pop(0)
                    self.start(entry, start)
                    continue
            break

    def start(self, entry, start):
        entry.start = start
        entry.alaw = self.alaw(entry.channel)
        entry.freeze = self.freeze(entry.channel)
        entry.nlp_enable = self.nlp_enable(entry.channel)
        entry.mu = self.mu
        cycles = self.init_pass_cycles if entry.initializing else self.normal_pass_cycles
        entry.end = start + cycles
        self.running = entry

    def finish(self, entry):
        channel = self.channels[entry.channel]
        cycles = entry.end - entry.start
        self.pass_cycles = max(self.pass_cycles, cycles)
        self.sequencer_free = entry.end
        if entry.initializing:
            channel.initialize(entry.alaw)
            if not entry.disabled:
                self.initialized[entry.channel] = True
            return
        record = channel.normal_pass(entry.rin, entry.sin, entry.alaw, entry.freeze,
                                     entry.nlp_enable, entry.mu)
        self.pass_count = (self.pass_count + 1) & 0xFFFF
        self.status_double_talk[entry.channel] = record.double_talk
        self.status_nlp_active[entry.channel] = record.nlp_active
        if self.log is not None:
            record.frame = entry.frame
            record.channel = entry.channel
            self.log.append(record)

    # Arrival and pending read
    def arrival(self, frame, slot, rin, sin):
        if frame < self.resume_frame:
            return
        channel = slot
        if self.enabled(channel):
            if any(entry.channel == channel for entry in self.queue):
                self.overrun_count = min(self.overrun_count + 1, 0xFFFF)
                self.status_overrun = 1
            else:
                initializing = not self.initialized[channel]
                self.queue.append(QueuedPass(channel, initializing, rin, sin, frame, self.time))

        target = (slot + 2) % SLOTS
        if self.enabled(target) and self.initialized[target]:
            state = self.channels[target]
            self.hold[target] = (state.pending_sout, state.pending_rout)
        else:
            code = idle_code(self.alaw(target))
            self.hold[target] = (code, code)

    # Configuration before the first frame
    def configure(self, address, data):
        if address == ADDR_CHIP_RESET:
            self.chip_reset(-1)
            self.resume_frame = 0
        else:
            self.write(address, data, -1, 0)

    # One timeslot
    def slot(self, frame, slot, rin, sin, event=None):
        start = (frame * SLOTS + slot) * self.cycles_per_slot

        # Send held bytes
        held = self.hold[slot]
        self.hold[slot] = None
        sout, rout = held if held is not None else (0xFF, 0xFF)

        # Apply the mid-slot event
        if event is not None:
            self.time = start + self.cycles_per_slot // 2
            self.advance(self.time)
            address, data = event
            if self.last_reset_slot == (frame, slot - 1):
                self.unspecified("event in the slot after a chip reset may land while rst_n is low")
            if address == ADDR_CHIP_RESET:
                if slot == SLOTS - 1:
                    self.unspecified("chip reset in slot 31 may end in the next frame")
                self.chip_reset(frame)
                self.free.add((frame, slot))
                self.last_reset_slot = (frame, slot)
            else:
                self.write(address, data, frame, slot)

        mask = 0 if (frame, slot) in self.free else 3
        self.free.discard((frame, slot))

        # Take the arrival at the end of the slot
        self.time = start + self.cycles_per_slot
        self.advance(self.time)
        self.arrival(frame, slot, rin, sin)
        self.advance(self.time)
        return sout, rout, mask
