#!/usr/bin/env python3
# Model convergence check

import argparse
import math
import sys
import time

from lec_model import ADDR_CHAN_CTRL, ADDR_MU, MU_RESET, SLOTS, TAIL_CONSTANTS, TAPS, Chip
from signals import SAMPLE_RATE, EchoPath, LineStimulus, Noise, Silence, Speech

# Echo path seen from Rin (sample delay, tap gains)
ECHO_DELAY = 40
ECHO_GAINS = (0.5, -0.3, 0.1)
FAR_RMS = 3000
CHANNEL = 0
SILENT_FRAMES = 1024


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run one channel of the model from zero coefficients and "
                                     "measure the echo return loss enhancement")
    parser.add_argument("--frames", type=int, default=16000, help="frames before the onset test (8000 = 1 s)")
    parser.add_argument("--threshold", type=float, default=20.0, help="lowest passing ERLE in dB")
    parser.add_argument("--mu", type=lambda text: int(text, 0), default=MU_RESET, help="MU register value")
    parser.add_argument("--signal", choices=("noise", "speech"), default="noise", help="far-end signal")
    parser.add_argument("--alaw", action="store_true", help="use A-law instead of mu-law")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--taps", type=int, choices=sorted(TAIL_CONSTANTS), default=TAPS, help="tail length")
    parser.add_argument("--skip-onset", action="store_true", help="leave out the onset after silence")
    return parser.parse_args()


def erle(records):
    near = sum(record.s * record.s for record in records)
    error = sum(record.e * record.e for record in records)
    if near == 0:
        return 0.0
    return 10.0 * math.log10(near / max(error, 1))


def misalignment(coefficients):
    target = [0.0] * len(coefficients)
    for k, gain in enumerate(ECHO_GAINS):
        target[ECHO_DELAY + k] = gain * 32768.0
    distance = sum((w - h) ** 2 for w, h in zip(coefficients, target))
    return 10.0 * math.log10(max(distance, 1.0) / sum(h * h for h in target))


def run_frames(chip, stimulus, first_frame, frames, alaw):
    for frame in range(first_frame, first_frame + frames):
        for slot in range(SLOTS):
            if slot == CHANNEL:
                rin, sin = stimulus.next_bytes(alaw)
            else:
                rin, sin = 0xFF, 0xFF
            chip.slot(frame, slot, rin, sin)
        if (frame - first_frame + 1) % 2000 == 0:
            print("  frame %6d  ERLE over the last 0.25 s %6.1f dB  largest coefficient %5d"
                  % (frame + 1, erle(chip.log[-2000:]), chip.channels[CHANNEL].wmax), flush=True)
    return first_frame + frames


def main():
    arguments = parse_arguments()
    started = time.time()
    window = SAMPLE_RATE // 2

    # Configure one channel
    chip = Chip(keep_log=True, taps=arguments.taps)
    chip.configure(ADDR_MU, arguments.mu)
    chip.configure(ADDR_CHAN_CTRL + CHANNEL, 1 | (2 if arguments.alaw else 0))
    if arguments.signal == "noise":
        far = Noise(arguments.seed, FAR_RMS)
    else:
        far = Speech(arguments.seed, FAR_RMS)
    stimulus = LineStimulus(far, Silence(), EchoPath(ECHO_DELAY, ECHO_GAINS))
    print("echo path: delay %d samples, gains %s; far end %s at %d rms; MU 0x%04x; %s; %d taps"
          % (ECHO_DELAY, ECHO_GAINS, arguments.signal, FAR_RMS, arguments.mu,
             "A-law" if arguments.alaw else "mu-law", arguments.taps))

    # Converge from zero coefficients
    print("converging for %d frames (%.2f s)" % (arguments.frames, arguments.frames / SAMPLE_RATE))
    frame = run_frames(chip, stimulus, 0, arguments.frames, arguments.alaw)
    converged = erle(chip.log[-window:])
    state = chip.channels[CHANNEL]
    print("ERLE over the last 0.5 s: %.1f dB (threshold %.1f dB)" % (converged, arguments.threshold))
    print("misalignment %.1f dB, largest coefficient %d, double talk in %d of the last %d passes"
          % (misalignment(state.coefficients), state.wmax,
             sum(record.double_talk for record in chip.log[-window:]), window))
    passed = converged >= arguments.threshold

    # Restart the far end with speech after 128 ms of silence
    if not arguments.skip_onset:
        print("onset test: %d frames of far-end silence, then 0.5 s of speech" % SILENT_FRAMES)
        before = misalignment(state.coefficients)
        stimulus.far = Silence()
        frame = run_frames(chip, stimulus, frame, SILENT_FRAMES, arguments.alaw)
        onset = len(chip.log)
        stimulus.far = Speech(arguments.seed + 7, FAR_RMS)
        peak = 0
        for _ in range(window // 100):
            frame = run_frames(chip, stimulus, frame, 100, arguments.alaw)
            peak = max(peak, max(abs(w) for w in state.coefficients))
        after = chip.log[onset:]
        first = erle(after[:SAMPLE_RATE // 16])
        whole = erle(after)
        print("ERLE before onset %.1f dB, first 62.5 ms after onset %.1f dB, 0.5 s after onset %.1f dB"
              % (converged, first, whole))
        print("misalignment before %.1f dB, after %.1f dB, largest coefficient after onset %d"
              % (before, misalignment(state.coefficients), peak))
        bounded = misalignment(state.coefficients) <= before + 6.0
        print("coefficients %s after the onset" % ("stay bounded" if bounded else "are disturbed"))
        passed = passed and bounded and whole >= arguments.threshold

    print("run time %.1f s" % (time.time() - started))
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
