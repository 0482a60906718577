# ============================================================================
# mttkrp_model.py : bit-exact reference model of one cluster job
# ============================================================================
"""Bit-exact reference model of a cluster MTTKRP job.

A job computes A(i,:) = sum over j, k of X(i,j,k) * (B(j,:) .* C(k,:)) at rank
16. The model lays a sparse tensor and its factor matrices out in channel
memory as the cluster reads them, then runs the job from that memory image
with the additions in the order of the tile datapath.

Usage::

    from mttkrp_model import build_image, run_job, decode_tensor

    image = build_image((I, J, K), nonzeros, b_rows, c_rows, tile_mask=0x3F)
    result = run_job(image.memory, image.job, lanes=4)
    expected_rows = result.a_rows          # A region, one 512-bit int a row
    rows_by_slice = image.unmap(result.a_rows)

``nonzeros`` is a list of (i, j, k, value) with value a BF16 bit pattern, and
``b_rows`` and ``c_rows`` are lists of 16 BF16 bit patterns per row. The
memory image is a list of 512-bit integers, one per burst address.
``write_case`` stores an image and its expected result as the hex files of a
test case (see gen_cases.py).
"""

import math
import os
from dataclasses import dataclass, field

# Balancing works on small integer arrays only, so the math library is held
# to one thread.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

from fparith import add32, mul32_bf16, mul_bf16  # noqa: E402

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
RANK = 16
TILES = 6
TILE_ROWS = 128
GROUP_ROWS = TILES * TILE_ROWS
BLOCK_ROWS = 128
RECORDS_PER_BURST = 16
BEATS_PER_BURST = 2
MEMORY_BURSTS = 65536
JOB_WORDS = 16
NO_SLICE = 0xFFFFFFFF

# ----------------------------------------------------------------------------
# Record format
# ----------------------------------------------------------------------------
RECORD_PAD = 0
RECORD_SLICE = 1
RECORD_FIBER = 2
RECORD_NONZERO = 3
FIBER_END = 1 << 23
SLICE_END = 1 << 24
RECORD_BYTES = 4


class LayoutError(ValueError):
    pass


def slice_record(local_row):
    return (RECORD_SLICE << 30) | local_row


def fiber_record(local_row):
    return (RECORD_FIBER << 30) | local_row


def nonzero_record(value, local_row, fiber_end, slice_end):
    record = (RECORD_NONZERO << 30) | (local_row << 16) | value
    if fiber_end:
        record |= FIBER_END
    if slice_end:
        record |= SLICE_END | FIBER_END
    return record


# The A region holds this pattern before a job, so a row that the job should
# write but skips shows up in the comparison.
def fill_word(row, element):
    return 0xA5A00000 | ((row & 0xFFFF) << 4) | element


def fill_row(row):
    return pack_words([fill_word(row, element) for element in range(RANK)], 32)


def pack_words(words, width):
    value = 0
    for index, word in enumerate(words):
        value |= (word & ((1 << width) - 1)) << (width * index)
    return value


def unpack_words(value, width, count):
    mask = (1 << width) - 1
    return [(value >> (width * index)) & mask for index in range(count)]


# ----------------------------------------------------------------------------
# Job descriptor
# ----------------------------------------------------------------------------
@dataclass
class Job:
    tensor_base: int
    a_base: int
    num_groups: int
    num_blocks: int
    tile_mask: int
    tile_nonzeros: list

    @property
    def a_rows(self):
        return self.num_groups * GROUP_ROWS

    @property
    def nonzeros(self):
        return sum(self.tile_nonzeros)

    def enabled(self, tile):
        return (self.tile_mask >> tile) & 1 == 1

    @classmethod
    def from_words(cls, words):
        return cls(words[0], words[1], words[2], words[3], words[4], list(words[6:6 + TILES]))

    def words(self):
        words = [self.tensor_base, self.a_base, self.num_groups, self.num_blocks,
                 self.tile_mask, self.nonzeros]
        words += list(self.tile_nonzeros)
        words.append(self.a_rows)
        return words + [0] * (JOB_WORDS - len(words))


@dataclass
class Header:
    b_address: int
    b_pairs: int
    c_address: int
    c_pairs: int
    segments: list

    def pack(self):
        words = [self.b_address, self.b_pairs, self.c_address, self.c_pairs]
        for address, length in self.segments:
            words += [address, length]
        return pack_words(words, 32)

    @classmethod
    def unpack(cls, value):
        words = unpack_words(value, 32, 16)
        segments = [(words[4 + 2 * tile], words[5 + 2 * tile]) for tile in range(TILES)]
        return cls(words[0], words[1], words[2], words[3], segments)


# ----------------------------------------------------------------------------
# Memory image
# ----------------------------------------------------------------------------
@dataclass
class Image:
    shape: tuple
    memory: list
    job: Job
    rowmap: list
    b_base: int
    c_base: int
    blocks: list
    tile_block_nonzeros: list = field(default_factory=list)

    @property
    def bursts(self):
        return len(self.memory)

    def headers(self):
        sequences = self.job.num_groups * self.job.num_blocks
        return [Header.unpack(self.memory[self.job.tensor_base + s]) for s in range(sequences)]

    def read_beats(self):
        """Channel read beats of the job: headers, factor rows and enabled tiles' segments."""
        bursts = 0
        for header in self.headers():
            bursts += 1 + header.b_pairs + header.c_pairs
            for tile, (_, length) in enumerate(header.segments):
                if self.job.enabled(tile):
                    bursts += length
        return bursts * BEATS_PER_BURST

    def write_beats(self):
        tiles = bin(self.job.tile_mask).count("1")
        return self.job.num_groups * tiles * TILE_ROWS * BEATS_PER_BURST

    def balance(self):
        """Ideal block time over actual: sum of mean tile loads over sum of the largest."""
        enabled = [tile for tile in range(TILES) if self.job.enabled(tile)]
        mean_total = 0.0
        max_total = 0
        for loads in self.tile_block_nonzeros:
            counts = [loads[tile] for tile in enabled]
            mean_total += sum(counts) / len(counts)
            max_total += max(counts)
        return mean_total / max_total if max_total else 1.0

    def unmap(self, a_rows):
        """A rows in the order of the original slices (zeros for a slice with no row)."""
        rows = [0] * self.shape[0]
        for row, original in enumerate(self.rowmap):
            if original != NO_SLICE:
                rows[original] = a_rows[row]
        return rows


def _check_inputs(shape, nonzeros, b_rows, c_rows):
    slices, b_count, c_count = shape
    if len(b_rows) != b_count or len(c_rows) != c_count:
        raise LayoutError("factor row counts do not match the tensor shape")
    for row in list(b_rows) + list(c_rows):
        if len(row) != RANK or any(not 0 <= element <= 0xFFFF for element in row):
            raise LayoutError("factor rows must hold 16 BF16 bit patterns")
    for i, j, k, value in nonzeros:
        if not (0 <= i < slices and 0 <= j < b_count and 0 <= k < c_count):
            raise LayoutError(f"nonzero ({i}, {j}, {k}) is outside the shape {shape}")
        if not 0 <= value <= 0xFFFF:
            raise LayoutError(f"nonzero ({i}, {j}, {k}) value is not a BF16 bit pattern")


def block_list(shape, block_rows=BLOCK_ROWS):
    """Blocks as (first B row, B rows, first C row, C rows), C ranges inner.

    block_rows is the block's B and C row count, one even number for both or
    a pair, at most 128 each.
    """
    _, b_count, c_count = shape
    b_size, c_size = _block_sizes(block_rows)
    blocks = []
    for b_start in range(0, b_count, b_size):
        for c_start in range(0, c_count, c_size):
            blocks.append((b_start, min(b_size, b_count - b_start),
                           c_start, min(c_size, c_count - c_start)))
    return blocks


def _block_sizes(block_rows):
    sizes = tuple(block_rows) if isinstance(block_rows, (tuple, list)) else (block_rows, block_rows)
    if any(size < 2 or size > BLOCK_ROWS or size % 2 for size in sizes):
        raise LayoutError(f"block rows {block_rows} must be even and at most {BLOCK_ROWS}")
    return sizes


def block_of(blocks_per_c, j, k, block_rows=BLOCK_ROWS):
    b_size, c_size = _block_sizes(block_rows)
    return (j // b_size) * blocks_per_c + k // c_size


# ----------------------------------------------------------------------------
# Row map and balancing
# ----------------------------------------------------------------------------
def identity_rowmap(slices, num_groups):
    return [row if row < slices else NO_SLICE for row in range(num_groups * GROUP_ROWS)]


def balanced_rowmap(slices, num_groups, num_blocks, counts, tile_mask):
    """Assign each group's slices to the enabled tiles, evening out every block's load.

    Slices stay in their own group (slice i in group i // 768). Within a group
    the busiest slices are placed first, each on the tile that least raises
    the sum over blocks of the largest tile load. Ties go to the tile whose
    loads overlap least with the slice's own. Moves and swaps between tiles
    then lower that sum further, and empty slices fill the free rows last.
    """
    enabled = [tile for tile in range(TILES) if (tile_mask >> tile) & 1]
    rowmap = [NO_SLICE] * (num_groups * GROUP_ROWS)
    for group in range(num_groups):
        first = group * GROUP_ROWS
        members = {tile: [] for tile in range(TILES)}
        loads = {tile: [0] * num_blocks for tile in range(TILES)}
        group_slices = range(first, min(first + GROUP_ROWS, slices))
        busy = [s for s in group_slices if sum(counts.get(s, ())) > 0]
        idle = [s for s in group_slices if sum(counts.get(s, ())) == 0]
        if len(busy) > len(enabled) * TILE_ROWS:
            raise LayoutError(f"group {group} has more busy slices than enabled tile rows")
        busy.sort(key=lambda s: (-sum(counts[s]), s))

        for s in busy:
            vector = counts[s]
            candidates = [tile for tile in enabled if len(members[tile]) < TILE_ROWS]
            peaks = [max(loads[t][block] for t in enabled) for block in range(num_blocks)]
            tile = min(candidates, key=lambda t: (
                sum(max(peak, load + count) for peak, load, count in zip(peaks, loads[t], vector)),
                sum(load * count for load, count in zip(loads[t], vector)),
                sum(loads[t]), len(members[t]), t))
            members[tile].append(s)
            loads[tile] = [load + count for load, count in zip(loads[tile], vector)]

        _refine(members, counts, enabled, num_blocks)

        # Disabled tiles take empty slices only after the enabled ones are full
        for s in idle:
            free = [tile for tile in range(TILES) if len(members[tile]) < TILE_ROWS]
            tile = min(free, key=lambda t: (t not in enabled, len(members[t]), t))
            members[tile].append(s)

        for tile in range(TILES):
            for local_row, s in enumerate(sorted(members[tile])):
                rowmap[first + tile * TILE_ROWS + local_row] = s
    return rowmap


def _refine(members, counts, enabled, num_blocks, sweeps=20):
    """Improve a placement by moves and swaps between pairs of tiles.

    The cost is the sum over blocks of the largest tile load, which is the
    time the job spends on compute when every block waits for its slowest
    tile; the sum of squared loads breaks ties so that lesser blocks even out
    too. A change is taken only when it lowers the cost.
    """
    if len(enabled) < 2:
        return
    vectors = {tile: np.array([counts[s] for s in members[tile]], dtype=np.int64).reshape(-1, num_blocks)
               for tile in enabled}
    loads = {tile: vectors[tile].sum(axis=0) for tile in enabled}

    def cost(load_table):
        stacked = np.stack(load_table)
        return int(stacked.max(axis=0).sum()), int((stacked * stacked).sum())

    for _ in range(sweeps):
        improved = False
        for first in enabled:
            for second in enabled:
                if first >= second:
                    continue
                others = [loads[tile] for tile in enabled if tile not in (first, second)]
                other_peak = np.stack(others).max(axis=0) if others else np.zeros(num_blocks, dtype=np.int64)
                other_squares = int(sum((load * load).sum() for load in others))
                current = cost([loads[tile] for tile in enabled])

                # Every swap of one slice of each tile, with an extra zero row on
                # each side standing for a one-way move
                first_rows = np.vstack([vectors[first], np.zeros((1, num_blocks), dtype=np.int64)])
                second_rows = np.vstack([vectors[second], np.zeros((1, num_blocks), dtype=np.int64)])
                delta = second_rows[None, :, :] - first_rows[:, None, :]
                new_first = loads[first][None, None, :] + delta
                new_second = loads[second][None, None, :] - delta
                peak = np.maximum(np.maximum(new_first, new_second), other_peak[None, None, :]).sum(axis=2)
                squares = (new_first * new_first).sum(axis=2) + (new_second * new_second).sum(axis=2) + other_squares

                # No move into a full tile
                if len(members[second]) >= TILE_ROWS:
                    peak[:-1, -1] = np.iinfo(np.int64).max
                if len(members[first]) >= TILE_ROWS:
                    peak[-1, :-1] = np.iinfo(np.int64).max
                peak[-1, -1] = np.iinfo(np.int64).max

                order = np.lexsort((squares.ravel(), peak.ravel()))
                best = int(order[0])
                x, y = divmod(best, second_rows.shape[0])
                if (int(peak[x, y]), int(squares[x, y])) >= current:
                    continue

                moved_first = members[first].pop(x) if x < len(members[first]) else None
                moved_second = members[second].pop(y) if y < len(members[second]) else None
                if moved_first is not None:
                    members[second].append(moved_first)
                if moved_second is not None:
                    members[first].append(moved_second)
                for tile in (first, second):
                    vectors[tile] = np.array([counts[s] for s in members[tile]],
                                             dtype=np.int64).reshape(-1, num_blocks)
                    loads[tile] = vectors[tile].sum(axis=0)
                improved = True
        if not improved:
            break


# ----------------------------------------------------------------------------
# Segment records
# ----------------------------------------------------------------------------
def segment_records(slices):
    """Records of one segment from {local slice row: {local B row: [(local C row, value)]}}."""
    records = []
    for local_slice in sorted(slices):
        fibers = slices[local_slice]
        records.append(slice_record(local_slice))
        fiber_rows = sorted(fibers)
        for fiber_index, local_b in enumerate(fiber_rows):
            records.append(fiber_record(local_b))
            entries = fibers[local_b]
            for entry_index, (local_c, value) in enumerate(entries):
                fiber_end = entry_index == len(entries) - 1
                slice_end = fiber_end and fiber_index == len(fiber_rows) - 1
                records.append(nonzero_record(value, local_c, fiber_end, slice_end))
    return records


def records_to_bursts(records):
    padded = records + [0] * (-len(records) % RECORDS_PER_BURST)
    if not padded:
        padded = [0] * RECORDS_PER_BURST
    return [pack_words(padded[n:n + RECORDS_PER_BURST], 32)
            for n in range(0, len(padded), RECORDS_PER_BURST)]


def walk_segment(records):
    """Parse a segment as the walker reads it: [(il, [(jl, [(kl, value)])])].

    Raises LayoutError on any record sequence the format does not allow.
    """
    slices = []
    state = "slice"
    last_slice = -1
    index = 0
    for index, record in enumerate(records):
        kind = record >> 30
        if kind == RECORD_PAD:
            if state != "slice":
                raise LayoutError(f"pad record {index} inside a slice")
            break
        if state == "slice":
            if kind != RECORD_SLICE:
                raise LayoutError(f"record {index} must be a slice record")
            local_row = record & 0x7F
            if local_row <= last_slice:
                raise LayoutError(f"slice {local_row} out of ascending order")
            if record & 0x3FFFFF80:
                raise LayoutError(f"slice record {index} has stray bits")
            last_slice = local_row
            slices.append((local_row, []))
            state = "fiber"
        elif state == "fiber":
            if kind != RECORD_FIBER:
                raise LayoutError(f"record {index} must be a fiber record")
            if record & 0x3FFFFF80:
                raise LayoutError(f"fiber record {index} has stray bits")
            slices[-1][1].append((record & 0x7F, []))
            state = "nonzero"
        else:
            if kind != RECORD_NONZERO:
                raise LayoutError(f"record {index} must be a nonzero record")
            if record & 0x3E000000:
                raise LayoutError(f"nonzero record {index} has stray bits")
            if record & SLICE_END and not record & FIBER_END:
                raise LayoutError(f"nonzero record {index} ends a slice but not its fiber")
            slices[-1][1][-1][1].append(((record >> 16) & 0x7F, record & 0xFFFF))
            if record & SLICE_END:
                state = "slice"
            elif record & FIBER_END:
                state = "fiber"
    else:
        index = len(records)
    if state != "slice":
        raise LayoutError("segment ends inside a slice")
    if any(record != 0 for record in records[index:]):
        raise LayoutError("records follow the first pad record")
    return slices


def read_segment(memory, address, length):
    if length < 1:
        raise LayoutError(f"segment at {address} is empty")
    records = []
    for burst in memory[address:address + length]:
        records += unpack_words(burst, 32, RECORDS_PER_BURST)
    if len(records) != length * RECORDS_PER_BURST:
        raise LayoutError(f"segment at {address} runs past the image")
    return walk_segment(records)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def build_image(shape, nonzeros, b_rows, c_rows, tile_mask=0x3F, balance=True,
                num_groups=None, base=0, a_first=False, gap=0, layout_mask=None, block_rows=BLOCK_ROWS):
    """Lay a job out in channel memory and return its Image.

    Slices map to A rows by the balanced row map, or one to one (slice i at A
    row i) when balance is False. The headers, B rows, C rows and segments
    are placed in that order from burst address base, and the A region, which
    holds the fill pattern, follows them after gap bursts. With a_first the A
    region is placed at base and the tensor after it.
    Balancing spreads the slices over the tiles of layout_mask, which defaults
    to the job's tile mask. Blocks hold block_rows B and C rows (see
    block_list).
    """
    _check_inputs(shape, nonzeros, b_rows, c_rows)
    if not 0 < tile_mask < (1 << TILES):
        raise LayoutError("the tile mask must enable at least one of the six tiles")
    slices, b_count, c_count = shape
    if num_groups is None:
        num_groups = max(1, math.ceil(slices / GROUP_ROWS))
    if slices > num_groups * GROUP_ROWS:
        raise LayoutError("more slices than A rows in the groups")

    blocks = block_list(shape, block_rows)
    blocks_per_c = math.ceil(c_count / _block_sizes(block_rows)[1])
    num_blocks = len(blocks)

    # Nonzero counts per slice and block
    counts = {}
    for i, j, k, _ in nonzeros:
        counts.setdefault(i, [0] * num_blocks)[block_of(blocks_per_c, j, k, block_rows)] += 1

    if balance:
        rowmap = balanced_rowmap(slices, num_groups, num_blocks, counts,
                                 tile_mask if layout_mask is None else layout_mask)
    else:
        rowmap = identity_rowmap(slices, num_groups)
    row_of_slice = {original: row for row, original in enumerate(rowmap) if original != NO_SLICE}

    # Nonzeros by segment, slice and fiber, C rows ascending within a fiber
    # and repeated coordinates in input order
    segments = {}
    for i, j, k, value in sorted(nonzeros, key=lambda nz: (nz[0], nz[1], nz[2])):
        row = row_of_slice[i]
        group, tile, local_slice = row // GROUP_ROWS, (row % GROUP_ROWS) // TILE_ROWS, row % TILE_ROWS
        block = block_of(blocks_per_c, j, k, block_rows)
        b_start, _, c_start, _ = blocks[block]
        segment = segments.setdefault((group, block, tile), {})
        fiber = segment.setdefault(local_slice, {}).setdefault(j - b_start, [])
        fiber.append((k - c_start, value))

    # Address plan
    sequences = num_groups * num_blocks
    b_bursts = math.ceil(b_count / 2)
    c_bursts = math.ceil(c_count / 2)
    segment_bursts = {}
    tile_block_nonzeros = []
    for group in range(num_groups):
        for block in range(num_blocks):
            loads = [0] * TILES
            for tile in range(TILES):
                content = segments.get((group, block, tile), {})
                bursts = records_to_bursts(segment_records(content))
                segment_bursts[(group, block, tile)] = bursts
                loads[tile] = sum(len(entries) for fibers in content.values()
                                  for entries in fibers.values())
            tile_block_nonzeros.append(loads)
    tensor_bursts = sequences + b_bursts + c_bursts + sum(len(bursts) for bursts in segment_bursts.values())
    a_rows = num_groups * GROUP_ROWS
    if a_first:
        a_base = base
        tensor_base = a_base + a_rows + gap
        end = tensor_base + tensor_bursts
    else:
        tensor_base = base
        a_base = tensor_base + tensor_bursts + gap
        end = a_base + a_rows
    size = 1
    while size < end:
        size *= 2
    if size > MEMORY_BURSTS:
        raise LayoutError(f"image needs {end} bursts, more than {MEMORY_BURSTS}")
    memory = [0] * size

    # Factor rows, two to a burst
    b_base = tensor_base + sequences
    c_base = b_base + b_bursts
    for base, rows in ((b_base, b_rows), (c_base, c_rows)):
        for pair in range(0, len(rows), 2):
            words = list(rows[pair]) + (list(rows[pair + 1]) if pair + 1 < len(rows) else [0] * RANK)
            memory[base + pair // 2] = pack_words(words, 16)

    # Segments and headers
    address = c_base + c_bursts
    for group in range(num_groups):
        for block, (b_start, b_rows_in, c_start, c_rows_in) in enumerate(blocks):
            placed = []
            for tile in range(TILES):
                bursts = segment_bursts[(group, block, tile)]
                memory[address:address + len(bursts)] = bursts
                placed.append((address, len(bursts)))
                address += len(bursts)
            header = Header(b_base + b_start // 2, math.ceil(b_rows_in / 2),
                            c_base + c_start // 2, math.ceil(c_rows_in / 2), placed)
            memory[tensor_base + group * num_blocks + block] = header.pack()

    for row in range(a_rows):
        memory[a_base + row] = fill_row(row)

    tile_nonzeros = [0] * TILES
    for group_block in tile_block_nonzeros:
        for tile in range(TILES):
            if (tile_mask >> tile) & 1:
                tile_nonzeros[tile] += group_block[tile]
    job = Job(tensor_base, a_base, num_groups, num_blocks, tile_mask, tile_nonzeros)
    return Image(tuple(shape), memory, job, rowmap, b_base, c_base, blocks, tile_block_nonzeros)


# ----------------------------------------------------------------------------
# Job run
# ----------------------------------------------------------------------------
@dataclass
class JobResult:
    a_rows: list
    lanes: int
    tile_nonzeros: list

    def tile_cycles(self):
        """Cycles a tile needs with no refill in flight, one nonzero a slot."""
        return [count * (RANK // self.lanes) for count in self.tile_nonzeros]


def element_order(lanes):
    """Rank elements in issue order: lane l takes elements l, l + LANES, ..."""
    if lanes < 1 or RANK % lanes:
        raise ValueError(f"LANES = {lanes} does not divide {RANK}")
    return [cycle * lanes + lane for cycle in range(RANK // lanes) for lane in range(lanes)]


def factor_row(memory, base, pairs, local_row):
    if local_row >= 2 * pairs:
        raise LayoutError(f"local row {local_row} is beyond the block's {pairs} row pairs")
    burst = memory[base + local_row // 2]
    return unpack_words(burst >> (256 * (local_row % 2)), 16, RANK)


def run_job(memory, job, lanes=4):
    """Run a job on a memory image and return the A region after it.

    The datapath order is followed exactly. A fiber partial starts as its
    first product, and each next product is added on the right. A slice's
    output row starts as its first fiber's rounded product, and each next
    fiber is added on the right. An A row's first update in a group writes
    the slice's output row, and later blocks add to it, A on the left.
    """
    order = element_order(lanes)
    a_rows = [memory[job.a_base + row] for row in range(job.a_rows)]
    tile_nonzeros = [0] * TILES

    for group in range(job.num_groups):
        accumulators = {tile: [None] * TILE_ROWS for tile in range(TILES) if job.enabled(tile)}
        for block in range(job.num_blocks):
            header = Header.unpack(memory[job.tensor_base + group * job.num_blocks + block])
            b_cache = {}
            c_cache = {}
            for tile in accumulators:
                address, length = header.segments[tile]
                for local_slice, fibers in read_segment(memory, address, length):
                    output = None
                    for local_b, entries in fibers:
                        partial = None
                        for local_c, value in entries:
                            if local_c not in c_cache:
                                c_cache[local_c] = factor_row(memory, header.c_address, header.c_pairs, local_c)
                            c_row = c_cache[local_c]
                            product = [0] * RANK
                            for element in order:
                                product[element] = mul_bf16(value, c_row[element])
                            if partial is None:
                                partial = product
                            else:
                                for element in order:
                                    partial[element] = add32(partial[element], product[element])
                            tile_nonzeros[tile] += 1

                        if local_b not in b_cache:
                            b_cache[local_b] = factor_row(memory, header.b_address, header.b_pairs, local_b)
                        b_row = b_cache[local_b]
                        scaled = [0] * RANK
                        for element in order:
                            scaled[element] = mul32_bf16(partial[element], b_row[element])
                        if output is None:
                            output = scaled
                        else:
                            for element in order:
                                output[element] = add32(output[element], scaled[element])

                    row = accumulators[tile][local_slice]
                    if row is None:
                        accumulators[tile][local_slice] = output
                    else:
                        for element in order:
                            row[element] = add32(row[element], output[element])

        # Drain every row of an enabled tile, zeros where nothing was added
        for tile, rows in accumulators.items():
            for local_slice, row in enumerate(rows):
                words = row if row is not None else [0] * RANK
                a_rows[group * GROUP_ROWS + tile * TILE_ROWS + local_slice] = pack_words(words, 32)

    return JobResult(a_rows, lanes, tile_nonzeros)


# ----------------------------------------------------------------------------
# Decode
# ----------------------------------------------------------------------------
def decode_tensor(image):
    """Read the tensor and factor rows back from an image, in original indices."""
    slices, b_count, c_count = image.shape
    memory = image.memory
    nonzeros = []
    for sequence, header in enumerate(image.headers()):
        group = sequence // image.job.num_blocks
        b_start = 2 * (header.b_address - image.b_base)
        c_start = 2 * (header.c_address - image.c_base)
        for tile, (address, length) in enumerate(header.segments):
            for local_slice, fibers in read_segment(memory, address, length):
                original = image.rowmap[group * GROUP_ROWS + tile * TILE_ROWS + local_slice]
                if original == NO_SLICE:
                    raise LayoutError(f"segment of tile {tile} uses a row with no slice")
                for local_b, entries in fibers:
                    for local_c, value in entries:
                        nonzeros.append((original, b_start + local_b, c_start + local_c, value))
    b_rows = [factor_row(memory, image.b_base, math.ceil(b_count / 2), j) for j in range(b_count)]
    c_rows = [factor_row(memory, image.c_base, math.ceil(c_count / 2), k) for k in range(c_count)]
    return nonzeros, b_rows, c_rows


def segment_record_count(image, group, block, tile):
    header = image.headers()[group * image.job.num_blocks + block]
    address, length = header.segments[tile]
    slices = read_segment(image.memory, address, length)
    return sum(1 + sum(1 + len(entries) for _, entries in fibers) for _, fibers in slices)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def _write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(folder, memory, job_words, a_rows, rowmap, summary_lines):
    os.makedirs(folder, exist_ok=True)
    _write_hex(os.path.join(folder, "mem.hex"), memory, 128)
    _write_hex(os.path.join(folder, "job.hex"), job_words, 8)
    _write_hex(os.path.join(folder, "expect.hex"), a_rows, 128)
    _write_hex(os.path.join(folder, "rowmap.hex"), rowmap, 8)
    with open(os.path.join(folder, "README"), "w") as handle:
        for line in summary_lines:
            handle.write(line + "\n")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]
