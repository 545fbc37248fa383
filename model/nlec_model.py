import itertools

# SIZING
LANES = 3
WINDOW = 14

# FIXED BY THE ARCHITECTURE
PORTS = 4
LIST_DEPTH = 16                     # entries per lane
BANK_WORDS = 256
TABLE_FIELDS = 4                    # 16-bit scores in a 64-bit table word
LATENCY = 30
SYMBOL_CYCLES = 16
LAG_MIN = 3
LAG_MAX = 8
HISTORY = WINDOW + LAG_MAX

ID_VALUE = 0x4E4C4543
SECOND = 0
THIRD = 1

# PARTITION REGISTERS
CTRL = 0x000
MU = 0x001
OUT_SHIFT = 0x002
RETIRE_LEVEL = 0x003
RETIRE_AGE = 0x004
AGE_SHIFT = 0x005
STATUS = 0x006
PASS_COUNT = 0x007
LIST_BASE = 0x040
LIST_END = LIST_BASE + LIST_DEPTH * LANES
BANK_BASE = 0x400
BANK_END = BANK_BASE + BANK_WORDS * LANES


# ARITHMETIC

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def magnitude(value):
    return -value if value < 0 else value


# TERM POOL

TERMS = [(SECOND, i, j, 0) for i, j in itertools.combinations_with_replacement(range(WINDOW), 2)]
TERMS += [(THIRD, i, j, k) for i, j, k in itertools.combinations_with_replacement(range(WINDOW), 3)]
TERM_INDEX = {term: index for index, term in enumerate(TERMS)}
POOL_SIZE = len(TERMS)
POOL_WORDS = -(-POOL_SIZE // LANES)
ACTIVE_TERMS = LIST_DEPTH * LANES

assert POOL_WORDS <= BANK_WORDS and WINDOW <= 16 and LANES <= 4   # 4-bit delays, 2-bit lane fields


def term(index):
    return TERMS[index]


def delays(index):
    order, i, j, k = TERMS[index]
    return (i, j, k) if order == THIRD else (i, j)


def term_index(order, i, j, k=0):
    return TERM_INDEX[(order, i, j, k if order == THIRD else 0)]


def lane_of(index):
    return index % LANES


def word_of(index):
    return index // LANES


def product(order, i, j, k, window):
    # A 4-bit delay beyond the window selects a code of 0.
    def code(delay):
        return window[delay] if delay < WINDOW else 0

    if order == THIRD:
        return (code(i) * code(j) * code(k)) >> 8
    return code(i) * code(j)


def term_product(index, window):
    return product(*TERMS[index], window)


# ACTIVE LIST

class Entry:
    def __init__(self):
        self.valid = False
        self.new = False
        self.order = SECOND
        self.i = 0
        self.j = 0
        self.k = 0
        self.addr = 0

    def encode(self):
        return (self.valid << 31 | self.new << 30 | self.order << 28
                | self.i << 24 | self.j << 20 | self.k << 16 | self.addr)

    def decode(self, data):
        self.valid = bool(data >> 31 & 1)
        self.new = self.valid
        self.order = data >> 28 & 1
        self.i = data >> 24 & 15
        self.j = data >> 20 & 15
        self.k = data >> 16 & 15
        self.addr = data & 0xFF

    def product(self, window):
        return product(self.order, self.i, self.j, self.k, window)


def list_word(order, i, j, k, addr, valid=True):
    return valid << 31 | order << 28 | i << 24 | j << 20 | (k if order == THIRD else 0) << 16 | addr


def term_list_word(index, valid=True):
    order, i, j, k = TERMS[index]
    return list_word(order, i, j, k, word_of(index), valid)


def coefficient(word):
    return to_signed(word >> 8, 24)


def coefficient_high(word):
    return to_signed(word >> 16, 16)


def age(word):
    return word & 0xFF


def bank_word(coefficient_value, age_value):
    return to_unsigned(coefficient_value, 24) << 8 | age_value


# PARTITION

class Settings:
    def __init__(self, port, lag):
        self.enable = port.enable
        self.adapt = port.adapt
        self.mu = port.mu
        self.out_shift = port.out_shift
        self.retire_level = port.retire_level
        self.retire_age = port.retire_age
        self.age_shift = port.age_shift
        self.lag = lag


class Port:
    CMD_ACCEPTED = 0
    CMD_DUPLICATE = 1
    CMD_FULL = 2
    CMD_DISABLED = 3

    def __init__(self):
        self.enable = False
        self.adapt = True
        self.mu = 10
        self.out_shift = 10
        self.retire_level = 4
        self.retire_age = 64
        self.age_shift = 4
        self.overrun = False
        self.saturated = False
        self.clips = []                    # cycles of clipped replicas at the pins, not yet in SATURATED
        self.pass_count = 0
        self.update_count = 0
        self.entries = [[Entry() for _ in range(LIST_DEPTH)] for _ in range(LANES)]
        self.banks = [[None] * BANK_WORDS for _ in range(LANES)]   # None is a word never written
        self.history = [0] * HISTORY
        self.last_strobe = None
        self.errors = []
        self.retired = []

    def core_reset(self):
        """Every register, list, window and flag returns to its reset value. Bank words are not reset."""
        banks = self.banks
        self.__init__()
        self.banks = banks

    # CONFIGURATION

    def cfg_write(self, addr, data, time=None):
        """Returns True for cfg_err. time is the cycle of the write, None for one after every replica so far."""
        data &= 0xFFFFFFFF
        if addr == CTRL:
            self.enable = bool(data & 1)
            self.adapt = bool(data >> 1 & 1)
        elif addr == MU:
            self.mu = data & 0x1F
        elif addr == OUT_SHIFT:
            self.out_shift = data & 0x1F
        elif addr == RETIRE_LEVEL:
            self.retire_level = data & 0xFFFF
        elif addr == RETIRE_AGE:
            self.retire_age = data & 0xFF
        elif addr == AGE_SHIFT:
            self.age_shift = data & 0x7
        elif addr == STATUS:
            if data & 1:
                self.overrun = False
            if data >> 2 & 1:
                self.clear_saturated(time)
        elif addr == PASS_COUNT:
            pass
        elif LIST_BASE <= addr < LIST_END:
            if self.enable:
                return True
            lane, slot = divmod(addr - LIST_BASE, LIST_DEPTH)
            entry = Entry()
            entry.decode(data)
            if entry.valid and self.lane_holds(lane, entry.addr, skip=slot):
                return True
            self.entries[lane][slot] = entry
        elif BANK_BASE <= addr < BANK_END:
            if self.enable:
                return True
            lane, word = divmod(addr - BANK_BASE, BANK_WORDS)
            self.banks[lane][word] = data
        else:
            return True
        return False

    def cfg_read(self, addr, time=None):
        """Returns (cfg_err, cfg_rdata). time is the cycle of the read, None for one after every replica so far."""
        if addr == CTRL:
            return False, self.enable | self.adapt << 1
        if addr == MU:
            return False, self.mu
        if addr == OUT_SHIFT:
            return False, self.out_shift
        if addr == RETIRE_LEVEL:
            return False, self.retire_level
        if addr == RETIRE_AGE:
            return False, self.retire_age
        if addr == AGE_SHIFT:
            return False, self.age_shift
        if addr == STATUS:
            return False, self.status(time)
        if addr == PASS_COUNT:
            return False, self.pass_count & 0xFFFF
        if LIST_BASE <= addr < LIST_END:
            if self.enable:
                return True, 0
            lane, slot = divmod(addr - LIST_BASE, LIST_DEPTH)
            return False, self.entries[lane][slot].encode()
        if BANK_BASE <= addr < BANK_END:
            if self.enable:
                return True, 0
            lane, word = divmod(addr - BANK_BASE, BANK_WORDS)
            return False, self.banks[lane][word]
        return True, 0

    def status(self, time=None):
        active = sum(entry.valid for lane in self.entries for entry in lane)
        self.count_clips(time)
        return self.overrun | self.saturated << 2 | active << 4 | self.lanes_with_free_slot() << 16

    # SATURATED

    def count_clips(self, time=None):
        """Sets SATURATED for every clipped replica that has left by cycle time."""
        left = [clip for clip in self.clips if time is None or clip <= time]
        if left:
            self.saturated = True
        self.clips = [clip for clip in self.clips if clip not in left]

    def clear_saturated(self, time=None):
        # A replica clipped in the cycle of the write is kept, so it sets the flag after the clear.
        self.count_clips(None if time is None else time - 1)
        self.saturated = False

    # ACTIVE SET

    def lane_holds(self, lane, addr, skip=None):
        return any(entry.valid and entry.addr == addr
                   for slot, entry in enumerate(self.entries[lane]) if slot != skip)

    def lanes_with_free_slot(self):
        mask = 0
        for lane in range(LANES):
            if not all(entry.valid for entry in self.entries[lane]):
                mask |= 1 << lane
        return mask

    def free_mask(self):
        return self.lanes_with_free_slot() if self.enable else 0

    def command(self, lane, addr, cmd_delays, order):
        """Promote command between passes, returns rsp_code."""
        if not self.enable:
            return self.CMD_DISABLED
        if lane >= LANES:
            return self.CMD_FULL
        if self.lane_holds(lane, addr):
            return self.CMD_DUPLICATE
        for entry in self.entries[lane]:
            if not entry.valid:
                i, j, k = cmd_delays
                entry.valid = True
                entry.new = True
                entry.order = order
                entry.i = i
                entry.j = j
                entry.k = k if order == THIRD else 0
                entry.addr = addr
                return self.CMD_ACCEPTED
        return self.CMD_FULL

    def active_terms(self):
        return [(lane, slot, entry) for lane in range(LANES)
                for slot, entry in enumerate(self.entries[lane]) if entry.valid]

    # WEST PINS

    def error(self, value, time):
        assert -2048 <= value <= 2047
        self.errors.append((time, value))

    def transmit(self, code, time, lag):
        """Transmit strobe at the west pins at cycle time, returns y(n) or None for an overrun."""
        assert -128 <= code <= 127
        if self.last_strobe is not None and time - self.last_strobe < SYMBOL_CYCLES:
            self.overrun = True
            return None
        self.last_strobe = time

        fresh = None
        fresh_time = None
        pending = []
        for error_time, value in self.errors:
            if error_time <= time:
                if fresh_time is None or error_time >= fresh_time:
                    fresh = value
                    fresh_time = error_time
            else:
                pending.append((error_time, value))
        self.errors = pending

        self.history = [code] + self.history[:-1]
        return self.run_pass(Settings(self, lag), fresh, time)

    # PASS

    def run_pass(self, settings, fresh, time):
        assert LAG_MIN <= settings.lag <= LAG_MAX
        window = self.history[:WINDOW]
        lagged = self.history[settings.lag:settings.lag + WINDOW]
        self.pass_count += 1
        if not settings.enable:
            return 0

        reads = []
        acc = 0
        for lane, slot, entry in self.active_terms():
            if entry.new:
                word = 0
            else:
                word = self.banks[lane][entry.addr]
                assert word is not None, "valid entry without a written bank word"
            reads.append((lane, slot, entry, word))
            acc += coefficient_high(word) * entry.product(window)
        shifted = acc >> settings.out_shift
        replica = saturate(shifted, 14)
        if replica != shifted:
            self.clips.append(time + LATENCY)

        if fresh is None or not settings.adapt:
            return replica

        step = 1 if self.update_count % (1 << settings.age_shift) == 0 else 0
        for lane, slot, entry, word in reads:
            delta = (fresh * entry.product(lagged)) >> settings.mu
            updated = saturate(coefficient(word) + delta, 24)
            weak = magnitude(updated >> 8) < settings.retire_level
            updated_age = min(255, age(word) + step) if weak else 0
            self.banks[lane][entry.addr] = bank_word(updated, updated_age)
            entry.new = False
            if weak and settings.retire_age != 0 and updated_age >= settings.retire_age:
                entry.valid = False
                self.retired.append((self.pass_count - 1, lane, slot, entry.addr))
        self.update_count = (self.update_count + 1) & 0xFF
        return replica


# CANDIDATE SCORER

def score_increment(error_value, product_value, score_shift):
    return saturate((error_value * product_value) >> score_shift, 16)


def score_update(score, increment, leak):
    return saturate(score - (score >> leak) + increment, 16)


def score_magnitude(score):
    return min(32767, magnitude(score))


def choose_candidate(scores, free_mask, promote_level):
    """Term with the largest |score| above the level in a lane with a free slot, or None."""
    best = None
    best_magnitude = promote_level
    for index in range(POOL_SIZE):
        if not free_mask >> lane_of(index) & 1:
            continue
        value = score_magnitude(scores[index])
        if value > best_magnitude:
            best = index
            best_magnitude = value
    return best


class Scorer:
    def __init__(self):
        self.run = False
        self.port_mask = 0xF
        self.leak = 4
        self.score_shift = 8
        self.promote_level = 2048
        self.cleared = True          # the clear after reset is taken as finished
        self.last_port = 0
        self.promotions = 0
        self.tables = [[[0] * TABLE_FIELDS for _ in range(BANK_WORDS)] for _ in range(PORTS)]

    def clear(self):
        for table in self.tables:
            for fields in table:
                fields[:] = [0] * TABLE_FIELDS

    def score(self, port, index):
        return self.tables[port][word_of(index)][lane_of(index)]

    def term_scores(self, port):
        return [self.score(port, index) for index in range(POOL_SIZE)]

    def visit(self, port, word, error_value, lagged):
        # Bits 63:48 are written 0. The lane slot past the last term keeps its value.
        fields = self.tables[port][word]
        for field in range(TABLE_FIELDS):
            index = word * LANES + field
            if field >= LANES:
                fields[field] = 0
                continue
            if index >= POOL_SIZE:
                continue
            increment = score_increment(error_value, term_product(index, lagged), self.score_shift)
            fields[field] = score_update(fields[field], increment, self.leak)

    def sweep(self, port, visits):
        """visits yields (error, lagged window) for words 0 to POOL_WORDS - 1 in turn."""
        for word, (error_value, lagged) in zip(range(POOL_WORDS), visits):
            self.visit(port, word, error_value, lagged)

    def promote(self, port, partition):
        """End of sweep, returns (term, rsp_code) or None when no term qualifies."""
        self.last_port = port
        index = choose_candidate(self.term_scores(port), partition.free_mask(), self.promote_level)
        if index is None:
            return None
        order, i, j, k = TERMS[index]
        code = partition.command(lane_of(index), word_of(index), (i, j, k), order)
        self.tables[port][word_of(index)][lane_of(index)] = 0
        if code == Port.CMD_ACCEPTED:
            self.promotions = (self.promotions + 1) & 0xFFFF
        return index, code

    def stopped(self):
        return not self.run

    def table_half(self, table, word, half):
        low, high = self.tables[table][word][2 * half:2 * half + 2]
        return to_unsigned(low, 16) | to_unsigned(high, 16) << 16

    def set_table_half(self, table, word, half, data):
        fields = self.tables[table][word]
        fields[2 * half] = to_signed(data, 16)
        fields[2 * half + 1] = to_signed(data >> 16, 16)


# TOP

class Top:
    def __init__(self):
        self.err_lag = 4
        self.ports = [Port() for _ in range(PORTS)]
        self.scorer = Scorer()

    def ahb_write(self, haddr, data, time=None):
        """Returns True for an OKAY response."""
        data &= 0xFFFFFFFF
        if haddr & 3:
            return False
        if haddr < 0x20:
            return self.global_write(haddr, data)
        if 0x4000 <= haddr < 0x6000:
            if not (self.scorer.cleared and self.scorer.stopped()):
                return False
            self.scorer.set_table_half(haddr >> 11 & 3, haddr >> 3 & 0xFF, haddr >> 2 & 1, data)
            return True
        if 0x8000 <= haddr <= 0xFFFF:
            return not self.ports[haddr >> 13 & 3].cfg_write(haddr >> 2 & 0x7FF, data, time)
        return False

    def ahb_read(self, haddr, time=None):
        """Returns (OKAY, hrdata)."""
        if haddr & 3:
            return False, 0
        if haddr < 0x20:
            return True, self.global_read(haddr)
        if 0x4000 <= haddr < 0x6000:
            if not (self.scorer.cleared and self.scorer.stopped()):
                return False, 0
            return True, self.scorer.table_half(haddr >> 11 & 3, haddr >> 3 & 0xFF, haddr >> 2 & 1)
        if 0x8000 <= haddr <= 0xFFFF:
            failed, value = self.ports[haddr >> 13 & 3].cfg_read(haddr >> 2 & 0x7FF, time)
            return not failed, value
        return False, 0

    def global_write(self, haddr, data):
        scorer = self.scorer
        if haddr == 0x04:
            if not LAG_MIN <= (data & 0xF) <= LAG_MAX:
                return False
            self.err_lag = data & 0xF
        elif haddr == 0x08:
            scorer.run = bool(data & 1)
            scorer.port_mask = data >> 4 & 0xF
            scorer.leak = data >> 8 & 0xF
            scorer.score_shift = data >> 12 & 0xF
        elif haddr == 0x0C:
            scorer.promote_level = data & 0x7FFF
        return True

    def global_read(self, haddr):
        scorer = self.scorer
        if haddr == 0x00:
            return ID_VALUE
        if haddr == 0x04:
            return self.err_lag
        if haddr == 0x08:
            return scorer.run | scorer.port_mask << 4 | scorer.leak << 8 | scorer.score_shift << 12
        if haddr == 0x0C:
            return scorer.promote_level
        if haddr == 0x10:
            return (scorer.cleared | scorer.stopped() << 1 | scorer.last_port << 4
                    | scorer.promotions << 16)
        return 0

    def transmit(self, port, code, time):
        return self.ports[port].transmit(code, time, self.err_lag)

    def error(self, port, value, time):
        self.ports[port].error(value, time)


def partition_address(port, cfg_addr):
    return 0x8000 + 0x2000 * port + 4 * cfg_addr


def turnaround_limits(lag):
    return SYMBOL_CYCLES * (lag - 1) - LATENCY + 1, SYMBOL_CYCLES * lag - LATENCY
