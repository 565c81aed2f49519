#!/usr/bin/env python3
"""Writes the committed test cases of tests/cases from synthetic scenes."""

import argparse
import sys
import textwrap
import time
from dataclasses import dataclass
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import rgbd_model as model  # noqa: E402

CASES = ("workload", "band_l0", "band_l1", "invalid", "saturate", "uniform")
COMMAND = "python3 tests/gen_cases.py"

# Reproducible noise
#
# Rendering uses only elementwise IEEE arithmetic, square roots and a splitmix64
# hash. It avoids sin, cos, pow, matmul (BLAS) and library random streams, whose
# last bits may differ between hosts and numpy versions, so that the committed
# cases regenerate byte for byte anywhere.

def splitmix(values):
    with np.errstate(over="ignore"):
        z = values.astype(np.uint64) + np.uint64(0x9E3779B97F4A7C15)
        z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
        z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
        return z ^ (z >> np.uint64(31))


def hash_uniform(seed, *coordinates):
    """Uniform values in [0, 1) from integer lattice coordinates."""
    h = splitmix(np.full(np.shape(coordinates[0]), seed, dtype=np.uint64))
    for c in coordinates:
        with np.errstate(over="ignore"):
            h = splitmix(h ^ np.asarray(c).astype(np.int64).astype(np.uint64))
    return (h >> np.uint64(11)).astype(np.float64) / float(1 << 53)


def value_noise(seed, a, b, cell):
    """Smooth noise in [0, 1) over plane coordinates a, b (mm) with lattice pitch cell (mm)."""
    sa, sb = a / cell, b / cell
    ia, ib = np.floor(sa), np.floor(sb)
    fa, fb = sa - ia, sb - ib
    fa = fa * fa * (3 - 2 * fa)
    fb = fb * fb * (3 - 2 * fb)
    n00 = hash_uniform(seed, ia, ib)
    n10 = hash_uniform(seed, ia + 1, ib)
    n01 = hash_uniform(seed, ia, ib + 1)
    n11 = hash_uniform(seed, ia + 1, ib + 1)
    return (n00 * (1 - fa) + n10 * fa) * (1 - fb) + (n01 * (1 - fa) + n11 * fa) * fb


@dataclass
class Texture:
    seed: int
    base: float
    contrast: float
    cells: tuple = (400.0, 130.0, 45.0)

    def __call__(self, a, b):
        total = np.zeros_like(a)
        weight = 0.0
        gain = 1.0
        for octave, cell in enumerate(self.cells):
            total = total + gain * value_noise(self.seed + 7919 * octave, a, b, cell)
            weight += gain
            gain *= 0.55
        return self.base + self.contrast * (total / weight - 0.5)


# Geometry

def dot(vectors, other):
    return vectors[..., 0] * other[0] + vectors[..., 1] * other[1] + vectors[..., 2] * other[2]


def rotation(vector):
    """Rotation matrix of the unit quaternion (1, v/2) normalised, close to exp([v]x) for small v."""
    w, x, y, z = 1.0, vector[0] / 2, vector[1] / 2, vector[2] / 2
    n = np.sqrt(w * w + x * x + y * y + z * z)
    w, x, y, z = w / n, x / n, y / n, z / n
    return np.array([[1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
                     [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
                     [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)]])


def pose_words(rotation_matrix, translation_mm):
    r = [int(np.floor(value * (1 << 30) + 0.5)) for value in rotation_matrix.reshape(-1)]
    t = [int(np.floor(value * 16 + 0.5)) for value in translation_mm]
    return model.Pose(tuple(r), tuple(t))


def motion(rotation_vector, translation_mm):
    return pose_words(rotation(rotation_vector), translation_mm)


def pose_matrices(pose):
    r = np.array(pose.r, dtype=np.float64).reshape(3, 3) / (1 << 30)
    t = np.array(pose.t, dtype=np.float64) / 16
    return r, t


@dataclass
class Plane:
    """Plane through point with normal, textured over its axes a and b."""
    point: tuple
    normal: tuple
    axis_a: tuple
    axis_b: tuple
    texture: Texture

    def intersect(self, origin, directions):
        normal = np.array(self.normal, dtype=np.float64)
        point = np.array(self.point, dtype=np.float64)
        facing = dot(directions, normal)
        facing = np.where(facing == 0, 1e-300, facing)
        distance = dot(point - origin, normal) / facing
        hit = origin + distance[:, None] * directions
        inside = distance > 1e-6
        a = np.where(inside, dot(hit - point, self.axis_a), 0.0)
        b = np.where(inside, dot(hit - point, self.axis_b), 0.0)
        return np.where(inside, distance, np.inf), self.texture(a, b)


@dataclass
class Box:
    """Axis-aligned box, each face textured in its own two axes."""
    low: tuple
    high: tuple
    texture: Texture
    shade: tuple = (1.0, 0.8, 0.65)

    def intersect(self, origin, directions):
        low = np.array(self.low, dtype=np.float64)
        high = np.array(self.high, dtype=np.float64)
        safe = np.where(directions == 0, 1e-300, directions)
        t1 = (low - origin) / safe
        t2 = (high - origin) / safe
        near = np.minimum(t1, t2)
        far = np.maximum(t1, t2)
        axis = np.argmax(near, axis=1)
        entry = near.max(axis=1)
        leave = far.min(axis=1)
        inside = (entry <= leave) & (entry > 1e-6)
        hit = origin + np.where(inside, entry, 0.0)[:, None] * directions
        a = np.where(axis == 0, hit[:, 2], hit[:, 0])
        b = np.where(axis == 1, hit[:, 2], hit[:, 1])
        shade = np.array(self.shade)[axis]
        return np.where(inside, entry, np.inf), self.texture(a, b) * shade


@dataclass
class Camera:
    fx: float
    fy: float
    cx: float
    cy: float
    width: int
    height: int


def render(objects, camera, pose=None, samples=2):
    """Intensity and depth images seen by a camera at P' = R P + t (identity when pose is None).

    Depth is taken from the ray through the pixel centre and intensity is the mean
    of samples x samples rays across the pixel.
    """
    r, t = (np.eye(3), np.zeros(3)) if pose is None else pose_matrices(pose)
    origin = -np.array([dot(r[:, k], t) for k in range(3)])
    v, u = np.mgrid[0:camera.height, 0:camera.width].astype(np.float64)

    def trace(du, dv):
        rays = np.stack([(u + du - camera.cx) / camera.fx,
                         (v + dv - camera.cy) / camera.fy,
                         np.ones_like(u)], axis=-1).reshape(-1, 3)
        directions = np.stack([dot(rays, r[:, k]) for k in range(3)], axis=-1)
        nearest = np.full(len(rays), np.inf)
        shade = np.zeros(len(rays))
        for thing in objects:
            distance, value = thing.intersect(origin, directions)
            closer = distance < nearest
            nearest = np.where(closer, distance, nearest)
            shade = np.where(closer, value, shade)
        return nearest.reshape(u.shape), shade.reshape(u.shape)

    depth_mm, _ = trace(0.0, 0.0)
    total = np.zeros_like(u)
    offsets = [(k + 0.5) / samples - 0.5 for k in range(samples)]
    for dv in offsets:
        for du in offsets:
            total = total + trace(du, dv)[1]
    intensity = np.clip(np.floor(total / (samples * samples) + 0.5), 0, 255).astype(np.uint8)
    quarter_mm = np.floor(depth_mm * 4 + 0.5)
    depth = np.where(np.isfinite(quarter_mm) & (quarter_mm <= 65535), quarter_mm, 0).astype(np.uint16)
    return model.Frame(intensity, depth)


def punch_holes(frame, seed, count, radius):
    """Zero the depth in count round blobs of the given radius (pixels)."""
    height, width = frame.depth.shape
    v, u = np.mgrid[0:height, 0:width]
    depth = frame.depth.copy()
    centres = hash_uniform(seed, np.arange(2 * count)).reshape(count, 2)
    for cu, cv in centres:
        depth[(u - cu * width) ** 2 + (v - cv * height) ** 2 <= radius * radius] = 0
    return model.Frame(frame.intensity.copy(), depth)


# Camera settings

FX0, FY0, CX0, CY0 = 262.5, 261.5, 158.5, 120.5


def camera(level):
    """The pinhole camera of a level: L0 halved per level, pixel centres kept."""
    scale = 1 << level
    width, height = model.level_size(level)
    return Camera(FX0 / scale, FY0 / scale, (CX0 + 0.5) / scale - 0.5, (CY0 + 0.5) / scale - 0.5,
                  width, height)


def inverse_focal(q12_4):
    return ((1 << 25) + q12_4) // (2 * q12_4)


def level_settings(cam, iterations, si_init, sz_init):
    values = [int(round(value * 16)) for value in (cam.fx, cam.fy, cam.cx, cam.cy)]
    if any(abs(value / 16 - exact) > 1e-9 for value, exact in zip(values, (cam.fx, cam.fy, cam.cx, cam.cy))):
        raise ValueError(f"camera {cam} is not exact in Q12.4")
    fx, fy, cx, cy = values
    return model.LevelSettings(fx, fy, cx, cy, inverse_focal(fx), inverse_focal(fy),
                               iterations, si_init, sz_init)


def settings_for(iterations, zmin_mm, si_min, sz_min, si_init=40000, sz_init=4000, cameras=None):
    levels = []
    for level in range(4):
        cam = cameras[level] if cameras and level in cameras else camera(level)
        levels.append(level_settings(cam, iterations.get(level, 0), si_init, sz_init))
    return model.Settings(int(round(zmin_mm * 4)), si_min, sz_min, levels)


# Scenes

def room(seed):
    """A textured room seen from 0.45 m above the floor: a back wall, a floor and three boxes."""
    return [
        Plane((0, 0, 3800), (0.12, 0.05, -1), (1, 0, 0.12), (0, 1, 0.05), Texture(seed, 130, 170)),
        Plane((0, 450, 0), (0, -1, 0), (1, 0, 0), (0, 0, 1), Texture(seed + 1, 110, 150)),
        Box((-700, -50, 1500), (-150, 450, 1950), Texture(seed + 2, 150, 160)),
        Box((350, -350, 2400), (1000, 450, 2900), Texture(seed + 3, 120, 170)),
        Box((-120, 200, 1050), (260, 450, 1300), Texture(seed + 4, 170, 140)),
    ]


def near_room(seed):
    """The room with a box close to the camera, for poses that move through it."""
    return room(seed) + [Box((-450, -150, 650), (-100, 250, 850), Texture(seed + 5, 140, 150))]


# Figures that make a case useful

class Checks:
    def __init__(self, name):
        self.name = name
        self.rows = []

    def need(self, label, value, ok):
        self.rows.append((label, value, bool(ok)))

    def report(self):
        print(f"{self.name}:")
        for label, value, ok in self.rows:
            print(f"  {label:<46} {value:>10}  {'ok' if ok else 'NOT MET'}")
        return all(ok for _, _, ok in self.rows)


def count(mask):
    return int(np.count_nonzero(mask))


# Cases

@dataclass
class Case:
    name: str
    settings: model.Settings
    poses: list
    frames: dict
    extra_writes: list = None


def case_workload():
    scene = room(11)
    true_motion = ((0.012, -0.018, 0.006), (32.0, -14.0, 41.0))
    truth = motion(*true_motion)
    frames = {}
    for level in (3, 1):
        cam = camera(level)
        frames[level] = (render(scene, cam), render(scene, cam, truth))
    steps = [((0.0, 0.0, 0.0), (0.0, 0.0, 0.0)),
             ((0.009, -0.012, 0.002), (20.0, -6.0, 27.0)),
             ((0.0115, -0.0172, 0.0057), (30.5, -13.2, 39.0))]
    poses = [motion(rv, tv) for rv, tv in steps]
    settings = settings_for({3: 2, 1: 1}, zmin_mm=300, si_min=512, sz_min=1024)
    return Case("workload", settings, poses, frames)


def check_workload(case, results, checks):
    for result in results:
        total = case.frames[result.level][0].depth.size
        checks.need(f"L{result.level} it{result.iteration} valid share (at least 60%)",
                    f"{100 * result.count / total:.1f}%", result.count >= 0.6 * total)
    error = [result.sums[27] for result in results]
    checks.need("L3 weighted error falls from it0 to it1", f"{error[0] / max(error[1], 1):.2f}x",
                error[1] < error[0])


def case_band_l0():
    scene = room(23)
    truth = motion((0.004, -0.003, 0.088), (6.0, 3.0, 8.0))
    cam = camera(0)
    frames = {0: (render(scene, cam), render(scene, cam, truth))}
    settings = settings_for({0: 1}, zmin_mm=300, si_min=512, sz_min=1024)
    return Case("band_l0", settings, [truth], frames)


def check_band_rows(results, checks, half, least_valid):
    terms = results[0].terms
    v = terms.v
    y0 = terms.y0
    sampled = terms.depth_ok & terms.in_image & terms.depths_ok
    first = count(terms.valid & (y0 == v - half))
    last = count(terms.valid & (y0 + 1 == v + half))
    above = count(sampled & (y0 == v - half - 1))
    below = count(sampled & (y0 + 1 == v + half + 1))
    checks.need(f"valid, cell top on the band's first row (v-{half})", first, first > 0)
    checks.need(f"valid, cell bottom on the band's last row (v+{half})", last, last > 0)
    checks.need("in image, cell top one row above the band", above, above > 0)
    checks.need("in image, cell bottom one row below the band", below, below > 0)
    checks.need("rejected by the band only", count(terms.reason == 5), count(terms.reason == 5) > 0)
    checks.need("valid pixels", results[0].count, results[0].count > least_valid)


def check_band_l0(case, results, checks):
    check_band_rows(results, checks, 12, 30000)


def case_band_l1():
    scene = room(29)
    truth = motion((0.004, -0.003, 0.36), (6.0, 3.0, 8.0))
    cam = camera(1)
    frames = {1: (render(scene, cam), render(scene, cam, truth))}
    settings = settings_for({1: 1}, zmin_mm=300, si_min=512, sz_min=1024)
    return Case("band_l1", settings, [truth], frames)


def check_band_l1(case, results, checks):
    check_band_rows(results, checks, 25, 10000)


def case_invalid():
    scene = near_room(37)
    zmin_mm = 300
    truth3 = motion((0.0, 0.01, 0.0), (40.0, 0.0, -1000.0))
    truth2 = motion((0.0, -0.01, 0.005), (250.0, 0.0, 420.0))
    # Z' of the wall lands past 2^24 (1048.6 m) while nearer points stay just inside
    distant = model.Pose(truth3.r, (0, 0, (1 << 24) - 3000 * 16))
    frames = {}
    for level, truth, seed in ((3, truth3, 101), (2, truth2, 202)):
        cam = camera(level)
        reference = punch_holes(render(scene, cam), seed, 6, 1.5 * (4 - level))
        target = punch_holes(render(scene, cam, truth), seed + 1, 6, 1.5 * (4 - level))
        frames[level] = (reference, target)
    settings = settings_for({3: 2, 2: 1}, zmin_mm=zmin_mm, si_min=512, sz_min=1024)
    # Writes that must change nothing: read-only, unlisted, and a first fx that is overwritten
    extra = [(model.ADDRESS_ID, 0xFFFF), (model.ADDRESS_COMMIT_COUNT, 0x1234), (0x07, 0x5555),
             (model.level_base(2) + 0x7, 0x00AA), (model.level_base(3) + 0xC, 0x00BB),
             (model.level_base(3), 0x0123)]
    return Case("invalid", settings, [truth3, distant, truth2], frames, extra)


def check_invalid(case, results, checks):
    totals = {name: 0 for name in model.REJECT_RULES}
    for result in results:
        terms = result.terms
        for index, name in enumerate(model.REJECT_RULES):
            totals[name] += count(terms.reason == index)
        checks.need(f"L{result.level} it{result.iteration} valid pixels", result.count, result.count > 0)
    for name in ("reference_depth", "behind", "below_zmin", "too_far", "outside_image", "target_depth"):
        checks.need(f"rejected first by {name}", totals[name], totals[name] > 0)
    cell_ok = _hole_cells_valid(case, results)
    checks.need("L2 holes that would be valid but for depth 0", cell_ok, cell_ok > 0)


def _hole_cells_valid(case, results):
    """Reference holes of L2 that pass every other rule, so only the depth test drops them."""
    result = [r for r in results if r.level == 2][0]
    terms = result.terms
    holes = terms.rule["reference_depth"]
    other = (terms.zp >= 4 * case.settings.zmin) & (terms.zp >= 16) & terms.in_image & terms.depths_ok
    return count(holes & other)


def case_saturate():
    width, height = model.level_size(3)
    v, u = np.mgrid[0:height, 0:width]
    intensity = np.zeros((height, width), dtype=np.int64)
    depth = np.zeros((height, width), dtype=np.int64)
    target_depth = np.zeros((height, width), dtype=np.int64)

    # Black and white squares of two pixels at 100 mm
    board = (u < 16)
    intensity[board] = np.where(((u // 2 + v // 2) % 2 == 0), 255, 0)[board]
    depth[board] = 400
    target_depth[board] = 400

    # Flat grey patch at 1 m
    flat = (u >= 16) & (u < 24)
    intensity[flat] = 128
    depth[flat] = 4000
    target_depth[flat] = 4000

    # Depth jumps of 14.5 m either way
    jump = (u >= 24) & (u < 32)
    intensity[jump] = (40 + 4 * (u - 24) + 3 * v)[jump]
    depth[jump] = np.where(v < 15, 60000, 2000)[jump]
    target_depth[jump] = np.where(v < 15, 2000, 60000)[jump]

    # Surface 2 mm away, seen against 100 mm stripes in the target
    near = u >= 32
    intensity[near] = np.where(u % 4 < 2, 40, 220)[near]
    depth[near] = 8
    target_depth[near] = np.where(u % 2 == 0, 8, 400)[near]

    reference = model.Frame(intensity.astype(np.uint8), depth.astype(np.uint16))
    target = model.Frame(intensity.astype(np.uint8), target_depth.astype(np.uint16))
    cam = Camera(640.0, 640.0, 19.5, 14.5, width, height)
    settings = settings_for({3: 0x12}, zmin_mm=0.5, si_min=256, sz_min=256,
                            si_init=50000, sz_init=1000000, cameras={3: cam})
    identity = model.Pose.identity()
    small_roll = 1 << 19
    roll = model.Pose((1 << 30, -small_roll, 0, small_roll, 1 << 30, 0, 0, 0, 1 << 30), (0, 0, 0))
    poses = [identity,
             model.Pose(identity.r, (2, 0, 0)),
             model.Pose(identity.r, (0, -3, 1)),
             roll,
             model.Pose(identity.r, (-1, 1, 0)),
             identity,
             model.Pose(identity.r, (0, 0, -20)),
             model.Pose(roll.r, (1, 1, 1))]
    return Case("saturate", settings, poses, {3: (reference, target)})


def check_saturate(case, results, checks):
    top = 32767
    sums = {"ji": 0, "ji_neg": 0, "jz": 0, "gai": 0, "gaz": 0, "rz_pos": 0, "rz_neg": 0, "w_max": 0, "z16": 0}
    for result in results:
        terms = result.terms
        valid = terms.valid
        sums["z16"] += count((terms.zp >= 4 * case.settings.zmin) & (terms.zp < 16) & (terms.d != 0))
        sums["ji"] += count((np.abs(terms.ji) > top) & valid[None])
        sums["ji_neg"] += count((terms.ji < -top) & valid[None])
        sums["jz"] += count((np.abs(terms.jz) > top) & valid[None])
        sums["gai"] += count(((np.abs(terms.gai) == 131071) | (np.abs(terms.gbi) == 131071)) & valid)
        sums["gaz"] += count(((np.abs(terms.gaz) == 131071) | (np.abs(terms.gbz) == 131071)) & valid)
        sums["rz_pos"] += count((terms.rz == top) & valid)
        sums["rz_neg"] += count((terms.rz == -top) & valid)
        sums["w_max"] += count((terms.w == 65535) & valid)
    checks.need("iterations written as 0x12, run as 8", len(results), len(results) == 8)
    checks.need("saturated intensity Jacobian entries", sums["ji"], sums["ji"] > 0)
    checks.need("of which negative", sums["ji_neg"], sums["ji_neg"] > 0)
    checks.need("saturated depth Jacobian entries", sums["jz"], sums["jz"] > 0)
    checks.need("intensity gradient terms at 18-bit limit", sums["gai"], sums["gai"] > 0)
    checks.need("depth gradient terms at 18-bit limit", sums["gaz"], sums["gaz"] > 0)
    checks.need("r_Z saturated at +32767", sums["rz_pos"], sums["rz_pos"] > 0)
    checks.need("r_Z saturated at -32767", sums["rz_neg"], sums["rz_neg"] > 0)
    checks.need("w at its maximum 65535", sums["w_max"], sums["w_max"] > 0)
    checks.need("Z' past 4 zmin but below 16", sums["z16"], sums["z16"] > 0)


def case_uniform():
    width, height = model.level_size(3)
    frame = model.Frame(np.full((height, width), 100, dtype=np.uint8),
                        np.full((height, width), 8000, dtype=np.uint16))
    identity = model.Pose.identity()
    away = model.Pose(identity.r, (8000 * 16, 0, 0))
    settings = settings_for({3: 3}, zmin_mm=100, si_min=100, sz_min=5000,
                            si_init=0x00012345, sz_init=0x00ABCDEF)
    return Case("uniform", settings, [identity, away, identity], {3: (frame, frame)})


def check_uniform(case, results, checks):
    floor_i = max(case.settings.si_min, 256)
    floor_z = max(case.settings.sz_min, 256)
    first, second, third = results
    checks.need("it0 valid pixels", first.count, first.count > 0)
    checks.need("it0 residual totals are zero", f"{first.scale_pass[1]}/{first.scale_pass[2]}",
                first.scale_pass[1:] == (0, 0))
    checks.need("it0 s_I at the 256 floor", first.s_i, first.s_i == floor_i == 256)
    checks.need("it0 s_Z at the ring's floor", first.s_z, first.s_z == floor_z == case.settings.sz_min)
    checks.need("it1 valid pixels", second.count, second.count == 0)
    checks.need("it1 scales kept", f"{second.s_i}/{second.s_z}",
                (second.s_i, second.s_z) == (first.s_i, first.s_z))
    checks.need("it1 sums all zero", sum(abs(s) for s in second.sums), not any(second.sums))
    checks.need("it2 valid pixels", third.count, third.count == first.count)


BUILDERS = {
    "workload": (case_workload, check_workload),
    "band_l0": (case_band_l0, check_band_l0),
    "band_l1": (case_band_l1, check_band_l1),
    "invalid": (case_invalid, check_invalid),
    "saturate": (case_saturate, check_saturate),
    "uniform": (case_uniform, check_uniform),
}


# Files

def header(case, what):
    return f"// {what} of case {case}, generated by {COMMAND}, do not edit\n"


def write_hex(path, case, what, values, digits):
    lines = [header(case, what)] + [f"{value:0{digits}x}\n" for value in values]
    path.write_text("".join(lines))


def write_case(case, writes, settings, results, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.hex"):
        old.unlink()
    plan = settings.plan()
    mask = sum(1 << level for level in range(4) if settings.levels[level].iterations)
    nibbles = sum(settings.levels[level].iterations << (4 * level) for level in range(4))
    pixels = sum(2 * width * height
                 for level, _ in plan
                 for width, height in [model.level_size(level)])
    meta = [len(writes), len(case.poses), mask, nibbles, pixels, 0, 0, 0]
    write_hex(folder / "meta.hex", case.name, "meta words", meta, 8)
    write_hex(folder / "ring.hex", case.name, "ring writes {address, data}",
              [(address << 16) | data for address, data in writes], 6)
    write_hex(folder / "pose.hex", case.name, "pose beats",
              [beat for pose in case.poses for beat in pose.beats()], 16)
    for level, (reference, target) in sorted(case.frames.items()):
        write_hex(folder / f"ref_l{level}.hex", case.name, f"reference beats of L{level}",
                  [int(beat) for beat in model.pack_reference(reference)], 16)
        write_hex(folder / f"tgt_l{level}.hex", case.name, f"target beats of L{level}",
                  model.pack_target(target), 32)
    write_hex(folder / "sums.hex", case.name, "expected sums beats",
              [beat for result in results for beat in result.frame], 16)
    return sum(path.stat().st_size for path in folder.glob("*.hex"))


README = """Test cases
==========

Every folder here is written by ``{command}`` from synthetic
scenes and fixed poses, and ``tests/test_model.py`` checks that the command
still reproduces them byte for byte, so they are never edited by hand. The
expected sums come from the reference model (``model/rgbd_model.py``).

Each folder holds text files for ``$readmemh``, one hex word a line after a
one-line comment.

============  ===========================================================
File          Content
============  ===========================================================
meta.hex      32-bit words: ring writes, poses (one an iteration), mask of
              the levels that run, iterations a level (4 bits each, L0 in
              bits 3:0), reference pixels of all passes, then three zeros
ring.hex      24-bit ring writes {{address, data}} in order, with hop count
              0, to be followed by a commit
pose.hex      six 64-bit beats a pose, in the order of the iterations
ref_lL.hex    reference level L as 64-bit beats, W/2 a row, rows in order
tgt_lL.hex    target level L as 128-bit beats, W/4 a row
sums.hex      32 64-bit beats a sums frame, one frame an iteration
============  ===========================================================

The generator checks that each case contains what it is meant to exercise,
and stops when a checked figure is not met.

{sections}"""

DESCRIPTIONS = {
    "workload": "The textured room under a small motion, L3 twice and then L1 once, "
                "with poses that approach the motion.",
    "band_l0": "The room at L0 under a roll of about 5 degrees, so that cells reach the "
               "first and last rows of the 25-row band and one row beyond each.",
    "band_l1": "The room at L1 under a roll of about 20 degrees, so that cells reach the "
               "first and last rows of the 51-row band and one row beyond each.",
    "invalid": "The room with a box 0.65 m away, L3 twice and L2 once, with depth holes in "
               "both frames. L3 moves 1 m forward, so that points fall behind the camera and "
               "below the minimum depth, and then 1 km back, so that the wall is past 2^24. "
               "At L2 the reference holes would land inside the image. The ring writes start "
               "with writes to read-only and unlisted addresses and an fx that is overwritten.",
    "saturate": "Hand-made L3 frames at fx = fy = 640 px: a black and white board at 100 mm, "
                "a flat patch, depth jumps of 14.5 m and a surface 2 mm away. The iterations "
                "register is written as 0x12 and runs 8 iterations.",
    "uniform": "Uniform L3 frames at the identity pose, then a pose that moves every pixel "
               "out of the image, then the identity again.",
}


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def readme(reports):
    sections = []
    for name, results, rows in reports:
        text = f"{name}\n{'-' * len(name)}\n\n"
        text += "\n".join(textwrap.wrap(DESCRIPTIONS[name], 76)) + "\n\n"
        text += rst_table(["Level", "Iteration", "Valid", "s_I", "s_Z", "Error"],
                          [[f"L{r.level}", r.iteration, r.count, r.s_i, r.s_z, r.sums[27]]
                           for r in results])
        text += "\n" + rst_table(["Checked figure", "Value"], [[label, value] for label, value, _ in rows])
        sections.append(text)
    return README.format(command=COMMAND, sections="\n".join(sections))


def build(name, out):
    make, check = BUILDERS[name]
    case = make()
    writes = (case.extra_writes or []) + case.settings.ring_writes()
    settings = model.Settings.from_ring_writes(writes)
    results = model.align(settings, case.poses, case.frames, keep_terms=True)
    if len(results) != len(case.poses):
        raise SystemExit(f"{name}: {len(case.poses)} poses for {len(results)} iterations")
    checks = Checks(name)
    check(case, results, checks)
    ok = checks.report()
    size = write_case(case, writes, settings, results, out / name) if ok else 0
    for result in results:
        print(f"  L{result.level} it{result.iteration}: valid {result.count}, s_I {result.s_i}, "
              f"s_Z {result.s_z}, error {result.sums[27]}")
    print(f"  {size} bytes")
    for result in results:
        result.terms = None
    return ok, size, results, checks.rows


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases and check what each must contain.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*", help=f"some of {', '.join(CASES)} (default all)")
    args = parser.parse_args(argv)
    args.cases = args.cases or list(CASES)
    unknown = sorted(set(args.cases) - set(CASES))
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    start = time.monotonic()
    failed = []
    total = 0
    reports = []
    for name in args.cases:
        ok, size, results, rows = build(name, args.out)
        total += size
        reports.append((name, results, rows))
        if not ok:
            failed.append(name)
    if args.cases == list(CASES):
        (args.out / "README.rst").write_text(readme(reports))
    print(f"{len(args.cases)} cases, {total} bytes, {time.monotonic() - start:.1f} s")
    if failed:
        print(f"conditions not met: {', '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
