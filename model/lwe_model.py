#!/usr/bin/env python3
# PLAICE-LWE reference model

import math
import sys
from fractions import Fraction

PREC_BITS = 16
ONE = 1 << PREC_BITS
PHASES = 193
TAPS = 8
MAX_SAMPLES = 8
MAX_CANDIDATES = 9
BAD_COST = 0xFFFF
TILE_SIZE = 128
SOURCE_SIZE = 64


# Integer helpers

def round2(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def round2_signed(x, n):
    if x >= 0:
        return round2(x, n)
    return -round2(-x, n)


def clip3(low, high, x):
    return low if x < low else high if x > high else x


def clip16(x):
    return clip3(-32768, 32767, x)


def floor_log2(x):
    return x.bit_length() - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def popcount(value):
    return bin(value).count("1")


# Divisor table

DIV_LUT = [((1 << 22) + ((256 + i) >> 1)) // (256 + i) for i in range(257)]


def resolve_divisor(d):
    if d == 0:
        raise ValueError("resolve_divisor of zero")
    n = floor_log2(abs(d))
    e = abs(d) - (1 << n)
    if n > 8:
        f = round2(e, n - 8)
    else:
        f = e << (8 - n)
    shift = n + 14
    factor = DIV_LUT[f]
    return shift, (-factor if d < 0 else factor)


# Test coefficients

def _cubic(t):
    t = abs(t)
    if t <= 1:
        return Fraction(3, 2) * t ** 3 - Fraction(5, 2) * t ** 2 + 1
    if t < 2:
        return Fraction(-1, 2) * t ** 3 + Fraction(5, 2) * t ** 2 - 4 * t + 2
    return Fraction(0)


def _round_half_away(x):
    whole = x.numerator // x.denominator
    rest = x - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and x > 0):
        return whole + 1
    return whole


def make_coefficients():
    table = []
    for phase in range(PHASES):
        u = Fraction(phase - 64, 64)
        taps = [_round_half_away(128 * _cubic(k - 3 - u)) for k in range(TAPS)]

        # Put the rounding residue on the nearest tap
        nearest = 3 + math.floor(u + Fraction(1, 2))
        taps[nearest] += 128 - sum(taps)

        # Move any excess above 127 to the next tap up
        for k in range(TAPS - 1):
            if taps[k] > 127:
                taps[k + 1] += taps[k] - 127
                taps[k] = 127
        if not all(-128 <= tap <= 127 for tap in taps):
            raise ValueError("phase %d does not fit in signed bytes" % phase)
        table.append(taps)
    return table


def coefficient_word(taps):
    word = 0
    for k, tap in enumerate(taps):
        word |= to_unsigned(tap, 8) << (8 * k)
    return word


def coefficient_taps(word):
    return [to_signed(word >> (8 * k), 8) for k in range(TAPS)]


# Outlier rejection

def inliers(samples, thresh):
    mask = 0
    for i, (sx, sy, dx, dy) in enumerate(samples[:MAX_SAMPLES]):
        in_range = -512 <= sx <= 511 and -512 <= sy <= 511
        if in_range and abs(dx - sx) + abs(dy - sy) <= thresh:
            mask |= 1 << i
    return mask


# Least-squares sums

def ls_product(a, b):
    return ((a * b) >> 2) + (a + b)


def ls_sums(samples, mask):
    sums = dict(A00=0, A01=0, A11=0, Bx0=0, Bx1=0, By0=0, By1=0)
    for i, (sx, sy, dx, dy) in enumerate(samples[:MAX_SAMPLES]):
        if not (mask >> i) & 1:
            continue
        sums["A00"] += ls_product(sx, sx) + 8
        sums["A01"] += ls_product(sx, sy) + 4
        sums["A11"] += ls_product(sy, sy) + 8
        sums["Bx0"] += ls_product(sx, dx) + 8
        sums["Bx1"] += ls_product(sy, dx) + 4
        sums["By0"] += ls_product(sx, dy) + 4
        sums["By1"] += ls_product(sy, dy) + 8
    return sums


# Block geometry

def block_origin(blk):
    return 32 + 16 * (blk & 3), 32 + 16 * (blk >> 2)


def block_center(blk):
    x, y = block_origin(blk)
    return x + 7, y + 7


# Shear parameters

def shear_of(params):
    p2, p3, p4, p5 = params[2:6]
    shift, factor = resolve_divisor(p2)
    alpha0 = clip16(p2 - ONE)
    beta0 = clip16(p3)
    gamma0 = clip16(round2_signed((p4 << PREC_BITS) * factor, shift))
    delta0 = clip16(p5 - round2_signed(p3 * p4 * factor, shift) - ONE)
    return [round2_signed(value, 6) << 6 for value in (alpha0, beta0, gamma0, delta0)]


def shear_valid(shear):
    alpha, beta, gamma, delta = shear
    if 4 * abs(alpha) + 7 * abs(beta) >= ONE:
        return False
    return 4 * abs(gamma) + 4 * abs(delta) < ONE


def translation(blk, mv_x, mv_y, p2, p3, p4, p5):
    mid_x, mid_y = block_center(blk)
    limit = 1 << 23
    p0 = clip3(-limit, limit - 1, mv_x * 8192 - (mid_x * (p2 - ONE) + mid_y * p3))
    p1 = clip3(-limit, limit - 1, mv_y * 8192 - (mid_x * p4 + mid_y * (p5 - ONE)))
    return p0, p1


# Parameter solve

def solve(samples, mask, blk, mv_x, mv_y):
    sums = ls_sums(samples, mask)
    a00 = sums["A00"]
    a01 = sums["A01"]
    a11 = sums["A11"]
    det = a00 * a11 - a01 * a01
    if det == 0:
        return dict(det=0, params=[0] * 6, shear=[0] * 4, valid=False)

    # Scale the divisor to the parameter precision
    shift, factor = resolve_divisor(det)
    shift -= PREC_BITS
    if shift < 0:
        factor <<= -shift
        shift = 0

    def diag(v):
        return clip3(0xE001, 0x11FFF, round2_signed(v * factor, shift))

    def nondiag(v):
        return clip3(-0x1FFF, 0x1FFF, round2_signed(v * factor, shift))

    p2 = diag(a11 * sums["Bx0"] - a01 * sums["Bx1"])
    p3 = nondiag(a00 * sums["Bx1"] - a01 * sums["Bx0"])
    p4 = nondiag(a11 * sums["By0"] - a01 * sums["By1"])
    p5 = diag(a00 * sums["By1"] - a01 * sums["By0"])
    p0, p1 = translation(blk, mv_x, mv_y, p2, p3, p4, p5)
    params = [p0, p1, p2, p3, p4, p5]
    shear = shear_of(params)
    return dict(det=det, params=params, shear=shear, valid=shear_valid(shear))


# Warp filter

def subblock_position(params, blk, j):
    x, y = block_origin(blk)
    src_x = x + 8 * (j & 1) + 4
    src_y = y + 8 * (j >> 1) + 4
    dst_x = params[2] * src_x + params[3] * src_y + params[0]
    dst_y = params[4] * src_x + params[5] * src_y + params[1]
    return dst_x >> PREC_BITS, dst_x & (ONE - 1), dst_y >> PREC_BITS, dst_y & (ONE - 1)


def span(tile, ix4, row):
    line = tile[clip3(0, TILE_SIZE - 1, row)]
    return [line[clip3(0, TILE_SIZE - 1, ix4 - 7 + m)] for m in range(15)]


def _checked_phase(offs):
    if not 0 <= offs < PHASES:
        raise ValueError("filter phase %d out of range" % offs)
    return offs


def horizontal_phase(sx4, alpha, beta, i1, i2):
    return _checked_phase(round2(sx4 + alpha * i2 + beta * i1, 10) + 64)


def vertical_phase(sy4, gamma, delta, i1, i2):
    return _checked_phase(round2(sy4 + gamma * i2 + delta * i1, 10) + 64)


def horizontal_rows(tile, coef, params, shear, blk, j):
    ix4, sx4, iy4, _ = subblock_position(params, blk, j)
    alpha, beta = shear[0], shear[1]
    rows = []
    for i1 in range(-7, 8):
        pixels = span(tile, ix4, iy4 + i1)
        row = []
        for i2 in range(-4, 4):
            taps = coef[horizontal_phase(sx4, alpha, beta, i1, i2)]
            base = i2 + 4
            total = sum(taps[k] * pixels[base + k] for k in range(TAPS))
            row.append(round2(total, 3))
        rows.append(row)
    return rows


def warp_subblock(tile, coef, params, shear, blk, j):
    rows = horizontal_rows(tile, coef, params, shear, blk, j)
    _, _, _, sy4 = subblock_position(params, blk, j)
    gamma, delta = shear[2], shear[3]
    prediction = []
    for i1 in range(-4, 4):
        line = []
        for i2 in range(-4, 4):
            taps = coef[vertical_phase(sy4, gamma, delta, i1, i2)]
            column = i2 + 4
            total = sum(taps[k] * rows[i1 + k + 4][column] for k in range(TAPS))
            line.append(clip3(0, 255, round2(total, 11)))
        prediction.append(line)
    return prediction


def warp_block(tile, coef, params, shear, blk):
    block = [[0] * 16 for _ in range(16)]
    for j in range(4):
        sub = warp_subblock(tile, coef, params, shear, blk, j)
        for r in range(8):
            block[8 * (j >> 1) + r][8 * (j & 1):8 * (j & 1) + 8] = sub[r]
    return block


# Cost

def sad(pred16x16, src, blk):
    x0 = 16 * (blk & 3)
    y0 = 16 * (blk >> 2)
    total = 0
    for r in range(16):
        line = src[y0 + r]
        pred_line = pred16x16[r]
        for c in range(16):
            total += abs(pred_line[c] - line[x0 + c])
    return total


# Candidate policy

def evaluate(header, samples, mask, tile, src, coef):
    model = solve(samples, mask, header["blk"], header["mv_x"], header["mv_y"])
    cost = BAD_COST
    if model["valid"]:
        pred = warp_block(tile, coef, model["params"], model["shear"], header["blk"])
        cost = sad(pred, src, header["blk"])
    return dict(mask=mask, det=model["det"], params=model["params"], shear=model["shear"],
                valid=model["valid"], cost=cost)


# THRESH.MAX_CANDIDATES of 0 or above 9 acts as 9
def candidate_limit(max_candidates):
    return max_candidates if 1 <= max_candidates <= MAX_CANDIDATES else MAX_CANDIDATES


def estimate_block(header, samples, tile, src, coef, thresh, max_candidates=MAX_CANDIDATES):
    if isinstance(header, int):
        header = unpack_header(header)
    samples = list(samples[:MAX_SAMPLES])
    first_mask = inliers(samples, thresh)
    limit = candidate_limit(max_candidates)

    # Evaluate all inliers first
    first = evaluate(header, samples, first_mask, tile, src, coef)
    candidates = [first]
    best = first

    # Try each removal from the best subset
    for i in range(MAX_SAMPLES):
        if len(candidates) >= limit:
            break
        if not (best["mask"] >> i) & 1 or popcount(best["mask"]) < 2:
            continue
        trial = evaluate(header, samples, best["mask"] & ~(1 << i), tile, src, coef)
        candidates.append(trial)
        if trial["valid"] and trial["cost"] < best["cost"]:
            best = trial

    result = dict(
        params=list(best["params"]) if best["valid"] else [0] * 6,
        cost=best["cost"],
        mask=best["mask"],
        candidates=len(candidates),
        blk=header["blk"],
        tag=header["tag"],
        sb=header["sb"],
        valid=best["valid"],
        last_block=header["last_block"],
        inliers=popcount(first_mask),
    )
    return result, candidates


# Stream formats

def pack_header(mv_x, mv_y, tag, sb, blk, last_block, reserved=0):
    word = to_unsigned(mv_x, 16)
    word |= to_unsigned(mv_y, 16) << 16
    word |= to_unsigned(tag, 12) << 32
    word |= to_unsigned(sb, 8) << 44
    word |= to_unsigned(blk, 4) << 52
    word |= (1 if last_block else 0) << 56
    word |= to_unsigned(reserved, 7) << 57
    return word


def unpack_header(word):
    return dict(
        mv_x=to_signed(word, 16),
        mv_y=to_signed(word >> 16, 16),
        tag=(word >> 32) & 0xFFF,
        sb=(word >> 44) & 0xFF,
        blk=(word >> 52) & 0xF,
        last_block=bool((word >> 56) & 1),
    )


def pack_sample(sx, sy, dx, dy):
    word = 0
    for k, value in enumerate((sx, sy, dx, dy)):
        word |= to_unsigned(value, 16) << (16 * k)
    return word


def unpack_sample(word):
    return tuple(to_signed(word >> (16 * k), 16) for k in range(4))


def pack_result(result):
    word = 0
    for k, value in enumerate(result["params"]):
        word |= to_unsigned(value, 32) << (32 * k)
    word |= to_unsigned(result["cost"], 16) << 192
    word |= to_unsigned(result["mask"], 8) << 208
    word |= to_unsigned(result["candidates"], 4) << 216
    word |= to_unsigned(result["blk"], 4) << 220
    word |= to_unsigned(result["tag"], 12) << 224
    word |= to_unsigned(result["sb"], 8) << 236
    word |= (1 if result["valid"] else 0) << 244
    word |= (1 if result["last_block"] else 0) << 245
    word |= to_unsigned(result["inliers"], 8) << 246
    return word


def unpack_result(word):
    return dict(
        params=[to_signed(word >> (32 * k), 32) for k in range(6)],
        cost=(word >> 192) & 0xFFFF,
        mask=(word >> 208) & 0xFF,
        candidates=(word >> 216) & 0xF,
        blk=(word >> 220) & 0xF,
        tag=(word >> 224) & 0xFFF,
        sb=(word >> 236) & 0xFF,
        valid=bool((word >> 244) & 1),
        last_block=bool((word >> 245) & 1),
        inliers=(word >> 246) & 0xFF,
    )


def tile_beats(sb, tile, header_extra=0):
    beats = [(to_unsigned(sb, 8) | (header_extra << 8), False)]
    for k in range(1024):
        row = tile[k // 8]
        base = 16 * (k % 8)
        beats.append((_pack_pixels(row[base:base + 16]), k == 1023))
    return beats


def source_beats(sb, src, header_extra=0):
    beats = [(to_unsigned(sb, 8) | (header_extra << 8), False)]
    for k in range(256):
        row = src[k // 4]
        base = 16 * (k % 4)
        beats.append((_pack_pixels(row[base:base + 16]), k == 255))
    return beats


def _pack_pixels(pixels):
    word = 0
    for j, pixel in enumerate(pixels):
        word |= (pixel & 0xFF) << (8 * j)
    return word


# Self-test

def _selftest():
    failures = 0

    def check(name, condition):
        nonlocal failures
        print("selftest %-44s %s" % (name, "ok" if condition else "FAILED"))
        if not condition:
            failures += 1

    # Check the divisor table against values from the AV1 table
    check("DivLut end points", DIV_LUT[0] == 16384 and DIV_LUT[256] == 8192)
    check("DivLut first entries", DIV_LUT[:8] == [16384, 16320, 16257, 16194, 16132, 16070, 16009, 15948])
    check("DivLut last entries", DIV_LUT[253:] == [8240, 8224, 8208, 8192])
    check("ResolveDivisor powers of two", resolve_divisor(256) == (22, 16384) and resolve_divisor(-1) == (14, -16384))
    check("ResolveDivisor rounds up to entry 256", resolve_divisor(1023) == (23, 8192))

    # Check the coefficient set
    coef = make_coefficients()
    check("193 phases of 8 taps", len(coef) == PHASES and all(len(taps) == TAPS for taps in coef))
    check("phase 64 is 0,0,0,127,1,0,0,0", coef[64] == [0, 0, 0, 127, 1, 0, 0, 0])
    check("every phase sums to 128", all(sum(taps) == 128 for taps in coef))
    check("every tap is a signed byte", all(-128 <= tap <= 127 for taps in coef for tap in taps))
    check("coefficient word round trip", all(coefficient_taps(coefficient_word(t)) == t for t in coef))

    # Check rounding helpers
    check("Round2 and Round2Signed", round2(-3, 1) == -1 and round2_signed(-3, 1) == -2 and round2(5, 0) == 5)

    # Check packing round trips
    header = dict(mv_x=-300, mv_y=257, tag=0xABC, sb=0xF1, blk=9, last_block=True)
    check("header round trip", unpack_header(pack_header(**header)) == header)
    check("sample round trip", unpack_sample(pack_sample(-512, 511, -1, 32767)) == (-512, 511, -1, 32767))
    result = dict(params=[-5, 6, 0x11FFF, -0x1FFF, 7, 0xE001], cost=1234, mask=0x5A, candidates=9,
                  blk=15, tag=0x123, sb=200, valid=True, last_block=False, inliers=8)
    check("result round trip", unpack_result(pack_result(result)) == result)

    # Check that a block without samples has no model
    flat_tile = [[90] * TILE_SIZE for _ in range(TILE_SIZE)]
    flat_src = [[90] * SOURCE_SIZE for _ in range(SOURCE_SIZE)]
    empty = dict(mv_x=0, mv_y=0, tag=1, sb=1, blk=0, last_block=False)
    result, candidates = estimate_block(empty, [], flat_tile, flat_src, coef, 16)
    check("zero-sample block is invalid", not result["valid"] and result["cost"] == BAD_COST
          and result["candidates"] == 1 and result["mask"] == 0 and len(candidates) == 1)

    # Check an identity model on a flat tile
    samples = [(-64, -64, -64, -64), (64, -64, 64, -64), (-64, 64, -64, 64), (64, 64, 64, 64)]
    header = dict(mv_x=0, mv_y=0, tag=2, sb=1, blk=5, last_block=False)
    result, candidates = estimate_block(header, samples, flat_tile, flat_src, coef, 16)
    near_identity = all(abs(p - q) <= 8 for p, q in zip(result["params"][2:], [ONE, 0, 0, ONE]))
    check("identity model on a flat tile costs 0", result["valid"] and result["cost"] == 0
          and near_identity and result["mask"] == 0xF)
    check("equal costs keep the first subset", result["candidates"] == 5)

    # Check the candidate limit on the same block
    limited = [estimate_block(header, samples, flat_tile, flat_src, coef, 16, limit)[0] for limit in range(16)]
    check("limit n gives min(n, 5) candidates", all(limited[n]["candidates"] == min(n, 5) for n in range(1, 10)))
    check("limits 0 and 10 to 15 act as 9", all(limited[n] == limited[9] for n in [0] + list(range(10, 16))))
    check("limit 9 is the block without a limit", limited[9] == result)

    # Check that a valid model keeps every phase in range
    textured = [[(17 * x + 29 * y + (x * y) % 7) & 0xFF for x in range(TILE_SIZE)] for y in range(TILE_SIZE)]
    steep = solve([(-200, -150, -226, -142), (180, -120, 180, -140), (-150, 190, -142, 212),
                   (170, 160, 195, 154), (0, -200, -18, -210)], 0x1F, 6, 24, -40)
    in_range = True
    if steep["valid"]:
        alpha, beta, gamma, delta = steep["shear"]
        for j in range(4):
            _, sx4, _, sy4 = subblock_position(steep["params"], 6, j)
            for i1 in range(-7, 8):
                for i2 in range(-4, 4):
                    in_range &= 0 <= round2(sx4 + alpha * i2 + beta * i1, 10) + 64 < PHASES
                    if i1 < 4:
                        in_range &= 0 <= round2(sy4 + gamma * i2 + delta * i1, 10) + 64 < PHASES
        warp_block(textured, coef, steep["params"], steep["shear"], 6)
    check("sheared model stays within the phases", steep["valid"] and in_range)

    print("selftest %s" % ("PASS" if failures == 0 else "FAIL (%d)" % failures))
    return failures == 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(0 if _selftest() else 1)
    print("usage: lwe_model.py --selftest", file=sys.stderr)
    sys.exit(2)
