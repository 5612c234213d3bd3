#!/usr/bin/env python3
# ============================================================================
# cases.py
# Test tile pairs, vectors and end-point error report
# ============================================================================

import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ofe_model as model  # noqa: E402

WIDTH = model.WIDTH
HEIGHT = model.HEIGHT
CENTER_X = (WIDTH - 1) / 2
CENTER_Y = (HEIGHT - 1) / 2
COMMAND = "python3 model/cases.py"
MARGIN = 8

# ----------------------------------------------------------------------------
# Continuous patterns
# ----------------------------------------------------------------------------


def sinusoids(seed, count, periods, amplitude):
    rng = random.Random(seed)
    waves = []
    for _ in range(count):
        period = rng.uniform(*periods)
        angle = rng.uniform(0.0, math.pi)
        waves.append((2 * math.pi * math.cos(angle) / period,
                      2 * math.pi * math.sin(angle) / period,
                      rng.uniform(0.0, 2 * math.pi)))
    scale = amplitude / math.sqrt(count / 2)

    def pattern(x, y):
        return scale * sum(math.sin(kx * x + ky * y + phase) for kx, ky, phase in waves)
    return pattern


def texture(seed, count, periods, amplitude):
    waves = sinusoids(seed, count, periods, amplitude)
    return lambda x, y: 128.0 + waves(x, y)


def edges(seed):
    # tanh of a steep gain gives 0 and 255 plateaus with edges about a pixel wide
    waves = sinusoids(seed, 3, (18.0, 40.0), 1.0)
    return lambda x, y: 127.5 * (1.0 + math.tanh(2.5 * waves(x, y) / 0.1))


def noise(seed, margin):
    # binomial-filtered white noise on a grid wider than the tile, read bilinearly
    rng = random.Random(seed)
    size_x = WIDTH + 2 * margin
    size_y = HEIGHT + 2 * margin
    raw = [[rng.uniform(-1.0, 1.0) for _ in range(size_x)] for _ in range(size_y)]
    kernel = (0.25, 0.5, 0.25)
    rows = [[sum(kernel[i] * raw[y][min(max(x + i - 1, 0), size_x - 1)] for i in range(3))
             for x in range(size_x)] for y in range(size_y)]
    grid = [[sum(kernel[i] * rows[min(max(y + i - 1, 0), size_y - 1)][x] for i in range(3))
             for x in range(size_x)] for y in range(size_y)]

    def pattern(x, y):
        gx = min(max(x + margin, 0.0), size_x - 1.001)
        gy = min(max(y + margin, 0.0), size_y - 1.001)
        x0 = int(gx)
        y0 = int(gy)
        fx = gx - x0
        fy = gy - y0
        top = (1 - fx) * grid[y0][x0] + fx * grid[y0][x0 + 1]
        bottom = (1 - fx) * grid[y0 + 1][x0] + fx * grid[y0 + 1][x0 + 1]
        return 128.0 + 320.0 * ((1 - fy) * top + fy * bottom)
    return pattern


def flat(level):
    return lambda x, y: level


# ----------------------------------------------------------------------------
# Motions (forward map of frame 1 pixel positions into frame 2)
# ----------------------------------------------------------------------------

def translation(du, dv):
    forward = lambda x, y: (x + du, y + dv)
    inverse = lambda x, y: (x - du, y - dv)
    return forward, inverse


def rotation_zoom(degrees, zoom):
    angle = math.radians(degrees)
    cos_a = zoom * math.cos(angle)
    sin_a = zoom * math.sin(angle)
    determinant = cos_a * cos_a + sin_a * sin_a

    def forward(x, y):
        px = x - CENTER_X
        py = y - CENTER_Y
        return CENTER_X + cos_a * px - sin_a * py, CENTER_Y + sin_a * px + cos_a * py

    def inverse(x, y):
        qx = x - CENTER_X
        qy = y - CENTER_Y
        return (CENTER_X + (cos_a * qx + sin_a * qy) / determinant,
                CENTER_Y + (-sin_a * qx + cos_a * qy) / determinant)
    return forward, inverse


# ----------------------------------------------------------------------------
# Pairs
# ----------------------------------------------------------------------------

PAIRS = [
    ("sinusoids, translation (0.375, -0.25) px",
     lambda: texture(1000, 6, (10.0, 36.0), 45.0), translation(0.375, -0.25), 256),
    ("sinusoids, translation (2.5, -0.75) px",
     lambda: texture(1001, 6, (12.0, 40.0), 45.0), translation(2.5, -0.75), 256),
    ("band-limited noise, translation (-3.75, 1.5) px",
     lambda: texture(1002, 40, (16.0, 48.0), 40.0), translation(-3.75, 1.5), 256),
    ("sinusoids, rotation 4 degrees and zoom 1.05 about the tile centre",
     lambda: texture(1003, 6, (10.0, 36.0), 45.0), rotation_zoom(4.0, 1.05), 256),
    ("flat tile, frame 1 at 100 and frame 2 at 103, zero true flow",
     None, None, 256),
    ("0/255 edges, translation (1.75, -1.25) px, alpha2 16",
     lambda: edges(1005), translation(1.75, -1.25), 16),
    ("filtered random noise, translation (-9.5, 6.25) px, clamps at the edges",
     lambda: noise(1006, 16), translation(-9.5, 6.25), 256),
    ("band-limited noise, translation (1.25, 2.0) px, alpha2 4095",
     lambda: texture(1007, 40, (6.0, 30.0), 40.0), translation(1.25, 2.0), 4095),
]


def quantize(value):
    return min(max(int(math.floor(value + 0.5)), 0), 255)


def make_case(number):
    """frame1, frame2, alpha2, true u, true v (pixels) of pair number."""
    description, make_pattern, motion, alpha2 = PAIRS[number]
    if make_pattern is None:
        frame1 = [[100] * WIDTH for _ in range(HEIGHT)]
        frame2 = [[103] * WIDTH for _ in range(HEIGHT)]
        zero = [[0.0] * WIDTH for _ in range(HEIGHT)]
        return frame1, frame2, alpha2, zero, [row[:] for row in zero]
    pattern = make_pattern()
    forward, inverse = motion
    frame1 = [[quantize(pattern(x, y)) for x in range(WIDTH)] for y in range(HEIGHT)]
    frame2 = [[quantize(pattern(*inverse(x, y))) for x in range(WIDTH)] for y in range(HEIGHT)]
    true_u = [[forward(x, y)[0] - x for x in range(WIDTH)] for y in range(HEIGHT)]
    true_v = [[forward(x, y)[1] - y for x in range(WIDTH)] for y in range(HEIGHT)]
    return frame1, frame2, alpha2, true_u, true_v


# ----------------------------------------------------------------------------
# Vectors and report
# ----------------------------------------------------------------------------

def write_vectors(directory):
    directory.mkdir(parents=True, exist_ok=True)
    header = f"generated by {COMMAND}, do not edit"
    rows = []
    for number in range(len(PAIRS)):
        frame1, frame2, alpha2, true_u, true_v = make_case(number)
        stats = model.new_stats()
        u, v = model.run_pair(frame1, frame2, alpha2, stats=stats)
        name = directory / f"pair_{number:02d}"
        model.write_hex(f"{name}_tile.hex", model.tile_beats(frame1, frame2), 16, header)
        model.write_hex(f"{name}_flow.hex", model.flow_beats(u, v), 16, header)
        model.write_hex(f"{name}_alpha2.hex", [alpha2], 3, header)

        uf, vf = model.float_pair(frame1, frame2, alpha2)
        up, vp = model.to_pixels(u), model.to_pixels(v)
        comparisons = ((up, vp, uf, vf), (up, vp, true_u, true_v), (uf, vf, true_u, true_v))
        whole = [model.end_point_error(*planes) for planes in comparisons]
        inner = [model.end_point_error(*[interior(item) for item in planes]) for planes in comparisons]
        rows.append((number, alpha2, whole, inner, stats))
    return rows


def interior(values):
    return [row[MARGIN:WIDTH - MARGIN] for row in values[MARGIN:HEIGHT - MARGIN]]


def report(rows):
    inner_pixels = (WIDTH - 2 * MARGIN) * (HEIGHT - 2 * MARGIN)
    lines = [
        f"# Generated by {COMMAND}; do not edit.",
        "",
        "End-point error of the level-0 flow in pixels, mean / max.  fixed is the bit-exact",
        "model, float the floating-point Horn-Schunck of the same schedule and true the",
        f"synthetic motion of the pair.  The interior leaves out the {MARGIN} pixels at each edge, where",
        "frame 2 brings in content that frame 1 does not hold.",
        "",
    ]
    for title, index, pixels in (("whole tile", 2, WIDTH * HEIGHT), ("interior", 3, inner_pixels)):
        lines += [
            f"{title} ({pixels} pixels)",
            f"{'pair':<5}{'alpha2':>7}  {'fixed-float':>15}  {'fixed-true':>15}  {'float-true':>15}",
        ]
        for row in rows:
            cells = [f"{mean:6.3f} / {largest:6.3f}" for mean, largest in row[index]]
            lines.append(f"{row[0]:02d}{'':<3}{row[1]:>7}  {cells[0]:>15}  {cells[1]:>15}  {cells[2]:>15}")
        lines.append("")

    lines += [
        "Field ranges and saturation over all six warp passes (pixels = coefficient words written)",
        "and all 24 sweeps.  |c| is Q4, |e| is Q5 before the clamp, |t| is Q8.",
        "",
        f"{'pair':<5}{'pixels':>7}{'max|c|':>8}{'max|e|':>8}{'max|t|':>8}{'max s':>8}{'max k':>6}"
        f"{'a sat':>7}{'b sat':>7}{'e sat':>7}{'xs clamp':>9}{'ys clamp':>9}{'flow sat':>9}",
    ]
    for number, _, _, _, stats in rows:
        lines.append(
            f"{number:02d}{'':<3}{stats['pixels']:>7}{stats['max_c']:>8}{stats['max_e']:>8}{stats['max_t']:>8}"
            f"{stats['max_s']:>8}{stats['max_k']:>6}{stats['a_sat']:>7}{stats['b_sat']:>7}{stats['e_sat']:>7}"
            f"{stats['xs_clamp']:>9}{stats['ys_clamp']:>9}{stats['flow_sat']:>9}")

    lines += ["", "Pairs:"]
    lines += [f"  {number:02d}  {PAIRS[number][0]}" for number in range(len(PAIRS))]
    return "\n".join(lines) + "\n"


def main():
    rows = write_vectors(model.CASES)
    text = report(rows)
    target = model.REPOSITORY / "runs" / "model_epe.txt"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
