# ============================================================================
# test_model.py : self-test of the reference model and layout
# ============================================================================
import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from fparith import bf16_to_float, float_to_fp32, fp32_to_float  # noqa: E402
from mttkrp_model import (  # noqa: E402
    GROUP_ROWS, NO_SLICE, RANK, RECORD_BYTES, RECORDS_PER_BURST, TILE_ROWS, TILES,
    Header, Job, LayoutError, build_image, decode_tensor, fiber_record, fill_row, nonzero_record,
    read_hex, run_job, segment_record_count, slice_record, unpack_words, walk_segment,
)

# NumPy comes after the model, which limits its thread count first
import numpy as np  # noqa: E402

ONE = gen_cases.ONE
MINUS_ONE = gen_cases.MINUS_ONE
QNAN32 = 0x7FC00000
POS_INF32 = 0x7F800000
NEG_INF32 = 0xFF800000
NEG_ZERO32 = 0x80000000


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def fp32(value):
    return float_to_fp32(value)


def rows_by_slice(image, result):
    return [unpack_words(row, 32, RANK) for row in image.unmap(result.a_rows)]


def run(shape, nonzeros, b_rows, c_rows, **options):
    image = build_image(shape, nonzeros, b_rows, c_rows, **options)
    return image, run_job(image.memory, image.job)


def constant_rows(count, value):
    return [[value] * RANK for _ in range(count)]


def random_tensor(seed, shape, share=0.3, spread=4):
    rng = random.Random(seed)
    nonzeros = gen_cases.fibered_tensor(rng, shape, share, (0, 3), (1, 6), spread)
    return (nonzeros, gen_cases.random_rows(rng, shape[1], spread),
            gen_cases.random_rows(rng, shape[2], spread))


def dense_reference(shape, nonzeros, b_rows, c_rows):
    """A and the sum of absolute terms per element, in float64."""
    b = np.array([[bf16_to_float(x) for x in row] for row in b_rows])
    c = np.array([[bf16_to_float(x) for x in row] for row in c_rows])
    exact = np.zeros((shape[0], RANK))
    magnitude = np.zeros((shape[0], RANK))
    for i, j, k, value in nonzeros:
        term = bf16_to_float(value) * b[j] * c[k]
        exact[i] += term
        magnitude[i] += np.abs(term)
    return exact, magnitude


# ----------------------------------------------------------------------------
# Dense cross-check
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("seed, shape, balance", [
    (11, (700, 200, 300), True),
    (12, (1400, 256, 130), True),
    (13, (500, 90, 200), False),
])
def test_dense_cross_check(seed, shape, balance):
    nonzeros, b_rows, c_rows = random_tensor(seed, shape)
    image, result = run(shape, nonzeros, b_rows, c_rows, balance=balance)
    exact, magnitude = dense_reference(shape, nonzeros, b_rows, c_rows)
    model = np.array([[fp32_to_float(word) for word in row] for row in rows_by_slice(image, result)])

    # FP32 sums of a few dozen terms stay well within 64 ulp of the magnitude
    tolerance = 64 * 2.0 ** -24 * magnitude
    error = np.abs(model - exact)
    worst = np.unravel_index(np.argmax(error - tolerance), error.shape)
    assert np.all(error <= tolerance), f"slice {worst[0]} element {worst[1]}: {model[worst]} vs {exact[worst]}"


# ----------------------------------------------------------------------------
# Exact hand cases
# ----------------------------------------------------------------------------
def test_single_nonzero_exact():
    shape = (4, 3, 5)
    ramp = [gen_cases.bf16(1.0 + r / 16) for r in range(RANK)]
    c_rows = constant_rows(5, ONE)
    c_rows[4] = ramp
    b_rows = constant_rows(3, gen_cases.bf16(1.5))
    image, result = run(shape, [(2, 1, 4, gen_cases.bf16(2.0))], b_rows, c_rows, balance=False)
    rows = rows_by_slice(image, result)
    assert rows[2] == [fp32(3.0 * (1.0 + r / 16)) for r in range(RANK)]
    assert rows[0] == rows[1] == rows[3] == [0] * RANK


def test_fiber_order():
    # 1 + 2^-24 ties to 1 twice in record order; the other order gives 1 + 2^-23
    shape = (1, 1, 3)
    c_rows = [[ONE] * RANK, [gen_cases.bf16(2.0 ** -24)] * RANK, [gen_cases.bf16(2.0 ** -24)] * RANK]
    nonzeros = [(0, 0, 0, ONE), (0, 0, 1, ONE), (0, 0, 2, ONE)]
    image, result = run(shape, nonzeros, constant_rows(1, ONE), c_rows, balance=False)
    assert rows_by_slice(image, result)[0] == [0x3F800000] * RANK


def test_slice_order():
    shape = (1, 3, 3)
    c_rows = [[ONE] * RANK, [gen_cases.bf16(2.0 ** -24)] * RANK, [gen_cases.bf16(2.0 ** -24)] * RANK]
    nonzeros = [(0, 0, 0, ONE), (0, 1, 1, ONE), (0, 2, 2, ONE)]
    image, result = run(shape, nonzeros, constant_rows(3, ONE), c_rows, balance=False)
    assert rows_by_slice(image, result)[0] == [0x3F800000] * RANK


def test_block_order():
    # Three blocks along C: 1.0, then 2^-24 twice, added A first
    shape = (1, 1, 384)
    c_rows = constant_rows(384, gen_cases.bf16(2.0 ** -24))
    c_rows[0] = [ONE] * RANK
    nonzeros = [(0, 0, 0, ONE), (0, 0, 128, ONE), (0, 0, 256, ONE)]
    image, result = run(shape, nonzeros, constant_rows(1, ONE), c_rows, balance=False)
    assert image.job.num_blocks == 3
    assert rows_by_slice(image, result)[0] == [0x3F800000] * RANK


SPECIAL_EXPECTED = {
    # scenario: expected A row (special C elements, B = 1)
    0: [QNAN32, POS_INF32, NEG_INF32, fp32(2.0 ** 70), fp32(-(2.0 ** 70)), fp32(2.0 ** -70),
        fp32(-(2.0 ** -70)), 0, NEG_ZERO32, 0, NEG_ZERO32, 0x7F7F0000, 0x00800000,
        fp32(1.5), fp32(-3.0), fp32(2.0 ** -100)],
    # times 2^70: overflow to infinity, 2^-70 scales to 1
    1: [QNAN32, POS_INF32, NEG_INF32, POS_INF32, NEG_INF32, fp32(1.0), fp32(-1.0), 0, NEG_ZERO32,
        0, NEG_ZERO32, POS_INF32, fp32(2.0 ** -56), fp32(1.5 * 2.0 ** 70), fp32(-3.0 * 2.0 ** 70),
        fp32(2.0 ** -30)],
    # times 2^-70: underflow flushes to zero of the product's sign
    2: [QNAN32, POS_INF32, NEG_INF32, fp32(1.0), fp32(-1.0), 0, NEG_ZERO32, 0, NEG_ZERO32,
        0, NEG_ZERO32, fp32(fp32_to_float(0x7F7F0000) * 2.0 ** -70),
        0, fp32(1.5 * 2.0 ** -70), fp32(-3.0 * 2.0 ** -70), 0],
    # subnormal value reads as +0
    3: [QNAN32, QNAN32, QNAN32, 0, NEG_ZERO32, 0, NEG_ZERO32, 0, NEG_ZERO32, 0, NEG_ZERO32,
        0, 0, 0, NEG_ZERO32, 0],
    4: [NEG_ZERO32] * RANK,
    5: [NEG_ZERO32] * RANK,
    6: [NEG_ZERO32] * RANK,
    7: [0] * RANK,
    8: [0] * RANK,
    9: [QNAN32, QNAN32, QNAN32, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0],
    10: [QNAN32] * RANK,
    11: [POS_INF32] * RANK,
    12: [0] * RANK,
    13: [NEG_ZERO32] * RANK,
    14: [0x3F800000] * RANK,
    15: [0x3F800000] * RANK,
}

# Classes repeated in every tile, all sixteen elements alike
EVERY_LANE_EXPECTED = [POS_INF32, QNAN32, QNAN32, QNAN32, QNAN32, POS_INF32, POS_INF32, QNAN32,
                       POS_INF32, POS_INF32, QNAN32, QNAN32, POS_INF32, NEG_INF32]
SPECIAL_SCENARIOS = 20 + TILES * len(EVERY_LANE_EXPECTED)


def special_rows():
    shape, nonzeros, b_rows, c_rows = gen_cases.special_tensor()
    image, result = run(shape, nonzeros, b_rows, c_rows, balance=False)
    rows = rows_by_slice(image, result)
    return [rows[(n % TILES) * TILE_ROWS + 7 * (n // TILES) + 3] for n in range(SPECIAL_SCENARIOS)]


def test_special_values_exact():
    rows = special_rows()
    for scenario, expected in SPECIAL_EXPECTED.items():
        assert rows[scenario] == expected, f"scenario {scenario}: " + " ".join(f"{w:08x}" for w in rows[scenario])


def test_special_classes_reach_every_lane_of_every_tile():
    rows = special_rows()
    for index, word in enumerate(EVERY_LANE_EXPECTED):
        scenarios = range(20 + TILES * index, 20 + TILES * (index + 1))
        assert {scenario % TILES for scenario in scenarios} == set(range(TILES))
        for scenario in scenarios:
            assert rows[scenario] == [word] * RANK, f"scenario {scenario}"


def test_special_case_covers_every_class():
    words = {word for row in special_rows() for word in row}
    for word in (QNAN32, POS_INF32, NEG_INF32, 0, NEG_ZERO32, 0x7F7F0000, 0x00800000):
        assert word in words, f"{word:08x} missing from the special case"


def test_untouched_and_disabled_rows():
    shape = (GROUP_ROWS, 4, 4)
    nonzeros = [(0, 0, 0, ONE), (TILE_ROWS + 5, 1, 1, ONE), (2 * TILE_ROWS, 2, 2, ONE)]
    image, result = run(shape, nonzeros, constant_rows(4, ONE), constant_rows(4, ONE),
                        balance=False, tile_mask=0b000011)
    a_rows = result.a_rows
    assert unpack_words(a_rows[0], 32, RANK) == [0x3F800000] * RANK
    assert unpack_words(a_rows[TILE_ROWS + 5], 32, RANK) == [0x3F800000] * RANK
    assert a_rows[1] == 0 and a_rows[TILE_ROWS] == 0
    for row in range(2 * TILE_ROWS, GROUP_ROWS):
        assert a_rows[row] == fill_row(row)
    assert image.job.tile_nonzeros == [1, 1, 0, 0, 0, 0]


# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
def test_lanes_do_not_change_results():
    shape = (900, 150, 260)
    nonzeros, b_rows, c_rows = random_tensor(21, shape, share=0.1)
    image = build_image(shape, nonzeros, b_rows, c_rows)
    four = run_job(image.memory, image.job, lanes=4)
    two = run_job(image.memory, image.job, lanes=2)
    assert two.a_rows == four.a_rows
    assert two.tile_cycles() == [2 * cycles for cycles in four.tile_cycles()]
    with pytest.raises(ValueError):
        run_job(image.memory, image.job, lanes=3)


# ----------------------------------------------------------------------------
# Layout round trip
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("options", [
    {},
    {"balance": False},
    {"tile_mask": 0b000011, "layout_mask": 0b111111},
    {"tile_mask": 0b101001},
    {"base": 37, "gap": 5, "a_first": True},
])
def test_layout_round_trip(options):
    shape = (1300, 257, 131)
    nonzeros, b_rows, c_rows = random_tensor(31, shape, share=0.2)
    image = build_image(shape, nonzeros, b_rows, c_rows, **options)
    decoded, decoded_b, decoded_c = decode_tensor(image)
    assert sorted(decoded) == sorted(nonzeros)
    assert decoded_b == b_rows and decoded_c == c_rows

    assigned = [original for original in image.rowmap if original != NO_SLICE]
    assert sorted(assigned) == list(range(shape[0]))
    for row, original in enumerate(image.rowmap):
        if original != NO_SLICE:
            assert row // GROUP_ROWS == original // GROUP_ROWS

    for row in range(image.job.a_rows):
        assert image.memory[image.job.a_base + row] == fill_row(row)
    assert len(image.memory) <= 65536 and len(image.memory) & (len(image.memory) - 1) == 0


def test_balancing_evens_blocks():
    rng = random.Random(41)
    shape = (GROUP_ROWS, 256, 256)
    nonzeros = gen_cases.fibered_tensor(rng, shape, 0.35, (0, 2), (2, 8), 3)
    b_rows = gen_cases.random_rows(rng, 256, 3)
    c_rows = gen_cases.random_rows(rng, 256, 3)
    balanced = build_image(shape, nonzeros, b_rows, c_rows)
    plain = build_image(shape, nonzeros, b_rows, c_rows, balance=False)
    assert balanced.balance() >= 0.98
    assert balanced.balance() > plain.balance()


# ----------------------------------------------------------------------------
# Record format and size
# ----------------------------------------------------------------------------
def test_lone_nonzero_is_twelve_bytes():
    shape = (GROUP_ROWS, 128, 128)
    image = build_image(shape, [(300, 17, 99, ONE)], constant_rows(128, ONE), constant_rows(128, ONE),
                        balance=False)
    tile = 300 // TILE_ROWS
    assert segment_record_count(image, 0, 0, tile) * RECORD_BYTES == 12
    header = image.headers()[0]
    assert header.segments[tile][1] == 1
    records = unpack_words(image.memory[header.segments[tile][0]], 32, RECORDS_PER_BURST)
    assert records[:3] == [slice_record(300 % TILE_ROWS), fiber_record(17),
                           nonzero_record(ONE, 99, True, True)]
    assert records[3:] == [0] * (RECORDS_PER_BURST - 3)


def test_low_density_case_bytes_per_nonzero():
    _, image = gen_cases.case_low_density(random.Random(10))
    for group_block, loads in enumerate(image.tile_block_nonzeros):
        for tile in range(TILES):
            records = segment_record_count(image, 0, group_block, tile)
            assert records * RECORD_BYTES == 12 * loads[tile]


def test_walker_rejects_bad_segments():
    good = [slice_record(3), fiber_record(1), nonzero_record(ONE, 2, False, False),
            nonzero_record(ONE, 5, True, True), slice_record(9), fiber_record(0),
            nonzero_record(ONE, 0, True, True)]
    assert len(walk_segment(good + [0] * 9)) == 2
    bad_cases = [
        good[:3] + [0] * 13,                                    # pad inside a fiber
        good[4:] + good[:4] + [0] * 9,                          # slices out of order
        [fiber_record(1)] + good[2:4] + [0] * 13,               # fiber before any slice
        good[:2] + [nonzero_record(ONE, 2, False, False) | (1 << 24)] + [0] * 13,
        good + [0, slice_record(20)] + [0] * 7,                 # record after a pad
    ]
    for records in bad_cases:
        with pytest.raises(LayoutError):
            walk_segment(records)


def test_job_words():
    shape = (GROUP_ROWS + 1, 128, 256)
    image = build_image(shape, [(0, 0, 0, ONE), (GROUP_ROWS, 5, 200, ONE)],
                        constant_rows(128, ONE), constant_rows(256, ONE), balance=False)
    words = image.job.words()
    assert len(words) == 16
    assert words[2:6] == [2, 2, 0x3F, 2]
    assert words[6:12] == [2, 0, 0, 0, 0, 0]
    assert words[12] == 2 * GROUP_ROWS and words[13:] == [0, 0, 0]


def case_image(name):
    folder = os.path.join(gen_cases.CASES_DIR, name)
    memory = read_hex(os.path.join(folder, "mem.hex"))
    job = Job.from_words(read_hex(os.path.join(folder, "job.hex")))
    headers = [Header.unpack(memory[job.tensor_base + s]) for s in range(job.num_groups * job.num_blocks)]
    return memory, job, headers


def segment_words(memory, address, length):
    return [word for burst in range(length) for word in unpack_words(memory[address + burst], 64, 8)]


def test_odd_blocks_group_ends_in_both_halves():
    memory, job, headers = case_image("odd_blocks")
    assert (job.num_groups, job.num_blocks) == (3, 3)
    for tile in range(TILES):
        halves = []
        for header in headers:
            address, length = header.segments[tile]
            halves.append((length * 8 + 255) // 256)
        assert halves == [2, 1, 2, 1, 1, 1, 1, 1, 1]

        # Group 0 ends in word 256, a nonzero and a pad record
        address, length = headers[2].segments[tile]
        words = segment_words(memory, address, length)
        assert words[256] >> 62 == 0 and (words[256] >> 30) & 3 == 3
        assert all(word >> 30 & 3 for word in words[:256])

        # Groups 1 and 2 end with a pad record in word 2 and word 1
        for sequence, word in ((5, 2), (8, 1)):
            address, length = headers[sequence].segments[tile]
            words = segment_words(memory, address, length)
            assert words[word] >> 62 == 0 and (words[word] >> 30) & 3 == 3

    # Eleven halves a job: the group ends fall in half 0, half 1 and half 0
    assert sum(halves) == 11


def test_refill_tail_pairs():
    _, _, headers = case_image("refill_tail")
    pairs = [(header.b_pairs, header.c_pairs) for header in headers]
    assert (64, 1) in pairs and pairs.count((1, 64)) == 3


def segment_slices(memory, address, length):
    return [row for row, _ in walk_segment([record for burst in memory[address:address + length]
                                             for record in unpack_words(burst, 32, RECORDS_PER_BURST)])]


def test_full_load_is_four_groups_within_budget():
    memory, job, headers = case_image("full_load")
    assert (job.num_groups, job.num_blocks, job.tile_mask) == (4, 4, 0x3F)
    per_block = [nonzeros / 16 for nonzeros in job.tile_nonzeros]
    assert all(420 <= count <= 460 for count in per_block)

    # Every segment fits one CSF half, so the next one is fetched ahead
    assert all(length <= 32 for header in headers for _, length in header.segments)

    # Channel budget of one block at peak and the drain condition of 224 a tile
    for header in headers:
        pairs = header.b_pairs + header.c_pairs
        bursts = 1 + pairs + sum(length for _, length in header.segments)
        assert 64 * bursts + 49152 / job.num_blocks <= 21.3 * sum(per_block)
    assert min(per_block) >= 224

    # Requests of the two blocks around a group change within their slots
    tensor = max(sum(length for _, length in header.segments) for header in headers)
    assert 2 * tensor + 2 * 129 + 768 <= 4 * min(per_block)


def test_low_density_segments_hold_lone_nonzeros():
    memory, job, headers = case_image("low_density")
    assert job.num_groups == 1 and job.num_blocks >= 16
    for header in headers:
        assert all(length == 24 for _, length in header.segments)
        assert header.b_pairs <= 12 and header.c_pairs <= 12
    assert job.nonzeros == 128 * TILES * job.num_blocks


def test_drain_overlap_meets_on_row_127():
    memory, job, headers = case_image("drain_overlap")
    assert (job.num_groups, job.num_blocks) == (2, 2)
    for tile in range(TILES):
        last = segment_slices(memory, *headers[1].segments[tile])
        assert last[0] == 0 and last[-2:] == [126, 127]
        assert segment_slices(memory, *headers[2].segments[tile]) == [127]
        assert segment_slices(memory, *headers[3].segments[tile])[0] == 0
        assert 126 in segment_slices(memory, *headers[3].segments[tile])


def test_heavy_and_short_slices():
    memory, job, headers = case_image("heavy_slice")
    for tile in range(TILES):
        assert segment_slices(memory, *headers[1].segments[tile]) == [120]
    memory, job, headers = case_image("short_slice")
    assert job.tile_mask == 0x01
    assert segment_slices(memory, *headers[1].segments[0]) == list(range(128))


def test_many_groups_are_short():
    memory, job, headers = case_image("many_groups")
    assert (job.num_groups, job.num_blocks) == (24, 1)
    image_counts = gen_cases.case_many_groups(random.Random(gen_cases.CASES["many_groups"][0]))[1]
    for loads in image_counts.tile_block_nonzeros:
        assert all(40 <= count <= 120 for count in loads)
        assert max(loads) < 224


def test_stream_burst_is_one_long_segment():
    memory, job, headers = case_image("stream_burst")
    assert job.tile_mask == 0x01 and len(headers) == 1
    assert headers[0].segments[0][1] >= 64
    assert headers[0].b_pairs + headers[0].c_pairs <= 9


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------
def test_committed_cases_are_current():
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gen_cases.py")
    completed = subprocess.run([sys.executable, script, "--check"], capture_output=True, text=True, timeout=600)
    assert completed.returncode == 0, completed.stdout + completed.stderr


@pytest.mark.parametrize("name", [name for name in gen_cases.CASES if gen_cases.CASES[name][1] is not None])
def test_case_files_replay(name):
    folder = os.path.join(gen_cases.CASES_DIR, name)
    memory = read_hex(os.path.join(folder, "mem.hex"))
    job = Job.from_words(read_hex(os.path.join(folder, "job.hex")))
    expected = read_hex(os.path.join(folder, "expect.hex"))
    assert len(memory) <= 65536 and len(memory) & (len(memory) - 1) == 0
    assert job.a_base + job.a_rows <= len(memory) and len(expected) == job.a_rows
    assert run_job(memory, job, lanes=2).a_rows == expected
