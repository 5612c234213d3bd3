#!/usr/bin/env python3
# ============================================================================
# ofe_model.py
# Bit-exact reference model of the flow engine
# ============================================================================
"""Bit-exact model of one tile pair, its bank words and beats.

Frames are lists of rows of ints (frame[y][x]), flow and coefficient planes
likewise.  All arithmetic is on Python ints, and shifts are arithmetic.

Command line::

    ofe_model.py run --case NN         check the case's flow file against the model
    ofe_model.py dump --case NN --out DIR
    ofe_model.py selftest

The dump reads tests/cases/pair_NN_tile.hex and pair_NN_alpha2.hex and
writes hex files, lowercase, no prefix, one bank word a line.  Line i of a
file is the word at address i of its bank.

=====================  =====  ==================================================
File                   Lines  Contents
=====================  =====  ==================================================
f1.hex                 512    frame 1 bank after the pyramid (unused words 0)
f2_B.hex               256    frame 2 bank B = 0..3 after the pyramid (unused 0)
lL_PASS_cfB.hex        N_cf   coefficient bank B = 0, 1 after warp pass PASS
lL_PASS_flB.hex        N_fl   flow bank B (physical, 4*copy + r&3) after PASS
lL_PASS_pixels.txt     W*H    warp intermediates per pixel, raster order
tile.hex               512    input beats
flow.hex               1024   output beats
=====================  =====  ==================================================

L is the level (2, 1, 0, in processing order).  PASS is warp1, sweep1 ..
sweep4, warp2, sweep5 .. sweep8.  Coefficient files exist for the warp
passes only and flow files for every pass; a warp pass and a sweep dump the
four banks of the copy that they write (the second warp writes no flow, and
its flow files repeat copy A as it stands).  N_cf is (H/4)*W and N_fl is
(H/8)*W at the level, so levels 1 and 2 cover only the low addresses.
The pixel files hold, in decimal, one pixel a line:
x y u0 v0 xs ys fx fy i2w dx dy c s k m r a b e.
"""

import argparse
import collections
import math
import pathlib
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from rsqrt_table import RSQRT  # noqa: E402

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

LEVELS = 3
WIDTH = 64
HEIGHT = 32
SWEEPS = 4
F1_BASE = (0, 256, 320)
F2_BASE = (0, 128, 160)
F1_WORDS = 512
F2_WORDS = 256
FLOW_MIN = -32768
FLOW_MAX = 32767


def level_size(level):
    return WIDTH >> level, HEIGHT >> level


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return clamp(value, FLOW_MIN, FLOW_MAX)


def plane(width, height, value=0):
    return [[value] * width for _ in range(height)]


def new_stats():
    return collections.Counter()


# ----------------------------------------------------------------------------
# Pyramid
# ----------------------------------------------------------------------------

def downsample(frame):
    height = len(frame) // 2
    width = len(frame[0]) // 2
    return [[(frame[2 * y][2 * x] + frame[2 * y][2 * x + 1]
              + frame[2 * y + 1][2 * x] + frame[2 * y + 1][2 * x + 1] + 2) >> 2
             for x in range(width)] for y in range(height)]


def pyramid(frame):
    levels = [frame]
    for _ in range(1, LEVELS):
        levels.append(downsample(levels[-1]))
    return levels


# ----------------------------------------------------------------------------
# Warp and coefficients of one pixel
# ----------------------------------------------------------------------------

Coefficients = collections.namedtuple(
    "Coefficients",
    "x y u0 v0 xs ys fx fy i2w dx dy c s k m r a b e")


def coefficients(frame1, frame2, x, y, u0, v0, alpha2, stats=None):
    height = len(frame1)
    width = len(frame1[0])

    # sample position
    xs = clamp(256 * x + u0, 0, 256 * (width - 1))
    ys = clamp(256 * y + v0, 0, 256 * (height - 1))
    x0 = min(xs >> 8, width - 2)
    y0 = min(ys >> 8, height - 2)
    fx = xs - 256 * x0
    fy = ys - 256 * y0

    # bilinear
    p00 = frame2[y0][x0]
    p10 = frame2[y0][x0 + 1]
    p01 = frame2[y0 + 1][x0]
    p11 = frame2[y0 + 1][x0 + 1]
    top = (256 - fx) * p00 + fx * p10
    bottom = (256 - fx) * p01 + fx * p11
    i2w = ((256 - fy) * top + fy * bottom + 2048) >> 12

    # derivatives and residual
    dx = frame1[y][min(x + 1, width - 1)] - frame1[y][max(x - 1, 0)]
    dy = frame1[min(y + 1, height - 1)][x] - frame1[max(y - 1, 0)][x]
    c = i2w - 16 * frame1[y][x] - ((dx * u0 + dy * v0 + 16) >> 5)

    # reciprocal square root
    s = 4 * alpha2 + dx * dx + dy * dy
    k = 0
    while (s >> (2 * k)) >= 256:
        k += 1
    m = s >> (2 * k)
    r = RSQRT[m]

    # normalized fields
    a_raw = (dx * r + (1 << (7 + k))) >> (8 + k)
    b_raw = (dy * r + (1 << (7 + k))) >> (8 + k)
    e_raw = (c * r + (1 << (13 + k))) >> (14 + k)
    a = clamp(a_raw, -255, 255)
    b = clamp(b_raw, -255, 255)
    e = clamp(e_raw, -8191, 8191)

    if stats is not None:
        stats["pixels"] += 1
        stats["a_sat"] += a != a_raw
        stats["b_sat"] += b != b_raw
        stats["e_sat"] += e != e_raw
        stats["xs_clamp"] += xs != 256 * x + u0
        stats["ys_clamp"] += ys != 256 * y + v0
        stats["max_c"] = max(stats["max_c"], abs(c))
        stats["max_e"] = max(stats["max_e"], abs(e_raw))
        stats["max_s"] = max(stats["max_s"], s)
        stats["max_k"] = max(stats["max_k"], k)

    return Coefficients(x, y, u0, v0, xs, ys, fx, fy, i2w, dx, dy, c, s, k, m, r, a, b, e)


def warp_pass(frame1, frame2, u0, v0, alpha2, stats=None):
    """Coefficients of every pixel of a level, as a plane of Coefficients."""
    height = len(frame1)
    width = len(frame1[0])
    return [[coefficients(frame1, frame2, x, y, u0[y][x], v0[y][x], alpha2, stats)
             for x in range(width)] for y in range(height)]


def upsample(u_coarse, v_coarse):
    """Initial flow of a finer level from the coarser level's result."""
    height = 2 * len(u_coarse)
    width = 2 * len(u_coarse[0])
    u0 = [[sat16(2 * u_coarse[y >> 1][x >> 1]) for x in range(width)] for y in range(height)]
    v0 = [[sat16(2 * v_coarse[y >> 1][x >> 1]) for x in range(width)] for y in range(height)]
    return u0, v0


# ----------------------------------------------------------------------------
# Jacobi sweep
# ----------------------------------------------------------------------------

def sweep_pixel(u, v, x, y, a, b, e, stats=None):
    height = len(u)
    width = len(u[0])
    north = max(y - 1, 0)
    south = min(y + 1, height - 1)
    west = max(x - 1, 0)
    east = min(x + 1, width - 1)
    ubar = (u[north][x] + u[south][x] + u[y][west] + u[y][east] + 2) >> 2
    vbar = (v[north][x] + v[south][x] + v[y][west] + v[y][east] + 2) >> 2
    t = (a * ubar + b * vbar + (e << 11) + 128) >> 8
    u_raw = ubar - ((a * t + 128) >> 8)
    v_raw = vbar - ((b * t + 128) >> 8)
    u_new = sat16(u_raw)
    v_new = sat16(v_raw)
    if stats is not None:
        stats["max_t"] = max(stats["max_t"], abs(t))
        stats["flow_sat"] += (u_new != u_raw) + (v_new != v_raw)
    return u_new, v_new


def sweep(u, v, coef, stats=None):
    """One Jacobi sweep of a level; coef is the plane from warp_pass."""
    height = len(u)
    width = len(u[0])
    u_next = plane(width, height)
    v_next = plane(width, height)
    for y in range(height):
        for x in range(width):
            item = coef[y][x]
            u_next[y][x], v_next[y][x] = sweep_pixel(u, v, x, y, item.a, item.b, item.e, stats)
    return u_next, v_next


# ----------------------------------------------------------------------------
# Whole pair
# ----------------------------------------------------------------------------

def run_pair(frame1, frame2, alpha2, trace=None, stats=None):
    """Level-0 flow (u, v planes, Q8) of a pair.

    trace(level, name, copy, u, v, coef) is called after every pass, with
    the flow that the pass leaves in copy A and the current coefficients.
    """
    levels1 = pyramid(frame1)
    levels2 = pyramid(frame2)
    if trace is not None:
        trace(None, "pyramid", None, levels1, levels2, None)
    u = v = None
    for level in range(LEVELS - 1, -1, -1):
        width, height = level_size(level)
        copy = 1 if level == 1 else 0
        if u is None:
            u, v = plane(width, height), plane(width, height)
        else:
            u, v = upsample(u, v)
        for warp in range(2):
            coef = warp_pass(levels1[level], levels2[level], u, v, alpha2, stats)
            if trace is not None:
                trace(level, f"warp{warp + 1}", copy, u, v, coef)
            for index in range(SWEEPS):
                u, v = sweep(u, v, coef, stats)
                if trace is not None:
                    # sweeps 1 and 3 write copy B, 2 and 4 copy A
                    target = copy if index % 2 else 1 - copy
                    trace(level, f"sweep{warp * SWEEPS + index + 1}", target, u, v, coef)
    return u, v


# ----------------------------------------------------------------------------
# Bank words
# ----------------------------------------------------------------------------

def twos(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_f1(levels):
    words = [0] * F1_WORDS
    for level, frame in enumerate(levels):
        width, height = level_size(level)
        for y in range(height):
            for j in range(width // 8):
                word = 0
                for i in range(8):
                    word |= frame[y][8 * j + i] << (8 * i)
                words[F1_BASE[level] + y * (width // 8) + j] = word
    return words


def unpack_f1(words, level):
    width, height = level_size(level)
    return [[(words[F1_BASE[level] + y * (width // 8) + (x >> 3)] >> (8 * (x & 7))) & 0xFF
             for x in range(width)] for y in range(height)]


def pack_f2(levels):
    banks = [[0] * F2_WORDS for _ in range(4)]
    for level, frame in enumerate(levels):
        width, height = level_size(level)
        for y in range(height):
            for x in range(width):
                bank = 2 * (y & 1) + (x & 1)
                address = F2_BASE[level] + (y >> 1) * (width // 8) + (x >> 3)
                lane = ((x & 7) - (x & 1)) >> 1
                banks[bank][address] |= frame[y][x] << (8 * lane)
    return banks


def unpack_f2(banks, level):
    width, height = level_size(level)
    frame = plane(width, height)
    for y in range(height):
        for x in range(width):
            bank = 2 * (y & 1) + (x & 1)
            address = F2_BASE[level] + (y >> 1) * (width // 8) + (x >> 3)
            lane = ((x & 7) - (x & 1)) >> 1
            frame[y][x] = (banks[bank][address] >> (8 * lane)) & 0xFF
    return frame


def flow_half(u, v):
    return twos(u, 16) | (twos(v, 16) << 16)


def pack_flow(u, v):
    """Four banks of one copy (index r & 3), each (H/8)*W words."""
    height = len(u)
    width = len(u[0])
    banks = [[0] * ((height // 8) * width) for _ in range(4)]
    for row_pair in range(height // 2):
        for x in range(width):
            word = (flow_half(u[2 * row_pair][x], v[2 * row_pair][x])
                    | flow_half(u[2 * row_pair + 1][x], v[2 * row_pair + 1][x]) << 32)
            banks[row_pair & 3][(row_pair >> 2) * width + x] = word
    return banks


def unpack_flow(banks, level):
    width, height = level_size(level)
    u = plane(width, height)
    v = plane(width, height)
    for y in range(height):
        row_pair = y >> 1
        for x in range(width):
            word = banks[row_pair & 3][(row_pair >> 2) * width + x] >> (32 * (y & 1))
            u[y][x] = signed(word, 16)
            v[y][x] = signed(word >> 16, 16)
    return u, v


def coef_half(a, b, e):
    return twos(a, 9) | (twos(b, 9) << 9) | (twos(e, 14) << 18)


def pack_coef(coef):
    """Two coefficient banks (index r & 1), each (H/4)*W words."""
    height = len(coef)
    width = len(coef[0])
    banks = [[0] * ((height // 4) * width) for _ in range(2)]
    for row_pair in range(height // 2):
        for x in range(width):
            low = coef[2 * row_pair][x]
            high = coef[2 * row_pair + 1][x]
            word = coef_half(low.a, low.b, low.e) | coef_half(high.a, high.b, high.e) << 32
            banks[row_pair & 1][(row_pair >> 1) * width + x] = word
    return banks


def unpack_coef(banks, level):
    """(a, b, e) planes from two coefficient banks."""
    width, height = level_size(level)
    a, b, e = plane(width, height), plane(width, height), plane(width, height)
    for y in range(height):
        row_pair = y >> 1
        for x in range(width):
            word = banks[row_pair & 1][(row_pair >> 1) * width + x] >> (32 * (y & 1))
            a[y][x] = signed(word, 9)
            b[y][x] = signed(word >> 9, 9)
            e[y][x] = signed(word >> 18, 14)
    return a, b, e


# ----------------------------------------------------------------------------
# Stream beats
# ----------------------------------------------------------------------------

def tile_beats(frame1, frame2):
    beats = []
    for frame in (frame1, frame2):
        for beat in range(256):
            y = beat >> 3
            x = 8 * (beat & 7)
            word = 0
            for i in range(8):
                word |= frame[y][x + i] << (8 * i)
            beats.append(word)
    return beats


def untile_beats(beats):
    if len(beats) != 512:
        raise ValueError(f"a pair has 512 beats, got {len(beats)}")
    frames = []
    for half in range(2):
        frame = plane(WIDTH, HEIGHT)
        for beat in range(256):
            word = beats[256 * half + beat]
            for i in range(8):
                frame[beat >> 3][8 * (beat & 7) + i] = (word >> (8 * i)) & 0xFF
        frames.append(frame)
    return frames[0], frames[1]


def flow_beats(u, v):
    beats = []
    for row_pair in range(HEIGHT // 2):
        for x in range(WIDTH):
            beats.append(flow_half(u[2 * row_pair][x], v[2 * row_pair][x])
                         | flow_half(u[2 * row_pair + 1][x], v[2 * row_pair + 1][x]) << 32)
    return beats


def unflow_beats(beats):
    if len(beats) != 1024:
        raise ValueError(f"a pair has 1024 flow beats, got {len(beats)}")
    u = plane(WIDTH, HEIGHT)
    v = plane(WIDTH, HEIGHT)
    for index, word in enumerate(beats):
        row_pair, x = divmod(index, WIDTH)
        for half in range(2):
            u[2 * row_pair + half][x] = signed(word >> (32 * half), 16)
            v[2 * row_pair + half][x] = signed(word >> (32 * half + 16), 16)
    return u, v


# ----------------------------------------------------------------------------
# Floating-point Horn-Schunck of the same structure
# ----------------------------------------------------------------------------

def float_downsample(frame):
    height = len(frame) // 2
    width = len(frame[0]) // 2
    return [[0.25 * (frame[2 * y][2 * x] + frame[2 * y][2 * x + 1]
                     + frame[2 * y + 1][2 * x] + frame[2 * y + 1][2 * x + 1])
             for x in range(width)] for y in range(height)]


def float_pyramid(frame):
    levels = [[[float(p) for p in row] for row in frame]]
    for _ in range(1, LEVELS):
        levels.append(float_downsample(levels[-1]))
    return levels


def float_warp(frame1, frame2, u0, v0, alpha2):
    height = len(frame1)
    width = len(frame1[0])
    terms = plane(width, height)
    for y in range(height):
        for x in range(width):
            xs = min(max(x + u0[y][x], 0.0), width - 1.0)
            ys = min(max(y + v0[y][x], 0.0), height - 1.0)
            x0 = min(int(math.floor(xs)), width - 2)
            y0 = min(int(math.floor(ys)), height - 2)
            fx = xs - x0
            fy = ys - y0
            top = (1 - fx) * frame2[y0][x0] + fx * frame2[y0][x0 + 1]
            bottom = (1 - fx) * frame2[y0 + 1][x0] + fx * frame2[y0 + 1][x0 + 1]
            i2w = (1 - fy) * top + fy * bottom
            ix = 0.5 * (frame1[y][min(x + 1, width - 1)] - frame1[y][max(x - 1, 0)])
            iy = 0.5 * (frame1[min(y + 1, height - 1)][x] - frame1[max(y - 1, 0)][x])
            c = i2w - frame1[y][x] - ix * u0[y][x] - iy * v0[y][x]
            terms[y][x] = (ix, iy, c, alpha2 + ix * ix + iy * iy)
    return terms


def float_sweep(u, v, terms):
    height = len(u)
    width = len(u[0])
    u_next = plane(width, height, 0.0)
    v_next = plane(width, height, 0.0)
    for y in range(height):
        for x in range(width):
            north = max(y - 1, 0)
            south = min(y + 1, height - 1)
            west = max(x - 1, 0)
            east = min(x + 1, width - 1)
            ubar = 0.25 * (u[north][x] + u[south][x] + u[y][west] + u[y][east])
            vbar = 0.25 * (v[north][x] + v[south][x] + v[y][west] + v[y][east])
            ix, iy, c, denominator = terms[y][x]
            t = (ix * ubar + iy * vbar + c) / denominator
            u_next[y][x] = ubar - ix * t
            v_next[y][x] = vbar - iy * t
    return u_next, v_next


def float_pair(frame1, frame2, alpha2):
    """Level-0 flow in pixels (floats) by the same schedule as run_pair."""
    levels1 = float_pyramid(frame1)
    levels2 = float_pyramid(frame2)
    u = v = None
    for level in range(LEVELS - 1, -1, -1):
        width, height = level_size(level)
        if u is None:
            u, v = plane(width, height, 0.0), plane(width, height, 0.0)
        else:
            u = [[2.0 * u[y >> 1][x >> 1] for x in range(width)] for y in range(height)]
            v = [[2.0 * v[y >> 1][x >> 1] for x in range(width)] for y in range(height)]
        for _ in range(2):
            terms = float_warp(levels1[level], levels2[level], u, v, alpha2)
            for _ in range(SWEEPS):
                u, v = float_sweep(u, v, terms)
    return u, v


def end_point_error(u1, v1, u2, v2):
    """Mean and max of the per-pixel end-point error, in the planes' unit."""
    errors = [math.hypot(u1[y][x] - u2[y][x], v1[y][x] - v2[y][x])
              for y in range(len(u1)) for x in range(len(u1[0]))]
    return sum(errors) / len(errors), max(errors)


def to_pixels(u):
    return [[value / 256.0 for value in row] for row in u]


# ----------------------------------------------------------------------------
# Hex files
# ----------------------------------------------------------------------------

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"


def read_hex(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def write_hex(path, words, digits, header=None):
    lines = [] if header is None else [f"// {header}"]
    lines += [f"{word:0{digits}x}" for word in words]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def load_case(number, directory=CASES):
    frame1, frame2 = untile_beats(read_hex(directory / f"pair_{number:02d}_tile.hex"))
    (alpha2,) = read_hex(directory / f"pair_{number:02d}_alpha2.hex")
    return frame1, frame2, alpha2


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def compare_flow(u, v, path):
    """Count the beats of a flow file that differ from the model's flow."""
    expected = read_hex(path)
    got = flow_beats(u, v)
    differing = [index for index in range(max(len(got), len(expected)))
                 if index >= len(got) or index >= len(expected) or got[index] != expected[index]]
    return differing


def command_run(arguments):
    frame1, frame2, alpha2 = load_case(arguments.case)
    u, v = run_pair(frame1, frame2, alpha2)
    differing = compare_flow(u, v, CASES / f"pair_{arguments.case:02d}_flow.hex")
    if differing:
        print(f"pair {arguments.case:02d}: FAIL, {len(differing)} beats differ, first at beat {differing[0]}")
        return 1
    print(f"pair {arguments.case:02d}: PASS, 1024 beats equal")
    return 0


def command_dump(arguments):
    frame1, frame2, alpha2 = load_case(arguments.case)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    def trace(level, name, copy, u, v, coef):
        if level is None:
            write_hex(out / "f1.hex", pack_f1(u), 16)
            for bank, words in enumerate(pack_f2(v)):
                write_hex(out / f"f2_{bank}.hex", words, 8)
            return
        prefix = out / f"l{level}_{name}"
        if name.startswith("warp"):
            for bank, words in enumerate(pack_coef(coef)):
                write_hex(f"{prefix}_cf{bank}.hex", words, 16)
            lines = [" ".join(str(field) for field in item) for row in coef for item in row]
            pathlib.Path(f"{prefix}_pixels.txt").write_text("\n".join(lines) + "\n")
        for bank, words in enumerate(pack_flow(u, v)):
            write_hex(f"{prefix}_fl{4 * copy + bank}.hex", words, 16)

    u, v = run_pair(frame1, frame2, alpha2, trace)
    write_hex(out / "tile.hex", tile_beats(frame1, frame2), 16)
    write_hex(out / "flow.hex", flow_beats(u, v), 16)
    print(f"pair {arguments.case:02d}: dump written to {out}")
    return command_run(arguments)


def command_selftest(arguments):
    import cases
    failures = []

    def check(name, condition, detail=""):
        print(f"{'PASS' if condition else 'FAIL'}  {name}{'  ' + detail if detail else ''}")
        if not condition:
            failures.append(name)

    # beat and bank round trips
    frame1, frame2, alpha2, true_u, true_v = cases.make_case(1)
    check("tile beats round trip", untile_beats(tile_beats(frame1, frame2)) == (frame1, frame2))
    u, v = run_pair(frame1, frame2, alpha2)
    check("flow beats round trip", unflow_beats(flow_beats(u, v)) == (u, v))
    levels = pyramid(frame1)
    words = pack_f1(levels)
    check("f1 bank round trip", all(unpack_f1(words, level) == levels[level] for level in range(LEVELS)))
    banks = pack_f2(levels)
    check("f2 bank round trip", all(unpack_f2(banks, level) == levels[level] for level in range(LEVELS)))
    check("flow bank round trip", unpack_flow(pack_flow(u, v), 0) == (u, v))
    coef = warp_pass(levels[0], pyramid(frame2)[0], u, v, alpha2)
    fields = tuple([[getattr(item, name) for item in row] for row in coef] for name in "abe")
    check("coefficient bank round trip", unpack_coef(pack_coef(coef), 0) == fields)
    extremes = [Coefficients(0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, a, b, e)
                for a, b, e in ((-255, 255, -8191), (255, -255, 8191), (-1, -1, -1))]
    coef_extreme = [extremes[:2] * 8, [extremes[2]] * 16, extremes[:2] * 8, [extremes[2]] * 16]
    check("coefficient field extremes round trip",
          unpack_coef(pack_coef(coef_extreme * 2), 2)
          == tuple([[getattr(item, name) for item in row] for row in coef_extreme * 2] for name in "abe"))

    # bank and beat positions worked by hand
    tagged = [[(7 * x + 11 * y) & 0xFF for x in range(WIDTH)] for y in range(HEIGHT)]
    tagged_levels = pyramid(tagged)
    check("tile beat 9 holds row 1, x = 8..15", (tile_beats(tagged, tagged)[9] >> 16) & 0xFF == tagged[1][10])
    check("f1 word 256 + 5*4 + 3 holds level-1 pixel (26, 5) in bits 23:16",
          (pack_f1(tagged_levels)[256 + 5 * 4 + 3] >> 16) & 0xFF == tagged_levels[1][5][26])
    check("f2 bank 3 word 2*8 + 1 holds pixel (13, 5) in bits 23:16",
          (pack_f2(tagged_levels)[3][17] >> 16) & 0xFF == tagged[5][13])
    check("f2 bank 2 word 160 + 1*2 + 1 holds level-2 pixel (14, 3) in bits 31:24",
          (pack_f2(tagged_levels)[2][163] >> 24) & 0xFF == tagged_levels[2][3][14])
    u_tagged = [[x - 7 * y for x in range(WIDTH)] for y in range(HEIGHT)]
    v_tagged = [[-1000 - x for x in range(WIDTH)] for y in range(HEIGHT)]
    check("flow bank 3 word 5 holds (5, 7) in bits 63:32",
          pack_flow(u_tagged, v_tagged)[3][5] >> 32 == (twos(-44, 16) | twos(-1005, 16) << 16))
    check("flow bank 1 word 2*64 + 9 holds (9, 18) in bits 31:0",
          pack_flow(u_tagged, v_tagged)[1][137] & 0xFFFFFFFF == (twos(-117, 16) | twos(-1009, 16) << 16))
    check("flow beat 3*64 + 5 holds (5, 7) in bits 63:32",
          flow_beats(u_tagged, v_tagged)[197] >> 32 == (twos(-44, 16) | twos(-1005, 16) << 16))
    item = Coefficients(0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, -3, 5, -7)
    coef_tagged = [[item if (x, y) == (5, 7) else extremes[2] for x in range(WIDTH)] for y in range(HEIGHT)]
    check("coefficient bank 1 word 64 + 5 holds (5, 7) in bits 63:32",
          pack_coef(coef_tagged)[1][69] >> 32 == (0x1FD | 5 << 9 | 0x3FF9 << 18))

    # known values
    flat = [[100] * 16 for _ in range(8)]
    item = coefficients(flat, [[103] * 16 for _ in range(8)], 3, 3, 0, 0, 16)
    check("flat pixel at alpha2 16", (item.s, item.k, item.m, item.r, item.a, item.b, item.c, item.e)
          == (64, 0, 64, 8192, 0, 0, 48, 24), str(item))
    edge = [[0, 0, 255, 255] * 4 for _ in range(8)]
    item = coefficients(edge, edge, 1, 2, 0, 0, 16)
    check("edge pixel saturates a", (item.dx, item.k, item.m, item.a) == (255, 4, 254, 255), str(item))

    # fixed against float on translations
    for number in (0, 1, 2):
        frame1, frame2, alpha2, true_u, true_v = cases.make_case(number)
        u, v = run_pair(frame1, frame2, alpha2)
        uf, vf = float_pair(frame1, frame2, alpha2)
        mean, largest = end_point_error(to_pixels(u), to_pixels(v), uf, vf)
        check(f"pair {number:02d} fixed against float", mean < 0.05 and largest < 0.5,
              f"mean {mean:.4f} px, max {largest:.4f} px")

    # every committed case against the model
    for number in range(len(cases.PAIRS)):
        frame1, frame2, alpha2 = load_case(number)
        u, v = run_pair(frame1, frame2, alpha2)
        differing = compare_flow(u, v, CASES / f"pair_{number:02d}_flow.hex")
        check(f"pair {number:02d} flow file equals the model", not differing, f"{len(differing)} beats differ")

    # the comparison must see a one-LSB change of v in the file
    frame1, frame2, alpha2 = load_case(0)
    u, v = run_pair(frame1, frame2, alpha2)
    beats = read_hex(CASES / "pair_00_flow.hex")
    beats[8 * 64 + 40] ^= 1 << 48
    with tempfile.TemporaryDirectory() as scratch:
        bad = pathlib.Path(scratch) / "flow.hex"
        write_hex(bad, beats, 16)
        differing = compare_flow(u, v, bad)
    check("perturbed flow file is reported at beat 552 only", differing == [8 * 64 + 40], str(differing[:8]))
    check("truncated flow file is reported", bool(compare_flow(u, v, CASES / "pair_00_alpha2.hex")))

    print(f"selftest: {'FAIL' if failures else 'PASS'}, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="krill-ofe reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="compare the model with a case's flow file")
    run.add_argument("--case", type=int, required=True)
    dump = commands.add_parser("dump", help="write per-pass bank dumps of a case")
    dump.add_argument("--case", type=int, required=True)
    dump.add_argument("--out", required=True)
    commands.add_parser("selftest", help="round trips, known values, fixed against float")
    arguments = parser.parse_args()
    handler = {"run": command_run, "dump": command_dump, "selftest": command_selftest}[arguments.command]
    sys.exit(handler(arguments))


if __name__ == "__main__":
    main()
