from collections import OrderedDict
from dataclasses import dataclass, field
from typing import Optional

# GEOMETRY
BANKS = 8
BANK_LINES = 256
SLICE_LINES = BANKS * BANK_LINES
LINE_BYTES = 32
WORDS = 4
WORD_BYTES = 8
CHECK_BITS = 8
EPOCH_MASK = 0xFF
FENCES_PER_PORT = 4
WINDOWS = 4
COUNTER_MAX = 0xFFFF
FULL_LINE = (1 << LINE_BYTES) - 1
LINK_FIFO_DEPTH = 16

# OPERATIONS AND STATUS
OP_READ = 0
OP_WRITE = 1
OP_FENCE = 2
OP_RESERVED = 3

OKAY = 0
CORRECTED = 1
UNCORRECTABLE = 2
ERROR = 3

LOCAL = "local"
REMOTE = "remote"
PORTS = (LOCAL, REMOTE)

# REGISTERS
REG_ID = 0x000
REG_BASE = 0x004
REG_WIN_BASE = 0x010
REG_WIN_LIMIT = 0x014
REG_WIN_CTRL = 0x018
REG_EPOCH = 0x050
REG_FLUSH = 0x054
REG_BANK_EPOCH_LO = 0x058
REG_BANK_EPOCH_HI = 0x05C
REG_ECC_CORRECTED = 0x060
REG_ECC_UNCORRECTABLE = 0x064
REG_ECC_POISONED = 0x068
REG_ECC_POISON_LINE = 0x06C
REG_ECC_INJECT = 0x070
REG_STATUS = 0x080

ID_VALUE = 0x5350_4D01
POISON_MASK = 0x03
AHB_SIZE_WORD = 2

CORE_OWNED = (
    REG_EPOCH, REG_FLUSH, REG_BANK_EPOCH_LO, REG_BANK_EPOCH_HI,
    REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE, REG_ECC_POISONED,
    REG_ECC_POISON_LINE, REG_ECC_INJECT,
)


# HSIAO (72,64) CODE
#
# Data bit i of a 64-bit word has H column DATA_COLUMNS[i]. Columns 0 to 55 are
# every 3-of-8 row set in lexicographic order of (a, b, c) with a < b < c, so
# column 0 is rows {0,1,2} = 0x07 and column 55 is rows {5,6,7} = 0xE0.
# Columns 56 to 63 are the cyclic 5-of-8 sets {j, ..., j+4 mod 8} for j = 0 to
# 7, so column 56 is 0x1F and column 63 is 0x8F. Every row then has exactly 26
# ones. Check bit r is the XOR of the data bits whose column has bit r set, and
# check bit r itself has the unit column 1 << r.

def _hsiao_columns():
    columns = []
    for a in range(CHECK_BITS):
        for b in range(a + 1, CHECK_BITS):
            for c in range(b + 1, CHECK_BITS):
                columns.append((1 << a) | (1 << b) | (1 << c))
    for j in range(CHECK_BITS):
        column = 0
        for k in range(5):
            column |= 1 << ((j + k) % CHECK_BITS)
        columns.append(column)
    return tuple(columns)


DATA_COLUMNS = _hsiao_columns()
ROW_MASKS = tuple(
    sum(1 << bit for bit, column in enumerate(DATA_COLUMNS) if column >> row & 1)
    for row in range(CHECK_BITS)
)
SYNDROME_TO_DATA_BIT = {column: bit for bit, column in enumerate(DATA_COLUMNS)}

ECC_CLEAN = "clean"
ECC_SINGLE = "single"
ECC_DOUBLE = "double"


def ecc_encode(data):
    check = 0
    for row, mask in enumerate(ROW_MASKS):
        check |= ((data & mask).bit_count() & 1) << row
    return check


def ecc_decode(data, check):
    """Return (data, kind): data corrected for a single error, raw for a double."""
    syndrome = ecc_encode(data) ^ check
    if syndrome == 0:
        return data, ECC_CLEAN
    if syndrome.bit_count() & 1:
        if syndrome in SYNDROME_TO_DATA_BIT:
            return data ^ (1 << SYNDROME_TO_DATA_BIT[syndrome]), ECC_SINGLE
        if syndrome.bit_count() == 1:
            return data, ECC_SINGLE
    return data, ECC_DOUBLE


def epoch_after(a, b):
    """Serial-number comparison: True when epoch a is later than epoch b."""
    return 0 < ((a - b) & EPOCH_MASK) < 128


# ADDRESSES AND FLITS

def slice_line(addr):
    return (addr >> 5) & (SLICE_LINES - 1)


def bank_of(line):
    return line & (BANKS - 1)


def bank_line_of(line):
    return line >> 3


def word_byte_mask(word):
    return 0xFF << (WORD_BYTES * word)


def word_of_line(data, word):
    return (data >> (64 * word)) & ((1 << 64) - 1)


def merge_bytes(old, new, byte_enable):
    bit_mask = 0
    for byte in range(LINE_BYTES):
        if byte_enable >> byte & 1:
            bit_mask |= 0xFF << (8 * byte)
    return (old & ~bit_mask) | (new & bit_mask)


def decode_request_flit(header, data=0):
    op = header & 0x3
    tag = (header >> 2) & 0xFF
    addr = (header >> 10) & ((1 << 40) - 1)
    be = (header >> 50) & FULL_LINE
    wdata = data if op == OP_WRITE else 0
    return Request(op, addr, wdata, be, tag)


def encode_request_flits(request):
    header = (request.op & 0x3) | (request.tag & 0xFF) << 2
    header |= (request.addr & ((1 << 40) - 1)) << 10
    header |= (request.be & FULL_LINE) << 50
    if request.op == OP_WRITE:
        return [header, request.wdata]
    return [header]


def encode_response_flits(response):
    header = (response.op & 0x3) | (response.tag & 0xFF) << 2 | (response.status & 0x3) << 10
    if response.op == OP_READ:
        return [header, response.rdata]
    return [header]


def response_flit_count(op):
    return 2 if op == OP_READ else 1


# TRANSACTIONS

@dataclass(frozen=True)
class Request:
    op: int
    addr: int = 0
    wdata: int = 0
    be: int = 0
    tag: int = 0


@dataclass
class Response:
    port: str
    op: int
    tag: int
    status: int
    rdata: int = 0
    unknown_words: int = 0      # words whose data the specification leaves open
    exact_status: bool = True   # False while the line meets a buffer entry


@dataclass
class WcbEntry:
    data: int = 0
    valid: int = 0
    epoch: int = 0


@dataclass
class Fence:
    port: str
    tag: int
    epoch: int
    discard: bool = False


@dataclass
class Registers:
    base: int = 0
    win_base: list = field(default_factory=lambda: [0] * WINDOWS)
    win_limit: list = field(default_factory=lambda: [0] * WINDOWS)
    win_ctrl: list = field(default_factory=lambda: [0] * WINDOWS)

    def copy(self):
        return Registers(self.base, list(self.win_base), list(self.win_limit), list(self.win_ctrl))


class CeibaSpmModel:
    """Reference model of the slice at the level of requests and responses.

    Write data stays in the buffer model until a write-back that the
    specification makes certain: a fence or FLUSH drain, the idle write-back
    (settle), or a slot reclaimed by an explicit write_back call. The RTL may
    write an entry back earlier, which no read can see. The ECC status of a
    read that meets a buffer entry is therefore marked inexact, and so are the
    ECC counters until the line is settled.
    """

    def __init__(self):
        self.sram = [[(0, 0)] * WORDS for _ in range(SLICE_LINES)]
        self.unknown = [0] * SLICE_LINES
        self.ahb = Registers()
        self.shadow = Registers()
        self.core_in_reset = False
        self.link_in_reset = False
        self.ahb_in_reset = False
        self._reset_core_state()

    # CORE STATE

    def _reset_core_state(self):
        self.wcb = [OrderedDict() for _ in range(BANKS)]
        self.epoch = 0
        self.fences = {LOCAL: [], REMOTE: []}
        self.flush_pending = False
        self.flush_epoch = 0
        self.ecc_corrected = 0
        self.ecc_uncorrectable = 0
        self.ecc_poisoned = 0
        self.poison_line = 0
        self.inject = 0

    # RESETS

    def reset_core(self, asserted):
        if asserted and not self.core_in_reset:
            for bank in range(BANKS):
                for bank_line, entry in self.wcb[bank].items():
                    line = bank_line << 3 | bank
                    for word in range(WORDS):
                        if entry.valid & word_byte_mask(word):
                            self.unknown[line] |= 1 << word
            self._reset_core_state()
        self.core_in_reset = asserted
        if not asserted:
            self.shadow = self.ahb.copy()

    def reset_link(self, asserted):
        if asserted:
            for fence in self.fences[REMOTE]:
                fence.discard = True
        self.link_in_reset = asserted

    def reset_ahb(self, asserted):
        if asserted:
            self.ahb = Registers()
        self.ahb_in_reset = asserted
        if not asserted and not self.core_in_reset:
            self.shadow = self.ahb.copy()

    @property
    def link_up(self):
        if self.link_in_reset or self.core_in_reset:
            return False
        return not any(fence.discard for fence in self.fences[REMOTE])

    def port_open(self, port):
        if self.core_in_reset or self.ahb_in_reset:
            return False
        if port == REMOTE:
            return self.link_up
        return True

    # PORTS

    def submit(self, port, request):
        """Offer one request. Returns None when the port does not take it,
        else the responses sent at once (a fence answers later, from advance)."""
        return self.submit_cycle({port: request}).get(port)

    def submit_cycle(self, requests, remote_first=False):
        """Requests of both ports in one cycle; fences among them share one epoch.
        The bank order of the two is free, and remote_first picks one."""
        order = [REMOTE, LOCAL] if remote_first else [LOCAL, REMOTE]
        results = {}
        fence_epoch = None
        for port in order:
            request = requests.get(port)
            if request is None:
                continue
            if not self.port_open(port):
                results[port] = None
                continue
            if request.op == OP_FENCE:
                if len(self.fences[port]) >= FENCES_PER_PORT:
                    results[port] = None
                    continue
                if fence_epoch is None:
                    fence_epoch = self.epoch
                self.fences[port].append(Fence(port, request.tag, fence_epoch))
                results[port] = []
                continue
            results[port] = [self._serve(port, request)]
        if fence_epoch is not None:
            self.epoch = (self.epoch + 1) & EPOCH_MASK
        return results

    def request(self, port, request):
        """Submit, then advance. Returns None if refused, else every response sent."""
        responses = self.submit(port, request)
        if responses is None:
            return None
        return responses + self.advance()

    def _error(self, port, request):
        return Response(port, request.op, request.tag, ERROR)

    def _serve(self, port, request):
        if request.op == OP_RESERVED:
            return self._error(port, request)
        if (request.addr >> 16) & 0xFF_FFFF != self.shadow.base:
            return self._error(port, request)
        line = slice_line(request.addr)
        if port == REMOTE and not self._window_allows(line, request.op):
            return self._error(port, request)
        if request.op == OP_READ:
            return self._read(port, request, line)
        self._write(line, request.wdata, request.be & FULL_LINE)
        return Response(port, OP_WRITE, request.tag, OKAY)

    def _window_allows(self, line, op):
        permission = 1 if op == OP_READ else 2
        for index in range(WINDOWS):
            inside = self.shadow.win_base[index] <= line <= self.shadow.win_limit[index]
            if inside and self.shadow.win_ctrl[index] & permission:
                return True
        return False

    # BANK

    def _write(self, line, wdata, byte_enable):
        if byte_enable == 0:
            return
        bank = bank_of(line)
        bank_line = bank_line_of(line)
        entry = self.wcb[bank].get(bank_line)
        if entry is None:
            # an entry keeps the epoch of the write that allocated it
            entry = WcbEntry(epoch=self.epoch)
            self.wcb[bank][bank_line] = entry
        entry.data = merge_bytes(entry.data, wdata, byte_enable)
        entry.valid |= byte_enable

    def _read(self, port, request, line):
        bank = bank_of(line)
        entry = self.wcb[bank].get(bank_line_of(line))
        buffered = entry.valid if entry else 0
        rdata = 0
        found_single = False
        found_double = False
        unknown_words = self.unknown[line]
        for word in range(WORDS):
            data, check = self.sram[line][word]
            from_sram = ~buffered & word_byte_mask(word)
            if from_sram:
                data, kind = ecc_decode(data, check)
                found_single |= kind == ECC_SINGLE
                if kind == ECC_DOUBLE:
                    found_double = True
                    unknown_words |= 1 << word
            rdata |= data << (64 * word)
        if entry:
            rdata = merge_bytes(rdata, entry.data, entry.valid)
        if found_double:
            status = UNCORRECTABLE
            self.ecc_uncorrectable = min(self.ecc_uncorrectable + 1, COUNTER_MAX)
        elif found_single:
            status = CORRECTED
            self.ecc_corrected = min(self.ecc_corrected + 1, COUNTER_MAX)
        else:
            status = OKAY
        exact = entry is None and self.unknown[line] == 0
        return Response(port, OP_READ, request.tag, status, rdata, unknown_words, exact)

    def write_back(self, bank, bank_line):
        """Write one buffer entry to the SRAM, as a direct write or a read-modify-write."""
        entry = self.wcb[bank].pop(bank_line)
        line = bank_line << 3 | bank
        corrected = False
        for word in range(WORDS):
            cover = (entry.valid >> (WORD_BYTES * word)) & 0xFF
            new_data = word_of_line(entry.data, word)
            if cover == 0xFF:
                self.sram[line][word] = (new_data, ecc_encode(new_data))
                self.unknown[line] &= ~(1 << word)
                continue
            if cover == 0:
                continue
            old_data, old_check = self.sram[line][word]
            old_data, kind = ecc_decode(old_data, old_check)
            merged = merge_bytes(old_data, new_data, cover)
            check = ecc_encode(merged)
            if kind == ECC_SINGLE:
                corrected = True
            if kind == ECC_DOUBLE:
                check ^= POISON_MASK
                self.ecc_poisoned = min(self.ecc_poisoned + 1, COUNTER_MAX)
                self.poison_line = line | 1 << 31
            self.sram[line][word] = (merged, check)
        if corrected:
            self.ecc_corrected = min(self.ecc_corrected + 1, COUNTER_MAX)
        self._apply_injection(bank, line)

    def _apply_injection(self, bank, line):
        if not self.inject >> 31 & 1:
            return
        if (self.inject >> 10) & 0x7 != bank:
            return
        word = (self.inject >> 8) & 0x3
        data, check = self.sram[line][word]
        self.sram[line][word] = (data, check ^ (self.inject & 0xFF))
        self.inject &= ~(1 << 31)

    # HOME AGENT

    def _oldest_held(self, bank):
        epochs = [entry.epoch for entry in self.wcb[bank].values()]
        oldest = None
        for epoch in epochs:
            if oldest is None or epoch_after(oldest, epoch):
                oldest = epoch
        return oldest

    def bank_epoch(self, bank):
        oldest = self._oldest_held(bank)
        return self.epoch if oldest is None else oldest

    def _drain_epoch(self):
        # The RTL drains to the oldest outstanding epoch and moves on as fences
        # complete. Draining to the newest at once gives the same completions.
        outstanding = [fence.epoch for port in PORTS for fence in self.fences[port]]
        if self.flush_pending:
            outstanding.append(self.flush_epoch)
        newest = None
        for epoch in outstanding:
            if newest is None or epoch_after(epoch, newest):
                newest = epoch
        return newest

    def _passed(self, epoch):
        return all(epoch_after(self.bank_epoch(bank), epoch) for bank in range(BANKS))

    def advance(self):
        """Drain for outstanding fences and FLUSH, then complete what has passed."""
        responses = []
        if self.core_in_reset:
            return responses
        drain = self._drain_epoch()
        if drain is not None:
            for bank in range(BANKS):
                for bank_line, entry in list(self.wcb[bank].items()):
                    if not epoch_after(entry.epoch, drain):
                        self.write_back(bank, bank_line)
        for port in PORTS:
            while self.fences[port] and self._passed(self.fences[port][0].epoch):
                fence = self.fences[port].pop(0)
                if not fence.discard:
                    responses.append(Response(port, OP_FENCE, fence.tag, OKAY))
        if self.flush_pending and self._passed(self.flush_epoch):
            self.flush_pending = False
        return responses

    def settle(self):
        """The idle write-back: every entry written, as 70 idle cycles would."""
        responses = self.advance()
        for bank in range(BANKS):
            for bank_line in list(self.wcb[bank]):
                self.write_back(bank, bank_line)
        return responses + self.advance()

    # AHB

    def ahb_write(self, haddr, value, size=AHB_SIZE_WORD):
        """Returns OKAY or ERROR, or None while the AHB domain is in reset."""
        if self.ahb_in_reset:
            return None
        offset = haddr & 0xFFF
        value &= 0xFFFF_FFFF
        if size != AHB_SIZE_WORD or offset & 3:
            return ERROR
        if offset == REG_BASE:
            self.ahb.base = value & 0xFF_FFFF
        elif REG_WIN_BASE <= offset < REG_WIN_BASE + 16 * WINDOWS and offset & 0xF != 0xC:
            index = (offset - REG_WIN_BASE) >> 4
            kind = offset & 0xF
            if kind == 0x0:
                self.ahb.win_base[index] = value & 0x7FF
            elif kind == 0x4:
                self.ahb.win_limit[index] = value & 0x7FF
            else:
                self.ahb.win_ctrl[index] = value & 0x3
        elif offset in (REG_FLUSH, REG_ECC_INJECT):
            if self.core_in_reset:
                return ERROR
            if offset == REG_FLUSH:
                self._start_flush(value)
            else:
                self.inject = value & 0x8000_1FFF
            return OKAY
        elif offset in CORE_OWNED or offset in (REG_ID, REG_STATUS):
            return OKAY
        else:
            return ERROR
        if not self.core_in_reset:
            self.shadow = self.ahb.copy()
        return OKAY

    def _start_flush(self, value):
        # A FLUSH started while one is outstanding takes the new epoch, so the
        # status bit also covers the writes between the two.
        if not value & 1:
            return
        self.flush_pending = True
        self.flush_epoch = self.epoch
        self.epoch = (self.epoch + 1) & EPOCH_MASK

    def ahb_read(self, haddr, size=AHB_SIZE_WORD):
        """Returns (status, value), or None while the AHB domain is in reset."""
        if self.ahb_in_reset:
            return None
        offset = haddr & 0xFFF
        if size != AHB_SIZE_WORD or offset & 3:
            return ERROR, 0
        if offset in CORE_OWNED and self.core_in_reset:
            return ERROR, 0
        if offset == REG_ID:
            return OKAY, ID_VALUE
        if offset == REG_BASE:
            return OKAY, self.ahb.base
        if REG_WIN_BASE <= offset < REG_WIN_BASE + 16 * WINDOWS and offset & 0xF != 0xC:
            index = (offset - REG_WIN_BASE) >> 4
            kind = offset & 0xF
            fields = {0x0: self.ahb.win_base, 0x4: self.ahb.win_limit, 0x8: self.ahb.win_ctrl}
            return OKAY, fields[kind][index]
        if offset == REG_EPOCH:
            return OKAY, self.epoch
        if offset == REG_FLUSH:
            return OKAY, int(self.flush_pending) | self.flush_epoch << 8
        if offset in (REG_BANK_EPOCH_LO, REG_BANK_EPOCH_HI):
            first = 0 if offset == REG_BANK_EPOCH_LO else 4
            value = 0
            for index in range(4):
                value |= self.bank_epoch(first + index) << (8 * index)
            return OKAY, value
        if offset == REG_ECC_CORRECTED:
            return OKAY, self.ecc_corrected
        if offset == REG_ECC_UNCORRECTABLE:
            return OKAY, self.ecc_uncorrectable
        if offset == REG_ECC_POISONED:
            return OKAY, self.ecc_poisoned
        if offset == REG_ECC_POISON_LINE:
            return OKAY, self.poison_line
        if offset == REG_ECC_INJECT:
            return OKAY, self.inject
        if offset == REG_STATUS:
            return OKAY, int(self.core_in_reset) | int(self.link_up) << 1 | int(self.core_in_reset) << 2
        return ERROR, 0

    # INSPECTION

    def line_settled(self, addr):
        line = slice_line(addr)
        return self.wcb[bank_of(line)].get(bank_line_of(line)) is None and self.unknown[line] == 0

    def corrupt(self, addr, word, data_flip=0, check_flip=0):
        """Flip stored bits of one word, as a fault in the SRAM would."""
        line = slice_line(addr)
        data, check = self.sram[line][word]
        self.sram[line][word] = (data ^ data_flip, check ^ check_flip)
