#!/usr/bin/env python3
"""Generate the testbench cases in tests/cases from their scene parameters."""

import argparse
import itertools
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.motion_model import BLOCKS, MotionEstimator, Settings, block_coords, predict  # noqa: E402
from model.scenes import Scene, SceneObject  # noqa: E402

COMMAND = "python3 model/make_cases.py --out tests/cases"
MAGIC = 0x4D450001
FULL_RATE = 1


# scene builders

def pan(fields, step_x, step_y, seed, **options):
    return [Scene(pan_x=step_x * f, pan_y=step_y * f, seed=seed, **options)
            for f in range(fields + 1)]


def band(x0, y0, x1, y1, motion, seed, f):
    return SceneObject(x0, y0, x1, y1, motion[0] * f, motion[1] * f, seed)


def case_pan():
    return pan(3, 5, -2, 101)


def case_vpan():
    return pan(3, 0, 1, 102)


def case_zoom():
    # Zooming out keeps every texel of the current field in the reference.
    return [Scene(zoom=256 - 6 * f, seed=103) for f in range(4)]


def case_static():
    return pan(2, 0, 0, 104)


def case_noise():
    return [Scene(pan_x=3 * f, pan_y=f, seed=105, noise_seed=500 + f, noise_amp=8)
            for f in range(3)]


def case_cut():
    # Scene 2 starts a new shot, so field 1 finds no motion and field 2 pans again.
    return [Scene(pan_x=4 * f, seed=106 if f < 2 else 206) for f in range(4)]


def case_flat():
    # Noise of an amplitude far above 255 clamps every sample to 0.
    return [Scene(pan_x=3 * f, seed=107, noise_seed=7, noise_amp=600) for f in range(4)]


def case_candidates_off():
    return [Scene(pan_x=-3 * f, pan_y=f, seed=108,
                  objects=[band(320, 80, 640, 192, (6, -2), 801, f)])
            for f in range(3)]


# Field motions of the r1 regions. The band rows alternate between o0 and the
# three narrow objects, so every band row has a temporal candidate from its
# own region and another from the row below, and a left and an above vector
# from two different regions. The background dominates the fit, so the
# global candidate is its field 0 motion and no band row shares it.
R1_FIRST = {"bg": (-8, -2), "o0": (8, -2), "o1": (0, 4), "o2": (8, -4), "o3": (0, 2)}
R1_SECOND = {"bg": (-8, 2), "o0": (-16, 0), "o1": (-8, -4), "o2": (-24, -4), "o3": (-8, -4)}
R1_ROWS = {"o0": (10, 17), "o1": (11, 12), "o2": (13, 14), "o3": (15, 16)}


def case_r1():
    scenes = []
    for f in range(3):
        def offset(region):
            x = R1_FIRST[region][0] * (f >= 1) + R1_SECOND[region][0] * (f >= 2)
            y = R1_FIRST[region][1] * (f >= 1) + R1_SECOND[region][1] * (f >= 2)
            return x, y

        objects = []
        for index, region in enumerate(("o0", "o1", "o2", "o3")):
            top, bottom = R1_ROWS[region]
            objects.append(SceneObject(0, 8 * top, 960, 8 * bottom, *offset(region), 1100 + index))
        scenes.append(Scene(*offset("bg"), seed=110, objects=objects))
    return scenes


def case_r2():
    # Quadrants moving up at the top and down at the bottom edge.
    motions = ((-6, -2), (7, -3), (5, 3), (-8, 4))
    return [Scene(seed=111, objects=[band(0, 0, 480, 136, motions[0], 1201, f),
                                     band(480, 0, 960, 136, motions[1], 1202, f),
                                     band(0, 136, 480, 270, motions[2], 1203, f),
                                     band(480, 136, 960, 270, motions[3], 1204, f)])
            for f in range(3)]


def case_r7():
    return [Scene(seed=112, objects=[band(0, 0, 480, 270, (-7, 1), 1301, f),
                                     band(480, 0, 960, 270, (6, -2), 1302, f)])
            for f in range(2)]


def case_r9():
    # Only block rows 0 and 33 show the background, which moves by +2 lines.
    # Every other row moves by +6, beyond the candidate clamp of 4, so it is
    # found only by refining a candidate at +2 to +4 (above, left, temporal
    # or global).
    return [Scene(pan_y=2 * f, seed=113, objects=[band(0, 8, 960, 264, (0, 6), 1401, f)])
            for f in range(3)]


def case_singular():
    # A new background every field leaves usable vectors only in a one-row
    # strip and in one block of the row below, so det is small but not zero.
    # The second object is two blocks wide and only its left block matches.
    return [Scene(seed=114 + 100 * f, objects=[band(0, 160, 960, 168, (4, 0), 1501, f),
                                               band(480, 168, 512, 176, (4, 0), 1502, f)])
            for f in range(3)]


def case_rounding():
    # Field 0 has four regions of different motion, and the plane that the fit
    # lays through them predicts -2.5034 lines at block 75 (bx 15, by 1), just
    # past the rounding boundary, so the global candidate there is (0, -3). In
    # field 1 a strip of that row from block 75 on moves by (0, -7), which only
    # a candidate at -3 or below reaches. Every other block stands still.
    motions = ((0, -2), (2, -1), (1, 1), (3, 2))
    scenes = []
    for f in range(3):
        step = min(f, 1)
        objects = [band(480, 0, 960, 136, motions[1], 1631, step),
                   band(0, 136, 480, 270, motions[2], 1632, step),
                   band(480, 136, 960, 270, motions[3], 1633, step)]
        if f == 2:
            objects.append(SceneObject(240, 8, 480, 16, 0, -9, 118))
        scenes.append(Scene(pan_x=motions[0][0] * step, pan_y=motions[0][1] * step, seed=118,
                            objects=objects))
    return scenes


CASES = {
    "pan": (case_pan, None, FULL_RATE),
    "vpan": (case_vpan, None, FULL_RATE),
    "zoom": (case_zoom, None, 0),
    "static": (case_static, None, 0),
    "noise": (case_noise, Settings(conf_min=48, t_near=2, t_far=6, fit_passes=1).word(), 0),
    "cut": (case_cut, None, 0),
    "flat": (case_flat, None, 0),
    "candidates_off": (case_candidates_off,
                       Settings(global_en=0, temporal_en=0, fit_passes=0).word(), 0),
    "r1": (case_r1, None, FULL_RATE),
    "r2": (case_r2, None, 0),
    "r7": (case_r7, None, 0),
    "r9": (case_r9, None, FULL_RATE),
    "singular": (case_singular, None, 0),
    "rounding": (case_rounding, None, 0),
}


# design checks

def far_apart(candidates):
    """Six candidates of one line parity, where two on one line are at least
    16 samples apart, so no two can share a reference read."""
    dy = candidates[:, :, 1]
    ok = (dy % 2 == dy[:, :1] % 2).all(axis=1)
    for first, second in itertools.combinations(range(6), 2):
        same_line = candidates[:, first, 1] == candidates[:, second, 1]
        near = np.abs(candidates[:, first, 0] - candidates[:, second, 0]) < 16
        ok &= ~(same_line & near)
    return ok


def report_r1(results):
    counts = [int(far_apart(result.candidates).sum()) for result in results]
    if counts[-1] < 300:
        raise SystemExit(f"r1: only {counts[-1]} blocks with six far-apart candidates")
    return f"blocks with six far-apart candidates of one parity per field: {counts}"


def report_r9(results):
    counts = []
    for result in results:
        chosen = result.candidates[np.arange(BLOCKS), result.best_candidate]
        found = (result.dx == 0) & (result.dy == 6)
        counts.append((int((found & (chosen[:, 1] >= 2)).sum()), int((found & (chosen[:, 1] == 2)).sum())))
    if min(total for total, _ in counts) < 300:
        raise SystemExit(f"r9: only {counts} blocks found (0, 6) from a candidate at +2 or more")
    return ("blocks with (0, 6) from a candidate at +2 or more (exactly +2) per field: "
            + ", ".join(f"{total} ({two})" for total, two in counts))


def report_singular(results):
    lines = []
    for result in results:
        model = result.model
        if not (model.singular and model.seed_sent) or model.determinants[-1] >= 1 << 24:
            raise SystemExit("singular: the fit did not fall back to the seed")
        lines.append(f"det {model.determinants[-1]}, status 0x{model.status():08x}")
    return "; ".join(lines)


def report_rounding(results):
    # Blocks among the 120 that the bench checks in field 1 whose vector only
    # the global candidate reaches, where the model's line prediction lies
    # within 1/64 line of a rounding boundary
    result = results[1]
    bx, by = block_coords()
    predicted = predict(results[0].model.b, bx - 30, by - 17)
    offset = (predicted + 2048) % 4096
    distance = np.minimum(offset, 4096 - offset)
    blocks = []
    for b in range(120):
        if result.best_candidate[b] != 1 or distance[b] > 64:
            continue
        others = np.delete(result.candidates[b], 1, axis=0)
        reach = (np.abs(result.dx[b] - others[:, 0]) <= 8) & (np.abs(result.dy[b] - others[:, 1]) <= 4)
        if not reach.any():
            blocks.append(b)
    if not blocks:
        raise SystemExit("rounding: no block of field 1 depends on the rounding of the global candidate")
    return "field 1 vectors that only a global candidate near a rounding boundary reaches: " + ", ".join(
        f"block {b} ({distance[b] / 4096:.4f} line from the boundary)" for b in blocks)


REPORTS = {"r1": report_r1, "r9": report_r9, "singular": report_singular, "rounding": report_rounding}


# case file

def run_case(scenes, settings_word):
    estimator = MotionEstimator(Settings.from_word(settings_word))
    pictures = [scene.render() for scene in scenes]
    return [estimator.process_field(pictures[f + 1], pictures[f])
            for f in range(len(scenes) - 1)]


def case_text(scenes, settings_word, flags, results):
    words = [MAGIC, len(results), 0xFFFFFFFF if settings_word is None else settings_word, flags]
    for scene in scenes:
        words += scene.words()
    for result in results:
        words += [int(word) for word in result.vector_words()]
        words += result.model.words()
    lines = [f"// Generated by {COMMAND}, do not edit."]
    lines += [f"{word:08X}" for word in words]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    parser.add_argument("cases", nargs="*", help="cases to make (all by default)")
    args = parser.parse_args()

    names = args.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    args.out.mkdir(parents=True, exist_ok=True)
    stale = []
    for name in names:
        builder, settings_word, flags = CASES[name]
        scenes = builder()
        results = run_case(scenes, settings_word)
        text = case_text(scenes, settings_word, flags, results)
        path = args.out / f"{name}.mem"

        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)

        line = f"{name}: {len(results)} fields, {len(text)} bytes"
        if name in REPORTS:
            line += ", " + REPORTS[name](results)
        print(line, flush=True)

    if stale:
        raise SystemExit(f"out of date: {', '.join(stale)}")


if __name__ == "__main__":
    main()
