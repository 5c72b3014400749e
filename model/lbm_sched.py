#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import lbm_fp  # noqa: E402
import lbm_model  # noqa: E402

VARIANTS = ((1, 80), (2, 60))
FMA_MAX = 2
DIRECTIONS = 19
OUTPUTS = {name: d for d, name in enumerate(lbm_model.OUTPUTS)}

ADD_MODE = {"reg": 0, "odd": 1, "even": 2}

# Cycles from the staging read to the unit issue: staging register, converted value, operand register.
STAGE_LEAD = 3
# Cycles from the staging read to the population copy write.
COPY_LAG = 2
C_MODE = {"zero": 0, "reg": 1, "pop": 2, "negpop": 3}

RESULT_SOURCES = 1 + FMA_MAX


# CELL OPERATIONS

class Op:
    def __init__(self, name, unit, operands, sub=False):
        self.name = name
        self.unit = unit
        self.operands = operands
        self.sub = sub

    def values(self):
        return [x for x in self.operands if is_value(x)]


def is_value(operand):
    return not (operand == "0" or operand == "omega" or operand.startswith("K:")
                or re.fullmatch(r"-?g\d+", operand))


def cell_operations():
    """The collision program of the reference model, with constants named by their bits."""
    ops = []
    for name, kind, *operands in lbm_model.COLLISION_PROGRAM:
        text = []
        for position, operand in enumerate(operands):
            if isinstance(operand, int):
                text.append("0" if operand == 0 and position == 2 else f"K:{operand:08x}")
            else:
                text.append(operand)
        if kind == "fma":
            ops.append(Op(name, "fma", text))
        else:
            ops.append(Op(name, "add", text, sub=kind == "sub"))
    assert len({op.name for op in ops}) == len(ops)
    return ops


def constant_table(ops):
    """FMA multiplicand constants: code 0 selects the register operand, 1 is omega."""
    table = ["omega"]
    for op in ops:
        if op.unit == "fma" and op.operands[0].startswith("K:") and op.operands[0] not in table:
            table.append(op.operands[0])
    return {name: code + 1 for code, name in enumerate(table)}


# MODULO SCHEDULE

def population_pair(op):
    """Staging pair read by an adder operation with population operands: (pair, modes)."""
    pops = [x for x in op.operands if x.startswith("g")]
    if not pops:
        return None
    numbers = [int(x[1:]) for x in pops]
    pair = 9 if numbers == [0] else (max(numbers) - 1) // 2
    modes = []
    for x in op.operands:
        if x.startswith("g"):
            n = int(x[1:])
            modes.append("even" if n and n % 2 == 0 else "odd")
        else:
            modes.append("reg")
    return pair, modes


class Schedule:
    def __init__(self, fma_units, ii, fma_lat, fadd_lat, seed=0):
        self.fma_units = fma_units
        self.ii = ii
        self.lat = {"add": fadd_lat, "fma": fma_lat}
        self.seed = seed
        self.ops = cell_operations()
        self.constants = constant_table(self.ops)
        self.by_name = {op.name: op for op in self.ops}
        self.time = {}
        self.unit_index = {}
        self.place()
        self.allocate()
        self.rows = self.control()

    def consumers(self, name):
        if not hasattr(self, "_consumers"):
            self._consumers = {op.name: [] for op in self.ops}
            for op in self.ops:
                for value in set(op.values()):
                    self._consumers[value].append(op)
        return self._consumers[name]

    def ready_time(self, name):
        op = self.by_name[name]
        return self.time[name] + self.lat[op.unit]

    def place(self):
        rng = random.Random(self.seed)
        jitter = {op.name: rng.random() * (self.seed % 7) for op in self.ops}
        height = {}
        for op in reversed(self.ops):
            after = [height[c.name] for c in self.consumers(op.name)]
            height[op.name] = self.lat[op.unit] + 2 + (max(after) if after else 0)
        table = {("add", 0): set()}
        for u in range(self.fma_units):
            table[("fma", u)] = set()
        f2h_slots = set()
        pending = list(self.ops)
        t = 0
        while pending:
            ready = []
            for op in pending:
                preds = op.values()
                if any(p not in self.time for p in preds):
                    continue
                earliest = max([self.ready_time(p) + 1 for p in preds] + [STAGE_LEAD])
                if t >= earliest:
                    ready.append(op)
            ready.sort(key=lambda op: -height[op.name] - jitter[op.name])
            for op in ready:
                units = [0] if op.unit == "add" else range(self.fma_units)
                final = op.name in OUTPUTS
                if final and t % self.ii in f2h_slots:
                    continue
                for u in units:
                    if t % self.ii not in table[(op.unit, u)]:
                        table[(op.unit, u)].add(t % self.ii)
                        self.time[op.name] = t
                        self.unit_index[op.name] = u
                        if final:
                            f2h_slots.add(t % self.ii)
                        pending.remove(op)
                        break
            t += 1
            assert t < 10 * self.ii, "no schedule found"

        reads = [self.time[op.name] - STAGE_LEAD for op in self.ops if op.unit == "add" and population_pair(op)]
        assert min(reads) >= 0 and max(reads) < self.ii, "staging reads leave the cell's slot"
        self.in_last = max(reads)
        self.out_cycle = {d: self.ready_time(name) + 2 for name, d in OUTPUTS.items()}
        self.out_last = max(self.out_cycle.values())
        self.depth = max(2, self.out_last // self.ii + 1)
        self.period = self.depth * self.ii

        # A population copy is written two cycles after its staging read and
        # must be read before the next cell in the same copy slot overwrites it.
        written = {}
        for op in self.ops:
            pair = population_pair(op) if op.unit == "add" else None
            if pair:
                written[pair[0]] = self.time[op.name] - STAGE_LEAD + COPY_LAG
        for op in self.ops:
            addend = op.operands[2] if op.unit == "fma" else ""
            if addend.lstrip("-").startswith("g"):
                d = int(addend.lstrip("-g"))
                read = self.time[op.name] - STAGE_LEAD
                write = written[9 if d == 0 else (d - 1) // 2]
                assert write < read <= write + self.period, ("population copy", op.name)

    # REGISTER ALLOCATION

    def producer_source(self, name):
        op = self.by_name[name]
        return 0 if op.unit == "add" else 1 + self.unit_index[name]

    def port_of(self, consumer, operand_index):
        if consumer.unit == "add":
            return "add_" + "ab"[operand_index]
        u = self.unit_index[consumer.name]
        return f"fma{u}_" + ("y" if operand_index == 2 else "x")

    def allocate(self):
        lifetimes = []
        for op in self.ops:
            if op.name in OUTPUTS:
                continue
            ready = self.ready_time(op.name)
            last = None
            ports = set()
            for consumer in self.consumers(op.name):
                cycle = self.time[consumer.name] - 1
                assert cycle >= ready
                if cycle > ready:
                    last = cycle if last is None else max(last, cycle)
                    for index, operand in enumerate(consumer.operands):
                        if operand == op.name and not (consumer.unit == "fma" and index == 0):
                            ports.add(self.port_of(consumer, index))
            if last is not None:
                pool = (self.producer_source(op.name), frozenset(ports))
                lifetimes.append((op.name, ready + 1, last, pool))

        # Each value goes to the free register of its unit that adds the fewest read
        # multiplexer inputs, or to a new register when that is cheaper.
        self.register = {}
        occupancy = []
        readers = []
        owner = []
        order = sorted(lifetimes, key=lambda x: (x[1] - x[2], x[1]))
        for name, start, end, (source, ports) in order:
            for cell in range(self.depth):
                cycles = {(x + cell * self.ii) % self.period for x in range(start, end + 1)}
                assert len(cycles) == end - start + 1
                best = (32 + 16 * len(ports), None)
                for r, busy in enumerate(occupancy):
                    if owner[r] == source and not busy & cycles:
                        cost = 16 * len(ports - readers[r])
                        if cost < best[0]:
                            best = (cost, r)
                r = best[1]
                if r is None:
                    occupancy.append(set())
                    readers.append(set())
                    owner.append(source)
                    r = len(occupancy) - 1
                occupancy[r] |= cycles
                readers[r] |= ports
                self.register[(name, cell)] = r
        self.registers = len(occupancy)
        self.register_source = owner

    def source_of(self, name, consumer, cell):
        """Source number read for value name by consumer of the cell in flight with this index."""
        if self.time[consumer] - 1 == self.ready_time(name):
            return self.producer_source(name)
        return RESULT_SOURCES + self.register[(name, cell)]

    def cost(self):
        """Rough size of the register file and its read multiplexers, in bit cells."""
        return 32 * self.registers + 16 * sum(len(s) for s in self.ports.values()) + 304 * self.depth

    # CONTROL TABLE

    def control(self):
        rows = [dict() for _ in range(self.period)]

        def put(cycle, field, value):
            row = rows[cycle % self.period]
            assert field not in row or row[field] == value, (cycle, field, row.get(field), value)
            row[field] = value

        ports = {}
        for cell in range(self.depth):
            base = cell * self.ii
            for op in self.ops:
                t = self.time[op.name] + base
                u = self.unit_index[op.name]
                if op.unit == "add":
                    pair = population_pair(op)
                    if pair:
                        put(t - 3, "stage_read", 1)
                        put(t - 3, "stage_pair", pair[0])
                        put(t - 3, "stage_cell", cell)
                        modes = pair[1]
                    else:
                        modes = ["reg", "reg"]
                    for side, operand, mode in zip("ab", op.operands, modes):
                        put(t - 1, f"add_{side}_mode", ADD_MODE[mode])
                        if mode == "reg":
                            source = self.source_of(operand, op.name, cell)
                            put(t - 1, f"add_{side}_source", source)
                            ports.setdefault(f"add_{side}", set()).add(source)
                    put(t - 1, "add_sub", int(op.sub))
                else:
                    a, b, c = op.operands
                    if a in self.constants:
                        put(t - 1, f"fma{u}_a_mode", self.constants[a])
                    else:
                        assert a == b
                        put(t - 1, f"fma{u}_a_mode", 0)
                    source = self.source_of(b, op.name, cell)
                    put(t - 1, f"fma{u}_x_source", source)
                    ports.setdefault(f"fma{u}_x", set()).add(source)
                    if c == "0":
                        put(t - 1, f"fma{u}_c_mode", C_MODE["zero"])
                    elif c.startswith("g") or c.startswith("-g"):
                        put(t - 1, f"fma{u}_c_mode", C_MODE["negpop" if c[0] == "-" else "pop"])
                        put(t - 3, f"fma{u}_pop_dir", int(c.lstrip("-g")))
                        put(t - 3, f"fma{u}_pop_cell", cell)
                    else:
                        put(t - 1, f"fma{u}_c_mode", C_MODE["reg"])
                        source = self.source_of(c, op.name, cell)
                        put(t - 1, f"fma{u}_y_source", source)
                        ports.setdefault(f"fma{u}_y", set()).add(source)
                ready = self.ready_time(op.name) + base
                if op.name in OUTPUTS:
                    put(ready, "f2h_unit", u)
                    put(ready + 2, "out_write", 1)
                    put(ready + 2, "out_dir", OUTPUTS[op.name])
                    put(ready + 2, "out_cell", cell)
                    if ready + 2 == self.out_last + base:
                        put(ready + 2, "out_last", 1)
                elif (op.name, cell) in self.register:
                    writer = "add" if op.unit == "add" else f"fma{u}"
                    put(ready, f"{writer}_write", 1)
                    put(ready, f"{writer}_write_reg", self.register[(op.name, cell)])
        for cycle, row in enumerate(rows):
            ahead = rows[(cycle + 1) % self.period].get("stage_pair")
            if ahead is not None:
                row["stage_pair_ahead"] = ahead
        self.ports = {name: sorted(sources) for name, sources in ports.items()}
        self.port_code = {name: {s: k for k, s in enumerate(sources)}
                          for name, sources in self.ports.items()}
        for row in rows:
            for field in list(row):
                if field.endswith("_source"):
                    port = field[:-len("_source")]
                    row[port + "_pick"] = 1 << self.port_code[port][row.pop(field)]
        return rows

    # CYCLE CHECK

    def simulate(self, cells, omega):
        """Run the control table cycle by cycle like the lane datapath, one cell per slot."""
        rows = self.rows
        sources = self.ports
        constant_by_code = {code: omega if name == "omega" else int(name[2:], 16)
                            for name, code in self.constants.items()}
        rf = [0] * self.registers
        raw = {"odd": 0, "even": 0}
        value = {"odd": 0, "even": 0}
        copy = [[0] * DIRECTIONS for _ in range(self.depth)]
        copy_staged = {"odd": 0, "even": 0}
        copy_write = [None, None]
        pop_raw = [0] * FMA_MAX
        pop_value = [0] * FMA_MAX
        add_in = (0, 0, 0)
        fma_in = [(0, 0, 0)] * FMA_MAX
        add_pipe = [0] * self.lat["add"]
        fma_pipe = [[0] * self.lat["fma"] for _ in range(FMA_MAX)]
        f2h_in = 0
        f2h_q = (0, 0)
        outputs = [[None] * DIRECTIONS for _ in cells]
        overflow = [False] * len(cells)

        def source_value(port, pick):
            if pick == 0:
                return 0
            assert pick & (pick - 1) == 0
            s = sources[port][pick.bit_length() - 1]
            return result[s] if s < RESULT_SOURCES else rf[s - RESULT_SOURCES]

        for now in range((len(cells) + self.depth) * self.ii):
            row = rows[now % self.period]
            slot = now // self.ii
            result = [add_pipe[-1]] + [fma_pipe[u][-1] for u in range(FMA_MAX)]
            in_flight = {}
            for k in range(slot - self.depth + 1, slot + 1):
                if 0 <= k < len(cells):
                    in_flight[k % self.depth] = k

            # STAGING AND COPY
            n_raw = dict(raw)
            if row.get("stage_read"):
                pair = row["stage_pair"]
                cell = cells[slot] if slot < len(cells) else [0] * DIRECTIONS
                n_raw["odd"] = cell[0] if pair == 9 else cell[2 * pair + 1]
                n_raw["even"] = 0 if pair == 9 else cell[2 * pair + 2]
            n_value = {side: lbm_fp.h2f(raw[side]) for side in raw}
            n_pop_value = [lbm_fp.h2f(h) for h in pop_raw]
            n_pop_raw = list(pop_raw)
            for u in range(self.fma_units):
                n_pop_raw[u] = copy[row.get(f"fma{u}_pop_cell", 0)][row.get(f"fma{u}_pop_dir", 0)]
            n_copy_staged = dict(raw)
            n_copy_write = [(row["stage_pair"], row["stage_cell"]) if row.get("stage_read") else None,
                            copy_write[0]]
            if copy_write[1] is not None:
                pair, index = copy_write[1]
                if pair == 9:
                    copy[index][0] = copy_staged["odd"]
                else:
                    copy[index][2 * pair + 1] = copy_staged["odd"]
                    copy[index][2 * pair + 2] = copy_staged["even"]

            # OPERAND READ
            def add_operand(side):
                mode = row.get(f"add_{side}_mode", 0)
                if mode == ADD_MODE["odd"]:
                    return value["odd"]
                if mode == ADD_MODE["even"]:
                    return value["even"]
                return source_value(f"add_{side}", row.get(f"add_{side}_pick", 0))

            n_add_in = (add_operand("a"), add_operand("b"), row.get("add_sub", 0))
            n_fma_in = list(fma_in)
            for u in range(self.fma_units):
                x = source_value(f"fma{u}_x", row.get(f"fma{u}_x_pick", 0))
                a_mode = row.get(f"fma{u}_a_mode", 0)
                a = x if a_mode == 0 else constant_by_code[a_mode]
                c_mode = row.get(f"fma{u}_c_mode", 0)
                if c_mode == C_MODE["zero"]:
                    c = 0
                elif c_mode == C_MODE["reg"]:
                    c = source_value(f"fma{u}_y", row.get(f"fma{u}_y_pick", 0))
                else:
                    c = pop_value[u] ^ (0x80000000 if c_mode == C_MODE["negpop"] else 0)
                n_fma_in[u] = (a, x, c)

            # UNITS AND RESULTS
            a, b, sub = add_in
            n_add_pipe = [(lbm_fp.sub32 if sub else lbm_fp.add32)(a, b)] + add_pipe[:-1]
            n_fma_pipe = [[lbm_fp.fma32(*fma_in[u])] + fma_pipe[u][:-1] for u in range(FMA_MAX)]

            # WRITE-BACK
            n_rf = list(rf)
            if row.get("add_write"):
                n_rf[row["add_write_reg"]] = result[0]
            for u in range(self.fma_units):
                if row.get(f"fma{u}_write"):
                    n_rf[row[f"fma{u}_write_reg"]] = result[1 + u]
            n_f2h_in = result[1 + row.get("f2h_unit", 0)]
            n_f2h = lbm_fp.f2h(f2h_in)
            if row.get("out_write"):
                k = in_flight.get(row["out_cell"])
                if k is not None:
                    outputs[k][row["out_dir"]] = f2h_q[0]
                    overflow[k] |= bool(f2h_q[1])

            raw, value, pop_raw, pop_value = n_raw, n_value, n_pop_raw, n_pop_value
            copy_staged, copy_write = n_copy_staged, n_copy_write
            add_in, fma_in = n_add_in, n_fma_in
            add_pipe, fma_pipe = n_add_pipe, n_fma_pipe
            rf, f2h_in, f2h_q = n_rf, n_f2h_in, n_f2h
        return outputs, overflow

    def summary(self):
        fma_times = [self.time[op.name] for op in self.ops if op.unit == "fma"]
        lines = [
            f"FMA_UNITS={self.fma_units} II={self.ii} FMA_LAT={self.lat['fma']} FADD_LAT={self.lat['add']}"
            f" (priority seed {self.seed})",
            f"  FMA issues from cycle {min(fma_times)} to {max(fma_times)}, "
            f"staging read until cycle {self.in_last}, last output written in cycle {self.out_last}",
            f"  cells in flight {self.depth}, control period {self.period}",
            f"  registers {self.registers} (adder {self.register_source.count(0)}, "
            + ", ".join(f"fma{u} {self.register_source.count(1 + u)}" for u in range(self.fma_units)) + ")",
            "  read port sources " + ", ".join(f"{p} {len(s)}" for p, s in sorted(self.ports.items())),
        ]
        return "\n".join(lines)


# SYSTEMVERILOG

PORTS = ("add_a", "add_b", "fma0_x", "fma0_y", "fma1_x", "fma1_y")
CELL_W = 2
PHASE_W = 9


def control_fields(picks, reg_w):
    fields = [
        ("stage_read", 1), ("stage_pair", 4), ("stage_cell", CELL_W), ("stage_pair_ahead", 4),
        ("add_a_mode", 2), ("add_a_pick", picks["add_a"]),
        ("add_b_mode", 2), ("add_b_pick", picks["add_b"]),
        ("add_sub", 1),
    ]
    for u in range(FMA_MAX):
        fields += [
            (f"fma{u}_a_mode", 4), (f"fma{u}_x_pick", picks[f"fma{u}_x"]),
            (f"fma{u}_c_mode", 2), (f"fma{u}_y_pick", picks[f"fma{u}_y"]),
            (f"fma{u}_pop_dir", 5), (f"fma{u}_pop_cell", CELL_W),
        ]
    fields += [("add_write", 1), ("add_write_reg", reg_w)]
    for u in range(FMA_MAX):
        fields += [(f"fma{u}_write", 1), (f"fma{u}_write_reg", reg_w)]
    fields += [
        ("f2h_unit", 1),
        ("out_write", 1), ("out_dir", 5), ("out_cell", CELL_W), ("out_last", 1),
    ]
    return fields


def pack(row, fields):
    value = 0
    for name, width in fields:
        field = row.get(name, 0)
        assert 0 <= field < (1 << width), (name, field)
        value = (value << width) | field
    return value


def emit(schedules, fma_lat, fadd_lat):
    picks = {port: max(1, max(len(sched.ports.get(port, [])) for sched in schedules)) for port in PORTS}
    registers = max(sched.registers for sched in schedules)
    reg_w = max(1, (registers - 1).bit_length())
    fields = control_fields(picks, reg_w)
    width = sum(w for _, w in fields)
    out = []
    w = out.append
    w("// Generated by model/lbm_sched.py from the unit latencies in lbm_pkg, rerun it after changing them.")
    w("package lbm_lane_sched;")
    w("")
    w(f"  localparam int SCHED_FMA_LAT = {fma_lat};")
    w(f"  localparam int SCHED_FADD_LAT = {fadd_lat};")
    w(f"  localparam int RESULTS = {RESULT_SOURCES};   // adder and FMA outputs, sources 0 to {RESULT_SOURCES - 1}")
    w(f"  localparam int REGISTERS = {registers};")
    w(f"  localparam int SOURCES = RESULTS + REGISTERS;")
    for port in PORTS:
        w(f"  localparam int {port.upper()}_PICKS = {picks[port]};")
    w(f"  localparam int REGISTER_W = {reg_w};")
    w(f"  localparam int CELL_W = {CELL_W};")
    w(f"  localparam int PHASE_W = {PHASE_W};")
    w("")
    w("  // CONTROL WORD")
    w("  typedef struct packed {")
    for name, wdt in fields:
        kind = "logic" if wdt == 1 else f"logic [{wdt - 1}:0]"
        w(f"    {kind} {name};")
    w("  } control_t;")
    w("")
    w("  // FMA MULTIPLICANDS")
    w("  function automatic logic [31:0] multiplicand(input logic [3:0] mode, input logic [31:0] omega);")
    w("    case (mode)")
    constants = schedules[0].constants
    assert all(sched.constants == constants for sched in schedules)
    for name, code in constants.items():
        value = "omega" if name == "omega" else f"32'h{int(name[2:], 16):08x}"
        w(f"      4'd{code}: return {value};")
    w("      default: return '0;")
    w("    endcase")
    w("  endfunction")
    for sched in schedules:
        tag = f"ii{sched.ii}"
        w("")
        w(f"  // II {sched.ii} WITH {sched.fma_units} FMA")
        w(f"  localparam int II{sched.ii}_CELLS = {sched.depth};   // cells in flight")
        w(f"  localparam int II{sched.ii}_LATENCY = {sched.out_last + 1};   // cell start to last output written")
        for unit, label in ((0, "ADD"), (1, "FMA0"), (2, "FMA1")):
            mask = sum(1 << r for r, s in enumerate(sched.register_source) if s == unit)
            w(f"  localparam logic [REGISTERS-1:0] II{sched.ii}_{label}_REGISTERS = {registers}'h{mask:x};")
        w("")
        # The table is emitted as two half-width tables, so each inferred ROM stays below
        # the synthesis flow's memory size limit.
        low_width = width // 2
        high_width = width - low_width
        for half, half_width, shift in (("high", high_width, low_width), ("low", low_width, 0)):
            w(f"  function automatic logic [{half_width - 1}:0] {tag}_control_{half}(input logic [PHASE_W-1:0] phase);")
            w("    case (phase)")
            digits = (half_width + 3) // 4
            for cycle, row in enumerate(sched.rows):
                value = pack(row, fields) >> shift & ((1 << half_width) - 1)
                w(f"      {PHASE_W}'d{cycle}: return {half_width}'h{value:0{digits}x};")
            w("      default: return '0;")
            w("    endcase")
            w("  endfunction")
            w("")
        w(f"  function automatic control_t {tag}_control(input logic [PHASE_W-1:0] phase);")
        w(f"    return {{{tag}_control_high(phase), {tag}_control_low(phase)}};")
        w("  endfunction")
        for port in PORTS:
            w("")
            w(f"  function automatic logic [31:0] {tag}_{port}(input logic [{port.upper()}_PICKS-1:0] pick,")
            w(f"      input logic [SOURCES-1:0][31:0] source);")
            w("    logic [31:0] value;")
            w("    value = '0;")
            for code, s in enumerate(sched.ports.get(port, [])):
                w(f"    value = value | ({{32{{pick[{code}]}}}} & source[{s}]);")
            w("    return value;")
            w("  endfunction")
    w("")
    w("endpackage")
    return "\n".join(out) + "\n"


def package_latencies():
    text = (ROOT / "rtl" / "lbm_pkg.sv").read_text()
    fma = int(re.search(r"FMA_LAT\s*=\s*(\d+)", text).group(1))
    fadd = int(re.search(r"FADD_LAT\s*=\s*(\d+)", text).group(1))
    return fma, fadd


def best_schedule(fma_units, ii, fma_lat, fadd_lat, trials):
    """Fewest cells in flight first, then the smallest register file and read multiplexers."""
    best = None
    for seed in range(trials):
        try:
            sched = Schedule(fma_units, ii, fma_lat, fadd_lat, seed)
        except AssertionError:
            continue
        key = (sched.depth, sched.cost(), sched.out_last)
        if best is None or key < best[0]:
            best = (key, sched)
    assert best is not None, f"no schedule for II {ii}"
    return best[1]


def check(sched, cells_count, seed):
    rng = random.Random(seed)
    for omega in (0x3F800000, 0x3FC00000, 0x3FF33333):
        cells = []
        for _ in range(cells_count):
            scale = rng.choice((0.02, 2.0, 300.0))
            cells.append([lbm_fp.f2h(lbm_fp._f(rng.uniform(-scale, scale)))[0] for _ in range(DIRECTIONS)])
        outputs, overflow = sched.simulate(cells, omega)
        for k, cell in enumerate(cells):
            want, want_ovf = lbm_model.collide_cell(cell, omega)
            if outputs[k] != want or overflow[k] != want_ovf:
                raise SystemExit(f"schedule check failed: II {sched.ii}, cell {k}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=str(ROOT / "rtl" / "lbm_lane_sched.sv"))
    parser.add_argument("--trials", type=int, default=200, help="priority seeds tried per schedule")
    parser.add_argument("--cells", type=int, default=12, help="cells per cycle check")
    args = parser.parse_args()
    fma_lat, fadd_lat = package_latencies()
    schedules = [best_schedule(units, ii, fma_lat, fadd_lat, args.trials) for units, ii in VARIANTS]
    for sched in schedules:
        check(sched, args.cells, seed=sched.ii)
        print(sched.summary())
    pathlib.Path(args.output).write_text(emit(schedules, fma_lat, fadd_lat))


if __name__ == "__main__":
    main()
