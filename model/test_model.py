#!/usr/bin/env python3
import os
import random
import subprocess
import sys
import time
import traceback

import numpy as np

import gen_cases
import lbm_fp
import lbm_model as model

MARK = 0x3C00         # binary16 1.0
OMEGA_IDENTITY = 0    # omega 0 makes the collision return its inputs


# HELPERS

def empty_block(span=1, face=0):
    if span == 1:
        images = {(0, 0): np.zeros(model.IMAGE_WORDS, dtype=np.uint64)}
        faces = {(0, 0): face}
    else:
        images = {(dx, dy): np.zeros(model.IMAGE_WORDS, dtype=np.uint64)
                  for dy in (-1, 0, 1) for dx in (-1, 0, 1)}
        faces = {key: ((model.FACE_N if key[1] < 1 else 0) | (model.FACE_S if key[1] > -1 else 0)
                       | (model.FACE_E if key[0] < 1 else 0) | (model.FACE_W if key[0] > -1 else 0))
                 for key in images}
    return model.Block.from_images(images, faces)


def nonzero_slots(block):
    i, z, y, x = np.nonzero(block.populations)
    return {(int(d), (int(xx), int(yy), int(zz))): int(block.populations[d, zz, yy, xx])
            for d, zz, yy, xx in zip(i, z, y, x)}


def put(block, direction, cell, value):
    x, y, z = cell
    block.populations[direction, z, y, x] = value


def add(cell, velocity, scale=1):
    return tuple(cell[k] + scale * velocity[k] for k in range(3))


def literal_step(block, parity, omega, mode, open_rule="zero"):
    """Section 4 of the specification written cell by cell, for comparison with model.step."""
    depth, height, width = block.shape
    half = block.span // 2
    flags = block.flags
    populations = block.populations

    def tile_of(cell):
        return cell[0] // 8 - half, cell[1] // 8 - half

    def reachable(cell, velocity):
        target = add(cell, velocity)
        x, y, z = target
        if not (0 <= x < width and 0 <= y < height and 0 <= z < depth):
            return False
        face = block.faces[tile_of(cell)]
        if target[0] // 8 != cell[0] // 8 and not face & (model.FACE_E if velocity[0] > 0 else model.FACE_W):
            return False
        if target[1] // 8 != cell[1] // 8 and not face & (model.FACE_N if velocity[1] > 0 else model.FACE_S):
            return False
        return True

    def code(cell):
        return int(flags[cell[2], cell[1], cell[0]]) & 3

    def normal(cell):
        value = int(flags[cell[2], cell[1], cell[0]])
        axis = (value >> 2) & 3
        if axis == 3:
            return None
        vector = [0, 0, 0]
        vector[axis] = -1 if (value >> 4) & 1 else 1
        return tuple(vector)

    fluid = [(x, y, z) for z in range(depth) for y in range(height) for x in range(width)
             if code((x, y, z)) == 0]
    stored = [[0] * len(fluid) for _ in range(19)]
    for n, cell in enumerate(fluid):
        for i in range(19):
            if parity % 2 == 0:
                source, direction = cell, i
            else:
                velocity = model.VELOCITY[i]
                if not reachable(cell, tuple(-v for v in velocity)):
                    continue
                source, direction = add(cell, velocity, -1), model.OPPOSITE[i]
            stored[i][n] = int(populations[direction, source[2], source[1], source[0]])
    results, _ = model.collide_vector([np.array(column, dtype=np.uint16) for column in stored], omega)

    writes = {}

    def write(direction, cell, value):
        key = (direction, cell)
        if key in writes:
            raise model.SlotConflict(f"slot {key} written twice")
        writes[key] = value

    for n, cell in enumerate(fluid):
        for i in range(19):
            value = int(results[i][n])
            c = model.VELOCITY[i]
            opposite = model.OPPOSITE[i]
            if i == 0:
                write(0, cell, value)
                continue
            if not reachable(cell, c):
                if parity % 2 == 0:
                    write(opposite, cell, value)
                elif open_rule == "zero":
                    write(opposite, cell, 0)
                continue
            w = add(cell, c)
            if code(w) == 0:
                if parity % 2 == 0:
                    write(opposite, cell, value)
                else:
                    write(i, w, value)
                continue
            n_w = normal(w)
            if mode == "A1" and code(w) == 2 and n_w is not None:
                along = sum(c[k] * n_w[k] for k in range(3))
                normal_step = tuple(along * n_w[k] for k in range(3))
                tangent = tuple(c[k] - along * n_w[k] for k in range(3))
                mirror = model.DIRECTION[tuple(c[k] - 2 * along * n_w[k] for k in range(3))]
                v = add(cell, normal_step)
                u = add(cell, tangent)
                v_ok = reachable(cell, normal_step) and code(v) == 2 and normal(v) == n_w
                u_ok = reachable(cell, tangent) and code(u) == 0
                if v_ok and u_ok:
                    if parity % 2 == 0:
                        write(model.OPPOSITE[mirror], v, value)
                    else:
                        write(mirror, u, value)
                    continue
            if parity % 2 == 0:
                write(i, w, value)
            else:
                write(opposite, cell, value)

    new_block = block.copy()
    for (direction, (x, y, z)), value in writes.items():
        new_block.populations[direction, z, y, x] = value
    return new_block


# CHECKS

def test_fp_vector_matches_lbm_fp():
    generator = random.Random(11)
    specials = [0, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x7F7FFFFF,
                0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0x3F800000, 0x33800000]

    def operand():
        pick = generator.random()
        if pick < 0.05:
            return generator.choice(specials)
        if pick < 0.4:
            exponent = generator.choice([1, 2, 3, 62, 63, 64, 65, 100, 112, 113, 126, 127, 128, 142, 143, 253, 254])
            return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
        return generator.getrandbits(32)

    count = 40000
    a = [operand() for _ in range(count)]
    b = [operand() for _ in range(count)]
    c = [operand() for _ in range(count)]
    for k in range(0, count, 3):
        product = float(np.float32(np.uint32(a[k]).view(np.float32))) * float(np.float32(np.uint32(b[k]).view(np.float32)))
        if np.isfinite(product) and abs(product) < 3e38:
            c[k] = int(np.float32(-product).view(np.uint32)) ^ generator.choice([0, 1, 2, 0x10])
    fused = model.vfma(np.array(a, dtype=np.uint32), np.array(b, dtype=np.uint32), np.array(c, dtype=np.uint32))
    added = model.vadd(np.array(a, dtype=np.uint32), np.array(c, dtype=np.uint32))
    subtracted = model.vsub(np.array(a, dtype=np.uint32), np.array(b, dtype=np.uint32))
    for k in range(count):
        assert int(fused[k]) == lbm_fp.fma32(a[k], b[k], c[k]), f"fma {a[k]:08x} {b[k]:08x} {c[k]:08x}"
        assert int(added[k]) == lbm_fp.add32(a[k], c[k]), f"add {a[k]:08x} {c[k]:08x}"
        assert int(subtracted[k]) == lbm_fp.sub32(a[k], b[k]), f"sub {a[k]:08x} {b[k]:08x}"

    halves = np.arange(65536, dtype=np.uint32).astype(np.uint16)
    widened = model.vh2f(halves)
    for h in range(65536):
        assert int(widened[h]) == lbm_fp.h2f(h), f"h2f {h:04x}"

    narrow = a + b + [((generator.getrandbits(1) << 31) | (generator.randint(98, 145) << 23)
                       | generator.getrandbits(23)) for _ in range(count)]
    narrow += [0x477FEFFF, 0x477FF000, 0x477FF001, 0xC77FF000, 0x387FF000, 0x33000000, 0x33000001, 0xB3000000]
    converted, overflow = model.vf2h(np.array(narrow, dtype=np.uint32))
    for k, value in enumerate(narrow):
        assert (int(converted[k]), int(overflow[k])) == lbm_fp.f2h(value), f"f2h {value:08x}"


def test_collision_vector_matches_lbm_fp():
    rng = np.random.default_rng(12)
    count = 400
    stored = [gen_cases.to_half(rng.random(count) * 0.02 - 0.01) for _ in range(19)]
    for i in range(19):
        stored[i][:40] = np.floor(rng.random(40) * 65536).astype(np.uint16)
        stored[i][40:60] = gen_cases.to_half(rng.random(20) * 120000 - 60000)
    for omega in (0x3FCCCCCD, 0x3F800000, 0x3FFFFFFF):
        results, overflow = model.collide_vector(stored, omega)
        for k in range(count):
            expected, expected_overflow = model.collide_cell([int(stored[i][k]) for i in range(19)], omega)
            assert [int(results[i][k]) for i in range(19)] == expected, f"cell {k} omega {omega:08x}"
            assert bool(overflow[k]) == expected_overflow, f"overflow of cell {k}"


def test_image_layout():
    block = empty_block()
    put(block, 13, (5, 6, 42), 0x1234)
    block.flags[42, 6, 5] = 0xABC1
    image = block.image(0, 0)
    line, lane = model.slot_line(13, 42, 6, 5)
    assert line == (5 * 20 + 13) * 128 + (2 << 4 | 6 << 1 | 1)
    assert lane == 1
    assert int(image[line]) == 0x1234 << 16
    flag_line, _ = model.slot_line(model.FLAG_ARRAY, 42, 6, 5)
    assert int(image[flag_line]) == 0xABC1 << 16
    assert np.count_nonzero(image) == 2
    populations, flags = model.image_to_lattice(image)
    assert np.array_equal(populations, block.populations) and np.array_equal(flags, block.flags)


def check_streaming(step_function):
    """A marked population moves c_i in each of an even and an odd step."""
    errors = []
    starts = [(1, (3, 4, 7)), (3, (7, 7, 30))]
    for span, cell in starts:
        for i in range(19):
            block = empty_block(span)
            origin = tuple(cell[k] + (8 if span == 3 else 0) * (k < 2) for k in range(3))
            put(block, i, origin, MARK)
            after_even = step_function(block, 0)
            if nonzero_slots(after_even) != {(model.OPPOSITE[i], origin): MARK}:
                errors.append(f"span {span} direction {i}: even step left {nonzero_slots(after_even)}")
                continue
            after_odd = step_function(after_even, 1)
            landing = add(origin, model.VELOCITY[i], 2)
            if nonzero_slots(after_odd) != {(i, landing): MARK}:
                errors.append(f"span {span} direction {i}: odd step left {nonzero_slots(after_odd)}")
    return errors


def model_step(mode="A0", open_rule="zero", omega=OMEGA_IDENTITY):
    return lambda block, parity: model.step(block, parity, omega, mode, open_rule)[0]


def test_streaming_marked_population():
    assert check_streaming(model_step()) == []


def test_streaming_check_catches_crossed_results():
    original = model.collide_vector

    def crossed(stored, omega):
        results, overflow = original(stored, omega)
        results[7], results[9] = results[9], results[7]
        return results, overflow

    model.collide_vector = crossed
    try:
        errors = check_streaming(model_step())
    finally:
        model.collide_vector = original
    assert errors, "a step that exchanges the results of directions 7 and 9 passed the streaming check"


def test_no_slip_bounce_back():
    cell = (4, 3, 17)
    for code in (1, 3):
        for mode in ("A0", "A1"):
            for i in range(1, 19):
                c = model.VELOCITY[i]
                block = empty_block()
                wall = add(cell, c)
                block.flags[wall[2], wall[1], wall[0]] = gen_cases.flag(code)
                put(block, i, cell, MARK)
                after_even = model_step(mode)(block, 0)
                assert nonzero_slots(after_even) == {(i, wall): MARK}, (code, mode, i)
                # the wall slot keeps its copy, since nobody writes it in the odd step
                after_odd = model_step(mode)(after_even, 1)
                expected = {(model.OPPOSITE[i], add(cell, c, -1)): MARK, (i, wall): MARK}
                assert nonzero_slots(after_odd) == expected, (code, mode, i)

    # odd step first: the reversed population lands in the own slot
    for i in range(1, 19):
        c = model.VELOCITY[i]
        block = empty_block()
        wall = add(cell, c)
        block.flags[wall[2], wall[1], wall[0]] = gen_cases.flag(1)
        put(block, model.OPPOSITE[i], add(cell, c, -1), MARK)
        after_odd = model_step()(block, 1)
        assert nonzero_slots(after_odd) == {(model.OPPOSITE[i], cell): MARK}, i


def test_free_slip_reflection():
    cell = (3, 1, 20)
    i = model.DIRECTION[(-1, -1, 0)]
    mirror = model.DIRECTION[(-1, 1, 0)]
    block = empty_block()
    block.flags[:, 0, :] = gen_cases.flag(model.CODE_FREE_SLIP, axis=1, sign=0)
    put(block, i, cell, MARK)

    after_even = model_step("A1")(block, 0)
    assert nonzero_slots(after_even) == {(model.OPPOSITE[mirror], (3, 0, 20)): MARK}
    after_odd = model_step("A1")(after_even, 1)
    assert nonzero_slots(after_odd) == {(mirror, (1, 2, 20)): MARK, (model.OPPOSITE[mirror], (3, 0, 20)): MARK}

    # A0 bounces back
    after_odd = model_step("A0")(model_step("A0")(block, 0), 1)
    assert nonzero_slots(after_odd) == {(model.OPPOSITE[i], (4, 2, 20)): MARK, (i, (2, 0, 20)): MARK}

    # a lone free-slip cell (convex corner) falls back to no-slip in A1
    block = empty_block()
    block.flags[0, 0, 2] = gen_cases.flag(model.CODE_FREE_SLIP, axis=1, sign=0)
    put(block, i, (3, 1, 0), MARK)
    after_odd = model_step("A1")(model_step("A1")(block, 0), 1)
    assert nonzero_slots(after_odd) == {(model.OPPOSITE[i], (4, 2, 0)): MARK, (i, (2, 0, 0)): MARK}


# Mirror directions about a wall of normal +z and of normal -x, written out by hand
MIRROR_PLUS_Z = {6: 5, 12: 14, 13: 11, 16: 18, 17: 15}
MIRROR_MINUS_X = {1: 2, 7: 10, 9: 8, 11: 14, 13: 12}


def plane_block(axis, sign):
    """A free-slip plane across the tile of the given normal, and the fluid cell beside its middle."""
    block = empty_block()
    position = {0: (0, 7), 1: (0, 7), 2: (20, 21)}[axis][sign]
    cell = [3, 4, 21]
    cell[axis] = position + (1 if sign == 0 else -1)
    index = [slice(None)] * 3
    index[2 - axis] = position
    block.flags[tuple(index)] = gen_cases.flag(model.CODE_FREE_SLIP, axis=axis, sign=sign)
    return block, tuple(cell)


def test_free_slip_mirror_each_normal():
    checked = 0
    for axis in range(3):
        for sign in range(2):
            n = [0, 0, 0]
            n[axis] = -1 if sign else 1
            for i in range(1, 19):
                c = model.VELOCITY[i]
                along = sum(c[k] * n[k] for k in range(3))
                if along >= 0:
                    continue
                mirror = model.DIRECTION[tuple(c[k] - 2 * along * n[k] for k in range(3))]
                if (axis, sign) == (2, 0):
                    assert mirror == MIRROR_PLUS_Z[i], (i, mirror)
                if (axis, sign) == (0, 1):
                    assert mirror == MIRROR_MINUS_X[i], (i, mirror)
                block, cell = plane_block(axis, sign)
                v = tuple(cell[k] + along * n[k] for k in range(3))
                u = tuple(cell[k] + c[k] - along * n[k] for k in range(3))
                wall = add(cell, c)

                # even step: A[x + (c.n)n][opp(m)]
                even = block.copy()
                put(even, i, cell, MARK)
                after = model_step("A1")(even, 0)
                assert nonzero_slots(after) == {(model.OPPOSITE[mirror], v): MARK}, (axis, sign, i)
                assert nonzero_slots(model_step("A0")(even, 0)) == {(i, wall): MARK}, (axis, sign, i)

                # odd step: A[x + t][m], with the population read from its natural slot
                odd = block.copy()
                put(odd, model.OPPOSITE[i], add(cell, c, -1), MARK)
                after = model_step("A1")(odd, 1)
                assert nonzero_slots(after) == {(mirror, u): MARK}, (axis, sign, i)
                assert nonzero_slots(model_step("A0")(odd, 1)) == {(model.OPPOSITE[i], cell): MARK}, (axis, sign, i)
                checked += 1
    assert checked == 30, checked


def fallback_blocks():
    """Walls where A1 must fall back to no slip, each with a fluid cell and a direction into the wall."""
    free = lambda axis, sign=0: gen_cases.flag(model.CODE_FREE_SLIP, axis=axis, sign=sign)
    i = model.DIRECTION[(-1, 0, -1)]
    cases = []

    # convex edge: the floor ends under the cell, so x + (c.n)n is fluid
    block = empty_block()
    block.flags[20, :, :4] = free(2)
    cases.append(("convex edge", block, (4, 4, 21), i))

    # concave edge: x + t lies in the wall x = 0
    block = empty_block()
    block.flags[20, :, :] = free(2)
    block.flags[:, :, 0] = free(0)
    block.flags[20, :, 0] = free(2)
    cases.append(("concave edge", block, (1, 4, 21), i))

    # concave corner of two side walls: w is the corner cell and x + t lies in the wall y = 0
    block = empty_block()
    block.flags[20, :, :] = free(2)
    block.flags[:, 0, :] = free(1)
    block.flags[:, :, 0] = free(0)
    cases.append(("concave corner", block, (1, 1, 21), model.DIRECTION[(-1, -1, 0)]))

    # x + (c.n)n is free slip of another normal, of the opposite sign, no slip, or of the reserved axis
    for name, code in [("other normal", free(0)), ("opposite sign", free(2, 1)),
                       ("no-slip below", gen_cases.flag(model.CODE_NO_SLIP)), ("reserved axis", free(3))]:
        block = empty_block()
        block.flags[20, :, :] = free(2)
        block.flags[20, 4, 4] = code
        cases.append((name, block, (4, 4, 21), i))

    # the wall itself carries the reserved axis
    block = empty_block()
    block.flags[20, :, :] = free(2)
    block.flags[20, 4, 3] = free(3)
    cases.append(("reserved axis at w", block, (4, 4, 21), i))
    return cases


def test_free_slip_fallbacks():
    for name, block, cell, i in fallback_blocks():
        c = model.VELOCITY[i]
        wall = add(cell, c)
        even = block.copy()
        put(even, i, cell, MARK)
        assert nonzero_slots(model_step("A1")(even, 0)) == {(i, wall): MARK}, name
        odd = block.copy()
        put(odd, model.OPPOSITE[i], add(cell, c, -1), MARK)
        assert nonzero_slots(model_step("A1")(odd, 1)) == {(model.OPPOSITE[i], cell): MARK}, name

    # the same cell and direction reflect over a whole floor
    block = empty_block()
    block.flags[20, :, :] = gen_cases.flag(model.CODE_FREE_SLIP, axis=2)
    put(block, 12, (4, 4, 21), MARK)
    assert nonzero_slots(model_step("A1")(block, 0)) == {(model.OPPOSITE[14], (4, 4, 20)): MARK}


def check_open_face(step_function):
    """Odd step at open faces: reads from outside give +0, dropped writes leave +0 in the own slot."""
    errors = []
    block = empty_block()
    block.populations[:] = MARK
    after = step_function(block, 1)
    depth, height, width = block.shape
    for z in range(depth):
        for y in range(height):
            for x in range(width):
                for i in range(1, 19):
                    c = model.VELOCITY[i]
                    target = add((x, y, z), c)
                    source_outside = not (0 <= x - c[0] < width and 0 <= y - c[1] < height and 0 <= z - c[2] < depth)
                    target_outside = not (0 <= target[0] < width and 0 <= target[1] < height and 0 <= target[2] < depth)
                    if source_outside and not target_outside:
                        got = int(after.populations[i, target[2], target[1], target[0]])
                        if got != 0:
                            errors.append(f"read from outside gave {got:04x} at {(x, y, z)} direction {i}")
                    if target_outside:
                        got = int(after.populations[model.OPPOSITE[i], z, y, x])
                        if got != 0:
                            errors.append(f"own slot {model.OPPOSITE[i]} of {(x, y, z)} holds {got:04x}")
    return errors


def test_open_face_reads_zero():
    assert check_open_face(model_step()) == []


def test_open_face_check_catches_drop_rule():
    assert check_open_face(model_step(open_rule="drop")), "the drop rule passed the open-face check"


def test_matches_literal_step():
    omega = gen_cases.OMEGA["walls"]
    walls = gen_cases.case_walls()["block"]
    for mode in ("A0", "A1"):
        block = walls
        for parity in range(2):
            expected = literal_step(block, parity, omega, mode)
            block, _ = model.step(block, parity, omega, mode)
            assert np.array_equal(block.populations, expected.populations), (mode, parity)
    block = gen_cases.case_links()["block"]
    omega = gen_cases.OMEGA["links"]
    for parity in range(2):
        expected = literal_step(block, parity, omega, "A0")
        block, _ = model.step(block, parity, omega, "A0")
        assert np.array_equal(block.populations, expected.populations), ("links", parity)


def test_slot_uniqueness():
    omega = gen_cases.OMEGA["walls"]
    for name in ("walls", "links", "closed_box"):
        block = gen_cases.CASES[name]()["block"]
        cells = block.flags.size
        for mode in ("A0", "A1"):
            state = block
            for parity in range(2):
                state, report = model.step(state, parity, omega, mode)
                unique = np.unique(report.slots)
                assert unique.size == report.slots.size, (name, mode, parity)
                assert report.slots.max() < 19 * cells
    try:
        model.check_unique(np.array([5, 9, 5]))
    except model.SlotConflict:
        return
    raise AssertionError("a repeated slot passed check_unique")


def closed_box_drift(step_function):
    spec = gen_cases.case_closed_box()
    block = spec["block"]
    before = model.mass(block, 0)
    bound = 0.0
    for parity in range(2):
        block, report = step_function(block, parity)
        bound += report.rounding
    return model.mass(block, 2) - before, bound


def test_closed_box_mass():
    omega = gen_cases.OMEGA["closed_box"]
    drift, bound = closed_box_drift(lambda block, parity: model.step(block, parity, omega))
    assert abs(drift) <= bound, f"drift {drift:.3e} bound {bound:.3e}"


def test_mass_check_catches_lost_bounce_back():
    omega = gen_cases.OMEGA["closed_box"]
    original = model.write_plan

    def without_even_walls(block, parity, *args):
        plan = original(block, parity, *args)
        return [entry for entry in plan if not (entry[0] == "wall" and parity % 2 == 0)]

    model.write_plan = without_even_walls
    try:
        drift, bound = closed_box_drift(lambda block, parity: model.step(block, parity, omega))
    finally:
        model.write_plan = original
    assert abs(drift) > bound, "a step that loses wall populations passed the mass check"


def test_free_slip_box_mass():
    spec = gen_cases.case_closed_box()
    block = spec["block"]
    z, y, x = gen_cases.grid(64, 8, 8)
    for axis, coordinate, last in ((0, x, 7), (1, y, 7), (2, z, 63)):
        block.flags[coordinate == 0] = gen_cases.flag(model.CODE_FREE_SLIP, axis=axis, sign=0)
        block.flags[coordinate == last] = gen_cases.flag(model.CODE_FREE_SLIP, axis=axis, sign=1)
    omega = gen_cases.OMEGA["closed_box"]
    for mode in ("A0", "A1"):
        state = block
        before = model.mass(state, 0)
        bound = 0.0
        for parity in range(4):
            state, report = model.step(state, parity, omega, mode)
            bound += report.rounding
        drift = model.mass(state, 4) - before
        assert abs(drift) <= bound, f"{mode}: drift {drift:.3e} bound {bound:.3e}"


def a1_box_drift(name, steps, mode="A1"):
    spec = gen_cases.CASES[name]()
    state = spec["block"]
    omega = gen_cases.OMEGA[name]
    before = model.mass(state, 0)
    bound = 0.0
    for parity in range(steps):
        state, report = model.step(state, parity, omega, mode)
        bound += report.rounding
    return model.mass(state, steps) - before, bound


def test_a1_boxes():
    for name in ("a1_free_slip_box", "a1_mixed_floors"):
        spec = gen_cases.CASES[name]()
        omega = gen_cases.OMEGA[name]
        block = spec["block"]
        for parity in range(2):
            expected = literal_step(block, parity, omega, "A1")
            a0, _ = model.step(block, parity, omega, "A0")
            block, report = model.step(block, parity, omega, "A1")
            assert np.array_equal(block.populations, expected.populations), (name, parity)
            assert not np.array_equal(block.populations, a0.populations), (name, parity)
            assert sum(hits for _, hits, _ in report.status[(0, 0)]) > 0, name
        drift, bound = a1_box_drift(name, 4)
        assert abs(drift) <= bound, f"{name}: drift {drift:.3e} bound {bound:.3e}"


def test_a1_mass_check_catches_lost_reflection():
    original = model.write_plan

    def without_reflections(block, parity, mode, *args):
        plan = original(block, parity, mode, *args)
        if mode != "A1":
            return plan
        # The reflected results are neither reflected nor bounced back.
        return [entry for entry in plan if entry[0] != "reflect"]

    model.write_plan = without_reflections
    try:
        drift, bound = a1_box_drift("a1_free_slip_box", 2)
    finally:
        model.write_plan = original
    assert abs(drift) > bound, "a step that loses reflected populations passed the mass check"


def check_flags(flag_class):
    """Status bit 3 over the three steps of the A1 saturation case, read as the bench reads it."""
    spec = gen_cases.case_a1_saturation()
    omega = gen_cases.OMEGA["a1_saturation"]
    state = spec["block"]
    reports = []
    for parity in range(3):
        state, report = model.step(state, parity, omega, "A1")
        reports.append(report)
    errors = []

    def expect(got, wanted, what):
        if got != wanted:
            errors.append(f"{what}: {got}, expected {wanted}")

    # a run of two steps, then the third, each followed by two reads
    flags = flag_class("A1")
    flags.step(reports[0])
    flags.step(reports[1])
    expect(flags.read_all(), [1, 1, 0, 0, 1, 0, 0, 0], "first read after steps 1 and 2")
    expect(flags.read_all(), [0] * 8, "second read after steps 1 and 2")
    flags.step(reports[2])
    expect(flags.read_all(), [0, 1, 0, 0, 1, 0, 0, 0], "first read after step 3")

    # a saturation in the cycle of a read is kept for the next read, whatever the read returns
    flags = flag_class("A1")
    expect(flags.read(0, saturation=True), 0, "read in the cycle of the first saturation")
    expect(flags.read(0), 1, "read after a saturation in the read cycle")
    flags.step(reports[0])
    expect(flags.read(0, saturation=True), 1, "read of a set flag in the cycle of a saturation")
    expect(flags.read(0), 1, "read after a set flag met a saturation in the read cycle")
    expect(flags.read(0), 0, "third read")

    # A0 reads 0
    flags = flag_class("A0")
    flags.step(reports[0])
    expect(flags.read_all(), [0] * 8, "A0 after step 1")
    return errors


def test_saturation_flags():
    assert check_flags(model.SaturationFlags) == []


def test_flag_check_catches_lost_read_cycle():
    class ClearWins(model.SaturationFlags):
        def read(self, partition, tile=(0, 0), saturation=False):
            return super().read(partition, tile, False)

    assert check_flags(ClearWins), "a flag whose clear wins over a saturation passed the flag check"


def test_saturation_partitions():
    spec = gen_cases.case_saturation()
    block, report = model.step(spec["block"], 0, gen_cases.OMEGA["saturation"])
    saturated = [p for p, count in enumerate(report.saturated[(0, 0)]) if count]
    assert saturated == [1, 3, 6, 7], saturated
    values = np.array(report.outputs)[:, report.overflow]
    assert np.isin(values, [0x7BFF, 0xFBFF]).any()


def literal_status(block, overflow_cells, last=True, by_group=True):
    """Status counts of the centre tile's partitions, cell by cell.

    overflow_cells holds the block cells (x, y, z) with a saturated result. last=False
    takes the axis of the first hit and by_group=False counts cells, both only to show
    that the comparison catches them.
    """
    depth, height, width = block.shape
    half = block.span // 2
    flags = block.flags

    def reachable(cell, velocity):
        target = add(cell, velocity)
        if not (0 <= target[0] < width and 0 <= target[1] < height and 0 <= target[2] < depth):
            return False
        face = block.faces[(cell[0] // 8 - half, cell[1] // 8 - half)]
        if target[0] // 8 != cell[0] // 8 and not face & (model.FACE_E if velocity[0] > 0 else model.FACE_W):
            return False
        if target[1] // 8 != cell[1] // 8 and not face & (model.FACE_N if velocity[1] > 0 else model.FACE_S):
            return False
        return True

    def field(cell):
        return int(flags[cell[2], cell[1], cell[0]])

    groups = [set() for _ in range(model.PARTITIONS)]
    hits = [0] * model.PARTITIONS
    axes = [{} for _ in range(model.PARTITIONS)]
    corner = 8 * half
    for z in range(depth):
        for y in range(corner, corner + 8):
            for x in range(corner, corner + 8):
                cell = (x, y, z)
                if field(cell) & 3:
                    continue
                part = z // 8
                word = (z % 8) * 16 + (y % 8) * 2 + (x % 8) // 4
                if cell in overflow_cells:
                    groups[part].add(word if by_group else cell)
                for i in range(1, 19):
                    c = model.VELOCITY[i]
                    if not reachable(cell, c):
                        continue
                    w = add(cell, c)
                    axis = (field(w) >> 2) & 3
                    if field(w) & 3 != 2 or axis == 3:
                        continue
                    n = [0, 0, 0]
                    n[axis] = -1 if (field(w) >> 4) & 1 else 1
                    along = sum(c[k] * n[k] for k in range(3))
                    normal_step = tuple(along * n[k] for k in range(3))
                    tangent = tuple(c[k] - along * n[k] for k in range(3))
                    v = add(cell, normal_step)
                    u = add(cell, tangent)
                    if not (reachable(cell, normal_step) and field(v) & 0x1F == field(w) & 0x1F):
                        continue
                    if not (reachable(cell, tangent) and field(u) & 3 == 0):
                        continue
                    hits[part] += 1
                    axes[part][(word, i, x % 4)] = axis
    status = []
    for part in range(model.PARTITIONS):
        order = sorted(axes[part])
        axis = axes[part][order[-1] if last else order[0]] if order else 0
        status.append((len(groups[part]), hits[part], axis))
    return status


def status_block():
    """Partition 0 meets a y wall first and an x wall last; partition 2 saturates three cells in two groups."""
    block = empty_block()
    block.flags[0:8, 0, :] = gen_cases.flag(model.CODE_FREE_SLIP, axis=1, sign=0)
    block.flags[0:8, :, 7] = gen_cases.flag(model.CODE_FREE_SLIP, axis=0, sign=1)
    block.flags[12, 3, 3] = gen_cases.flag(model.CODE_FREE_SLIP, axis=2, sign=1, reserved=5)
    block.flags[30, 5, 5] = gen_cases.flag(model.CODE_FREE_SLIP, axis=3, sign=0)
    big = int(gen_cases.to_half(60000.0))
    for x, y, z in [(1, 2, 17), (2, 2, 17), (6, 6, 20)]:
        put(block, 5, (x, y, z), big)
    return block


def check_status(block, parity, omega, mode="A0", **literal_options):
    _, report = model.step(block, parity, omega, mode)
    overflow_cells = set()
    depth, height, width = block.shape
    for index in report.cells[report.overflow]:
        overflow_cells.add((int(index % width), int(index // width % height), int(index // (width * height))))
    expected = literal_status(block, overflow_cells, **literal_options)
    got = report.status[(0, 0)]
    return [f"partition {p}: model {got[p]}, literal {expected[p]}"
            for p in range(model.PARTITIONS) if got[p] != expected[p]]


def test_part_status_matches_literal():
    block = status_block()
    for parity in range(2):
        for mode in ("A0", "A1"):
            assert check_status(block, parity, 0x3F800000, mode) == [], (parity, mode)
    _, report = model.step(block, 0, 0x3F800000)
    status = report.status[(0, 0)]
    assert status[0][2] == 0 and status[0][1] > 0, status[0]
    assert status[1] == (0, 2, 2), status[1]
    assert status[2][0] == 2, status[2]
    assert status[3] == (0, 0, 0), status[3]
    for name in ("walls", "saturation", "links"):
        spec = gen_cases.CASES[name]()
        state = spec["block"]
        for parity in range(2):
            assert check_status(state, parity, gen_cases.OMEGA[name]) == [], (name, parity)
            state, _ = model.step(state, parity, gen_cases.OMEGA[name])


def test_status_check_catches_order_and_cell_count():
    block = status_block()
    assert check_status(block, 0, 0x3F800000, last=False), "the axis of the first hit passed the status check"
    assert check_status(block, 0, 0x3F800000, by_group=False), "a count of cells passed the status check"


def test_schedule_fits():
    assert model.operation_counts() == (48, 78)
    for units, interval in ((1, 80), (2, 60)):
        found, load, _, issue = model.modulo_schedule(units, 5, 3)
        assert found == interval
        assert all(value <= interval for value in load.values())
        assert len(issue) == 126


def test_committed_cases_current():
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gen_cases.py")
    result = subprocess.run([sys.executable, script, "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    selected = [(name, function) for name, function in tests
                if len(sys.argv) == 1 or any(word in name for word in sys.argv[1:])]
    passed = failed = 0
    for name, function in selected:
        start = time.time()
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"PASS {name} ({time.time() - start:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not selected else 0


if __name__ == "__main__":
    sys.exit(main())
