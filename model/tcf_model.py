# ============================================================================
# tcf_model.py : cycle-accurate reference model of tcf_top
# ============================================================================

from collections import deque

MODEL_VERSION = "1.2"

COLUMNS = 4096
BEAMS = 128
RANGE_MAX = 262143
COUNTER_MAX = 0xFFFFFFFF

WARP_STAGES = 36
QUEUE_DEPTH = 16
HOLD_THRESHOLD = 13
WIPE_WORDS = 128
WINDOW = 32
VOTE_TO_OUTPUT = 7
SETTLE = 400

# A register access issued at cycle n during traffic lands in one of these
LANDING_FIRST = 1
LANDING_LAST = 80

STATE_RUN = 0
STATE_WIPE = 1

STATUS_OK = 0
STATUS_RESET = 1
STATUS_BUSY = 2
STATUS_BAD_ADDRESS = 3

LAST_PIXEL = (COLUMNS - 1) * BEAMS + (BEAMS - 1)

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)


# ----------------------------------------------------------------------------
# Register addresses
# ----------------------------------------------------------------------------

TOP_CTRL = 0x000
TOP_STATUS = 0x001
FRAME_COUNT = 0x002
POINT_COUNT = 0x003
DROP_SHIFT = 0x004
DROP_OUTSIDE = 0x005
DROP_BEHIND = 0x006
DROP_LATE = 0x007
MALFORMED = 0x008
TRUNCATED = 0x009
WARP_YAW = 0x100
WARP_PITCH = 0x101
WARP_ROLL = 0x102
WARP_TX = 0x103
WARP_TY = 0x104
WARP_TZ = 0x105
XFORM_COMMIT = 0x106
TABLE_ADDR = 0x108
TABLE_DATA_LO = 0x109
TABLE_DATA_HI = 0x10A
WARP_STATUS = 0x10B
BANK_CTRL = 0x200
BANK_DROPS = 0x201

COUNTER_NAMES = {
    FRAME_COUNT: "frame_count",
    POINT_COUNT: "point_count",
    DROP_SHIFT: "drop_shift",
    DROP_OUTSIDE: "drop_outside",
    DROP_BEHIND: "drop_behind",
    DROP_LATE: "drop_late",
    MALFORMED: "malformed",
    TRUNCATED: "truncated",
}

TRANSFORM_NAMES = ("yaw", "pitch", "roll", "tx", "ty", "tz")

BANK_CTRL_RESET = 6 | 16 << 4 | 16 << 12 | 32 << 20

# BANK_CTRL bit 28 exists in the ECO revision only
REPLACE_ENABLE = 1 << 28
BANK_CTRL_BITS = 0x0FFFFFFF
BANK_CTRL_BITS_ECO = 0x1FFFFFFF


# ----------------------------------------------------------------------------
# Field helpers
# ----------------------------------------------------------------------------

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def relative_target(target, source):
    """Target column read on the side of column 0 nearer to the source."""
    if target - source > COLUMNS // 2 - 1:
        return target - COLUMNS
    if target - source < -COLUMNS // 2:
        return target + COLUMNS
    return target


def bank_of(column, beam):
    return 2 * (beam & 1) + ((column & 1) ^ ((beam >> 1) & 1))


def pixel_index(column, beam):
    return ((column >> 1) & 15) << 6 | (beam >> 1) & 63


def epoch_of(column):
    return (column >> 5) & 1


def pack_prev(fields):
    return (fields["range"] | fields["conf"] << 18 | fields["beam"] << 26
            | fields["column"] << 33 | fields["last"] << 45)


def unpack_prev(data):
    return {
        "range": data & 0x3FFFF,
        "conf": (data >> 18) & 0xFF,
        "beam": (data >> 26) & 0x7F,
        "column": (data >> 33) & 0xFFF,
        "last": (data >> 45) & 1,
    }


def pack_cur(range0, conf0, range1, conf1, beam, column, frame_start):
    return (range0 | conf0 << 18 | range1 << 26 | conf1 << 44 | beam << 52
            | column << 59 | int(frame_start) << 71)


def unpack_cur(data):
    return {
        "range0": data & 0x3FFFF,
        "conf0": (data >> 18) & 0xFF,
        "range1": (data >> 26) & 0x3FFFF,
        "conf1": (data >> 44) & 0xFF,
        "beam": (data >> 52) & 0x7F,
        "column": (data >> 59) & 0xFFF,
        "frame_start": (data >> 71) & 1,
    }


def pack_out(pixel, result):
    conf0, status0, conf1, status1 = result
    return (pixel["range0"] | conf0 << 18 | status0 << 26
            | pixel["range1"] << 28 | conf1 << 46 | status1 << 54
            | pixel["beam"] << 56 | pixel["column"] << 63
            | pixel["frame_start"] << 75)


def unpack_out(data):
    return {
        "range0": data & 0x3FFFF,
        "conf0": (data >> 18) & 0xFF,
        "status0": (data >> 26) & 3,
        "range1": (data >> 28) & 0x3FFFF,
        "conf1": (data >> 46) & 0xFF,
        "status1": (data >> 54) & 3,
        "beam": (data >> 56) & 0x7F,
        "column": (data >> 63) & 0xFFF,
        "frame_start": (data >> 75) & 1,
    }


# ----------------------------------------------------------------------------
# Warp arithmetic
# ----------------------------------------------------------------------------

OCTANT_SIGNS = (
    (0, 1, 1, 1),
    (1, 1, 0, 1),
    (1, 1, 0, -1),
    (0, 1, 1, -1),
    (0, -1, 1, -1),
    (1, -1, 0, -1),
    (1, -1, 0, 1),
    (0, -1, 1, 1),
)


def cordic(x, y, angle):
    for i in range(16):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
    return x, y, angle


class Warp:
    """Point arithmetic of tcf_warp, with a record of the table words read."""

    def __init__(self, tables, transform, reads=None):
        self.tables = tables
        self.transform = transform
        self.reads = reads if reads is not None else {0: set(), 1: set(), 2: set()}

    def word(self, table, index):
        value = self.tables[table][index]
        if value is None:
            raise ValueError("warp read of unwritten word %d of table %d"
                             % (index, table))
        self.reads[table].add(index)
        return value

    def azimuth(self, column):
        octant = column >> 9
        offset = column & 511
        index = offset if octant % 2 == 0 else 512 - offset
        if index == 512:
            s0 = c0 = 23170
        else:
            value = self.word(1, index >> 1) >> (32 * (index & 1))
            s0 = value & 0xFFFF
            c0 = (value >> 16) & 0xFFFF
        sin_pick, sin_sign, cos_pick, cos_sign = OCTANT_SIGNS[octant]
        pair = (s0, c0)
        return sin_sign * pair[sin_pick], cos_sign * pair[cos_pick]

    def point(self, range_value, beam, column):
        """Return (az, el, range, row) of one return, all as integers."""
        sin_az, cos_az = self.azimuth(column)
        direction = self.word(0, beam)
        sin_el = signed16(direction)
        cos_el = signed16(direction >> 16)
        z_off = signed16(direction >> 32)
        r_off = signed16(direction >> 48)

        # Point forming
        r_eff = range_value + r_off
        h = (r_eff * cos_el) >> 14
        z = ((r_eff * sin_el) >> 14) + z_off
        x = (h * cos_az) >> 15
        y = (h * sin_az) >> 15

        # Rotation and translation
        yaw, pitch, roll, tx, ty, tz = self.transform
        x2 = x - ((yaw * y) >> 20) + ((pitch * z) >> 20) + tx
        y2 = y + ((yaw * x) >> 20) - ((roll * z) >> 20) + ty
        z2 = z - ((pitch * x) >> 20) + ((roll * y) >> 20) + tz

        # CORDIC 1
        if x2 < 0:
            x_end, _, angle = cordic(-x2, -y2, 32768)
        else:
            x_end, _, angle = cordic(x2, y2, 0)
        az = angle & 0xFFFF
        rho = (x_end * 39797) >> 16

        # CORDIC 2
        x_end, _, angle = cordic(rho, z2, 0)
        el = signed16(angle)
        range_out = min(RANGE_MAX, (x_end * 39797) >> 16)

        # Elevation to row
        entry = (el >> 7) + 64
        if entry < 0:
            index, frac = 0, 0
        elif entry > 127:
            index, frac = 127, 127
        else:
            index, frac = entry, el & 127
        value = self.word(2, index)
        row = signed16(signed16(value) + ((signed16(value >> 16) * frac) >> 7))
        return az, el, range_out, row


# ----------------------------------------------------------------------------
# Bank
# ----------------------------------------------------------------------------

class Bank:
    """Slot memory of one tcf_bank, applied one operation at a time."""

    def __init__(self, slots, eco=False):
        self.slots = slots
        self.eco = eco
        self.memory = [[None] * slots for _ in range(1024)]
        self.ctrl = BANK_CTRL_RESET
        self.drops = 0

    def write_ctrl(self, data):
        self.ctrl = data & (BANK_CTRL_BITS_ECO if self.eco else BANK_CTRL_BITS)

    def replaces(self, matches, slot_conf, conf):
        """Replace rule of the ECO revision, enabled by BANK_CTRL bit 28."""
        return (self.eco and bool(self.ctrl & REPLACE_ENABLE) and len(matches) == 1
                and conf > slot_conf)

    def window(self, range_value):
        tol_shift = self.ctrl & 0xF
        tol_floor = (self.ctrl >> 4) & 0xFF
        tolerance = (range_value >> tol_shift) + tol_floor
        return max(0, range_value - tolerance), min(RANGE_MAX, range_value + tolerance)

    def live(self, pixel, epoch):
        return [s is not None and s[0] == epoch for s in self.memory[pixel]]

    def splat(self, column, beam, range_value, conf):
        pixel = pixel_index(column, beam)
        epoch = epoch_of(column)
        slots = self.memory[pixel]
        live = self.live(pixel, epoch)
        low, high = self.window(range_value)

        # Merge into the first slot in window
        matches = [s for s in range(self.slots) if live[s] and low <= slots[s][1] <= high]
        if matches:
            s = matches[0]
            merged = []
            for t in range(self.slots):
                if t == s:
                    _, r, c, hits = slots[t]
                    if self.replaces(matches, c, conf):
                        r = range_value
                    merged.append((epoch, r, min(255, c + conf), min(15, hits + 1)))
                elif live[t]:
                    merged.append(slots[t])
                else:
                    merged.append(None)
            self.memory[pixel] = merged
            return

        # Sorted insert of live slots
        if all(live):
            self.drops = min(COUNTER_MAX, self.drops + 1)
        kept = [slots[s] for s in range(self.slots) if live[s]]
        position = 0
        while position < len(kept) and kept[position][1] <= high:
            position += 1
        kept.insert(position, (epoch, range_value, conf, 1))
        kept = kept[:self.slots]
        self.memory[pixel] = kept + [None] * (self.slots - len(kept))

    def vote(self, column, beam, returns):
        pixel = pixel_index(column, beam)
        epoch = epoch_of(column)
        slots = self.memory[pixel]
        live = self.live(pixel, epoch)
        conf_up = (self.ctrl >> 12) & 0xFF
        conf_down = (self.ctrl >> 20) & 0xFF
        result = []
        for range_value, conf in returns:
            if range_value == 0:
                result += [0, 0]
                continue
            low, high = self.window(range_value)
            best = None
            for s in range(self.slots):
                if live[s] and low <= slots[s][1] <= high:
                    distance = abs(range_value - slots[s][1])
                    if best is None or distance < best[0]:
                        best = (distance, s)
            if best is None:
                result += [max(0, conf - conf_down), 1]
            else:
                _, _, slot_conf, hits = slots[best[1]]
                result += [min(255, max(conf, slot_conf) + conf_up + hits), 2]
        self.memory[pixel] = [None] * self.slots
        return tuple(result)

    def clear(self, column, beam):
        self.memory[pixel_index(column, beam)] = [None] * self.slots

    def wipe(self, word):
        for group in range(4):
            for half in range(2):
                self.memory[group << 8 | word << 1 | half] = [None] * self.slots


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

class Registers:
    """Register map state that the ring reaches, outside the frame logic."""

    def __init__(self):
        self.max_shift = 14
        self.shadow = [0] * 6
        self.active = [0] * 6
        self.commit = 0
        self.table_addr = 0
        self.table_lo = 0
        self.table_dropped = 0
        self.tables = {0: [None] * 128, 1: [None] * 256, 2: [None] * 128}
        self.counters = {name: 0 for name in COUNTER_NAMES.values()}


def count(counters, name, amount=1):
    counters[name] = min(COUNTER_MAX, counters[name] + amount)


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

class Top:
    """tcf_top at its core_clk ports from T0, a fresh frame in the run state."""

    def __init__(self, slots=2, eco=False):
        self.registers = Registers()
        self.banks = [Bank(slots, eco) for _ in range(4)]
        self.slots = slots
        self.cycle = 0

        # Frame state at T0
        self.state = STATE_RUN
        self.wipe_word = 0
        self.prev_ended = False
        self.cur_ended = False
        self.accepted_any = False
        self.last_column = 0
        self.last_pushed = 0
        self.retire = 0
        self.voted = False
        self.xform_open = True

        # Pipeline state at T0
        self.prev_ready = True
        self.cur_ready = False
        self.pt_hold = False
        self.stall = False
        self.acc_limit = -1
        self.pin = None
        self.pin_waiting = False
        self.warp = deque([None] * WARP_STAGES, maxlen=WARP_STAGES)
        self.warp_count = 0
        self.fanout = None
        self.queues = [deque() for _ in range(4)]
        self.cur_pin = None
        self.warp_unit = None
        self.warp_reads = {0: set(), 1: set(), 2: set()}
        self.max_queue = 0

    # ------------------------------------------------------------------------
    # Ring accesses
    # ------------------------------------------------------------------------

    def status_word(self):
        return (int(self.prev_ended) | int(self.cur_ended) << 1
                | int(self.state == STATE_WIPE) << 2 | int(self.xform_open) << 3)

    def warp_busy(self):
        return self.warp_count > 0 or (self.pin is not None and not self.pin_waiting)

    def access(self, write, address, data=0):
        """Perform one register access. Returns (status, read data)."""
        level = address >> 8
        word = address & 0xFF
        if level > 5:
            return STATUS_BAD_ADDRESS, 0
        if level == 0:
            return STATUS_OK, self.access_top(write, word, data)
        if level == 1:
            return STATUS_OK, self.access_warp(write, word, data)
        bank = self.banks[level - 2]
        if word == 0:
            if write:
                bank.write_ctrl(data)
                return STATUS_OK, 0
            return STATUS_OK, bank.ctrl
        if word == 1 and not write:
            return STATUS_OK, bank.drops
        return STATUS_OK, 0

    def access_top(self, write, word, data):
        regs = self.registers
        if word == 0:
            if write:
                regs.max_shift = min(14, data & 0xF)
                return 0
            return regs.max_shift
        if write:
            return 0
        if word == 1:
            return self.status_word()
        name = COUNTER_NAMES.get(word)
        return regs.counters[name] if name else 0

    def access_warp(self, write, word, data):
        regs = self.registers
        if word <= 5:
            if write:
                regs.shadow[word] = signed16(data)
                return 0
            return regs.shadow[word] & 0xFFFF
        if word == 6:
            if write:
                if data & 1:
                    regs.commit = 1
                    self.load_transform()
                return 0
            return regs.commit
        if word == 8:
            if write:
                regs.table_addr = data & 0x3FF
                return 0
            return regs.table_addr
        if word == 9:
            if write:
                regs.table_lo = data & 0xFFFFFFFF
                return 0
            return regs.table_lo
        if word == 10:
            if write:
                self.write_table(data)
            return 0
        if word == 11:
            if write:
                if data & 1:
                    regs.table_dropped = 0
                return 0
            return regs.table_dropped | int(self.warp_busy()) << 1
        return 0

    def write_table(self, high):
        regs = self.registers
        table = regs.table_addr >> 8
        index = regs.table_addr & 0xFF
        if table == 3 or self.warp_busy():
            regs.table_dropped = 1
        else:
            size = len(regs.tables[table])
            regs.tables[table][index % size] = (high & 0xFFFFFFFF) << 32 | regs.table_lo
        regs.table_addr = (table << 8) | ((index + 1) & 0xFF)
        self.warp_unit = None

    def load_transform(self):
        # The load happens a cycle or two after the commit, long before the
        # next ring access can arrive.
        regs = self.registers
        if regs.commit and self.xform_open:
            regs.active = list(regs.shadow)
            regs.commit = 0
            self.warp_unit = None

    # ------------------------------------------------------------------------
    # Cycle loop
    # ------------------------------------------------------------------------

    def point_of(self, beat):
        if self.warp_unit is None:
            self.warp_unit = Warp(self.registers.tables, self.registers.active,
                                  self.warp_reads)

        # An empty point still reads the tables, so its words must be loaded
        # to keep unknown SRAM data out of the pipeline.
        az, _, range_out, row = self.warp_unit.point(beat["range"], beat["beam"],
                                                     beat["column"])
        if beat["range"] == 0:
            return (beat["column"], None)
        return (beat["column"], (az >> 4, row >> 8, range_out, beat["conf"]))

    def push(self, point):
        source, body = point
        regs = self.registers
        entries = [None] * 4
        if body is None:
            for k in range(4):
                entries[k] = (source, None)
        else:
            column, row, range_value, conf = body
            column = relative_target(column, source)
            shifted = abs(column - source) > regs.max_shift
            if shifted:
                count(regs.counters, "drop_shift", 4)
            for dc in (0, 1):
                for dr in (0, 1):
                    c = column + dc
                    r = row + dr
                    k = bank_of(c, r)
                    if shifted:
                        entries[k] = (source, None)
                    elif c < 0 or c > COLUMNS - 1 or r < 0 or r > BEAMS - 1:
                        count(regs.counters, "drop_outside")
                        entries[k] = (source, None)
                    else:
                        entries[k] = (source, (c, r, range_value, conf))
        for k in range(4):
            self.queues[k].append(entries[k])
            size = len(self.queues[k])
            assert size <= QUEUE_DEPTH, "queue %d holds %d entries" % (k, size)
            self.max_queue = max(self.max_queue, size)
        self.last_pushed = source

    def all_issued(self):
        return (self.prev_ended and self.warp_count == 0 and self.fanout is None
                and not any(self.queues)
                and (self.pin is None or self.pin_waiting))

    def oldest_source(self):
        heads = [q[0][0] for q in self.queues if q]
        if heads:
            return min(heads)
        if self.warp_count or self.fanout is not None or (
                self.pin is not None and not self.pin_waiting):
            return self.last_pushed
        return self.last_column

    def accept_prev(self, beat, counted):
        """Rule 1 for an accepted beat. Returns the beat left in the pin register."""
        counters = self.registers.counters
        if counted:
            count(counters, "point_count")
        if self.accepted_any and beat["column"] < self.last_column:
            count(counters, "malformed")
            self.prev_ended = True
            return beat, True
        self.accepted_any = True
        self.last_column = beat["column"]
        self.xform_open = False
        if beat["last"]:
            self.prev_ended = True
        if self.cur_ended:
            count(counters, "drop_late", 4)
            return None, False
        return beat, False

    def final_state(self):
        return (dict(self.registers.counters), [b.drops for b in self.banks],
                self.status_word())

    def truncates(self, pixel, position):
        # A frame_start pixel ends the frame only once a pixel of the frame
        # has been accepted. Clears that the frame_start pixel itself causes
        # retire pixels too, and counting them would truncate every frame
        # whose source skips its first pixels, again in every frame.
        if pixel["frame_start"] and self.voted:
            return True
        return position < self.retire

    def start_frame(self):
        self.state = STATE_RUN
        self.retire = 0
        self.voted = False
        self.prev_ended = False
        self.cur_ended = False
        self.accepted_any = False
        self.last_column = 0
        self.last_pushed = 0
        if self.pin is not None and self.pin_waiting:
            self.pin, self.pin_waiting = self.accept_prev(self.pin, False)

    def run(self, prev_beats, cur_pixels, ring=(), landing=LANDING_FIRST,
            limit=50_000_000, settle=4000):
        """Simulate from T0 until both schedules have been taken and drained.

        prev_beats: list of (offer cycle, prev_data fields dict)
        cur_pixels: list of (offer cycle, cur_data fields dict)
        ring:       list of (issue cycle, write, address, data), performed at
                    issue cycle + landing
        """
        regs = self.registers
        counters = regs.counters
        banks = self.banks
        queues = self.queues
        prev_acc = []
        cur_acc = []
        outputs = []
        boundaries = []
        responses = []
        landed = []
        prev_next = 0
        cur_next = 0
        ring_next = 0
        prev_from = prev_beats[0][0] if prev_beats else None
        cur_from = cur_pixels[0][0] if cur_pixels else None
        self.acc_limit = -regs.max_shift - 2

        snapshot = None
        cycle = 0
        while True:
            self.cycle = cycle
            if cycle > limit:
                raise RuntimeError("no progress by cycle %d (prev %d of %d, cur %d of %d)"
                                   % (cycle, prev_next, len(prev_beats), cur_next,
                                      len(cur_pixels)))

            # Register accesses during traffic
            while ring_next < len(ring) and ring[ring_next][0] + landing <= cycle:
                _, write, address, data = ring[ring_next]
                responses.append(self.access(write, address, data))
                landed.append(cycle)
                ring_next += 1

            # End of traffic and settling
            if prev_next == len(prev_beats) and cur_next == len(cur_pixels):
                quiet = (cur_acc[-1] if cur_acc else 0) + VOTE_TO_OUTPUT + 1 + SETTLE
                if cycle <= quiet:
                    snapshot = self.final_state()
                elif cycle >= quiet + settle:
                    settled = self.final_state() == snapshot
                    break

            prev_valid = prev_next < len(prev_beats) and cycle >= prev_from
            cur_valid = cur_next < len(cur_pixels) and cycle >= cur_from
            running = self.state == STATE_RUN
            cur_ended = self.cur_ended
            xform_open = self.xform_open
            c_cur = self.retire >> 7

            # Values seen in this cycle
            sizes = [len(q) for q in queues]
            issued = self.all_issued()
            if not running:
                next_acc_limit = -1
            elif issued:
                next_acc_limit = COLUMNS - 1
            else:
                next_acc_limit = self.oldest_source() - regs.max_shift - 2
            next_pt_hold = max(sizes) >= HOLD_THRESHOLD

            # Current-scan port
            next_cur_ready = False
            next_cur_pin = None
            clears = []
            if self.cur_ready and cur_valid:
                pixel = cur_pixels[cur_next][1]
                position = pixel["column"] * BEAMS + pixel["beam"]
                assert position == self.retire
                next_cur_pin = pixel
                self.voted = True
                cur_acc.append(cycle)
                cur_next += 1
                if cur_next < len(cur_pixels):
                    cur_from = max(cur_pixels[cur_next][0], cycle + 1)
                self.retire = position + 1
                if position == LAST_PIXEL:
                    next_cur_ended = True
                else:
                    next_cur_ended = self.cur_ended
            else:
                next_cur_ended = self.cur_ended
                if (not self.cur_ready and running and cur_valid
                        and not self.cur_ended):
                    pixel = cur_pixels[cur_next][1]
                    position = pixel["column"] * BEAMS + pixel["beam"]
                    if self.truncates(pixel, position):
                        next_cur_ended = True
                        count(counters, "truncated")
                    elif position == self.retire:
                        next_cur_ready = c_cur <= self.acc_limit
                    elif self.cur_pin is None and c_cur <= self.acc_limit:
                        end = min(self.retire | 3, position - 1)
                        clears = list(range(self.retire, end + 1))
                        self.retire = end + 1

            # Bank operation registers
            taken = [False] * 4
            if self.state == STATE_WIPE:
                for bank in banks:
                    bank.wipe(self.wipe_word)
                taken = [True] * 4
            else:
                if self.cur_pin is not None:
                    pixel = self.cur_pin
                    k = bank_of(pixel["column"], pixel["beam"])
                    result = banks[k].vote(pixel["column"], pixel["beam"],
                                           ((pixel["range0"], pixel["conf0"]),
                                            (pixel["range1"], pixel["conf1"])))
                    outputs.append((cycle + VOTE_TO_OUTPUT, pack_out(pixel, result)))
                    taken[k] = True
                for position in clears:
                    column, beam = position >> 7, position & 127
                    k = bank_of(column, beam)
                    banks[k].clear(column, beam)
                    taken[k] = True

                # Queue heads
                for k in range(4):
                    queue = queues[k]
                    if not queue:
                        continue
                    entry = queue[0][1]
                    if entry is None:
                        queue.popleft()
                    elif self.cur_ended:
                        queue.popleft()
                        count(counters, "drop_late")
                    elif entry[0] < c_cur:
                        queue.popleft()
                        count(counters, "drop_behind")
                    elif entry[0] >= c_cur + WINDOW:
                        pass
                    elif not taken[k]:
                        queue.popleft()
                        banks[k].splat(*entry)

            # Fan-out push and warp
            if self.fanout is not None:
                self.push(self.fanout)
            next_fanout = None
            if not self.stall:
                given = self.warp.pop()
                if given is not None:
                    self.warp_count -= 1
                    next_fanout = given
                entering = None
                if self.pin is not None and not self.pin_waiting:
                    entering = self.point_of(self.pin)
                    self.pin = None
                    self.warp_count += 1
                self.warp.appendleft(entering)
            self.fanout = next_fanout

            # Previous-frame port
            if self.prev_ready and prev_valid:
                beat = prev_beats[prev_next][1]
                prev_acc.append(cycle)
                prev_next += 1
                if prev_next < len(prev_beats):
                    prev_from = max(prev_beats[prev_next][0], cycle + 1)
                assert self.pin is None
                self.pin, self.pin_waiting = self.accept_prev(beat, True)

            # Transform load
            if xform_open and regs.commit:
                regs.active = list(regs.shadow)
                regs.commit = 0
                self.warp_unit = None

            # Frame boundary and wipe
            self.cur_ended = next_cur_ended
            if running and cur_ended and issued:
                self.state = STATE_WIPE
                self.wipe_word = 0
                self.xform_open = True
                count(counters, "frame_count")
                boundaries.append(cycle)
            elif not running:
                if self.wipe_word == WIPE_WORDS - 1:
                    self.start_frame()
                else:
                    self.wipe_word += 1

            self.prev_ready = (self.state == STATE_RUN and not self.prev_ended
                               and not self.pin_waiting and not next_pt_hold)
            self.cur_pin = next_cur_pin
            self.cur_ready = next_cur_ready
            self.acc_limit = next_acc_limit
            self.stall = self.pt_hold
            self.pt_hold = next_pt_hold
            cycle += 1

        assert ring_next == len(ring) and (not landed or landed[-1] <= quiet), (
            "register access during traffic lands after cycle %d" % quiet)
        return {
            "prev_acc": prev_acc,
            "cur_acc": cur_acc,
            "outputs": outputs,
            "cycles": outputs[-1][0] + 1 if outputs else cycle,
            "settled": settled,
            "boundaries": boundaries,
            "responses": responses,
        }
