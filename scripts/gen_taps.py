#!/usr/bin/env python3
"""Prototype tap sets for the testbench."""

import argparse
import math
import pathlib
import random

TAPS = 2048
BRANCHES = 256
WORDS = 512


def bessel_i0(x):
    term = 1.0
    total = 1.0
    k = 1
    while term > 1e-12 * total:
        term *= (x / (2.0 * k)) ** 2
        total += term
        k += 1
    return total


def lowpass(band=0.8, beta=4.0):
    # Kaiser-windowed sinc centred between taps 1023 and 1024.
    # The cutoff sits at 0.8 of half a channel spacing so that the sinc zeros
    # do not fall on the branch boundaries and taps near positions 255 and 0 stay large.
    centre = (TAPS - 1) / 2.0
    cutoff = band / (2.0 * BRANCHES)
    taps = []
    for k in range(TAPS):
        t = k - centre
        ideal = 2.0 * cutoff * (math.sin(2.0 * math.pi * cutoff * t) / (2.0 * math.pi * cutoff * t))
        ratio = 2.0 * k / (TAPS - 1) - 1.0
        window = bessel_i0(beta * math.sqrt(max(0.0, 1.0 - ratio * ratio))) / bessel_i0(beta)
        taps.append(ideal * window)

    # Scale so that the eight taps of the worst branch add up to just under full scale
    worst = max(sum(abs(taps[n + BRANCHES * t]) for t in range(8)) for n in range(BRANCHES))
    scale = 32767.0 * 0.999 / worst
    return [max(-32768, min(32767, int(round(v * scale)))) for v in taps[:TAPS // 2]]


def fullscale(seed):
    # Extreme codes for product and sum saturation, with random full-range codes between them
    rng = random.Random(seed)
    taps = []
    for k in range(TAPS // 2):
        if k % 3 == 0:
            taps.append(-32768)
        elif k % 3 == 1:
            taps.append(32767)
        else:
            taps.append(rng.randint(-32768, 32767))
    return taps


def distinct(seed):
    # Distinct large codes of both signs, so that a wrong tap index always shows
    rng = random.Random(seed)
    magnitudes = rng.sample(range(4096, 32768), TAPS // 2)
    return [m if rng.random() < 0.5 else -m for m in magnitudes]


def words(taps):
    # Word w holds h[w] in bits 15:0 and h[w + 512] in bits 31:16
    for w in range(WORDS):
        low = taps[w] & 0xFFFF
        high = taps[w + WORDS] & 0xFFFF
        yield (high << 16) | low


def write_set(path, name, taps, command):
    lines = [
        f"// Prototype tap set '{name}', coefficient RAM words 0 to 511.",
        f"// Generated file, do not edit. Regenerate with: {command}",
    ]
    lines += [f"{word:08x}" for word in words(taps)]
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {path} ({WORDS} words, peak {max(abs(v) for v in taps)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="output folder")
    parser.add_argument("--seed", type=int, default=2048, help="seed of the random sets")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    command = "python3 scripts/gen_taps.py" + ("" if args.seed == 2048 else f" --seed {args.seed}")

    write_set(out / "taps_lowpass.hex", "lowpass", lowpass(), command)
    write_set(out / "taps_fullscale.hex", "fullscale", fullscale(args.seed), command)
    write_set(out / "taps_distinct.hex", "distinct", distinct(args.seed + 1), command)


if __name__ == "__main__":
    main()
