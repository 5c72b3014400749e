#!/usr/bin/env python3
import argparse
import filecmp
import os
import sys
import tempfile
import time

import numpy as np

import lbm_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUT = os.path.join(REPOSITORY, "tests", "cases")

# Processes for colliding every cell through lbm_fp instead of the vector path (0: vector)
REFERENCE_PROCESSES = 0

# The A1 saturation cell whose one saturating result the bench aims a status read at, (x, y, z) in partition 0
READ_CYCLE_CELL = (1, 2, 1)

OMEGA = {
    "workload": 0x3FCCCCCD,        # 1.6
    "z_latency": 0x3FCCCCCD,       # 1.6
    "closed_box": 0x3FC00000,      # 1.5
    "walls": 0x3FE66666,           # 1.8
    "links": 0x3FB33333,           # 1.4
    "saturation": 0x3F800000,      # 1.0
    "open_boundary": 0x3FD9999A,   # 1.7
    "a1_free_slip_box": 0x3FC00000,    # 1.5
    "a1_mixed_floors": 0x3FE66666,     # 1.8
    "a1_saturation": 0x3F800000,       # 1.0
}


# LATTICE HELPERS

def flag(code, axis=0, sign=0, reserved=0):
    return code | (axis << 2) | (sign << 4) | (reserved << 5)


def grid(depth, height, width):
    return np.meshgrid(np.arange(depth), np.arange(height), np.arange(width), indexing="ij")


def equilibrium(density, velocity):
    """Binary16 offsets f_i - w_i of the incompressible equilibrium, per direction."""
    ux, uy, uz = velocity
    usq = ux * ux + uy * uy + uz * uz
    offsets = []
    for i, (cx, cy, cz) in enumerate(model.VELOCITY):
        cu = cx * ux + cy * uy + cz * uz
        offsets.append(model.WEIGHT[i] * (density + 3.0 * cu + 4.5 * cu * cu - 1.5 * usq))
    return np.array(offsets)


def to_half(values):
    return np.asarray(values, dtype=np.float64).astype(np.float16).view(np.uint16)


def uniform(rng, low, high, shape):
    return low + (high - low) * rng.random(shape)


def single_tile(populations, flags, face=0, periodic=False):
    image = model.lattice_to_image(populations, flags)
    return model.Block.from_images({(0, 0): image}, {(0, 0): face}, periodic)


# CASES

def smooth_flow():
    """All-fluid populations of the workload: a smooth velocity field with noise, offsets below 0.01."""
    rng = np.random.default_rng(101)
    z, y, x = grid(64, 8, 8)
    phase_z = 2 * np.pi * z / 64
    phase_y = 2 * np.pi * y / 8
    phase_x = 2 * np.pi * x / 8
    density = 0.004 * np.sin(phase_z + phase_x)
    velocity = (0.02 * np.sin(phase_z) * np.cos(phase_y),
                0.015 * np.cos(phase_z) * np.sin(phase_x),
                0.01 * np.cos(phase_x + phase_y))
    offsets = equilibrium(density, velocity) + uniform(rng, -2e-4, 2e-4, (19, 64, 8, 8))
    assert np.abs(offsets).max() < 0.01
    return to_half(offsets), np.zeros((64, 8, 8), dtype=np.uint16)


def case_workload():
    populations, flags = smooth_flow()
    # Every face is in link mode and the bench joins E to W and N to S, so the tile is its own neighbour.
    return {
        "description": "one tile, all fluid, periodic in x and y with every face in link mode, smooth "
                       "velocity field with noise, offsets below 0.01; the throughput run takes the first "
                       "two steps, and the core reset test all four",
        "block": single_tile(populations, flags, face=model.FACE_N | model.FACE_S | model.FACE_E | model.FACE_W,
                             periodic=True),
        "steps": 4,
    }


def case_z_latency():
    populations, flags = smooth_flow()
    return {
        "description": "one tile, all fluid, open faces, the workload's smooth velocity field with noise; the "
                       "z_latency probe times the odd step, whose z reads meet no link traffic",
        "block": single_tile(populations, flags),
        "steps": 2,
    }


def case_closed_box():
    rng = np.random.default_rng(202)
    z, y, x = grid(64, 8, 8)

    # The box spans layers 4 to 11, across the boundary of partitions 0 and 1. Every cell outside it is a
    # wall, so the bench loads and reads back only the words around the box.
    flags = np.full((64, 8, 8), flag(model.CODE_NO_SLIP), dtype=np.uint16)
    inside = (x >= 1) & (x <= 6) & (y >= 1) & (y <= 6) & (z >= 5) & (z <= 10)
    flags[inside] = flag(model.CODE_FLUID)

    # obstacles across the partition boundary z = 7 / 8, and a reserved code
    flags[7:9, 2:4, 2:4] = flag(model.CODE_NO_SLIP)
    flags[7, 5, 4] = flag(model.CODE_NO_SLIP)
    flags[8, 5, 5] = flag(model.CODE_NO_SLIP)
    flags[6, 1, 6] = flag(model.CODE_NO_SLIP)
    flags[9, 6, 1] = flag(model.CODE_NO_SLIP)
    flags[6, 4, 4] = flag(3)

    offsets = uniform(rng, -0.004, 0.004, (19, 64, 8, 8))
    populations = to_half(offsets)
    return {
        "description": "a box closed by no-slip walls in layers 4 to 11 across partitions 0 and 1, "
                       "obstacles across the partition boundary, random fluid, walls elsewhere; "
                       "mass must be conserved",
        "block": single_tile(populations, flags),
        "steps": 2,
        "mass": True,
    }


def case_walls():
    rng = np.random.default_rng(303)
    z, y, x = grid(64, 8, 8)
    reserved = np.floor(rng.random((64, 8, 8)) * 2048).astype(np.uint16)
    flags = np.zeros((64, 8, 8), dtype=np.uint16)

    # Fluid and walls of interest fill layers 4 to 11 (partitions 0 and 1), and no-slip walls the rest, so
    # the bench loads and reads back only the words around them.
    region = (z >= 4) & (z <= 11)

    # free-slip planes: south tile face, a double layer across partitions 0 and 1 whose upper layer is
    # mostly no-slip, east tile face
    flags[10:12, 0, 2:5] = flag(model.CODE_FREE_SLIP, axis=1, sign=0)
    flags[7, 2:7, 2:8] = flag(model.CODE_FREE_SLIP, axis=2, sign=1)
    flags[8, 2:7, 2:8] = flag(model.CODE_NO_SLIP)
    flags[8, 3:5, 3:6] = flag(model.CODE_FREE_SLIP, axis=2, sign=0)
    flags[4:7, 3:8, 7] = flag(model.CODE_FREE_SLIP, axis=0, sign=1)

    # lone free-slip cells (convex corners), a reserved normal axis, reserved code
    for zz, yy, xx, axis, sign in [(5, 4, 4, 2, 0), (10, 7, 3, 1, 1), (9, 3, 0, 0, 0),
                                   (6, 5, 5, 3, 0), (11, 2, 5, 2, 1)]:
        flags[zz, yy, xx] = flag(model.CODE_FREE_SLIP, axis=axis, sign=sign)
    for zz, yy, xx in [(5, 6, 2), (10, 0, 7), (9, 4, 1)]:
        flags[zz, yy, xx] = flag(3)

    # random no-slip obstacles to about 10% walls, plus cells on partition and tile faces
    free = region & ((flags & 3) == 0)
    obstacle = free & (rng.random((64, 8, 8)) < 0.055)
    on_faces = free & ((z % 8 == 0) | (z % 8 == 7) | (x == 0) | (x == 7) | (y == 0) | (y == 7))
    obstacle |= on_faces & (rng.random((64, 8, 8)) < 0.03)
    flags[obstacle | ~region] = flag(model.CODE_NO_SLIP)

    # In partitions 2 to 7, a fluid row at y = 1 between a free-slip plane at y = 0 (normal +y) and one in
    # the layer below (normal +z), so every lane meets both normals. A third of the cells of the lower plane
    # carry the reserved axis, at other x in each partition, and never qualify as v. Partitions 0 and 1 are
    # left out, since more hits would stop their counts at 63.
    for p in range(2, 8):
        base = 8 * p + 2
        flags[base + 1, 1, :] = flag(model.CODE_FLUID)
        flags[base + 1, 0, :] = flag(model.CODE_FREE_SLIP, axis=1, sign=0)
        for xx in range(8):
            axis = 3 if (xx + p) % 3 == 1 else 2
            flags[base, 1, xx] = flag(model.CODE_FREE_SLIP, axis=axis, sign=0)

    flags |= reserved << 5
    velocity = (0.01, -0.02, 0.015)
    offsets = equilibrium(0.002, velocity)[:, None, None, None] + uniform(rng, -0.003, 0.003, (19, 64, 8, 8))
    populations = to_half(offsets)
    return {
        "description": "one tile, open faces, layers 4 to 11 with about 10% wall cells: no-slip "
                       "obstacles, free-slip planes on the south and east tile faces and across "
                       "partitions 0 and 1, lone free-slip and reserved codes, random reserved flag "
                       "bits; in partitions 2 to 7 a fluid row between free-slip planes of normal "
                       "+y and +z, some with the reserved axis; no-slip walls elsewhere",
        "block": single_tile(populations, flags),
        "steps": 2,
        "modes": ("A0", "A1"),
    }


def case_links():
    rng = np.random.default_rng(404)
    span = 24
    z, y, x = grid(64, span, span)
    flags = np.zeros((64, span, span), dtype=np.uint16)

    # Only cells within three cells of the centre tile carry random populations.
    # The rest of the neighbours sits at rest, which the centre cannot see in two steps.
    halo = (x >= 5) & (x < 19) & (y >= 5) & (y < 19)
    offsets = np.where(halo, uniform(rng, -0.005, 0.005, (19, 64, span, span)), 0.0)
    offsets += np.where(halo, equilibrium(0.0, (0.01, 0.01, -0.005))[:, None, None, None], 0.0)
    populations = to_half(offsets)

    # Fluid fills layers 4 to 11 (partitions 0 and 1) and no-slip walls the rest, so the bench loads and
    # reads back only the words around them.
    flags[(z < 4) | (z > 11)] = flag(model.CODE_NO_SLIP)

    # walls on the tile faces around the centre, a corner column and its diagonal partner
    for zz, yy, xx in [(4, 10, 8), (5, 13, 15), (6, 8, 11), (7, 15, 12), (8, 11, 7),
                       (9, 7, 13), (10, 16, 9), (11, 12, 16), (7, 15, 15), (8, 16, 16),
                       (7, 8, 8), (8, 7, 7), (10, 15, 8), (5, 9, 15), (11, 14, 8)]:
        flags[zz, yy, xx] = flag(model.CODE_NO_SLIP)
    flags[9, 8, 14] = flag(model.CODE_FREE_SLIP, axis=1, sign=0)
    flags[6, 12, 7] = flag(3)

    images = {}
    faces = {}
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            ys = slice((dy + 1) * 8, (dy + 2) * 8)
            xs = slice((dx + 1) * 8, (dx + 2) * 8)
            images[(dx, dy)] = model.lattice_to_image(populations[:, :, ys, xs], flags[:, ys, xs])
            faces[(dx, dy)] = ((model.FACE_N if dy < 1 else 0) | (model.FACE_S if dy > -1 else 0)
                               | (model.FACE_E if dx < 1 else 0) | (model.FACE_W if dx > -1 else 0))
    return {
        "description": "3x3 tiles, the centre is the device under test with every face in link "
                       "mode, outer faces of the block open, random fluid in layers 4 to 11 within "
                       "three cells of the centre tile, no-slip walls on the tile faces, at a tile "
                       "corner and in the other layers",
        "block": model.Block.from_images(images, faces),
        "steps": 2,
    }


def case_saturation():
    rng = np.random.default_rng(505)

    # Offsets of either sign from 2^-24 to 2^-6, so that the adder aligns operands far apart and results
    # reach the binary16 subnormal range.
    magnitude = 2.0 ** uniform(rng, -24.0, -6.0, (19, 64, 8, 8))
    offsets = np.where(rng.random((19, 64, 8, 8)) < 0.5, -magnitude, magnitude)
    populations = to_half(offsets)
    big = int(to_half(60000.0))

    # Only the x rows of the cells below are fluid, so the bench loads and reads back few words.
    flags = np.full((64, 8, 8), flag(model.CODE_NO_SLIP), dtype=np.uint16)
    for zz, yy in [(12, 3), (29, 0), (50, 6), (61, 7), (20, 4), (36, 5), (0, 0)]:
        flags[zz, yy, :] = flag(model.CODE_FLUID)

    # saturating fluid cells in partitions 1, 3 and 6, an Inf in partition 7
    populations[5, 12, 3, 2] = big
    populations[1, 29, 0, 7] = big
    populations[9, 29, 0, 7] = big
    for i in range(19):
        populations[i, 50, 6, 5] = big
    populations[14, 61, 7, 0] = 0x7C00

    # A cell whose only offset is 9 x 2^-24 at rest: at omega 1 its outputs of directions 1 to 6 are exactly
    # 2^-25, a tie that binary16 rounds to +0.
    populations[:, 20, 4, 6] = 0
    populations[0, 20, 4, 6] = 0x0009

    # large but in range in partition 2, a saturated-looking wall cell in partition 4
    populations[0, 20, 4, 4] = int(to_half(30000.0))
    flags[36, 5, 1] = flag(model.CODE_NO_SLIP)
    populations[:, 36, 5, 1] = big

    # Cells whose outputs at omega 1 show rare adder and multiply-add cases, placed in every row on cells
    # without a special value. In the first, drho = (32 + 2^-17) - 32 falls 22 binades below its operands,
    # and in the second the partial density v0 falls six. In the next two a multiply-add rounds up a
    # mantissa whose low nine bits are ones, so the carry must stop at or pass bit 9. The last two set the
    # adder's sticky bit at its edges: s0 = g1 + g2 aligns g1 = 2^-4 (1 + 2^-10) by 14 places with its
    # guard bit set and nothing below it, so the sum is a tie, and t0 = s0 + s1 aligns
    # s1 = 1024 + 5 x 2^-13 by 3 places with only its last bit in the sticky position. The other
    # populations of each cell cancel the large terms of the density and the momentum, so drho keeps the
    # rounding of that sum and every output shows it.
    searched = [
        [0xD000, 0x4C00, 0x4C00, 0x0080, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000,
         0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000],
        [0x3001, 0x3000, 0xB009, 0x3007, 0xB005, 0x3001, 0xB005, 0x0000, 0x3001, 0xB00B,
         0x0000, 0x3005, 0xB002, 0x0000, 0x0000, 0x3002, 0xB005, 0x3003, 0x300C],
        [0xBCB9, 0x4010, 0x3FB9, 0xBA48, 0x387E, 0x3405, 0x34E2, 0x4036, 0x411B, 0xBEA0,
         0xBBD8, 0xC1EA, 0xB87A, 0xBF78, 0xB363, 0x4189, 0xC026, 0xBDA0, 0xBAE7],
        [0x3F48, 0xC058, 0x418B, 0xC18C, 0x3F5E, 0x37FE, 0xC03A, 0xB882, 0x41F5, 0xB82B,
         0xBFE8, 0xC0BF, 0x40AB, 0xBE82, 0x3E0E, 0xC014, 0xC037, 0xC09C, 0x3CBE],
        [0xE400, 0x2C01, 0x6400, 0xE400, 0x0000, 0x0000, 0x0000, 0x6400, 0x0000, 0x0000,
         0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000],
        [0xE400, 0x6B00, 0x6C80, 0x6400, 0x1100, 0xEC80, 0xEC80, 0x0000, 0x0000, 0x6400,
         0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000],
    ]
    special = {(12, 3): (2,), (29, 0): (7,), (50, 6): (5,), (61, 7): (0,), (20, 4): (4, 6), (36, 5): (1,),
               (0, 0): ()}
    for (zz, yy), taken in special.items():
        free = [xx for xx in range(8) if xx not in taken]
        for xx, cell in zip(free, searched):
            populations[:, zz, yy, xx] = cell
    return {
        "description": "one tile, fluid rows with random offsets from 2^-24 to 2^-6, a few cells "
                       "near 60000 and one Inf so that f2h saturates; a large in-range cell and a "
                       "large wall cell do not; six cells per row that show rare adder "
                       "normalization, sticky bits and multiply-add rounding carries; walls elsewhere",
        "block": single_tile(populations, flags),
        "steps": 1,
        "saturation": True,
    }


def case_open_boundary():
    z, y, x = grid(64, 8, 8)
    patch = (x >= 4) & (y >= 2) & (y <= 5) & (z >= 56)
    offsets = np.where(patch, equilibrium(0.01, (0.05, 0.0, 0.05))[:, None, None, None], 0.0)
    populations = to_half(offsets)

    # Partition 7 is fluid and the layers below are no-slip walls, so the bench loads and reads back only
    # the words around partition 7.
    flags = np.zeros((64, 8, 8), dtype=np.uint16)
    flags[z < 56] = flag(model.CODE_NO_SLIP)
    return {
        "description": "partition 7 of one tile at rest with open faces, walls below, a flow toward "
                       "z=63 and x=7 in its corner; an odd step must write +0 into the own slot of "
                       "every dropped outward population",
        "block": single_tile(populations, flags),
        "steps": 3,
        "naive": True,
    }


def case_a1_free_slip_box():
    rng = np.random.default_rng(606)
    z, y, x = grid(64, 8, 8)

    # Fluid fills x and y 1 to 6 and layers 1 to 8, across partitions 0 and 1, and the free-slip walls around
    # it face inward. Concave edges and corners take the normal of the z walls, then of the x walls, so
    # every edge and corner falls back to no slip for the directions that point into it. Everything else is
    # a no-slip wall, so the bench loads and reads back only the words around the box.
    flags = np.full((64, 8, 8), flag(model.CODE_NO_SLIP), dtype=np.uint16)
    box = z <= 9
    flags[box & (y == 0)] = flag(model.CODE_FREE_SLIP, axis=1, sign=0)
    flags[box & (y == 7)] = flag(model.CODE_FREE_SLIP, axis=1, sign=1)
    flags[box & (x == 0)] = flag(model.CODE_FREE_SLIP, axis=0, sign=0)
    flags[box & (x == 7)] = flag(model.CODE_FREE_SLIP, axis=0, sign=1)
    flags[box & (z == 0)] = flag(model.CODE_FREE_SLIP, axis=2, sign=0)
    flags[box & (z == 9)] = flag(model.CODE_FREE_SLIP, axis=2, sign=1)
    inside = (x >= 1) & (x <= 6) & (y >= 1) & (y <= 6) & (z >= 1) & (z <= 8)
    flags[inside] = flag(model.CODE_FLUID)

    # A raised floor step whose side faces -x, so its top edge is convex and its foot a concave edge, and a
    # free-slip pillar of normal +x from floor to ceiling, whose faces are one cell wide.
    flags[1, 1:4, 4:7] = flag(model.CODE_FREE_SLIP, axis=2, sign=0)
    flags[1, 1:4, 4] = flag(model.CODE_FREE_SLIP, axis=0, sign=1)
    flags[1:9, 5, 2] = flag(model.CODE_FREE_SLIP, axis=0, sign=0)

    velocity = (0.02, -0.015, 0.025)
    offsets = equilibrium(0.001, velocity)[:, None, None, None] + uniform(rng, -0.003, 0.003, (19, 64, 8, 8))
    populations = to_half(offsets)
    return {
        "description": "one tile, a box of fluid in layers 1 to 8 across partitions 0 and 1 closed by "
                       "free-slip walls facing inward, with concave edges and corners, a raised floor "
                       "step and a free-slip pillar; a mean flow toward the walls; no-slip walls "
                       "elsewhere; mass must be conserved",
        "block": single_tile(populations, flags),
        "steps": 2,
        "mass": True,
        "modes": ("A1",),
    }


def case_a1_mixed_floors():
    rng = np.random.default_rng(707)
    z, y, x = grid(64, 8, 8)
    flags = np.full((64, 8, 8), flag(model.CODE_NO_SLIP), dtype=np.uint16)

    # Box in partition 0: fluid in x and y 1 to 6, layers 2 to 6. Its floor alternates free-slip and no-slip
    # stripes along x, with one free-slip cell of normal +x and one of the reserved axis among them. Its
    # ceiling is free slip for y up to 3 and no slip beyond, the x = 0 wall free slip and the y = 7 wall free
    # slip, the other sides no slip.
    flags[2:7, 1:7, 1:7] = flag(model.CODE_FLUID)
    for xx in range(1, 7):
        if xx % 2 == 0:
            flags[1, 1:7, xx] = flag(model.CODE_FREE_SLIP, axis=2, sign=0)
    flags[1, 3, 4] = flag(model.CODE_FREE_SLIP, axis=0, sign=0)
    flags[1, 5, 2] = flag(model.CODE_FREE_SLIP, axis=3, sign=0)
    flags[7, 1:4, 1:7] = flag(model.CODE_FREE_SLIP, axis=2, sign=1)
    flags[2:7, 1:7, 0] = flag(model.CODE_FREE_SLIP, axis=0, sign=0)
    flags[2:7, 7, 1:7] = flag(model.CODE_FREE_SLIP, axis=1, sign=1)

    # Box in partition 1: fluid in x and y 1 to 6, layers 9 to 14, over a checkerboard of free-slip and no-slip
    # floor cells, under a free-slip ceiling, with a free-slip wall of normal -z set into the ceiling's
    # corner and a no-slip strip across the ceiling.
    flags[9:15, 1:7, 1:7] = flag(model.CODE_FLUID)
    checker = (x + y) % 2 == 0
    flags[(z == 8) & checker & (x >= 1) & (x <= 6) & (y >= 1) & (y <= 6)] = flag(model.CODE_FREE_SLIP, axis=2,
                                                                                 sign=0)
    flags[15, 1:7, 1:7] = flag(model.CODE_FREE_SLIP, axis=2, sign=1)
    flags[15, 4, 1:7] = flag(model.CODE_NO_SLIP)
    flags[14, 6, 6] = flag(model.CODE_FREE_SLIP, axis=2, sign=1)

    velocity = (-0.015, 0.02, -0.03)
    offsets = equilibrium(-0.001, velocity)[:, None, None, None] + uniform(rng, -0.003, 0.003, (19, 64, 8, 8))
    populations = to_half(offsets)
    return {
        "description": "one tile, two closed boxes of fluid in partitions 0 and 1 whose floors mix free-slip "
                       "and no-slip cells (stripes, a checkerboard, a free-slip cell of another normal and "
                       "one of the reserved axis) under partly free-slip ceilings; a mean flow toward the "
                       "floors; no-slip walls elsewhere; mass must be conserved",
        "block": single_tile(populations, flags),
        "steps": 2,
        "mass": True,
        "modes": ("A1",),
    }


def case_a1_saturation():
    rng = np.random.default_rng(808)
    half = lambda value: int(to_half(value))

    # Single fluid cells inside no-slip walls, so every step bounces their populations back to them. At
    # omega 1 the rest output is w0 x drho, and only that output saturates. The cell in partition 0 reaches
    # 65,525 in the first step only, since the clamped result lowers its density. The cells in partitions 1
    # and 4 saturate in every step, positive and negative.
    flags = np.full((64, 8, 8), flag(model.CODE_NO_SLIP), dtype=np.uint16)
    populations = to_half(uniform(rng, -0.01, 0.01, (19, 64, 8, 8)))
    once = [half(64.0)] + [half(16376.0)] * 6 + [half(8188.0)] * 12
    always = [0] + [half(16512.0)] * 6 + [half(8256.0)] * 12
    for (xx, yy, zz), cell in [(READ_CYCLE_CELL, once), ((5, 3, 11), always),
                               ((2, 6, 36), [value ^ 0x8000 for value in always])]:
        flags[zz, yy, xx] = flag(model.CODE_FLUID)
        populations[:, zz, yy, xx] = cell

    # Fluid rows of small offsets in partitions 0, 2 and 4, which never saturate.
    flags[4, 5, :] = flag(model.CODE_FLUID)
    flags[20, 2, :] = flag(model.CODE_FLUID)
    flags[38, 6, 1:7] = flag(model.CODE_FLUID)
    return {
        "description": "one tile, single fluid cells in no-slip walls that saturate the rest output in the "
                       "first step only (partition 0) and in every step (partitions 1 and 4, the latter "
                       "negative), and rows of small offsets in partitions 0, 2 and 4; walls elsewhere; "
                       "status reads after a run of two steps and after the third",
        "block": single_tile(populations, flags),
        "steps": 3,
        "runs": (2, 1),
        "modes": ("A1",),
    }


CASES = {
    "workload": case_workload,
    "z_latency": case_z_latency,
    "closed_box": case_closed_box,
    "walls": case_walls,
    "links": case_links,
    "saturation": case_saturation,
    "open_boundary": case_open_boundary,
    "a1_free_slip_box": case_a1_free_slip_box,
    "a1_mixed_floors": case_a1_mixed_floors,
    "a1_saturation": case_a1_saturation,
}


# RUN AND WRITE

def spot_check(report, omega, rng, count=48):
    """Collide a sample of the step's cells through lbm_fp and compare."""
    if report.cells.size == 0:
        return
    picks = rng.choice(report.cells.size, size=min(count, report.cells.size), replace=False)
    for k in picks:
        stored = [int(report.inputs[i][k]) for i in range(19)]
        expected, overflow = model.collide_cell(stored, omega)
        got = [int(report.outputs[i][k]) for i in range(19)]
        if expected != got or overflow != bool(report.overflow[k]):
            raise AssertionError(f"vector collision differs from lbm_fp at cell {int(report.cells[k])}")


def run(block, steps, omega, mode, rng, open_rule="zero"):
    blocks = [block]
    reports = []
    for k in range(steps):
        block, report = model.step(block, k, omega, mode, open_rule, REFERENCE_PROCESSES)
        spot_check(report, omega, rng)
        blocks.append(block)
        reports.append(report)
    return blocks, reports


def generate(name, out_dir):
    spec = CASES[name]()
    omega = OMEGA[name]
    steps = spec["steps"]
    block = spec["block"]
    directory = os.path.join(out_dir, name)
    os.makedirs(directory, exist_ok=True)
    rng = np.random.default_rng(7)
    if spec.get("modes") == ("A1",):
        return generate_a1(name, spec, omega, directory, rng)
    lines = [
        f"readme generated by python3 model/gen_cases.py {name}, not edited by hand",
        f"description {spec['description']}",
        f"omega 0x{omega:08X}",
        f"steps {steps}",
        f"face 0x{block.faces[(0, 0)]:X}",
        "fma_units 1",
        f"tiles {block.span * block.span}",
        "first_step 0",
    ]
    if block.periodic:
        lines.append("periodic 1")
    for key in block.tiles():
        if key != (0, 0):
            lines.append(f"face_{model.tile_name(*key)} 0x{block.faces[key]:X}")

    blocks, reports = run(block, steps, omega, "A0", rng)
    tiles = block.tiles()
    for k, state in enumerate(blocks):
        suffix = "init" if k == 0 else f"step{k}"
        model.write_hex(os.path.join(directory, f"c_{suffix}.hex"), state.image(0, 0))
        for key in tiles:
            if key != (0, 0):
                model.write_hex(os.path.join(directory, f"{model.tile_name(*key)}_{suffix}.hex"),
                                state.image(*key))
    lines.append(f"fluid_cells {int(np.count_nonzero(model.image_to_lattice(blocks[0].image(0, 0))[1] & 3 == 0))}")

    # Partition status of the device under test after step k: saturated groups, free-slip hits, last normal axis.
    # The counts are not capped here.
    for k, report in enumerate(reports, start=1):
        for p, (groups, hits, axis) in enumerate(report.status[(0, 0)]):
            lines.append(f"status_p{p}_step{k} {groups} {hits} {axis}")

    if "A1" in spec.get("modes", ()):
        a1_blocks, _ = run(block, steps, omega, "A1", rng)
        for k in range(1, steps + 1):
            model.write_hex(os.path.join(directory, f"a1_step{k}.hex"), a1_blocks[k].image(0, 0))
        differ = [int(np.count_nonzero(a1_blocks[k].image(0, 0) != blocks[k].image(0, 0)))
                  for k in range(1, steps + 1)]
        lines.append(f"a1_words_differing {' '.join(map(str, differ))}")

    if spec.get("mass"):
        before = model.mass(blocks[0], 0)
        after = model.mass(blocks[-1], steps)
        bound = sum(report.rounding for report in reports)
        lines += [
            f"mass_init {before:.9f}",
            f"mass_step{steps} {after:.9f}",
            f"mass_drift {after - before:.3e}",
            f"mass_drift_bound {bound:.3e}",
        ]
        if abs(after - before) > bound:
            raise AssertionError(f"{name}: mass drift {after - before:.3e} above bound {bound:.3e}")

    if spec.get("saturation"):
        events = np.zeros(model.PARTITIONS, dtype=int)
        for report in reports:
            events += np.array(report.saturated[(0, 0)])
        partitions = [str(p) for p in range(model.PARTITIONS) if events[p]]
        lines.append(f"saturated_partitions {' '.join(partitions) if partitions else 'none'}")
        lines.append(f"saturation_events {' '.join(str(int(count)) for count in events)}")

    if spec.get("naive"):
        naive_blocks, _ = run(block, steps, omega, "A0", rng, open_rule="drop")
        for k in range(1, steps + 1):
            correct = blocks[k].image(0, 0)
            naive = naive_blocks[k].image(0, 0)
            differ = np.nonzero(correct != naive)[0]
            lines.append(f"naive_words_differing_step{k} {differ.size}")
            for line in differ:
                lines.append(f"naive_diff {k} {line} {int(correct[line]):016x} {int(naive[line]):016x}")

    with open(os.path.join(directory, "case.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def saturated_results(report, omega):
    """Saturating results of each partition of a single tile in one step, counted per output."""
    counts = [0] * model.PARTITIONS
    height, width = model.TILE_Y, model.TILE_X
    for k in np.nonzero(report.overflow)[0]:
        cell = int(report.cells[k])
        _, overflows = model.collide_cell([int(report.inputs[i][k]) for i in range(19)], omega, each=True)
        counts[cell // (height * width) // model.PART_Z] += sum(overflows)
    return counts


def generate_a1(name, spec, omega, directory, rng):
    """Cases of revision A1: the model's A1 images, and its status and saturation flags."""
    steps = spec["steps"]
    block = spec["block"]
    if block.span != 1:
        raise ValueError(f"{name}: A1 cases are single tiles")
    lines = [
        f"readme generated by python3 model/gen_cases.py {name}, not edited by hand",
        f"description {spec['description']}",
        "revision A1",
        f"omega 0x{omega:08X}",
        f"steps {steps}",
        f"face 0x{block.faces[(0, 0)]:X}",
        "fma_units 1",
        "tiles 1",
        "first_step 0",
    ]

    blocks, reports = run(block, steps, omega, "A1", rng)
    a0_blocks, _ = run(block, steps, omega, "A0", rng)
    model.write_hex(os.path.join(directory, "c_init.hex"), blocks[0].image(0, 0))
    for k in range(1, steps + 1):
        model.write_hex(os.path.join(directory, f"a1_step{k}.hex"), blocks[k].image(0, 0))
    lines.append(f"fluid_cells {int(np.count_nonzero(model.image_to_lattice(blocks[0].image(0, 0))[1] & 3 == 0))}")
    for k, report in enumerate(reports, start=1):
        for p, (groups, hits, axis) in enumerate(report.status[(0, 0)]):
            lines.append(f"status_p{p}_step{k} {groups} {hits} {axis}")
    differ = [int(np.count_nonzero(blocks[k].image(0, 0) != a0_blocks[k].image(0, 0))) for k in range(1, steps + 1)]
    lines.append(f"a1_words_differing {' '.join(map(str, differ))}")

    if spec.get("mass"):
        before = model.mass(blocks[0], 0)
        after = model.mass(blocks[-1], steps)
        bound = sum(report.rounding for report in reports)
        lines += [
            f"mass_init {before:.9f}",
            f"mass_step{steps} {after:.9f}",
            f"mass_drift {after - before:.3e}",
            f"mass_drift_bound {bound:.3e}",
        ]
        if abs(after - before) > bound:
            raise AssertionError(f"{name}: mass drift {after - before:.3e} above bound {bound:.3e}")

    # Saturation flags (status bit 3) at two reads of every partition after each run of steps: the first
    # returns the flag, the second finds it cleared.
    if spec.get("runs"):
        if sum(spec["runs"]) != steps:
            raise ValueError(f"{name}: runs do not add up to {steps} steps")
        lines.append(f"runs {' '.join(map(str, spec['runs']))}")
        flags = model.SaturationFlags("A1")
        done = 0
        for number, length in enumerate(spec["runs"], start=1):
            for report in reports[done:done + length]:
                flags.step(report)
            done += length
            first = "".join(map(str, flags.read_all()))
            second = "".join(map(str, flags.read_all()))
            lines.append(f"flags_run{number} {first} {second}")
        for k, report in enumerate(reports, start=1):
            lines.append(f"saturated_results_step{k} {' '.join(map(str, saturated_results(report, omega)))}")
        x, y, z = READ_CYCLE_CELL
        lines.append(f"read_cycle_cell {x} {y} {z}")
        counts = saturated_results(reports[0], omega)
        if counts[z // model.PART_Z] != 1:
            raise AssertionError(f"{name}: partition {z // model.PART_Z} saturates {counts[z // model.PART_Z]} "
                                 "results in the first step, the read-cycle test needs exactly one")

    with open(os.path.join(directory, "case.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the test vectors of tests/cases")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write (default all)")
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    parser.add_argument("--reference", type=int, default=0, metavar="PROCESSES",
                        help="collide every cell through lbm_fp on this many processes")
    args = parser.parse_args(argv)
    global REFERENCE_PROCESSES
    REFERENCE_PROCESSES = args.reference
    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {' '.join(unknown)}")

    scratch = tempfile.TemporaryDirectory(prefix="lbm_cases_") if args.check else None
    target = scratch.name if scratch else args.out
    failures = 0
    for name in args.cases:
        start = time.time()
        generate(name, target)
        print(f"{name}: {time.time() - start:.1f} s")
        if args.check:
            fresh = os.path.join(target, name)
            kept = os.path.join(args.out, name)
            names = sorted(os.listdir(fresh))
            kept_names = sorted(os.listdir(kept)) if os.path.isdir(kept) else []
            match, mismatch, errors = filecmp.cmpfiles(fresh, kept, names, shallow=False)
            stale = mismatch + errors + sorted(set(kept_names) - set(names))
            if stale:
                failures += 1
                print(f"{name}: out of date: {' '.join(stale)}")
    if scratch:
        scratch.cleanup()
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
