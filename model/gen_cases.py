#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : cluster test cases from the reference model
# ============================================================================
"""Generate the cluster test cases in tests/cases/NAME/.

Usage::

    python3 model/gen_cases.py                  # every case into tests/cases
    python3 model/gen_cases.py small special    # named cases only
    python3 model/gen_cases.py --check          # compare with the files in tests/cases
    python3 model/gen_cases.py --out DIR --lanes 2

Each case folder holds mem.hex (the memory image, one 512-bit burst a line
from burst address 0), job.hex (sixteen 32-bit job words: TENSOR_BASE, A_BASE,
NUM_GROUPS, NUM_BLOCKS, TILE_MASK, NNZ_TOTAL, NNZ of tiles 0 to 5, A_ROWS,
then zeros), expect.hex (the A region after the job, A_ROWS bursts from
A_BASE), rowmap.hex (original slice of each A row, ffffffff for none) and a
README with the case's figures. A tile that the mask disables retires no
nonzero and its A rows keep the fill pattern. Every case is built from a
fixed seed, so the files are reproducible, and --check fails when any
committed file differs from a fresh run.
"""

import argparse
import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fparith import bf16_to_float, float_to_bf16  # noqa: E402
from mttkrp_model import (  # noqa: E402
    GROUP_ROWS, JOB_WORDS, RANK, TILE_ROWS, TILES,
    block_list, build_image, run_job, write_case,
)

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FILES = ("mem.hex", "job.hex", "expect.hex", "rowmap.hex", "README")


# ----------------------------------------------------------------------------
# Values
# ----------------------------------------------------------------------------
def bf16(value):
    bits = float_to_bf16(value)
    if bf16_to_float(bits) != value:
        raise ValueError(f"{value} is not exact in BF16")
    return bits


ONE = bf16(1.0)
MINUS_ONE = bf16(-1.0)
POS_ZERO = 0x0000
NEG_ZERO = 0x8000
POS_INF = 0x7F80
NEG_INF = 0xFF80
QUIET_NAN = 0x7FC0
BIG = bf16(2.0 ** 70)
SMALL = bf16(2.0 ** -70)
LARGEST = 0x7F7F
SMALLEST = 0x0080


def random_value(rng, spread):
    """Normal BF16 value of random sign with exponent within spread of 0."""
    return (rng.getrandbits(1) << 15) | ((127 + rng.randint(-spread, spread)) << 7) | rng.getrandbits(7)


def random_rows(rng, count, spread):
    return [[random_value(rng, spread) for _ in range(RANK)] for _ in range(count)]


# ----------------------------------------------------------------------------
# Tensor builders
# ----------------------------------------------------------------------------
def fibered_tensor(rng, shape, active_share, fibers_per_block, fiber_length, spread):
    """Active slices get a random number of fibers in every block."""
    nonzeros = []
    for i in range(shape[0]):
        if rng.random() >= active_share:
            continue
        for b_start, b_rows, c_start, c_rows in block_list(shape):
            fibers = min(rng.randint(*fibers_per_block), b_rows)
            for j in sorted(rng.sample(range(b_start, b_start + b_rows), fibers)):
                length = min(rng.randint(*fiber_length), c_rows)
                for k in sorted(rng.sample(range(c_start, c_start + c_rows), length)):
                    nonzeros.append((i, j, k, random_value(rng, spread)))
    return nonzeros


def exact_fill(rng, slices, block, count, fiber_length, spread, taken):
    """Exactly count nonzeros of one block over the given slices."""
    b_start, b_rows, c_start, c_rows = block
    nonzeros = []
    while len(nonzeros) < count:
        i = rng.choice(slices)
        j = rng.randrange(b_start, b_start + b_rows)
        length = min(rng.randint(*fiber_length), count - len(nonzeros))
        for k in rng.sample(range(c_start, c_start + c_rows), length):
            if (i, j, k) not in taken:
                taken.add((i, j, k))
                nonzeros.append((i, j, k, random_value(rng, spread)))
    return nonzeros


def tile_slices(tile, group=0, rows=range(TILE_ROWS)):
    """Original slice numbers of a tile's rows under the one-to-one row map."""
    return [group * GROUP_ROWS + tile * TILE_ROWS + row for row in rows]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def full_load_tensor(rng, groups=4, per_tile=440):
    """Groups of four blocks of long fibers, per_tile nonzeros a tile a block."""
    # Fibers of 16 to 24 nonzeros keep a tile's segment of a block near 4.4 B
    # a nonzero and 30 bursts, inside one CSF half, so the next segment is
    # fetched while the tile computes
    shape = (groups * GROUP_ROWS, 256, 256)
    taken = set()
    nonzeros = []
    for group in range(groups):
        for block in block_list(shape):
            for tile in range(TILES):
                nonzeros += exact_fill(rng, tile_slices(tile, group), block, per_tile, (16, 24), 3, taken)
    b_rows = random_rows(rng, shape[1], 3)
    c_rows = random_rows(rng, shape[2], 3)
    return shape, nonzeros, b_rows, c_rows


def case_full_load(rng):
    shape, nonzeros, b_rows, c_rows = full_load_tensor(rng)
    return "Sustained run: balanced layout, four groups of four blocks, all six tiles.", \
        build_image(shape, nonzeros, b_rows, c_rows)


def case_partial_load(rng):
    # Same tensor as full_load, so tiles 0 and 1 see exactly that case's work
    shape, nonzeros, b_rows, c_rows = full_load_tensor(rng)
    return "Partial load: the full_load image with only tiles 0 and 1 enabled.", \
        build_image(shape, nonzeros, b_rows, c_rows, tile_mask=0b000011, layout_mask=0b111111)


def case_group_change(rng):
    # Two groups at about 300 nonzeros a tile a block, below what the group
    # change needs in requests, so the loss at the change is recorded
    shape, nonzeros, b_rows, c_rows = full_load_tensor(rng, groups=2, per_tile=300)
    return "Group change: two groups of four blocks at about 300 nonzeros a tile a block.", \
        build_image(shape, nonzeros, b_rows, c_rows)


def small_blocks(rng, per_tile):
    # Eight blocks of long fibers with exactly per_tile nonzeros a tile each
    shape = (GROUP_ROWS, 256, 512)
    taken = set()
    nonzeros = []
    for block in block_list(shape):
        for tile in range(TILES):
            nonzeros += exact_fill(rng, tile_slices(tile), block, per_tile, (12, 20), 3, taken)
    return shape, nonzeros, random_rows(rng, shape[1], 3), random_rows(rng, shape[2], 3)


def case_small_blocks_90(rng):
    shape, nonzeros, b_rows, c_rows = small_blocks(rng, 90)
    return "Small blocks: eight blocks of long fibers, 90 nonzeros a tile each.", \
        build_image(shape, nonzeros, b_rows, c_rows, balance=False)


def case_small_blocks_140(rng):
    shape, nonzeros, b_rows, c_rows = small_blocks(rng, 140)
    return "Small blocks: eight blocks of long fibers, 140 nonzeros a tile each.", \
        build_image(shape, nonzeros, b_rows, c_rows, balance=False)


def case_small(rng):
    shape = (48, 128, 256)
    nonzeros = fibered_tensor(rng, shape, 0.3, (1, 1), (1, 3), 2)
    return "A few nonzeros per tile in one group of two blocks.", \
        build_image(shape, nonzeros, random_rows(rng, 128, 2), random_rows(rng, 256, 2))


def case_refill(rng):
    shape = (GROUP_ROWS, 512, 256)
    nonzeros = fibered_tensor(rng, shape, 0.04, (0, 2), (1, 3), 3)
    return "Eight blocks of a few nonzeros each, so factor refills overlap compute back to back.", \
        build_image(shape, nonzeros, random_rows(rng, 512, 3), random_rows(rng, 256, 3))


def case_apart_blocks(rng):
    # Row 90 + t of tile t is updated at the end of block 0, first in block 1
    # and alone in blocks 2 and 3, one nonzero each time, in both groups.
    shape = (2 * GROUP_ROWS, 256, 256)
    blocks = block_list(shape)
    nonzeros = []
    taken = set()
    for group in range(2):
        for tile in range(TILES):
            row = 90 + tile
            spanning = tile_slices(tile, group, [row])[0]
            before = tile_slices(tile, group, range(0, row))
            after = tile_slices(tile, group, range(row + 1, TILE_ROWS))
            for block, (b_start, b_rows, c_start, c_rows) in enumerate(blocks):
                j = b_start + rng.randrange(b_rows)
                k = c_start + rng.randrange(c_rows)
                taken.add((spanning, j, k))
                nonzeros.append((spanning, j, k, random_value(rng, 3)))
            nonzeros += exact_fill(rng, before, blocks[0], 12, (1, 4), 3, taken)
            nonzeros += exact_fill(rng, after, blocks[1], 12, (1, 4), 3, taken)
    return "One row per tile updated in consecutive blocks, two groups so a drain meets the next group.", \
        build_image(shape, nonzeros, random_rows(rng, 256, 3), random_rows(rng, 256, 3), balance=False)


def special_tensor():
    """Hand-made operands for the special values of the arithmetic."""
    rng = random.Random(5)
    shape = (GROUP_ROWS, 128, 256)
    c_special = [QUIET_NAN, POS_INF, NEG_INF, BIG, BIG | 0x8000, SMALL, SMALL | 0x8000, 0x0001,
                 0x8003, POS_ZERO, NEG_ZERO, LARGEST, SMALLEST, bf16(1.5), bf16(-3.0), bf16(2.0 ** -100)]
    b_special = [BIG, SMALL, MINUS_ONE, POS_ZERO, NEG_ZERO, POS_INF, 0xFF81, 0x0001,
                 bf16(1.5), 0x3F81, LARGEST, SMALLEST, bf16(2.0), bf16(0.5), bf16(-0.75), bf16(3.0)]
    ramp = [bf16(1.0 + r / 16) for r in range(RANK)]

    c_rows = random_rows(rng, shape[2], 3)
    c_rows[0] = [ONE] * RANK
    c_rows[1] = c_special
    c_rows[2] = [MINUS_ONE] * RANK
    c_rows[3] = ramp
    c_rows[4] = ramp
    c_rows[5] = [bf16(2.0 ** -24)] * RANK
    c_rows[6] = [LARGEST] * RANK
    c_rows[7] = [bf16(1.5 * 2.0 ** -126)] * RANK
    c_rows[8] = [bf16(-(2.0 ** -126))] * RANK
    c_rows[9] = [LARGEST] * RANK
    c_rows[10] = [bf16(2.0 ** -24)] * RANK
    c_rows[11] = [0x3F81] * RANK
    c_rows[12] = [bf16(2.0 ** -20)] * RANK
    c_rows[13] = [BIG] * RANK
    c_rows[14] = [QUIET_NAN] * RANK
    c_rows[15] = [POS_INF] * RANK
    c_rows[16] = [NEG_INF] * RANK
    c_rows[17] = [POS_ZERO] * RANK
    c_rows[18] = [bf16(2.0 ** 64)] * RANK
    c_rows[19] = [bf16(1.5 * 2.0 ** 64)] * RANK
    c_rows[128] = [ONE] * RANK
    c_rows[129] = [MINUS_ONE] * RANK
    c_rows[130] = c_special
    c_rows[131] = [POS_INF] * RANK
    c_rows[132] = [NEG_INF] * RANK
    c_rows[133] = [NEG_INF] * RANK

    b_rows = random_rows(rng, shape[1], 3)
    b_rows[0] = [ONE] * RANK
    b_rows[1] = [MINUS_ONE] * RANK
    b_rows[2] = b_special
    b_rows[3] = [bf16(1.5)] * RANK
    b_rows[4] = [0x3F81] * RANK
    b_rows[5] = [ONE] * RANK
    b_rows[6] = [ONE] * RANK
    b_rows[7] = [BIG] * RANK
    b_rows[8] = [POS_INF] * RANK

    # One slice per scenario: (B row, C row, value) of each nonzero
    scenarios = [
        [(0, 1, ONE)],                                 # special C elements pass through
        [(0, 1, BIG)],                                 # product overflow
        [(0, 1, SMALL)],                               # product underflow
        [(0, 1, 0x0005)],                              # subnormal value reads as zero
        [(0, 0, NEG_ZERO)],                            # negative zero result
        [(0, 0, NEG_ZERO), (0, 128, NEG_ZERO)],        # -0 plus -0 across blocks
        [(1, 3, ONE), (1, 4, MINUS_ONE)],              # fiber cancels to +0, times -1
        [(0, 3, bf16(2.0)), (1, 3, bf16(2.0))],        # fibers cancel in the slice
        [(0, 0, bf16(1.5)), (0, 129, bf16(1.5))],      # blocks cancel in the A row
        [(0, 1, ONE), (0, 130, MINUS_ONE)],            # inf minus inf across blocks
        [(0, 131, ONE), (0, 132, ONE)],                # inf minus inf in a fiber
        [(0, 6, ONE), (0, 9, ONE)],                    # sum overflow
        [(0, 7, ONE), (0, 8, ONE)],                    # sum underflow to +0
        [(0, 7, MINUS_ONE), (0, 8, MINUS_ONE)],        # sum underflow to -0
        [(0, 0, ONE), (0, 5, ONE), (0, 10, ONE)],      # fiber order: ties stay at 1.0
        [(0, 0, ONE), (5, 5, ONE), (6, 10, ONE)],      # slice order: ties stay at 1.0
        [(4, 11, 0x3F81), (4, 12, ONE)],               # FP32 by BF16 rounding
        [(2, 0, ONE)],                                 # special B elements pass through
        [(2, 0, BIG)],                                 # B overflow and exact scaling
        [(2, 7, ONE)],                                 # B scaling near the normal limit
    ]

    # Each class once in every tile, with the same value in all sixteen
    # elements so that every lane sees it
    every_lane = [
        [(0, 13, BIG)],                                # product overflow
        [(0, 14, ONE)],                                # NaN operand
        [(0, 15, ONE), (0, 16, ONE)],                  # inf minus inf in a fiber
        [(0, 15, ONE), (1, 15, ONE)],                  # inf minus inf in the slice
        [(0, 15, ONE), (0, 133, ONE)],                 # inf minus inf across blocks
        [(7, 13, ONE)],                                # level-2 overflow
        [(8, 0, ONE)],                                 # infinite B element
        [(8, 0, ONE), (8, 2, ONE)],                    # zero partial times infinity
        [(0, 0, POS_INF)],                             # infinite value
        [(0, 2, NEG_INF)],                             # negative infinite value
        [(0, 0, QUIET_NAN)],                           # NaN value
        [(0, 17, POS_INF)],                            # infinite value times zero
        [(0, 18, bf16(1.5 * 2.0 ** 64))],              # product exponent at 255, no carry
        [(0, 19, bf16(-1.5 * 2.0 ** 63))],             # product exponent at 255 after the carry
    ]
    scenarios += [scenario for scenario in every_lane for _ in range(TILES)]
    nonzeros = []
    for number, scenario in enumerate(scenarios):
        slice_index = (number % TILES) * TILE_ROWS + 7 * (number // TILES) + 3
        for j, k, value in scenario:
            nonzeros.append((slice_index, j, k, value))
    return shape, nonzeros, b_rows, c_rows


def case_special(rng):
    shape, nonzeros, b_rows, c_rows = special_tensor()
    return "Special values: NaN, infinities, overflow, underflow, subnormal inputs, signed zeros, cancellation.", \
        build_image(shape, nonzeros, b_rows, c_rows, balance=False)


def case_random_1(rng):
    # Dense enough that segments run past one 256-word CSF half
    shape = (rng.randint(600, GROUP_ROWS), rng.randint(60, 128), rng.randint(100, 250))
    nonzeros = fibered_tensor(rng, shape, rng.uniform(0.3, 0.6), (0, 4), (1, 8), 10)
    return "Random shape and density, one group, segments longer than a CSF half.", \
        build_image(shape, nonzeros, random_rows(rng, shape[1], 10), random_rows(rng, shape[2], 10),
                    base=rng.randrange(1, 200), gap=rng.randrange(0, 50))


def case_random_2(rng):
    shape = (rng.randint(GROUP_ROWS + 1, 2 * GROUP_ROWS), rng.randint(40, 260), rng.randint(130, 380))
    nonzeros = fibered_tensor(rng, shape, rng.uniform(0.05, 0.2), (0, 2), (1, 4), 20)
    return "Random shape and density, two groups, A region below the tensor.", \
        build_image(shape, nonzeros, random_rows(rng, shape[1], 20), random_rows(rng, shape[2], 20),
                    base=rng.randrange(1, 100), gap=rng.randrange(1, 30), a_first=True)


def case_unbalanced(rng):
    # 100 nonzeros a tile in every block, 300 in tile 0 in blocks 1 and 3
    shape = (GROUP_ROWS, 256, 256)
    taken = set()
    nonzeros = []
    for block_index, block in enumerate(block_list(shape)):
        for tile in range(TILES):
            count = 300 if tile == 0 and block_index % 2 else 100
            nonzeros += exact_fill(rng, tile_slices(tile), block, count, (2, 8), 3, taken)
    return "Unbalanced: tile 0 holds three times the nonzeros of the others in odd blocks.", \
        build_image(shape, nonzeros, random_rows(rng, 256, 3), random_rows(rng, 256, 3), balance=False)


def case_low_density(rng):
    # One fiber with one nonzero per slice in each block: 12 bytes a nonzero,
    # 128 lone nonzeros a tile a block in segments of 24 bursts. Blocks of 12 B
    # and 12 C row pairs keep each refill within the block's request slots.
    shape = (GROUP_ROWS, 96, 96)
    nonzeros = []
    for i in range(shape[0]):
        for b_start, b_rows, c_start, c_rows in block_list(shape, 24):
            nonzeros.append((i, b_start + rng.randrange(b_rows), c_start + rng.randrange(c_rows),
                             random_value(rng, 3)))
    return "Low density: one group of 16 blocks, every slice holds one fiber of one nonzero in each " \
        "block. Lone nonzeros hold the tile rate in segments of at least 19 bursts at 162 cycles.", \
        build_image(shape, nonzeros, random_rows(rng, shape[1], 3), random_rows(rng, shape[2], 3),
                    block_rows=24)


def case_empty_slices(rng):
    shape = (2 * GROUP_ROWS, 256, 256)
    blocks = block_list(shape)
    taken = set()
    nonzeros = []

    # Group 0 uses even rows 2 to 62 of tiles 0 to 4, and tile 2 skips block 1
    for tile in range(5):
        rows = tile_slices(tile, 0, range(2, 64, 2))
        for index, block in enumerate(blocks):
            if tile == 2 and index == 1:
                continue
            nonzeros += exact_fill(rng, rows, block, 20, (1, 4), 3, taken)

    # Group 1 uses odd rows, so every row touched in group 0 must drain as zeros
    # here; block 2 is empty in every tile
    for tile in range(TILES):
        rows = tile_slices(tile, 1, range(3, 64, 2))
        for index, block in enumerate(blocks):
            if index != 2:
                nonzeros += exact_fill(rng, rows, block, 16, (1, 4), 3, taken)

    # Row 0 of every tile in both groups starts in block 3, so tile 5 of
    # group 0 has empty segments until then
    b_start, b_rows, c_start, c_rows = blocks[3]
    for group in range(2):
        for tile in range(TILES):
            slice_index = tile_slices(tile, group, [0])[0]
            for k in (c_start + 1, c_start + 77):
                nonzeros.append((slice_index, b_start + 5, k, random_value(rng, 3)))
    return "Empty rows and segments: untouched rows drain as zeros, row 0 first updated in block 3.", \
        build_image(shape, nonzeros, random_rows(rng, 256, 3), random_rows(rng, 256, 3), balance=False)


def long_segment(rng, tile, group, block, taken):
    """Exactly 513 records, so the last real word is the first of a second CSF half.

    127 slices of one fiber and 66 slices of a second one, each fiber one
    nonzero: 127 + 193 + 193 = 513 records. Word 256 then holds the last
    nonzero and a pad record.
    """
    b_start, b_rows, c_start, c_rows = block
    nonzeros = []
    for row in range(127):
        slice_index = tile_slices(tile, group, [row])[0]
        fibers = 2 if row < 66 else 1
        for j in rng.sample(range(b_start, b_start + b_rows), fibers):
            k = c_start + rng.randrange(c_rows)
            taken.add((slice_index, j, k))
            nonzeros.append((slice_index, j, k, random_value(rng, 3)))
    return nonzeros


def case_odd_blocks(rng):
    # Three blocks a group, so the CSF half of a group end alternates between
    # groups. In group 0, blocks 0 and 2 fill two halves each and block 2
    # ends in the first word of half 0, after a prefetch of that half. The
    # last block of groups 1 and 2 is one slice and one fiber of three and
    # one nonzeros, so its first pad record is in the third or second word of
    # a prefetched half.
    shape = (3 * GROUP_ROWS, 384, 128)
    blocks = block_list(shape)
    taken = set()
    nonzeros = []
    for tile in range(TILES):
        for group in range(3):
            for index, block in enumerate(blocks):
                if group == 0 and index != 1:
                    nonzeros += long_segment(rng, tile, group, block, taken)
                elif index == 2:
                    b_start, b_rows, c_start, c_rows = block
                    slice_index = tile_slices(tile, group, [5 + tile])[0]
                    j = b_start + rng.randrange(b_rows)
                    for k in sorted(rng.sample(range(c_start, c_start + c_rows), 3 if group == 1 else 1)):
                        nonzeros.append((slice_index, j, k, random_value(rng, 3)))
                else:
                    rows = tile_slices(tile, group, range(3 * index, 128, 7))
                    nonzeros += exact_fill(rng, rows, block, 6 + 2 * tile, (1, 3), 3, taken)
    return "Three blocks in each of three groups, group ends in either CSF half, segments across halves.", \
        build_image(shape, nonzeros, random_rows(rng, 384, 3), random_rows(rng, 128, 3), balance=False)


def case_refill_tail(rng):
    # Blocks of 64 and 1 row pairs in both orders, so the tail of a refill
    # brings one beat a cycle to one set while the lanes read the other half.
    # Blocks 4 to 6 hold one B row pair and 64 C row pairs.
    shape = (GROUP_ROWS, 130, 386)
    nonzeros = fibered_tensor(rng, shape, 0.5, (1, 3), (1, 4), 3)
    return "Unequal C and B row pairs: refill tails to one set while the lanes read, bank stalls expected.", \
        build_image(shape, nonzeros, random_rows(rng, 130, 3), random_rows(rng, 386, 3))


def case_drain_overlap(rng):
    # Group 0 ends with a block over rows 0, 126 and 127 of every tile, row
    # 127 last, so the last update of row 127 is in the block's last slot.
    # Group 1 opens with a block of row 127 alone, then rows 0 and 126, so a
    # drain read, the last update and the next group's first update meet on
    # one row.
    shape = (2 * GROUP_ROWS, 128, 256)
    blocks = block_list(shape)
    taken = set()
    nonzeros = []
    for tile in range(TILES):
        group_0 = tile_slices(tile, 0)
        nonzeros += exact_fill(rng, group_0, blocks[0], 280, (2, 8), 3, taken)
        middle = tile_slices(tile, 0, range(1, 126))
        nonzeros += exact_fill(rng, middle, blocks[1], 260, (2, 8), 3, taken)
        for row, count in ((0, 6), (126, 6), (127, 8)):
            nonzeros += exact_fill(rng, tile_slices(tile, 0, [row]), blocks[1], count, (2, 4), 3, taken)
        nonzeros += exact_fill(rng, tile_slices(tile, 1, [127]), blocks[0], 4 + tile, (1, 3), 3, taken)
        nonzeros += exact_fill(rng, tile_slices(tile, 1, [0, 126]), blocks[1], 12, (1, 4), 3, taken)
        nonzeros += exact_fill(rng, tile_slices(tile, 1, range(1, 126, 5)), blocks[1], 60, (1, 4), 3, taken)
    return "Drain overlap: the last row of group 0 is updated again first in group 1.", \
        build_image(shape, nonzeros, random_rows(rng, 128, 3), random_rows(rng, 256, 3), balance=False)


def case_short_slice(rng):
    # Tile 0 alone. The last block of each group has slices of eight nonzeros
    # in rows 0 to 39, then slices of one and two nonzeros, so the drain
    # catches up with the walker and a row's last write lands just before the
    # next row is final. Rows 0 to 63 are updated in the last block only.
    shape = (2 * GROUP_ROWS, 128, 256)
    blocks = block_list(shape)
    taken = set()
    nonzeros = []
    for group in range(2):
        nonzeros += exact_fill(rng, tile_slices(0, group, range(64, 128, 3)), blocks[0], 90, (2, 6), 3, taken)
        for row in range(128):
            count = 8 if row < 40 else 1 + row % 2
            nonzeros += exact_fill(rng, tile_slices(0, group, [row]), blocks[1], count, (count, count), 3, taken)
    return "Short slices: tile 0 alone, slices of one and two nonzeros behind slices of eight.", \
        build_image(shape, nonzeros, random_rows(rng, 128, 3), random_rows(rng, 256, 3), tile_mask=0b000001,
                    balance=False)


def case_heavy_slice(rng):
    # The last block of each group holds only row 120 of every tile, with 390
    # nonzeros, so rows 0 to 119 are final from the block's start
    shape = (2 * GROUP_ROWS, 128, 256)
    blocks = block_list(shape)
    taken = set()
    nonzeros = []
    for group in range(2):
        for tile in range(TILES):
            nonzeros += exact_fill(rng, tile_slices(tile, group), blocks[0], 390, (8, 16), 3, taken)
            nonzeros += exact_fill(rng, tile_slices(tile, group, [120]), blocks[1], 390, (8, 16), 3, taken)
    return "Heavy slice: the last block of a group holds one slice of 390 nonzeros in every tile.", \
        build_image(shape, nonzeros, random_rows(rng, 128, 3), random_rows(rng, 256, 3), balance=False)


def case_many_groups(rng):
    # 24 groups of one block, 40 to 120 nonzeros a tile in each, over all 128
    # rows of the tile, so the next group reaches rows that the drain has not
    # taken yet
    groups = 24
    shape = (groups * GROUP_ROWS, 128, 128)
    block = block_list(shape)[0]
    taken = set()
    nonzeros = []
    for group in range(groups):
        count = rng.randint(40, 120)
        for tile in range(TILES):
            nonzeros += exact_fill(rng, tile_slices(tile, group), block, count, (1, 4), 3, taken)
    return "Many groups: 24 one-block groups of 40 to 120 nonzeros a tile.", \
        build_image(shape, nonzeros, random_rows(rng, 128, 3), random_rows(rng, 128, 3), balance=False)


def case_stream_burst(rng):
    # Tile 0 alone, with factor blocks of one B and eight C row pairs, so
    # that after the first refills only its tensor reads are in flight
    shape = (GROUP_ROWS, 2, 16)
    nonzeros = []
    for row in range(TILE_ROWS):
        for j in range(2):
            for k in sorted(rng.sample(range(16), 4)):
                nonzeros.append((row, j, k, random_value(rng, 3)))
    return "Stream burst: tile 0 alone reads one long segment at its tensor rate.", \
        build_image(shape, nonzeros, random_rows(rng, 2, 3), random_rows(rng, 16, 3),
                    tile_mask=0b000001, balance=False)


def case_final_delay(rng):
    # Every tile ends group 0 with slices 125 (700 - 20 t nonzeros), 126 (24)
    # and 127 (7), so the drain has caught up with the walker when row 127
    # is passed at the segment end. The segment spans two CSF halves, because
    # a half holds too few nonzeros to cover the drain of rows 0 to 124. The
    # tiles end group 0 80 cycles apart, so the channel is quiet while each
    # drains its last rows. Group 1 opens with a block of row 127 alone,
    # one nonzero, whose update waits for the drain of row 127.
    shape = (2 * GROUP_ROWS, 128, 256)
    blocks = block_list(shape)
    taken = set()
    nonzeros = []
    for tile in range(TILES):
        nonzeros += exact_fill(rng, tile_slices(tile, 0, range(125)), blocks[0], 40, (1, 4), 3, taken)
        nonzeros += exact_fill(rng, tile_slices(tile, 0, [125]), blocks[1], 700 - 20 * tile, (96, 128), 3, taken)
        nonzeros += exact_fill(rng, tile_slices(tile, 0, [126]), blocks[1], 24, (12, 12), 3, taken)
        nonzeros += exact_fill(rng, tile_slices(tile, 0, [127]), blocks[1], 7, (7, 7), 3, taken)
        nonzeros += exact_fill(rng, tile_slices(tile, 1, [127]), blocks[0], 1, (1, 1), 3, taken)
        nonzeros += exact_fill(rng, tile_slices(tile, 1, range(127)), blocks[1], 40, (1, 4), 3, taken)
    return "Final delay: the drain waits at row 127, passed at the end of group 0, while group 1 updates it at once.", \
        build_image(shape, nonzeros, random_rows(rng, 128, 3), random_rows(rng, 256, 3), balance=False)


def case_drain_behind_tensor(rng):
    # The last block of group 0 holds only slice 127 of every tile, so rows 0
    # to 126 are final from its start and drain while each tile reads its
    # segment of group 1's first block at one read in 12 cycles and the top
    # reads that block's refill. The reads go first, so finished rows wait in
    # the row buffers.
    shape = (2 * GROUP_ROWS, 128, 256)
    blocks = block_list(shape)
    taken = set()
    nonzeros = []
    for tile in range(TILES):
        nonzeros += exact_fill(rng, tile_slices(tile, 0, range(127)), blocks[0], 300, (8, 16), 3, taken)
        nonzeros += exact_fill(rng, tile_slices(tile, 0, [127]), blocks[1], 480, (96, 128), 3, taken)
        nonzeros += exact_fill(rng, tile_slices(tile, 1), blocks[0], 440, (16, 24), 3, taken)
        nonzeros += exact_fill(rng, tile_slices(tile, 1), blocks[1], 40, (1, 4), 3, taken)
    return "Drain behind tensor reads: rows 0 to 126 drain while every tile reads its next segment.", \
        build_image(shape, nonzeros, random_rows(rng, 128, 3), random_rows(rng, 256, 3), balance=False)
def spread_slices(rng, count):
    """count local rows drawn one from each of count equal parts of the tile's rows."""
    return [rng.randrange(TILE_ROWS * part // count, TILE_ROWS * (part + 1) // count) for part in range(count)]


def spread_load_tensor(rng, groups=4, per_tile=440):
    """Full-load blocks whose slices are spread evenly over the tile's rows.

    Every tile gets exactly per_tile nonzeros a block in 18 to 22 slices of
    one or two fibers each, drawn afresh in every block.
    """
    shape = (groups * GROUP_ROWS, 256, 256)
    nonzeros = []
    for group in range(groups):
        for b_start, b_rows, c_start, c_rows in block_list(shape):
            for tile in range(TILES):
                rows = spread_slices(rng, rng.randint(18, 22))
                fibers = [(row, j) for row in rows
                          for j in sorted(rng.sample(range(b_start, b_start + b_rows), rng.randint(1, 2)))]
                weights = [rng.uniform(0.5, 1.5) for _ in fibers]
                lengths = [int(per_tile * weight / sum(weights)) for weight in weights]
                for index in rng.sample(range(len(fibers)), per_tile - sum(lengths)):
                    lengths[index] += 1
                for (row, j), length in zip(fibers, lengths):
                    slice_index = tile_slices(tile, group, [row])[0]
                    for k in sorted(rng.sample(range(c_start, c_start + c_rows), length)):
                        nonzeros.append((slice_index, j, k, random_value(rng, 3)))
    return shape, nonzeros, random_rows(rng, shape[1], 3), random_rows(rng, shape[2], 3)


def case_spread_load(rng):
    shape, nonzeros, b_rows, c_rows = spread_load_tensor(rng)
    image = build_image(shape, nonzeros, b_rows, c_rows, balance=False)
    lengths = [length for header in image.headers() for _, length in header.segments]
    if min(lengths) < 30 or max(lengths) > 32:
        raise ValueError(f"segments of {min(lengths)} to {max(lengths)} bursts, 30 to 32 wanted")
    return "Spread load: four groups of four blocks, 440 nonzeros a tile a block in 18 to 22 slices " \
        "spread evenly over the tile's rows, one or two fibers each.", image


def case_late_first_retire(rng):
    # Tile 0 alone, with a segment of pads in group 0 and one nonzero in row
    # 127 of group 1, whose update waits for the drain of group 0
    shape = (2 * GROUP_ROWS, 2, 2)
    nonzeros = [(tile_slices(0, 1, [127])[0], rng.randrange(2), rng.randrange(2), random_value(rng, 3))]
    return "Late first retire: tile 0 alone, pads in group 0 and one nonzero in row 127 of group 1.", \
        build_image(shape, nonzeros, random_rows(rng, 2, 3), random_rows(rng, 2, 3), tile_mask=0b000001,
                    balance=False)


def case_low_density_groups(rng):
    # The low_density records over two groups of four blocks, so that a group
    # changes while every slot of the last block ends a slice
    shape = (2 * GROUP_ROWS, 48, 48)
    nonzeros = []
    for i in range(shape[0]):
        for b_start, b_rows, c_start, c_rows in block_list(shape, 24):
            nonzeros.append((i, b_start + rng.randrange(b_rows), c_start + rng.randrange(c_rows),
                             random_value(rng, 3)))
    return "Low density over a group change: two groups of four blocks of lone nonzeros, 128 a tile " \
        "a block in segments of 24 bursts.", \
        build_image(shape, nonzeros, random_rows(rng, shape[1], 3), random_rows(rng, shape[2], 3),
                    block_rows=24)


CASES = {
    "full_load": (1, case_full_load),
    "partial_load": (1, case_partial_load),
    "idle": (2, None),
    "small": (3, case_small),
    "refill": (4, case_refill),
    "apart_blocks": (5, case_apart_blocks),
    "special": (6, case_special),
    "random_1": (7, case_random_1),
    "random_2": (8, case_random_2),
    "random_3": (203, case_random_1),
    "unbalanced": (9, case_unbalanced),
    "low_density": (10, case_low_density),
    "empty_slices": (11, case_empty_slices),
    "odd_blocks": (12, case_odd_blocks),
    "refill_tail": (13, case_refill_tail),
    "drain_overlap": (14, case_drain_overlap),
    "many_groups": (15, case_many_groups),
    "stream_burst": (16, case_stream_burst),
    "group_change": (17, case_group_change),
    "short_slice": (18, case_short_slice),
    "heavy_slice": (19, case_heavy_slice),
    "small_blocks_90": (20, case_small_blocks_90),
    "small_blocks_140": (21, case_small_blocks_140),
    "final_delay": (31, case_final_delay),
    "drain_behind_tensor": (32, case_drain_behind_tensor),
    "low_density_groups": (22, case_low_density_groups),
    "spread_load_1": (102, case_spread_load),
    "spread_load_2": (109, case_spread_load),
    "late_first_retire": (33, case_late_first_retire),
}


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def header_lines(name, seed):
    return [f"Generated by model/gen_cases.py (case {name}, seed {seed}); do not edit."]


def ideal_cycles(job, lanes):
    return " ".join(str(count * (RANK // lanes)) for count in job.tile_nonzeros)


def generate(name, folder, lanes):
    seed, builder = CASES[name]
    if builder is None:
        # No job: a small zero image, an all-zero job and no A region
        lines = header_lines(name, seed) + [
            "Idle: no job is started, so only ring traffic runs.",
            "groups 0, blocks 0, tile mask 0x00, image 16 bursts, A rows 0",
        ]
        write_case(folder, [0] * 16, [0] * JOB_WORDS, [], [], lines)
        return f"{name:<13} no job, image 16 bursts"

    description, image = builder(random.Random(seed))
    result = run_job(image.memory, image.job, lanes=lanes)
    if result.tile_nonzeros != image.job.tile_nonzeros:
        raise RuntimeError(f"{name}: model retired {result.tile_nonzeros}, layout holds {image.job.tile_nonzeros}")

    job = image.job
    beats = image.read_beats()
    per_nonzero = beats / job.nonzeros if job.nonzeros else 0.0
    per_tile = " ".join(f"{count}" for count in job.tile_nonzeros)
    traffic = 32.0 * (beats + image.write_beats()) / job.nonzeros if job.nonzeros else 0.0
    bound = 32000.0 / traffic if traffic else 0.0
    lengths = [length for header in image.headers() for _, length in header.segments]
    lines = header_lines(name, seed) + [
        description,
        f"shape {image.shape[0]} x {image.shape[1]} x {image.shape[2]}, nonzeros {job.nonzeros}, "
        f"groups {job.num_groups}, blocks {job.num_blocks}, tile mask 0x{job.tile_mask:02x}",
        f"nonzeros per tile {per_tile}",
        f"channel read beats {beats} ({per_nonzero:.3f} per nonzero), write beats {image.write_beats()}",
        f"channel traffic over the job {traffic:.1f} B a nonzero, 32,000 / B = {bound:.0f} nonzeros a kcycle",
        f"block balance {image.balance():.3f}",
        f"ideal tile cycles at LANES = 4: {ideal_cycles(job, 4)}, at LANES = 2: {ideal_cycles(job, 2)}",
        f"segments of {min(lengths)} to {max(lengths)} bursts",
        f"TENSOR_BASE {job.tensor_base}, A_BASE {job.a_base}, A rows {job.a_rows}, image {image.bursts} bursts",
    ]
    write_case(folder, image.memory, job.words(), result.a_rows, image.rowmap, lines)
    return (f"{name:<13} nonzeros/tile {per_tile:<28} blocks {job.num_blocks:<2} groups {job.num_groups} "
            f"beats/nonzero {per_nonzero:.3f}  balance {image.balance():.3f}  image {image.bursts}")


def main():
    parser = argparse.ArgumentParser(description="Generate the cluster test cases.")
    parser.add_argument("names", nargs="*", help="cases to generate (default: all)")
    parser.add_argument("--out", default=CASES_DIR, help="folder that receives one folder per case")
    parser.add_argument("--lanes", type=int, default=4, help="LANES of the modelled tile (results do not depend on it)")
    parser.add_argument("--check", action="store_true", help="compare a fresh run with the files in --out")
    args = parser.parse_args()

    names = args.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case: {' '.join(unknown)}")

    if not args.check:
        for name in names:
            print(generate(name, os.path.join(args.out, name), args.lanes))
        return 0

    stale = []
    with tempfile.TemporaryDirectory() as scratch:
        for name in names:
            print(generate(name, os.path.join(scratch, name), args.lanes))
            for file_name in FILES:
                committed = os.path.join(args.out, name, file_name)
                fresh = os.path.join(scratch, name, file_name)
                if not os.path.exists(committed) or not filecmp.cmp(committed, fresh, shallow=False):
                    stale.append(f"{name}/{file_name}")
    if stale:
        print("FAIL: out of date: " + " ".join(stale))
        return 1
    print("PASS: every case matches the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
