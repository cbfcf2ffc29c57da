#!/usr/bin/env python3
# ===========================================================================
# make_vectors.py  Testbench vectors from the reference model
# ===========================================================================

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

import cottontail_model as model

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_DIRECTORY = REPOSITORY / "tests" / "cases"

ONE       = 0x3C0
MINUS_ONE = 0xBC0
LARGEST   = 0x7FF
SMALLEST  = 0xFFF
ZERO_WEIGHTS = (0x000, 0x800, 0x020, 0x83F)

LAST_BEAT = model.PIXELS_PER_FRAME - 1


# ---------------------------------------------------------------------------
# Weight images
# ---------------------------------------------------------------------------

def weight_image(weight):
    """Image from weight(tile, parity, pair, coefficient)."""
    image = []
    for sram in range(model.SRAMS):
        tile, parity = divmod(sram, 2)
        for address in range(model.SRAM_WORDS):
            pair, half = divmod(address, 2)
            word = 0
            for slot in range(4):
                word |= weight(tile, parity, pair, 4 * half + slot) << (12 * slot)
            image.append(word)
    return image


def random_weight(rng, exponents):
    return (rng.getrandbits(1) << 11) | (rng.randrange(*exponents) << 6) | rng.getrandbits(6)


def random_image(rng):
    # Exponents 5 to 21 keep a full frame of 4095 pixels below 2^30.
    return weight_image(lambda tile, parity, pair, n: random_weight(rng, (5, 22)))


def corner_image(rng):
    def weight(tile, parity, pair, n):
        if n == 0:
            return ONE
        if n == 1:
            return ONE if (tile + parity) % 2 == 0 else MINUS_ONE
        if n == 2:
            return LARGEST
        if n == 3:
            return SMALLEST
        if n == 4:
            if tile == 3 or parity == 0:
                return ZERO_WEIGHTS[pair % 4]
            return random_weight(rng, (5, 22))
        if n == 5:
            sign = rng.getrandbits(1) << 11
            return sign | (rng.randrange(10, 21) << 6) | rng.choice((0, 16, 32, 48))
        if n == 6:
            return LARGEST if tile < 2 else SMALLEST
        return MINUS_ONE

    return weight_image(weight)


# ---------------------------------------------------------------------------
# Pixel frames
# ---------------------------------------------------------------------------

def pack_lanes(lanes):
    return sum(pixel << (12 * tile) for tile, pixel in enumerate(lanes))


def frame_beats(datas, first=True, last=True):
    """Beat words of a frame, with first on its beat 0 and last on its final beat."""
    count = len(datas)
    return [model.beat_word(first and k == 0, last and k == count - 1, data)
            for k, data in enumerate(datas)]


def random_datas(rng, count):
    return [rng.getrandbits(48) for _ in range(count)]


def lane_frame(pixel):
    """256 beats from pixel(beat, tile)."""
    return [pack_lanes([pixel(k, t) for t in range(model.TILES)])
            for k in range(model.PIXELS_PER_FRAME)]


def corner_frames(rng):
    frames = []

    # all zero, then all ones
    frames.append(lane_frame(lambda k, t: 0))
    frames.append(lane_frame(lambda k, t: 4095))

    # odd pixels above 2048 make every product with 1.0 a tie
    frames.append(lane_frame(lambda k, t: 2049 + 2 * rng.randrange(1024)))

    # 2048 plus a small odd pixel makes every pair sum with 1.0 a tie
    frames.append(lane_frame(lambda k, t: 2048 if k % 2 == 0 else 1 + 2 * rng.randrange(32)))

    # lanes 0 and 1 equal, lanes 2 and 3 equal, so coefficient 1 cancels in the tree
    datas = []
    for k in range(model.PIXELS_PER_FRAME):
        low, high = rng.randrange(4096), rng.randrange(4096)
        datas.append(pack_lanes([low, low, high, high]))
    frames.append(datas)

    # half the pixels zero
    frames.append(lane_frame(lambda k, t: rng.randrange(4096) if rng.getrandbits(1) else 0))

    # Coefficient 6 saturates in pairs 0 to 15 and is brought back below the
    # limit by pairs 16 to 19, so the result depends on the saturated value.
    def recovery(k, t):
        pair = k // 2
        if pair < 16:
            return 4095 if t < 2 else 0
        if pair < 20:
            return 4095 if t >= 2 else 0
        return 0

    frames.append(lane_frame(recovery))

    # Pairs 0 and 1 cancel in the accumulator for coefficient 1, random after.
    datas = random_datas(rng, model.PIXELS_PER_FRAME)
    datas[0:4] = [pack_lanes([1234, 0, 0, 0]), 0, 0, pack_lanes([1234, 0, 0, 0])]
    frames.append(datas)

    return frames


def malformed_stream(rng):
    good = lambda: frame_beats(random_datas(rng, model.PIXELS_PER_FRAME))
    beats = []

    # short frame
    beats += frame_beats(random_datas(rng, 40))
    beats += good()

    # long frame, so beat 255 lacks last and four stray beats follow
    beats += frame_beats(random_datas(rng, model.PIXELS_PER_FRAME + 4))
    beats += good()

    # frame cut at beat 64 by the next frame
    beats += frame_beats(random_datas(rng, 64), last=False)
    beats += good()

    # stray beats
    beats += frame_beats(random_datas(rng, 3), first=False, last=False)
    beats += good()

    # first on beat 255, which starts a good frame
    beats += frame_beats(random_datas(rng, LAST_BEAT), last=False)
    beats += good()

    # first and last on one beat, no frame open
    beats += frame_beats(random_datas(rng, 1))
    beats += good()

    # first and last on one beat inside an open frame
    beats += frame_beats(random_datas(rng, 30), last=False)
    beats += frame_beats(random_datas(rng, 1))
    beats += good()

    # beat 255 without last
    beats += frame_beats(random_datas(rng, model.PIXELS_PER_FRAME), last=False)
    beats += good()

    return beats


def good_stream(frames):
    beats = []
    for datas in frames:
        beats += frame_beats(datas)
    return beats


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def workload_case():
    rng = random.Random(0xC0770)
    image = random_image(rng)
    return image, good_stream(random_datas(rng, 256) for _ in range(8))


def corners_case():
    rng = random.Random(0xC0771)
    image = corner_image(rng)
    return image, good_stream(corner_frames(rng))


def frames_case():
    rng = random.Random(0xC0772)
    image = random_image(rng)
    return image, malformed_stream(rng)


def small_case():
    rng = random.Random(0xC0773)
    image = random_image(rng)
    return image, good_stream(random_datas(rng, 256) for _ in range(2))


# ---------------------------------------------------------------------------
# Datapath case
# ---------------------------------------------------------------------------

# Each coefficient of a frame sums either one product alone or a few exact
# integer terms, so that one wrong addition or product shows in it. An exact
# zero is also kept alone, because a wrong count there gives only a tiny
# value that any other term would absorb. A frame takes at most one adder
# item of each stage and leading count for a coefficient, because the tile's
# own sign-off changes all four tiles alike, and two such items of opposite
# sign would then cancel. Pairs 0 to 63 serve the additions, with weights of
# +1.0 and -1.0, and pairs 64 to 127 the products. Pair j belongs to
# coefficient j mod 8 and holds zero weights for the other seven.

LEADING_COUNTS = tuple(range(13)) + (15,)


def leading_count(a, b):
    """Leading zeros of the 15-bit aligned sum of two FP17 numbers.

    0 is a carry out, 1 a sum in the binade of the larger operand, and each
    binade lost to cancellation adds one. 15 is an exact zero."""
    exact = model.fp17_scaled(a) + model.fp17_scaled(b)
    exponents = [model.fp17_fields(number)[1] for number in (a, b)]
    if exact == 0:
        return 15
    return max(exponents) + model.SIGNIFICAND_BITS + 1 - abs(exact).bit_length()


def signed(weight, sign):
    return weight | 0x800 if sign < 0 else weight


# Adder pairs by role (pair // 8): the adder stage and the weight sign of
# each (tile, parity), None for a zero weight
ADDER_ROLES = {
    0: ("tile",    lambda t, q: -1 if q else 1),
    1: ("tile",    lambda t, q: 1),
    2: ("level 1", lambda t, q: None if q else (-1 if t % 2 else 1)),
    3: ("level 1", lambda t, q: None if q else 1),
    4: ("level 2", lambda t, q: None if q else (-1 if t == 2 else 1)),
    5: ("level 2", lambda t, q: None if q else 1),
    6: ("lane",    lambda t, q: 1 if (t, q) == (0, 0) else None),
    7: ("lane",    lambda t, q: {(0, 0): -1, (0, 1): 1}.get((t, q))),
}

# Smallest sum
# Tiles 1 to 3 of pairs 48 to 55, whose lane items use tile 0 only, hold
# weights with the smallest exponent, so that pixels of 1 give the smallest
# nonzero tile sum, -2^-20. The sum is negative, because an adder that takes
# a zero operand for 2^-31 then changes it, where +2^-20 would round back as
# a tie to even.
SMALLEST_PAIRS = range(48, 56)
SMALLEST_TILES = (1, 2, 3)
SMALLEST_WEIGHTS = (0x841, 0x040)


def operand_pair(rng, leading):
    """Pixels x and y such that x - y (or x + y for count 0) has the given
    leading count, with both exact as FP17 products at weight 1.0."""
    if leading == 0:
        x = rng.randrange(1024, 2048)
        return x, 1024 + (x % 2) + 2 * rng.randrange(511)
    if leading == 15:
        x = rng.randrange(1, 2048)
        return x, x
    if leading == 12:
        return 2048, 2047
    if leading == 1:
        x = rng.randrange(1025, 2048)
        return x, rng.randrange(1, x - 1023)
    difference = rng.randrange(1 << (11 - leading), 1 << (12 - leading))
    y = rng.randrange(1024, 2048 - difference)
    return y + difference, y


def adder_items(rng, n):
    """Settings (beat, tile, pixel) for every leading count in every adder of
    lane n mod 4, half of them for each of the lane's two coefficients."""
    items = []
    places = {"tile": (0, 1, 2, 3), "level 1": (0, 2), "level 2": (0,), "lane": (0,)}
    for stage in ("tile", "level 1", "level 2", "lane"):
        for place in places[stage]:
            for index, leading in enumerate(LEADING_COUNTS):
                if index % 2 != n // 4:
                    continue
                x, y = operand_pair(rng, leading)
                if leading != 0 and rng.getrandbits(1):
                    x, y = y, x
                operands = (model.product(x, ONE), model.product(y, MINUS_ONE if leading else ONE))
                if leading_count(*operands) != leading:
                    raise ValueError(f"pixels {x} and {y} miss leading count {leading}")
                role = {"tile": 0, "level 1": 2, "level 2": 4, "lane": 6}[stage]
                if leading == 0 and stage != "lane":
                    role += 1
                pair = 8 * role + n
                if stage == "tile":
                    settings = [(2 * pair, place, x), (2 * pair + 1, place, y)]
                elif stage == "level 1":
                    settings = [(2 * pair, place, x), (2 * pair, place + 1, y)]
                elif stage == "level 2":
                    settings = [(2 * pair, 0, x), (2 * pair, 2, y)]
                else:
                    later = 8 * 7 + n
                    settings = [(2 * pair, 0, x), (2 * later + (leading == 0), 0, y)]
                items.append((settings, stage == "lane" or leading == 15, (stage, leading)))
    return items


def smallest_items(n):
    """The smallest tile sum in each of tiles 1 to 3, alone, against zero
    sums in the other tiles, the tree and the running sum."""
    pair = SMALLEST_PAIRS[n]
    return [([(2 * pair, tile, 1), (2 * pair + 1, tile, 1)], True, None) for tile in SMALLEST_TILES]


def normalizer_items(rng, n):
    """Pixels with the leading one at every position, and the smallest
    pixels, into each normalizer, spread over the coefficients."""
    items = []
    pair = 8 + n
    for tile in range(model.TILES):
        for parity in range(2):
            pixels = [1, 2, 3] + [(1 << e) | rng.getrandbits(e) for e in range(2, 11)] + [4094]
            for index, pixel in enumerate(pixels):
                if (index + 2 * tile + parity) % 8 == n:
                    items.append(([(2 * pair + parity, tile, pixel)], False, None))
    return items


def product_ties(fraction):
    """Pixels whose product with weight fraction f is a rounding tie, with the
    cases (digit, digit value, rounded down) of the pixel's 12-bit
    significand, in two-bit digits, that each reaches."""
    ties = []
    for pixel in range(1, 4096):
        exact = pixel * (64 + fraction)
        dropped = exact.bit_length() - model.SIGNIFICAND_BITS
        if dropped <= 0 or exact % (1 << dropped) != 1 << (dropped - 1):
            continue
        significand = pixel << (12 - pixel.bit_length())
        down = (exact >> dropped) % 2 == 0
        cases = {(d, (significand >> (2 * d)) & 3, down) for d in range(6)
                 if (significand >> (2 * d)) & 3}
        ties.append((pixel, cases))
    return ties


def product_items(weights, n):
    """Products at rounding ties, each alone in its coefficient, until every
    multiplier of lane n mod 4 has met every digit value at every digit
    position with the tie rounded up and down."""
    items = []
    ties = {}
    for tile in range(model.TILES):
        for parity in range(2):
            options = []
            for role in range(8):
                pair = 64 + 8 * role + n
                fraction = weights[tile, parity, pair, n] & 0x3F
                if fraction not in ties:
                    ties[fraction] = product_ties(fraction)
                options += [(pair, pixel, cases) for pixel, cases in ties[fraction]]
            wanted = set().union(*(cases for _, _, cases in options))
            while wanted:
                pair, pixel, cases = max(options, key=lambda o: (len(o[2] & wanted), -o[1]))
                wanted -= cases
                items.append(([(2 * pair + parity, tile, pixel)], True, None))
    return items


def exact_terms(settings, weights, n):
    """True if coefficient n of a frame with these pixels is formed without
    any rounding."""
    def exact_add(a, b):
        result = model.add(a, b)
        return result, model.fp17_scaled(result) == model.fp17_scaled(a) + model.fp17_scaled(b)

    pixels = {(beat, tile): pixel for beat, tile, pixel in settings}
    running = 0
    for pair in sorted({beat // 2 for beat, _, _ in settings}):
        sums = []
        for tile in range(model.TILES):
            products = []
            for parity in range(2):
                pixel = pixels.get((2 * pair + parity, tile), 0)
                weight = weights.get((tile, parity, pair, n), 0)
                products.append(model.product(pixel, weight))
                if model.fp17_value(products[-1]) != pixel * model.fp12_value(weight):
                    return False
            sums.append(exact_add(*products))
        left = exact_add(sums[0][0], sums[1][0])
        right = exact_add(sums[2][0], sums[3][0])
        tree = exact_add(left[0], right[0])
        running, exact = exact_add(running, tree[0])
        if not all(ok for _, ok in sums + [left, right, tree]) or not exact:
            return False
    return True


def datapath_case():
    rng = random.Random(0xC0774)
    weights = {}

    # adder weights
    for pair in range(64):
        _, sign_of = ADDER_ROLES[pair // 8]
        for tile in range(model.TILES):
            for parity in range(2):
                sign = sign_of(tile, parity)
                if sign is not None:
                    weights[tile, parity, pair, pair % 8] = signed(ONE, sign)

    # product weights, tie-friendly fractions first
    fractions = [0, 32, 16, 48, 8, 24, 40, 56] + [rng.randrange(64) for _ in range(8)]
    for pair in range(64, 128):
        for tile in range(model.TILES):
            for parity in range(2):
                fraction = fractions[(pair - 64) // 8 + 8 * ((pair % 8) // 4)]
                weight = (rng.randrange(8, 22) << 6) | fraction
                weights[tile, parity, pair, pair % 8] = signed(weight, rng.choice((1, -1)))

    # smallest-sum weights
    for pair in SMALLEST_PAIRS:
        for tile in SMALLEST_TILES:
            for parity, weight in enumerate(SMALLEST_WEIGHTS):
                weights[tile, parity, pair, pair % 8] = weight

    image = weight_image(lambda tile, parity, pair, n: weights.get((tile, parity, pair, n), 0))

    # First fit of the items into frames, coefficient by coefficient. An item
    # marked alone takes a frame of its own.
    schedules = []
    for n in range(model.COEFFICIENTS):
        items = (adder_items(rng, n) + normalizer_items(rng, n) + product_items(weights, n)
                 + smallest_items(n))
        frames = []
        for settings, alone, kind in items:
            for frame in frames:
                if frame["alone"] or alone:
                    continue
                if kind is not None and kind in frame["kinds"]:
                    continue
                used = {(beat, tile) for beat, tile, _ in frame["settings"]}
                if any((beat, tile) in used for beat, tile, _ in settings):
                    continue
                if exact_terms(frame["settings"] + settings, weights, n):
                    frame["settings"] += settings
                    frame["kinds"].add(kind)
                    break
            else:
                frames.append({"settings": list(settings), "alone": alone, "kinds": {kind}})
        schedules.append(frames)

    frames = []
    for f in range(max(len(schedule) for schedule in schedules)):
        pixels = [[0] * model.TILES for _ in range(model.PIXELS_PER_FRAME)]
        for schedule in schedules:
            if f < len(schedule):
                for beat, tile, pixel in schedule[f]["settings"]:
                    pixels[beat][tile] = pixel
        frames.append(lane_frame(lambda k, t: pixels[k][t]))
    return image, good_stream(frames)


CASES = {
    "workload": workload_case,
    "corners":  corners_case,
    "frames":   frames_case,
    "small":    small_case,
    "datapath": datapath_case,
}


# ---------------------------------------------------------------------------
# Corner tally
# ---------------------------------------------------------------------------

def is_tie(scaled):
    magnitude = abs(scaled)
    dropped = magnitude.bit_length() - model.SIGNIFICAND_BITS
    return dropped > 0 and magnitude % (1 << dropped) == 1 << (dropped - 1)


class TallyCore(model.Core):
    """Core that counts the arithmetic corners that its frames reach."""

    MAX_SCALED = model.fp17_scaled(model.FP17_POSITIVE_MAX)

    def __init__(self, weight_image):
        super().__init__(weight_image)
        self.tally = Counter()

    def product(self, pixel, weight):
        result = model.product(pixel, weight)
        exact = pixel * (model.fp12_value(weight) / model.UNIT)
        if is_tie(int(exact)):
            self.tally["product ties"] += 1
        return result

    def add(self, a, b):
        result = model.add(a, b)
        exact = model.fp17_scaled(a) + model.fp17_scaled(b)
        if is_tie(exact):
            self.tally["sum ties"] += 1
        if exact == 0 and model.fp17_scaled(a) != 0:
            self.tally["cancellations"] += 1
        if abs(exact) > self.MAX_SCALED:
            self.tally["saturations"] += 1
        return result


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def hex_lines(name, values, digits):
    lines = [f"// generated by model/make_vectors.py, case {name}"]
    lines += [f"{value:0{digits}x}" for value in values]
    return "\n".join(lines) + "\n"


def case_files(name):
    image, beats = CASES[name]()
    core = TallyCore(image)
    for word in beats:
        core.send(*model.split_beat(word))
    registers = core.registers()
    coefficient_beats = core.coefficient_beats

    status = [registers["ERROR_FLAGS"], registers["FRAME_COUNT"],
              registers["ERROR_COUNT0"], registers["ERROR_COUNT1"],
              len(beats), len(coefficient_beats)]
    files = {
        f"{name}.weights.hex": hex_lines(name, image, 12),
        f"{name}.beats.hex":   hex_lines(name, beats, 13),
        f"{name}.coefs.hex":   hex_lines(name, coefficient_beats, 9),
        f"{name}.status.hex":  hex_lines(name, status, 8),
    }

    tally = core.tally
    summary = (f"{name:<9} frames {registers['FRAME_COUNT']:>2}  beats {len(beats):>4}  "
               f"coefficient beats {len(coefficient_beats):>2}  "
               f"flags 0x{registers['ERROR_FLAGS']:x}  "
               f"errors {registers['ERROR_COUNT0']:08x} {registers['ERROR_COUNT1']:08x}  "
               f"product ties {tally['product ties']:>4}  sum ties {tally['sum ties']:>4}  "
               f"cancellations {tally['cancellations']:>4}  saturations {tally['saturations']:>4}")
    return files, summary


def main():
    parser = argparse.ArgumentParser(description="Write the reference vectors.")
    parser.add_argument("--out", type=Path, default=CASE_DIRECTORY,
                        help="folder for the vector files")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the folder instead of writing")
    arguments = parser.parse_args()

    stale = []
    for name in CASES:
        files, summary = case_files(name)
        print(summary)
        for file_name, text in files.items():
            path = arguments.out / file_name
            if arguments.check:
                if not path.is_file() or path.read_text() != text:
                    stale.append(file_name)
            else:
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(text)

    if stale:
        print("stale or missing: " + " ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
