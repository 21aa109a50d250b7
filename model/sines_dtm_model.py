from dataclasses import dataclass, field

# PACKET TYPES, CLASSES AND STATUS
TYPE_AP_READ = 1
TYPE_AP_WRITE = 2
TYPE_DL_WRITE = 3
TYPE_READ_RSP = 8
TYPE_WRITE_RSP = 9

CLASS_CMD = 0
CLASS_RSP = 1

STATUS_OK = 0
STATUS_SLVERR = 1
STATUS_TIMEOUT = 2
STATUS_LINK_DOWN = 3

DIE_IO = 0
DIE_HOST = 15
NUM_DIES = 9

BODY_FLITS = {TYPE_AP_READ: 1, TYPE_AP_WRITE: 2, TYPE_DL_WRITE: 8, TYPE_READ_RSP: 1, TYPE_WRITE_RSP: 0}

PORT_HOST = 0
PORT_LAP = 1
PORT_LINK0 = 2

MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1


# CRC
def crc_bits(value, width, poly, crc_width, init):
    """CRC of a `width`-bit message taken most significant bit first, no reflection, no final XOR."""
    top = 1 << (crc_width - 1)
    mask = (1 << crc_width) - 1
    crc = init
    for position in range(width - 1, -1, -1):
        feedback = bool(crc & top) ^ bool((value >> position) & 1)
        crc = (crc << 1) & mask
        if feedback:
            crc ^= poly
    return crc


def crc_bytes(data, poly, crc_width, init):
    value = int.from_bytes(data, "big")
    return crc_bits(value, 8 * len(data), poly, crc_width, init)


def crc16(seq, data):
    """Link flit CRC over {seq[6:0], data[63:0]}."""
    return crc_bits(((seq & 0x7F) << 64) | (data & MASK64), 71, 0x1021, 16, 0xFFFF)


def crc16_abort(seq, data):
    """The abort mark: the flit's CRC inverted."""
    return crc16(seq, data) ^ 0xFFFF


def crc8(init, nak, ack_seq, cmd_credits, rsp_credits):
    """Status frame CRC over {init, nak, ack_seq[6:0], cmd_credits[7:0], rsp_credits[7:0]}."""
    message = ((init & 1) << 24) | ((nak & 1) << 23) | ((ack_seq & 0x7F) << 16)
    message |= ((cmd_credits & 0xFF) << 8) | (rsp_credits & 0xFF)
    return crc_bits(message, 25, 0x07, 8, 0x00)


# HEADER
@dataclass
class Header:
    type: int
    cls: int
    dest: int
    src: int
    tag: int = 0
    length: int = 0
    size: int = 0      # AP commands
    prot: int = 0      # AP commands
    status: int = 0    # responses
    line: int = 0      # download writes
    strb: int = 0      # AP writes

    def encode(self):
        word = (self.type & 0xF) << 60
        word |= (self.cls & 1) << 59
        word |= (self.dest & 0xF) << 55
        word |= (self.src & 0xF) << 51
        word |= (self.tag & 0x1F) << 46
        word |= (self.length & 0xF) << 42
        if self.type in (TYPE_AP_READ, TYPE_AP_WRITE):
            word |= (self.size & 0x7) << 39
            word |= (self.prot & 0x7F) << 32
        if self.type == TYPE_AP_WRITE:
            word |= self.strb & 0xFF
        if self.type in (TYPE_READ_RSP, TYPE_WRITE_RSP):
            word |= (self.status & 0x3) << 40
        if self.type == TYPE_DL_WRITE:
            word |= self.line & ((1 << 40) - 1)
        return word

    @classmethod
    def decode(cls, word):
        packet_type = (word >> 60) & 0xF
        header = cls(type=packet_type, cls=(word >> 59) & 1, dest=(word >> 55) & 0xF, src=(word >> 51) & 0xF,
                     tag=(word >> 46) & 0x1F, length=(word >> 42) & 0xF)
        if packet_type in (TYPE_AP_READ, TYPE_AP_WRITE):
            header.size = (word >> 39) & 0x7
            header.prot = (word >> 32) & 0x7F
        if packet_type == TYPE_AP_WRITE:
            header.strb = word & 0xFF
        if packet_type in (TYPE_READ_RSP, TYPE_WRITE_RSP):
            header.status = (word >> 40) & 0x3
        if packet_type == TYPE_DL_WRITE:
            header.line = word & ((1 << 40) - 1)
        return header


def unused_header_bits(word):
    """Bits that the header's type leaves unused, which must be zero."""
    return word & ~Header.decode(word).encode() & MASK64


# PACKETS
def ap_read_packet(dest, tag, size, prot, address):
    header = Header(TYPE_AP_READ, CLASS_CMD, dest, DIE_HOST, tag, 1, size=size, prot=prot)
    return [header.encode(), address & MASK64]


def ap_write_packet(dest, tag, size, prot, address, data, strb):
    header = Header(TYPE_AP_WRITE, CLASS_CMD, dest, DIE_HOST, tag, 2, size=size, prot=prot, strb=strb)
    return [header.encode(), address & MASK64, data & MASK64]


def download_packet(dest, tag, line, words):
    assert len(words) == 8
    header = Header(TYPE_DL_WRITE, CLASS_CMD, dest, DIE_HOST, tag, 8, line=line)
    return [header.encode()] + [word & MASK64 for word in words]


def read_response_packet(src, tag, status, data):
    header = Header(TYPE_READ_RSP, CLASS_RSP, DIE_HOST, src, tag, 1, status=status)
    return [header.encode(), data & MASK64]


def write_response_packet(src, tag, status):
    return [Header(TYPE_WRITE_RSP, CLASS_RSP, DIE_HOST, src, tag, 0, status=status).encode()]


def route(header_word):
    """Switch output for a header, or None when the packet is discarded at its input."""
    header = Header.decode(header_word)
    if header.dest == DIE_HOST:
        return PORT_HOST if header.cls == CLASS_RSP else None
    if header.dest == DIE_IO:
        return PORT_LAP
    if 1 <= header.dest <= 8:
        return header.dest + 1
    return None


def byte_strobes(address, size):
    """Strobes of an access of 2**size bytes, at the address aligned down to the size."""
    count = 1 << size
    aligned = address & ~(count - 1)
    return ((1 << count) - 1) << (aligned & 7)


def strobe_mask(strb):
    return sum(0xFF << (8 * lane) for lane in range(8) if (strb >> lane) & 1)


def apply_strobes(old_word, new_word, strb):
    mask = strobe_mask(strb)
    return (old_word & ~mask & MASK64) | (new_word & mask)


# SWD AND JTAG FRAMES
def swd_request(ap, read, address):
    """The 8-bit SWD request, first bit on the wire in bit 0."""
    a2 = (address >> 2) & 1
    a3 = (address >> 3) & 1
    parity = ap ^ read ^ a2 ^ a3
    return 1 | (ap << 1) | (read << 2) | (a2 << 3) | (a3 << 4) | (parity << 5) | (1 << 7)


def swd_data_parity(value):
    return bin(value & MASK32).count("1") & 1


def jtag_access_register(read, address, data):
    """The 35-bit DPACC or APACC register {data[31:0], A[3:2], RnW}."""
    return ((data & MASK32) << 3) | (((address >> 2) & 0x3) << 1) | (read & 1)


# ACCESS PORT REGISTERS
CSW = 0x00
TAR_LOW = 0x04
TAR_HIGH = 0x08
DRW = 0x0C
BD0 = 0x10
BASE_HIGH = 0xF0
CFG = 0xF4
BASE_LOW = 0xF8
IDR = 0xFC

CSW_RESET = 0xC300_0042
IDR_VALUE = 0x0477_0028
CFG_VALUE = 0x0000_0002
BASE_LOW_VALUE = 0x0000_0002
DPIDR_VALUE = 0x5D70_0477


@dataclass
class MemoryAccess:
    """A DRW or BDn access as it leaves the access port, worth one command packet."""
    die: int
    write: bool
    address: int
    size: int
    prot: int
    data: int = 0      # 64-bit data flit of a write
    strb: int = 0

    def packet(self, tag):
        if self.write:
            return ap_write_packet(self.die, tag, self.size, self.prot, self.address, self.data, self.strb)
        return ap_read_packet(self.die, tag, self.size, self.prot, self.address)


class AccessPortError(Exception):
    """An access that ends at once with an error and sends no command."""


@dataclass
class AccessPort:
    die: int
    dbg_sw_enable: int = 1
    prot: int = 0x43
    addr_inc: int = 0
    size: int = 2
    tar: int = 0

    def csw(self, sdevice_en):
        value = (self.dbg_sw_enable << 31) | (self.prot << 24) | ((sdevice_en & 1) << 23)
        return value | (1 << 6) | (self.addr_inc << 4) | self.size

    def write_csw(self, value):
        self.dbg_sw_enable = (value >> 31) & 1
        self.prot = (value >> 24) & 0x7F
        self.addr_inc = 1 if ((value >> 4) & 0x3) == 1 else 0
        self.size = min(value & 0x7, 2)

    def check_allowed(self, sdevice_en):
        if not self.dbg_sw_enable:
            raise AccessPortError("DbgSwEnable is clear")
        non_secure = (self.prot >> 6) & 1
        if not non_secure and not sdevice_en:
            raise AccessPortError("secure access while SDeviceEn is clear")

    def data_access(self, register, write, value, sdevice_en):
        """The command of a DRW or BDn access. TAR moves only after a command is sent."""
        self.check_allowed(sdevice_en)
        if register == DRW:
            address = self.tar
            size = self.size
        else:
            address = (self.tar & ~0xF) | (register - BD0)
            size = 2
        access = MemoryAccess(self.die, write, address, size, self.prot)
        if write:
            access.strb = byte_strobes(address, size)
            placed = (value & MASK32) << (32 * ((address >> 2) & 1))
            access.data = placed & strobe_mask(access.strb)
        if register == DRW and self.addr_inc == 1:
            low = (self.tar + (1 << size)) & 0x3FF
            self.tar = (self.tar & ~0x3FF & MASK64) | low
        return access


def read_result(address, response_word):
    """The 32-bit DRW or BDn value of a read, which is the half that address bit 2 selects."""
    return (response_word >> (32 * ((address >> 2) & 1))) & MASK32


class AccessPortBank:
    """The nine access ports behind the debug port, with posted reads and the CTRL/STAT flags.

    `memory(access)` carries out one command and returns (status, 64-bit response word)."""

    def __init__(self, memory):
        self.memory = memory
        self.ports = [AccessPort(die) for die in range(NUM_DIES)]
        self.sdevice_en = 0
        self.dbg_en = 1
        self.apsel = 0
        self.bank = 0
        self.read_buffer = 0
        self.overrun_detect = 0
        self.debug_power_request = 0
        self.system_power_request = 0
        self.sticky_error = 0
        self.sticky_overrun = 0
        self.write_data_error = 0
        self.commands = []

    # Register port CTRL
    def write_ctrl(self, value):
        self.sdevice_en = value & 1
        self.dbg_en = (value >> 1) & 1
        for port in self.ports:
            port.dbg_sw_enable = self.dbg_en

    def read_ctrl(self):
        return (self.dbg_en << 1) | self.sdevice_en

    # DP
    def write_select(self, value):
        self.apsel = (value >> 24) & 0xFF
        self.bank = (value >> 4) & 0xF

    def read_select(self):
        return (self.apsel << 24) | (self.bank << 4)

    def abort(self, value):
        if value & 0x4:
            self.sticky_error = 0
        if value & 0x8:
            self.write_data_error = 0
        if value & 0x10:
            self.sticky_overrun = 0

    def write_ctrl_stat(self, value):
        self.overrun_detect = value & 1
        self.debug_power_request = (value >> 28) & 1
        self.system_power_request = (value >> 30) & 1

    def read_ctrl_stat(self):
        """Each power-up acknowledge follows its request, since the block has no power domains."""
        value = self.overrun_detect | (self.sticky_overrun << 1) | (self.sticky_error << 5)
        value |= self.write_data_error << 7
        value |= (self.debug_power_request << 28) | (self.debug_power_request << 29)
        value |= (self.system_power_request << 30) | (self.system_power_request << 31)
        return value

    def sticky(self):
        return self.sticky_error or self.sticky_overrun or self.write_data_error

    def answer_wait(self):
        """An access answered WAIT."""
        if self.overrun_detect:
            self.sticky_overrun = 1

    def check_write_parity(self, value, parity):
        """An SWD write whose data parity is wrong sets WDATAERR and is not performed. False for such a write."""
        if parity != swd_data_parity(value):
            self.write_data_error = 1
            return False
        return True

    def read_rdbuff(self):
        """None stands for FAULT."""
        if self.sticky():
            return None
        return self.read_buffer

    # AP
    def _register(self, address_bits):
        return (self.bank << 4) | (address_bits & 0xC)

    def _local_read(self, port, register):
        values = {CSW: port.csw(self.sdevice_en), TAR_LOW: port.tar & MASK32, TAR_HIGH: port.tar >> 32,
                  BASE_HIGH: 0, CFG: CFG_VALUE, BASE_LOW: BASE_LOW_VALUE, IDR: IDR_VALUE}
        return values.get(register, 0)

    def ap_read(self, address_bits):
        """Posted read: returns the previous AP read's result, or None for FAULT."""
        if self.sticky():
            return None
        previous = self.read_buffer
        register = self._register(address_bits)
        if self.apsel >= NUM_DIES:
            self.read_buffer = 0
            return previous
        port = self.ports[self.apsel]
        if register == DRW or BD0 <= register <= BD0 + 0xC:
            try:
                access = port.data_access(register, False, 0, self.sdevice_en)
            except AccessPortError:
                self.sticky_error = 1
                self.read_buffer = 0
                return previous
            self.commands.append(access)
            status, word = self.memory(access)
            if status != STATUS_OK:
                self.sticky_error = 1
                self.read_buffer = 0
            else:
                self.read_buffer = read_result(access.address, word)
        else:
            self.read_buffer = self._local_read(port, register)
        return previous

    def ap_write(self, address_bits, value):
        """Returns False for FAULT."""
        if self.sticky():
            return False
        if self.apsel >= NUM_DIES:
            return True
        register = self._register(address_bits)
        port = self.ports[self.apsel]
        if register == CSW:
            port.write_csw(value)
        elif register == TAR_LOW:
            port.tar = (port.tar & ~MASK32 & MASK64) | (value & MASK32)
        elif register == TAR_HIGH:
            port.tar = ((value & MASK32) << 32) | (port.tar & MASK32)
        elif register == DRW or BD0 <= register <= BD0 + 0xC:
            try:
                access = port.data_access(register, True, value, self.sdevice_en)
            except AccessPortError:
                self.sticky_error = 1
                return True
            self.commands.append(access)
            status, _ = self.memory(access)
            if status != STATUS_OK:
                self.sticky_error = 1
        return True


class DieMemory:
    """A die's memory seen through AP commands: 64-bit words, with a status per access."""

    def __init__(self):
        self.words = {}
        self.status = STATUS_OK

    def __call__(self, access):
        key = access.address & ~0x7 & MASK64
        if self.status != STATUS_OK:
            return self.status, 0
        if access.write:
            self.words[key] = apply_strobes(self.words.get(key, 0), access.data, access.strb)
            return STATUS_OK, 0
        return STATUS_OK, self.words.get(key, 0)


# TAGS AND RESPONSES
SLOT_FREE = "free"
SLOT_WAITING = "waiting"
SLOT_DONE = "done"
SLOT_QUARANTINED = "quarantined"


def response_store_entry(die, tag, outstanding=16):
    """(store, entry), where store 0 holds dies 0 to 4 and store 1 dies 5 to 8."""
    if die <= 4:
        return 0, die * outstanding + tag
    return 1, (die - 5) * outstanding + tag


@dataclass
class Retirement:
    die: int
    tag: int
    owner: str
    status: int
    data: int = 0


@dataclass
class TagRing:
    """One die's ring of slots. Tags are given in ring order, passing over quarantined slots, and retire in the
    order in which they were given."""
    die: int
    outstanding: int = 16
    response_timeout: int = 4096
    state: list = field(default_factory=list)
    owner: list = field(default_factory=list)
    result: list = field(default_factory=list)
    order: list = field(default_factory=list)    # tags not yet retired, oldest first
    next_tag: int = 0
    age: int = 0                                 # cycles since the oldest slot became oldest
    discarded: int = 0                           # responses whose tag was not outstanding
    timeouts: int = 0
    discarding: bool = False                     # commands are discarded until a slot is free

    def __post_init__(self):
        self.state = [SLOT_FREE] * self.outstanding
        self.owner = [None] * self.outstanding
        self.result = [None] * self.outstanding

    def _next_free(self):
        for step in range(self.outstanding):
            tag = (self.next_tag + step) % self.outstanding
            if self.state[tag] != SLOT_QUARANTINED:
                return tag if self.state[tag] == SLOT_FREE else None
        return None

    def can_take(self):
        return self._next_free() is not None

    def take(self, owner):
        """The next tag in ring order after quarantined slots, or None while that slot is busy."""
        tag = self._next_free()
        if tag is None:
            return None
        self.discarding = False
        self.state[tag] = SLOT_WAITING
        self.owner[tag] = owner
        if not self.order:
            self.age = 0
        self.order.append(tag)
        self.next_tag = (tag + 1) % self.outstanding
        return tag

    def wait(self, owner, cycles):
        """A command that has waited `cycles` in a row for a tag. It is discarded once the die has had no free slot
        for response_timeout of them, and so is every later one until a slot is free. Returns its retirement with
        TIMEOUT, or [] while it may still take a tag."""
        if self.can_take():
            self.discarding = False
            return []
        if cycles >= self.response_timeout:
            self.discarding = True
        if not self.discarding:
            return []
        self.timeouts += 1
        return [Retirement(self.die, None, owner, STATUS_TIMEOUT)]

    def respond(self, tag, status, data=0):
        """A response from the die. Returns False when it is discarded."""
        if tag < self.outstanding and self.state[tag] == SLOT_WAITING:
            self.state[tag] = SLOT_DONE
            self.result[tag] = (status, data)
            return True
        if tag < self.outstanding and self.state[tag] == SLOT_QUARANTINED:
            self.state[tag] = SLOT_FREE
        self.discarded += 1
        return False

    def retire(self):
        """Done slots at the head of the ring, in order."""
        retired = []
        while self.order and self.state[self.order[0]] == SLOT_DONE:
            tag = self.order.pop(0)
            status, data = self.result[tag]
            retired.append(Retirement(self.die, tag, self.owner[tag], status, data))
            self.state[tag] = SLOT_FREE
            self.age = 0
        return retired

    def tick(self, cycles=1):
        """Runs the response timeout of the oldest slot and returns the retirements that follow."""
        retired = self.retire()
        for _ in range(cycles):
            if not self.order:
                break
            self.age += 1
            if self.age >= self.response_timeout:
                tag = self.order.pop(0)
                self.state[tag] = SLOT_QUARANTINED
                self.timeouts += 1
                retired.append(Retirement(self.die, tag, self.owner[tag], STATUS_TIMEOUT))
                self.age = 0
                retired += self.retire()
        return retired

    def link_down(self):
        """Every outstanding slot retires with LINK_DOWN in order, and quarantined slots are freed."""
        retired = [Retirement(self.die, tag, self.owner[tag], STATUS_LINK_DOWN) for tag in self.order]
        self.order = []
        self.state = [SLOT_FREE] * self.outstanding
        self.age = 0
        return retired


# DOWNLOAD
LINES_PER_BANK = 32
WORDS_PER_LINE = 8


@dataclass
class DownloadBank:
    die: int
    first_line: int
    words: dict = field(default_factory=dict)    # word index from the first line's word 0
    next_word: int = 0

    def lines(self):
        if not self.words:
            return 0
        return max(self.words) // WORDS_PER_LINE + 1

    def full(self):
        return self.next_word >= LINES_PER_BANK * WORDS_PER_LINE

    def packets(self):
        """One download write per line begun, unwritten words sent as zero."""
        packets = []
        for index in range(self.lines()):
            words = [self.words.get(index * WORDS_PER_LINE + k, 0) for k in range(WORDS_PER_LINE)]
            packets.append(download_packet(self.die, 0, self.first_line + index, words))
        return packets


def download_address(die, byte_address):
    """AXI address of download data for a die's target byte address."""
    return ((die & 0xF) << 46) | (byte_address & ((1 << 46) - 1))


class Download:
    """Beats into banks of 32 lines. A bank is sent when full, on a commit, or when a beat breaks its sequence."""

    def __init__(self):
        self.bank = None

    def beat(self, die, byte_address, data):
        """Returns the packets of every bank this beat closes."""
        assert byte_address & 0x7 == 0
        sent = []
        line = (byte_address >> 6) & ((1 << 40) - 1)
        word_in_line = (byte_address >> 3) & 0x7
        if self.bank is not None:
            expected = (self.bank.first_line * WORDS_PER_LINE + self.bank.next_word) * 8
            if die != self.bank.die or byte_address != expected:
                sent += self.commit()
        if self.bank is None:
            self.bank = DownloadBank(die, line, next_word=word_in_line)
        self.bank.words[self.bank.next_word] = data & MASK64
        self.bank.next_word += 1
        if self.bank.full():
            sent += self.commit()
        return sent

    def commit(self):
        if self.bank is None:
            return []
        packets = self.bank.packets()
        self.bank = None
        return packets
