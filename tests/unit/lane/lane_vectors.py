#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import lbm_fp  # noqa: E402
import lbm_model  # noqa: E402

DIRECTIONS = 19


def half(value):
    return lbm_fp.f2h(lbm_fp._f(value))[0]


def random_cell(rng, kind):
    """Stored offsets of one cell. Large and raw-bit cells reach saturation and the special values."""
    if kind == "flow":
        return [half(rng.uniform(-0.05, 0.05)) for _ in range(DIRECTIONS)]
    if kind == "moderate":
        return [half(rng.uniform(-2.0, 2.0)) for _ in range(DIRECTIONS)]
    if kind == "large":
        scale = rng.choice((200.0, 3000.0, 60000.0))
        return [half(rng.uniform(-scale, scale)) for _ in range(DIRECTIONS)]
    return [rng.getrandbits(16) for _ in range(DIRECTIONS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", type=int, default=60)
    parser.add_argument("--omega", type=lambda text: int(text, 0), default=0x3FC00000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected word")
    parser.add_argument("output")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = [f"omega {args.omega:08x}"]
    for group in range(args.groups):
        kind = rng.choices(("flow", "moderate", "large", "bits"), weights=(6, 2, 1, 1))[0]
        fluid = rng.getrandbits(4) if rng.random() < 0.4 else 0xF
        cells = [random_cell(rng, kind) for _ in range(4)]
        results = []
        overflow = False
        for lane, cell in enumerate(cells):
            out, ovf = lbm_model.collide_cell(cell, args.omega)
            if fluid >> lane & 1:
                results.append(out)
                overflow |= ovf
            else:
                results.append([0] * DIRECTIONS)
        words_in = [sum(cells[lane][d] << (16 * lane) for lane in range(4)) for d in range(DIRECTIONS)]
        words_out = [sum(results[lane][d] << (16 * lane) for lane in range(4)) for d in range(DIRECTIONS)]
        if args.corrupt and group == args.groups // 2:
            words_out[7] ^= 1 << 21
        lines.append(f"group {fluid:x} {int(overflow)} " + " ".join(f"{w:016x}" for w in words_in)
                     + " " + " ".join(f"{w:016x}" for w in words_out))
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
