"""Transaction-level reference model of Hoopoe-MRE."""

from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
PORTS = 64
MAX_WORDS = 68
HASH_START = 0x811C9DC5

ID_VALUE = 0x4D524531
REG_ID = 0x0000
REG_STATUS = 0x0001
REG_COMMIT = 0x0002
REG_PORT_DISABLE_LO = 0x0004
REG_PORT_DISABLE_HI = 0x0005
REG_DROP_COUNT = 0x0008
REG_ERROR_COUNT = 0x0009
REG_TREE_ISL_LO = 0x0010
REG_TREE_ISL_HI = 0x0011
REG_LOCAL_FPORT_LO = 0x0012
REG_LOCAL_FPORT_HI = 0x0013
REG_ALIAS_BASE = 0x1000
REG_ALIAS_END = 0x1200


def mix32(value):
    x = value & MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def lane_word(serial, lane, salt):
    """32-bit lane of the testbench's ingress bus word with this serial number."""
    hashed = mix32((((serial & 0x1FFFFFFF) << 3) | lane) ^ salt)
    if lane == 0:
        return ((serial & 0xFFFFFF) << 8) | (hashed & 0xFF)
    return hashed


def fold32(hashed, word):
    return mix32(hashed ^ word) ^ 0x9E3779B9


def set_half(value, half, data):
    """Replace the low (half 0) or high (half 1) 32 bits of a 64-bit value."""
    shift = 32 * half
    return (value & ~(MASK32 << shift) & MASK64) | ((data & MASK32) << shift)


@dataclass
class Frame:
    """A frame as the ingress stored it."""

    port: int
    group: int
    serial: int = 0
    words: list = field(default_factory=list)
    last: int = 8
    error: bool = False
    mask: int = 0

    def data_words(self):
        """The frame's 32-bit words, D = 8(n-1) + w of them."""
        flat = [lane for word in self.words for lane in word]
        return flat[: 8 * (len(self.words) - 1) + self.last]

    def egress(self):
        """What one port sends: (first serial, egress words, eg_half, eg_err, hash)."""
        data = self.data_words()
        hashed = HASH_START
        for word in data:
            hashed = fold32(hashed, word)
        return (self.serial, (len(data) + 1) // 2, len(data) % 2, int(self.error), hashed)


class Engine:
    """Registers, ingress framing, lookup and replication of the whole block."""

    def __init__(self):
        self.alias = [[None] * 256, [None] * 256]
        self.reset_core()

    def reset_core(self):
        self.tree_isl = [0, 0]
        self.tree_fport = [0, 0]
        self.active = 0
        self.epoch = 0
        self.staging = 0
        self.port_disable = 0
        self.drop_count = 0
        self.drop_seen = False
        self.error_count = 0
        self.maybe_pending = False
        self.frames = []
        self.open = None
        self.tail = False

    # Registers

    def shadow(self):
        return 1 - self.active

    @staticmethod
    def refusable(addr, data):
        if addr == REG_COMMIT:
            return True
        if REG_TREE_ISL_LO <= addr <= REG_LOCAL_FPORT_HI:
            return True
        return REG_ALIAS_BASE <= addr < REG_ALIAS_END and addr % 2 == 0

    def reg_write(self, addr, data, ack):
        """Apply a write with the acknowledge the design gave; return a complaint or None."""
        if ack not in (0, 1) or (ack == 1 and not self.refusable(addr, data)):
            return f"write to {addr:04x} acknowledged with {ack:08x}"
        if ack == 1:
            if not self.maybe_pending:
                return f"write to {addr:04x} refused while no flip can be pending"
            return None
        if self.refusable(addr, data):
            self.maybe_pending = False
        shadow = self.shadow()
        if addr == REG_COMMIT and data & 1:
            # The run commits only on an idle engine, so the flip follows at once
            self.active = shadow
            self.epoch ^= 1
            self.maybe_pending = True
        elif addr == REG_DROP_COUNT:
            self.drop_count = 0
            self.drop_seen = False
        elif addr == REG_ERROR_COUNT:
            self.error_count = 0
        elif addr == REG_PORT_DISABLE_LO:
            self.port_disable = (self.port_disable & ~MASK32) | data
        elif addr == REG_PORT_DISABLE_HI:
            self.port_disable = (self.port_disable & MASK32) | (data << 32)
        elif addr == REG_TREE_ISL_LO:
            self.tree_isl[shadow] = set_half(self.tree_isl[shadow], 0, data)
        elif addr == REG_TREE_ISL_HI:
            self.tree_isl[shadow] = set_half(self.tree_isl[shadow], 1, data)
        elif addr == REG_LOCAL_FPORT_LO:
            self.tree_fport[shadow] = set_half(self.tree_fport[shadow], 0, data)
        elif addr == REG_LOCAL_FPORT_HI:
            self.tree_fport[shadow] = set_half(self.tree_fport[shadow], 1, data)
        elif REG_ALIAS_BASE <= addr < REG_ALIAS_END:
            group = (addr - REG_ALIAS_BASE) // 2
            if addr % 2:
                self.staging = data
            else:
                self.alias[shadow][group] = (self.staging << 32) | data
        return None

    def reg_read(self, addr, data):
        """Check a read; return a complaint or None."""
        shadow = self.shadow()
        if addr == REG_STATUS:
            if data >> 4:
                return f"STATUS reads {data:08x}"
            seen = int(self.drop_seen) << 3
            if data & 1:
                if not self.maybe_pending:
                    return f"STATUS reads {data:08x} with no flip pending"
                expected = (data & 0x7) | seen
            else:
                self.maybe_pending = False
                expected = (self.epoch << 1) | seen
        elif addr == REG_ID:
            expected = ID_VALUE
        elif addr == REG_PORT_DISABLE_LO:
            expected = self.port_disable & MASK32
        elif addr == REG_PORT_DISABLE_HI:
            expected = self.port_disable >> 32
        elif addr == REG_DROP_COUNT:
            expected = self.drop_count
        elif addr == REG_ERROR_COUNT:
            expected = self.error_count
        elif addr in (REG_TREE_ISL_LO, REG_TREE_ISL_HI):
            expected = (self.tree_isl[shadow] >> (32 * (addr - REG_TREE_ISL_LO))) & MASK32
        elif addr in (REG_LOCAL_FPORT_LO, REG_LOCAL_FPORT_HI):
            expected = (self.tree_fport[shadow] >> (32 * (addr - REG_LOCAL_FPORT_LO))) & MASK32
        elif REG_ALIAS_BASE <= addr < REG_ALIAS_END:
            entry = self.alias[shadow][(addr - REG_ALIAS_BASE) // 2]
            if entry is None:
                return None
            expected = (entry >> (32 * (addr % 2))) & MASK32
        else:
            expected = 0
        if data != expected:
            return f"register {addr:04x} reads {data:08x}, expected {expected:08x}"
        return None

    # Ingress

    def lookup(self, group, port):
        tree = self.tree_isl[self.active] | self.tree_fport[self.active]
        entry = self.alias[self.active][group]
        if entry is None:
            if tree:
                raise ValueError(f"alias entry {group} used before it was written")
            entry = 0
        return entry & tree & ~(1 << port) & MASK64

    def start_frame(self, serial, port, word):
        frame = Frame(port=port, group=word[0] & 0xFF, serial=serial)
        frame.mask = self.lookup(frame.group, port)
        if frame.mask == 0:
            self.drop_count += 1
            self.drop_seen = True
        frame.words.append(word)
        self.open = frame

    def end_frame(self, last, error):
        frame = self.open
        frame.last = last
        frame.error = error
        if frame.mask:
            self.frames.append(frame)
        self.open = None

    def word(self, serial, sof, eof, words, port, data):
        """One transferred bus word; data is its eight 32-bit lanes."""
        last = words if words else 8
        if self.tail:
            if eof:
                self.tail = False
            return
        if self.open is None:
            if not sof:
                self.error_count += 1
                return
            self.start_frame(serial, port, data)
            if eof:
                self.end_frame(last, False)
            return
        self.open.words.append(data)
        if sof:
            self.error_count += 1
            self.end_frame(8, True)
        elif len(self.open.words) == MAX_WORDS:
            if eof and last == 1:
                self.end_frame(1, False)
            else:
                self.error_count += 1
                self.end_frame(last if eof else 8, True)
                self.tail = not eof
        elif eof:
            self.end_frame(last, False)

    # Egress

    def expected(self):
        """Per port, the ordered copies it must send."""
        copies = {port: [] for port in range(PORTS)}
        for frame in self.frames:
            record = frame.egress()
            for port in range(PORTS):
                if frame.mask >> port & 1 and not self.port_disable >> port & 1:
                    copies[port].append(record)
        return copies
