#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : stimulus and expected traces for the top testbench
# ============================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tables
import tcf_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"

FLAG_FIGURE = 1
FLAG_EXACT = 2
MEASURE_FROM = 8

PHASE_SETUP = 0
PHASE_CHECK = 1
PHASE_LIVE = 2

# Accesses during traffic are issued this far apart, so that the bench never
# holds one back behind the response of the one before.
LIVE_SPACING = 100

# Read requests carry this in their data field, which a read must ignore
READ_FILL = 0xA5A5A5A5

FULL_TABLES = tables.build_tables()


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def columns_to_angle(columns):
    return int(round(columns * 2.0 * math.pi / 4096.0 * (1 << 20)))


def degrees_to_angle(degrees):
    return int(round(math.radians(degrees) * (1 << 20)))


# ----------------------------------------------------------------------------
# Ring operations
# ----------------------------------------------------------------------------

class Ring:
    def __init__(self):
        self.operations = []

    def write(self, address, data, phase=PHASE_SETUP, issue=0):
        self.operations.append([phase, 1, address, data & 0xFFFFFFFF, issue])

    def read(self, address, phase=PHASE_SETUP, issue=0, data=READ_FILL):
        self.operations.append([phase, 0, address, data, issue])

    def phase(self, number):
        return [(index, op) for index, op in enumerate(self.operations)
                if op[0] == number]

    def live(self, start, accesses):
        """Issue (write, address, data) accesses during traffic from cycle start.

        Returns the first cycle free for the next access.
        """
        issued = [op[4] for op in self.operations if op[0] == PHASE_LIVE]
        issue = max([start] + [cycle + LIVE_SPACING for cycle in issued])
        for write, address, data in accesses:
            self.operations.append([PHASE_LIVE, write, address, data & 0xFFFFFFFF, issue])
            issue += LIVE_SPACING
        return issue


def standard_reads(ring):
    for address in range(model.TOP_STATUS, model.TRUNCATED + 1):
        ring.read(address, 1)
    ring.read(model.XFORM_COMMIT, 1)
    ring.read(model.WARP_STATUS, 1)
    for bank in range(4):
        ring.read(model.BANK_DROPS + 0x100 * bank, 1)


def table_writes(ring, reads, words_of=FULL_TABLES):
    """Load the table words that the traffic reads, plus word 0 of each."""
    for table in (tables.TABLE_BEAM, tables.TABLE_AZIMUTH, tables.TABLE_ELEVATION):
        words = sorted(reads[table] | {0})
        expected = None
        for index in words:
            if index != expected:
                ring.write(model.TABLE_ADDR, table << 8 | index)
            word = words_of[table][index]
            ring.write(model.TABLE_DATA_LO, word & 0xFFFFFFFF)
            ring.write(model.TABLE_DATA_HI, word >> 32)
            expected = index + 1


def transform_writes(ring, transform, commit=True):
    for offset, value in enumerate(transform):
        if value:
            ring.write(model.WARP_YAW + offset, value)
    if commit:
        ring.write(model.XFORM_COMMIT, 1)


def transform_changes(old, new):
    """Shadow writes that turn transform old into new, then the commit."""
    accesses = [(1, model.WARP_YAW + offset, value)
                for offset, value in enumerate(new) if value != old[offset]]
    return accesses + [(1, model.XFORM_COMMIT, 1)]


# ----------------------------------------------------------------------------
# Case assembly
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, flags=FLAG_EXACT):
        self.name = name
        self.flags = flags
        self.prev = []
        self.cur = []
        self.transform = [0] * 6
        self.setup = Ring()
        self.live = Ring()
        self.checks = Ring()
        self.slots = 2
        self.tables = FULL_TABLES
        self.eco = False

    def add_prev(self, offer, range_value, conf, beam, column, last=False):
        self.prev.append((offer, dict(range=range_value, conf=conf, beam=beam,
                                      column=column, last=int(last))))

    def add_cur(self, offer, beam, column, returns, frame_start=False):
        (range0, conf0), (range1, conf1) = returns
        self.cur.append((offer, dict(range0=range0, conf0=conf0, range1=range1,
                                     conf1=conf1, beam=beam, column=column,
                                     frame_start=int(frame_start))))


def simulate(case, ring, full_tables, landing=model.LANDING_FIRST, bank_class=None):
    top = model.Top(case.slots, case.eco)
    if bank_class:
        top.banks = [bank_class(case.slots, case.eco) for _ in range(4)]
    if full_tables:
        for table, words in case.tables.items():
            top.registers.tables[table] = list(words)
    expected = [None] * len(ring.operations)
    for index, (_, write, address, data, _) in ring.phase(PHASE_SETUP):
        expected[index] = top.access(write, address, data)

    live = ring.phase(PHASE_LIVE)
    issues = [op[4] for _, op in live]
    assert all(later - earlier >= LIVE_SPACING for earlier, later in zip(issues, issues[1:])), (
        "%s: accesses during traffic closer than %d cycles" % (case.name, LIVE_SPACING))
    result = top.run(case.prev, case.cur, [(op[4], op[1], op[2], op[3]) for _, op in live],
                     landing)
    for (index, _), response in zip(live, result["responses"]):
        expected[index] = response

    for index, (_, write, address, data, _) in ring.phase(PHASE_CHECK):
        expected[index] = top.access(write, address, data)
    result["ring"] = expected
    result["top"] = top
    return result


def traffic_ring(case):
    ring = Ring()
    ring.operations = case.setup.operations + case.live.operations
    return ring


def evaluate(case):
    """Run the case with every table word, then with the ring load at both
    ends of the landing window of the accesses during traffic."""
    first = simulate(case, traffic_ring(case), True)

    # Hold the last pixel back until the previous stream has gone quiet, so
    # that the counters are final when the bench reads them.
    for _ in range(4):
        quiet = first["prev_acc"][-1] + 2 * model.WARP_STAGES + 100 - model.SETTLE
        if first["cur_acc"][-1] >= quiet:
            break
        offer, fields = case.cur[-1]
        case.cur[-1] = (max(offer, quiet), fields)
        print("%s: last pixel held back to cycle %d" % (case.name, quiet))
        first = simulate(case, traffic_ring(case), True)

    ring = Ring()
    ring.operations += case.setup.operations
    table_writes(ring, first["top"].warp_reads, case.tables)
    ring.operations += case.live.operations
    ring.operations += case.checks.operations
    standard_reads(ring)
    second = simulate(case, ring, False)
    late = simulate(case, ring, False, model.LANDING_LAST)

    assert second["settled"], "%s: registers still move when the bench reads them" % case.name
    for key in ("prev_acc", "cur_acc", "outputs"):
        assert first[key] == second[key], "%s: %s differs after the table load" % (
            case.name, key)
    for key in ("prev_acc", "cur_acc", "outputs", "ring", "boundaries"):
        assert second[key] == late[key], (
            "%s: %s depends on when an access during traffic lands" % (case.name, key))
    assert second["top"].final_state() == late["top"].final_state(), (
        "%s: final registers depend on when an access during traffic lands" % case.name)
    second["operations"] = ring.operations
    return second


def hex_lines(values, digits):
    return ["%0*x" % (digits, value) for value in values]


def write_case(case, result, folder, command=COMMAND):
    os.makedirs(folder, exist_ok=True)
    operations = result["operations"]
    ring_words = []
    for (phase, write, address, data, issue), (status, rdata) in zip(operations,
                                                                     result["ring"]):
        ring_words.append(phase << 124 | write << 120 | address << 108
                          | data << 76 | status << 74
                          | (0 if write else rdata) << 42 | issue << 10)
    outputs = result["outputs"]
    columns = [fields["column"] for _, fields in case.cur]
    meta = [len(operations), len(case.prev), len(case.cur), len(outputs),
            result["cycles"], case.flags, MEASURE_FROM, columns[-1] if columns else 0]
    files = {
        "meta.hex": hex_lines(meta, 8),
        "ring.hex": hex_lines(ring_words, 32),
        "prev.hex": hex_lines([offer << 64 | model.pack_prev(f) for offer, f in case.prev], 24),
        "cur.hex": hex_lines([offer << 72 | model.pack_cur(**f) for offer, f in case.cur], 26),
        "prev_acc.hex": hex_lines(result["prev_acc"], 8),
        "cur_acc.hex": hex_lines(result["cur_acc"], 8),
        "out.hex": hex_lines([cycle << 80 | data for cycle, data in outputs], 28),
    }
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("// %s (model %s)\n" % (command, model.MODEL_VERSION))
            for line in lines:
                handle.write(line + "\n")


# ----------------------------------------------------------------------------
# Scene
# ----------------------------------------------------------------------------

def scene_returns(column, beam, frame=0):
    """Two returns of a smooth scene, first the nearer one, in 2 mm units."""
    near = 4200 + 2600 * math.sin(0.045 * column + 0.031 * beam + frame)
    near += 900 * math.cos(0.12 * beam - 0.02 * column)
    far = near + 1800 + 700 * math.sin(0.07 * column * beam / 64.0 + 1.3)
    return int(near), int(far)


def warped_points(case, prev_beats, transform=None):
    """Warp every beat with the full tables and the case transform."""
    warp = model.Warp(case.tables, transform or case.transform)
    points = {}
    for fields in prev_beats:
        if fields["range"] == 0:
            continue
        az, _, range_out, row = warp.point(fields["range"], fields["beam"],
                                           fields["column"])
        column = model.relative_target(az >> 4, fields["column"])
        points.setdefault((column, row >> 8), []).append((range_out, fields["conf"]))
    return points


def current_returns(points, column, beam, generator, fresh=0.1):
    """Returns seen now at a pixel, mostly those the previous frame predicts."""
    found = []
    for key in ((column, beam), (column - 1, beam), (column, beam - 1),
                (column - 1, beam - 1)):
        found += points.get(key, [])
    found.sort()
    result = []
    for index in range(2):
        if index < len(found) and generator.random() > fresh:
            range_value = found[index][0] + generator.randint(-20, 20)
        else:
            range_value = generator.randint(1500, 60000)
        result.append((max(1, range_value), generator.randint(20, 220)))
    result.sort()
    return result


def dense_prev(case, columns, returns, generator, offer=0, last=False, frame=0,
               beams=range(128)):
    beats = []
    for column in columns:
        for beam in beams:
            ranges = scene_returns(column, beam, frame)[:returns]
            for range_value in ranges:
                beats.append(dict(range=range_value, conf=generator.randint(40, 200),
                                  beam=beam, column=column, last=0))
    if last:
        beats[-1]["last"] = 1
    for fields in beats:
        case.prev.append((offer, fields))
    return beats


def dense_cur(case, columns, points, generator, offer=0, frame_start=True,
              beams=range(128), fresh=0.1):
    first = frame_start
    for column in columns:
        for beam in beams:
            case.add_cur(offer, beam, column,
                         current_returns(points, column, beam, generator, fresh),
                         frame_start=first)
            first = False


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    case = Case("workload", FLAG_FIGURE | FLAG_EXACT)
    generator = random.Random(1)
    case.transform = [columns_to_angle(3.3), degrees_to_angle(0.05), 0, 40, 12, -6]
    transform_writes(case.setup, case.transform)
    strip = 40
    beats = dense_prev(case, range(strip + 16), 2, generator)
    points = warped_points(case, beats)
    dense_cur(case, range(strip), points, generator)
    return case


def case_stalls():
    case = Case("stalls")
    generator = random.Random(2)
    case.transform = [columns_to_angle(-2.6), 0, degrees_to_angle(-0.03), -25, 8, 0]
    transform_writes(case.setup, case.transform)
    beats = []
    for column in range(16 + 17):
        for beam in range(128):
            for _ in range(2):
                beats.append(dict(range=generator.randint(800, 90000),
                                  conf=generator.randint(0, 255),
                                  beam=beam, column=column, last=0))
    points = warped_points(case, beats)
    offer = 0
    for fields in beats:
        offer += generator.choice((0, 0, 0, 1, 1, 2, 3, 7)) + (
            40 if generator.random() < 0.01 else 0)
        case.prev.append((offer, fields))
    offer = 0
    first = True
    for column in range(16):
        for beam in range(128):
            offer += generator.choice((0, 0, 1, 2, 3, 5)) + (
                60 if generator.random() < 0.01 else 0)
            case.add_cur(offer, beam, column,
                         current_returns(points, column, beam, generator, 0.5),
                         frame_start=first)
            first = False
    return case


def shift_of(warp, range_value, beam, column):
    az, _, _, _ = warp.point(range_value, beam, column)
    return (az >> 4) - column


def range_for_shift(warp, target, beam, column):
    """Find a range whose point lands exactly target columns away."""
    near, far = 150, 200000
    if shift_of(warp, near, beam, column) < target or shift_of(warp, far, beam, column) > target:
        return None
    for _ in range(40):
        middle = (near + far) // 2
        if shift_of(warp, middle, beam, column) > target:
            near = middle
        else:
            far = middle
        if far - near <= 1:
            break
    for candidate in (far, near, far + 1):
        if shift_of(warp, candidate, beam, column) == target:
            return candidate
    return None


def case_window():
    case = Case("window")
    generator = random.Random(3)

    # Far points move by about -14.6 columns and near ones by up to +15,
    # because the sideways translation dominates at short range.
    case.transform = [columns_to_angle(-14.6), degrees_to_angle(1.0), 0, 0, 14, 0]
    transform_writes(case.setup, case.transform)
    warp = model.Warp(FULL_TABLES, case.transform)
    targets = (-15, -14, -13, 0, 13, 14, 15)
    strip = 24
    beats = []
    for column in range(strip + 17):
        for beam in range(0, 128, 2):
            target = targets[(column + beam // 2) % len(targets)]
            range_value = range_for_shift(warp, target, beam, column)
            if range_value is None:
                range_value = scene_returns(column, beam)[0]
            beats.append(dict(range=range_value, conf=generator.randint(40, 200),
                              beam=beam, column=column, last=0))
    for fields in beats:
        case.prev.append((0, fields))
    points = warped_points(case, beats)
    dense_cur(case, range(strip), points, generator, fresh=0.0)

    # Pause the current scan for 5,000 cycles in the middle of the strip
    trial = simulate(case, case.setup, True)
    pause_at = 12 * 128
    resume = trial["cur_acc"][pause_at - 1] + 5000
    for index in range(pause_at, len(case.cur)):
        case.cur[index] = (resume, case.cur[index][1])
    return case


def case_sameword():
    case = Case("sameword")
    generator = random.Random(4)
    # Burst on rows 4 and 6 of an even target column, closing the frame
    warp = model.Warp(FULL_TABLES, case.transform)
    burst_column = 8
    sources = {}
    for beam in range(2, 9):
        az, _, _, row = warp.point(5000, beam, burst_column)
        if az >> 4 == burst_column and row >> 8 in (4, 6):
            sources.setdefault(row >> 8, beam)
    assert sorted(sources) == [4, 6]

    beats = dense_prev(case, range(burst_column), 1, generator)

    # Ten low-confidence splats on each of two slots of rows 20 and 21, so
    # that both hit counts pass 8 and the vote results stay below 255. Only
    # source column 8 reaches column 9, so its slots hold nothing else.
    def lands_on_row_20(range_value, beam):
        az, _, _, row = warp.point(range_value, beam, burst_column)
        return (az >> 4, row >> 8) == (burst_column, 20)

    hit_beam = next(beam for beam in range(14, 28)
                    if lands_on_row_20(6000, beam) and lands_on_row_20(9000, beam))
    hit_ranges = [warp.point(value, hit_beam, burst_column)[2] for value in (6000, 9000)]
    for _ in range(10):
        for range_value in (6000, 9000):
            case.add_prev(0, range_value, generator.randint(1, 3), hit_beam, burst_column)

    for row in (4, 6):
        base = 5000 + 400 * row
        for offset in (0, 30, 900, 1800):
            fields = dict(range=base + offset, conf=generator.randint(60, 160),
                          beam=sources[row], column=burst_column, last=0)
            beats.append(fields)
            case.prev.append((0, fields))
    case.prev[-1][1]["last"] = 1
    points = warped_points(case, beats)
    dense_cur(case, range(burst_column + 2), points, generator, fresh=0.05)
    for _, fields in case.cur:
        if fields["column"] == burst_column + 1 and fields["beam"] in (20, 21):
            fields.update(range0=hit_ranges[0], conf0=5, range1=hit_ranges[1], conf1=5)

    # Frame 2: directed votes in macro group 3
    block_votes(case, warp, BLOCK_VOTES)
    return case


# Blocks of the second sameword frame: the block's first column and row, the
# previous-frame range and confidence of each of its slots in splat order, and
# the two returns voted on every pixel of the block. With zero motion each point
# lands on its own pixel and splats the 2 x 2 block from there, one pixel in
# each bank. Columns 24 to 27 are read from macro group 3.
BLOCK_VOTES = (
    # Two slots 2,038 apart, with returns near the middle where the nearest
    # slot follows from long carries through the distance sum
    ((24, 10), ((65554, 40), (67590, 90)), ((66548, 10), (66566, 10))),
    # Two slots 954 apart, a return exactly between them and one a unit above
    ((24, 14), ((40000, 40), (40954, 90)), ((40481, 10), (40482, 10))),
    # Window of return 1 ending one unit below the slot, equal to it above bit 1
    ((26, 10), ((30000, 70),), ((15000, 50), (29523, 60))),
    # Window of return 0 starting one unit above the slot
    ((26, 14), ((20000, 70),), ((20336, 50), (26000, 60))),
    # Two slots below both returns, the upper one splatted first so that the
    # lower one stays outside its window. Their ranges are equal above bit 13
    # and first differ in bit 12, so the nearer slot is the carry out of bits
    # 13 and 12 through the equal bits above.
    ((24, 22), ((112140, 90), (110390, 40)), ((112144, 10), (112150, 10))),
)


def block_votes(case, warp, blocks):
    """Append a frame of the given slot blocks and the votes on them."""
    bank = model.Bank(1)
    beats = []
    pixels = {}
    for (column, row), slots, returns in blocks:
        ranges = []
        for range_value, conf in slots:
            az, _, range_out, landing = warp.point(range_value, row, column)
            assert (az >> 4, landing >> 8) == (column, row), (
                "%s: point of range %d misses its block" % (case.name, range_value))
            beats.append(dict(range=range_value, conf=conf, beam=row, column=column,
                              last=0))
            ranges.append(range_out)
        if len(ranges) == 2:
            low, high = bank.window(ranges[1])
            assert not low <= ranges[0] <= high, (
                "%s: slot %d merges into slot %d" % (case.name, ranges[1], ranges[0]))

        # Every return meets both of two slots, and a lone slot lies a unit
        # outside one window and is met by neither
        edges = []
        for return_range, _ in returns:
            low, high = bank.window(return_range)
            if len(ranges) == 2:
                assert low <= min(ranges) and max(ranges) <= high, (
                    "%s: return %d misses a slot" % (case.name, return_range))
            else:
                assert not low <= ranges[0] <= high, (
                    "%s: return %d meets a lone slot" % (case.name, return_range))
                edges.append(ranges[0] in (low - 1, high + 1))
        assert len(ranges) == 2 or any(edges), (
            "%s: no window edge next to slot %d" % (case.name, ranges[0]))
        for dc in (0, 1):
            for dr in (0, 1):
                pixels[column + dc, row + dr] = returns

    beats.sort(key=lambda fields: (fields["column"], fields["beam"]))
    beats[-1]["last"] = 1
    for fields in beats:
        case.prev.append((0, fields))
    for index, (column, beam) in enumerate(sorted(pixels)):
        case.add_cur(0, beam, column, pixels[column, beam], frame_start=index == 0)


# Blocks of the edges case in macro group 3: the block's first column and row,
# the previous-frame range and confidence of each slot in splat order, the two
# returns voted on every pixel of the block, and the edge checks. An edge check
# (return, slot, bit) places the slot one unit outside that return's window,
# with bit the highest bit in which the slot and the window's edge differ, so
# that the window compares decide on that bit through every level above it.
# Returns without a check lie far from both slots and come out new.
EDGE_BLOCKS = (
    # Return 0's window ends one below the lower slot, and return 1's starts
    # one above the upper slot, whose range differs from that edge in bit 0
    ((24, 8), ((30014, 40), (36000, 90)), ((29540, 10), (36592, 60)), ((0, 0, 1), (1, 1, 0))),
    # Return 0's window starts one above the upper slot
    ((24, 16), ((50000, 40), (56021, 90)), ((56925, 10), (90000, 60)), ((0, 1, 2),)),
    # Return 1's window ends one below the lower slot
    ((26, 8), ((70004, 40), (76000, 90)), ((20000, 10), (68915, 60)), ((1, 0, 3),)),
    # Both windows between the slots, one above the lower and one below the upper
    ((26, 16), ((100019, 40), (110243, 90)), ((101619, 10), (108528, 60)), ((0, 0, 4), (1, 1, 5))),
    # Return 1's window starts one above the lower slot
    ((28, 8), ((130236, 40), (140000, 90)), ((60000, 10), (132323, 60)), ((1, 0, 6),)),
    # Return 0's window ends one below the upper slot
    ((28, 16), ((150000, 40), (160134, 90)), ((157648, 10), (200000, 60)), ((0, 1, 7),)),
)


def edge_votes(case, warp, blocks):
    """Append the beats of the edge blocks and the votes on them. Every
    return meets no slot, and a slot one unit further would meet it."""
    bank = model.Bank(1)
    beats = []
    pixels = {}
    for (column, row), slots, returns, checks in blocks:
        ranges = []
        for range_value, conf in slots:
            az, _, range_out, landing = warp.point(range_value, row, column)
            assert (az >> 4, landing >> 8) == (column, row), (
                "%s: point of range %d misses its block" % (case.name, range_value))
            beats.append(dict(range=range_value, conf=conf, beam=row, column=column, last=0))
            ranges.append(range_out)
        assert ranges == sorted(ranges), "%s: slots of block %s out of order" % (
            case.name, (column, row))
        low, high = bank.window(ranges[-1])
        assert not low <= ranges[0] <= high, (
            "%s: slot %d merges into slot %d" % (case.name, ranges[-1], ranges[0]))

        windows = [bank.window(return_range) for return_range, _ in returns]
        for low, high in windows:
            assert not any(low <= slot <= high for slot in ranges), (
                "%s: a return of block %s meets a slot" % (case.name, (column, row)))
        for return_index, slot_index, bit in checks:
            low, high = windows[return_index]
            slot = ranges[slot_index]
            edge = low if slot < low else high
            assert abs(slot - edge) == 1 and (slot ^ edge).bit_length() - 1 == bit, (
                "%s: slot %d is not next to the window %s in bit %d" % (
                    case.name, slot, (low, high), bit))
        for pixel in block_pixels(column, row):
            pixels[pixel] = returns

    beats.sort(key=lambda fields: (fields["column"], fields["beam"]))
    for fields in beats:
        case.prev.append((0, fields))
    case.prev[-1][1]["last"] = 1
    for index, (column, beam) in enumerate(sorted(pixels)):
        case.add_cur(0, beam, column, pixels[column, beam], frame_start=index == 0)


def case_frames():
    case = Case("frames")
    generator = random.Random(5)
    sparse = range(0, 128, 8)
    motions = ([columns_to_angle(0.4), 0, 0, 6, 0, 0],
               [columns_to_angle(2.2), 0, 0, 0, 10, 0],
               [columns_to_angle(-1.3), 0, 0, -8, 0, 0])
    case.transform = motions[0]
    transform_writes(case.setup, case.transform)

    # Frame 1: current scan truncated early, late previous beats
    beats = dense_prev(case, range(48), 1, generator, last=True, beams=sparse)
    points = warped_points(case, beats)
    dense_cur(case, range(3), points, generator)

    # Frame 2: previous tail lost, its next frame starts at column 3
    second = len(case.prev)
    beats = dense_prev(case, range(9), 1, generator, frame=1, beams=sparse)
    points = warped_points(case, beats, motions[1])
    dense_cur(case, range(5), points, generator)

    # Frame 3: starts with the beat that ended frame 2
    beats = dense_prev(case, range(3, 11), 1, generator, last=True, frame=2,
                       beams=sparse)
    points = warped_points(case, beats, motions[2])
    dense_cur(case, range(4), points, generator)

    # Frame 4: empty previous frame
    case.add_prev(0, 0, 0, 0, 0, last=True)
    dense_cur(case, range(2), {}, generator)

    # Frame 2 motion, written after the boundary wipe starts and before the
    # first beat of frame 2 is offered
    boundary = simulate(case, traffic_ring(case), True)["boundaries"][0]
    accesses = transform_changes(motions[0], motions[1])
    accesses.append((0, model.XFORM_COMMIT, 0))
    offer = case.live.live(boundary, accesses)
    for index in range(second, second + 9 * len(sparse)):
        case.prev[index] = (offer, case.prev[index][1])

    # Frame 3 motion, committed after frame 2 has closed the transform. The
    # commit waits for the next boundary, and a rewrite of MAX_SHIFT with its
    # own value must leave the traffic alone.
    trial = simulate(case, traffic_ring(case), True)
    assert trial["boundaries"][0] == boundary
    accesses = transform_changes(motions[1], motions[2])
    accesses.append((0, model.XFORM_COMMIT, 0))
    accesses.append((1, model.TOP_CTRL, 14))
    case.live.live(trial["prev_acc"][second] + 1, accesses)

    case.checks.read(model.WARP_YAW, 1)
    case.checks.write(model.XFORM_COMMIT, 1, 1)
    case.checks.read(model.XFORM_COMMIT, 1)
    return case


def case_skips():
    case = Case("skips")
    generator = random.Random(6)

    # Zero motion, so returns in column 0 land at column -1
    # Frame 1: first pixel in column 40, reused slot at (5|37|69, 20)
    beats = dense_prev(case, range(56), 1, generator, last=True)
    points = warped_points(case, beats)
    dense_cur(case, range(40, 42), points, generator)
    case.add_cur(0, 20, 69, ((scene_returns(5, 20)[0], 100), (0, 0)))

    # Frame 2: one previous return, the same range now
    range_value = 7777
    case.add_prev(0, range_value, 90, 10, 0, last=True)
    case.add_cur(0, 10, 0, ((range_value, 50), (0, 0)), frame_start=True)
    case.add_cur(0, 11, 0, ((range_value, 50), (0, 0)))

    # Frame 3: columns 0 and 4095 and the 45-degree columns 512 and 1536
    edge_beams = range(60, 68)
    beats = dense_prev(case, [0], 1, generator, frame=3, beams=edge_beams)
    beats += dense_prev(case, list(range(505, 520)) + list(range(1530, 1552)), 1,
                        generator, frame=3)
    beats += dense_prev(case, [4095], 1, generator, last=True, frame=3,
                        beams=edge_beams)
    points = warped_points(case, beats)
    dense_cur(case, [0], points, generator, beams=edge_beams, fresh=0.0)
    dense_cur(case, list(range(505, 520)) + list(range(1530, 1543)), points,
              generator, frame_start=False, fresh=0.0)
    dense_cur(case, [4095], points, generator, frame_start=False,
              beams=edge_beams, fresh=0.0)
    return case


def case_ring():
    case = Case("ring")
    ring = case.setup

    # Every read is made twice, so a read that writes its fill shows
    def read(address):
        ring.read(address)
        ring.read(address)

    # Reset values
    for address in (0x000, 0x002, 0x003, 0x004, 0x005, 0x006, 0x007, 0x008, 0x009,
                    0x100, 0x101, 0x102, 0x103, 0x104, 0x105, 0x106, 0x108, 0x109,
                    0x10B):
        read(address)
    for bank in range(4):
        read(model.BANK_CTRL + 0x100 * bank)
        read(model.BANK_DROPS + 0x100 * bank)

    # Unmapped words and levels
    for address in (0x00A, 0x0FF, 0x107, 0x10C, 0x1FF, 0x202, 0x5FF):
        read(address)
    ring.write(0x00A, 0xFFFFFFFF)
    read(0x00A)
    for address in (0x600, 0xF00):
        read(address)
        ring.write(address, 0x12345678)

    # Writable fields
    ring.write(model.TOP_CTRL, 0xFFFFFFF5)
    read(model.TOP_CTRL)
    ring.write(model.TOP_CTRL, 15)
    read(model.TOP_CTRL)
    for offset, pattern in enumerate((0xA5A51234, 0x00007FFF, 0xFFFF5A5A,
                                      0x12340001, 0x00002AAA, 0x80001555)):
        ring.write(model.WARP_YAW + offset, pattern)
        read(model.WARP_YAW + offset)
    for offset in range(6):
        ring.write(model.WARP_YAW + offset, 0)
    ring.write(model.XFORM_COMMIT, 1)
    read(model.XFORM_COMMIT)
    ring.write(model.TABLE_ADDR, 0xFFFFF2A5)
    read(model.TABLE_ADDR)
    ring.write(model.TABLE_DATA_LO, 0xDEADBEEF)
    read(model.TABLE_DATA_LO)
    for bank in range(4):
        address = model.BANK_CTRL + 0x100 * bank
        ring.write(address, 0xFFFFFFFF)
        read(address)
        ring.write(address, 0x0A5C3A97 + bank)
        read(address)
        ring.write(address, model.BANK_CTRL_RESET)

    # Table write while idle, then to table 3
    word = FULL_TABLES[tables.TABLE_AZIMUTH][5]
    ring.write(model.TABLE_ADDR, 0x105)
    ring.write(model.TABLE_DATA_LO, word & 0xFFFFFFFF)
    ring.write(model.TABLE_DATA_HI, word >> 32)
    read(model.WARP_STATUS)
    read(model.TABLE_ADDR)
    ring.write(model.TABLE_ADDR, 0x37E)
    ring.write(model.TABLE_DATA_HI, 0)
    read(model.WARP_STATUS)
    read(model.TABLE_ADDR)
    ring.write(model.WARP_STATUS, 1)
    read(model.WARP_STATUS)
    ring.write(model.TOP_CTRL, 14)

    # Minimal traffic, an empty previous frame and one pixel
    case.add_prev(0, 0, 0, 0, 0, last=True)
    case.add_cur(0, 0, 0, ((3000, 80), (0, 0)), frame_start=True)
    return case


def case_reset():
    case = Case("reset")
    generator = random.Random(8)
    case.transform = [columns_to_angle(1.5), 0, 0, 0, 0, 0]
    transform_writes(case.setup, case.transform)
    beats = dense_prev(case, range(6 + 17), 1, generator)
    points = warped_points(case, beats)
    dense_cur(case, range(6), points, generator)
    return case


def steep_elevation_table(generator):
    """Row table of the sensor with steep slopes of either sign."""
    words = []
    for word in FULL_TABLES[tables.TABLE_ELEVATION]:
        slope = generator.choice((-1, 1)) * generator.randint(0, 12000)
        words.append(word & 0xFFFF | tables.to_u16(slope) << 16)
    result = dict(FULL_TABLES)
    result[tables.TABLE_ELEVATION] = words
    return result


def slots_at_votes(case):
    """Live slots (range, conf, hits) of every voted pixel as the vote reads them."""
    seen = {}

    class RecordingBank(model.Bank):
        def vote(self, column, beam, returns):
            pixel = model.pixel_index(column, beam)
            live = self.live(pixel, model.epoch_of(column))
            seen[column, beam] = [slot[1:] for slot, alive in zip(self.memory[pixel], live)
                                  if alive]
            return super().vote(column, beam, returns)

    top = model.Top(case.slots)
    top.banks = [RecordingBank(case.slots) for _ in range(4)]
    for table, words in case.tables.items():
        top.registers.tables[table] = list(words)
    for _, write, address, data, _ in case.setup.operations:
        top.access(write, address, data)
    top.run(case.prev, case.cur)
    return seen


def edge_return(slot_range, upper):
    """Range whose tolerance window ends exactly at slot_range, else None.

    With upper set the window's upper edge is placed there, else its lower one.
    """
    bank = model.Bank(1)
    low, high = 1, model.RANGE_MAX
    while low < high:
        middle = (low + high) // 2
        edges = bank.window(middle)
        if (edges[1] if upper else edges[0]) >= slot_range:
            high = middle
        else:
            low = middle + 1
    edges = bank.window(low)
    return low if (edges[1] if upper else edges[0]) == slot_range else None


def case_warpstress():
    case = Case("warpstress")
    generator = random.Random(10)
    case.tables = steep_elevation_table(generator)
    case.transform = [-20000, 30000, -32000, 12000, 1500, -9000]
    transform_writes(case.setup, case.transform)

    # One return on every pixel, ranges mostly far and some down to 1
    for column in range(36):
        for beam in range(128):
            if generator.random() < 0.7:
                range_value = generator.randint(40000, model.RANGE_MAX)
            else:
                range_value = int(round(math.exp(generator.uniform(0.0, math.log(40000)))))
            case.add_prev(0, range_value, generator.randint(0, 255), beam, column,
                          last=(column, beam) == (35, 127))
    for column in range(24):
        for beam in range(128):
            case.add_cur(0, beam, column, ((1, 0), (1, 0)), frame_start=column == beam == 0)

    # Place the returns on the tolerance edges of the slots they will meet,
    # so that a slot range one unit off changes the vote.
    slots = slots_at_votes(case)
    for _, fields in case.cur:
        ranges = [slot[0] for slot in slots[fields["column"], fields["beam"]]]
        upper = (fields["column"] + fields["beam"]) % 2 == 1
        returns = []
        for index in range(2):
            found = None
            if ranges:
                target = ranges[index % len(ranges)]
                side = upper if len(ranges) > 1 else index == 1
                for choice in (side, not side):
                    found = edge_return(target, choice)
                    if found is not None:
                        break
            if found is None:
                found = generator.randint(1, model.RANGE_MAX)
            returns.append((found, generator.randint(0, 255)))
        (fields["range0"], fields["conf0"]), (fields["range1"], fields["conf1"]) = returns
    return case


def case_edges():
    case = Case("edges")
    generator = random.Random(11)
    sparse = range(0, 128, 8)

    # Frame 1 loses its tail when the previous stream falls from column 5 to
    # column 4, which differ in bit 0 alone
    beats = dense_prev(case, range(6), 1, generator, beams=sparse)
    dense_cur(case, range(2), warped_points(case, beats), generator)

    # Frame 2 starts with that beat and loses its tail on a fall from column 8
    # to column 7, which differ first in bit 3
    beats = dense_prev(case, range(4, 9), 1, generator, frame=1, beams=sparse)
    dense_cur(case, range(2), warped_points(case, beats), generator)

    # Frame 3 starts with that beat, then votes on the edge blocks
    third = len(case.prev)
    dense_prev(case, [7], 1, generator, frame=2, beams=sparse)
    edge_votes(case, model.Warp(FULL_TABLES, case.transform), EDGE_BLOCKS)

    # A commit after the first beat of frame 3 waits for the next boundary,
    # which never comes, so XFORM_COMMIT reads 1 until the end
    trial = simulate(case, traffic_ring(case), True)
    case.live.live(trial["prev_acc"][third] + 1,
                   [(1, model.XFORM_COMMIT, 1), (0, model.XFORM_COMMIT, 0)])
    return case


CASE_BUILDERS = {
    "workload": case_workload,
    "stalls": case_stalls,
    "window": case_window,
    "sameword": case_sameword,
    "frames": case_frames,
    "skips": case_skips,
    "ring": case_ring,
    "reset": case_reset,
    "warpstress": case_warpstress,
    "edges": case_edges,
}


# ----------------------------------------------------------------------------
# ECO revision cases
# ----------------------------------------------------------------------------

ECO_CTRL = model.BANK_CTRL_RESET | model.REPLACE_ENABLE
ECO_COMMAND = COMMAND + " --eco"
ZERO_MOTION = model.Warp(FULL_TABLES, [0] * 6)
RANGE_SLACK = 8


def rule_variant(rule):
    """Bank whose replace rule is loosened in one way, to show that a case
    sees the difference."""

    class Variant(model.Bank):
        def replaces(self, matches, slot_conf, conf):
            enabled = self.ctrl & model.REPLACE_ENABLE or rule == "bit"
            lone = len(matches) == 1 or rule == "two"
            higher = (conf > slot_conf or rule == "conf"
                      or (rule == "equal" and conf == slot_conf))
            return bool(self.eco and enabled and lone and higher)

    return Variant


RULE_VARIANTS = ("equal", "conf", "two", "bit")


def block_pixels(column, row):
    return [(column + dc, row + dr) for dc in (0, 1) for dr in (0, 1)]


def landing_source(column, row, targets, source_column=None):
    """Source pixel and input ranges whose points land on the block at
    (column, row) with output ranges nearest the targets. Near the block the
    warp's output range steps by a few units and its row by one now and
    then, so a target is met to within RANGE_SLACK."""
    columns = (column, column + 1) if source_column is None else (source_column,)
    best = None
    for source in columns:
        for beam in (row, row + 1, row + 2):
            found = []
            for target in targets:
                nearest = None
                for value in range(max(1, target - 60), target + 60):
                    az, _, range_out, landing = ZERO_MOTION.point(value, beam, source)
                    error = abs(range_out - target)
                    if (az >> 4, landing >> 8) == (column, row) and (
                            nearest is None or error < nearest[0]):
                        nearest = (error, value)
                if nearest is None or nearest[0] > RANGE_SLACK:
                    break
                found.append(nearest)
            if len(found) == len(targets):
                error = max(error for error, _ in found)
                if best is None or error < best[0]:
                    best = (error, (source, beam, [value for _, value in found]))
    return best[1] if best else None


class EcoPlan:
    """Bursts of splats on 2 x 2 blocks at zero motion, and the votes on them."""

    def __init__(self, case):
        self.case = case
        case.eco = True
        self.offer = 0
        self.frame = 0
        self.last_source = 0
        self.pixels = {}
        self.expect = {}
        self.bursts = []
        self.first_cur = {}

    def burst(self, splats, spacing=1, offer=None):
        """Splats (block, range, confidence) in this order, one every spacing
        cycles from the offer cycle. Every block of a burst shares one source
        column, so that the burst may interleave them."""
        if offer is not None:
            self.offer = offer
        blocks = sorted(set(block for block, _, _ in splats))
        columns = set(c for c, _ in blocks) | set(c + 1 for c, _ in blocks)
        for source_column in sorted(c for c in columns if c >= self.last_source):
            sources = {}
            for block in blocks:
                targets = [value for where, value, _ in splats if where == block]
                sources[block] = landing_source(block[0], block[1], targets, source_column)
            if all(sources.values()):
                break
        else:
            raise AssertionError("%s: no common source for blocks %s" % (self.case.name, blocks))
        self.last_source = source_column

        used = {block: 0 for block in blocks}
        beats = []
        for block, _, conf in splats:
            source, beam, ranges = sources[block]
            beats.append((len(self.case.prev), block))
            self.case.add_prev(self.offer, ranges[used[block]], conf, beam, source)
            used[block] += 1
            self.offer += spacing
        self.bursts.append((self.frame, spacing, beats))

    def block(self, block, returns, expect="replace", banks=None):
        """Votes on the block's four pixels. expect is "replace" where the ECO
        result must differ from the base, else the rule variants whose
        result must differ from the ECO one. banks overrides it per bank."""
        for column, beam in block_pixels(*block):
            wanted = (banks or {}).get(model.bank_of(column, beam), expect)
            self.pixels[self.frame, column, beam] = returns
            self.expect[self.frame, column, beam] = wanted

    def votes(self, dense=None, offer=0):
        """Current scan of the frame: the block pixels, with every pixel of
        the dense columns before them voted as well."""
        returns = {(column, beam): value for (frame, column, beam), value in self.pixels.items()
                   if frame == self.frame}
        positions = set(returns)
        if dense:
            generator = random.Random(40 + self.frame)
            for column in dense:
                for beam in range(128):
                    if (column, beam) not in returns:
                        returns[column, beam] = ((generator.randint(1500, 60000),
                                                  generator.randint(20, 220)), (0, 0))
                    positions.add((column, beam))
        self.first_cur[self.frame] = len(self.case.cur)
        for index, (column, beam) in enumerate(sorted(positions)):
            self.case.add_cur(offer, beam, column, returns[column, beam], frame_start=index == 0)

    def close_frame(self):
        self.case.prev[-1][1]["last"] = 1

    def next_frame(self):
        self.frame += 1
        self.last_source = 0


def eco_outputs(case, bank_class=None, eco=True):
    saved = case.eco
    case.eco = eco
    try:
        result = simulate(case, traffic_ring(case), True, bank_class=bank_class)
    finally:
        case.eco = saved
    return result


def frame_of_outputs(case, plan):
    """(frame, column, beam) of every current-scan pixel, in output order."""
    starts = sorted(plan.first_cur.items(), key=lambda item: item[1])
    keys = []
    for index, (_, fields) in enumerate(case.cur):
        frame = max(frame for frame, first in starts if first <= index)
        keys.append((frame, fields["column"], fields["beam"]))
    return keys


def check_rule(case, plan):
    """Every block pixel shows what it is built for, and the case as a whole
    differs between the ECO revision and the base."""
    keys = frame_of_outputs(case, plan)
    eco = eco_outputs(case)
    base = eco_outputs(case, eco=False)
    variants = {rule: eco_outputs(case, rule_variant(rule)) for rule in RULE_VARIANTS}

    def by_pixel(result):
        return dict(zip(keys, [data for _, data in result["outputs"]]))

    eco_votes = by_pixel(eco)
    base_votes = by_pixel(base)
    variant_votes = {rule: by_pixel(result) for rule, result in variants.items()}
    for key, wanted in plan.expect.items():
        if wanted == "replace":
            assert eco_votes[key] != base_votes[key], (
                "%s: pixel %s votes the same with and without the replace" % (case.name, key))
            continue
        assert eco_votes[key] == base_votes[key], (
            "%s: pixel %s should vote as on the base" % (case.name, key))
        for rule in wanted:
            assert variant_votes[rule][key] != eco_votes[key], (
                "%s: pixel %s does not tell the rule from variant %s" % (case.name, key, rule))
    assert eco["outputs"] != base["outputs"] or eco["ring"] != base["ring"], (
        "%s: the base stepping would pass" % case.name)


def operation_log(case):
    """Bank operations of a run: (cycle, bank, kind, column, beam, eligible),
    where eligible marks a splat that meets the replace condition apart from
    the bit."""
    log = []
    top = model.Top(case.slots, case.eco)

    class Recording(model.Bank):
        def __init__(self, slots, eco, index):
            super().__init__(slots, eco)
            self.index = index
            self.eligible = False

        def replaces(self, matches, slot_conf, conf):
            self.eligible = len(matches) == 1 and conf > slot_conf
            return super().replaces(matches, slot_conf, conf)

        def splat(self, column, beam, range_value, conf):
            self.eligible = False
            super().splat(column, beam, range_value, conf)
            log.append((top.cycle, self.index, "splat", column, beam, self.eligible))

        def vote(self, column, beam, returns):
            log.append((top.cycle, self.index, "vote", column, beam, False))
            return super().vote(column, beam, returns)

        def clear(self, column, beam):
            log.append((top.cycle, self.index, "clear", column, beam, False))
            super().clear(column, beam)

        def wipe(self, word):
            log.append((top.cycle, self.index, "wipe", word, 0, False))
            super().wipe(word)

    top.banks = [Recording(case.slots, case.eco, k) for k in range(4)]
    for table, words in case.tables.items():
        top.registers.tables[table] = list(words)
    for _, write, address, data, _ in case.setup.operations:
        top.access(write, address, data)
    live = [(op[4], op[1], op[2], op[3]) for op in case.live.operations]
    result = top.run(case.prev, case.cur, live)
    return log, result


def check_back_to_back(case, plan, log):
    """Splats of a one-cycle burst reach each bank in consecutive cycles."""
    splats = {}
    for cycle, bank, kind, column, beam, _ in log:
        if kind == "splat":
            splats.setdefault(bank, []).append((cycle, column, beam))
    for frame, spacing, beats in plan.bursts:
        if spacing != 1:
            continue
        blocks = set(block for _, block in beats)
        for bank in range(4):
            cycles = [cycle for cycle, column, beam in splats[bank]
                      if cycle >= case.prev[beats[0][0]][0]
                      and any((column, beam) in block_pixels(*block) for block in blocks)]
            cycles = cycles[:len(beats)]
            assert len(cycles) == len(beats), "%s: burst lost a splat" % case.name
            assert cycles == list(range(cycles[0], cycles[0] + len(cycles))), (
                "%s: burst on bank %d not back to back: %s" % (case.name, bank, cycles))


def check_landing(case, log, idle=False):
    """No splat that meets the replace condition (and, with idle set, no bank
    operation at all) falls in the landing window of a BANK_CTRL write
    during traffic."""
    for _, write, address, _, issue in case.live.operations:
        if not (write and address & 0xFF == 0 and address >> 8 >= 2):
            continue
        first, last = issue + model.LANDING_FIRST, issue + model.LANDING_LAST
        for cycle, bank, kind, column, beam, eligible in log:
            if first <= cycle <= last:
                assert not eligible, (
                    "%s: replace of (%d, %d) in cycle %d depends on the write issued in cycle %d"
                    % (case.name, column, beam, cycle, issue))
                assert not idle, (
                    "%s: bank %d busy (%s) in cycle %d while the write issued in cycle %d lands"
                    % (case.name, bank, kind, cycle, issue))


def eco_setup(case, values=(ECO_CTRL,) * 4):
    for bank, value in enumerate(values):
        case.setup.write(model.BANK_CTRL + 0x100 * bank, value)


def bank_ctrl_reads(case):
    for bank in range(4):
        case.checks.read(model.BANK_CTRL + 0x100 * bank, PHASE_CHECK)


# Splat sequences of one block, output ranges and confidences. The tolerance
# at the default BANK_CTRL is about 170 at a range of 10,000.
REPLACE = ((10000, 20), (10120, 60))
REPLACE_RETURNS = ((10250, 30), (9870, 30))


def finish(case, plan):
    check_rule(case, plan)
    log, _ = operation_log(case)
    check_back_to_back(case, plan, log)
    check_landing(case, log)
    return case


def case_eco_replace():
    case = Case("eco_replace")
    plan = EcoPlan(case)
    eco_setup(case)

    # Lone slot, back to back and then four cycles apart through the SRAM
    plan.burst([((2, 12), r, c) for r, c in REPLACE])
    plan.block((2, 12), REPLACE_RETURNS)
    plan.burst([((2, 40), r, c) for r, c in REPLACE], spacing=4)
    plan.block((2, 40), REPLACE_RETURNS)

    # Upper slot of two, the lower one outside the window
    plan.burst([((5, 12), 6000, 50), ((5, 12), 10000, 20), ((5, 12), 10120, 60)])
    plan.block((5, 12), ((10250, 30), (6000, 30)))

    # Lower slot of two, the upper one outside the window
    plan.burst([((5, 40), 10000, 20), ((5, 40), 14000, 50), ((5, 40), 9880, 60)])
    plan.block((5, 40), ((9740, 30), (14000, 30)))

    # Confidence saturates at 255
    plan.burst([((8, 12), 10000, 200), ((8, 12), 10120, 250)])
    plan.block((8, 12), REPLACE_RETURNS)

    # Hit count saturated at 15 before the replace
    plan.burst([((8, 40), 10000, 0)] * 17 + [((8, 40), 10120, 3)])
    plan.block((8, 40), ((10250, 1), (9870, 1)))

    # Merge into the first of two slots in the window
    plan.burst([((11, 12), 10000, 20), ((11, 12), 10190, 20), ((11, 12), 10090, 100)])
    plan.block((11, 12), ((9850, 30), (10330, 30)), expect=("two",))

    # Insert, and a drop beyond both slots
    plan.burst([((11, 40), 6000, 10), ((11, 40), 10000, 20), ((11, 40), 14000, 90)])
    plan.block((11, 40), ((6000, 30), (14000, 30)), expect=())

    plan.close_frame()
    plan.votes()
    return finish(case, plan)


def case_eco_equal():
    case = Case("eco_equal")
    plan = EcoPlan(case)
    eco_setup(case)

    # Equal confidence, back to back and through the SRAM
    plan.burst([((2, 12), 10000, 40), ((2, 12), 10120, 40)])
    plan.block((2, 12), REPLACE_RETURNS, expect=("equal",))
    plan.burst([((2, 40), 10000, 40), ((2, 40), 10120, 40)], spacing=4)
    plan.block((2, 40), REPLACE_RETURNS, expect=("equal",))

    # Equal to the stored confidence of two merged splats
    plan.burst([((5, 12), 10000, 30), ((5, 12), 10000, 30), ((5, 12), 10120, 60)])
    plan.block((5, 12), REPLACE_RETURNS, expect=("equal",))

    # Equal at both ends of the confidence range
    plan.burst([((5, 40), 10000, 0), ((5, 40), 10120, 0)])
    plan.block((5, 40), REPLACE_RETURNS, expect=("equal",))
    plan.burst([((8, 12), 10000, 255), ((8, 12), 10120, 255)])
    plan.block((8, 12), REPLACE_RETURNS, expect=("equal",))

    # A replace, which the base misses
    plan.burst([((8, 40), r, c) for r, c in REPLACE])
    plan.block((8, 40), REPLACE_RETURNS)

    plan.close_frame()
    plan.votes()
    return finish(case, plan)


def case_eco_lower():
    case = Case("eco_lower")
    plan = EcoPlan(case)
    eco_setup(case)

    # One below, back to back and through the SRAM
    plan.burst([((2, 12), 10000, 60), ((2, 12), 10120, 59)])
    plan.block((2, 12), REPLACE_RETURNS, expect=("conf",))
    plan.burst([((2, 40), 10000, 60), ((2, 40), 10120, 59)], spacing=4)
    plan.block((2, 40), REPLACE_RETURNS, expect=("conf",))

    # Zero against a full slot, and a small splat into a nearly full one
    plan.burst([((5, 12), 10000, 255), ((5, 12), 10120, 0)])
    plan.block((5, 12), REPLACE_RETURNS, expect=("conf",))
    plan.burst([((5, 40), 10000, 250), ((5, 40), 10120, 10)])
    plan.block((5, 40), REPLACE_RETURNS, expect=("conf",))

    # Above the first splat's confidence, below the stored sum
    plan.burst([((8, 12), 10000, 30), ((8, 12), 10000, 30), ((8, 12), 10120, 50)])
    plan.block((8, 12), REPLACE_RETURNS, expect=("conf",))

    # A replace, which the base misses
    plan.burst([((8, 40), r, c) for r, c in REPLACE])
    plan.block((8, 40), REPLACE_RETURNS)

    plan.close_frame()
    plan.votes()
    return finish(case, plan)


def case_eco_sameword():
    case = Case("eco_sameword")
    plan = EcoPlan(case)
    eco_setup(case)

    # Blocks on rows 4 and 6 of an even column give each bank one pixel of
    # each, and the two pixels share an SRAM word. So do rows 20 and 22.
    first, second = (8, 4), (8, 6)
    plan.burst([(first, 10000, 20), (first, 10120, 60), (second, 20000, 30),
                (first, 10290, 10), (second, 20300, 80), (second, 20600, 5)])
    plan.block(first, ((10200, 30), (9850, 30)))
    plan.block(second, ((20450, 30), (19800, 30)))

    first, second = (12, 20), (12, 22)
    plan.burst([(second, 30000, 10), (first, 8000, 90), (second, 30300, 100),
                (first, 8100, 95), (second, 30700, 1), (first, 8230, 1)])
    plan.block(first, ((8200, 30), (7900, 30)))
    plan.block(second, ((30600, 30), (29700, 30)))

    for column, row in ((8, 4), (12, 20)):
        for pixel in block_pixels(column, row):
            partner = (pixel[0] ^ 1, pixel[1] + 2)
            assert model.bank_of(*pixel) == model.bank_of(*partner)
            assert model.pixel_index(*pixel) ^ model.pixel_index(*partner) == 1

    plan.close_frame()
    plan.votes()
    return finish(case, plan)


def case_eco_idle():
    case = Case("eco_idle")
    plan = EcoPlan(case)

    # Banks 0 and 2 replace in the first frame, with conf_up of 40 in bank 2
    wide = (ECO_CTRL & ~(0xFF << 12)) | 40 << 12
    eco_setup(case, (ECO_CTRL, model.BANK_CTRL_RESET, wide, model.BANK_CTRL_RESET))
    blocks = ((2, 12), (5, 40), (8, 70))
    for block in blocks:
        plan.burst([(block, r, c) for r, c in REPLACE])
        plan.block(block, REPLACE_RETURNS, expect=("bit",), banks={0: "replace", 2: "replace"})
    plan.close_frame()
    plan.votes()
    plan.next_frame()

    # Banks 1 and 2 replace in the second frame, offered once the writes
    # between the frames are placed
    second = len(case.prev)
    for block in blocks:
        plan.burst([(block, r, c) for r, c in REPLACE], offer=100000 if block == blocks[0] else None)
        plan.block(block, REPLACE_RETURNS, expect=("bit",), banks={1: "replace", 2: "replace"})
    plan.close_frame()
    plan.votes()

    # Between the frames, once the wipe is over, bank 1 is set and bank 0
    # cleared. The second frame's beats are offered after both have landed.
    boundary = simulate(case, traffic_ring(case), True)["boundaries"][0]
    after = case.live.live(boundary + model.WIPE_WORDS + 20,
                           [(1, model.BANK_CTRL + 0x100, ECO_CTRL),
                            (1, model.BANK_CTRL, model.BANK_CTRL_RESET)])
    offer = after - LIVE_SPACING + model.LANDING_LAST + 100
    for index in range(second, len(case.prev)):
        case.prev[index] = (offer + index - second, case.prev[index][1])
    bank_ctrl_reads(case)

    check_rule(case, plan)
    log, result = operation_log(case)
    assert result["boundaries"][0] == boundary
    check_back_to_back(case, plan, log)
    check_landing(case, log, idle=True)
    return case


def case_eco_live():
    case = Case("eco_live")
    plan = EcoPlan(case)
    eco_setup(case, (model.BANK_CTRL_RESET,) * 4)

    # Replace-shaped bursts before the bit is set, while it is set, and
    # after it is cleared again. Empty beats in columns 5 to 21 let the
    # dense current scan of columns 0 to 5 run while the bit is written.
    before = ((2, 12), (3, 40))
    during = ((22, 8), (24, 40), (26, 72))
    after = ((28, 8), (30, 40))
    for block in before:
        plan.burst([(block, r, c) for r, c in REPLACE])
        plan.block(block, REPLACE_RETURNS, expect=("bit",))
    for column in range(5, 22):
        case.add_prev(0, 0, 0, 0, column)

    trial_offer = 3000
    for block in during:
        plan.burst([(block, r, c) for r, c in REPLACE],
                   offer=trial_offer if block == during[0] else None)
        plan.block(block, REPLACE_RETURNS)
    during_beats = list(range(len(case.prev) - 2 * len(during), len(case.prev)))
    for block in after:
        plan.burst([(block, r, c) for r, c in REPLACE],
                   offer=2 * trial_offer if block == after[0] else None)
        plan.block(block, REPLACE_RETURNS, expect=("bit",))
    after_beats = list(range(len(case.prev) - 2 * len(after), len(case.prev)))
    plan.close_frame()
    plan.votes(dense=range(6))

    # Set the bit once the first bursts are in, during the dense votes
    trial = simulate(case, traffic_ring(case), True)
    set_from = 300
    assert trial["cur_acc"][0] < set_from < trial["cur_acc"][-1] // 2
    writes = [(1, model.BANK_CTRL + 0x100 * bank, ECO_CTRL) for bank in range(4)]
    landed = case.live.live(set_from, writes) - LIVE_SPACING + model.LANDING_LAST
    for index in during_beats:
        case.prev[index] = (landed + 100 + index - during_beats[0], case.prev[index][1])

    # Clear it once the second bursts are in
    log, trial = operation_log(case)
    last_splat = max(cycle for cycle, _, kind, column, beam, _ in log
                     if kind == "splat" and column >= during[0][0]
                     and column < after[0][0])
    clears = [(1, model.BANK_CTRL + 0x100 * bank, model.BANK_CTRL_RESET) for bank in range(4)]
    landed = case.live.live(last_splat + 100, clears) - LIVE_SPACING + model.LANDING_LAST
    for index in after_beats:
        case.prev[index] = (landed + 100 + index - after_beats[0], case.prev[index][1])
    bank_ctrl_reads(case)

    # Votes are accepted while each write can land, so a vote may take the
    # bank port between the splats of a burst.
    check_rule(case, plan)
    log, result = operation_log(case)
    check_landing(case, log)
    for operation in case.live.operations:
        issue = operation[4]
        assert any(issue < cycle <= issue + model.LANDING_LAST for cycle in result["cur_acc"]), (
            "%s: no vote accepted while the write issued in cycle %d lands" % (case.name, issue))
    return case


def case_eco_ring():
    case = Case("eco_ring")
    case.eco = True
    ring = case.setup

    def read(address):
        ring.read(address)
        ring.read(address)

    # Reset values, then every pattern in one bank at a time, so that each
    # bank's bit reads back alone
    for bank in range(4):
        read(model.BANK_CTRL + 0x100 * bank)
    patterns = (0xFFFFFFFF, model.REPLACE_ENABLE, ECO_CTRL, 0xEFFFFFFF,
                0x0A5C3A97 | model.REPLACE_ENABLE, 0xE0000000)
    for bank in range(4):
        address = model.BANK_CTRL + 0x100 * bank
        for pattern in patterns:
            ring.write(address, pattern)
            read(address)
            for other in range(4):
                if other != bank:
                    ring.read(model.BANK_CTRL + 0x100 * other)
        read(model.BANK_DROPS + 0x100 * bank)
        ring.write(address, model.BANK_CTRL_RESET)

    # Set in every bank for the traffic, read back after it
    eco_setup(case)
    case.add_prev(0, 0, 0, 0, 0, last=True)
    case.add_cur(0, 0, 0, ((3000, 80), (0, 0)), frame_start=True)
    bank_ctrl_reads(case)

    eco = simulate(case, traffic_ring(case), True)
    base = eco_outputs(case, eco=False)
    assert eco["ring"] != base["ring"], "%s: the base stepping would pass" % case.name
    return case


ECO_BUILDERS = {
    "eco_replace": case_eco_replace,
    "eco_equal": case_eco_equal,
    "eco_lower": case_eco_lower,
    "eco_sameword": case_eco_sameword,
    "eco_idle": case_eco_idle,
    "eco_live": case_eco_live,
    "eco_ring": case_eco_ring,
}


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def last_pixel_cycles(case, result):
    cycles = {}
    for (_, fields), cycle in zip(case.cur, result["cur_acc"]):
        cycles[fields["column"]] = cycle
    return cycles


def frame_cycles(case, result):
    cycles = last_pixel_cycles(case, result)
    last = max(cycles)
    fill = cycles[MEASURE_FROM]
    per_column = (cycles[last] - fill) / (last - MEASURE_FROM)
    return int(round(4096 * per_column + fill)), per_column


def latency(case, result):
    outputs = result["outputs"]
    return max(cycle - accepted for (cycle, _), accepted in zip(outputs, result["cur_acc"]))


def summary(case, result):
    counters = result["top"].registers.counters
    statuses = [0, 0, 0]
    for _, data in result["outputs"]:
        fields = model.unpack_out(data)
        statuses[fields["status0"]] += 1
        statuses[fields["status1"]] += 1
    return ("%-9s prev %6d  cur %5d  ring %4d  cycles %7d  max queue %2d  "
            "none/new/confirmed %d/%d/%d  %s" % (
                case.name, len(case.prev), len(case.cur), len(result["operations"]),
                result["cycles"], result["top"].max_queue, statuses[0], statuses[1],
                statuses[2],
                " ".join("%s=%d" % (k, v) for k, v in counters.items() if v)))


# ----------------------------------------------------------------------------
# Full frame
# ----------------------------------------------------------------------------

def case_frame():
    case = Case("frame", FLAG_FIGURE | FLAG_EXACT)
    generator = random.Random(9)
    case.transform = [columns_to_angle(3.3), degrees_to_angle(0.05), 0, 40, 12, -6]
    transform_writes(case.setup, case.transform)
    beats = dense_prev(case, range(4096), 2, generator, last=True)
    points = warped_points(case, beats)
    dense_cur(case, range(4096), points, generator)
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("names", nargs="*",
                        help="cases to write (default: every base case, or every ECO case "
                             "with --eco)")
    parser.add_argument("--frame", metavar="OUTDIR",
                        help="write a full 4,096-column frame case into OUTDIR")
    parser.add_argument("--out", default=CASES, help="case folder root")
    parser.add_argument("--eco", action="store_true",
                        help="write the ECO revision's cases, with the replace rule in the model")
    parser.add_argument("--base-rule", action="store_true",
                        help="model the ECO cases on the base stepping, for a control run")
    arguments = parser.parse_args()

    if arguments.frame:
        case = case_frame()
        result = evaluate(case)
        write_case(case, result, arguments.frame)
        print(summary(case, result))
        figure, per_column = frame_cycles(case, result)
        print("FIGURE frame_cycles %d (%.2f cycles a column)" % (figure, per_column))
        print("FIGURE latency_cycles %d" % latency(case, result))
        return

    builders = dict(CASE_BUILDERS, **ECO_BUILDERS)
    names = arguments.names or list(ECO_BUILDERS if arguments.eco else CASE_BUILDERS)
    for name in names:
        case = builders[name]()
        command = COMMAND
        if name in ECO_BUILDERS:
            command = ECO_COMMAND
            if arguments.base_rule:
                case.eco = False
                command += " --base-rule"
        result = evaluate(case)
        write_case(case, result, os.path.join(arguments.out, name), command)
        print(summary(case, result))
        if case.flags & FLAG_FIGURE:
            figure, per_column = frame_cycles(case, result)
            print("FIGURE frame_cycles %d (%.2f cycles a column)" % (figure, per_column))
        print("FIGURE latency_cycles %d" % latency(case, result))


if __name__ == "__main__":
    main()
