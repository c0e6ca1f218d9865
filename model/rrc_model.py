"""Bit-exact command-level model of the retry combiner."""

POSITIONS = 36864
SLOTS = 3

DET_BEATS = 2304
DET_VALUES = 16
DEC_BEATS = 768
DEC_VALUES = 48

LLR_BITS = 5
CMB_BITS = 6
APP_BITS = 7

OKAY = 0
SLVERR = 2

OP_NEW_SECTOR = 1
OP_CAPTURE = 2
OP_COMBINE = 3
OP_EXTRINSIC = 4
OP_UPDATE = 5
OP_WRITE_WEIGHT = 6
STREAM_OPS = (OP_CAPTURE, OP_COMBINE, OP_EXTRINSIC)

REG_ID = 0x000
REG_COMMAND = 0x004
REG_STATUS = 0x008
REG_INIT_WEIGHT = 0x00C
REG_UPDATE = 0x010
REG_WEIGHT = (0x014, 0x018, 0x01C)
REG_COUNT = (0x020, 0x024, 0x028)

ID_VALUE = 0x52524301
INIT_WEIGHT_DEFAULT = 32
UPDATE_DEFAULT = 16 | (4 << 8)
COMMAND_MASK = 0x3F37


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


def unpack(word, bits, count):
    return [signed(word >> (bits * index), bits) for index in range(count)]


def combine_value(llrs, weights, valid):
    total = 16
    for slot in range(SLOTS):
        if valid[slot]:
            total += weights[slot] * llrs[slot]
    return saturate(total >> 5, CMB_BITS)


def update_weight(count, slope, floor):
    penalty = min(63, (count * slope) >> 10)
    return max(floor, 63 - penalty)


class RrcModel:
    """Registers, core state and memories, driven one command at a time.

    Memories start unknown (None). A stream command is started by a
    COMMAND write and finished by the matching pass method.
    """

    def __init__(self):
        self.slot_memory = [[None] * POSITIONS for _ in range(SLOTS)]
        self.extrinsic_memory = [None] * POSITIONS
        self.core_in_reset = False
        self.config_reset()
        self.core_reset()

    # resets

    def config_reset(self):
        self.command = 0
        self.init_weight = INIT_WEIGHT_DEFAULT
        self.update = UPDATE_DEFAULT

    def core_reset(self):
        self.valid = [False] * SLOTS
        self.weights = [0] * SLOTS
        self.counts = [0] * SLOTS
        self.prior_valid = False
        self.combine_open = False
        self.running = None

    def enter_core_reset(self):
        self.core_in_reset = True
        self.core_reset()

    def leave_core_reset(self):
        self.core_in_reset = False

    # register file

    def status(self):
        word = int(self.running is not None)
        word |= int(self.core_in_reset) << 1
        for slot in range(SLOTS):
            word |= int(self.valid[slot]) << (2 + slot)
        word |= int(self.prior_valid) << 5
        word |= int(self.combine_open) << 6
        return word

    def read(self, address):
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE, OKAY
        if address == REG_COMMAND:
            return self.command, OKAY
        if address == REG_STATUS:
            return self.status(), OKAY
        if address == REG_INIT_WEIGHT:
            return self.init_weight, OKAY
        if address == REG_UPDATE:
            return self.update, OKAY
        if address in REG_WEIGHT:
            return self.weights[REG_WEIGHT.index(address)], OKAY
        if address in REG_COUNT:
            return self.counts[REG_COUNT.index(address)], OKAY
        return 0, SLVERR

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == REG_INIT_WEIGHT:
            self.init_weight = data & 0x3F
            return OKAY
        if address == REG_UPDATE:
            self.update = data & 0x3FFF
            return OKAY
        if address == REG_COMMAND:
            return self.write_command(data)
        return SLVERR

    def command_error(self, op, slot):
        if self.running is not None or self.core_in_reset:
            return True
        if op in (0, 7):
            return True
        if op in (OP_CAPTURE, OP_WRITE_WEIGHT) and slot == 3:
            return True
        if op == OP_WRITE_WEIGHT and not self.valid[slot]:
            return True
        if op in (OP_CAPTURE, OP_UPDATE, OP_WRITE_WEIGHT) and self.combine_open:
            return True
        return False

    def write_command(self, data):
        op = data & 7
        slot = (data >> 4) & 3
        weight = (data >> 8) & 0x3F
        if self.command_error(op, slot):
            return SLVERR
        self.command = data & COMMAND_MASK
        latched = {
            "op": op,
            "slot": slot,
            "weight": weight,
            "init_weight": self.init_weight,
            "slope": self.update & 0xFF,
            "floor": (self.update >> 8) & 0x3F,
        }
        if op in STREAM_OPS:
            self.running = latched
            if op == OP_CAPTURE:
                self.valid[slot] = False
                self.weights[slot] = 0
        else:
            self.short_command(latched)
        return OKAY

    # core commands

    def short_command(self, latched):
        op = latched["op"]
        if op == OP_NEW_SECTOR:
            self.valid = [False] * SLOTS
            self.weights = [0] * SLOTS
            self.counts = [0] * SLOTS
            self.prior_valid = False
            self.combine_open = False
        elif op == OP_UPDATE:
            for slot in range(SLOTS):
                if self.valid[slot]:
                    self.weights[slot] = update_weight(self.counts[slot], latched["slope"], latched["floor"])
                else:
                    self.weights[slot] = 0
        elif op == OP_WRITE_WEIGHT:
            self.weights[latched["slot"]] = latched["weight"]

    def expect_running(self, op):
        if self.running is None or self.running["op"] != op:
            raise RuntimeError("no command with op %d is running" % op)
        return self.running

    def combined(self, position):
        llrs = []
        for slot in range(SLOTS):
            value = self.slot_memory[slot][position]
            if self.valid[slot] and value is None:
                raise RuntimeError("slot %d is valid but unwritten at %d" % (slot, position))
            llrs.append(value if value is not None else 0)
        return combine_value(llrs, self.weights, self.valid)

    def prior(self, position):
        if not self.prior_valid:
            return 0
        return self.extrinsic_memory[position]

    def capture(self, det_beats):
        """Runs a CAPTURE pass over 2,304 detector beats and returns the prior beats."""
        latched = self.expect_running(OP_CAPTURE)
        if len(det_beats) != DET_BEATS:
            raise ValueError("a capture takes %d beats" % DET_BEATS)
        slot = latched["slot"]
        prior_beats = []
        for beat, word in enumerate(det_beats):
            base = beat * DET_VALUES
            prior_beats.append(pack([self.prior(base + q) for q in range(DET_VALUES)], LLR_BITS))
            for q, value in enumerate(unpack(word, LLR_BITS, DET_VALUES)):
                self.slot_memory[slot][base + q] = value
        self.valid[slot] = True
        self.weights[slot] = latched["init_weight"]
        self.running = None
        return prior_beats

    def combine(self):
        """Runs a COMBINE pass and returns the 768 combined beats."""
        self.expect_running(OP_COMBINE)
        beats = []
        for beat in range(DEC_BEATS):
            base = beat * DEC_VALUES
            beats.append(pack([self.combined(base + q) for q in range(DEC_VALUES)], CMB_BITS))
        self.combine_open = True
        self.running = None
        return beats

    def extrinsic(self, app_beats):
        """Runs an EXTRINSIC pass over 768 a-posteriori beats."""
        self.expect_running(OP_EXTRINSIC)
        if len(app_beats) != DEC_BEATS:
            raise ValueError("an extrinsic pass takes %d beats" % DEC_BEATS)
        counts = [0] * SLOTS
        for beat, word in enumerate(app_beats):
            base = beat * DEC_VALUES
            for q, app in enumerate(unpack(word, APP_BITS, DEC_VALUES)):
                position = base + q
                self.extrinsic_memory[position] = saturate(app - self.combined(position), LLR_BITS)
                for slot in range(SLOTS):
                    llr = self.slot_memory[slot][position]
                    if self.valid[slot] and (llr < 0) != (app < 0):
                        counts[slot] += 1
        self.counts = counts
        self.prior_valid = True
        self.combine_open = False
        self.running = None
        return counts
