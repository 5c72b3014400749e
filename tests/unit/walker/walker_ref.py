#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import lbm_model as model  # noqa: E402

PORT_LINK_N = 8
PORT_LINK_S = 9
PORT_LINK_E = 10
PORT_LINK_W = 11


# LANE STAND-IN

def stand_in(direction, lane, value):
    """Result of the bench's lane stand-in for one input lane."""
    return value ^ ((0x1000 + 0x111 * direction + 0x2B * lane) & 0xFFFF)


def stand_in_overflow(fluid, rest_word):
    """The stand-in pulses ovf for a group whose lane 0 is fluid and whose rest input ends in 0x0."""
    return bool(fluid & 1) and (rest_word & 0xF) == 0


# IMAGES

def tile_index(dx, dy):
    return (dx + 1) * 3 + (dy + 1)


def random_images(rng):
    """Nine tiles with random offsets and flags, and free-slip planes that give reflection candidates."""
    images = {}
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            populations = rng.integers(0, 1 << 16, size=(19, 64, 8, 8), dtype=np.uint64).astype(np.uint16)
            code = rng.choice(4, size=(64, 8, 8), p=[0.8, 0.07, 0.1, 0.03])
            axis = rng.integers(0, 4, size=(64, 8, 8))
            sign = rng.integers(0, 2, size=(64, 8, 8))
            reserved = rng.integers(0, 1 << 11, size=(64, 8, 8))
            if (dx, dy) == (0, 0):
                code[:, 2, 2:7] = model.CODE_FREE_SLIP
                axis[:, 2, 2:7] = 1
                sign[:, 2, 2:7] = 0
                code[20, 1:6, :] = model.CODE_FREE_SLIP
                axis[20, 1:6, :] = 2
                sign[20, 1:6, :] = 1
            if (dx, dy) == (0, 1):
                code[:, 0, :] = model.CODE_FREE_SLIP
                axis[:, 0, :] = 1
                sign[:, 0, :] = 1
            if (dx, dy) == (1, 0):
                code[:, :, 0] = model.CODE_FREE_SLIP
                axis[:, :, 0] = 0
                sign[:, :, 0] = 1
            flags = (code | (axis << 2) | (sign << 4) | (reserved << 5)).astype(np.uint16)
            images[(dx, dy)] = model.lattice_to_image(populations, flags)
    return images


def case_images(directory):
    settings = {}
    with open(os.path.join(directory, "case.txt")) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            settings.setdefault(key, value)
    images = {(0, 0): model.read_hex(os.path.join(directory, "c_init.hex"))}
    faces = {(0, 0): int(settings["face"], 16)}
    if int(settings.get("tiles", "1")) == 9:
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                if (dx, dy) != (0, 0):
                    name = model.tile_name(dx, dy)
                    images[(dx, dy)] = model.read_hex(os.path.join(directory, f"{name}_init.hex"))
                    faces[(dx, dy)] = int(settings[f"face_{name}"], 16)
    return images, faces


# MARKERS

def route_of(dx, dy, offset):
    code = {0: 0, 1: 1, -1: 2}[offset]
    if dx:
        forward = 4 if dy > 0 else (5 if dy < 0 else 0)
        return (PORT_LINK_E if dx > 0 else PORT_LINK_W), (code << 3) | forward
    return (PORT_LINK_N if dy > 0 else PORT_LINK_S), code << 3


def expected_marks(part, face, parity):
    link = {(0, 1): face & model.FACE_N, (0, -1): face & model.FACE_S,
            (1, 0): face & model.FACE_E, (-1, 0): face & model.FACE_W}
    marks = []
    for offset in (-1, 1):
        if 0 <= part + offset < 8:
            marks.append((part + offset, 0, parity))
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            if (dx, dy) == (0, 0):
                continue
            if dx and not link[(dx, 0)]:
                continue
            if dy and not link[(0, dy)]:
                continue
            for offset in (-1, 0, 1):
                if 0 <= part + offset < 8:
                    dest, route = route_of(dx, dy, offset)
                    marks.append((dest, route, parity))
    return sorted(marks)


# STEP OF ONE PARTITION

def walk(images, faces, part, parity, err_north):
    seen = dict(images)
    if err_north and (0, 1) in seen:
        # reads answered with RESP_ERR come back as +0, flags included
        seen[(0, 1)] = np.zeros_like(seen[(0, 1)])
    block = model.Block.from_images(seen, faces)
    depth, height, width = block.shape
    half = block.span // 2
    stride = np.array([height * width, width, 1])
    flags = block.flags.reshape(-1)
    populations = block.populations.reshape(19, -1)
    reach = block.reach()

    # cells of the partition in walk order
    z = np.arange(8 * part, 8 * part + 8)[:, None, None]
    y = np.arange(8)[None, :, None] + half * 8
    x = np.arange(8)[None, None, :] + half * 8
    cells = (z * stride[0] + y * stride[1] + x).reshape(-1)
    fluid = (flags[cells] & 3) == model.CODE_FLUID
    fluid_cells = cells[fluid]

    # inputs of every cell, outside sources as +0
    inputs = np.zeros((19, cells.size), dtype=np.int64)
    for i in range(19):
        if parity == 0:
            inputs[i] = populations[i, cells]
            continue
        cx, cy, cz = model.VELOCITY[i]
        source_ok = reach[model.OPPOSITE[i]].reshape(-1)[cells]
        source = cells - (cz * stride[0] + cy * stride[1] + cx * stride[2])
        values = populations[model.OPPOSITE[i], np.where(source_ok, source, 0)]
        inputs[i] = np.where(source_ok, values, 0)

    groups = []
    saturation = 0
    for group in range(128):
        lanes = slice(4 * group, 4 * group + 4)
        mask = int(sum(int(fluid[4 * group + lane]) << lane for lane in range(4)))
        words = []
        for i in range(19):
            word = 0
            for lane in range(4):
                if mask >> lane & 1:
                    word |= int(inputs[i][lanes][lane]) << (16 * lane)
            words.append(word)
        groups.append((group, mask, words))
        saturation += stand_in_overflow(mask, int(inputs[0][4 * group]))

    # writes through the model's own target rules
    position = {int(cell): index for index, cell in enumerate(cells)}
    writes = []
    plan = model.write_plan(block, parity, "A0", "zero", reach, fluid_cells)
    for _, i, mask, target_direction, target_cell, zero in plan:
        if not mask.any():
            continue
        sources = fluid_cells[mask]
        targets = np.broadcast_to(target_cell, mask.shape)[mask]
        for source, target in zip(sources, targets):
            index = position[int(source)]
            value = 0 if zero else stand_in(i, index % 4, int(inputs[i][index]))
            tz, rest = divmod(int(target), height * width)
            ty, tx = divmod(rest, width)
            dx, dy = tx // 8 - half, ty // 8 - half
            lx, ly = tx % 8, ty % 8
            word = (tz % 8) * 16 + ly * 2 + lx // 4
            writes.append((tile_index(dx, dy), tz // 8, target_direction, word, lx % 4, value))
    writes.sort()

    slip = 0
    for kind, _, mask, _, _, _ in model.write_plan(block, parity, "A1", "zero", reach, fluid_cells):
        if kind == "reflect":
            slip += int(mask.sum())
    return groups, writes, saturation, slip


def main():
    parser = argparse.ArgumentParser(description="expected lane inputs, writes and markers of one partition walker step")
    parser.add_argument("--case", help="case folder with c_init.hex (and neighbour images)")
    parser.add_argument("--seed", type=int, default=1, help="random images when no case is given")
    parser.add_argument("--part", type=int, required=True)
    parser.add_argument("--parity", type=int, choices=[0, 1], required=True)
    parser.add_argument("--face", type=lambda text: int(text, 0), help="FACE of the tile under test")
    parser.add_argument("--err-north", action="store_true", help="the north link answers every read with RESP_ERR")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.case:
        images, faces = case_images(args.case)
        if args.face is not None:
            faces[(0, 0)] = args.face
    else:
        images = random_images(np.random.default_rng(args.seed))
        faces = {key: 0 for key in images}
        faces[(0, 0)] = args.face or 0
    face = faces[(0, 0)]
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            images.setdefault((dx, dy), np.zeros(model.IMAGE_WORDS, dtype=np.uint64))
            faces.setdefault((dx, dy), 0)

    groups, writes, saturation, slip = walk(images, faces, args.part, args.parity, args.err_north)
    marks = expected_marks(args.part, face, args.parity)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "mem.hex"), "w") as handle:
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                handle.write("".join(f"{int(word):016x}\n" for word in images[(dx, dy)]))
    with open(os.path.join(args.out, "exp_inputs.txt"), "w") as handle:
        for group, mask, words in groups:
            handle.write(f"{group} {mask:x} " + " ".join(f"{word:016x}" for word in words) + "\n")
    with open(os.path.join(args.out, "exp_writes.txt"), "w") as handle:
        handle.write("".join(f"{t} {p} {a} {w} {lane} {value:04x}\n" for t, p, a, w, lane, value in writes))
    with open(os.path.join(args.out, "exp_marks.txt"), "w") as handle:
        handle.write("".join(f"{dest} {route} {parity}\n" for dest, route, parity in marks))
    with open(os.path.join(args.out, "exp_counts.txt"), "w") as handle:
        handle.write(f"saturation {min(saturation, 255)}\nslip {slip}\nerror {int(args.err_north)}\n")
    with open(os.path.join(args.out, "bench.args"), "w") as handle:
        handle.write(f"+part={args.part} +parity={args.parity} +face={face} +marks={len(marks)} "
                     f"+err_north={int(args.err_north)}\n")
    print(f"{args.out}: {len(writes)} lane writes, {len(marks)} markers, saturation {saturation}, slip {slip}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
