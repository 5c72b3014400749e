#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

import lbm_fp

# LATTICE
TILE_X = 8
TILE_Y = 8
COLUMN_Z = 64
PARTITIONS = 8
PART_Z = 8
ARRAYS = 20
FLAG_ARRAY = 19
WORDS = 128
IMAGE_WORDS = PARTITIONS * ARRAYS * WORDS

VELOCITY = [
    (0, 0, 0),
    (1, 0, 0), (-1, 0, 0), (0, 1, 0), (0, -1, 0), (0, 0, 1), (0, 0, -1),
    (1, 1, 0), (-1, -1, 0), (1, -1, 0), (-1, 1, 0),
    (1, 0, 1), (-1, 0, -1), (1, 0, -1), (-1, 0, 1),
    (0, 1, 1), (0, -1, -1), (0, 1, -1), (0, -1, 1),
]
DIRECTION = {velocity: i for i, velocity in enumerate(VELOCITY)}
OPPOSITE = [0] + [i + 1 if i % 2 else i - 1 for i in range(1, 19)]
WEIGHT_BITS = [0x3EAAAAAB] + [0x3D638E39] * 6 + [0x3CE38E39] * 12
WEIGHT = [1.0 / 3.0] + [1.0 / 18.0] * 6 + [1.0 / 36.0] * 12

# Face bits of the FACE register and of a tile's link mode
FACE_N = 1
FACE_S = 2
FACE_E = 4
FACE_W = 8

# Flag lane fields
CODE_FLUID = 0
CODE_NO_SLIP = 1
CODE_FREE_SLIP = 2

# FP32 constants
F32_ONE = 0x3F800000
F32_NAN = 0x7FC00000
F32_MIN_NORMAL = 2.0 ** -126
HALF_MAX_POS = 0x7BFF
HALF_MAX_NEG = 0xFBFF


# VECTOR FP32 AND BINARY16
#
# The vector path rounds exactly like lbm_fp. The product of two FP32 values is
# exact in FP64, the sum with the addend is formed as an FP64 value plus its
# exact error (TwoSum), and the pair is collapsed with round-to-odd before the
# single RNE to FP32, which avoids double rounding. test_model.py compares it
# with lbm_fp on random and special operands.

def _to_f64(bits):
    bits = np.asarray(bits, dtype=np.uint32)
    bits = np.where((bits & 0x7F800000) == 0, np.uint32(0), bits)
    with np.errstate(invalid="ignore"):
        return bits.view(np.float32).astype(np.float64)


def _to_bits(values):
    bits = np.asarray(values, dtype=np.float64).astype(np.float32).view(np.uint32)
    return np.where(np.isnan(values), np.uint32(F32_NAN), bits).astype(np.uint32)


def _fma64(fa, fb, fc):
    """fma on FP64 arrays that hold FP32 values (NaN for any NaN)."""
    with np.errstate(all="ignore"):
        product = fa * fb
        total = product + fc
        virtual = total - product
        error = (product - (total - virtual)) + (fc - virtual)
        error = np.where(np.isfinite(error), error, 0.0)

        # round to odd in FP64
        total_bits = total.view(np.int64)
        nudge = (error != 0) & ((total_bits & 1) == 0)
        if nudge.any():
            total_bits = total_bits + np.where(nudge, np.where((total > 0) == (error > 0), 1, -1), 0)
        odd = total_bits.view(np.float64)
        result = odd.astype(np.float32).astype(np.float64)

        # Results below 2^-126 are rounded at full precision by scaling first, and
        # only a value that rounds up to 2^-126 survives the flush. Zero lands here too.
        tiny = np.abs(odd) < F32_MIN_NORMAL
        if tiny.any():
            scaled = np.abs((odd * 2.0 ** 100).astype(np.float32))
            kept = np.where(scaled >= np.float32(2.0 ** -26), np.copysign(F32_MIN_NORMAL, odd), 0.0)
            result = np.where(tiny, kept, result)
    return result


def vfma(a, b, c):
    return _to_bits(_fma64(_to_f64(a), _to_f64(b), _to_f64(c)))


def vadd(a, b):
    return vfma(a, np.uint32(F32_ONE), b)


def vsub(a, b):
    return vfma(a, np.uint32(F32_ONE), np.asarray(b, dtype=np.uint32) ^ np.uint32(0x80000000))


def vh2f(h):
    h = np.asarray(h, dtype=np.uint16)
    bits = h.view(np.float16).astype(np.float32).view(np.uint32).copy()
    nan = ((h & 0x7C00) == 0x7C00) & ((h & 0x03FF) != 0)
    return np.where(nan, np.uint32(F32_NAN), bits).astype(np.uint32)


def vf2h(f):
    f = np.asarray(f, dtype=np.uint32)
    with np.errstate(all="ignore"):
        h = f.view(np.float32).astype(np.float16).view(np.uint16).copy()
    negative = (f >> 31) == 1
    nan = ((f & 0x7F800000) == 0x7F800000) & ((f & 0x007FFFFF) != 0)
    overflow = (h & 0x7FFF) == 0x7C00
    saturated = np.where(negative, np.uint16(HALF_MAX_NEG), np.uint16(HALF_MAX_POS))
    h = np.where(overflow, saturated, h)
    h = np.where(nan, np.uint16(HALF_MAX_POS), h)
    return h.astype(np.uint16), overflow | nan


# COLLISION
#
# Operations in the exact order of the lane. An operand is a name, a name with
# a leading minus (sign flip only, no operation), or an FP32 constant.

def _collision_program():
    adds = []
    fmas = []
    for k in range(9):
        adds.append((f"s{k}", "add", f"g{2 * k + 1}", f"g{2 * k + 2}"))
    adds += [
        ("t0", "add", "s0", "s1"),
        ("t1", "add", "s2", "s3"),
        ("t2", "add", "s4", "s5"),
        ("t3", "add", "s6", "s7"),
        ("t4", "add", "s8", "g0"),
        ("u0", "add", "t0", "t1"),
        ("u1", "add", "t2", "t3"),
        ("v0", "add", "u0", "u1"),
        ("drho", "add", "v0", "t4"),
    ]
    for first, second in [(1, 2), (7, 8), (9, 10), (11, 12), (13, 14), (3, 4), (10, 9),
                          (15, 16), (17, 18), (5, 6), (14, 13), (18, 17)]:
        adds.append((f"d{first}{second}", "sub", f"g{first}", f"g{second}"))
    for axis, terms in [("x", ["d12", "d78", "d910", "d1112", "d1314"]),
                        ("y", ["d34", "d78", "d109", "d1516", "d1718"]),
                        ("z", ["d56", "d1112", "d1413", "d1516", "d1817"])]:
        adds += [
            (f"j{axis}_a", "add", terms[0], terms[1]),
            (f"j{axis}_b", "add", terms[2], terms[3]),
            (f"j{axis}_c", "add", f"j{axis}_a", f"j{axis}_b"),
            (f"j{axis}", "add", f"j{axis}_c", terms[4]),
        ]
    adds += [
        ("cu7", "add", "jx", "jy"),
        ("cu9", "sub", "jx", "jy"),
        ("cu11", "add", "jx", "jz"),
        ("cu13", "sub", "jx", "jz"),
        ("cu15", "add", "jy", "jz"),
        ("cu17", "sub", "jy", "jz"),
    ]

    fmas += [
        ("q0", "fma", "jx", "jx", 0),
        ("q1", "fma", "jy", "jy", "q0"),
        ("usq", "fma", "jz", "jz", "q1"),
        ("base", "fma", 0xBFC00000, "usq", "drho"),
        ("e0", "fma", WEIGHT_BITS[0], "base", "-g0"),
        ("h0", "fma", "omega", "e0", "g0"),
    ]
    moment = {1: "jx", 3: "jy", 5: "jz"}
    for i in range(1, 19, 2):
        j = i + 1
        cu = moment.get(i, f"cu{i}")
        weight = WEIGHT_BITS[i]
        fmas += [
            (f"t{i}_{j}", "fma", cu, cu, 0),
            (f"a{i}_{j}", "fma", 0x40900000, f"t{i}_{j}", "base"),
            (f"p{i}", "fma", 0x40400000, cu, f"a{i}_{j}"),
            (f"m{j}", "fma", 0xC0400000, cu, f"a{i}_{j}"),
            (f"dp{i}", "fma", weight, f"p{i}", f"-g{i}"),
            (f"dm{j}", "fma", weight, f"m{j}", f"-g{j}"),
            (f"h{i}", "fma", "omega", f"dp{i}", f"g{i}"),
            (f"h{j}", "fma", "omega", f"dm{j}", f"g{j}"),
        ]
    return adds + fmas


COLLISION_PROGRAM = _collision_program()
OUTPUTS = [f"h{i}" for i in range(19)]


def _operand(values, operand, negate):
    if isinstance(operand, int):
        return operand
    if operand.startswith("-"):
        return negate(values[operand[1:]])
    return values[operand]


def collide_vector(stored, omega):
    """Collide many cells at once. stored: 19 arrays of binary16 offsets."""
    values = {f"g{i}": _to_f64(vh2f(stored[i])) for i in range(19)}
    values["omega"] = _to_f64(omega)
    constant = lambda bits: _to_f64(bits)
    for name, kind, *operands in COLLISION_PROGRAM:
        args = [constant(operand) if isinstance(operand, int) else _operand(values, operand, np.negative)
                for operand in operands]
        if kind == "fma":
            values[name] = _fma64(*args)
        elif kind == "add":
            values[name] = _fma64(args[0], 1.0, args[1])
        else:
            values[name] = _fma64(args[0], 1.0, -args[1])
    results = []
    overflow = None
    for name in OUTPUTS:
        h, ovf = vf2h(_to_bits(values[name]))
        results.append(h)
        overflow = ovf if overflow is None else overflow | ovf
    return results, overflow


def collide_cell(stored, omega, each=False):
    """Reference collision of one cell through lbm_fp.

    Returns (19 offsets, overflow), or with each=True the overflow of every output.
    """
    values = {f"g{i}": lbm_fp.h2f(stored[i]) for i in range(19)}
    values["omega"] = omega
    negate = lambda bits: bits ^ 0x80000000
    operation = {"fma": lbm_fp.fma32, "add": lbm_fp.add32, "sub": lbm_fp.sub32}
    for name, kind, *operands in COLLISION_PROGRAM:
        values[name] = operation[kind](*[_operand(values, operand, negate) for operand in operands])
    results = []
    overflows = []
    for name in OUTPUTS:
        h, ovf = lbm_fp.f2h(values[name])
        results.append(h)
        overflows.append(bool(ovf))
    return results, overflows if each else any(overflows)


def _collide_cells(arguments):
    columns, omega = arguments
    return [collide_cell(cell, omega) for cell in zip(*columns)]


def collide_reference(stored, omega, processes=1):
    """collide_vector computed cell by cell through lbm_fp, optionally on several processes."""
    columns = [[int(value) for value in column] for column in stored]
    count = len(columns[0])
    chunk = max(1, -(-count // (4 * processes)))
    work = [([column[start:start + chunk] for column in columns], omega) for start in range(0, count, chunk)]
    if processes > 1:
        import multiprocessing
        with multiprocessing.Pool(processes) as pool:
            parts = pool.map(_collide_cells, work)
    else:
        parts = [_collide_cells(item) for item in work]
    cells = [cell for part in parts for cell in part]
    results = [np.array([cell[0][i] for cell in cells], dtype=np.uint16) for i in range(19)]
    overflow = np.array([cell[1] for cell in cells], dtype=bool)
    return results, overflow


# SCHEDULE

def operation_counts():
    adder = sum(1 for operation in COLLISION_PROGRAM if operation[1] != "fma")
    fma = sum(1 for operation in COLLISION_PROGRAM if operation[1] == "fma")
    return adder, fma


def modulo_schedule(fma_units, fma_latency, add_latency):
    """Greedy modulo schedule of one cell on one adder and fma_units FMAs.

    Cells carry no dependence on each other, so every operation fits once the
    initiation interval covers the busiest unit.
    """
    interval = 80 if fma_units == 1 else 60
    adder_count, fma_count = operation_counts()
    if adder_count > interval or -(-fma_count // fma_units) > interval:
        raise ValueError(f"operations do not fit an initiation interval of {interval}")
    units = ["add"] + [f"fma{k}" for k in range(fma_units)]
    busy = {unit: set() for unit in units}
    ready = {f"g{i}": 0 for i in range(19)}
    ready["omega"] = 0
    issue = {}
    for name, kind, *operands in COLLISION_PROGRAM:
        start = max((ready[operand.lstrip("-")] for operand in operands if isinstance(operand, str)),
                    default=0)
        latency = fma_latency if kind == "fma" else add_latency
        candidates = [unit for unit in units if unit.startswith("fma")] if kind == "fma" else ["add"]
        cycle = start
        while True:
            free = [unit for unit in candidates if cycle % interval not in busy[unit]]
            if free:
                busy[free[0]].add(cycle % interval)
                issue[name] = (free[0], cycle)
                ready[name] = cycle + latency
                break
            cycle += 1
    length = max(ready[name] for name in OUTPUTS)
    load = {unit: len(busy[unit]) for unit in units}
    return interval, load, length, issue


# IMAGE LAYOUT

def image_to_lattice(image):
    """Tile image (20480 words) to populations [19][z][y][x] and flags [z][y][x]."""
    words = np.asarray(image, dtype=np.uint64).reshape(PARTITIONS, ARRAYS, PART_Z, TILE_Y, 2)
    shifts = np.arange(4, dtype=np.uint64) * np.uint64(16)
    lanes = (words[..., None] >> shifts) & np.uint64(0xFFFF)
    lanes = lanes.astype(np.uint16).reshape(PARTITIONS, ARRAYS, PART_Z, TILE_Y, TILE_X)
    lattice = lanes.transpose(1, 0, 2, 3, 4).reshape(ARRAYS, COLUMN_Z, TILE_Y, TILE_X)
    return lattice[:19].copy(), lattice[FLAG_ARRAY].copy()


def lattice_to_image(populations, flags):
    lattice = np.concatenate([populations, flags[None]], axis=0).astype(np.uint64)
    lanes = lattice.reshape(ARRAYS, PARTITIONS, PART_Z, TILE_Y, 2, 4).transpose(1, 0, 2, 3, 4, 5)
    shifts = np.arange(4, dtype=np.uint64) * np.uint64(16)
    words = np.bitwise_or.reduce(lanes << shifts, axis=-1)
    return words.reshape(IMAGE_WORDS).astype(np.uint64)


def image_line(partition, array, z_local, y, xk):
    return (partition * ARRAYS + array) * WORDS + z_local * 16 + y * 2 + xk


def slot_line(direction, z, y, x):
    """Image line and lane of slot A[(x, y, z)][direction] of a tile."""
    return image_line(z // PART_Z, direction, z % PART_Z, y, x // 4), x % 4


def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != IMAGE_WORDS:
        raise ValueError(f"{path}: {len(lines)} lines, expected {IMAGE_WORDS}")
    return np.array([int(line, 16) for line in lines], dtype=np.uint64)


def write_hex(path, image):
    with open(path, "w") as handle:
        handle.write("".join(f"{int(word):016x}\n" for word in image))


# BLOCK OF TILES

def tile_name(dx, dy):
    letter = {-1: "m", 0: "0", 1: "p"}
    return f"t{letter[dx]}{letter[dy]}"


@dataclass
class Block:
    """One tile, or a 3x3 block of tiles whose centre (0, 0) is the device under test.

    populations[i][z][Y][X] and flags[z][Y][X] cover the whole block, with
    X = (dx + span // 2) * 8 + x.
    """
    span: int
    populations: np.ndarray
    flags: np.ndarray
    faces: dict
    periodic: bool = False     # a single tile whose linked faces meet its own opposite faces

    @classmethod
    def from_images(cls, images, faces, periodic=False):
        span = 3 if len(images) > 1 else 1
        if span == 3 and len(images) != 9:
            raise ValueError("a block of tiles needs all nine images")
        if periodic and span != 1:
            raise ValueError("only a single tile is periodic")
        half = span // 2
        populations = np.zeros((19, COLUMN_Z, TILE_Y * span, TILE_X * span), dtype=np.uint16)
        flags = np.zeros((COLUMN_Z, TILE_Y * span, TILE_X * span), dtype=np.uint16)
        for (dx, dy), image in images.items():
            tile_populations, tile_flags = image_to_lattice(image)
            ys = slice((dy + half) * TILE_Y, (dy + half + 1) * TILE_Y)
            xs = slice((dx + half) * TILE_X, (dx + half + 1) * TILE_X)
            populations[:, :, ys, xs] = tile_populations
            flags[:, ys, xs] = tile_flags
        block = cls(span, populations, flags, dict(faces), periodic)
        block.check_faces()
        return block

    def tiles(self):
        half = self.span // 2
        return [(dx, dy) for dy in range(-half, half + 1) for dx in range(-half, half + 1)]

    def check_faces(self):
        if self.periodic:
            if self.faces[(0, 0)] != FACE_N | FACE_S | FACE_E | FACE_W:
                raise ValueError("a periodic tile links all four faces")
            return
        half = self.span // 2
        for (dx, dy) in self.tiles():
            face = self.faces[(dx, dy)]
            for bit, (step_x, step_y) in [(FACE_N, (0, 1)), (FACE_S, (0, -1)),
                                          (FACE_E, (1, 0)), (FACE_W, (-1, 0))]:
                if face & bit and (abs(dx + step_x) > half or abs(dy + step_y) > half):
                    raise ValueError(f"tile {tile_name(dx, dy)} links a face with no neighbour image")

    def image(self, dx, dy):
        half = self.span // 2
        ys = slice((dy + half) * TILE_Y, (dy + half + 1) * TILE_Y)
        xs = slice((dx + half) * TILE_X, (dx + half + 1) * TILE_X)
        return lattice_to_image(self.populations[:, :, ys, xs], self.flags[:, ys, xs])

    def copy(self):
        return Block(self.span, self.populations.copy(), self.flags.copy(), dict(self.faces), self.periodic)

    @property
    def shape(self):
        return self.flags.shape

    def reach(self):
        """reach[k][z][Y][X]: cell + c_k is in the column and not across an open face."""
        depth, height, width = self.shape
        half = self.span // 2
        z, y, x = np.meshgrid(np.arange(depth), np.arange(height), np.arange(width), indexing="ij")
        face = np.zeros((height, width), dtype=np.uint8)
        for (dx, dy) in self.tiles():
            face[(dy + half) * TILE_Y:(dy + half + 1) * TILE_Y,
                 (dx + half) * TILE_X:(dx + half + 1) * TILE_X] = self.faces[(dx, dy)]
        face = np.broadcast_to(face, (depth, height, width))
        result = np.zeros((19,) + self.shape, dtype=bool)
        for k, (cx, cy, cz) in enumerate(VELOCITY):
            target_x = x + cx
            target_y = y + cy
            inside = ((z + cz >= 0) & (z + cz < depth) & (target_x >= 0) & (target_x < width)
                      & (target_y >= 0) & (target_y < height))
            cross_x = target_x // TILE_X != x // TILE_X
            cross_y = target_y // TILE_Y != y // TILE_Y
            if cx:
                inside &= ~cross_x | ((face & (FACE_E if cx > 0 else FACE_W)) != 0)
            if cy:
                inside &= ~cross_y | ((face & (FACE_N if cy > 0 else FACE_S)) != 0)
            result[k] = inside
        return result


# STEP

@dataclass
class StepReport:
    slots: np.ndarray                 # flat slot indices written, direction * cells + cell
    collided: int
    saturated: dict = field(default_factory=dict)   # tile -> saturation events per partition
    rounding: float = 0.0             # bound on the mass change that rounding can cause
    cells: np.ndarray = None          # fluid cells collided, flat index
    inputs: list = None               # 19 arrays of binary16 offsets read by those cells
    outputs: list = None              # 19 arrays of results
    overflow: np.ndarray = None       # per cell: some f2h saturated
    status: dict = None               # tile -> part_status counts per partition


class SlotConflict(AssertionError):
    pass


def free_slip_hits(block, reach, fluid_cells):
    """Results of fluid cells that meet a free-slip wall where the A1 reflection conditions hold.

    Returns entries (direction, mask over fluid_cells, mirror direction, u cells,
    v cells, normal axis), whatever the mode of the step.
    """
    depth, height, width = block.shape
    stride = np.array([height * width, width, 1])
    flags = block.flags.reshape(-1)
    code = flags & 3
    normal = (flags >> 2) & 7
    hits = []

    def offset(vector):
        return int(np.dot(vector[::-1], stride))

    for i in range(1, 19):
        c = np.array(VELOCITY[i])
        inside = reach[i].reshape(-1)[fluid_cells]
        neighbour = np.where(inside, fluid_cells + offset(c), 0)
        free_slip = inside & (code[neighbour] == CODE_FREE_SLIP)
        if not free_slip.any():
            continue
        for axis in range(3):
            for sign in range(2):
                n = np.zeros(3, dtype=int)
                n[axis] = -1 if sign else 1
                along = int(np.dot(c, n))
                if along == 0:
                    continue
                tangent = c - along * n
                mirror = DIRECTION[tuple(c - 2 * along * n)]
                normal_code = axis | (sign << 2)
                candidate = free_slip & (normal[neighbour] == normal_code)
                v_step = DIRECTION[tuple(along * n)]
                v_inside = reach[v_step].reshape(-1)[fluid_cells]
                v_cell = np.where(v_inside, fluid_cells + offset(along * n), 0)
                candidate &= v_inside & (code[v_cell] == CODE_FREE_SLIP) & (normal[v_cell] == normal_code)
                u_step = DIRECTION[tuple(tangent)]
                u_inside = reach[u_step].reshape(-1)[fluid_cells]
                u_cell = np.where(u_inside, fluid_cells + offset(tangent), 0)
                candidate &= u_inside & (code[u_cell] == CODE_FLUID)
                if candidate.any():
                    hits.append((i, candidate, mirror, u_cell, v_cell, axis))
    return hits


def write_plan(block, parity, mode, open_rule, reach, fluid_cells):
    """Where each fluid cell's result of each direction goes.

    Returns entries (kind, direction, mask over fluid_cells, target direction,
    target cells, zero). kind is plain, wall, outside or reflect, and zero marks
    the +0 write of an odd step toward an outside cell.
    """
    depth, height, width = block.shape
    stride = np.array([height * width, width, 1])
    flags = block.flags.reshape(-1)
    code = flags & 3
    odd = parity & 1
    reflections = free_slip_hits(block, reach, fluid_cells) if mode == "A1" else []
    plan = []

    def offset(vector):
        return int(np.dot(vector[::-1], stride))

    for i in range(19):
        if i == 0:
            plan.append(("plain", 0, np.ones(fluid_cells.size, dtype=bool), 0, fluid_cells, False))
            continue
        c = np.array(VELOCITY[i])
        inside = reach[i].reshape(-1)[fluid_cells]
        neighbour = np.where(inside, fluid_cells + offset(c), 0)
        neighbour_code = np.where(inside, code[neighbour], CODE_FLUID)
        plain = inside & (neighbour_code == CODE_FLUID)
        wall = inside & (neighbour_code != CODE_FLUID)
        outside = ~inside

        # free slip (A1)
        for direction, candidate, mirror, u_cell, v_cell, _ in reflections:
            if direction != i:
                continue
            if odd:
                plan.append(("reflect", i, candidate, mirror, u_cell, False))
            else:
                plan.append(("reflect", i, candidate, OPPOSITE[mirror], v_cell, False))
            wall &= ~candidate

        # plain, no-slip and outside targets
        if odd:
            plan.append(("plain", i, plain, i, neighbour, False))
            plan.append(("wall", i, wall, OPPOSITE[i], fluid_cells, False))
            if open_rule == "zero":
                plan.append(("outside", i, outside, OPPOSITE[i], fluid_cells, True))
        else:
            plan.append(("plain", i, plain, OPPOSITE[i], fluid_cells, False))
            plan.append(("outside", i, outside, OPPOSITE[i], fluid_cells, False))
            plan.append(("wall", i, wall, i, neighbour, False))
    return plan


def part_status(block, reach, fluid_cells, overflow):
    """Counts of the partition status word for one step, per tile and partition.

    Returns {tile: [(saturated groups, free-slip hits, last normal axis)] * 8}.
    Counts are not capped. The last axis follows write-back order (group, then
    direction, then lane) and is 0 where a partition has no hit.
    """
    depth, height, width = block.shape
    half = block.span // 2
    z = fluid_cells // (height * width)
    y = (fluid_cells // width) % height
    x = fluid_cells % width
    owner = ((y // TILE_Y) * block.span + x // TILE_X) * PARTITIONS + z // PART_Z
    word = (z % PART_Z) * 16 + (y % TILE_Y) * 2 + (x % TILE_X) // 4
    owners = block.span * block.span * PARTITIONS

    # saturated groups
    groups = np.unique(owner[overflow] * WORDS + word[overflow])
    saturated = np.bincount(groups // WORDS, minlength=owners)

    # free-slip hits in write-back order
    hit_cells = []
    hit_order = []
    hit_axis = []
    for direction, candidate, _, _, _, axis in free_slip_hits(block, reach, fluid_cells):
        cells = np.nonzero(candidate)[0]
        hit_cells.append(cells)
        hit_order.append((word[cells] * 19 + direction) * 4 + x[cells] % 4)
        hit_axis.append(np.full(cells.size, axis))
    hit_cells = np.concatenate(hit_cells) if hit_cells else np.zeros(0, dtype=np.int64)
    hit_order = np.concatenate(hit_order) if hit_order else np.zeros(0, dtype=np.int64)
    hit_axis = np.concatenate(hit_axis) if hit_axis else np.zeros(0, dtype=np.int64)
    hit_owner = owner[hit_cells]
    hits = np.bincount(hit_owner, minlength=owners)
    last_axis = np.zeros(owners, dtype=int)
    order = np.lexsort((hit_order, hit_owner))
    sorted_owner = hit_owner[order]
    last = np.ones(order.size, dtype=bool)
    last[:-1] = sorted_owner[1:] != sorted_owner[:-1]
    last_axis[sorted_owner[last]] = hit_axis[order][last]

    status = {}
    for (dx, dy) in block.tiles():
        base = ((dy + half) * block.span + dx + half) * PARTITIONS
        status[(dx, dy)] = [(int(saturated[base + p]), int(hits[base + p]), int(last_axis[base + p]))
                            for p in range(PARTITIONS)]
    return status


class SaturationFlags:
    """Bit 3 of every partition status word: the sticky saturation flag of revision A1.

    A step sets the flag of each partition in which a result of a fluid cell saturated. A status read
    returns the flag and clears it, but a saturation in the cycle of that read sets it again, so the next
    read reports it. The bit reads 0 in A0.
    """

    def __init__(self, mode="A1"):
        self.mode = mode
        self.flags = {}

    def step(self, report):
        for tile, counts in report.saturated.items():
            for partition, count in enumerate(counts):
                if count:
                    self.flags[(tile, partition)] = True

    def read(self, partition, tile=(0, 0), saturation=False):
        value = self.flags.get((tile, partition), False)
        self.flags[(tile, partition)] = saturation
        return int(value and self.mode == "A1")

    def read_all(self, tile=(0, 0)):
        return [self.read(partition, tile) for partition in range(PARTITIONS)]


def step(block, parity, omega, mode="A0", open_rule="zero", reference_processes=0):
    """One AA step of the whole block. Returns (new block, StepReport).

    open_rule "zero" is the specified rule; "drop" only drops an odd step's
    outward write, which leaves a stale population in the cell's own slot and
    is kept to show that difference. reference_processes > 0 collides through
    lbm_fp on that many processes instead of the vector path.
    """
    if mode not in ("A0", "A1"):
        raise ValueError(f"unknown mode {mode}")
    if block.periodic:
        return _step_periodic(block, parity, omega, mode, open_rule, reference_processes)
    depth, height, width = block.shape
    cells = depth * height * width
    stride = (height * width, width, 1)
    populations = block.populations.reshape(19, cells)
    flags = block.flags.reshape(-1)
    fluid_cells = np.nonzero((flags & 3) == CODE_FLUID)[0]
    reach = block.reach()

    # gather inputs
    stored = []
    for i in range(19):
        if parity & 1 == 0:
            stored.append(populations[i, fluid_cells])
            continue
        cx, cy, cz = VELOCITY[i]
        source_ok = reach[OPPOSITE[i]].reshape(-1)[fluid_cells]
        source = fluid_cells - (cz * stride[0] + cy * stride[1] + cx * stride[2])
        values = populations[OPPOSITE[i], np.where(source_ok, source, 0)]
        stored.append(np.where(source_ok, values, np.uint16(0)).astype(np.uint16))

    # collide
    if reference_processes:
        results, overflow = collide_reference(stored, omega, reference_processes)
    else:
        results, overflow = collide_vector(stored, omega)
    rounding = rounding_bound(stored, results)

    # resolve and write
    slot_parts = []
    value_parts = []
    for _, i, mask, target_direction, target_cell, zero in write_plan(block, parity, mode, open_rule,
                                                                     reach, fluid_cells):
        if not mask.any():
            continue
        target = np.broadcast_to(target_cell, mask.shape)[mask]
        slot_parts.append(target_direction * cells + target)
        value = np.zeros(target.size, dtype=np.uint16) if zero else results[i][mask]
        value_parts.append(value)
    slots = np.concatenate(slot_parts) if slot_parts else np.zeros(0, dtype=np.int64)
    values = np.concatenate(value_parts) if value_parts else np.zeros(0, dtype=np.uint16)
    check_unique(slots)

    new_populations = populations.copy()
    new_populations.reshape(-1)[slots] = values
    new_block = Block(block.span, new_populations.reshape(block.populations.shape), block.flags.copy(),
                      dict(block.faces))

    # saturation per tile and partition
    half = block.span // 2
    z = fluid_cells // stride[0]
    y = (fluid_cells // stride[1]) % height
    x = fluid_cells % width
    saturated = {}
    for (dx, dy) in block.tiles():
        in_tile = overflow & (x // TILE_X == dx + half) & (y // TILE_Y == dy + half)
        saturated[(dx, dy)] = np.bincount(z[in_tile] // PART_Z, minlength=PARTITIONS).tolist()
    status = part_status(block, reach, fluid_cells, overflow)
    report = StepReport(slots, int(fluid_cells.size), saturated, rounding, fluid_cells, stored, results, overflow,
                        status)
    return new_block, report


def _step_periodic(block, parity, omega, mode, open_rule, reference_processes):
    """One step of a periodic tile, taken as the centre of a 3x3 block of its own copies.

    A step reads, resolves and writes at most one cell away, and every cell that writes into the centre
    sees only cells of the block, so the centre is exact. The report keeps the centre's cells.
    """
    image = block.image(0, 0)
    images = {}
    faces = {}
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            images[(dx, dy)] = image
            faces[(dx, dy)] = ((FACE_N if dy < 1 else 0) | (FACE_S if dy > -1 else 0)
                               | (FACE_E if dx < 1 else 0) | (FACE_W if dx > -1 else 0))
    wide, report = step(Block.from_images(images, faces), parity, omega, mode, open_rule, reference_processes)
    centre = Block.from_images({(0, 0): wide.image(0, 0)}, dict(block.faces), periodic=True)

    depth, height, width = wide.shape
    z = report.cells // (height * width)
    y = (report.cells // width) % height
    x = report.cells % width
    inside = (x // TILE_X == 1) & (y // TILE_Y == 1)
    direction = report.slots // (depth * height * width)
    cell = report.slots % (depth * height * width)
    slot_z = cell // (height * width)
    slot_y = (cell // width) % height
    slot_x = cell % width
    slot_inside = (slot_x // TILE_X == 1) & (slot_y // TILE_Y == 1)
    tile_cells = COLUMN_Z * TILE_Y * TILE_X
    slot_cell = (slot_z * TILE_Y + slot_y - TILE_Y) * TILE_X + slot_x - TILE_X
    report.slots = (direction * tile_cells + slot_cell)[slot_inside]
    report.cells = ((z * TILE_Y + y - TILE_Y) * TILE_X + x - TILE_X)[inside]
    report.inputs = [values[inside] for values in report.inputs]
    report.outputs = [values[inside] for values in report.outputs]
    report.overflow = report.overflow[inside]
    report.collided = int(inside.sum())
    report.saturated = {(0, 0): report.saturated[(0, 0)]}
    report.status = {(0, 0): report.status[(0, 0)]}
    report.rounding = rounding_bound(report.inputs, report.outputs)
    return centre, report


def rounding_bound(stored, results):
    """Bound on |mass after - mass before| of one collision of these cells.

    Every stored result is within half a binary16 ulp of its FP32 value, and
    the FP32 collision is taken as exact to 2^-18 of the magnitudes involved.
    That holds for offsets well below 1, where the squared moments stay small
    against the populations.
    """
    inputs = np.abs(np.array(stored, dtype=np.uint16).view(np.float16).astype(np.float64))
    outputs = np.abs(np.array(results, dtype=np.uint16).view(np.float16).astype(np.float64))
    exponent = np.maximum(np.floor(np.log2(np.maximum(outputs, 2.0 ** -24))), -14)
    return float((2.0 ** (exponent - 11)).sum() + 2.0 ** -18 * (inputs.sum() + outputs.sum()))


def check_unique(slots):
    unique, counts = np.unique(slots, return_counts=True)
    if (counts > 1).any():
        raise SlotConflict(f"{int((counts > 1).sum())} slots written more than once, first {int(unique[counts > 1][0])}")


def step_image(image, parity, omega, face=0, mode="A0", neighbours=None, open_rule="zero"):
    """One step of a tile given as an image. neighbours: {(dx, dy): (image, face)} for a 3x3 block."""
    images = {(0, 0): image}
    faces = {(0, 0): face}
    for key, (neighbour_image, neighbour_face) in (neighbours or {}).items():
        images[key] = neighbour_image
        faces[key] = neighbour_face
    block = Block.from_images(images, faces)
    new_block, report = step(block, parity, omega, mode, open_rule)
    return {key: new_block.image(*key) for key in block.tiles()}, report


# MASS

def mass(block, parity, tile=None):
    """Sum of rho over fluid cells, from the populations that a step of this parity reads.

    Offsets are taken in FP64 and the weights added back, so the sum is the
    mass of the lattice whatever layout the last step left.
    """
    depth, height, width = block.shape
    cells = depth * height * width
    stride = (height * width, width, 1)
    populations = block.populations.reshape(19, cells)
    flags = block.flags.reshape(-1)
    selected = (flags & 3) == CODE_FLUID
    if tile is not None:
        half = block.span // 2
        x = np.arange(cells) % width
        y = (np.arange(cells) // width) % height
        selected &= (x // TILE_X == tile[0] + half) & (y // TILE_Y == tile[1] + half)
    fluid_cells = np.nonzero(selected)[0]
    reach = block.reach()
    total = 0.0
    for i in range(19):
        if parity & 1 == 0:
            stored = populations[i, fluid_cells]
        else:
            cx, cy, cz = VELOCITY[i]
            source_ok = reach[OPPOSITE[i]].reshape(-1)[fluid_cells]
            source = fluid_cells - (cz * stride[0] + cy * stride[1] + cx * stride[2])
            stored = np.where(source_ok, populations[OPPOSITE[i], np.where(source_ok, source, 0)], 0)
        offsets = np.asarray(stored, dtype=np.uint16).view(np.float16).astype(np.float64)
        total += float(offsets.sum()) + WEIGHT[i] * fluid_cells.size
    return total


# COMMAND LINE

def _print_schedule(fma_latency, add_latency):
    adder, fma = operation_counts()
    print(f"operations per cell: adder {adder}, fma {fma}")
    print(f"latencies: fma {fma_latency}, adder {add_latency} cycles")
    print(f"{'FMA_UNITS':>9} {'II':>4} {'group':>6} {'adder':>6} {'fma per unit':>13} {'cell latency':>13}")
    for units in (1, 2):
        interval, load, length, _ = modulo_schedule(units, fma_latency, add_latency)
        fma_load = "+".join(str(load[f"fma{k}"]) for k in range(units))
        print(f"{units:>9} {interval:>4} {4 * interval:>6} {load['add']:>6} {fma_load:>13} {length:>13}")


def _verify_case(directory, mode):
    settings = {}
    with open(os.path.join(directory, "case.txt")) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            settings.setdefault(key, value)
    steps = int(settings["steps"])
    omega = int(settings["omega"], 16)
    tiles = int(settings.get("tiles", "1"))
    prefix = "c" if mode == "A0" else "a1"
    images = {(0, 0): read_hex(os.path.join(directory, "c_init.hex"))}
    faces = {(0, 0): int(settings["face"], 16)}
    if tiles == 9:
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                if (dx, dy) != (0, 0):
                    name = tile_name(dx, dy)
                    images[(dx, dy)] = read_hex(os.path.join(directory, f"{name}_init.hex"))
                    faces[(dx, dy)] = int(settings[f"face_{name}"], 16)
    block = Block.from_images(images, faces, periodic=settings.get("periodic", "0") == "1")
    first = int(settings.get("first_step", "0"))
    failures = 0
    for k in range(1, steps + 1):
        block, _ = step(block, first + k - 1, omega, mode)
        expected = read_hex(os.path.join(directory, f"{prefix}_step{k}.hex"))
        differ = int(np.count_nonzero(block.image(0, 0) != expected))
        print(f"{directory}: {prefix}_step{k}.hex {'matches' if differ == 0 else f'differs in {differ} words'}")
        failures += differ != 0
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="D3Q19 AA-pattern reference model of the tile")
    parser.add_argument("--schedule", action="store_true", help="print initiation intervals and unit loads")
    parser.add_argument("--fma-latency", type=int, default=5)
    parser.add_argument("--add-latency", type=int, default=3)
    parser.add_argument("--verify", metavar="CASE_DIR", nargs="*", default=[],
                        help="rerun cases from c_init.hex and compare every expected image")
    parser.add_argument("--mode", choices=["A0", "A1"], default="A0")
    args = parser.parse_args(argv)
    if not args.schedule and not args.verify:
        parser.print_help()
        return 2
    if args.schedule:
        _print_schedule(args.fma_latency, args.add_latency)
    failures = 0
    for directory in args.verify:
        failures += _verify_case(directory, args.mode)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
