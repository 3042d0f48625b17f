#!/usr/bin/env python3
# ============================================================================
# asw_model.py -- bit-exact reference model of asw
# ============================================================================

import sys
from dataclasses import dataclass
from pathlib import Path

WORD_BYTES = 32
BLOCK = 16
CANDIDATES_PER_BLOCK = 339

QUARTER = 1
HALF = 2
FULL = 3


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# ----------------------------------------------------------------------------
# Planes (Orangewood-ASW Interface, section 4.1)
# ----------------------------------------------------------------------------

class Plane:

    def __init__(self, width, height, rows):
        self.width = width
        self.height = height
        self.rows = rows

    @classmethod
    def filled(cls, width, height, value=0):
        return cls(width, height, [[value] * width for _ in range(height)])

    def copy(self):
        return Plane(self.width, self.height, [list(row) for row in self.rows])

    # Nearest-pixel rule
    def pixel(self, x, y):
        return self.rows[clamp(y, 0, self.height - 1)][clamp(x, 0, self.width - 1)]

    def window(self, x0, y0, width, height):
        columns = [clamp(x, 0, self.width - 1) for x in range(x0, x0 + width)]
        window = []
        for y in range(y0, y0 + height):
            row = self.rows[clamp(y, 0, self.height - 1)]
            window.append([row[x] for x in columns])
        return window


# The block only reads the pyramid. The cases build each level as the 2x2 box
# average of the level above, rounded half up, with a missing bottom row
# taken from the last row.
def downscale(plane):
    width = plane.width // 2
    height = (plane.height + 1) // 2
    rows = []
    for y in range(height):
        upper = plane.rows[2 * y]
        lower = plane.rows[min(2 * y + 1, plane.height - 1)]
        rows.append([(upper[2 * x] + upper[2 * x + 1] + lower[2 * x] + lower[2 * x + 1] + 2) >> 2
                     for x in range(width)])
    return Plane(width, height, rows)


@dataclass
class Pyramid:
    full: Plane
    half: Plane
    quarter: Plane

    @classmethod
    def from_full(cls, full):
        half = downscale(full)
        return cls(full, half, downscale(half))


# ----------------------------------------------------------------------------
# Memory image
# ----------------------------------------------------------------------------

class Memory:

    PAGE = 4096

    def __init__(self):
        self.pages = {}

    def copy(self):
        memory = Memory()
        memory.pages = {number: bytearray(page) for number, page in self.pages.items()}
        return memory

    def read(self, address, length):
        data = bytearray()
        while length > 0:
            number, offset = divmod(address, self.PAGE)
            count = min(length, self.PAGE - offset)
            page = self.pages.get(number)
            data += page[offset:offset + count] if page else bytes(count)
            address += count
            length -= count
        return bytes(data)

    def write(self, address, data):
        position = 0
        while position < len(data):
            number, offset = divmod(address + position, self.PAGE)
            count = min(len(data) - position, self.PAGE - offset)
            page = self.pages.setdefault(number, bytearray(self.PAGE))
            page[offset:offset + count] = data[position:position + count]
            position += count

    def read_plane(self, base, stride, width, height):
        return Plane(width, height, [list(self.read(base + y * stride, width)) for y in range(height)])

    def write_plane(self, base, stride, plane):
        for y, row in enumerate(plane.rows):
            self.write(base + y * stride, bytes(row))

    # $readmemh text over whole 32-byte words, one run per region
    def to_hex(self, regions, title):
        lines = [f"// {title}"]
        for base, size in regions:
            assert base % WORD_BYTES == 0 and size % WORD_BYTES == 0
            lines.append(f"@{base // WORD_BYTES:08x}")
            for address in range(base, base + size, WORD_BYTES):
                word = int.from_bytes(self.read(address, WORD_BYTES), "little")
                lines.append(f"{word:064x}")
        return "\n".join(lines) + "\n"

    @classmethod
    def from_hex(cls, text):
        memory = cls()
        for address, word in parse_hex(text):
            memory.write(address * WORD_BYTES, word.to_bytes(WORD_BYTES, "little"))
        return memory


def parse_hex(text):
    address = 0
    for line in text.splitlines():
        line = line.split("//", 1)[0].strip()
        for token in line.split():
            if token.startswith("@"):
                address = int(token[1:], 16)
            else:
                yield address, int(token, 16)
                address += 1


# ----------------------------------------------------------------------------
# Registers (Orangewood-ASW Interface, section 3.1)
# ----------------------------------------------------------------------------

REGISTER_FIELDS = (
    "frame_size",
    "cur_full_base",
    "cur_half_base",
    "cur_quarter_base",
    "ref_full_base",
    "ref_half_base",
    "ref_quarter_base",
    "full_stride",
    "half_stride",
    "quarter_stride",
    "vector_base",
    "vector_stride",
    "source_base",
    "dest_base",
    "channel_stride",
    "time_ratio",
)


@dataclass
class FieldJob:
    source_base: int
    dest_base: int
    time_ratio: int


@dataclass
class Config:
    frame_size: int = 0
    cur_full_base: int = 0
    cur_half_base: int = 0
    cur_quarter_base: int = 0
    ref_full_base: int = 0
    ref_half_base: int = 0
    ref_quarter_base: int = 0
    full_stride: int = 0
    half_stride: int = 0
    quarter_stride: int = 0
    vector_base: int = 0
    vector_stride: int = 0
    source_base: int = 0
    dest_base: int = 0
    channel_stride: int = 0
    time_ratio: int = 0

    @property
    def width(self):
        return self.frame_size & 0x1FFF

    @property
    def height(self):
        return (self.frame_size >> 16) & 0x1FFF

    @property
    def blocks_across(self):
        return self.width // BLOCK

    @property
    def blocks_down(self):
        return (self.height + BLOCK - 1) // BLOCK

    def words(self):
        return [getattr(self, name) for name in REGISTER_FIELDS]


# Field job count, registers 0x14 to 0x50, then each field job
def parse_config(text):
    words = [word for _, word in parse_hex(text)]
    count = words[0]
    config = Config(*words[1:1 + len(REGISTER_FIELDS)])
    rest = words[1 + len(REGISTER_FIELDS):]
    jobs = [FieldJob(*rest[3 * index:3 * index + 3]) for index in range(count)]
    return config, jobs


def format_config(config, jobs, title):
    words = [len(jobs)] + config.words()
    for job in jobs:
        words += [job.source_base, job.dest_base, job.time_ratio]
    return f"// {title}\n" + "".join(f"{word & 0xFFFFFFFF:08x}\n" for word in words)


# ----------------------------------------------------------------------------
# Motion search (Orangewood-ASW Interface, sections 4.2, 4.3 and 4.5)
# ----------------------------------------------------------------------------

@dataclass
class Candidate:
    level: int
    ox: int
    oy: int
    sad: int

    # Lowest SAD, then smallest |ox| + |oy|, then raster order
    def rank(self):
        return (self.sad, abs(self.ox) + abs(self.oy), self.oy, self.ox)

    def term(self):
        return ((self.level & 3) << 30
                | ((self.oy + 8) & 0x1F) << 25
                | ((self.ox + 8) & 0x1F) << 20
                | (self.sad & 0xFFFF))


@dataclass
class LevelResult:
    centre: tuple
    winner: Candidate
    candidates: list

    @property
    def offset(self):
        return (self.centre[0] + self.winner.ox, self.centre[1] + self.winner.oy)


@dataclass
class BlockResult:
    quarter: LevelResult
    half: LevelResult
    full: LevelResult

    @property
    def dx(self):
        return -4 * self.full.offset[0]

    @property
    def dy(self):
        return -4 * self.full.offset[1]

    @property
    def cost(self):
        return self.full.winner.sad

    @property
    def candidates(self):
        return self.quarter.candidates + self.half.candidates + self.full.candidates

    def entry(self):
        return pack_vector(self.dx, self.dy, self.cost)


def search_level(level, current, previous, x0, y0, size, centre, radius):
    block = current.window(x0, y0, size, size)
    span = size + 2 * radius
    window = previous.window(x0 + centre[0] - radius, y0 + centre[1] - radius, span, span)
    candidates = []
    for oy in range(-radius, radius + 1):
        for ox in range(-radius, radius + 1):
            left = ox + radius
            sad = 0
            for j in range(size):
                reference = window[oy + radius + j][left:left + size]
                sad += sum(abs(a - b) for a, b in zip(block[j], reference))
            candidates.append(Candidate(level, ox, oy, sad))
    winner = min(candidates, key=Candidate.rank)
    return LevelResult(centre, winner, candidates)


def search_block(current, previous, bx, by):
    quarter = search_level(QUARTER, current.quarter, previous.quarter,
                           4 * bx, 4 * by, 4, (0, 0), 8)
    q = quarter.offset
    half = search_level(HALF, current.half, previous.half,
                        8 * bx, 8 * by, 8, (2 * q[0], 2 * q[1]), 2)
    h = half.offset
    full = search_level(FULL, current.full, previous.full,
                        16 * bx, 16 * by, 16, (2 * h[0], 2 * h[1]), 2)
    return BlockResult(quarter, half, full)


def pack_vector(dx, dy, cost):
    return (dx & 0xFFFF) | (dy & 0xFFFF) << 16 | (cost & 0xFFFF) << 32


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_vector(entry):
    return signed16(entry), signed16(entry >> 16), (entry >> 32) & 0xFFFF


@dataclass
class MotionResult:
    blocks: list
    count: int
    signature: int


def motion_search(current, previous, blocks_across, blocks_down):
    blocks = []
    count = 0
    signature = 0
    for by in range(blocks_down):
        row = []
        for bx in range(blocks_across):
            result = search_block(current, previous, bx, by)
            for candidate in result.candidates:
                count += 1
                signature = (signature + candidate.term()) & 0xFFFFFFFF
            row.append(result)
        blocks.append(row)
    return MotionResult(blocks, count & 0xFFFFFFFF, signature)


def read_pyramid(memory, config, prefix):
    width = config.width
    height = config.height
    return Pyramid(
        memory.read_plane(getattr(config, prefix + "_full_base"), config.full_stride,
                          width, height),
        memory.read_plane(getattr(config, prefix + "_half_base"), config.half_stride,
                          width // 2, (height + 1) // 2),
        memory.read_plane(getattr(config, prefix + "_quarter_base"), config.quarter_stride,
                          width // 4, (height + 3) // 4))


def motion_job(memory, config):
    current = read_pyramid(memory, config, "cur")
    previous = read_pyramid(memory, config, "ref")
    result = motion_search(current, previous, config.blocks_across, config.blocks_down)
    for by, row in enumerate(result.blocks):
        for bx, block in enumerate(row):
            address = config.vector_base + by * config.vector_stride + 8 * bx
            memory.write(address, block.entry().to_bytes(8, "little"))
    return result


# ----------------------------------------------------------------------------
# Extrapolation and projection (Orangewood-ASW Interface, section 4.4)
# ----------------------------------------------------------------------------

def extrapolate(component, time_ratio):
    quotient, remainder = divmod(component * time_ratio, 32768)
    if 2 * remainder > 32768 or (2 * remainder == 32768 and quotient & 1):
        quotient += 1
    return quotient


def project(source, destination, vectors, time_ratio):
    width = source.width
    height = source.height
    for by, row in enumerate(vectors):
        for bx, (dx, dy) in enumerate(row):
            ex = extrapolate(dx, time_ratio)
            ey = extrapolate(dy, time_ratio)
            ix, fx = ex >> 2, ex & 3
            iy, fy = ey >> 2, ey & 3
            weight_here = (4 - fx) * (4 - fy)
            weight_left = fx * (4 - fy)
            weight_up = (4 - fx) * fy
            weight_corner = fx * fy
            for j in range(BLOCK):
                y = BLOCK * by + j
                target_y = y + iy
                if y >= height or not 0 <= target_y < height:
                    continue
                for i in range(BLOCK):
                    x = BLOCK * bx + i
                    target_x = x + ix
                    if x >= width or not 0 <= target_x < width:
                        continue
                    value = (weight_here * source.pixel(x, y)
                             + weight_left * source.pixel(x - 1, y)
                             + weight_up * source.pixel(x, y - 1)
                             + weight_corner * source.pixel(x - 1, y - 1)
                             + 8) >> 4
                    destination.rows[target_y][target_x] = value


def read_vectors(memory, config):
    vectors = []
    for by in range(config.blocks_down):
        row = []
        for bx in range(config.blocks_across):
            address = config.vector_base + by * config.vector_stride + 8 * bx
            dx, dy, _ = unpack_vector(int.from_bytes(memory.read(address, 8), "little"))
            row.append((dx, dy))
        vectors.append(row)
    return vectors


# Only pixels that a block writes change, so the field buffer is read first
# and written back whole.
def field_job(memory, config, job):
    width = config.width
    height = config.height
    source = memory.read_plane(job.source_base, config.channel_stride, width, height)
    field = memory.read_plane(job.dest_base, config.channel_stride, width, height)
    project(source, field, read_vectors(memory, config), job.time_ratio)
    memory.write_plane(job.dest_base, config.channel_stride, field)
    return field


def run_jobs(memory, config, jobs):
    result = motion_job(memory, config)
    for job in jobs:
        field_job(memory, config, job)
    return result


# ----------------------------------------------------------------------------
# Formula planes and line signatures
# ----------------------------------------------------------------------------

# Byte of pixel (x, y) of a formula plane: the top byte of a 32-bit integer
# hash (lowbias32) of the seed XOR {y[15:0], x[15:0]}. The bench builds whole
# frames this way, so no case file holds them.
def pattern_hash(value):
    value &= 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x7FEB352D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x846CA68B) & 0xFFFFFFFF
    value ^= value >> 16
    return value


def pattern_plane(seed, width, height):
    rows = []
    for y in range(height):
        line = seed ^ (y & 0xFFFF) << 16
        rows.append([pattern_hash(line ^ (x & 0xFFFF)) >> 24 for x in range(width)])
    return Plane(width, height, rows)


FNV_OFFSET = 0x811C9DC5
FNV_PRIME = 0x01000193


# 32-bit FNV-1a over the bytes of one line. Each step is a bijection of the
# state for a given byte, so one changed byte always changes the signature.
def line_signature(data):
    value = FNV_OFFSET
    for byte in data:
        value = ((value ^ byte) * FNV_PRIME) & 0xFFFFFFFF
    return value


def plane_signatures(plane):
    return [line_signature(row) for row in plane.rows]


# A field case holds the vector field alone. Its source plane and the field
# buffer's preload are formula planes whose seeds follow the field job in
# config.hex.
def field_case_job(memory, config, job, source_seed, preload_seed):
    width = config.width
    height = config.height
    memory.write_plane(job.source_base, config.channel_stride,
                       pattern_plane(source_seed, width, height))
    memory.write_plane(job.dest_base, config.channel_stride,
                       pattern_plane(preload_seed, width, height))
    return field_job(memory, config, job)


# ----------------------------------------------------------------------------
# Case replay
# ----------------------------------------------------------------------------

def replay_field_case(folder):
    memory = Memory.from_hex((folder / "memory.hex").read_text())
    words = [word for _, word in parse_hex((folder / "config.hex").read_text())]
    config, jobs = parse_config((folder / "config.hex").read_text())
    source_seed, preload_seed = words[1 + len(REGISTER_FIELDS) + 3 * len(jobs):][:2]
    field = field_case_job(memory, config, jobs[0], source_seed, preload_seed)
    expected = [word for _, word in parse_hex((folder / "lines.hex").read_text())]

    errors = 0
    for line, (actual, word) in enumerate(zip(plane_signatures(field), expected)):
        if actual != word:
            errors += 1
            if errors <= 10:
                print(f"line {line}: model {actual:08x}, case {word:08x}")
    if len(expected) != config.height:
        errors += 1
        print(f"lines.hex holds {len(expected)} signatures for {config.height} lines")

    print(f"{folder.name}: field job of {config.blocks_across * config.blocks_down} blocks, "
          f"{len(expected)} line signatures, {errors} mismatches")
    return errors == 0


def replay_case(folder):
    folder = Path(folder)
    if (folder / "lines.hex").exists():
        return replay_field_case(folder)
    memory = Memory.from_hex((folder / "memory.hex").read_text())
    config, jobs = parse_config((folder / "config.hex").read_text())
    result = run_jobs(memory, config, jobs)

    errors = 0
    for address, word in parse_hex((folder / "expected.hex").read_text()):
        actual = int.from_bytes(memory.read(address * WORD_BYTES, WORD_BYTES), "little")
        if actual != word:
            errors += 1
            if errors <= 10:
                print(f"word {address:08x}: model {actual:064x}")
                print(f"               case  {word:064x}")

    counts = [word for _, word in parse_hex((folder / "counts.hex").read_text())]
    if counts != [result.count, result.signature]:
        errors += 1
        print(f"counts: model {result.count:08x} {result.signature:08x}, "
              f"case {' '.join(f'{word:08x}' for word in counts)}")

    print(f"{folder.name}: {len(jobs)} field jobs, {result.count} candidates, "
          f"signature {result.signature:08x}, {errors} mismatches")
    return errors == 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("usage: asw_model.py CASE_FOLDER...")
        sys.exit(2)
    passed = [replay_case(folder) for folder in sys.argv[1:]]
    sys.exit(0 if all(passed) else 1)
