"""Checks of the reference model and of the committed cases."""

import sys
import tempfile
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

from model import rgbd_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"


# Reciprocal

def test_recip_example():
    assert model.recip(1280) == (52428, 10)
    assert model.RECIP_TABLE[0] == 65280
    assert model.RECIP_TABLE[127] == 32832


def test_recip_accuracy_over_every_mantissa():
    # recip depends on z only through its 24-bit mantissa, so this covers every input
    m = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    y1, p = model.recip_array(m)
    assert (p == 23).all()
    assert y1.min() >= 1 << 15 and y1.max() <= 65535
    relative = (y1 - (1 << 39) / m) / ((1 << 39) / m)
    assert np.abs(relative).max() < 3.4e-5


def test_recip_array_matches_scalar():
    z = np.concatenate([np.arange(1, 5000), (1 << np.arange(24)), (1 << np.arange(1, 25)) - 1,
                        np.random.default_rng(5).integers(1, 1 << 24, 5000)]).astype(np.int64)
    y1, p = model.recip_array(z)
    for value, a, b in zip(z.tolist(), y1.tolist(), p.tolist()):
        assert model.recip(value) == (a, b)


# Saturation and rounding

def test_saturation_is_symmetric():
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32767
    assert model.sat(-32768, 16) == -32767
    assert model.sat(131072, 18) == 131071
    assert model.rhu(-3, 1) == -1
    assert model.rhu(3, 1) == 2
    assert model.rhu(65535 * 32767, 16) == 32767
    assert model.rhu(-65535 * 32767, 16) == -32767


def test_weight_peaks_at_65535():
    den = np.arange(1280, 1280 + 2 * ((1 << 20) - 1) + 1, dtype=np.int64)
    y1, p = model.recip_array(den)
    w = np.minimum(((5 * y1) << 8) >> p, 65536)
    assert w.max() == 65535
    assert w[0] == 65535
    assert (w[1:] < 65535).all()
    assert w.min() > 0


def single_pixel(reference_depth, target_depth, intensity=100, target_intensity=100):
    """One L3 pixel at the image centre against a flat target, under the identity pose."""
    cfg = gen_cases.level_settings(gen_cases.camera(3), 1, 40000, 4000)
    target = lambda x, y: (target_intensity, target_depth)  # noqa: E731
    return model.pixel_reference(3, cfg, 400, model.Pose.identity(), 20, 15, intensity,
                                 reference_depth, target, 1 << 10, 1 << 10)


def test_depth_residual_saturates():
    assert single_pixel(2000, 60000)["rz"] == 32767
    assert single_pixel(60000, 2000)["rz"] == -32767
    assert single_pixel(4000, 4000)["rz"] == 0


def test_zero_residual_gives_maximum_weight():
    terms = single_pixel(4000, 4000)
    assert terms["ri"] == 0 and terms["w"] == 65535
    assert terms["ez"][2] == -4
    assert all(abs(value) <= 32767 for value in terms["wi"] + terms["wz"])


def test_rejection_rules():
    assert single_pixel(0, 4000)["reject"] == "reference_depth"
    assert single_pixel(4000, 0)["reject"] == "target_depth"
    assert single_pixel(300, 4000)["reject"] == "below_zmin"


# Sums

def test_sum_mapping():
    pairs = model.SUM_PAIRS
    assert len(pairs) == 28
    assert pairs[0] == (0, 0) and pairs[5] == (0, 5) and pairs[6] == (1, 1)
    assert pairs[20] == (5, 5) and pairs[21] == (0, 6) and pairs[26] == (5, 6) and pairs[27] == (6, 6)
    assert model.sum_index(3, 1) == 8
    assert model.sum_index(6, 2) == 23


def test_pass_sums_match_pixel_products():
    case = gen_cases.case_saturate()
    settings = model.Settings.from_ring_writes(case.settings.ring_writes())
    reference, target = case.frames[3]
    cfg = settings.levels[3]
    pose = case.poses[1]
    terms = model.evaluate_pass(3, cfg, settings.zmin, pose, reference, target, 5000, 300)
    totals = [0] * 28
    for v in range(reference.depth.shape[0]):
        for u in range(reference.depth.shape[1]):
            iref, d = reference.pixel(u, v)
            pixel = model.pixel_reference(3, cfg, settings.zmin, pose, u, v, iref, d, target.pixel, 5000, 300)
            if pixel["reject"] is None:
                totals = [a + b for a, b in zip(totals, pixel["products"])]
    assert model.pass_sums(terms) == totals
    assert any(totals)


# Vectorised passes against the line-for-line model

def compare_level(level, cfg, zmin, pose, reference, target, rcp_i, rcp_z, rows=None):
    terms = model.evaluate_pass(level, cfg, zmin, pose, reference, target, rcp_i, rcp_z)
    height, width = reference.depth.shape
    checked = 0
    for v in (range(height) if rows is None else rows):
        for u in range(width):
            iref, d = reference.pixel(u, v)
            pixel = model.pixel_reference(level, cfg, zmin, pose, u, v, iref, d, target.pixel, rcp_i, rcp_z)
            reason = -1 if pixel["reject"] is None else model.REJECT_RULES.index(pixel["reject"])
            assert terms.reason[v, u] == reason, (u, v, pixel["reject"])
            if reason < 0:
                for name in ("zp", "up", "vp", "ri", "rz", "w", "ti", "tz", "gai", "gaz", "mi", "mz"):
                    assert terms.__dict__[name][v, u] == pixel[name], (u, v, name)
                for name in ("ei", "ez", "wi", "wz"):
                    assert terms.__dict__[name][:, v, u].tolist() == pixel[name], (u, v, name)
                checked += 1
    return checked


def test_vector_model_matches_scalar_model():
    checked = 0
    for make, level, pose_index in ((gen_cases.case_invalid, 3, 0), (gen_cases.case_invalid, 3, 1),
                                    (gen_cases.case_saturate, 3, 0), (gen_cases.case_saturate, 3, 6)):
        case = make()
        settings = model.Settings.from_ring_writes(case.settings.ring_writes())
        reference, target = case.frames[level]
        checked += compare_level(level, settings.levels[level], settings.zmin, case.poses[pose_index],
                                 reference, target, 70000, 20000)
    assert checked > 1500


def test_vector_model_matches_scalar_model_at_band_level():
    case = gen_cases.case_band_l0()
    settings = case.settings
    reference, target = case.frames[0]
    checked = compare_level(0, settings.levels[0], settings.zmin, case.poses[0], reference, target,
                            900, 4000, rows=[0, 5, 40, 119, 200, 239])
    assert checked > 1000


# Register ring

def test_ring_writes_give_settings():
    settings = gen_cases.settings_for({3: 2, 1: 1}, zmin_mm=300, si_min=0x12345, sz_min=0xABCDE,
                                      si_init=0x7654321, sz_init=0x1000)
    writes = settings.ring_writes()
    assert len(writes) == 5 + 4 * 11
    assert model.Settings.from_ring_writes(writes) == settings
    noise = [(0x00, 0xFFFF), (0x01, 0x0001), (0x03, 7), (0x05, 1), (0x17, 3), (0x4C, 9), (0x50, 1), (0xFF, 2)]
    assert model.Settings.from_ring_writes(noise + writes) == settings
    assert model.Settings.from_ring_writes(writes + [(0x14, 0x0001)]).levels[0].ifx == 1
    assert model.Settings.from_ring_writes(writes + [(0x09, 0x0002)]).si_min == 0x2_2345


def test_iterations_above_eight_run_as_eight():
    settings = gen_cases.settings_for({}, zmin_mm=300, si_min=512, sz_min=512)
    writes = settings.ring_writes()
    for written, taken in ((8, 8), (9, 8), (0x12, 8), (0xFFFF, 8), (0, 0), (3, 3)):
        parsed = model.Settings.from_ring_writes(writes + [(0x46, written)])
        assert parsed.levels[3].iterations == taken
        assert len(parsed.plan()) == taken


def test_unwritten_register_is_refused():
    writes = gen_cases.settings_for({3: 1}, zmin_mm=300, si_min=512, sz_min=512).ring_writes()
    try:
        model.Settings.from_ring_writes([w for w in writes if w[0] != 0x2B])
    except ValueError:
        return
    raise AssertionError("missing register accepted")


# Scales and alignment

def test_scale_rules():
    assert model.floor_scale(10, 100) == 256
    assert model.floor_scale(10, 1000) == 1000
    assert model.floor_scale(1 << 40, 0) == (1 << 32) - 1
    assert model.scale_reciprocal(256) == (1 << 24) - 1
    assert model.scale_reciprocal(1 << 20) == 4096
    assert model.updated_scale(77777, 0, 0, 256) == 77777
    assert model.updated_scale(77777, 500, 7, 256) == 256
    assert model.updated_scale(77777, 5000, 7, 256) == 1000


def test_engine_without_levels_sends_one_empty_frame():
    settings = gen_cases.settings_for({}, zmin_mm=300, si_min=512, sz_min=512)
    results = model.align(settings, [model.Pose.identity()], {})
    assert len(results) == 1
    assert results[0].frame == [0] * 31 + [0x100]


def test_frame_layout():
    case = gen_cases.case_uniform()
    results = model.align(case.settings, case.poses, case.frames)
    statuses = [result.frame[31] for result in results]
    assert statuses == [0x003, 0x013, 0x123]
    assert results[0].frame[28] == results[0].count > 0
    assert results[0].frame[29:31] == [256, 5000]
    pose = case.poses[1]
    assert model.Pose.from_beats(pose.beats()) == pose


def test_pose_beats():
    pose = model.Pose((1 << 30, -5, 7, -(1 << 31), (1 << 31) - 1, 0, 1, 2, 3), (-16, 32, -1))
    beats = pose.beats()
    assert beats[0] == (1 << 30) | (0xFFFFFFFB << 32)
    assert beats[5] == 0x20 | (0xFFFFFFFF << 32)
    assert model.Pose.from_beats(beats) == pose


# Physical sense of the normal equations

def normal_equations(scene, level, pose, truth):
    cam = gen_cases.camera(level)
    frames = {level: (gen_cases.render(scene, cam), gen_cases.render(scene, cam, truth))}
    settings = gen_cases.settings_for({level: 1}, zmin_mm=300, si_min=512, sz_min=1024)
    sums = model.align(settings, [pose], frames)[0].sums
    h = np.zeros((6, 6))
    for s, (i, j) in enumerate(model.SUM_PAIRS[:21]):
        h[i, j] = h[j, i] = sums[s]
    return h, np.array(sums[21:27], dtype=np.float64)


def test_translation_step_on_a_plane():
    # A smooth plane 1.5 m away at L2. The start pose lies half a pixel off for x and y,
    # so that the samples sit in the middle of their cells, where the in-cell gradient
    # holds for the whole step. The step -H^-1 b (mm) must then recover the rest.
    level = 2
    plane = [gen_cases.Plane((0, 0, 1500), (0, 0, -1), (1, 0, 0), (0, 1, 0),
                             gen_cases.Texture(5, 128, 160, (500.0, 220.0)))]
    half_pixel = 1500 / gen_cases.camera(level).fx / 2
    for axis in range(3):
        for amount in (4.0, -4.0):
            start = [half_pixel if k == axis and axis < 2 else 0.0 for k in range(3)]
            truth = [start[k] + (amount if k == axis else 0.0) for k in range(3)]
            h, b = normal_equations(plane, level, gen_cases.motion((0, 0, 0), start),
                                    gen_cases.motion((0, 0, 0), truth))
            step = -np.linalg.solve(h[:3, :3], b[:3])
            assert 0.6 < step[axis] / amount < 1.3, (axis, amount, step)
            assert np.abs(np.delete(step, axis)).max() < 0.2 * abs(amount), (axis, amount, step)


def test_roll_step_in_the_room():
    # Roll in 2^-10 rad from the identity, on the textured room at L2
    roll = 0.005
    scene = gen_cases.room(11)
    h, b = normal_equations(scene, 2, model.Pose.identity(), gen_cases.motion((0, 0, roll), (0, 0, 0)))
    step = -np.linalg.solve(h[3:, 3:], b[3:])
    assert 0.3 < step[2] / (roll * 1024) < 1.5, step
    assert np.abs(step[:2]).max() < 0.5 * step[2], step


# Committed cases

def test_committed_cases_match_model():
    for name in gen_cases.CASES:
        assert model.check_case(CASES_DIR / name, verbose=False) == [], name


def test_generator_reproduces_committed_cases():
    with tempfile.TemporaryDirectory() as folder:
        assert gen_cases.main(["--out", folder]) == 0
        fresh = sorted(p.relative_to(folder) for p in Path(folder).rglob("*") if p.is_file())
        committed = sorted(p.relative_to(CASES_DIR) for p in CASES_DIR.rglob("*") if p.is_file())
        assert fresh == committed
        for path in fresh:
            assert (Path(folder) / path).read_bytes() == (CASES_DIR / path).read_bytes(), path


if __name__ == "__main__":
    passed = failed = 0
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
                print(f"{name} passed")
            except Exception as error:  # noqa: BLE001
                failed += 1
                print(f"{name} FAILED: {error!r}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
