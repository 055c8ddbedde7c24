import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import kfdp_model as model  # noqa: E402
from kfdp_model import (  # noqa: E402
    COEFFICIENTS,
    DIFFERENCES,
    FIELDS,
    STRESSES,
    Profile,
    Step,
    diff,
    point_step,
    rnd,
    sat,
    tile_step,
)

CASES = ROOT / "tests" / "cases"


def random_step(rng, shell=True, full_range=False):
    span = 32767 if full_range else 3000

    def value():
        return rng.randint(-span - (1 if full_range else 0), span)

    def coefficient():
        return rng.randint(-32768, 32767) if full_range else rng.randint(-400, 400)

    samples = {name: tuple(value() for k in range(4)) for name in DIFFERENCES}
    samples["dzszz"] = samples["dzszz"][:3]
    return Step(
        shell=shell,
        srow=True,
        vrow=True,
        samples=samples,
        stress={name: value() for name in STRESSES},
        velocity={"vx": value(), "vz": value()},
        psi={name: value() for name in DIFFERENCES},
        material={name: coefficient() for name in COEFFICIENTS},
        bq=coefficient(),
        x_profile=Profile(*(rng.randint(-32768, 32767) for k in range(4))),
        r_profile=Profile(*(rng.randint(-32768, 32767) for k in range(4))),
        q_profile=Profile(*(rng.randint(-32768, 32767) for k in range(4))),
        scale={name: rng.randint(0, 15) for name in FIELDS},
        cm=coefficient(),
    )


def broadcast(step, bank=0, xside=0, xslot=0):
    scale = sum(step.scale[name] << (4 * k) for k, name in enumerate(FIELDS))
    bc = {k: 0x5A5A_1234_0F0F_7777 for k in range(16)}
    bc[8 * xside + xslot] = step.x_profile.word()
    bc[16 + 2 * bank] = step.r_profile.word()
    bc[17 + 2 * bank] = step.q_profile.word()
    bc[18 - 2 * bank] = 0x1111_2222_3333_4444
    bc[19 - 2 * bank] = 0x5555_6666_7777_0101
    bc[20] = model.constants_word(scale, step.cm)
    return bc


def run_tile(step, bank=0, xside=0, xslot=0):
    half_a, half_b = model.encode_packet(step, bank, 1, xside, xslot)
    res0, res1 = tile_step(half_a, half_b, broadcast(step, bank, xside, xslot))
    assert res0 >> 144 == 0 and res1 >> 128 == 0
    result = dict(zip(FIELDS, model.unpack(res0, 8)))
    result["b"] = model.unpack(res0, 1, 128)[0]
    result["psi"] = dict(zip(DIFFERENCES, model.unpack(res1, 8)))
    return result


def uniform_samples(vx, vz):
    samples = {
        "dxvx": (vx,) * 4,
        "dzvz": (vz,) * 4,
        "dzvx": (vx,) * 4,
        "dxvz": (vz,) * 4,
        "dxsxx": (0,) * 4,
        "dzsxz": (0,) * 4,
        "dxsxz": (0,) * 4,
        "dzszz": (0,) * 3,
    }
    return samples


# arithmetic primitives

def test_rounding_is_half_up():
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(-1, 1) == 0
    assert rnd(-3, 2) == -1
    assert rnd(-6, 2) == -1
    assert rnd(6, 2) == 2
    assert rnd(-7, 0) == -7
    assert rnd((1 << 30) - 1, 15) == 1 << 15


def test_saturation():
    assert sat(32767) == 32767
    assert sat(32768) == 32767
    assert sat(-32768) == -32768
    assert sat(-32769) == -32768
    assert sat(-5) == -5


def test_difference():
    assert diff(0, 0, 1, 0) == 27
    assert diff(1, 0, 0, 0) == 1
    assert diff(0, 0, 0, 1) == -1
    extreme = diff(-32768, 32767, -32768, 32767)
    assert extreme == 27 * -65535 - 65535
    assert -(1 << 22) <= extreme < (1 << 22)


def test_hand_computed_step():
    step = Step(
        samples={**uniform_samples(0, 0), "dxvx": (0, 1, 3, 6)},
        stress={"sxx": 10, "szz": -3, "sxz": 0, "rxx": 4, "rzz": 0, "rxz": 0},
        material={"m": 3, "m2": 0, "mu": 0, "cr": 5, "cp": 2, "cs": 0, "cq": 0, "b": 9},
        scale={**dict.fromkeys(FIELDS, 0), "sxx": 2, "szz": 1, "rxx": 3, "rzz": 3},
        cm=-1,
    )
    result = point_step(step)
    # exx = 27 * 2 - 6 = 48, theta = 48
    assert result["sxx"] == rnd(40 + 144 - 4, 2) == 45
    assert result["szz"] == rnd(-6 + 144 - 0, 1) == 69
    assert result["rxx"] == rnd(20 + 96, 3) == 15
    assert result["rzz"] == rnd(96, 3) == 12
    assert result["b"] == 9


def test_cpml_recursion():
    step = Step(
        shell=True,
        samples={**uniform_samples(0, 0), "dxvx": (0, 0, 1, 0)},
        psi={**dict.fromkeys(DIFFERENCES, 0), "dxvx": 1000},
        material={**dict.fromkeys(COEFFICIENTS, 0), "m": 1},
        x_profile=Profile(b_int=16384, a_int=-8192, b_half=0, a_half=0),
    )
    result = run_tile(step)
    psi = rnd(16384 * 1000 - 8192 * 27, 15)
    assert result["psi"]["dxvx"] == psi
    assert result["sxx"] == 27 + psi
    assert all(value == 0 for name, value in result["psi"].items() if name != "dxvx")


# free surface and rigid motion

@pytest.mark.parametrize("surface", [False, True])
@pytest.mark.parametrize("shell", [False, True])
def test_rigid_motion_from_rest(surface, shell):
    rng = random.Random(11 + surface + 2 * shell)
    for trial in range(50):
        step = random_step(rng, shell=shell, full_range=trial % 2 == 1)
        step.surface = surface
        step.samples = uniform_samples(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        step.stress = dict.fromkeys(STRESSES, 0)
        step.psi = dict.fromkeys(DIFFERENCES, 0)
        result = run_tile(step, bank=trial % 2, xside=trial % 2, xslot=trial % 8)
        assert all(result[name] == 0 for name in STRESSES)
        assert all(value == 0 for value in result["psi"].values())


@pytest.mark.parametrize("surface", [False, True])
def test_rigid_motion_changes_no_memory_variable(surface):
    rng = random.Random(23 + surface)
    for trial in range(50):
        step = random_step(rng, shell=True)
        step.surface = surface
        step.samples = uniform_samples(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        step.psi = dict.fromkeys(DIFFERENCES, 0)
        result = run_tile(step)
        s = step.scale
        old = step.stress
        cr = step.material["cr"]
        for name, memory in (("sxx", "rxx"), ("szz", "rzz"), ("sxz", "rxz")):
            expected_stress = sat(rnd((old[name] << s[name]) + step.cm * old[memory], s[name]))
            expected_memory = sat(rnd(cr * old[memory], s[memory]))
            if surface and name == "szz":
                expected_stress = expected_memory = 0
            assert result[name] == expected_stress
            assert result[memory] == expected_memory


def test_surface_row_has_zero_normal_stress():
    rng = random.Random(5)
    for trial in range(200):
        step = random_step(rng, shell=trial % 2 == 0, full_range=trial % 3 == 0)
        step.surface = True
        result = run_tile(step)
        assert result["szz"] == 0 and result["rzz"] == 0
        step.surface = False
        result = run_tile(step)
        assert (result["szz"], result["rzz"]) == (point_step(step)["szz"], point_step(step)["rzz"])


def test_linear_field_gives_exact_difference():
    for a in (1, -3, 7, 100, -1213):
        samples = [a * (i - 2) for i in range(4)]
        assert diff(*samples) == 24 * a
        step = Step(
            samples={**uniform_samples(0, 5), "dxvx": tuple(samples)},
            material={**dict.fromkeys(COEFFICIENTS, 0), "m": 1},
        )
        result = run_tile(step)
        assert result["sxx"] == 24 * a
        assert result["szz"] == 24 * a


# packet handling

def test_packet_round_trip():
    rng = random.Random(3)
    for trial in range(100):
        step = random_step(rng, shell=bool(trial % 2), full_range=True)
        step.srow = bool(rng.getrandbits(1))
        step.vrow = bool(rng.getrandbits(1))
        step.surface = bool(rng.getrandbits(1))
        bank, xside, xslot = trial % 2, rng.getrandbits(1), rng.randint(0, 7)
        half_a, half_b = model.encode_packet(step, bank, 1, xside, xslot)
        assert half_a >> 480 == 0 and half_b >> 480 == 0
        assert (half_a >> 10) & 0x3F == 0 and half_a >> 432 == 0
        decoded = model.decode_packet(half_a, half_b, broadcast(step, bank, xside, xslot))
        assert decoded == step
        assert tile_step(half_a, half_b, broadcast(step, bank, xside, xslot)) == model.encode_result(point_step(step))


def test_x_profile_only_in_side_shell():
    rng = random.Random(8)
    step = random_step(rng)
    half_a, half_b = model.encode_packet(step, 0, 0, 1, 3)
    decoded = model.decode_packet(half_a, half_b, broadcast(step, 0, 1, 3))
    assert decoded.x_profile == Profile()


def test_rows_outside_the_strip_are_zero():
    rng = random.Random(9)
    for trial in range(50):
        step = random_step(rng, shell=True, full_range=True)
        step.srow = False
        result = run_tile(step)
        assert all(result[name] == 0 for name in STRESSES)
        assert all(result["psi"][name] == 0 for name in model.STRESS_DIFFERENCES)
        step.srow, step.vrow = True, False
        result = run_tile(step)
        assert result["vx"] == 0 and result["vz"] == 0
        assert all(result["psi"][name] == 0 for name in model.VELOCITY_DIFFERENCES)


def test_interior_step_has_no_psi():
    rng = random.Random(10)
    for trial in range(50):
        step = random_step(rng, shell=False, full_range=True)
        result = run_tile(step)
        assert all(value == 0 for value in result["psi"].values())
        step.shell = True
        step.x_profile = step.r_profile = step.q_profile = Profile()
        shell_result = run_tile(step)
        assert all(value == 0 for value in shell_result["psi"].values())
        assert {name: shell_result[name] for name in FIELDS} == {name: result[name] for name in FIELDS}


def test_vertical_velocity_reads_new_szz():
    step = Step(
        samples=uniform_samples(0, 0),
        stress={**dict.fromkeys(STRESSES, 0), "szz": 100},
        material={**dict.fromkeys(COEFFICIENTS, 0), "b": 1},
        bq=1,
    )
    result = run_tile(step)
    assert result["szz"] == 100
    assert result["vz"] == -100
    step.srow = False
    assert run_tile(step)["vz"] == 0


# field-array reference of one time step

def shell_steps(config):
    width, rows, shell = config["W"], config["N"], config["S"]
    groups = width // 4
    steps = np.zeros((rows + 4, groups), dtype=bool)
    for n in range(rows + 4):
        for g in range(groups):
            side = 4 * g < shell or 4 * g + 3 >= width - shell
            bottom = any(max(rows - shell, 0) <= j < rows for j in (n - 2, n - 4))
            steps[n, g] = side or bottom
    return steps


def pad(array, image=None):
    rows, width = array.shape
    padded = np.zeros((rows + 5, width + 4), dtype=np.int64)
    padded[2:rows + 2, 2:width + 2] = array
    if image == "even_integer":
        padded[1], padded[0] = padded[3], padded[4]
    elif image == "even_half":
        padded[1], padded[0] = padded[2], padded[3]
    elif image == "odd_integer":
        padded[1], padded[0] = array_sat(-padded[3]), array_sat(-padded[4])
    elif image == "odd_half":
        padded[1], padded[0] = array_sat(-padded[2]), array_sat(-padded[3])
    return padded


def shifted(padded, dj, di, rows, width):
    return padded[2 + dj:2 + dj + rows, 2 + di:2 + di + width]


def array_rnd(x, s):
    return x if s == 0 else (x + (1 << (s - 1))) >> s


def array_sat(x):
    return np.clip(x, -32768, 32767)


def reference_step(config, tables, state, index, psi):
    rows, width, shell = config["N"], config["W"], config["S"]
    s = model.scale_shifts(config["SCALE"])
    cm = config["CM"]
    coefficient = np.array(tables["material"], dtype=np.int64)[index]
    m = {name: coefficient[:, :, k] for k, name in enumerate(COEFFICIENTS)}
    profile = np.array(tables["profile"], dtype=np.int64)

    x_profile = np.zeros((width, 4), dtype=np.int64)
    for c in range(width):
        if c < shell:
            x_profile[c] = profile[shell - 1 - c]
        elif c >= width - shell:
            x_profile[c] = profile[c - (width - shell)]
    z_profile = np.zeros((rows, 4), dtype=np.int64)
    for j in range(max(rows - shell, 0), rows):
        z_profile[j] = profile[j - (rows - shell)]
    point = {"int": (0, 1), "half": (2, 3)}

    def corrected(name, d, direction, kind):
        table = x_profile[None, :, :] if direction == "x" else z_profile[:, None, :]
        b = table[..., point[kind][0]]
        a = table[..., point[kind][1]]
        new_psi = array_sat(array_rnd(b * psi[name] + a * d, 15))
        psi_out[name] = np.broadcast_to(new_psi, (rows, width))
        return d + new_psi

    def difference(padded, offsets, along):
        a, b, c, d = (shifted(padded, k, 0, rows, width) if along == "z" else shifted(padded, 0, k, rows, width) for k in offsets)
        return 27 * (c - b) - (d - a)

    psi_out = {}
    vx = pad(state["vx"], "even_integer")
    vz = pad(state["vz"], "even_half")
    exx = corrected("dxvx", difference(vx, (-2, -1, 0, 1), "x"), "x", "int")
    ezz = corrected("dzvz", difference(vz, (-2, -1, 0, 1), "z"), "z", "int")
    exz = corrected("dzvx", difference(vx, (-1, 0, 1, 2), "z"), "z", "half")
    exz = exz + corrected("dxvz", difference(vz, (-1, 0, 1, 2), "x"), "x", "half")
    theta = exx + ezz

    new = {}
    new["sxx"] = array_sat(array_rnd((state["sxx"] << s["sxx"]) + m["m"] * theta - m["m2"] * ezz + cm * state["rxx"], s["sxx"]))
    new["szz"] = array_sat(array_rnd((state["szz"] << s["szz"]) + m["m"] * theta - m["m2"] * exx + cm * state["rzz"], s["szz"]))
    new["sxz"] = array_sat(array_rnd((state["sxz"] << s["sxz"]) + m["mu"] * exz + cm * state["rxz"], s["sxz"]))
    new["rxx"] = array_sat(array_rnd(m["cr"] * state["rxx"] + m["cp"] * theta - m["cs"] * ezz, s["rxx"]))
    new["rzz"] = array_sat(array_rnd(m["cr"] * state["rzz"] + m["cp"] * theta - m["cs"] * exx, s["rzz"]))
    new["rxz"] = array_sat(array_rnd(m["cr"] * state["rxz"] + m["cq"] * exz, s["rxz"]))
    new["szz"][0] = 0
    new["rzz"][0] = 0

    sxx = pad(new["sxx"])
    sxz = pad(new["sxz"], "odd_half")
    szz = pad(new["szz"], "odd_integer")
    forward = corrected("dxsxx", difference(sxx, (-1, 0, 1, 2), "x"), "x", "half")
    forward = forward + corrected("dzsxz", difference(sxz, (-2, -1, 0, 1), "z"), "z", "int")
    upward = corrected("dxsxz", difference(sxz, (-2, -1, 0, 1), "x"), "x", "int")
    upward = upward + corrected("dzszz", difference(szz, (-1, 0, 1, 2), "z"), "z", "half")
    buoyancy = m["b"]
    new["vx"] = array_sat(array_rnd((state["vx"] << s["vx"]) + buoyancy * forward, s["vx"]))
    new["vz"] = array_sat(array_rnd((state["vz"] << s["vz"]) + buoyancy * upward, s["vz"]))
    return new, psi_out


def encode_stream(config, state, index, psi, noise):
    rows, width = config["N"], config["W"]
    shells = shell_steps(config)
    beats = []
    for n in range(rows + 2):
        for g in range(width // 4):
            beat = 0
            aux = 0
            for l in range(4):
                c = 4 * g + l
                r = n - 2
                values = [noise.randint(-32768, 32767) for k in range(8)]
                material = noise.randint(0, 255)
                if n < rows:
                    values[0:2] = [state[name][n, c] for name in ("vx", "vz")]
                if r >= 0:
                    values[2:8] = [state[name][r, c] for name in STRESSES]
                    material = int(index[r, c])
                beat |= model.pack(values, 128 * l) | material << (512 + 8 * l)
                side = [noise.randint(-32768, 32767) for k in range(8)]
                if r >= 0:
                    side[0:4] = [psi[name][r, c] for name in model.STRESS_DIFFERENCES]
                if n >= 3:
                    side[4:8] = [psi[name][n - 3, c] for name in model.VELOCITY_DIFFERENCES]
                aux |= model.pack(side, 128 * l) | noise.randint(0, 255) << (512 + 8 * l)
            beats.append(beat)
            if shells[n, g]:
                beats.append(aux)
    return beats


def expected_stream(config, new, psi):
    rows, width = config["N"], config["W"]
    shells = shell_steps(config)
    beats = []
    for n in range(2, rows + 4):
        r, q = n - 2, n - 4
        for g in range(width // 4):
            beat = 0
            aux = 0
            for l in range(4):
                c = 4 * g + l
                values = [0] * 8
                side = [0] * 8
                if 0 <= q < rows:
                    values[0:2] = [new[name][q, c] for name in ("vx", "vz")]
                    side[4:8] = [psi[name][q, c] for name in model.VELOCITY_DIFFERENCES]
                if r < rows:
                    values[2:8] = [new[name][r, c] for name in STRESSES]
                    side[0:4] = [psi[name][r, c] for name in model.STRESS_DIFFERENCES]
                beat |= model.pack(values, 128 * l)
                aux |= model.pack(side, 128 * l)
            beats.append(beat)
            if shells[n, g]:
                beats.append(aux)
    return beats


def random_strip(config, seed, span=32767, materials=None):
    rng = np.random.default_rng(seed)
    rows, width = config["N"], config["W"]
    state = {name: rng.integers(-span, span + 1, (rows, width)).astype(np.int64) for name in FIELDS}
    index = rng.choice(materials or list(range(256)), (rows, width))
    psi = {name: rng.integers(-32768, 32768, (rows, width)).astype(np.int64) for name in DIFFERENCES}
    material = [[int(v) for v in rng.integers(-32768, 32768, 8)] for k in range(256)]
    profile = [tuple(int(v) for v in rng.integers(-32768, 32768, 4)) for k in range(256)]
    return state, index, psi, {"material": material, "profile": profile}


STRIP_CONFIGS = [
    (4, 1, 0),
    (4, 3, 0),
    (8, 2, 0),
    (8, 4, 4),
    (12, 5, 4),
    (16, 6, 4),
    (24, 9, 8),
    (32, 8, 8),
    (64, 12, 8),
    (64, 32, 32),
    (20, 7, 0),
]


@pytest.mark.parametrize("width,rows,shell", STRIP_CONFIGS)
@pytest.mark.parametrize("span", [32767, 2000])
def test_stream_matches_field_arrays(width, rows, shell, span):
    config = {"W": width, "N": rows, "S": shell, "SCALE": 0, "CM": 0}
    seed = width * 1000 + rows * 10 + shell + span
    state, index, psi, tables = random_strip(config, seed, span)
    if span < 32767:
        tables["material"] = [[v // 64 for v in entry] for entry in tables["material"]]
    rng = random.Random(seed)
    config["SCALE"] = rng.getrandbits(32)
    config["CM"] = rng.randint(-32768, 32767)

    beats_in = encode_stream(config, state, index, psi, random.Random(seed + 1))
    beats_out = model.run_strip(config, tables, beats_in)

    carried = {name: value.copy() for name, value in psi.items()}
    for name in model.VELOCITY_DIFFERENCES:
        carried[name][rows - 1] = 0
    new, psi_out = reference_step(config, tables, state, index, carried)
    expected = expected_stream(config, new, psi_out)
    assert len(beats_out) == len(expected)
    mismatches = [k for k, (got, want) in enumerate(zip(beats_out, expected)) if got != want]
    assert not mismatches, f"{len(mismatches)} beats differ, first at {mismatches[0]}"


def test_ignored_fields_have_no_effect():
    config = {"W": 16, "N": 5, "S": 4, "SCALE": 0x9ABCDEF1, "CM": -77}
    state, index, psi, tables = random_strip(config, 77)
    first = model.run_strip(config, tables, encode_stream(config, state, index, psi, random.Random(1)))
    second = model.run_strip(config, tables, encode_stream(config, state, index, psi, random.Random(2)))
    assert first == second


def test_beat_counts():
    for width, rows, shell in STRIP_CONFIGS + [(1024, 8, 0), (1020, 6, 4)]:
        config = {"W": width, "N": rows, "S": shell}
        groups = width // 4
        shells = shell_steps(config)
        inputs = list(model.input_slots(config))
        outputs = list(model.output_slots(config))
        assert len(inputs) == groups * (rows + 2) + shells[:rows + 2].sum()
        assert len(outputs) == groups * (rows + 2) + shells[2:].sum()


def test_rigid_strip_is_unstressed_inside():
    config = {"W": 16, "N": 6, "S": 0, "SCALE": 0xFFAAAAAA, "CM": 100}
    state, index, psi, tables = random_strip(config, 99, materials=[3, 4])
    for name in STRESSES:
        state[name][:] = 0
    state["vx"][:] = 1234
    state["vz"][:] = -4321
    beats_out = model.run_strip(config, tables, encode_stream(config, state, index, psi, random.Random(4)))
    assert len(beats_out) == 4 * 8
    for k, beat in enumerate(beats_out):
        n, g = 2 + k // 4, k % 4
        r = n - 2
        for l in range(4):
            c = 4 * g + l
            stresses = model.unpack(beat >> (128 * l + 32), 6)
            if 0 <= r < config["N"] - 2 and 2 <= c < config["W"] - 2:
                assert stresses == [0] * 6


def test_flush_and_first_rows_are_zero():
    config = {"W": 8, "N": 3, "S": 0, "SCALE": 0x77777777, "CM": 5}
    state, index, psi, tables = random_strip(config, 5)
    beats_out = model.run_strip(config, tables, encode_stream(config, state, index, psi, random.Random(6)))
    for k, beat in enumerate(beats_out):
        n = 2 + k // 2
        for l in range(4):
            lane = model.unpack(beat >> (128 * l), 8)
            if n < 4:
                assert lane[:2] == [0, 0]
            if n >= config["N"] + 2:
                assert lane[2:] == [0] * 6


# committed bench cases against the field-array reference

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def case_folders():
    return sorted(path for path in CASES.iterdir() if path.is_dir()) if CASES.is_dir() else []


def test_cases_exist():
    assert len(case_folders()) >= 10


@pytest.mark.parametrize("folder", case_folders(), ids=lambda path: path.name)
def test_case_matches_field_arrays(folder):
    meta = read_hex(folder / "meta.hex")
    registers = read_hex(folder / "regs.hex")
    beats_in = read_hex(folder / "in.hex")
    beats_out = read_hex(folder / "out.hex")
    assert [meta[0], meta[1], meta[2]] == [len(registers), len(beats_in), len(beats_out)]

    values = {}
    material = [[0] * 8 for k in range(256)]
    profile = [(0, 0, 0, 0) for k in range(256)]
    staged = {}
    for write in registers:
        address, data = write >> 32, write & 0xFFFFFFFF
        assert write >> 44 == 0
        if address >= 0x800:
            entry, word = divmod(address - 0x800, 2)
            staged[word] = data
            if word == 1:
                profile[entry] = tuple(model.unpack(staged[0] | data << 32, 4))
        elif address >= 0x400:
            entry, word = divmod(address - 0x400, 4)
            staged[word] = data
            if word == 3:
                material[entry] = model.unpack(sum(staged[w] << (32 * w) for w in range(3)) | data << 96, 8)
        else:
            values[address] = data
    config = {
        "W": values[0x003],
        "N": values[0x004],
        "S": values[0x005],
        "SCALE": values[0x006],
        "CM": model.signed16(values[0x007]),
    }
    assert meta[3:6] == [config["W"], config["N"], config["S"]]
    rows, width = config["N"], config["W"]
    shells = shell_steps(config)
    assert meta[6] == sum(width // 4 - shells[n].sum() for n in range(2, rows + 4))

    state = {name: np.zeros((rows, width), dtype=np.int64) for name in FIELDS}
    index = np.zeros((rows, width), dtype=np.int64)
    psi = {name: np.zeros((rows, width), dtype=np.int64) for name in DIFFERENCES}
    beats = iter(beats_in)
    for n in range(rows + 2):
        for g in range(width // 4):
            beat = next(beats)
            for l in range(4):
                c = 4 * g + l
                lane = model.unpack(beat >> (128 * l), 8)
                if n < rows:
                    state["vx"][n, c], state["vz"][n, c] = lane[:2]
                if n >= 2:
                    for name, value in zip(STRESSES, lane[2:]):
                        state[name][n - 2, c] = value
                    index[n - 2, c] = (beat >> (512 + 8 * l)) & 0xFF
            if shells[n, g]:
                aux = next(beats)
                for l in range(4):
                    c = 4 * g + l
                    lane = model.unpack(aux >> (128 * l), 8)
                    if n >= 2:
                        for name, value in zip(model.STRESS_DIFFERENCES, lane[:4]):
                            psi[name][n - 2, c] = value
                    if 3 <= n:
                        for name, value in zip(model.VELOCITY_DIFFERENCES, lane[4:]):
                            psi[name][n - 3, c] = value
    assert next(beats, None) is None

    new, psi_out = reference_step(config, {"material": material, "profile": profile}, state, index, psi)
    expected = expected_stream(config, new, psi_out)
    assert len(expected) == len(beats_out)
    mismatches = [k for k, (got, want) in enumerate(zip(beats_out, expected)) if got != want]
    assert not mismatches, f"{len(mismatches)} beats differ, first at {mismatches[0]}"


def test_rigid_case_is_unstressed_inside():
    folder = CASES / "surface_rigid"
    width, rows = read_hex(folder / "meta.hex")[3:5]
    beats_out = read_hex(folder / "out.hex")
    assert len(beats_out) == width // 4 * (rows + 2)
    inside = 0
    for k, beat in enumerate(beats_out):
        r = k // (width // 4)
        for l in range(4):
            c = 4 * (k % (width // 4)) + l
            if r < rows - 2 and 2 <= c < width - 2:
                assert model.unpack(beat >> (128 * l + 32), 6) == [0] * 6
                inside += 1
    assert inside == (rows - 2) * (width - 4)


def case_indices(name):
    folder = CASES / name
    width, rows, shell = read_hex(folder / "meta.hex")[3:6]
    config = {"W": width, "N": rows, "S": shell}
    beats = []
    for (n, g, aux), beat in zip(model.input_slots(config), read_hex(folder / "in.hex")):
        if not aux and n >= 2:
            beats.append({(beat >> (512 + 8 * l)) & 0xFF for l in range(4)})
    return beats


def test_workload_adds_at_most_one_material_a_beat():
    beats = case_indices("workload")
    new = [len(beat - previous) for previous, beat in zip(beats, beats[1:])]
    assert max(new) == 1 and min(new) == 1


def test_tables_case_uses_many_materials():
    beats = case_indices("tables")
    assert len(set().union(*beats)) == 40
    seen = set()
    fresh = 0
    for beat in beats:
        fresh += len(beat - seen) == 4
        seen |= beat
    assert fresh == 10
