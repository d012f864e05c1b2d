#!/usr/bin/env python3
import argparse
import os
import sys

import longan_packets as packets
from longan_model import LonganModel
from syndrome_noise import NoiseModel, RoundSource

ROUND_PERIOD = 250
ROUND_BEATS = 1 + packets.ROUND_PAYLOAD_BEATS

MAXIMUM_NOISE = NoiseModel(0.03, 0.03)
MEDIUM_NOISE = NoiseModel(0.01, 0.01)
LOW_NOISE = NoiseModel(0.001, 0.001)

# directed cases: one strong measurement error in the last round of slide 1's window
DIRECTED_ENGINE = 0
DIRECTED_ROUND = 5
DIRECTED_CHECK = 6 * 9 + 4
DIRECTED_LIKELIHOOD = -25
DIRECTED_DATA_PRIOR = 4


class Stream:
    """Input beats with their gaps, paced one round packet per 250 clk_in cycles by default."""

    def __init__(self):
        self.lines = []
        self.time = 0
        self.last_round_start = None
        self.round_packets = []

    def packet(self, beats, gap=0, tlast_beat=None):
        if tlast_beat is None:
            tlast_beat = len(beats) - 1
        first = len(self.lines)
        for k, tdata in enumerate(beats):
            self.lines.append((gap if k == 0 else 0, int(k == tlast_beat), tdata))
        self.time += gap + len(beats)
        return range(first, len(self.lines))

    def dummy(self, gap=8):
        self.packet([0], gap)

    def config(self, max_iter, data_prior, norm, enable, gap=4):
        self.packet([packets.config_beat(max_iter, data_prior, norm, enable)], gap)

    def round(self, likelihoods, gap=None):
        if gap is None:
            if self.last_round_start is None:
                gap = ROUND_PERIOD - ROUND_BEATS
            else:
                gap = max(0, self.last_round_start + ROUND_PERIOD - self.time)
        self.last_round_start = self.time + gap
        self.round_packets.append(self.packet(packets.round_beats(likelihoods), gap))

    def model_beats(self, skip=None):
        dropped = set(self.round_packets[skip]) if skip is not None else set()
        return [(tdata, tlast) for n, (_, tlast, tdata) in enumerate(self.lines) if n not in dropped]


class Case:
    def __init__(self, name, stream, source=None, skip=None, expected_cfg=None):
        self.name = name
        self.stream = stream
        self.source = source
        self.skip = skip
        self.expected_cfg = expected_cfg
        self.model = None
        self.output = None
        self.records = None

    def run(self, trace=None):
        self.model = LonganModel(trace=trace)
        self.output, self.records = self.model.run(self.stream.model_beats(self.skip))
        return self

    def slides(self):
        return max(record["slide"] for record in self.records) + 1

    def record(self, slide, engine):
        return next(r for r in self.records if r["slide"] == slide and r["engine"] == engine)


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# case streams

def noisy_stream(noise, slides, seed, max_iter=24, norm=12):
    source = RoundSource(3 * slides).add_noise(noise, seed)
    stream = Stream()
    stream.dummy()
    stream.config(max_iter, noise.data_prior, norm, 0xF)
    for likelihoods in source.likelihoods():
        stream.round(likelihoods)
    return stream, source


def directed_source(slides):
    source = RoundSource(3 * slides)
    source.flips[DIRECTED_ROUND, DIRECTED_ENGINE, DIRECTED_CHECK] = 1
    source.magnitudes[DIRECTED_ROUND, DIRECTED_ENGINE, DIRECTED_CHECK] = -DIRECTED_LIKELIHOOD
    return source


def sustained_max():
    stream, source = noisy_stream(MAXIMUM_NOISE, 9, seed=11)
    return Case("sustained_max", stream, source)


def low_noise():
    stream, source = noisy_stream(LOW_NOISE, 6, seed=21)
    return Case("low_noise", stream, source)


def skip_round():
    source = RoundSource(22).add_noise(LOW_NOISE, 31)
    stream = Stream()
    stream.dummy()
    stream.config(24, LOW_NOISE.data_prior, 12, 0xF)
    for likelihoods in source.likelihoods():
        stream.round(likelihoods)
    return Case("skip_round", stream, source, skip=10)


def config_midslide():
    noise = MEDIUM_NOISE
    prior = noise.data_prior
    source = RoundSource(3 * 9).add_noise(noise, 41)
    rounds = source.likelihoods()
    settings = {
        "a": (24, prior, 12, 0xF),
        "b": (4, prior, 12, 0xF),
        "c": (24, prior - 6, 8, 0b1011),
        "d": (1, prior, 12, 0xF),
        "e": (24, prior, 15, 0b0110),
        "f": (0, prior, 12, 0xF),
        "g": (24, prior, 12, 0xF),
    }
    stream = Stream()
    stream.dummy()
    stream.config(*settings["a"])
    for r, likelihoods in enumerate(rounds):
        stream.round(likelihoods)
        if r == 3:
            stream.config(*settings["b"], gap=60)
        elif r == 8:
            stream.config(*settings["c"], gap=100)
        elif r == 12:
            stream.config(*settings["d"], gap=30)
            stream.config(*settings["e"], gap=0)
        elif r == 13:
            # configuration header without tlast, then a packet of unknown type: both discarded
            stream.packet([packets.config_beat(2, 1, 1, 0x1), 0], gap=20)
            stream.packet([0x3 << 60, 0, 0], gap=10)
        elif r == 17:
            stream.config(*settings["f"], gap=150)
        elif r == 19:
            stream.config(*settings["g"], gap=5)
    expected = "aabccefgg"
    return Case("config_midslide", stream, source, expected_cfg=[settings[key] for key in expected])


def config_stall():
    noise = MAXIMUM_NOISE
    prior = noise.data_prior
    source = RoundSource(3 * 6).add_noise(noise, 51)
    rounds = source.likelihoods()
    before = (24, prior, 12, 0xF)
    after = (8, prior, 10, 0xF)
    stream = Stream()
    stream.dummy()
    stream.config(*before)
    for r, likelihoods in enumerate(rounds):
        if r < 6:
            stream.round(likelihoods)
        elif r == 6:
            stream.round(likelihoods, gap=1000)
        else:
            stream.round(likelihoods, gap=0)
        if r == 11:
            stream.config(*after, gap=0)
    return Case("config_stall", stream, source, expected_cfg=[before] * 4 + [after] * 2)


def early_stop_flip():
    source = directed_source(4)
    stream = Stream()
    stream.dummy()
    stream.config(24, DIRECTED_DATA_PRIOR, 14, 0xF)
    for likelihoods in source.likelihoods():
        stream.round(likelihoods)
    return Case("early_stop_flip", stream, source)


def boundary_flip():
    source = directed_source(5)
    stream = Stream()
    stream.dummy()
    stream.config(2, DIRECTED_DATA_PRIOR, 12, 0xF)
    for likelihoods in source.likelihoods():
        stream.round(likelihoods)
    return Case("boundary_flip", stream, source)


# purpose checks

def check_sustained_max(case):
    limit = 72 * 24
    for engine in range(4):
        full = sum(case.record(s, engine)["layers"] == limit for s in range(1, case.slides()))
        require(2 * full > case.slides() - 1, f"engine {engine} ran the full limit in only {full} slides")
    all_busy = sum(
        all(case.record(s, e)["layers"] == limit for e in range(4)) for s in range(1, case.slides())
    )
    require(all_busy >= 2, "fewer than two slides with all four engines at the limit")
    return [f"slides with all four engines at 24 iterations: {all_busy}"]


def check_low_noise(case):
    early = [r for r in case.records if r["stop_layer"] is not None]
    require(len(early) >= 0.9 * len(case.records), "early stop in fewer than 90% of slides")
    mean = sum(r["iterations"] for r in case.records) / len(case.records)
    require(mean <= 4, f"mean iterations {mean:.1f}")
    return [f"early stop in {len(early)} of {len(case.records)} engine slides, mean {mean:.1f} iterations"]


def check_skip_round(case):
    require(case.slides() == 7, "skip_round must decode 7 slides")
    return check_low_noise(case)


def check_config(case):
    for record in case.records:
        max_iter, data_prior, norm, enable = case.expected_cfg[record["slide"]]
        expected = {
            "max_iter": max_iter,
            "data_prior": data_prior,
            "norm": norm,
            "enable": (enable >> record["engine"]) & 1,
        }
        require(record["cfg"] == expected, f"slide {record['slide']} engine {record['engine']} cfg {record['cfg']}")
    return ["every slide ran with the configuration expected from packet order"]


def check_early_stop_flip(case):
    bad_layers = []

    def trace(slide, engine):
        if (slide, engine) != (1, DIRECTED_ENGINE):
            return None
        return lambda n, w, i, posteriors, words, good, count: bad_layers.append(n) if not good else None

    case.run(trace)
    record = case.record(1, DIRECTED_ENGINE)
    stop = record["stop_layer"]
    require(stop is not None, "the count never reached 72")
    late = [n for n in bad_layers if stop < n < record["layers"]]
    require(late and not record["converged"], "no bad layer after the count reached 72")
    return [
        f"slide 1 engine {DIRECTED_ENGINE}: count reached 72 at layer {stop}, bad layer {late[0]} in flight, "
        f"{record['layers']} layers issued, converged {record['converged']}"
    ]


def check_boundary_flip(case):
    variant = LonganModel(boundary_from_memory=True)
    variant.run(case.stream.model_beats())
    flipped = [r for r in variant.records if r["boundary_flips"]]
    require(flipped, "the memory variant flips no committed syndrome")
    require(not any(r["boundary_flips"] for r in case.records), "the boundary register changed during a slide")
    differ = []
    for ours, theirs in zip(case.records, variant.records):
        keys = ("converged", "layers", "commit")
        if any(ours[key] != theirs[key] for key in keys):
            differ.append((ours["slide"], ours["engine"], ours["converged"], ours["layers"], theirs["layers"]))
    require(differ, "the memory variant gives the same results")
    lines = [
        f"memory variant: slide {r['slide']} engine {r['engine']} flips {r['boundary_flips']} committed syndrome(s)"
        for r in flipped
    ]
    for slide, engine, converged, layers, other in differ:
        lines.append(
            f"slide {slide} engine {engine}: register {layers} layers (converged {converged}), memory {other} layers"
        )
    return lines


CASES = [
    (sustained_max, check_sustained_max),
    (low_noise, check_low_noise),
    (config_midslide, check_config),
    (config_stall, check_config),
    (skip_round, check_skip_round),
    (early_stop_flip, check_early_stop_flip),
    (boundary_flip, check_boundary_flip),
]


# files

def write_hex(path, digits, values):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")
        handle.write("f" * digits + "\n")


def write_case(case, folder):
    os.makedirs(folder, exist_ok=True)
    write_hex(
        os.path.join(folder, "stim.hex"),
        21,
        [(gap << 68) | (tlast << 64) | tdata for gap, tlast, tdata in case.stream.lines],
    )
    write_hex(os.path.join(folder, "expect.hex"), 9, [(tlast << 32) | tdata for tdata, tlast in case.output])
    write_hex(os.path.join(folder, "frame.hex"), 36, case.model.frames)
    write_hex(
        os.path.join(folder, "slides.hex"),
        10,
        [
            (r["slide"] << 32) | (r["engine"] << 28) | (r["converged"] << 24) | (r["iterations"] << 16) | r["layers"]
            for r in case.records
        ],
    )
    skip_path = os.path.join(folder, "skip.hex")
    if case.skip is not None:
        write_hex(skip_path, 4, [case.skip])
    elif os.path.exists(skip_path):
        os.remove(skip_path)


def table(case):
    lines = ["  slide  " + "  ".join(f"e{e:<5}" for e in range(4))]
    for slide in range(case.slides()):
        cells = []
        for engine in range(4):
            record = case.record(slide, engine)
            mark = "c" if record["converged"] else "-"
            cells.append(f"{record['iterations']:>3} {mark}  ")
        lines.append(f"  {slide:>5}  " + "  ".join(cells))
    return lines


def summary(case):
    converged = sum(r["converged"] for r in case.records)
    text = f"{len(case.stream.lines)} beats, {len(case.output) // 6} packets, converged {converged}/{len(case.records)}"
    if case.source is not None and case.name not in ("early_stop_flip", "boundary_flip"):
        last = 3 * case.slides() - 4
        residual = case.source.residual_checks(case.model.frames, last)
        if case.skip is None:
            text += f", injected {case.source.injected(last)}, residual odd checks {residual}"
    return text


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    failed = 0
    for build, check in CASES:
        if args.cases and build.__name__ not in args.cases:
            continue
        case = build().run()
        try:
            notes = check(case)
        except CaseError as error:
            print(f"{case.name}: FAILED: {error}")
            failed += 1
            continue
        write_case(case, os.path.join(args.out, case.name))
        print(f"{case.name}: {summary(case)}")
        for line in table(case) + notes:
            print(line)
        print()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
