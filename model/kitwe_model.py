# Kitwe-MVX reference model

import pathlib
import re
from dataclasses import dataclass, field


def package_lanes():
    """Read LANES from the RTL package, which is the only place that sets it."""
    text = (pathlib.Path(__file__).resolve().parent.parent / "rtl" / "kitwe_pkg.sv").read_text()
    found = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if not found:
        raise AssertionError("LANES not found in rtl/kitwe_pkg.sv")
    return int(found.group(1))


LANES = package_lanes()
CORES = 4
CTU_UNITS = 32
CTU_SAMPLES = 128
HISTORY_SIZE = 5
MERGE_SIZE = 6
MEMORY_WORDS = 32768
CTU_BYTES = 512

MV_MIN = -(1 << 17)
MV_MAX = (1 << 17) - 1

SRC_ZERO = 0
SRC_SPATIAL = 1
SRC_TEMPORAL = 2
SRC_HISTORY = 3
SRC_PAIRWISE = 4

CFG_PICTURE = 0
CFG_SCALE = 1
CFG_LAG = 2
CFG_COL_BASE = 3
CFG_OUT_BASE = 4
CFG_CTU_START = 5


# Word formats: (name, lsb, width, signed)

# The record and the merge candidate share their motion fields
MOTION_FIELDS = (
    ("mv0x", 0, 18, True),
    ("mv0y", 18, 18, True),
    ("mv1x", 36, 18, True),
    ("mv1y", 54, 18, True),
    ("ref0", 72, 4, False),
    ("ref1", 76, 4, False),
    ("dir", 80, 2, False),
    ("bcw", 82, 3, False),
)

RECORD_FIELDS = MOTION_FIELDS + (
    ("affine", 85, 1, False),
    ("ibc", 86, 1, False),
    ("hpel", 87, 1, False),
    ("cu_x", 88, 5, False),
    ("cu_y", 93, 5, False),
    ("cu_w", 98, 3, False),
    ("cu_h", 101, 3, False),
)
RECORD_WIDTH = 120

REQUEST_FIELDS = (
    ("x", 0, 5, False),
    ("y", 5, 5, False),
    ("w", 10, 3, False),
    ("h", 13, 3, False),
    ("ibc", 16, 1, False),
    ("amvp_list", 17, 1, False),
    ("amvp_ref", 18, 4, False),
    ("config", 63, 1, False),
)

CONFIG_TYPE_LSB = 59
CONFIG_FIELDS = {
    CFG_PICTURE: (("width", 0, 16, False), ("height", 16, 16, False)),
    CFG_SCALE: (("factor", 0, 13, True), ("list", 16, 1, False), ("ref", 17, 4, False)),
    CFG_LAG: (("lag", 0, 4, False),),
    CFG_COL_BASE: (("base", 0, 40, False),),
    CFG_OUT_BASE: (("base", 0, 40, False),),
    CFG_CTU_START: (("row", 0, 6, False), ("column", 6, 6, False), ("parity", 12, 1, False),
                    ("first", 13, 1, False)),
}

COMMIT_END_OF_CTU = 120
COMMIT_HISTORY = 121
COMMIT_WIDTH = 128

CANDIDATE_FIELDS = MOTION_FIELDS + (
    ("hpel", 85, 1, False),
    ("source", 86, 3, False),
)
CANDIDATE_WIDTH = 96
AMVP_FIELDS = (("mvx", 0, 18, True), ("mvy", 18, 18, True))
AMVP_WIDTH = 36
AMVP_LSB = MERGE_SIZE * CANDIDATE_WIDTH
RESPONSE_WIDTH = AMVP_LSB + 2 * AMVP_WIDTH

COMPRESSED_FIELDS = (
    ("mv0x", 0, 10, False),
    ("mv0y", 10, 10, False),
    ("mv1x", 20, 10, False),
    ("mv1y", 30, 10, False),
    ("ref0", 40, 4, False),
    ("ref1", 44, 4, False),
    ("dir", 48, 2, False),
)
COMPRESSED_WIDTH = 64

assert RESPONSE_WIDTH == 648


def pack(fields, values):
    word = 0
    for name, lsb, width, signed in fields:
        value = values.get(name, 0)
        if signed:
            if not -(1 << (width - 1)) <= value < 1 << (width - 1):
                raise ValueError(f"{name}={value} does not fit {width} signed bits")
            value &= (1 << width) - 1
        elif not 0 <= value < 1 << width:
            raise ValueError(f"{name}={value} does not fit {width} bits")
        word |= value << lsb
    return word


def unpack(fields, word):
    values = {}
    for name, lsb, width, signed in fields:
        value = (word >> lsb) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        values[name] = value
    return values


# Motion record

@dataclass(frozen=True)
class Record:
    mv0x: int = 0
    mv0y: int = 0
    mv1x: int = 0
    mv1y: int = 0
    ref0: int = 0
    ref1: int = 0
    dir: int = 0
    bcw: int = 0
    affine: int = 0
    ibc: int = 0
    hpel: int = 0
    cu_x: int = 0
    cu_y: int = 0
    cu_w: int = 0
    cu_h: int = 0

    def pack(self):
        return pack(RECORD_FIELDS, self.__dict__)

    @staticmethod
    def unpack(word):
        if word >> RECORD_WIDTH:
            raise ValueError("reserved record bits set")
        return Record(**unpack(RECORD_FIELDS, word))

    def regular(self):
        return self.dir != 0 and self.ibc == 0

    def motion(self):
        return motion_key(self)


def motion_key(item):
    # Same motion: equal dir, and equal vector and reference on every list that dir uses
    key = [item.dir]
    if item.dir & 1:
        key += [item.mv0x, item.mv0y, item.ref0]
    if item.dir & 2:
        key += [item.mv1x, item.mv1y, item.ref1]
    return tuple(key)


@dataclass(frozen=True)
class Candidate:
    mv0x: int = 0
    mv0y: int = 0
    mv1x: int = 0
    mv1y: int = 0
    ref0: int = 0
    ref1: int = 0
    dir: int = 0
    bcw: int = 0
    hpel: int = 0
    source: int = SRC_ZERO

    def pack(self):
        return pack(CANDIDATE_FIELDS, self.__dict__)

    @staticmethod
    def from_record(record, source):
        # Clear the fields of a list that dir does not use
        use0 = record.dir & 1
        use1 = record.dir >> 1 & 1
        return Candidate(
            mv0x=record.mv0x if use0 else 0,
            mv0y=record.mv0y if use0 else 0,
            mv1x=record.mv1x if use1 else 0,
            mv1y=record.mv1y if use1 else 0,
            ref0=record.ref0 if use0 else 0,
            ref1=record.ref1 if use1 else 0,
            dir=record.dir,
            bcw=record.bcw,
            hpel=record.hpel,
            source=source,
        )


@dataclass
class CandidateSet:
    merge: list
    amvp: list

    def pack(self):
        if len(self.merge) != MERGE_SIZE or len(self.amvp) != 2:
            raise AssertionError("candidate set is not six merge candidates and two AMVP pairs")
        word = 0
        for index, candidate in enumerate(self.merge):
            word |= candidate.pack() << (CANDIDATE_WIDTH * index)
        for index, (mvx, mvy) in enumerate(self.amvp):
            word |= pack(AMVP_FIELDS, {"mvx": mvx, "mvy": mvy}) << (AMVP_LSB + AMVP_WIDTH * index)
        return word

    @staticmethod
    def unpack(word):
        merge = [Candidate(**unpack(CANDIDATE_FIELDS, word >> (CANDIDATE_WIDTH * index)))
                 for index in range(MERGE_SIZE)]
        amvp = []
        for index in range(2):
            values = unpack(AMVP_FIELDS, word >> (AMVP_LSB + AMVP_WIDTH * index))
            amvp.append((values["mvx"], values["mvy"]))
        return CandidateSet(merge, amvp)


# Request, configuration and commit words

def request_word(x, y, w_log, h_log, ibc=0, amvp_list=0, amvp_ref=0):
    return pack(REQUEST_FIELDS, {"x": x, "y": y, "w": w_log, "h": h_log, "ibc": ibc,
                                 "amvp_list": amvp_list, "amvp_ref": amvp_ref})


def config_word(kind, **values):
    return 1 << 63 | kind << CONFIG_TYPE_LSB | pack(CONFIG_FIELDS[kind], values)


def commit_word(record, end_of_ctu=0, history=0):
    return record.pack() | end_of_ctu << COMMIT_END_OF_CTU | history << COMMIT_HISTORY


def decode_commit(word):
    if word >> (COMMIT_HISTORY + 1):
        raise ValueError("reserved commit bits set")
    record = Record.unpack(word & ((1 << RECORD_WIDTH) - 1))
    return record, word >> COMMIT_END_OF_CTU & 1, word >> COMMIT_HISTORY & 1


# Motion compression

def compress_component(value):
    sign = -1 if value < 0 else 0
    scale = ((value ^ sign) | 31).bit_length() - 1 - 5
    if scale < 0:
        exponent = 0
        mantissa = value
    else:
        rounded = (value + ((1 << scale) >> 1)) >> scale
        exponent = scale + ((rounded ^ sign) >> 5)
        mantissa = (rounded & 31) | (sign << 5)
    if not 0 <= exponent < 16:
        raise AssertionError(f"exponent {exponent} of {value} out of range")
    return (mantissa & 63) << 4 | exponent


def restore_component(stored):
    exponent = stored & 15
    mantissa = stored >> 4 & 63
    if mantissa >= 32:
        mantissa -= 64
    if exponent == 0:
        return mantissa
    return (mantissa ^ 32) << (exponent - 1)


def compress_record(record):
    if record is None or record.dir == 0 or record.ibc:
        return 0
    return pack(COMPRESSED_FIELDS, {
        "mv0x": compress_component(record.mv0x),
        "mv0y": compress_component(record.mv0y),
        "mv1x": compress_component(record.mv1x),
        "mv1y": compress_component(record.mv1y),
        "ref0": record.ref0,
        "ref1": record.ref1,
        "dir": record.dir,
    })


def scale_component(value, factor):
    product = factor * value
    magnitude = (abs(product) + 127) >> 8
    scaled = -magnitude if product < 0 else magnitude
    return min(MV_MAX, max(MV_MIN, scaled))


# Partition state

@dataclass
class Request:
    x: int
    y: int
    width_units: int
    height_units: int
    ibc: int
    amvp_list: int
    amvp_ref: int

    @staticmethod
    def decode(word):
        values = unpack(REQUEST_FIELDS, word)
        return Request(values["x"], values["y"], 1 << values["w"], 1 << values["h"],
                       values["ibc"], values["amvp_list"], values["amvp_ref"])


@dataclass
class Partition:
    core: int
    width: int = 0
    height: int = 0
    scale: list = field(default_factory=lambda: [[0] * 16, [0] * 16])
    lag: int = 2
    col_base: int = 0
    out_base: int = 0
    row: int = 0
    column: int = 0
    parity: int = 0
    started: bool = False
    motion: list = field(default_factory=lambda: [None] * (CTU_UNITS * CTU_UNITS))
    left: list = field(default_factory=lambda: [None] * CTU_UNITS)
    next_left: list = field(default_factory=lambda: [None] * CTU_UNITS)
    history: list = field(default_factory=lambda: [[] for _ in range(LANES)])

    def ctus_per_row(self):
        return (self.width + CTU_SAMPLES - 1) // CTU_SAMPLES

    def ctu_rows(self):
        return (self.height + CTU_SAMPLES - 1) // CTU_SAMPLES

    def inside_picture(self, ux, uy):
        x = (self.column * CTU_UNITS + ux) * 4
        y = (self.row * CTU_UNITS + uy) * 4
        return 0 <= x < self.width and 0 <= y < self.height

    def last_unit_row(self):
        # Bottom line: the last 4x4 row of this CTU inside the picture
        return min(CTU_UNITS - 1, self.height // 4 - 1 - self.row * CTU_UNITS)

    def reference_count(self):
        count = 0
        while count < 16 and self.scale[0][count] != 0:
            count += 1
        return max(1, count)


class Cluster:
    def __init__(self, memory=None):
        self.memory = list(memory) if memory is not None else [0] * MEMORY_WORDS
        self.partitions = [Partition(core) for core in range(CORES)]
        self.lines = {}
        self.written_words = {}

    # Neighbor access

    def neighbor(self, part, ux, uy):
        if not part.inside_picture(ux, uy):
            return None
        if 0 <= ux < CTU_UNITS and 0 <= uy < CTU_UNITS:
            return part.motion[uy * CTU_UNITS + ux]
        if ux == -1 and 0 <= uy < CTU_UNITS:
            return part.left[uy]
        if uy == -1 and -1 <= ux <= CTU_UNITS:
            column = part.column + (ux // CTU_UNITS)
            line = self.lines.get((part.parity, part.row - 1, column))
            if line is None:
                raise AssertionError(f"core {part.core}: above line of row {part.row - 1} "
                                     f"column {column} was never written")
            record = line[ux % CTU_UNITS]
            if record is None:
                raise AssertionError(f"core {part.core}: above unit {ux} of row {part.row - 1} missing")
            return record
        return None

    def spatial(self, part, request):
        x, y = request.x, request.y
        wu, hu = request.width_units, request.height_units
        return {
            "A0": self.neighbor(part, x - 1, y + hu),
            "A1": self.neighbor(part, x - 1, y + hu - 1),
            "B0": self.neighbor(part, x + wu, y - 1),
            "B1": self.neighbor(part, x + wu - 1, y - 1),
            "B2": self.neighbor(part, x - 1, y - 1),
        }

    # Collocated motion

    def collocated_word(self, part, ux, uy):
        block_x = ux // 4
        block_y = uy // 4
        column = part.column + block_x // 8
        index = block_y * 8 + block_x % 8
        address = part.col_base + (part.row * part.ctus_per_row() + column) * CTU_BYTES + 8 * index
        word_index = address // 8
        if not 0 <= word_index < MEMORY_WORDS:
            raise AssertionError(f"core {part.core}: collocated read at {address:#x} outside the memory image")
        # Only a partition's own earlier writes are ordered ahead of its reads
        output_end = part.out_base + part.ctus_per_row() * part.ctu_rows() * CTU_BYTES
        if part.out_base <= address < output_end:
            raise AssertionError(f"core {part.core}: collocated read at {address:#x} inside the picture's own output")
        if self.written_words.get(word_index, part.core) != part.core:
            raise AssertionError(f"core {part.core}: collocated read at {address:#x} hits compressed output "
                                 f"of core {self.written_words[word_index]}")
        return self.memory[word_index]

    def collocated(self, part, request):
        x, y = request.x, request.y
        wu, hu = request.width_units, request.height_units
        c0x, c0y = x + wu, y + hu
        if c0y <= CTU_UNITS - 1 and part.inside_picture(c0x, c0y):
            values = unpack(COMPRESSED_FIELDS, self.collocated_word(part, c0x, c0y))
            if values["dir"] != 0:
                return values
        values = unpack(COMPRESSED_FIELDS, self.collocated_word(part, x + wu // 2, y + hu // 2))
        if values["dir"] != 0:
            return values
        return None

    @staticmethod
    def collocated_vector(values, wanted):
        # Take the wanted list if the record uses it, else the other one
        source = wanted if values["dir"] >> wanted & 1 else 1 - wanted
        return (restore_component(values[f"mv{source}x"]),
                restore_component(values[f"mv{source}y"]))

    # Candidate lists

    def temporal_merge(self, part, collocated):
        use1 = part.scale[1][0] != 0
        vectors = {}
        for list_index in (0, 1):
            if list_index == 1 and not use1:
                vectors[list_index] = (0, 0)
                continue
            mvx, mvy = self.collocated_vector(collocated, list_index)
            factor = part.scale[list_index][0]
            vectors[list_index] = (scale_component(mvx, factor), scale_component(mvy, factor))
        return Candidate(mv0x=vectors[0][0], mv0y=vectors[0][1], mv1x=vectors[1][0], mv1y=vectors[1][1],
                         ref0=0, ref1=0, dir=3 if use1 else 1, source=SRC_TEMPORAL)

    @staticmethod
    def pairwise(first, second):
        values = {"dir": first.dir | second.dir, "bcw": 0,
                  "hpel": first.hpel if first.hpel == second.hpel else 0, "source": SRC_PAIRWISE}
        for list_index in (0, 1):
            bit = 1 << list_index
            mvx, mvy, ref = f"mv{list_index}x", f"mv{list_index}y", f"ref{list_index}"
            if first.dir & bit and second.dir & bit:
                values[mvx] = half_toward_zero(getattr(first, mvx) + getattr(second, mvx))
                values[mvy] = half_toward_zero(getattr(first, mvy) + getattr(second, mvy))
                values[ref] = getattr(first, ref)
            elif first.dir & bit or second.dir & bit:
                source = first if first.dir & bit else second
                values[mvx] = getattr(source, mvx)
                values[mvy] = getattr(source, mvy)
                values[ref] = getattr(source, ref)
        return Candidate(**values)

    def zero_merge(self, part, index):
        count = part.reference_count()
        ref = index if index < count else 0
        both = part.scale[1][0] != 0
        return Candidate(ref0=ref, ref1=ref if both else 0, dir=3 if both else 1, source=SRC_ZERO)

    def regular_merge(self, part, lane, request, neighbors, collocated):
        def source(name):
            record = neighbors[name]
            return record if record is not None and record.regular() else None

        b1, a1, b0, a0, b2 = (source(name) for name in ("B1", "A1", "B0", "A0", "B2"))
        merge = []

        # Spatial candidates with their pruning pairs
        if b1:
            merge.append(Candidate.from_record(b1, SRC_SPATIAL))
        if a1 and not (b1 and a1.motion() == b1.motion()):
            merge.append(Candidate.from_record(a1, SRC_SPATIAL))
        if b0 and not (b1 and b0.motion() == b1.motion()):
            merge.append(Candidate.from_record(b0, SRC_SPATIAL))
        if a0 and not (a1 and a0.motion() == a1.motion()):
            merge.append(Candidate.from_record(a0, SRC_SPATIAL))
        if len(merge) < 4 and b2:
            if not (a1 and b2.motion() == a1.motion()) and not (b1 and b2.motion() == b1.motion()):
                merge.append(Candidate.from_record(b2, SRC_SPATIAL))

        # Temporal candidate
        if collocated is not None:
            merge.append(self.temporal_merge(part, collocated))

        # History, newest first
        pruned = {record.motion() for record in (a1, b1) if record}
        for entry in reversed(part.history[lane]):
            if len(merge) >= 5:
                break
            if entry.regular() and entry.motion() not in pruned:
                merge.append(Candidate.from_record(entry, SRC_HISTORY))

        # Pairwise average and zero fill
        if 2 <= len(merge) <= 5:
            merge.append(self.pairwise(merge[0], merge[1]))
        index = 0
        while len(merge) < MERGE_SIZE:
            merge.append(self.zero_merge(part, index))
            index += 1
        return merge

    def amvp(self, part, lane, request, neighbors, collocated):
        wanted = request.amvp_list
        ref = request.amvp_ref

        def vector(record):
            if record is None or not record.regular() or not record.dir >> wanted & 1:
                return None
            if getattr(record, f"ref{wanted}") != ref:
                return None
            return (getattr(record, f"mv{wanted}x"), getattr(record, f"mv{wanted}y"))

        def first(names):
            for name in names:
                found = vector(neighbors[name])
                if found is not None:
                    return found
            return None

        # Spatial A and B
        predictors = []
        left = first(("A0", "A1"))
        above = first(("B0", "B1", "B2"))
        if left is not None:
            predictors.append(left)
        if above is not None and above != left:
            predictors.append(above)

        # Temporal
        if len(predictors) < 2 and collocated is not None:
            mvx, mvy = self.collocated_vector(collocated, wanted)
            factor = part.scale[wanted][ref]
            predictors.append((scale_component(mvx, factor), scale_component(mvy, factor)))

        # History, newest first
        for entry in reversed(part.history[lane]):
            if len(predictors) >= 2:
                break
            found = vector(entry)
            if found is not None:
                predictors.append(found)

        while len(predictors) < 2:
            predictors.append((0, 0))
        return predictors

    def ibc_merge(self, part, lane, request, neighbors):
        def source(name):
            record = neighbors[name]
            return record if record is not None and record.ibc else None

        def block_vector(record):
            return (record.mv0x, record.mv0y)

        def candidate(vector, origin):
            return Candidate(mv0x=vector[0], mv0y=vector[1], dir=1, source=origin)

        a1 = source("A1")
        b1 = source("B1")
        merge = []
        if a1:
            merge.append(candidate(block_vector(a1), SRC_SPATIAL))
        if b1 and not (a1 and block_vector(a1) == block_vector(b1)):
            merge.append(candidate(block_vector(b1), SRC_SPATIAL))

        # History, newest first
        pruned = {block_vector(record) for record in (a1, b1) if record}
        for entry in reversed(part.history[lane]):
            if len(merge) >= MERGE_SIZE:
                break
            if entry.ibc and block_vector(entry) not in pruned:
                merge.append(candidate(block_vector(entry), SRC_HISTORY))

        # Zero block vectors carry dir 0
        while len(merge) < MERGE_SIZE:
            merge.append(Candidate())
        return merge

    def candidate_set(self, part, lane, request):
        if not self.request_legal(part, request):
            return CandidateSet([Candidate()] * MERGE_SIZE, [(0, 0), (0, 0)])
        neighbors = self.spatial(part, request)
        if request.ibc:
            merge = self.ibc_merge(part, lane, request, neighbors)
            amvp = [(merge[0].mv0x, merge[0].mv0y), (merge[1].mv0x, merge[1].mv0y)]
            return CandidateSet(merge, amvp)
        collocated = self.collocated(part, request)
        merge = self.regular_merge(part, lane, request, neighbors, collocated)
        amvp = self.amvp(part, lane, request, neighbors, collocated)
        return CandidateSet(merge, amvp)

    @staticmethod
    def request_legal(part, request):
        wu, hu = request.width_units, request.height_units
        if wu > 32 or hu > 32 or wu * hu < 2:
            return False
        if request.x + wu > CTU_UNITS or request.y + hu > CTU_UNITS:
            return False
        return part.inside_picture(request.x + wu - 1, request.y + hu - 1)

    # Configuration

    def configure(self, part, word):
        kind = word >> CONFIG_TYPE_LSB & 15
        if kind not in CONFIG_FIELDS:
            return
        values = unpack(CONFIG_FIELDS[kind], word)
        if kind == CFG_PICTURE:
            part.width = values["width"]
            part.height = values["height"]
        elif kind == CFG_SCALE:
            part.scale[values["list"]][values["ref"]] = values["factor"]
        elif kind == CFG_LAG:
            part.lag = max(2, values["lag"])
        elif kind == CFG_COL_BASE:
            part.col_base = values["base"]
        elif kind == CFG_OUT_BASE:
            part.out_base = values["base"]
        elif kind == CFG_CTU_START:
            self.start_ctu(part, values["row"], values["column"], values["parity"], values["first"])

    def start_ctu(self, part, row, column, parity, first):
        new_picture = not part.started or first
        if parity != part.parity and part.started and not first:
            raise AssertionError(f"core {part.core}: parity changes without a picture start")
        if new_picture and row % CORES != part.core:
            raise AssertionError(f"core {part.core}: picture starts at row {row}")
        if not new_picture and column != 0 and (row, column) != (part.row, part.column + 1):
            raise AssertionError(f"core {part.core}: CTU ({row}, {column}) out of order")
        part.started = True
        part.row, part.column, part.parity = row, column, parity
        part.motion = [None] * (CTU_UNITS * CTU_UNITS)
        part.left = part.next_left
        part.next_left = [None] * CTU_UNITS
        if column == 0:
            part.left = [None] * CTU_UNITS
            for table in part.history:
                table.clear()

    # Commit

    def commit(self, part, word):
        record, end_of_ctu, history = decode_commit(word)
        x, y = record.cu_x, record.cu_y
        wu, hu = 1 << record.cu_w, 1 << record.cu_h
        if x + wu > CTU_UNITS or y + hu > CTU_UNITS:
            raise AssertionError(f"core {part.core}: commit outside the CTU")
        bottom = part.last_unit_row()
        line_key = (part.parity, part.row, part.column)
        line = self.lines.setdefault(line_key, [None] * CTU_UNITS)

        # Write every unit inside the picture
        for uy in range(y, y + hu):
            for ux in range(x, x + wu):
                if not part.inside_picture(ux, uy):
                    continue
                if part.motion[uy * CTU_UNITS + ux] is not None:
                    raise AssertionError(f"core {part.core}: unit ({ux}, {uy}) committed twice")
                part.motion[uy * CTU_UNITS + ux] = record
                if ux == CTU_UNITS - 1:
                    part.next_left[uy] = record
                if uy == bottom:
                    line[ux] = record

        # Append to every lane's history table
        if history:
            for table in part.history:
                push_history(table, record)
            if any(table != part.history[0] for table in part.history):
                raise AssertionError("lane history tables differ")

        if end_of_ctu:
            missing = [index for index, record in enumerate(part.motion)
                       if record is None and part.inside_picture(index % CTU_UNITS, index // CTU_UNITS)]
            if missing:
                raise AssertionError(f"core {part.core}: CTU ({part.row}, {part.column}) ends with "
                                     f"{len(missing)} units never committed")
            self.write_compressed(part)

    def write_compressed(self, part):
        base = part.out_base + (part.row * part.ctus_per_row() + part.column) * CTU_BYTES
        for index in range(64):
            ux = (index % 8) * 4
            uy = (index // 8) * 4
            record = None
            if part.inside_picture(ux, uy):
                record = part.motion[uy * CTU_UNITS + ux]
                if record is None:
                    raise AssertionError(f"core {part.core}: unit ({ux}, {uy}) never committed")
            address = base + 8 * index
            if address % 8 or not 0 <= address // 8 < MEMORY_WORDS:
                raise AssertionError(f"compressed write at {address:#x} outside the memory image")
            self.memory[address // 8] = compress_record(record)
            self.written_words[address // 8] = part.core

    # Port level

    def request(self, core, lane, word):
        part = self.partitions[core]
        if word >> 63:
            self.configure(part, word)
            return None
        if not part.started:
            raise AssertionError(f"core {core}: request before the first CTU_START")
        return self.candidate_set(part, lane, Request.decode(word)).pack()

    def commit_port(self, core, word):
        part = self.partitions[core]
        if not part.started:
            raise AssertionError(f"core {core}: commit before the first CTU_START")
        self.commit(part, word)


def half_toward_zero(value):
    return -((-value) >> 1) if value < 0 else value >> 1


def push_history(table, record):
    for index, entry in enumerate(table):
        if entry.motion() == record.motion() and entry.ibc == record.ibc:
            del table[index]
            break
    else:
        if len(table) == HISTORY_SIZE:
            del table[0]
    table.append(record)


# Self-check of the word formats

def self_check(rounds=2000, seed=1):
    import random
    rng = random.Random(seed)
    for _ in range(rounds):
        values = {name: (rng.randrange(-(1 << (width - 1)), 1 << (width - 1)) if signed
                         else rng.randrange(1 << width))
                  for name, _, width, signed in RECORD_FIELDS}
        record = Record(**values)
        word = record.pack()
        if Record.unpack(word) != record or word >> RECORD_WIDTH:
            raise AssertionError("record round trip")
        commit = commit_word(record, end_of_ctu=values["ibc"], history=values["hpel"])
        if decode_commit(commit) != (record, values["ibc"], values["hpel"]):
            raise AssertionError("commit round trip")

        merge = [Candidate(**{name: (rng.randrange(-(1 << (width - 1)), 1 << (width - 1)) if signed
                                     else rng.randrange(1 << width))
                              for name, _, width, signed in CANDIDATE_FIELDS if name != "source"},
                           source=rng.randrange(5)) for _ in range(MERGE_SIZE)]
        amvp = [(rng.randrange(MV_MIN, MV_MAX + 1), rng.randrange(MV_MIN, MV_MAX + 1)) for _ in range(2)]
        packed = CandidateSet(merge, amvp).pack()
        if packed >> RESPONSE_WIDTH or CandidateSet.unpack(packed) != CandidateSet(merge, amvp):
            raise AssertionError("candidate set round trip")

        value = rng.randrange(MV_MIN, MV_MAX + 1)
        stored = compress_component(value)
        restored = restore_component(stored)
        if compress_component(max(MV_MIN, min(MV_MAX, restored))) != stored and restored <= MV_MAX:
            raise AssertionError(f"compression of {value} is not stable")
        if abs(restored - value) > max(1, abs(value) >> 5):
            raise AssertionError(f"compression of {value} gives {restored}")

    # Fixed bit positions from the interface tables
    checks = [
        (Record(mv1y=-1).pack(), ((1 << 18) - 1) << 54),
        (Record(ref1=15).pack(), 15 << 76),
        (Record(dir=2).pack(), 2 << 80),
        (Record(bcw=7).pack(), 7 << 82),
        (Record(affine=1).pack(), 1 << 85),
        (Record(ibc=1).pack(), 1 << 86),
        (Record(hpel=1).pack(), 1 << 87),
        (Record(cu_x=31).pack(), 31 << 88),
        (Record(cu_y=31).pack(), 31 << 93),
        (Record(cu_w=7).pack(), 7 << 98),
        (Record(cu_h=7).pack(), 7 << 101),
        (request_word(31, 0, 0, 0), 31),
        (request_word(0, 31, 0, 0), 31 << 5),
        (request_word(0, 0, 5, 0), 5 << 10),
        (request_word(0, 0, 0, 5), 5 << 13),
        (request_word(0, 0, 0, 0, ibc=1), 1 << 16),
        (request_word(0, 0, 0, 0, amvp_list=1), 1 << 17),
        (request_word(0, 0, 0, 0, amvp_ref=15), 15 << 18),
        (config_word(CFG_PICTURE, width=1920, height=1080), 1 << 63 | 1080 << 16 | 1920),
        (config_word(CFG_SCALE, factor=-1, list=1, ref=15), 1 << 63 | 1 << 59 | 15 << 17 | 1 << 16 | 0x1FFF),
        (config_word(CFG_LAG, lag=15), 1 << 63 | 2 << 59 | 15),
        (config_word(CFG_COL_BASE, base=(1 << 40) - 512), 1 << 63 | 3 << 59 | ((1 << 40) - 512)),
        (config_word(CFG_OUT_BASE, base=512), 1 << 63 | 4 << 59 | 512),
        (config_word(CFG_CTU_START, row=63, column=63, parity=1), 1 << 63 | 5 << 59 | 1 << 12 | 63 << 6 | 63),
        (commit_word(Record(), 1, 0), 1 << 120),
        (commit_word(Record(), 0, 1), 1 << 121),
        (Candidate(source=7).pack(), 7 << 86),
        (Candidate(hpel=1).pack(), 1 << 85),
        (Candidate(bcw=7).pack(), 7 << 82),
        (Candidate(dir=3).pack(), 3 << 80),
        (Candidate(ref1=15).pack(), 15 << 76),
        (CandidateSet([Candidate()] * 6, [(0, 0), (0, -1)]).pack(), ((1 << 18) - 1) << 630),
        (CandidateSet([Candidate()] * 5 + [Candidate(source=1)], [(0, 0), (0, 0)]).pack(), 1 << 566),
        (CandidateSet([Candidate()] * 6, [(-1, 0), (0, 0)]).pack(), ((1 << 18) - 1) << 576),
        (pack(COMPRESSED_FIELDS, {"dir": 3}), 3 << 48),
        (pack(COMPRESSED_FIELDS, {"ref1": 15}), 15 << 44),
        (pack(COMPRESSED_FIELDS, {"mv1y": 1023}), 1023 << 30),
    ]
    for index, (got, expected) in enumerate(checks):
        if got != expected:
            raise AssertionError(f"bit position check {index}: {got:#x} != {expected:#x}")

    # Compression corner values
    for value, stored in ((0, 0), (31, 31 << 4), (-32, 32 << 4), (40, 8 << 4 | 1),
                          (-40, 56 << 4 | 1), (127, 0 << 4 | 3)):
        if compress_component(value) != stored:
            raise AssertionError(f"compression of {value}: {compress_component(value):#x} != {stored:#x}")
    if restore_component(compress_component(MV_MAX)) != 1 << 17:
        raise AssertionError("compression of the largest vector")
    if restore_component(compress_component(MV_MIN)) != MV_MIN:
        raise AssertionError("compression of the smallest vector")
    for factor, value, expected in ((256, 100, 100), (128, 3, 1), (128, -3, -1), (128, 5, 2), (128, 7, 3), (129, 2, 1), (-256, 5, -5),
                                    (4095, MV_MAX, MV_MAX), (-4096, MV_MAX, MV_MIN), (0, 777, 0)):
        if scale_component(value, factor) != expected:
            raise AssertionError(f"scaling {value} by {factor}")


# Directed checks of the list rules

def directed_check():
    cluster = Cluster()
    word = CTU_BYTES * 3 // 8
    cluster.memory[word + 2 * 8 + 2] = pack(COMPRESSED_FIELDS, {
        "mv0x": compress_component(100), "mv0y": compress_component(-40), "dir": 1})
    for kind, values in ((CFG_PICTURE, {"width": 512, "height": 256}),
                         (CFG_SCALE, {"factor": 512, "list": 0, "ref": 0}),
                         (CFG_SCALE, {"factor": 256, "list": 0, "ref": 1}),
                         (CFG_COL_BASE, {"base": CTU_BYTES * 3}),
                         (CFG_OUT_BASE, {"base": CTU_BYTES * 40}),
                         (CFG_CTU_START, {"row": 0, "column": 0, "parity": 0})):
        cluster.request(0, 0, config_word(kind, **values))

    def commit(x, y, w_log, h_log, history=0, end=0, **motion):
        record = Record(cu_x=x, cu_y=y, cu_w=w_log, cu_h=h_log, **motion)
        cluster.commit_port(0, commit_word(record, end, history))
        return record

    def ask(x, y, w_log, h_log, lane=0, **options):
        return CandidateSet.unpack(cluster.request(0, lane, request_word(x, y, w_log, h_log, **options)))

    # Spatial order and pruning: B2 equals B1 and is left out
    first = dict(mv0x=8, mv0y=-4, ref0=0, dir=1)
    second = dict(mv0x=-20, mv0y=6, ref0=1, dir=1)
    commit(0, 0, 2, 2, **first)
    commit(4, 0, 2, 2, **first)
    commit(0, 4, 2, 2, **second)
    result = ask(4, 4, 2, 2)
    expected = [
        Candidate(mv0x=8, mv0y=-4, dir=1, source=SRC_SPATIAL),
        Candidate(mv0x=-20, mv0y=6, ref0=1, dir=1, source=SRC_SPATIAL),
        Candidate(mv0x=200, mv0y=-80, dir=1, source=SRC_TEMPORAL),
        Candidate(mv0x=-6, mv0y=1, dir=1, source=SRC_PAIRWISE),
        Candidate(dir=1, source=SRC_ZERO),
        Candidate(ref0=1, dir=1, source=SRC_ZERO),
    ]
    if result.merge != expected:
        raise AssertionError(f"spatial merge list: {result.merge}")

    # AMVP list 0 reference 1: A1 gives the vector, no B, then the temporal one at factor 256
    result = ask(4, 4, 2, 2, amvp_list=0, amvp_ref=1)
    if result.amvp != [(-20, 6), (100, -40)]:
        raise AssertionError(f"AMVP pair: {result.amvp}")

    # History: a repeated motion moves to the newest place, and the A1 and B1 motions are pruned
    commit(8, 0, 1, 1, history=1, mv0x=1, mv0y=1, ref0=0, dir=1)
    commit(10, 0, 1, 1, history=1, mv0x=2, mv0y=2, ref0=0, dir=1)
    commit(8, 2, 1, 1, history=1, mv0x=1, mv0y=1, ref0=0, dir=1)
    commit(10, 2, 1, 1, history=1, mv0x=-16, mv0y=0, dir=1, ibc=1)
    if [entry.mv0x for entry in cluster.partitions[0].history[LANES - 1]] != [2, 1, -16]:
        raise AssertionError("history order after a repeated motion")
    result = ask(20, 20, 1, 1, lane=LANES - 1)
    sources = [candidate.source for candidate in result.merge]
    if [candidate.mv0x for candidate in result.merge[:2]] != [1, 2] or sources[:2] != [SRC_HISTORY] * 2:
        raise AssertionError(f"history candidates: {result.merge}")
    result = ask(12, 0, 1, 1)
    if [candidate.source for candidate in result.merge[:2]] != [SRC_SPATIAL, SRC_HISTORY] or \
            result.merge[1].mv0x != 1:
        raise AssertionError(f"history pruning against A1: {result.merge}")

    # IBC list: A1 block vector, then IBC history, then zero candidates with dir 0
    result = ask(12, 2, 1, 1, ibc=1)
    if result.merge[0] != Candidate(mv0x=-16, dir=1, source=SRC_SPATIAL) or \
            result.merge[1] != Candidate() or result.amvp != [(-16, 0), (0, 0)]:
        raise AssertionError(f"IBC list: {result.merge}")

    # Compressed output: intra, IBC and outside blocks are zero
    commit(0, 8, 3, 3, mv0x=-300, mv0y=5000, mv1x=7, mv1y=-7, ref0=2, ref1=1, dir=3)
    commit(12, 4, 1, 1, mv0x=-32, mv0y=-16, dir=1, ibc=1)
    motion = cluster.partitions[0].motion
    free = [(x, y) for y in range(0, CTU_UNITS, 2) for x in range(0, CTU_UNITS, 2)
            if motion[y * CTU_UNITS + x] is None]
    for index, (x, y) in enumerate(free):
        commit(x, y, 1, 1, end=int(index == len(free) - 1), dir=0)
    base = CTU_BYTES * 40 // 8
    expected_first = pack(COMPRESSED_FIELDS, {
        "mv0x": compress_component(8), "mv0y": compress_component(-4), "dir": 1})
    expected_block = pack(COMPRESSED_FIELDS, {
        "mv0x": compress_component(-300), "mv0y": compress_component(5000), "mv1x": compress_component(7),
        "mv1y": compress_component(-7), "ref0": 2, "ref1": 1, "dir": 3})
    if cluster.memory[base] != expected_first or cluster.memory[base + 2 * 8] != expected_block:
        raise AssertionError("compressed records")
    if cluster.memory[base + 2 * 8 + 2] != 0 or cluster.memory[base + 5 * 8] != 0 or cluster.memory[base + 11] != 0:
        raise AssertionError("compressed intra or IBC block not zero")


if __name__ == "__main__":
    print("kitwe_model: checking word formats and compression")
    self_check()
    print("kitwe_model: checking list rules on directed cases")
    directed_check()
    print("kitwe_model: PASS")
