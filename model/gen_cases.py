#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import sys

from lec_model import (ADDR_CHAN_CTRL, ADDR_CHAN_STATUS, ADDR_CHIP_RESET, ADDR_CTRL, ADDR_MU, CHANNELS,
                       FRAME_BEFORE_START, SLOTS, TAPS, Chip)
from signals import (Alternating, Burst, EchoPath, LineStimulus, Noise, Pulses, Silence, SparseEchoPath, Speech,
                     Tone)

# Channel control bits
ENABLE = 1
ALAW = 2
FREEZE = 4
NLP_EN = 8

# Echo paths seen from Rin (sample delay, tap gains)
# Keep the bulk delays short, because a case gives each channel only one sample per frame.
STRONG_ECHO = (0, (0.5, -0.3, 0.1))
MODERATE_ECHO = (0, (0.3, -0.1, 0.05))
DELAYED_ECHO = (2, (0.25, 0.1, -0.05))
WEAK_ECHO = (1, (0.02,))

# Long echo path of the chain case by tail length, with a reflection in every lane and one at the oldest tap
CHAIN_ECHO = {
    1024: ((100, 0.08), (300, -0.12), (600, 0.25), (1000, 0.1), (1023, -0.1)),
    512: ((50, 0.08), (150, -0.12), (300, 0.25), (500, 0.1), (511, -0.1)),
}

# Chain case by tail length: frames, the near-end burst's first and last frame, and the last double-talk frame
CHAIN_TIMING = {
    1024: (1100, 350, 389, 623),
    512: (600, 175, 214, 452),
}

# Echo paths at the end of the 64 ms window and across it, the second with a reflection 2.5 ms past the oldest tap
WINDOW_END_ECHO = ((480, 0.1), (496, -0.25), (511, 0.1))
WINDOW_BEYOND_ECHO = ((480, 0.1), (496, -0.25), (532, 0.15))
WINDOW_END_FRAMES = 1400
WINDOW_BEYOND_FRAMES = 1200
WINDOW_CHANNEL = 9
WINDOW_MEASURED = 256
WINDOW_CONVERGED = 20.0
WINDOW_MARGIN = 2.0

# Geigel case: near-end samples 16 below and exactly at half the far-end peak, so that a peak taken even 32 low
# turns the first into double talk
GEIGEL_PEAK = 1008
GEIGEL_BELOW = 488
GEIGEL_FRAME = 3

# Status bits of CHAN_STATUS
INITIALIZED = 1
DOUBLE_TALK = 2
NLP_ACTIVE = 4

# CLK cycles per timeslot at the nominal BCLK and at the chain case's BCLK (8 times faster)
SLOT_CYCLES = 352
FAST_SLOT_CYCLES = 44


class Case:

    def __init__(self, name, frames, summary, slot_cycles=SLOT_CYCLES):
        self.name = name
        self.frames = frames
        self.summary = summary
        self.slot_cycles = slot_cycles
        self.setup = []
        self.events = {}
        self.stimulus = {}

    def before_start(self, address, data):
        self.setup.append((address, data))

    def at(self, frame, slot, address, data):
        if (frame, slot) in self.events:
            raise ValueError("%s: two events in frame %d slot %d" % (self.name, frame, slot))
        self.events[(frame, slot)] = (address, data)


# Pick a line stimulus by kind
def line(kind, seed):
    if kind == "speech":
        return LineStimulus(Speech(seed, 4000), Silence(), EchoPath(*MODERATE_ECHO))
    if kind == "tone":
        return LineStimulus(Tone(300 + seed % 1700, 9000, seed % 7), Silence(), EchoPath(*DELAYED_ECHO))
    if kind == "noise":
        return LineStimulus(Noise(seed, 6000), Silence(), EchoPath(*MODERATE_ECHO))
    if kind == "weak":
        return LineStimulus(Noise(seed, 8000), Noise(seed + 1, 120), EchoPath(*WEAK_ECHO))
    if kind == "double_talk":
        return LineStimulus(Speech(seed, 3000), Speech(seed + 1, 6000), EchoPath(*MODERATE_ECHO))
    if kind == "full_scale":
        return LineStimulus(Noise(seed, 24000), Noise(seed + 1, 2000), EchoPath(*STRONG_ECHO))
    if kind == "near_only":
        return LineStimulus(Silence(), Noise(seed, 1500), EchoPath(*MODERATE_ECHO))
    if kind == "strong":
        return LineStimulus(Speech(seed, 5000), Silence(), EchoPath(*STRONG_ECHO))
    raise ValueError(kind)


KINDS = ("speech", "tone", "noise", "weak", "double_talk", "full_scale", "near_only", "strong")


def traffic(case, seed):
    for channel in range(CHANNELS):
        case.stimulus[channel] = line(KINDS[channel % len(KINDS)], seed + 101 * channel)


def mixed_setting(channel):
    value = ENABLE
    if channel % 3 == 1:
        value |= ALAW
    if channel % 8 == 3 or channel % 5 == 2:
        value |= NLP_EN
    if channel in (10, 26):
        value |= FREEZE
    return value


# Case list
def case_workload():
    case = Case("workload", 6, "All 32 channels enabled from the start with mixed laws, NLP on some channels "
                "and FREEZE on two adapting channels, carrying speech, tones, noise, double talk and full-scale signals "
                "through echo paths. Normal passes run in frames 1 to 5, results are sent in frames 2 to 5. "
                "Channel 19 also has FREEZE, so its NLP stays active to the end and sends comfort noise scaled "
                "by its near-end background noise level.")
    for channel in range(CHANNELS):
        setting = mixed_setting(channel)
        if channel == 19:
            setting |= FREEZE
        case.before_start(ADDR_CHAN_CTRL + channel, setting)
    traffic(case, 1000)
    return case


def case_idle():
    case = Case("idle", 4, "Every channel disabled while traffic runs on both inputs. Channels 3, 9, 17 and 30 "
                "have ALAW set before the start and channel 14 gets it in frame 0, so they send the A-law "
                "idle code. This run also gives the activity for the idle power figure.")
    for channel in (3, 9, 17, 30):
        case.before_start(ADDR_CHAN_CTRL + channel, ALAW)
    case.at(0, 12, ADDR_CHAN_CTRL + 14, ALAW)
    traffic(case, 2000)
    return case


def case_single():
    case = Case("single", 4, "Channel 13 alone enabled (A-law) with speech and echo. Its first result is "
                "sent in frame 2 and every Sout byte must land in timeslot 13.")
    case.before_start(ADDR_CHAN_CTRL + 13, ENABLE | ALAW)
    traffic(case, 3000)
    case.stimulus[13] = line("strong", 3013)
    return case


def case_converge():
    case = Case("converge", 6, "Channel 7 enabled from zero coefficients with a strong echo and no near-end "
                "signal. The echo estimate moves off zero at the second normal pass, so Sout differs "
                "from Sin from frame 3 on.")
    case.before_start(ADDR_CHAN_CTRL + 7, ENABLE)
    traffic(case, 4000)
    case.stimulus[7] = LineStimulus(Noise(4007, 9000), Silence(), EchoPath(0, (0.3, -0.1, 0.05)))
    return case


def case_laws_switch():
    case = Case("laws_switch", 5, "Channels 0 to 15 enabled with mixed settings. During the run laws are "
                "switched on enabled and disabled channels, channels are enabled and disabled in the middle "
                "of a frame (before and after their arrival), FREEZE and NLP_EN are toggled and MU is changed.")
    for channel in range(16):
        case.before_start(ADDR_CHAN_CTRL + channel, mixed_setting(channel))
    case.at(1, 3, ADDR_CHAN_CTRL + 8, ENABLE | ALAW)
    case.at(1, 6, ADDR_CHAN_CTRL + 20, ENABLE)
    case.at(1, 25, ADDR_CHAN_CTRL + 2, 0)
    case.at(2, 1, ADDR_MU, 0x7000)
    case.at(2, 4, ADDR_CHAN_CTRL + 4, ENABLE | FREEZE)
    case.at(2, 9, ADDR_CHAN_CTRL + 10, mixed_setting(10) | NLP_EN)
    case.at(2, 12, ADDR_CHAN_CTRL + 2, ENABLE | ALAW)
    case.at(2, 17, ADDR_CHAN_CTRL + 16, ALAW)
    case.at(2, 30, ADDR_CHAN_CTRL + 31, ENABLE | ALAW | NLP_EN)
    case.at(3, 0, ADDR_CHAN_CTRL + 8, ENABLE)
    case.at(3, 7, ADDR_CHAN_CTRL + 4, ENABLE)
    case.at(3, 15, ADDR_MU, 0x1000)
    case.at(3, 19, ADDR_CHAN_CTRL + 20, 0)
    case.at(3, 22, ADDR_CHAN_CTRL + 16, 0)
    case.at(4, 2, ADDR_CHAN_CTRL + 10, mixed_setting(10) & ~NLP_EN)
    case.at(4, 5, ADDR_CHAN_CTRL + 5, 0)
    case.at(4, 9, ADDR_CHAN_CTRL + 1, ENABLE | ALAW | FREEZE | NLP_EN)
    traffic(case, 5000)
    return case


def case_core_reset():
    case = Case("core_reset", 6, "Channels with a number not of the form 4k+3 enabled with mixed settings. "
                "A core reset is written in frame 2 slot 12, channel 3 is enabled in the next slot, and "
                "every enabled channel re-initializes in frame 3. Results return in frame 5. Channel 0 is in "
                "double talk at the core reset and is disabled just after it, so its DOUBLE_TALK bit must "
                "survive to the end.")
    for channel in range(CHANNELS):
        if channel % 4 != 3:
            case.before_start(ADDR_CHAN_CTRL + channel, mixed_setting(channel))
    case.at(2, 12, ADDR_CTRL, 1)
    case.at(2, 13, ADDR_CHAN_CTRL + 3, ENABLE | ALAW | NLP_EN)
    case.at(2, 14, ADDR_CHAN_CTRL + 0, 0)
    traffic(case, 6000)
    case.stimulus[0] = line("double_talk", 6000)
    return case


def case_tdm_reset():
    case = Case("tdm_reset", 5, "Every channel but 20 enabled with mixed settings. CTRL.TDM_RST is set in "
                "frame 2 slot 20 and cleared in slot 23. Outputs are high to the end of frame 2 and in slots "
                "0 and 1 of frame 3, then the kept channel state resumes without re-initialization.")
    for channel in range(CHANNELS):
        if channel != 20:
            case.before_start(ADDR_CHAN_CTRL + channel, mixed_setting(channel))
    case.at(2, 20, ADDR_CTRL, 2)
    case.at(2, 23, ADDR_CTRL, 0)
    traffic(case, 7000)
    return case


def case_chip_reset():
    case = Case("chip_reset", 6, "All channels enabled with mixed settings and a chip reset in frame 2 slot 8. "
                "Registers return to their reset values, then MU and five channels are configured again "
                "in frame 2 and channel 30 gets ALAW alone. Results return in frame 5.")
    for channel in range(CHANNELS):
        case.before_start(ADDR_CHAN_CTRL + channel, mixed_setting(channel) | ALAW)
    case.at(2, 8, ADDR_CHIP_RESET, 0)
    case.at(2, 10, ADDR_MU, 0x5000)
    case.at(2, 11, ADDR_CHAN_CTRL + 0, ENABLE)
    case.at(2, 12, ADDR_CHAN_CTRL + 5, ENABLE | ALAW)
    case.at(2, 13, ADDR_CHAN_CTRL + 9, ENABLE | ALAW | NLP_EN)
    case.at(2, 14, ADDR_CHAN_CTRL + 17, ENABLE | NLP_EN)
    case.at(2, 15, ADDR_CHAN_CTRL + 28, ENABLE | FREEZE)
    case.at(2, 16, ADDR_CHAN_CTRL + 30, ALAW)
    traffic(case, 8000)
    return case


def case_chain(channel=5):
    taps = Chip.default_taps
    echo = CHAIN_ECHO[taps]
    frames, burst_first, burst_last, talk_last = CHAIN_TIMING[taps]
    delays = ", ".join("%d" % delay for delay, _ in echo[:-1]) + " and %d" % echo[-1][0]
    case = Case("chain", frames, "Channel 5 alone enabled (mu-law, adapting, no NLP) with loud far-end noise "
                "through echo reflections at %s samples, run at 8 times the nominal "
                "BCLK. The history reaches lane 1 after %d frames and lane 3 after %d, so the coefficients "
                "of every lane adapt, and from frame %d the update of tap %d uses the oldest sample "
                "x(n-%d). The largest coefficient lies in lane 2. A near-end burst in frames %d to %d "
                "sets double talk, whose 240-pass hangover stops adaptation until frame %d."
                % (delays, taps // 4, 3 * taps // 4, taps + 1, taps - 1, taps, burst_first, burst_last, talk_last),
                slot_cycles=FAST_SLOT_CYCLES)
    case.before_start(ADDR_CHAN_CTRL + channel, ENABLE)
    traffic(case, 9000)
    near = Burst(Noise(9105, 12000), burst_first, burst_last + 1)
    case.stimulus[channel] = LineStimulus(Noise(9005, 8000), near, SparseEchoPath(echo))
    return case


# Echo return loss enhancement of a run of passes, and its upper limit set by the echo beyond the taps
def enhancement(records):
    # Import here, because the release patches rewrite this module's import lines
    from math import log10

    echo = sum(record.s * record.s for record in records)
    residual = sum(record.e * record.e for record in records)
    return 10.0 * log10(max(echo, 1) / max(residual, 1))


def enhancement_limit(echo, taps):
    from math import inf, log10

    whole = sum(gain * gain for _, gain in echo)
    beyond = sum(gain * gain for delay, gain in echo if delay >= taps)
    return 10.0 * log10(whole / beyond) if beyond else inf


def window_case(name, frames, echo, summary, seed):
    case = Case(name, frames, summary, slot_cycles=FAST_SLOT_CYCLES)
    case.before_start(ADDR_CHAN_CTRL + WINDOW_CHANNEL, ENABLE)
    traffic(case, seed)
    case.stimulus[WINDOW_CHANNEL] = LineStimulus(Noise(seed + WINDOW_CHANNEL, 8000), Silence(), SparseEchoPath(echo))
    return case


def case_window_end():
    return window_case("window_end", WINDOW_END_FRAMES, WINDOW_END_ECHO, "Channel %d alone enabled (mu-law, "
                       "adapting, no NLP) with far-end noise through reflections at 480, 496 and 511 samples (60 "
                       "to 63.9 ms), the last on the oldest tap, run at 8 times the nominal BCLK. The path lies "
                       "inside the 64 ms window, so the echo converges: the echo return loss enhancement over the "
                       "last %d passes is at least %.0f dB." % (WINDOW_CHANNEL, WINDOW_MEASURED, WINDOW_CONVERGED),
                       17000)


def case_window_beyond():
    return window_case("window_beyond", WINDOW_BEYOND_FRAMES, WINDOW_BEYOND_ECHO, "As window_end, with the "
                       "reflection at 511 samples replaced by one of gain 0.15 at 532 samples (66.5 ms), beyond "
                       "the window. The taps cancel the two reflections inside it and the third stays in Sout, so "
                       "the echo return loss enhancement over the last %d passes stays within %.0f dB of the "
                       "%.1f dB that the reflection beyond the window allows."
                       % (WINDOW_MEASURED, WINDOW_MARGIN, enhancement_limit(WINDOW_BEYOND_ECHO, Chip.default_taps)),
                       17000)


# Cases of the 64 ms tail alone, which the generator adds at the end of the list
WINDOW_CASES = {512: (case_window_end, case_window_beyond)}


def case_geigel():
    case = Case("geigel", 6, "Channels 21 and 22 enabled (A-law, adapting, no NLP) with a far-end square wave "
                "of peak %d and no echo. In frame %d channel 21 gets a near-end sample of %d, less than half the "
                "peak by %d, and channel 22 one of exactly half the peak. Channel 21 keeps adapting, so its "
                "echo estimate moves off zero and shows on Sout in frame 5, and channel 22 enters double talk, "
                "which its DOUBLE_TALK bit shows at the end."
                % (GEIGEL_PEAK, GEIGEL_FRAME, GEIGEL_BELOW, (GEIGEL_PEAK >> 1) - GEIGEL_BELOW))
    traffic(case, 10000)
    for channel, near in ((21, GEIGEL_BELOW), (22, -(GEIGEL_PEAK >> 1))):
        case.before_start(ADDR_CHAN_CTRL + channel, ENABLE | ALAW)
        case.stimulus[channel] = LineStimulus(Alternating(GEIGEL_PEAK), Pulses({GEIGEL_FRAME: near}),
                                              EchoPath(0, (0.0,)))
    return case


CASES = (case_workload, case_idle, case_single, case_converge, case_laws_switch, case_core_reset,
         case_tdm_reset, case_chip_reset, case_chain, case_geigel)


# Run one case through the model
def run(case):
    chip = Chip(cycles_per_slot=case.slot_cycles, keep_log=True)
    for address, data in case.setup:
        chip.configure(address, data)

    frame_lines = []
    sin_bytes = {}
    for frame in range(case.frames):
        for slot in range(SLOTS):
            event = case.events.get((frame, slot))
            control = chip.chan_ctrl[slot]
            if event is not None and event[0] == ADDR_CHAN_CTRL + slot:
                control = event[1]
            if event is not None and event[0] == ADDR_CHIP_RESET:
                control = 0
            rin, sin = case.stimulus[slot].next_bytes(bool(control & ALAW))
            sin_bytes[(frame, slot)] = sin
            sout, rout, mask = chip.slot(frame, slot, rin, sin, event)
            frame_lines.append("%02x%02x%02x%02x%02x" % (rin, sin, sout, rout, mask))

    # Finish every queued pass, then take the status the bench reads after the last frame
    chip.advance(chip.time + CHANNELS * SLOT_CYCLES)
    status_lines = ["%04x" % chip.read(ADDR_CHAN_STATUS + channel) for channel in range(CHANNELS)]

    event_lines = ["%04x%02x%02x%04x" % (FRAME_BEFORE_START, 0, address, data) for address, data in case.setup]
    for (frame, slot), (address, data) in sorted(case.events.items()):
        event_lines.append("%04x%02x%02x%04x" % (frame, slot, address, data))
    return chip, frame_lines, event_lines, status_lines, sin_bytes


# Check what each case must show
def check(case, chip, frame_lines, status_lines, sin_bytes):
    log = chip.log
    status = [int(line, 16) for line in status_lines]
    compared = sum(1 for line in frame_lines if line.endswith("03"))
    print("  %d frames, %d events, %d normal passes, %d double talk, %d NLP active, %d of %d bytes compared"
          % (case.frames, len(case.setup) + len(case.events), len(log),
             sum(record.double_talk for record in log), sum(record.nlp_active for record in log),
             compared, len(frame_lines)))
    print("  status at the end: %d initialized, double talk on %s, NLP active on %s"
          % (sum(value & INITIALIZED for value in status),
             [channel for channel in range(CHANNELS) if status[channel] & DOUBLE_TALK],
             [channel for channel in range(CHANNELS) if status[channel] & NLP_ACTIVE]))

    if case.name == "converge":
        passes = [record for record in log if record.channel == 7]
        moved = [record.frame for record in passes if record.yhat != 0]
        print("  channel 7 yhat by pass: %s" % [record.yhat for record in passes])
        differing = [frame for frame in range(2, case.frames)
                     if frame_lines[frame * SLOTS + 7][4:6] != "%02x" % sin_bytes[(frame - 1, 7)]]
        print("  Sout differs from the previous frame's Sin in frames %s" % differing)
        if any(record.double_talk for record in passes) or not moved or differing[:1] != [3]:
            return False

    if case.name == "workload":
        if any(record.frame == 0 for record in log) or len(log) != CHANNELS * (case.frames - 1):
            return False

        # Comfort noise shows in Sout on a channel with near-end background noise
        last = {record.channel: record for record in log}
        noisy = [channel for channel in range(CHANNELS) if KINDS[channel % len(KINDS)] == "weak"
                 and last[channel].nlp_active and last[channel].out != 0]
        print("  comfort noise sent on channels %s: %s" % (noisy, [last[channel].out for channel in noisy]))
        if not noisy:
            return False
        if not any(value & DOUBLE_TALK for value in status) or not any(value & NLP_ACTIVE for value in status):
            return False

    if case.name == "core_reset":
        if status[0] != DOUBLE_TALK:
            return False

    if case.name == "chain":
        coefficients = chip.channels[5].coefficients
        taps = len(coefficients)
        share = taps // 4
        lanes = [max(abs(value) for value in coefficients[lane * share:(lane + 1) * share]) for lane in range(4)]
        double_talk = [record.frame for record in log if record.double_talk]
        print("  largest coefficient by lane %s, tap %d %d, double talk in frames %d to %d (%d passes)"
              % (lanes, taps - 1, coefficients[taps - 1], double_talk[0], double_talk[-1], len(double_talk)))
        if min(lanes) == 0 or lanes[2] != max(lanes) or coefficients[taps - 1] == 0:
            return False
        if double_talk[-1] != CHAIN_TIMING[taps][3] or double_talk[-1] - double_talk[0] + 1 != len(double_talk):
            return False

    if case.name.startswith("window_"):
        passes = [record for record in log if record.channel == WINDOW_CHANNEL]
        echo = WINDOW_END_ECHO if case.name == "window_end" else WINDOW_BEYOND_ECHO
        achieved = enhancement(passes[-WINDOW_MEASURED:])
        allowed = enhancement_limit(echo, chip.taps)
        bound = "%.1f dB" % allowed if allowed != float("inf") else "any figure"
        print("  echo return loss enhancement over the last %d passes %.1f dB (the path allows %s), "
              "double talk in %d passes" % (WINDOW_MEASURED, achieved, bound,
                                             sum(record.double_talk for record in passes)))
        if any(record.double_talk for record in passes):
            return False
        if case.name == "window_end" and achieved < WINDOW_CONVERGED:
            return False
        if case.name == "window_beyond" and abs(achieved - allowed) > WINDOW_MARGIN:
            return False

    if case.name == "geigel":
        below = [record for record in log if record.channel == 21]
        at = [record for record in log if record.channel == 22]
        probe = [record for record in below if record.frame == GEIGEL_FRAME]
        after = [record for record in below if record.frame == GEIGEL_FRAME + 1]
        print("  channel 21 s by pass %s, yhat by pass %s" % ([record.s for record in below],
                                                              [record.yhat for record in below]))
        print("  channel 22 double talk by pass %s" % [int(record.double_talk) for record in at])
        if [abs(record.x) for record in below + at] != [GEIGEL_PEAK] * (len(below) + len(at)):
            return False
        if not probe or abs(probe[0].s) != GEIGEL_BELOW or any(record.double_talk for record in below):
            return False
        if not after or after[0].yhat == 0 or status[21] & DOUBLE_TALK:
            return False
        if [record.frame for record in at if record.double_talk][:1] != [GEIGEL_FRAME] or not status[22] & DOUBLE_TALK:
            return False

    if case.name == "idle" and log:
        return False
    return True


def case_files(case, frame_lines, event_lines, status_lines):
    return {
        "header.hex": ["%04x%04x" % (case.frames, len(event_lines))],
        "frames.hex": frame_lines,
        "events.hex": event_lines,
        "status.hex": status_lines,
    }


def write_case(directory, files):
    os.makedirs(directory, exist_ok=True)
    for name, lines in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))


def compare_case(directory, files):
    same = True
    for name, lines in files.items():
        path = os.path.join(directory, name)
        if not os.path.exists(path):
            print("  missing %s" % path)
            same = False
            continue
        with open(path) as handle:
            if handle.read().split() != lines:
                print("  %s differs from the generator's output" % path)
                same = False
    return same


def write_readme(out, cases):
    table = [".. list-table::", "   :header-rows: 1", "   :widths: 15 10 75", "",
             "   * - Case", "     - Frames", "     - Covers"]
    for case in cases:
        table += ["   * - %s" % case.name, "     - %d" % case.frames, "     - %s" % case.summary]
    nominal = sum(case.frames for case in cases if case.slot_cycles == SLOT_CYCLES)
    fast = sum(case.frames for case in cases if case.name == "chain")
    window = [case for case in cases if case.name.startswith("window_")]
    heading = """Testbench cases
===============

Every file under tests/cases is generated by model/gen_cases.py from the reference model
(model/lec_model.py) and must not be edited by hand. To regenerate them, run this from the
repository root::

    python3 model/gen_cases.py --out tests/cases

To check that the committed files match the model, run::

    python3 model/gen_cases.py --out tests/cases --check
"""
    window_text = ""
    if Chip.default_taps != TAPS:
        command = "python3 build/reframe/src/model/gen_cases.py --taps %d --out %s" % (Chip.default_taps, out)
        title = "Testbench cases at %d taps" % Chip.default_taps
        heading = """{title}
{underline}

Every file under {out} is generated from the reference model of Kupa-LEC release 1.4 at
{taps} taps, the model that make reframe-src patches into build/reframe/src from model/, and must
not be edited by hand. To regenerate them, run this from the repository root after make reframe-src::

    {command}

To check that the committed files match the model, run::

    {command} --check
""".format(title=title, underline="=" * len(title), taps=Chip.default_taps, out=out, command=command)
        window_text = """The window cases run {frames} frames at the chain case's BCLK.

""".format(frames=sum(case.frames for case in window))
    text = heading + """
Each case directory holds header.hex, frames.hex and events.hex in the case file format of the
specification, and status.hex, which gives the expected CHAN_STATUS value of each channel (32 lines
of 4 hex digits) once every pass of the last frame has finished. The testbench stops BCLK after the
last arrival, so that no further pass runs, and reads all 32 CHAN_STATUS registers. The echo paths,
signal levels and seeds are typed into the generator.

The cases at the nominal BCLK take {nominal} frames of 11,264 CLK cycles. The chain case runs
{fast} frames at 8 times the nominal BCLK (+bclk_ns=61.035), which gives 1,408 CLK cycles per frame,
enough for the pass of its single channel, so that the history of every lane fills.

{window}{table}
""".format(nominal=nominal, fast=fast, window=window_text, table="\n".join(table))
    return text


def main():
    global CASES
    parser = argparse.ArgumentParser(description="Write the testbench case files from the reference model")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    parser.add_argument("--taps", type=int, choices=(512, TAPS), default=TAPS, help="tail length of the model")
    arguments = parser.parse_args()

    # Select the tail length, which also adds the cases of its own window. The list is extended where it stands,
    # because the release patches rewrite the loop below.
    Chip.default_taps = arguments.taps
    CASES = CASES + WINDOW_CASES.get(arguments.taps, ())
    print("%d taps, cases in %s" % (arguments.taps, arguments.out))

    cases = []
    passed = True
    for build in CASES:
        case = build()
        print("case %s" % case.name)
        chip, frame_lines, event_lines, status_lines, sin_bytes = run(case)
        if not check(case, chip, frame_lines, status_lines, sin_bytes):
            print("  FAIL: case does not show what it is meant to cover")
            passed = False
        directory = os.path.join(arguments.out, case.name)
        files = case_files(case, frame_lines, event_lines, status_lines)
        if arguments.check:
            passed = compare_case(directory, files) and passed
        else:
            write_case(directory, files)
        cases.append(case)

    readme = write_readme(arguments.out, cases)
    readme_path = os.path.join(arguments.out, "README.rst")
    if arguments.check:
        if not os.path.exists(readme_path) or open(readme_path).read() != readme:
            print("  %s differs from the generator's output" % readme_path)
            passed = False
    else:
        with open(readme_path, "w") as handle:
            handle.write(readme)

    print("%d cases, %d frames in all" % (len(cases), sum(case.frames for case in cases)))
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
