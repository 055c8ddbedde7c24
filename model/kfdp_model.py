from dataclasses import dataclass, field

FIELDS = ("vx", "vz", "sxx", "szz", "sxz", "rxx", "rzz", "rxz")
VELOCITIES = FIELDS[:2]
STRESSES = FIELDS[2:]
COEFFICIENTS = ("m", "m2", "mu", "cr", "cp", "cs", "cq", "b")
STRESS_DIFFERENCES = ("dxvx", "dzvz", "dzvx", "dxvz")
VELOCITY_DIFFERENCES = ("dxsxx", "dzsxz", "dxsxz", "dzszz")
DIFFERENCES = STRESS_DIFFERENCES + VELOCITY_DIFFERENCES

# profile direction and point of each difference
PROFILE_POINT = {
    "dxvx": ("x", "int"),
    "dzvz": ("r", "int"),
    "dzvx": ("r", "half"),
    "dxvz": ("x", "half"),
    "dxsxx": ("x", "half"),
    "dzsxz": ("q", "int"),
    "dxsxz": ("x", "int"),
    "dzszz": ("q", "half"),
}

MASK16 = 0xFFFF
MASK128 = (1 << 128) - 1


def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x):
    return min(max(x, -32768), 32767)


def diff(a, b, c, d):
    return 27 * (c - b) - (d - a)


def signed16(x):
    x &= MASK16
    return x - 0x10000 if x & 0x8000 else x


def unpack(word, count, offset=0):
    return [signed16(word >> (offset + 16 * k)) for k in range(count)]


def pack(values, offset=0):
    word = 0
    for k, value in enumerate(values):
        word |= (int(value) & MASK16) << (offset + 16 * k)
    return word


def scale_shifts(scale):
    return {name: (scale >> (4 * k)) & 15 for k, name in enumerate(FIELDS)}


@dataclass(frozen=True)
class Profile:
    b_int: int = 0
    a_int: int = 0
    b_half: int = 0
    a_half: int = 0

    def point(self, kind):
        if kind == "int":
            return self.b_int, self.a_int
        return self.b_half, self.a_half

    def word(self):
        return pack((self.b_int, self.a_int, self.b_half, self.a_half))

    @classmethod
    def from_word(cls, word):
        return cls(*unpack(word, 4))


ZERO_PROFILE = Profile()


def _zeros(names):
    return lambda: dict.fromkeys(names, 0)


def _zero_samples():
    samples = {name: (0, 0, 0, 0) for name in DIFFERENCES}
    samples["dzszz"] = (0, 0, 0)
    return samples


@dataclass
class Step:
    shell: bool = False
    srow: bool = True
    vrow: bool = True
    surface: bool = False
    # four samples a, b, c, d of each difference, three for dzszz
    samples: dict = field(default_factory=_zero_samples)
    stress: dict = field(default_factory=_zeros(STRESSES))
    velocity: dict = field(default_factory=_zeros(VELOCITIES))
    psi: dict = field(default_factory=_zeros(DIFFERENCES))
    material: dict = field(default_factory=_zeros(COEFFICIENTS))
    bq: int = 0
    x_profile: Profile = ZERO_PROFILE
    r_profile: Profile = ZERO_PROFILE
    q_profile: Profile = ZERO_PROFILE
    scale: dict = field(default_factory=_zeros(FIELDS))
    cm: int = 0


def point_step(step):
    profiles = {"x": step.x_profile, "r": step.r_profile, "q": step.q_profile}
    new_psi = dict.fromkeys(DIFFERENCES, 0)

    def corrected(name, samples):
        d = diff(*samples)
        if not step.shell:
            return d
        direction, kind = PROFILE_POINT[name]
        b, a = profiles[direction].point(kind)
        new_psi[name] = sat(rnd(b * step.psi[name] + a * d, 15))
        return d + new_psi[name]

    # strain rates
    d = {name: corrected(name, step.samples[name]) for name in STRESS_DIFFERENCES}
    exx = d["dxvx"]
    ezz = d["dzvz"]
    exz = d["dzvx"] + d["dxvz"]
    theta = exx + ezz

    # stresses and memory variables
    s = step.scale
    m = step.material
    old = step.stress
    cm = step.cm
    new = {
        "sxx": sat(rnd((old["sxx"] << s["sxx"]) + m["m"] * theta - m["m2"] * ezz + cm * old["rxx"], s["sxx"])),
        "szz": sat(rnd((old["szz"] << s["szz"]) + m["m"] * theta - m["m2"] * exx + cm * old["rzz"], s["szz"])),
        "sxz": sat(rnd((old["sxz"] << s["sxz"]) + m["mu"] * exz + cm * old["rxz"], s["sxz"])),
        "rxx": sat(rnd(m["cr"] * old["rxx"] + m["cp"] * theta - m["cs"] * ezz, s["rxx"])),
        "rzz": sat(rnd(m["cr"] * old["rzz"] + m["cp"] * theta - m["cs"] * exx, s["rzz"])),
        "rxz": sat(rnd(m["cr"] * old["rxz"] + m["cq"] * exz, s["rxz"])),
    }
    if step.surface:
        new["szz"] = 0
        new["rzz"] = 0
    if not step.srow:
        new.update(dict.fromkeys(STRESSES, 0))
        new_psi.update(dict.fromkeys(STRESS_DIFFERENCES, 0))

    # velocities from the stored new stresses
    samples = dict(step.samples)
    samples["dzszz"] = tuple(step.samples["dzszz"]) + (new["szz"],)
    d.update({name: corrected(name, samples[name]) for name in VELOCITY_DIFFERENCES})
    v = step.velocity
    new["vx"] = sat(rnd((v["vx"] << s["vx"]) + step.bq * (d["dxsxx"] + d["dzsxz"]), s["vx"]))
    new["vz"] = sat(rnd((v["vz"] << s["vz"]) + step.bq * (d["dxsxz"] + d["dzszz"]), s["vz"]))
    if not step.vrow:
        new.update(dict.fromkeys(VELOCITIES, 0))
        new_psi.update(dict.fromkeys(VELOCITY_DIFFERENCES, 0))

    new["psi"] = new_psi
    new["b"] = m["b"]
    return new


# packet bit positions
SAMPLES_A = {"dxvx": 16, "dzvz": 80, "dzvx": 144, "dxvz": 208}
SAMPLES_B = {"dxsxx": 0, "dzsxz": 64, "dxsxz": 128, "dzszz": 192}


def encode_packet(step, bank=0, xshell=0, xside=0, xslot=0):
    flags = (
        int(step.shell)
        | int(step.srow) << 1
        | int(step.vrow) << 2
        | int(step.surface) << 3
        | bank << 4
        | xshell << 5
        | xside << 6
        | xslot << 7
    )
    half_a = flags
    for name, offset in SAMPLES_A.items():
        half_a |= pack(step.samples[name], offset)
    half_a |= pack([step.stress[name] for name in STRESSES], 272)
    half_a |= pack([step.psi[name] for name in STRESS_DIFFERENCES], 368)

    half_b = 0
    for name, offset in SAMPLES_B.items():
        half_b |= pack(step.samples[name], offset)
    half_b |= pack([step.velocity[name] for name in VELOCITIES], 240)
    half_b |= pack([step.bq], 272)
    half_b |= pack([step.psi[name] for name in VELOCITY_DIFFERENCES], 288)
    half_b |= pack([step.material[name] for name in COEFFICIENTS], 352)
    return half_a, half_b


def decode_packet(half_a, half_b, bc):
    def bit(k):
        return (half_a >> k) & 1

    bank = bit(4)
    xshell = bit(5)
    xside = bit(6)
    xslot = (half_a >> 7) & 7
    x_word = bc.get(8 * xside + xslot, 0) if xshell else 0
    constants = bc.get(20, 0)

    samples = {name: tuple(unpack(half_a, 4, offset)) for name, offset in SAMPLES_A.items()}
    samples.update({name: tuple(unpack(half_b, 4, offset)) for name, offset in SAMPLES_B.items()})
    samples["dzszz"] = samples["dzszz"][:3]
    psi = dict(zip(STRESS_DIFFERENCES, unpack(half_a, 4, 368)))
    psi.update(zip(VELOCITY_DIFFERENCES, unpack(half_b, 4, 288)))

    return Step(
        shell=bool(bit(0)),
        srow=bool(bit(1)),
        vrow=bool(bit(2)),
        surface=bool(bit(3)),
        samples=samples,
        stress=dict(zip(STRESSES, unpack(half_a, 6, 272))),
        velocity=dict(zip(VELOCITIES, unpack(half_b, 2, 240))),
        psi=psi,
        material=dict(zip(COEFFICIENTS, unpack(half_b, 8, 352))),
        bq=unpack(half_b, 1, 272)[0],
        x_profile=Profile.from_word(x_word),
        r_profile=Profile.from_word(bc.get(16 + 2 * bank, 0)),
        q_profile=Profile.from_word(bc.get(17 + 2 * bank, 0)),
        scale=scale_shifts(constants & 0xFFFFFFFF),
        cm=signed16(constants >> 32),
    )


def encode_result(result):
    res0 = pack([result[name] for name in FIELDS]) | pack([result["b"]], 128)
    res1 = pack([result["psi"][name] for name in DIFFERENCES])
    return res0, res1


def tile_step(half_a, half_b, bc):
    return encode_result(point_step(decode_packet(half_a, half_b, bc)))


def constants_word(scale, cm):
    return (scale & 0xFFFFFFFF) | (cm & MASK16) << 32


def shell_step(config, n, g):
    width, rows, shell = config["W"], config["N"], config["S"]
    groups = width // 4
    side = g < shell // 4 or g >= groups - shell // 4
    return side or any(max(rows - shell, 0) <= j < rows for j in (n - 2, n - 4))


def stream_slots(config, first, last):
    for n in range(first, last + 1):
        for g in range(config["W"] // 4):
            yield n, g, False
            if shell_step(config, n, g):
                yield n, g, True


def input_slots(config):
    return stream_slots(config, 0, config["N"] + 1)


def output_slots(config):
    return stream_slots(config, 2, config["N"] + 3)


def x_profile_entry(config, c):
    width, shell = config["W"], config["S"]
    if c < shell:
        return shell - 1 - c
    if c >= width - shell:
        return c - (width - shell)
    return None


def z_profile_entry(config, j):
    rows, shell = config["N"], config["S"]
    if max(rows - shell, 0) <= j < rows:
        return j - (rows - shell)
    return None


def run_strip(config, tables, beats_in):
    width, rows, shell = config["W"], config["N"], config["S"]
    groups = width // 4
    material = tables["material"]
    profile = [Profile(*entry) for entry in tables["profile"]]

    # stream in
    velocity = {}
    stress = {}
    index = {}
    stress_psi = {}
    velocity_psi = {}
    slots = list(input_slots(config))
    if len(beats_in) != len(slots):
        raise ValueError(f"expected {len(slots)} input beats, got {len(beats_in)}")
    for (n, g, aux), beat in zip(slots, beats_in):
        r = n - 2
        for l in range(4):
            c = 4 * g + l
            values = unpack(beat >> (128 * l), 8)
            if aux:
                if 0 <= r < rows:
                    stress_psi[r, c] = values[:4]
                if 0 <= n - 3 < rows:
                    velocity_psi[n - 3, c] = values[4:]
                continue
            if n < rows:
                velocity[n, c] = values[:2]
            if 0 <= r < rows:
                stress[r, c] = values[2:]
                index[r, c] = (beat >> (512 + 8 * l)) & 0xFF

    # samples with images and zeros outside the strip
    def old_velocity(k, j, c):
        if j < 0:
            j = -j if k == 0 else -1 - j
        if 0 <= j < rows and 0 <= c < width:
            return velocity[j, c][k]
        return 0

    new = {}

    # odd images are negated with saturation, because -(-32768) does not fit a field
    def new_stress(name, j, c):
        sign = 1
        if j < 0:
            sign = -1
            j = -j if name == "szz" else -1 - j
        if 0 <= j < rows and 0 <= c < width:
            return sat(sign * new[j, c][name])
        return 0

    def coefficients(j, c):
        if 0 <= j < rows:
            return dict(zip(COEFFICIENTS, material[index[j, c]]))
        return dict.fromkeys(COEFFICIENTS, 0)

    def z_word(j):
        entry = z_profile_entry(config, j)
        return ZERO_PROFILE.word() if entry is None else profile[entry].word()

    # broadcast registers of each lane
    bc = [{20: constants_word(config["SCALE"], config["CM"])} for l in range(4)]
    for l in range(4):
        for slot in range(shell // 4):
            bc[l][slot] = profile[x_profile_entry(config, 4 * slot + l)].word()
            c = 4 * (groups - shell // 4 + slot) + l
            bc[l][8 + slot] = profile[x_profile_entry(config, c)].word()

    beats_out = []
    for n in range(2, rows + 4):
        r = n - 2
        q = n - 4
        bank = n % 2
        for l in range(4):
            bc[l][16 + 2 * bank] = z_word(r)
            bc[l][17 + 2 * bank] = z_word(q)

        for g in range(groups):
            is_shell = shell_step(config, n, g)
            xshell = int(g < shell // 4 or g >= groups - shell // 4)
            xside = int(g >= groups - shell // 4) if xshell else 0
            xslot = (g if xside == 0 else g - (groups - shell // 4)) if xshell else 0
            state_out = 0
            aux_out = 0
            for l in range(4):
                i = 4 * g + l
                srow = 0 <= r < rows
                vrow = 0 <= q < rows
                step = Step(
                    shell=is_shell,
                    srow=srow,
                    vrow=vrow,
                    surface=r == 0,
                    samples={
                        "dxvx": tuple(old_velocity(0, r, i + k) for k in (-2, -1, 0, 1)),
                        "dzvz": tuple(old_velocity(1, r + k, i) for k in (-2, -1, 0, 1)),
                        "dzvx": tuple(old_velocity(0, r + k, i) for k in (-1, 0, 1, 2)),
                        "dxvz": tuple(old_velocity(1, r, i + k) for k in (-1, 0, 1, 2)),
                    },
                    stress=dict(zip(STRESSES, stress[r, i])) if srow else dict.fromkeys(STRESSES, 0),
                    velocity=dict(zip(VELOCITIES, velocity[q, i])) if vrow else dict.fromkeys(VELOCITIES, 0),
                    material=coefficients(r, i),
                    bq=coefficients(q, i)["b"],
                )
                if vrow:
                    step.samples["dxsxx"] = tuple(new_stress("sxx", q, i + k) for k in (-1, 0, 1, 2))
                    step.samples["dzsxz"] = tuple(new_stress("sxz", q + k, i) for k in (-2, -1, 0, 1))
                    step.samples["dxsxz"] = tuple(new_stress("sxz", q, i + k) for k in (-2, -1, 0, 1))
                    step.samples["dzszz"] = tuple(new_stress("szz", q + k, i) for k in (-1, 0, 1))
                else:
                    step.samples.update({name: (0, 0, 0, 0) for name in VELOCITY_DIFFERENCES})
                    step.samples["dzszz"] = (0, 0, 0)
                if is_shell:
                    step.psi = dict(zip(STRESS_DIFFERENCES, stress_psi.get((r, i), [0] * 4)))
                    step.psi.update(zip(VELOCITY_DIFFERENCES, velocity_psi.get((q, i), [0] * 4)))

                half_a, half_b = encode_packet(step, bank, xshell, xside, xslot)
                res0, res1 = tile_step(half_a, half_b, bc[l])

                if srow:
                    new[r, i] = dict(zip(STRESSES, unpack(res0, 6, 32)))
                state_out |= (res0 & MASK128) << (128 * l)
                aux_out |= (res1 & MASK128) << (128 * l)

            beats_out.append(state_out)
            if is_shell:
                beats_out.append(aux_out)
    return beats_out
