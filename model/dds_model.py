#!/usr/bin/env python3
# Daydream-DDS reference model

import math
import random
import sys
import time
from dataclasses import dataclass

CHANNELS = 8
TAPS = 9
OFFSET_LIMIT = 128
WINDOW_ENTRIES = 8

# Issue register and the two coordinate stages
ISSUE_STAGES = 3

# Pipeline after the grant, in edges from the end of the grant cycle
# The result reaches out_data at edge 11 and transfers at edge 12 with out_ready high.
# The slot count takes a freed slot back at edge 1 and the credit count a credit at
# edge 13, and the sequencer can use either from the next cycle on.
SLOT_RETURN = 1
TRANSFER_EDGE = 12
CREDIT_RETURN = 13

# Job start and stream writes
PARAM_READ_CYCLES = 5
OFFSET_WRITE_CYCLES = 2
ACT_WRITE_CYCLES = 4
ROW_LOOKAHEAD = 10
WRITER_LEAD = 22


@dataclass
class Params:
    kernel: list
    bias: list
    scale: list
    shift: list


def output_size(width, height, stride):
    return (width - 1) // stride + 1, (height - 1) // stride + 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return to_signed(value, 32)


# Arithmetic

def clamp_offset(offset):
    if not -32768 <= offset <= 32767:
        raise ValueError(f"offset {offset} is not a Q11.4 value")
    return min(max(offset, -OFFSET_LIMIT), OFFSET_LIMIT)


def corner_positions(stride, xo, yo, tap, dy, dx):
    ky, kx = divmod(tap, 3)

    # form the position in sixteenths
    px = 16 * (stride * xo + kx - 1) + clamp_offset(dx)
    py = 16 * (stride * yo + ky - 1) + clamp_offset(dy)
    x0, fx = px >> 4, px & 15
    y0, fy = py >> 4, py & 15
    return [
        (x0, y0, (16 - fx) * (16 - fy)),
        (x0 + 1, y0, fx * (16 - fy)),
        (x0, y0 + 1, (16 - fx) * fy),
        (x0 + 1, y0 + 1, fx * fy),
    ]


def sample_corners(width, height, stride, xo, yo, tap, dy, dx):
    return [(x, y, weight) for x, y, weight in corner_positions(stride, xo, yo, tap, dy, dx)
            if weight and 0 <= x < width and 0 <= y < height]


def interpolate(image, corners):
    values = [0] * CHANNELS
    for x, y, weight in corners:
        pixel = image[y][x]
        for channel in range(CHANNELS):
            values[channel] += weight * pixel[channel]
    return values


def requantize(acc, scale, shift):
    product = acc * scale
    if shift > 0:
        product = (product + (1 << (shift - 1))) >> shift
    return min(max(product, -128), 127)


# ReLU of release 1.2, for a job with RELU set
def rectify(value):
    return max(value, 0)


# Plain integer inputs
# Array inputs are converted to Python integers first, because fixed-width array
# types overflow in the shifts and products below.

def plain_image(image):
    return [[[int(value) for value in pixel] for pixel in row] for row in image]


def plain_offsets(offsets):
    return [[[(int(dy), int(dx)) for dy, dx in entries] for entries in row] for row in offsets]


def plain_params(params):
    params = Params([[int(value) for value in tap] for tap in params.kernel],
                    [int(value) for value in params.bias],
                    [int(value) for value in params.scale],
                    [int(value) for value in params.shift])
    check_params(params)
    return params


def check_params(params):
    assert len(params.kernel) == TAPS
    for channel in range(CHANNELS):
        assert all(-128 <= params.kernel[tap][channel] <= 127 for tap in range(TAPS))
        assert -(1 << 31) <= params.bias[channel] < (1 << 31)
        assert 0 <= params.scale[channel] < (1 << 16)
        assert 0 <= params.shift[channel] <= 63


def compute_pixel(width, height, stride, params, image, entries, xo, yo, relu=False):
    acc = list(params.bias)
    for tap in range(TAPS):
        dy, dx = entries[tap]
        corners = sample_corners(width, height, stride, xo, yo, tap, dy, dx)
        values = interpolate(image, corners)
        for channel in range(CHANNELS):
            acc[channel] = wrap32(acc[channel] + values[channel] * params.kernel[tap][channel])
    pixel = [requantize(acc[channel], params.scale[channel], params.shift[channel])
             for channel in range(CHANNELS)]
    return [rectify(value) for value in pixel] if relu else pixel


def run_job(width, height, stride, params, image, offsets, relu=False):
    image = plain_image(image)
    offsets = plain_offsets(offsets)
    params = plain_params(params)
    out_width, out_height = output_size(width, height, stride)
    return [[compute_pixel(width, height, stride, params, image, offsets[yo][xo], xo, yo, relu)
             for xo in range(out_width)]
            for yo in range(out_height)]


# Stream encoders

def activation_beats(image, width, height):
    image = plain_image(image)
    beats = []
    for y in range(height):
        for x in range(0, width, 2):
            low = pack_pixel(image[y][x])
            high = pack_pixel(image[y][x + 1]) if x + 1 < width else 0
            beats.append(low | high << 64)
    return beats


def pack_pixel(pixel):
    return sum((value & 0xFF) << (8 * channel) for channel, value in enumerate(pixel))


def unpack_pixel(beat):
    return [to_signed(beat >> (8 * channel), 8) for channel in range(CHANNELS)]


def offset_words(offsets, out_width, out_height):
    offsets = plain_offsets(offsets)
    words = []
    for yo in range(out_height):
        entries = [offsets[yo][xo][tap] for xo in range(out_width) for tap in range(TAPS)]

        # pad the row to a whole word
        entries += [(0, 0)] * (-len(entries) % 4)
        for first in range(0, len(entries), 4):
            word = 0
            for position, (dy, dx) in enumerate(entries[first:first + 4]):
                word |= ((dy & 0xFFFF) << 16 | (dx & 0xFFFF)) << (32 * position)
            words.append(word)
    return words


def offset_row_words(out_width):
    return -(-TAPS * out_width // 4)


def parameter_words(params):
    params = plain_params(params)
    kernel = [sum((params.kernel[tap][channel] & 0xFF) << (64 * (tap % 4) + 8 * channel)
                  for tap in range(first, min(first + 4, TAPS))
                  for channel in range(CHANNELS))
              for first in (0, 4, 8)]
    shifts = sum((params.shift[channel] & 0x3F) << (64 + 8 * channel) for channel in range(CHANNELS))
    scales = sum((params.scale[channel] & 0xFFFF) << (128 + 16 * channel) for channel in range(CHANNELS))
    biases = sum((params.bias[channel] & 0xFFFFFFFF) << (32 * channel) for channel in range(CHANNELS))
    return [kernel[0], kernel[1], kernel[2] | shifts | scales, biases]


def parameter_beats(group, params):
    mask = (1 << 128) - 1
    beats = [(3, 4 * group)]
    for word in parameter_words(params):
        beats += [(1, word & mask), (2, word >> 128)]
    return beats


def decode_parameter_words(words):
    kernel = []
    for tap in range(TAPS):
        word = words[tap // 4]
        kernel.append([to_signed(word >> (64 * (tap % 4) + 8 * channel), 8) for channel in range(CHANNELS)])
    shift = [(words[2] >> (64 + 8 * channel)) & 0x3F for channel in range(CHANNELS)]
    scale = [(words[2] >> (128 + 16 * channel)) & 0xFFFF for channel in range(CHANNELS)]
    bias = [to_signed(words[3] >> (32 * channel), 32) for channel in range(CHANNELS)]
    return Params(kernel, bias, scale, shift)


def output_beat(pixel):
    return pack_pixel([int(value) for value in pixel])


def decode_output_beat(beat):
    return unpack_pixel(beat)


# Cycle model

def bank_of(x, y):
    return (x % 4) + 4 * (y % 4)


def address_of(x, y):
    return 16 * ((y // 4) % 8) + (x // 4)


@dataclass
class Sample:
    pixel: int
    row: int
    first: bool
    last: bool
    reads: tuple


@dataclass
class Group:
    row: int
    words: int
    samples: list


def build_groups(width, height, stride, lanes, offsets, interleave, edges):
    out_width, out_height = output_size(width, height, stride)
    group_pixels = max(2, lanes)
    groups = []
    serial = 0
    for yo in range(out_height):
        for start in range(0, out_width, group_pixels):
            pixels = list(range(start, min(start + group_pixels, out_width)))

            # order the samples tap by tap, or pixel by pixel
            if interleave:
                order = [(xo, tap) for tap in range(TAPS) for xo in pixels]
            else:
                order = [(xo, tap) for xo in pixels for tap in range(TAPS)]

            samples = []
            for xo, tap in order:
                dy, dx = offsets[yo][xo][tap]
                # let every corner read when edges are off
                if edges:
                    corners = sample_corners(width, height, stride, xo, yo, tap, dy, dx)
                else:
                    corners = [corner for corner in corner_positions(stride, xo, yo, tap, dy, dx) if corner[2]]
                reads = tuple((bank_of(x, y), address_of(x, y)) for x, y, _ in corners)
                samples.append(Sample(serial + xo - start, yo, tap == 0, tap == TAPS - 1, reads))

            # count the offset words the group spans
            first_word = TAPS * pixels[0] // 4
            last_word = (TAPS * (pixels[-1] + 1) - 1) // 4
            groups.append(Group(yo, last_word - first_word + 1, samples))
            serial += len(pixels)
    return groups


def arbitrate(window, lanes):
    granted = []
    reads = {}
    older_all_granted = True
    older_last = False
    for index, sample in enumerate(window):
        if len(granted) == lanes:
            break
        grantable = not sample.last or (older_all_granted and not older_last)
        if grantable:
            for bank, address in sample.reads:
                if reads.get(bank, address) != address:
                    grantable = False
                    break
        if grantable:
            granted.append(index)
            for bank, address in sample.reads:
                reads[bank] = address
        else:
            older_all_granted = False
        older_last = older_last or sample.last
    return granted


def simulate(width, height, stride, lanes, offsets, interleave=True, edges=True):
    assert lanes in (1, 2, 3)
    out_width, out_height = output_size(width, height, stride)
    group_pixels = max(2, lanes)
    slots = 2 * group_pixels
    credits = 4 * group_pixels
    groups = build_groups(width, height, stride, lanes, offsets, interleave, edges)
    total_pixels = out_width * out_height
    row_words = offset_row_words(out_width)
    beats_per_row = -(-width // 2)

    # offset ingest and buffers
    buffered_at = [None] * out_height
    released_at = [None] * out_height
    ingest_row, ingest_left = 0, row_words

    # activation writer
    complete_at = [None] * height
    write_row, write_left = 0, beats_per_row

    # sequencer and prefetch
    current = None
    position = 0
    next_group = 0
    next_ready = None

    def read_group(index, cycle):
        row = groups[index].row
        if buffered_at[row] is None or buffered_at[row] > cycle:
            return None
        ready = cycle + groups[index].words + 1
        if index + 1 == len(groups) or groups[index + 1].row != row:
            released_at[row] = ready
        return ready

    # issue register and coordinate stages, newest first
    stages = [[] for _ in range(ISSUE_STAGES)]

    # window, slots and credits
    window = []
    slot_free_at = []
    credit_free_at = []
    pixel_row = {}
    open_pixels = []
    transfer_at = [None] * total_pixels
    finished = 0

    cycle = 0
    limit = 200 * total_pixels * TAPS + 10000
    while finished < total_pixels:
        cycle += 1
        if cycle > limit:
            raise RuntimeError("cycle model made no progress")

        # write one offset word
        if ingest_row < out_height:
            buffer_free = ingest_row < 2 or (released_at[ingest_row - 2] is not None
                                            and released_at[ingest_row - 2] <= cycle)
            if buffer_free:
                ingest_left -= 1
                if ingest_left == 0:
                    buffered_at[ingest_row] = cycle + OFFSET_WRITE_CYCLES
                    ingest_row, ingest_left = ingest_row + 1, row_words

        # write one activation beat
        if open_pixels:
            oldest_row = pixel_row[open_pixels[0]]
        elif current is not None and position < len(current.samples):
            oldest_row = current.row
        elif next_group < len(groups):
            oldest_row = groups[next_group].row
        else:
            oldest_row = out_height
        if write_row < height and write_row <= stride * oldest_row + WRITER_LEAD:
            write_left -= 1
            if write_left == 0:
                complete_at[write_row] = cycle + ACT_WRITE_CYCLES
                write_row, write_left = write_row + 1, beats_per_row

        # start the next group's offset read
        if next_ready is None and next_group < len(groups) and cycle >= PARAM_READ_CYCLES:
            next_ready = read_group(next_group, cycle)

        # The issue path moves only when the window has room for the last stage at the
        # start of the cycle, so an entry granted in this cycle is refilled in the next.
        advance = len(stages[-1]) <= WINDOW_ENTRIES - len(window)

        # grant from the window
        granted = arbitrate(window, lanes)
        for index in granted:
            sample = window[index]
            if sample.last:
                assert open_pixels[0] == sample.pixel, "pixel completed out of order"
                open_pixels.pop(0)
                slot_free_at.append(cycle + SLOT_RETURN)
                credit_free_at.append(cycle + CREDIT_RETURN)
                transfer_at[sample.pixel] = cycle + TRANSFER_EDGE
                finished += 1
        granted_set = set(granted)
        window = [sample for index, sample in enumerate(window) if index not in granted_set]

        # return slots and credits
        slot_free_at = [free for free in slot_free_at if free >= cycle]
        credit_free_at = [free for free in credit_free_at if free >= cycle]
        slots_busy = len(open_pixels) + len(slot_free_at)
        credits_busy = len(open_pixels) + len(credit_free_at)

        # A group moves in at the start of a cycle, so its first samples never issue
        # together with the last samples of the group before.
        if (current is None or position == len(current.samples)) and next_ready is not None \
                and next_ready <= cycle:
            current, position = groups[next_group], 0
            next_group += 1
            next_ready = read_group(next_group, cycle) if next_group < len(groups) else None

        if not advance:
            continue
        window += stages.pop()

        # issue up to S samples of the current group
        issued = []
        while current is not None and len(issued) < lanes and position < len(current.samples):
            sample = current.samples[position]

            # hold the row until its input rows are written
            if sample.first:
                need = min(height - 1, stride * sample.row + ROW_LOOKAHEAD)
                if complete_at[need] is None or complete_at[need] > cycle:
                    break
                if slots_busy >= slots or credits_busy >= credits:
                    break
                slots_busy += 1
                credits_busy += 1
                open_pixels.append(sample.pixel)
                pixel_row[sample.pixel] = sample.row
            issued.append(sample)
            position += 1
        stages.insert(0, issued)

    # measure the rows after the first
    first_row_end = transfer_at[out_width - 1]
    cycles = transfer_at[-1] - first_row_end
    pixels = total_pixels - out_width
    return {
        "cycles": cycles,
        "pixels": pixels,
        "sustained_pct": 100.0 * TAPS * pixels / (lanes * cycles),
        "job_cycles": transfer_at[-1],
    }


# Offset fields

def smooth_field(width, height, stride, seed=1):
    out_width, out_height = output_size(width, height, stride)
    rng = random.Random(seed)
    terms = []
    for tap in range(TAPS):
        terms.append([(rng.uniform(0.5, 1.5), rng.uniform(0.0, 2 * math.pi)) for _ in range(4)])

    # dy = a0 sin(2 pi X / 48 + p0) + a1 cos(2 pi Y / 40 + p1)
    # dx = a2 cos(2 pi X / 56 + p2) + a3 sin(2 pi Y / 36 + p3)
    # X = s xo and Y = s yo in input pixels. Each tap draws its own amplitudes a
    # (0.5 to 1.5 pixels) and phases p (0 to 2 pi) from random.Random(1).
    field = []
    for yo in range(out_height):
        row = []
        for xo in range(out_width):
            x, y = stride * xo, stride * yo
            entries = []
            for tap in range(TAPS):
                (a0, p0), (a1, p1), (a2, p2), (a3, p3) = terms[tap]
                dy = a0 * math.sin(2 * math.pi * x / 48 + p0) + a1 * math.cos(2 * math.pi * y / 40 + p1)
                dx = a2 * math.cos(2 * math.pi * x / 56 + p2) + a3 * math.sin(2 * math.pi * y / 36 + p3)
                entries.append((round(16 * dy), round(16 * dx)))
            row.append(entries)
        field.append(row)
    return field


def dilation_field(width, height, stride):
    out_width, out_height = output_size(width, height, stride)
    entries = [(16 * 3 * (tap // 3 - 1) + 8, 16 * 3 * (tap % 3 - 1) + 8) for tap in range(TAPS)]
    return [[list(entries) for _ in range(out_width)] for _ in range(out_height)]


# Commands

FIGURE_WIDTH = 64
FIGURE_OUT_ROWS = 32


def run_figures():
    started = time.monotonic()
    cases = [
        ("smooth", "interleaved", "image", True, True),
        ("dilation-4", "interleaved", "image", True, True),
        ("dilation-4", "pixel by pixel", "image", False, True),
        ("dilation-4", "interleaved", "all", True, False),
        ("dilation-4", "pixel by pixel", "all", False, False),
    ]
    print("Generated by: python3 model/dds_model.py figures")
    print()
    print(f"sustained_pct at W = {FIGURE_WIDTH} over output rows 1 to {FIGURE_OUT_ROWS - 1}")
    print()
    header = f"{'field':<12}{'issue':<16}{'corners':<9}{'stride':>6}{'S=1':>8}{'S=2':>8}{'S=3':>8}"
    print(header)
    print("-" * len(header))
    for name, issue, corners, interleave, edges in cases:
        for stride in (1, 2):
            height = stride * (FIGURE_OUT_ROWS - 1) + 1
            if name == "smooth":
                offsets = smooth_field(FIGURE_WIDTH, height, stride)
            else:
                offsets = dilation_field(FIGURE_WIDTH, height, stride)
            figures = []
            for lanes in (1, 2, 3):
                print(f"running {name}, {issue}, {corners} corners, stride {stride}, S={lanes}", file=sys.stderr)
                result = simulate(FIGURE_WIDTH, height, stride, lanes, offsets, interleave, edges)
                figures.append(result["sustained_pct"])
            print(f"{name:<12}{issue:<16}{corners:<9}{stride:>6}" + "".join(f"{value:>8.1f}" for value in figures))
    print()
    print("corners: image drops corners outside the image, as the block does,")
    print("all lets every corner request its bank, as in the interior of a wide image")
    print(f"figures done in {time.monotonic() - started:.1f} s", file=sys.stderr)
    return 0


def flat_params(kernel_tap=None, kernel_value=1, bias=0, scale=1, shift=8):
    kernel = [[0] * CHANNELS for _ in range(TAPS)]
    for tap in range(TAPS):
        if kernel_tap is None or tap == kernel_tap:
            kernel[tap] = [kernel_value] * CHANNELS
    return Params(kernel, [bias] * CHANNELS, [scale] * CHANNELS, [shift] * CHANNELS)


def ramp_image(width, height, base=0):
    return [[[base + 10 * y + x + channel for channel in range(CHANNELS)]
             for x in range(width)] for y in range(height)]


def zero_offsets(width, height, stride):
    out_width, out_height = output_size(width, height, stride)
    return [[[(0, 0)] * TAPS for _ in range(out_width)] for _ in range(out_height)]


def selftest_cases():
    cases = []

    # grid point, centre tap only
    image = ramp_image(3, 3)
    params = flat_params(kernel_tap=4, kernel_value=3, shift=8)
    out = run_job(3, 3, 1, params, image, zero_offsets(3, 3, 1))
    cases.append(("grid point", out[1][1][0], 33))
    cases.append(("grid point, channel 7", out[1][1][7], 54))

    # half-way fraction rounds up
    image = ramp_image(4, 2)
    offsets = zero_offsets(4, 2, 1)
    offsets[1][1][4] = (0, 8)
    out = run_job(4, 2, 1, flat_params(kernel_tap=4), image, offsets)
    cases.append(("half pixel in x", out[1][1][0], 12))
    offsets[1][1][4] = (-8, 8)
    out = run_job(4, 2, 1, flat_params(kernel_tap=4), image, offsets)
    cases.append(("half pixel in both", out[1][1][0], 7))

    # clamp to 8 pixels
    image = ramp_image(12, 1)
    offsets = zero_offsets(12, 1, 1)
    offsets[0][1][4] = (0, 300)
    out = run_job(12, 1, 1, flat_params(kernel_tap=4), image, offsets)
    cases.append(("clamp positive", out[0][1][0], 9))
    offsets[0][1][4] = (0, -32768)
    offsets[0][10][4] = (0, -129)
    out = run_job(12, 1, 1, flat_params(kernel_tap=4), image, offsets)
    cases.append(("clamp to outside", out[0][1][0], 0))
    cases.append(("clamp negative", out[0][10][0], 2))

    # corners outside the image
    image = ramp_image(2, 2, base=40)
    out = run_job(2, 2, 1, flat_params(kernel_tap=0), image, zero_offsets(2, 2, 1))
    cases.append(("tap outside", out[0][0][0], 0))
    offsets = zero_offsets(2, 2, 1)
    offsets[0][0][4] = (-8, -8)
    out = run_job(2, 2, 1, flat_params(kernel_tap=4), image, offsets)
    cases.append(("three corners outside", out[0][0][0], 10))

    # saturation both ways
    image = ramp_image(1, 1)
    out = run_job(1, 1, 1, flat_params(bias=128 * 256), image, zero_offsets(1, 1, 1))
    cases.append(("saturate high", out[0][0][0], 127))
    out = run_job(1, 1, 1, flat_params(bias=-129 * 256), image, zero_offsets(1, 1, 1))
    cases.append(("saturate low", out[0][0][0], -128))
    out = run_job(1, 1, 1, flat_params(bias=-128 * 256), image, zero_offsets(1, 1, 1))
    cases.append(("at the low limit", out[0][0][0], -128))

    # rounding at shift 0 and 1
    cases.append(("shift 0", requantize(-5, 1, 0), -5))
    cases.append(("shift 1, +1.5", requantize(3, 1, 1), 2))
    cases.append(("shift 1, -1.5", requantize(-3, 1, 1), -1))
    cases.append(("shift 1, -2.5", requantize(-5, 1, 1), -2))
    cases.append(("shift 1, +0.5", requantize(1, 1, 1), 1))
    cases.append(("shift 1, -0.5", requantize(-1, 1, 1), 0))
    out = run_job(1, 1, 1, flat_params(bias=-3, shift=1), [[[0] * CHANNELS]], zero_offsets(1, 1, 1))
    cases.append(("job at shift 1", out[0][0][0], -1))

    # wrap of the 32-bit accumulator
    image = [[[1] * CHANNELS]]
    params = flat_params(kernel_tap=4, bias=(1 << 31) - 1, shift=24)
    out = run_job(1, 1, 1, params, image, zero_offsets(1, 1, 1))
    cases.append(("accumulator wrap", out[0][0][0], -128))

    # ReLU, on a single pixel from the bias alone
    def bias_only(bias, shift=8, relu=False):
        return run_job(1, 1, 1, flat_params(bias=bias, shift=shift), [[[0] * CHANNELS]],
                       zero_offsets(1, 1, 1), relu)[0][0][0]

    cases.append(("negative product rounds to 0", bias_only(-4, shift=3), 0))
    cases.append(("ReLU on a zero from -4", bias_only(-4, shift=3, relu=True), 0))
    cases.append(("ReLU off keeps -1", bias_only(-5, shift=3), -1))
    cases.append(("ReLU clears -1", bias_only(-5, shift=3, relu=True), 0))
    cases.append(("ReLU after saturating low", bias_only(-129 * 256, relu=True), 0))
    cases.append(("ReLU after saturating high", bias_only(128 * 256, relu=True), 127))
    image = ramp_image(3, 3)
    params = flat_params(kernel_tap=4, kernel_value=-3, bias=40 * 256, shift=8)
    out = run_job(3, 3, 1, params, image, zero_offsets(3, 3, 1), relu=True)
    cases.append(("ReLU per channel", out[1][1], [7, 4, 1, 0, 0, 0, 0, 0]))

    # arbiter
    def entry(reads, last=False):
        return Sample(0, 0, False, last, tuple(reads))

    cases.append(("shared word", arbitrate([entry([(0, 5)]), entry([(0, 5), (1, 5)])], 2), [0, 1]))
    cases.append(("bank collision", arbitrate([entry([(0, 5)]), entry([(0, 6)]), entry([(1, 6)])], 2), [0, 2]))
    cases.append(("lane limit", arbitrate([entry([(0, 1)]), entry([(1, 1)]), entry([(2, 1)])], 2), [0, 1]))
    window = [entry([(0, 1)]), entry([(0, 2)]), entry([(8, 0)], last=True), entry([(9, 0)])]
    cases.append(("last sample waits", arbitrate(window, 3), [0, 3]))
    window = [entry([(0, 1)]), entry([(0, 1)]), entry([(8, 0)], last=True)]
    cases.append(("last sample follows", arbitrate(window, 3), [0, 1, 2]))

    # dilation-4 pixel by pixel locks at one grant per cycle
    offsets = dilation_field(64, 5, 1)
    result = simulate(64, 5, 1, 2, offsets, interleave=False, edges=False)
    cases.append(("dilation-4 pixel by pixel, S=2", round(result["sustained_pct"], 1), 50.0))
    result = simulate(64, 5, 1, 2, offsets, interleave=True, edges=False)
    cases.append(("dilation-4 interleaved, S=2", round(result["sustained_pct"], 1), 100.0))

    # stream formats
    pixel = [1, -1, 2, -2, 127, -128, 0, 5]
    cases.append(("output beat", output_beat(pixel), 0x0500807FFE02FF01))
    cases.append(("output beat round trip", decode_output_beat(output_beat(pixel)), pixel))
    beats = activation_beats([[[channel + 1 for channel in range(CHANNELS)]] * 3], 3, 1)
    cases.append(("activation beats, odd width", (len(beats), beats[1] >> 64, beats[0] >> 64 & 0xFF), (2, 0, 1)))
    words = offset_words([[[(-1, 2)] * TAPS] * 3] * 2, 3, 2)
    cases.append(("offset words per row", len(words), 2 * offset_row_words(3)))
    cases.append(("offset entry", words[0] & 0xFFFFFFFF, 0xFFFF0002))
    cases.append(("offset padding", words[6] >> 96, 0))
    params = Params([[tap * 10 + channel - 40 for channel in range(CHANNELS)] for tap in range(TAPS)],
                    [-(1 << 31) + channel for channel in range(CHANNELS)],
                    [0xFFFF - channel for channel in range(CHANNELS)],
                    [63 - channel for channel in range(CHANNELS)])
    words = parameter_words(params)
    cases.append(("parameter round trip", decode_parameter_words(words), params))
    cases.append(("kernel tap 8", words[2] & 0xFF, (80 - 40) & 0xFF))
    cases.append(("shift of channel 1", words[2] >> 72 & 0xFF, 62))
    beats = parameter_beats(5, params)
    cases.append(("parameter beat tags", [tag for tag, _ in beats], [3, 1, 2, 1, 2, 1, 2, 1, 2]))
    cases.append(("parameter address", beats[0][1], 20))
    return cases


def run_selftest():
    started = time.monotonic()
    failures = 0
    for name, got, expected in selftest_cases():
        status = "ok" if got == expected else "FAIL"
        if got != expected:
            failures += 1
            print(f"{status:<5}{name}: got {got}, expected {expected}")
        else:
            print(f"{status:<5}{name}")
    print(f"selftest: {failures} failure(s), {time.monotonic() - started:.2f} s")
    return 1 if failures else 0


def main(argv):
    commands = {"figures": run_figures, "selftest": run_selftest}
    if len(argv) != 2 or argv[1] not in commands:
        print(f"usage: {argv[0]} figures|selftest", file=sys.stderr)
        return 2
    return commands[argv[1]]()


if __name__ == "__main__":
    sys.exit(main(sys.argv))
