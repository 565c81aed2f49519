#!/usr/bin/env python3
"""Bit-exact reference model of rgbd_odometry."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path
from types import SimpleNamespace

import numpy as np

LEVELS = (3, 2, 1, 0)
BAND_HALF = {0: 12, 1: 25}
MAX_ITERATIONS = 8
SUMS = 28
MASK64 = (1 << 64) - 1


def level_size(level):
    return 320 >> level, 240 >> level


# Helpers

def asr(x, s):
    return x >> s


def rhu(x, s):
    return (x + (1 << (s - 1))) >> s


def sat(x, n):
    top = (1 << (n - 1)) - 1
    return max(-top, min(top, x))


def sat_array(x, n):
    top = (1 << (n - 1)) - 1
    return np.clip(x, -top, top)


# Reciprocal

RECIP_TABLE = [(1 << 24) // (2 * i + 257) for i in range(128)]
_RECIP_TABLE = np.array(RECIP_TABLE, dtype=np.int64)


def recip(z):
    if not 1 <= z < (1 << 24):
        raise ValueError(f"recip input {z} out of range")
    p = z.bit_length() - 1
    m = z << (23 - p)
    y0 = RECIP_TABLE[(m >> 16) & 127]
    e = (m * y0) >> 23
    y1 = (y0 * ((1 << 17) - e)) >> 16
    return y1, p


def recip_array(z):
    z = np.asarray(z, dtype=np.int64)
    p = np.zeros(z.shape, dtype=np.int64)
    for k in range(1, 24):
        p += (z >> k) != 0
    m = z << (23 - p)
    y0 = _RECIP_TABLE[(m >> 16) & 127]
    e = (m * y0) >> 23
    y1 = (y0 * ((1 << 17) - e)) >> 16
    return y1, p


# Sum mapping

SUM_PAIRS = ([(i, j) for i in range(6) for j in range(i, 6)]
             + [(i, 6) for i in range(6)]
             + [(6, 6)])


def sum_index(i, j):
    return SUM_PAIRS.index((min(i, j), max(i, j)))


# Register map

ADDRESS_ID = 0x00
ADDRESS_COMMIT_COUNT = 0x03
GLOBAL_REGISTERS = {
    0x04: ("zmin", 0),
    0x08: ("si_min", 0),
    0x09: ("si_min", 16),
    0x0A: ("sz_min", 0),
    0x0B: ("sz_min", 16),
}
LEVEL_REGISTERS = {
    0x0: ("fx", 0),
    0x1: ("fy", 0),
    0x2: ("cx", 0),
    0x3: ("cy", 0),
    0x4: ("ifx", 0),
    0x5: ("ify", 0),
    0x6: ("iterations", 0),
    0x8: ("si_init", 0),
    0x9: ("si_init", 16),
    0xA: ("sz_init", 0),
    0xB: ("sz_init", 16),
}
LEVEL_FIELDS = ("fx", "fy", "cx", "cy", "ifx", "ify", "iterations", "si_init", "sz_init")


def level_base(level):
    return 0x10 + 16 * level


def register_field(address):
    """Field name, bit offset and level (None for a global) of an RW address, or None."""
    if address in GLOBAL_REGISTERS:
        name, offset = GLOBAL_REGISTERS[address]
        return name, offset, None
    level, index = divmod(address - 0x10, 16)
    if 0 <= level < 4 and index in LEVEL_REGISTERS:
        name, offset = LEVEL_REGISTERS[index]
        return name, offset, level
    return None


def is_rw_address(address):
    return register_field(address) is not None


@dataclass
class LevelSettings:
    fx: int
    fy: int
    cx: int
    cy: int
    ifx: int
    ify: int
    iterations: int
    si_init: int
    sz_init: int


@dataclass
class Settings:
    zmin: int
    si_min: int
    sz_min: int
    levels: list = field(default_factory=list)

    @classmethod
    def from_ring_writes(cls, writes):
        """Active settings after a commit that follows these (address, data) writes."""
        shadow = {}
        for address, data in writes:
            if not 0 <= address < 256 or not 0 <= data < (1 << 16):
                raise ValueError(f"ring write {address:#x} {data:#x} out of range")
            if is_rw_address(address):
                shadow[address] = data

        def read(address):
            if address not in shadow:
                raise ValueError(f"register {address:#04x} is never written")
            return shadow[address]

        def value(name, level):
            total = 0
            for address in range(256):
                placed = register_field(address)
                if placed and placed[0] == name and placed[2] == level:
                    total |= read(address) << placed[1]
            return total

        levels = []
        for level in range(4):
            fields = {name: value(name, level) for name in LEVEL_FIELDS}
            fields["iterations"] = min(fields["iterations"], MAX_ITERATIONS)
            levels.append(LevelSettings(**fields))
        return cls(value("zmin", None), value("si_min", None), value("sz_min", None), levels)

    def ring_writes(self):
        """The writes that set every RW register, in address order."""
        writes = []
        for address in range(256):
            placed = register_field(address)
            if placed is None:
                continue
            name, offset, level = placed
            source = self if level is None else self.levels[level]
            writes.append((address, (getattr(source, name) >> offset) & 0xFFFF))
        return writes

    def plan(self):
        """(level, iteration) of every iteration of an alignment, in order."""
        return [(level, k) for level in LEVELS for k in range(self.levels[level].iterations)]


# Pose

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Pose:
    r: tuple
    t: tuple

    @classmethod
    def identity(cls):
        return cls((1 << 30, 0, 0, 0, 1 << 30, 0, 0, 0, 1 << 30), (0, 0, 0))

    def words(self):
        return list(self.r) + list(self.t)

    def beats(self):
        w = [x & 0xFFFFFFFF for x in self.words()]
        return [w[2 * k] | (w[2 * k + 1] << 32) for k in range(6)]

    @classmethod
    def from_beats(cls, beats):
        words = []
        for beat in beats:
            words += [to_signed(beat, 32), to_signed(beat >> 32, 32)]
        return cls(tuple(words[:9]), tuple(words[9:]))


# Frames

@dataclass
class Frame:
    intensity: np.ndarray
    depth: np.ndarray

    def pixel(self, x, y):
        return int(self.intensity[y, x]), int(self.depth[y, x])


def pack_reference(frame):
    words = (frame.intensity.astype(np.uint64) | (frame.depth.astype(np.uint64) << np.uint64(8)))
    flat = words.reshape(-1, 2)
    return flat[:, 0] | (flat[:, 1] << np.uint64(32))


def unpack_reference(beats, level):
    width, height = level_size(level)
    beats = np.asarray(beats, dtype=np.uint64).reshape(height, width // 2)
    words = np.stack([beats & np.uint64(0xFFFFFFFF), beats >> np.uint64(32)], axis=-1)
    words = words.reshape(height, width)
    intensity = (words & np.uint64(0xFF)).astype(np.uint8)
    depth = ((words >> np.uint64(8)) & np.uint64(0xFFFF)).astype(np.uint16)
    return Frame(intensity, depth)


def pack_target(frame):
    """Target beats as Python ints of 128 bits, row by row."""
    words = (frame.intensity.astype(np.int64) | (frame.depth.astype(np.int64) << 8)).reshape(-1, 4)
    return [int(a) | (int(b) << 32) | (int(c) << 64) | (int(d) << 96) for a, b, c, d in words.tolist()]


def unpack_target(beats, level):
    width, height = level_size(level)
    words = [(beat >> (32 * i)) & 0xFFFFFFFF for beat in beats for i in range(4)]
    words = np.array(words, dtype=np.int64).reshape(height, width)
    return Frame((words & 0xFF).astype(np.uint8), ((words >> 8) & 0xFFFF).astype(np.uint16))


# Scalar pixel model, written line for line from the Arithmetic section

def pixel_reference(level, cfg, zmin, pose, u, v, iref, d, target, rcp_i, rcp_z):
    """All terms of one reference pixel, or the first rule that rejects it.

    target(x, y) gives the target (intensity, depth) of a pixel inside the image.
    """
    width, height = level_size(level)
    fx, fy, cx, cy, ifx, ify = cfg.fx, cfg.fy, cfg.cx, cfg.cy, cfg.ifx, cfg.ify
    r, t = pose.r, pose.t

    # Warp
    z = 4 * d
    xn = asr(((u << 4) - cx) * ifx, 8)
    yn = asr(((v << 4) - cy) * ify, 8)
    x = asr(xn * z, 16)
    y = asr(yn * z, 16)
    rq = [asr(r[k], 12) for k in range(9)]
    xp = asr(rq[0] * x + rq[1] * y + rq[2] * z, 18) + t[0]
    yp = asr(rq[3] * x + rq[4] * y + rq[5] * z, 18) + t[1]
    zp = asr(rq[6] * x + rq[7] * y + rq[8] * z, 18) + t[2]
    if d == 0:
        return {"reject": "reference_depth"}
    if zp <= 0:
        return {"reject": "behind"}
    if zp < 4 * zmin or zp < 16:
        return {"reject": "below_zmin"}
    if zp >= (1 << 24):
        return {"reject": "too_far"}

    y1, p = recip(zp)
    xr = sat(asr(xp * y1, p), 20)
    yr = sat(asr(yp * y1, p), 20)
    iz = asr(y1 << 12, p)
    up = asr(fx * xr, 12) + (cx << 4)
    vp = asr(fy * yr, 12) + (cy << 4)

    # Sample
    x0, fa = asr(up, 8), up & 255
    y0, fb = asr(vp, 8), vp & 255
    if not (0 <= x0 and x0 + 1 <= width - 1 and 0 <= y0 and y0 + 1 <= height - 1):
        return {"reject": "outside_image"}
    if level in BAND_HALF:
        band = BAND_HALF[level]
        if not (y0 >= v - band and y0 + 1 <= v + band):
            return {"reject": "outside_band"}
    cell = [target(x0, y0), target(x0 + 1, y0), target(x0, y0 + 1), target(x0 + 1, y0 + 1)]
    if any(depth == 0 for _, depth in cell):
        return {"reject": "target_depth"}

    def bilinear(a00, a10, a01, a11):
        top = a00 * (256 - fa) + a10 * fa
        bot = a01 * (256 - fa) + a11 * fa
        val = top * (256 - fb) + bot * fb
        gx = (a10 - a00) * (256 - fb) + (a11 - a01) * fb
        gy = (a01 - a00) * (256 - fa) + (a11 - a10) * fa
        return val, gx, gy

    it, gxi, gyi = bilinear(*[c[0] for c in cell])
    dt, gxd, gyd = bilinear(*[c[1] for c in cell])

    # Residual and weight
    ri = sat(rhu(it - (iref << 16), 9), 16)
    rz = sat(asr(dt, 16) - asr(zp, 2), 16)
    qi = min(asr(asr(ri * ri, 8) * rcp_i, 16), (1 << 20) - 1)
    qz = min(asr(asr(rz * rz, 8) * rcp_z, 16), (1 << 20) - 1)
    den = 1280 + qi + qz
    y1w, pw = recip(den)
    w = min(asr((5 * y1w) << 8, pw), 65536)
    ti = asr(w * ri * ri, 16)
    tz = asr(w * rz * rz, 16)

    # Jacobian
    gai = sat(asr(gxi * fx, 12), 18)
    gbi = sat(asr(gyi * fy, 12), 18)
    gaz = sat(asr(gxd * fx, 12), 18)
    gbz = sat(asr(gyd * fy, 12), 18)
    xs = asr(xr, 2)
    ys = asr(yr, 2)
    xx = asr(xs * xs, 14)
    yy = asr(ys * ys, 14)
    xy = asr(xs * ys, 14)
    mi = sat(asr(gai * xs + gbi * ys, 14), 18)
    mz = sat(asr(gaz * xs + gbz * ys, 14), 18)
    ji = [rhu(gai * iz, 17),
          rhu(gbi * iz, 17),
          rhu(-(mi * iz), 17),
          rhu(-(gai * xy) - gbi * (16384 + yy), 17),
          rhu(gai * (16384 + xx) + gbi * xy, 17),
          rhu(-(gai * ys) + gbi * xs, 17)]
    jz = [rhu(gaz * iz, 24),
          rhu(gbz * iz, 24),
          rhu(-(mz * iz) - (4 << 24), 24),
          rhu(-(gaz * xy) - gbz * (16384 + yy) - (yp << 12), 24),
          rhu(gaz * (16384 + xx) + gbz * xy + (xp << 12), 24),
          rhu(-(gaz * ys) + gbz * xs, 24)]
    ei = [sat(j, 16) for j in ji] + [ri]
    ez = [sat(j, 16) for j in jz] + [rz]
    wi = [sat(rhu(w * e, 16), 16) for e in ei]
    wz = [sat(rhu(w * e, 16), 16) for e in ez]
    products = [wi[i] * ei[j] + wz[i] * ez[j] for i, j in SUM_PAIRS]
    return {"reject": None, "zp": zp, "xp": xp, "yp": yp, "xr": xr, "yr": yr, "iz": iz,
            "up": up, "vp": vp, "ri": ri, "rz": rz, "w": w, "ti": ti, "tz": tz,
            "gai": gai, "gbi": gbi, "gaz": gaz, "gbz": gbz, "mi": mi, "mz": mz,
            "ji": ji, "jz": jz, "ei": ei, "ez": ez, "wi": wi, "wz": wz, "products": products}


# Vectorised pass over a whole level

REJECT_RULES = ("reference_depth", "behind", "below_zmin", "too_far",
                "outside_image", "outside_band", "target_depth")


def evaluate_pass(level, cfg, zmin, pose, reference, target, rcp_i, rcp_z):
    """Terms of every pixel of a level, as arrays of shape (H, W), or (7, H, W) for the rows."""
    width, height = level_size(level)
    i64 = np.int64
    v, u = np.mgrid[0:height, 0:width].astype(i64)
    iref = reference.intensity.astype(i64)
    d = reference.depth.astype(i64)
    tgt_i = target.intensity.astype(i64)
    tgt_d = target.depth.astype(i64)

    # Warp
    z = 4 * d
    xn = (((u << 4) - cfg.cx) * cfg.ifx) >> 8
    yn = (((v << 4) - cfg.cy) * cfg.ify) >> 8
    x = (xn * z) >> 16
    y = (yn * z) >> 16
    rq = [int(value) >> 12 for value in pose.r]
    t = [int(value) for value in pose.t]
    xp = ((rq[0] * x + rq[1] * y + rq[2] * z) >> 18) + t[0]
    yp = ((rq[3] * x + rq[4] * y + rq[5] * z) >> 18) + t[1]
    zp = ((rq[6] * x + rq[7] * y + rq[8] * z) >> 18) + t[2]
    rule = {
        "reference_depth": d == 0,
        "behind": zp <= 0,
        "below_zmin": (zp > 0) & ((zp < 4 * zmin) | (zp < 16)),
        "too_far": zp >= (1 << 24),
    }
    depth_ok = (d != 0) & (zp >= 4 * zmin) & (zp >= 16) & (zp < (1 << 24))

    zs = np.where(depth_ok, zp, 1 << 23)
    y1, p = recip_array(zs)
    xr = sat_array((xp * y1) >> p, 20)
    yr = sat_array((yp * y1) >> p, 20)
    iz = (y1 << 12) >> p
    up = ((cfg.fx * xr) >> 12) + (cfg.cx << 4)
    vp = ((cfg.fy * yr) >> 12) + (cfg.cy << 4)

    # Sample
    x0, fa = up >> 8, up & 255
    y0, fb = vp >> 8, vp & 255
    in_image = (x0 >= 0) & (x0 + 1 <= width - 1) & (y0 >= 0) & (y0 + 1 <= height - 1)
    if level in BAND_HALF:
        band = BAND_HALF[level]
        in_band = (y0 >= v - band) & (y0 + 1 <= v + band)
    else:
        in_band = np.ones_like(in_image)
    xc = np.clip(x0, 0, width - 2)
    yc = np.clip(y0, 0, height - 2)
    cell_i = [tgt_i[yc, xc], tgt_i[yc, xc + 1], tgt_i[yc + 1, xc], tgt_i[yc + 1, xc + 1]]
    cell_d = [tgt_d[yc, xc], tgt_d[yc, xc + 1], tgt_d[yc + 1, xc], tgt_d[yc + 1, xc + 1]]
    depths_ok = (cell_d[0] != 0) & (cell_d[1] != 0) & (cell_d[2] != 0) & (cell_d[3] != 0)
    rule["outside_image"] = depth_ok & ~in_image
    rule["outside_band"] = depth_ok & in_image & ~in_band
    rule["target_depth"] = depth_ok & in_image & in_band & ~depths_ok
    valid = depth_ok & in_image & in_band & depths_ok

    def bilinear(a00, a10, a01, a11):
        top = a00 * (256 - fa) + a10 * fa
        bot = a01 * (256 - fa) + a11 * fa
        val = top * (256 - fb) + bot * fb
        gx = (a10 - a00) * (256 - fb) + (a11 - a01) * fb
        gy = (a01 - a00) * (256 - fa) + (a11 - a10) * fa
        return val, gx, gy

    it, gxi, gyi = bilinear(*cell_i)
    dt, gxd, gyd = bilinear(*cell_d)

    # Residual and weight
    ri = sat_array(rhu(it - (iref << 16), 9), 16)
    rz = sat_array((dt >> 16) - (zp >> 2), 16)
    qi = np.minimum((((ri * ri) >> 8) * rcp_i) >> 16, (1 << 20) - 1)
    qz = np.minimum((((rz * rz) >> 8) * rcp_z) >> 16, (1 << 20) - 1)
    den = 1280 + qi + qz
    y1w, pw = recip_array(den)
    w = np.minimum(((5 * y1w) << 8) >> pw, 65536)
    ti = (w * ri * ri) >> 16
    tz = (w * rz * rz) >> 16

    # Jacobian
    gai = sat_array((gxi * cfg.fx) >> 12, 18)
    gbi = sat_array((gyi * cfg.fy) >> 12, 18)
    gaz = sat_array((gxd * cfg.fx) >> 12, 18)
    gbz = sat_array((gyd * cfg.fy) >> 12, 18)
    xs = xr >> 2
    ys = yr >> 2
    xx = (xs * xs) >> 14
    yy = (ys * ys) >> 14
    xy = (xs * ys) >> 14
    mi = sat_array((gai * xs + gbi * ys) >> 14, 18)
    mz = sat_array((gaz * xs + gbz * ys) >> 14, 18)
    ji = np.stack([rhu(gai * iz, 17),
                   rhu(gbi * iz, 17),
                   rhu(-(mi * iz), 17),
                   rhu(-(gai * xy) - gbi * (16384 + yy), 17),
                   rhu(gai * (16384 + xx) + gbi * xy, 17),
                   rhu(-(gai * ys) + gbi * xs, 17)])
    jz = np.stack([rhu(gaz * iz, 24),
                   rhu(gbz * iz, 24),
                   rhu(-(mz * iz) - (4 << 24), 24),
                   rhu(-(gaz * xy) - gbz * (16384 + yy) - (yp << 12), 24),
                   rhu(gaz * (16384 + xx) + gbz * xy + (xp << 12), 24),
                   rhu(-(gaz * ys) + gbz * xs, 24)])
    ei = np.concatenate([sat_array(ji, 16), ri[None]])
    ez = np.concatenate([sat_array(jz, 16), rz[None]])
    wi = sat_array(rhu(w[None] * ei, 16), 16)
    wz = sat_array(rhu(w[None] * ez, 16), 16)

    reason = np.full(valid.shape, -1, dtype=i64)
    for index, name in reversed(list(enumerate(REJECT_RULES))):
        reason[rule[name]] = index
    return SimpleNamespace(level=level, valid=valid, reason=reason, rule=rule, u=u, v=v, d=d,
                           zp=zp, xp=xp, yp=yp, xr=xr, yr=yr, iz=iz, up=up, vp=vp, x0=x0, y0=y0,
                           in_image=in_image, in_band=in_band, depth_ok=depth_ok,
                           depths_ok=depths_ok, ri=ri, rz=rz, w=w, ti=ti, tz=tz,
                           gai=gai, gbi=gbi, gaz=gaz, gbz=gbz, mi=mi, mz=mz,
                           ji=ji, jz=jz, ei=ei, ez=ez, wi=wi, wz=wz)


def scale_totals(terms):
    valid = terms.valid
    return int(valid.sum()), int(terms.ti[valid].sum()), int(terms.tz[valid].sum())


def wrap56(value):
    return to_signed(value, 56)


def pass_sums(terms):
    valid = terms.valid
    wi = terms.wi[:, valid]
    wz = terms.wz[:, valid]
    ei = terms.ei[:, valid]
    ez = terms.ez[:, valid]
    return [wrap56(int((wi[i] * ei[j]).sum()) + int((wz[i] * ez[j]).sum())) for i, j in SUM_PAIRS]


# Scales

def floor_scale(s, smin):
    return min(max(s, smin, 256), (1 << 32) - 1)


def scale_reciprocal(s):
    return min((1 << 32) // s, (1 << 24) - 1)


def updated_scale(s, total, count, smin):
    if count == 0:
        return s
    return floor_scale((7 * total) // (5 * count), smin)


# Alignment

def status_word(level, iteration, last):
    return (level & 3) | ((iteration & 15) << 4) | (int(last) << 8)


def empty_frame():
    """The frame of an engine whose settings run no level."""
    return [0] * 31 + [status_word(0, 0, True)]


@dataclass
class Iteration:
    level: int
    iteration: int
    pose: Pose
    scale_pass: tuple
    s_i: int
    s_z: int
    count: int
    sums: list
    frame: list
    terms: object = None


def align(settings, poses, frames, keep_terms=False):
    """Run one alignment. frames[level] is (reference, target). Returns the Iterations."""
    plan = settings.plan()
    if len(poses) < max(len(plan), 1):
        raise ValueError(f"{len(poses)} poses for {len(plan)} iterations")
    if not plan:
        return [Iteration(0, 0, poses[0], (0, 0, 0), 0, 0, 0, [0] * SUMS, empty_frame())]
    results = []
    s_i = s_z = None
    for index, (level, k) in enumerate(plan):
        cfg = settings.levels[level]
        reference, target = frames[level]
        pose = poses[index]
        if k == 0:
            s_i = floor_scale(cfg.si_init, settings.si_min)
            s_z = floor_scale(cfg.sz_init, settings.sz_min)

        scale_terms = evaluate_pass(level, cfg, settings.zmin, pose, reference, target,
                                    scale_reciprocal(s_i), scale_reciprocal(s_z))
        count, total_i, total_z = scale_totals(scale_terms)
        s_i = updated_scale(s_i, total_i, count, settings.si_min)
        s_z = updated_scale(s_z, total_z, count, settings.sz_min)
        del scale_terms

        terms = evaluate_pass(level, cfg, settings.zmin, pose, reference, target,
                              scale_reciprocal(s_i), scale_reciprocal(s_z))
        sums = pass_sums(terms)
        accumulate_count = int(terms.valid.sum())
        last = index == len(plan) - 1
        frame = ([value & MASK64 for value in sums]
                 + [accumulate_count, s_i, s_z, status_word(level, k, last)])
        results.append(Iteration(level, k, pose, (count, total_i, total_z), s_i, s_z,
                                 accumulate_count, sums, frame, terms if keep_terms else None))
    return results


# Case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_case(folder):
    folder = Path(folder)
    meta = read_hex(folder / "meta.hex")
    writes = [(word >> 16, word & 0xFFFF) for word in read_hex(folder / "ring.hex")]
    pose_beats = read_hex(folder / "pose.hex")
    poses = [Pose.from_beats(pose_beats[6 * k:6 * k + 6]) for k in range(len(pose_beats) // 6)]
    frames = {}
    for level in range(4):
        if meta[2] >> level & 1:
            reference = unpack_reference(read_hex(folder / f"ref_l{level}.hex"), level)
            target = unpack_target(read_hex(folder / f"tgt_l{level}.hex"), level)
            frames[level] = (reference, target)
    expected = read_hex(folder / "sums.hex") if (folder / "sums.hex").exists() else None
    return meta, writes, poses, frames, expected


def check_case(folder, verbose=True):
    """Recompute a case from its input files. Returns a list of problems (empty when it matches)."""
    meta, writes, poses, frames, expected = read_case(folder)
    settings = Settings.from_ring_writes(writes)
    plan = settings.plan()
    problems = []
    mask = sum(1 << level for level in range(4) if settings.levels[level].iterations)
    nibbles = sum(settings.levels[level].iterations << (4 * level) for level in range(4))
    pixels = sum(2 * settings.levels[level].iterations * np.prod(level_size(level)) for level in range(4))
    for index, (name, want) in enumerate([("ring writes", len(writes)), ("poses", len(poses)),
                                          ("level mask", mask), ("iterations", nibbles),
                                          ("pixels", int(pixels))]):
        if meta[index] != want:
            problems.append(f"meta word {index} ({name}) is {meta[index]:#x}, expected {want:#x}")
    if len(poses) != max(len(plan), 1):
        problems.append(f"{len(poses)} poses for {len(plan)} iterations")
        return problems
    results = align(settings, poses, frames)
    got = [beat for result in results for beat in result.frame]
    for result in results:
        if verbose:
            print(f"L{result.level} iteration {result.iteration}: valid {result.count}, "
                  f"s_i {result.s_i}, s_z {result.s_z}, error {result.sums[27]}")
    if expected is None:
        problems.append("no sums.hex")
    elif expected != got:
        if len(expected) != len(got):
            problems.append(f"sums.hex has {len(expected)} beats, model gives {len(got)}")
        for index, (a, b) in enumerate(zip(expected, got)):
            if a != b:
                problems.append(f"frame {index // 32} beat {index % 32}: file {a:#018x}, model {b:#018x}")
                if len(problems) > 10:
                    break
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Recompute the sums of test cases and compare them with sums.hex.")
    parser.add_argument("cases", nargs="+", help="case folders, such as tests/cases/workload")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args(argv)
    failed = 0
    for folder in args.cases:
        if not args.quiet:
            print(f"{folder}:")
        problems = check_case(folder, verbose=not args.quiet)
        for problem in problems:
            print(f"  {problem}")
        print(f"{folder}: {'mismatch' if problems else 'match'}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
