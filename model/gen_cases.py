#!/usr/bin/env python3
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import kfdp_model as model  # noqa: E402
from kfdp_model import FIELDS, STRESSES  # noqa: E402

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"

ADDRESS = {"WIDTH": 0x003, "ROWS": 0x004, "SHELL": 0x005, "SCALE": 0x006, "TSTEP": 0x007}
MATERIAL_BASE = 0x400
PROFILE_BASE = 0x800

DEFAULT_SHIFTS = {"vx": 10, "vz": 10, "sxx": 12, "szz": 12, "sxz": 12, "rxx": 15, "rzz": 15, "rxz": 15}


def scale_word(shifts):
    return sum(shifts[name] << (4 * k) for k, name in enumerate(FIELDS))


def material(stiffness, density=0.5):
    # coefficients of a stress shift of 12, a velocity shift of 10 and Q15 relaxation
    m = round(80 + 80 * stiffness)
    mu = round(m * (0.25 + 0.1 * stiffness))
    m2 = 2 * mu
    cr = round(32768 * (0.88 + 0.06 * stiffness))
    return [m, m2, mu, cr, round(0.4 * m), round(0.4 * m2), round(0.4 * mu), round(40 - 20 * density)]


def profile_table(shell):
    table = []
    for k in range(shell):
        entry = []
        for position in (k + 0.25, k + 0.75):
            damping = 0.5 * (position / shell) ** 2
            b = math.exp(-damping)
            entry += [round(32767 * b), round(-32768 * 0.9 * (1 - b))]
        table.append(tuple(entry))
    return table


def smooth_field(rng, rows, width, amplitude):
    modes = []
    for k in range(3):
        modes.append((
            rng.uniform(0.3, 1.0) * amplitude / 2,
            2 * math.pi / rng.uniform(24, 96) * rng.choice((-1, 1)),
            2 * math.pi / rng.uniform(12, 48),
            rng.uniform(0, 2 * math.pi),
        ))
    return [
        [round(sum(a * math.sin(kx * c + kz * j + phase) for a, kx, kz, phase in modes)) for c in range(width)]
        for j in range(rows)
    ]


def constant_field(rows, width, value):
    return [[value] * width for j in range(rows)]


def uniform_field(rng, rows, width, span):
    return [[rng.randint(-span, span) for c in range(width)] for j in range(rows)]


class Case:
    def __init__(self, name, width, rows, shell, seed, noise=True, shifts=None, cm=410):
        self.name = name
        self.config = {
            "W": width,
            "N": rows,
            "S": shell,
            "SCALE": scale_word(shifts or DEFAULT_SHIFTS),
            "CM": cm,
        }
        self.rng = random.Random(seed)
        self.noise = noise
        self.materials = {}
        self.profiles = profile_table(shell)
        self.index = [[0] * width for j in range(rows)]
        self.state = {}
        self.psi = {name: [[0] * width for j in range(rows)] for name in model.DIFFERENCES}

    def smooth_state(self, velocity=1500, stress=1500, memory=150):
        rows, width = self.config["N"], self.config["W"]
        for name in FIELDS:
            amplitude = velocity if name in model.VELOCITIES else memory if name[0] == "r" else stress
            self.state[name] = smooth_field(self.rng, rows, width, amplitude)

    def random_psi(self, span=2000):
        rows, width = self.config["N"], self.config["W"]
        self.psi = {name: uniform_field(self.rng, rows, width, span) for name in model.DIFFERENCES}

    def ignored(self, bits=16):
        if not self.noise:
            return 0
        value = self.rng.getrandbits(bits)
        return model.signed16(value) if bits == 16 else value

    def beats_in(self):
        rows = self.config["N"]
        beats = []
        for n, g, aux in model.input_slots(self.config):
            r = n - 2
            beat = 0
            for l in range(4):
                c = 4 * g + l
                if aux:
                    values = [self.ignored() for k in range(8)]
                    if 0 <= r < rows:
                        values[:4] = [self.psi[name][r][c] for name in model.STRESS_DIFFERENCES]
                    if 0 <= n - 3 < rows:
                        values[4:] = [self.psi[name][n - 3][c] for name in model.VELOCITY_DIFFERENCES]
                    index = self.ignored(8)
                else:
                    values = [self.ignored() for k in range(8)]
                    if n < rows:
                        values[:2] = [self.state[name][n][c] for name in model.VELOCITIES]
                    if r >= 0:
                        values[2:] = [self.state[name][r][c] for name in STRESSES]
                    index = self.index[r][c] if r >= 0 else self.ignored(8)
                beat |= model.pack(values, 128 * l) | index << (512 + 8 * l)
            beats.append(beat)
        return beats

    def tables(self):
        material = [[0] * 8 for k in range(256)]
        for index, coefficients in self.materials.items():
            material[index] = coefficients
        profile = self.profiles + [(0, 0, 0, 0)] * (256 - len(self.profiles))
        return {"material": material, "profile": profile}

    def register_writes(self):
        used = sorted({index for row in self.index for index in row})
        writes = []
        for index in used:
            word = model.pack(self.materials[index])
            for w in range(4):
                writes.append((MATERIAL_BASE + 4 * index + w, (word >> (32 * w)) & 0xFFFFFFFF))
        for k, entry in enumerate(self.profiles):
            word = model.pack(entry)
            writes.append((PROFILE_BASE + 2 * k, word & 0xFFFFFFFF))
            writes.append((PROFILE_BASE + 2 * k + 1, word >> 32))
        writes.append((ADDRESS["WIDTH"], self.config["W"]))
        writes.append((ADDRESS["ROWS"], self.config["N"]))
        writes.append((ADDRESS["SHELL"], self.config["S"]))
        writes.append((ADDRESS["SCALE"], self.config["SCALE"]))
        writes.append((ADDRESS["TSTEP"], self.config["CM"] & 0xFFFF))
        return writes

    def write(self):
        config = self.config
        beats_in = self.beats_in()
        beats_out = model.run_strip(config, self.tables(), beats_in)
        writes = self.register_writes()
        interior = sum(
            1 for n, g, aux in model.output_slots(config) if not aux and not model.shell_step(config, n, g)
        )

        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        meta = [len(writes), len(beats_in), len(beats_out), config["W"], config["N"], config["S"], interior]
        (folder / "meta.hex").write_text("".join(f"{value:x}\n" for value in meta))
        (folder / "regs.hex").write_text("".join(f"{address:03x}{data:08x}\n" for address, data in writes))
        (folder / "in.hex").write_text("".join(f"{beat:0136x}\n" for beat in beats_in))
        (folder / "out.hex").write_text("".join(f"{beat:0128x}\n" for beat in beats_out))

        saturated = sum(
            1
            for beat in beats_out
            for value in model.unpack(beat, 32)
            if value in (32767, -32768)
        )
        print(
            f"{self.name:14s} W={config['W']:4d} N={config['N']:2d} S={config['S']:2d}"
            f"  regs {len(writes):4d}  in {len(beats_in):5d}  out {len(beats_out):5d}"
            f"  interior out {interior:5d}  saturated fields {saturated}"
        )


def workload():
    case = Case("workload", 1024, 8, 0, seed=101)
    case.materials = {k: material(k / 15) for k in range(16)}
    case.index = [[((c + 2) // 4) % 16 for c in range(1024)] for j in range(8)]
    case.smooth_state()
    return case


def layered():
    case = Case("layered", 1024, 8, 0, seed=102)
    case.materials = {100 + j: material(j / 7, density=j / 7) for j in range(8)}
    case.index = [[100 + j] * 1024 for j in range(8)]
    case.smooth_state()
    return case


def shell():
    case = Case("shell", 64, 12, 8, seed=103)
    case.materials = {7 + k: material(k / 3, density=1 - k / 3) for k in range(4)}
    case.index = [[7 + (c // 16 + j // 4) % 4 for c in range(64)] for j in range(12)]
    case.smooth_state()
    case.random_psi(2500)
    return case


def fullshell():
    case = Case("fullshell", 1024, 6, 32, seed=104)
    case.materials = {20 + k: material(k / 7) for k in range(8)}
    case.index = [[20 + (c // 128 + j // 8) % 8 for c in range(1024)] for j in range(6)]
    case.smooth_state()
    case.random_psi()
    return case


def oddgroups():
    case = Case("oddgroups", 1020, 6, 32, seed=105, shifts={**DEFAULT_SHIFTS, "vz": 11, "rxz": 14})
    case.materials = {40 + k: material(k / 5) for k in range(6)}
    case.index = [[40 + (c // 204 + j) % 6 for c in range(1020)] for j in range(6)]
    case.smooth_state()
    case.random_psi()
    return case


def narrow():
    case = Case("narrow", 4, 8, 0, seed=106)
    case.materials = {200 + k: material(0.3 * k) for k in range(3)}
    case.index = [[200 + case.rng.randrange(3) for c in range(4)] for j in range(8)]
    case.smooth_state()
    return case


def surface_rigid():
    case = Case("surface_rigid", 16, 6, 0, seed=107, noise=False)
    case.materials = {60: material(0.2), 61: material(0.8)}
    case.index = [[60 + (c + j) % 2 for c in range(16)] for j in range(6)]
    case.state = {name: constant_field(6, 16, 0) for name in FIELDS}
    case.state["vx"] = constant_field(6, 16, 1200)
    case.state["vz"] = constant_field(6, 16, -900)
    return case


def surface():
    shifts = {"vx": 9, "vz": 11, "sxx": 12, "szz": 11, "sxz": 13, "rxx": 15, "rzz": 14, "rxz": 15}
    case = Case("surface", 32, 8, 0, seed=108, shifts=shifts, cm=-300)
    case.materials = {k: material(case.rng.random(), case.rng.random()) for k in (3, 130, 255)}
    case.index = [[case.rng.choice((3, 130, 255)) for c in range(32)] for j in range(8)]
    case.state = {name: uniform_field(case.rng, 8, 32, 400 if name[0] == "r" else 1000) for name in FIELDS}
    return case


def tables():
    case = Case("tables", 16, 4, 4, seed=109)
    chosen = case.rng.sample(range(256), 40)
    case.materials = {k: material(case.rng.random(), case.rng.random()) for k in chosen}
    # ten beats of four new indices each, then reuse
    order = chosen + [case.rng.choice(chosen) for k in range(24)]
    case.index = [[order[16 * j + c] for c in range(16)] for j in range(4)]
    case.smooth_state()
    case.random_psi()
    return case


def misses():
    # one beat a row with four new indices, late enough in the row that the beats ahead of it
    # issue at full rate, and at a different place in the eight-beat lookup queue in every row
    shifts = {"vx": 11, "vz": 9, "sxx": 10, "szz": 13, "sxz": 7, "rxx": 14, "rzz": 13, "rxz": 12}
    case = Case("misses", 64, 8, 0, seed=112, shifts=shifts)
    chosen = case.rng.sample(range(256), 40)
    case.materials = {k: material(case.rng.random(), case.rng.random()) for k in chosen}
    home, new = chosen[:8], chosen[8:]
    for j in range(8):
        group = 8 + (4 + 5 * j) % 8
        case.index[j] = [home[j]] * 64
        case.index[j][4 * group:4 * group + 4] = new[4 * j:4 * j + 4]
    case.smooth_state()
    return case


def staggered():
    # lanes 0 to 2 take a new material every beat and lane 3 the one before, so every beat
    # has one miss and one hit that no other lane of the beat shares
    case = Case("staggered", 1024, 4, 0, seed=113, shifts={**DEFAULT_SHIFTS, "sxz": 9})
    case.materials = {k: material(k / 15, density=1 - k / 15) for k in range(16)}
    for j in range(4):
        for c in range(1024):
            beat = 256 * j + c // 4
            case.index[j][c] = (beat - (c % 4 == 3 and beat > 0)) % 16
    case.smooth_state()
    return case


def short():
    case = Case("short", 8, 2, 0, seed=110, cm=-2000)
    case.materials = {9: material(1.0), 10: material(0.0)}
    case.index = [[9 + (c // 4 + j) % 2 for c in range(8)] for j in range(2)]
    case.state = {name: uniform_field(case.rng, 2, 8, 32767) for name in FIELDS}
    return case


def extremes():
    # full-range fields, psi and coefficients saturate every field both ways
    shifts = {"vx": 0, "vz": 15, "sxx": 3, "szz": 1, "sxz": 5, "rxx": 7, "rzz": 9, "rxz": 2}
    case = Case("extremes", 32, 6, 8, seed=111, shifts=shifts, cm=-30000)
    case.materials = {k: [case.rng.randint(-32768, 32767) for c in range(8)] for k in (17, 99)}
    case.index = [[case.rng.choice((17, 99)) for c in range(32)] for j in range(6)]
    case.state = {name: uniform_field(case.rng, 6, 32, 32767) for name in FIELDS}
    case.random_psi(32767)
    case.profiles = [tuple(case.rng.randint(-32768, 32767) for k in range(4)) for j in range(8)]
    return case


def shear():
    # vx and vz alternate in sign at full range, so exz comes near 112 * 32767, and cq is full range
    # with the opposite sign. a multiplier's carry-save sum keeps bit 37 set unless the product is
    # about this large, so no other case reaches that bit through cq * exz.
    case = Case("shear", 16, 4, 0, seed=114)
    case.materials = {50: material(0.25), 51: material(0.75)}
    case.materials[50][6] = 32767
    case.materials[51][6] = -32767
    case.index = [[50 + (c + j) % 2 for c in range(16)] for j in range(4)]
    case.smooth_state()
    for name in model.VELOCITIES:
        case.state[name] = [[32767 * (-1) ** (c + j) for c in range(16)] for j in range(4)]
    return case


def one_row():
    # a one-row strip lies wholly in the bottom shell, so beat rows 2 and 4 are shell steps
    # in every group and beat row 3 only in the side groups
    case = Case("one_row", 12, 1, 4, seed=115)
    case.materials = {30: material(0.4), 31: material(0.9, density=0.2)}
    case.index = [[30 + (c // 4) % 2 for c in range(12)]]
    case.smooth_state()
    case.random_psi(2500)
    return case


def one_row_wide():
    case = Case("one_row_wide", 64, 1, 4, seed=116, cm=-700)
    case.materials = {k: material(case.rng.random(), case.rng.random()) for k in (70, 71, 72)}
    case.index = [[case.rng.choice((70, 71, 72)) for c in range(64)]]
    case.smooth_state()
    case.random_psi(2500)
    return case


def main():
    for build in (workload, layered, shell, fullshell, oddgroups, narrow, surface_rigid, surface, tables, misses, staggered, short, extremes, shear,
                  one_row, one_row_wide):
        build().write()


if __name__ == "__main__":
    main()
