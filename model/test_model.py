import sys
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import nlec_model as nlec  # noqa: E402
from nlec_model import SECOND, THIRD  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def enabled_port(terms, **settings):
    port = nlec.Port()
    for name, value in settings.items():
        setattr(port, name, value)
    for slot, index in enumerate(terms):
        assert not port.cfg_write(0x040 + 16 * nlec.lane_of(index) + slot, nlec.term_list_word(index))
    port.enable = True
    return port


def run(port, codes, errors=None, lag=4):
    """One strobe every 16 cycles, the error of symbol n posted 26 cycles after its replica."""
    replicas = []
    for n, code in enumerate(codes):
        replicas.append(port.transmit(code, 16 * n, lag))
        if errors is not None:
            port.error(errors[n], 16 * n + nlec.LATENCY + 26)
    return replicas


def word_of_term(port, index):
    return port.banks[nlec.lane_of(index)][nlec.word_of(index)]


# TERM POOL

@test
def pool_order():
    assert nlec.POOL_SIZE == 665
    assert nlec.POOL_WORDS == 222
    assert nlec.ACTIVE_TERMS == 48
    assert nlec.delays(0) == (0, 0)
    assert nlec.delays(1) == (0, 1)
    assert nlec.delays(14) == (1, 1)
    assert nlec.delays(104) == (13, 13)
    assert nlec.delays(105) == (0, 0, 0)
    assert nlec.delays(664) == (13, 13, 13)


@test
def pool_round_trip():
    for index in range(nlec.POOL_SIZE):
        assert nlec.term_index(*nlec.term(index)) == index
    assert (nlec.lane_of(14), nlec.word_of(14)) == (2, 4)
    assert (nlec.lane_of(105), nlec.word_of(105)) == (0, 35)
    assert (nlec.lane_of(663), nlec.word_of(663)) == (0, 221)
    assert (nlec.lane_of(664), nlec.word_of(664)) == (1, 221)
    assert (2, 221) not in {(nlec.lane_of(index), nlec.word_of(index)) for index in range(nlec.POOL_SIZE)}


@test
def products():
    window = [1, 1, -1, -128, 127] + [0] * 9
    assert nlec.product(THIRD, 0, 1, 2, window) == -1
    assert nlec.product(THIRD, 3, 3, 3, window) == -8192
    assert nlec.product(THIRD, 4, 4, 4, window) == 8001
    assert nlec.product(SECOND, 3, 3, 0, window) == 16384
    assert nlec.product(SECOND, 3, 4, 0, window) == -16256
    assert nlec.product(THIRD, 0, 0, 4, window) == 0
    assert nlec.product(SECOND, 13, 13, 0, [0] * 13 + [-128]) == 16384
    assert nlec.product(SECOND, 0, 14, 0, [5] * 14) == 0
    assert nlec.product(THIRD, 15, 0, 0, [-3] * 14) == 0


# SATURATION

@test
def saturation_bounds():
    assert nlec.saturate(8192, 14) == 8191
    assert nlec.saturate(-8193, 14) == -8192
    assert nlec.saturate(32768, 16) == 32767
    assert nlec.saturate(-40000, 16) == -32768
    assert nlec.saturate(1 << 23, 24) == (1 << 23) - 1
    assert nlec.saturate(-(1 << 23) - 5, 24) == -(1 << 23)
    assert nlec.saturate(-17, 24) == -17


@test
def replica_saturates_at_14_bits():
    index = nlec.term_index(SECOND, 0, 0)
    port = enabled_port([index], out_shift=0)
    port.entries[0][0].new = False
    port.banks[0][0] = 0x7FFF0000
    assert run(port, [-128]) == [8191]
    port.banks[0][0] = 0x80000000
    assert port.transmit(100, 16, 4) == -8192


@test
def coefficient_saturates_at_24_bits():
    index = nlec.term_index(SECOND, 0, 0)
    port = enabled_port([index], mu=0, retire_age=0)
    port.entries[0][0].new = False
    port.banks[0][0] = 0x7FFFF000
    run(port, [-128, 0, 0, 0, 0, 0], errors=[2047] * 6)
    assert nlec.coefficient(port.banks[0][0]) == (1 << 23) - 1


@test
def score_saturates_at_16_bits():
    assert nlec.score_increment(2047, 16384, 0) == 32767
    assert nlec.score_increment(-2048, 16384, 8) == -32768
    assert nlec.score_update(32767, 32767, 4) == 32767
    assert nlec.score_update(-32768, -5000, 4) == -32768
    assert nlec.score_update(160, 0, 4) == 150
    assert nlec.score_update(-1, 0, 4) == 0


# REPLICA AND UPDATE

@test
def new_entry_starts_from_zero():
    index = nlec.term_index(SECOND, 0, 0)
    port = nlec.Port()
    assert not port.cfg_write(0x400, 0x7FFFFFFF)
    assert not port.cfg_write(0x040, nlec.term_list_word(index))
    assert port.entries[0][0].new
    port.mu = 4
    port.out_shift = 0
    port.enable = True
    replicas = run(port, [10, 0, 0, 0, 0], errors=[100] * 5)
    assert replicas == [0] * 5
    assert not port.entries[0][0].new
    assert port.banks[0][0] == nlec.bank_word((100 * 100) >> 4, 1)


@test
def replica_uses_coefficients_before_the_update():
    index = nlec.term_index(SECOND, 1, 1)
    port = enabled_port([index], out_shift=2, retire_age=0, mu=0)
    port.entries[2][0].new = False
    port.banks[2][4] = nlec.bank_word(300 << 8, 0)
    replicas = run(port, [7, 5, 3, 3, 3, 3, 3], errors=[64] * 7)
    assert replicas[1] == (300 * 49) >> 2
    assert replicas[5] == (300 * 9) >> 2
    assert nlec.coefficient(port.banks[2][4]) == (300 << 8) + 64 * 49 + 64 * 25
    assert replicas[6] == (312 * 9) >> 2


@test
def age_steps_every_2_to_the_age_shift():
    index = nlec.term_index(THIRD, 0, 0, 0)
    port = enabled_port([index], age_shift=2, retire_level=30000, retire_age=0)
    ages = []
    for n in range(14):
        port.transmit(0, 16 * n, 4)
        port.error(0, 16 * n + 56)
        ages.append(nlec.age(word_of_term(port, index)) if n >= 4 else None)

    # updates 0, 4 and 8 step the age, update count n - 4 at pass n
    assert ages[4:] == [1, 1, 1, 1, 2, 2, 2, 2, 3, 3]
    assert port.update_count == 10


@test
def update_count_wraps():
    port = enabled_port([nlec.term_index(SECOND, 0, 0)], retire_age=0)
    port.update_count = 255
    port.errors.append((0, 5))
    port.transmit(1, 0, 4)
    assert port.update_count == 0


@test
def strong_update_clears_age():
    index = nlec.term_index(SECOND, 0, 0)
    port = enabled_port([index], retire_level=4, retire_age=0, mu=0)
    port.entries[0][0].new = False
    port.banks[0][0] = nlec.bank_word(0, 200)
    run(port, [16, 0, 0, 0, 0], errors=[4] + [0] * 4)
    assert port.banks[0][0] == nlec.bank_word(4 * 256, 0)


@test
def retirement():
    weak = nlec.term_index(SECOND, 0, 2)
    strong = nlec.term_index(SECOND, 1, 2)
    port = enabled_port([weak, strong], retire_level=10, retire_age=2, age_shift=0, mu=0)
    for entry in (port.entries[2][0], port.entries[0][1]):
        entry.new = False
    port.banks[2][0] = nlec.bank_word(0, 0)
    port.banks[0][5] = nlec.bank_word(5000 << 8, 0)
    run(port, [0] * 7, errors=[0] * 7)
    assert port.retired == [(5, 2, 0, 0)]
    entry = port.entries[2][0]
    assert not entry.valid and (entry.i, entry.j, entry.addr) == (0, 2, 0)
    assert entry.encode() == nlec.term_list_word(weak, valid=False)
    assert port.entries[0][1].valid
    assert port.banks[0][5] == nlec.bank_word(5000 << 8, 0)
    assert port.banks[2][0] == nlec.bank_word(0, 2)


@test
def retire_age_zero_keeps_weak_terms():
    port = enabled_port([nlec.term_index(SECOND, 0, 0)], retire_level=100, retire_age=0, age_shift=0)
    run(port, [0] * 300, errors=[0] * 300)
    assert port.entries[0][0].valid
    assert nlec.age(port.banks[0][0]) == 255


@test
def disabled_port():
    index = nlec.term_index(SECOND, 0, 0)
    port = enabled_port([index], out_shift=0)
    port.entries[0][0].new = False
    port.banks[0][0] = 0x01000000
    port.enable = False
    assert run(port, [9, 9, 9, 9, 9, 9], errors=[500] * 6) == [0] * 6
    assert port.banks[0][0] == 0x01000000
    assert port.update_count == 0 and port.pass_count == 6
    port.enable = True
    assert port.transmit(3, 96, 4) == 3 * 3 * 256
    assert port.update_count == 1


# WEST PINS

@test
def turnaround_limits_pair_the_error_with_pass_m_plus_lag():
    for lag in range(3, 9):
        low, high = nlec.turnaround_limits(lag)
        for turn, expected in ((low - 1, lag - 1), (low, lag), (high, lag), (high + 1, lag + 1)):
            port = enabled_port([nlec.term_index(SECOND, 0, 0)], retire_age=0, mu=0)
            used = None
            for n in range(12):
                port.transmit(0, 16 * n, lag)
                if used is None and port.update_count:
                    used = n
                if n == 0:
                    port.error(1, nlec.LATENCY + turn)
            assert used == expected, (lag, turn, used)
    assert nlec.turnaround_limits(3) == (3, 18)
    assert nlec.turnaround_limits(8) == (83, 98)


@test
def last_error_counts_and_same_cycle_belongs_to_the_pass():
    index = nlec.term_index(SECOND, 0, 0)
    port = enabled_port([index], mu=0, retire_age=0)
    port.transmit(10, 0, 3)
    port.transmit(0, 16, 3)
    port.transmit(0, 32, 3)
    port.error(7, 40)
    port.error(-3, 48)
    port.transmit(0, 48, 3)
    assert nlec.coefficient(port.banks[0][0]) == -3 * 100


@test
def overrun():
    port = enabled_port([])
    assert port.transmit(5, 0, 4) == 0
    assert port.transmit(6, 15, 4) is None
    assert port.overrun and port.history[0] == 5 and port.pass_count == 1
    assert port.transmit(7, 16, 4) == 0
    assert port.history[:2] == [7, 5]
    assert port.status() & 1
    port.cfg_write(0x006, 1)
    assert not port.overrun


@test
def saturated_flag():
    terms = [nlec.term_index(SECOND, 0, lane) for lane in range(3)]
    port = enabled_port(terms, out_shift=0, adapt=False)
    for lane in range(3):
        port.entries[lane][lane].new = False

    def coefficients(*values, out_shift=0):
        for lane, value in enumerate(values):
            port.banks[lane][0] = nlec.bank_word(value << 8, 0)
        port.out_shift = out_shift

    def saturated(time=None):
        return bool(port.status(time) >> 2 & 1)

    # The sum is (c0 + c1 + c2) * x * x once the window holds three codes x. Only a sum outside the range sets
    # the flag, whatever the lanes hold on their own.
    time = 0
    for values, out_shift, code, replica, clipped in (
            ((8191, 0, 0), 0, 1, 8191, False),
            ((-8192, 0, 0), 0, -1, -8192, False),
            ((32767, 0, 0), 2, 1, 8191, False),
            ((-32768, 0, 0), 16, -128, -8192, False),
            ((20000, -15000, 3000), 0, 1, 8000, False),
            ((8192, 0, 0), 0, 1, 8191, True),
            ((-8193, 0, 0), 0, -1, -8192, True),
            ((16484, 0, 0), 0, 1, 8191, True),
            ((32767, 0, 0), 15, -128, 8191, True),
            ((3000, 3000, 3000), 0, 1, 8191, True),
            ((32767, 32767, 2), 0, -128, 8191, True)):
        coefficients(0, 0, 0)
        port.transmit(code, time, 4)
        port.transmit(code, time + 16, 4)
        coefficients(*values, out_shift=out_shift)
        assert port.transmit(code, time + 32, 4) == replica, values
        time += 48
        assert saturated() == clipped, values
        assert not port.cfg_write(0x006, 1 << 2)
        assert not saturated()

    # held, then cleared by a write of 1
    coefficients(8192, 0, 0)
    port.transmit(1, time, 4)
    port.transmit(0, time + 16, 4)
    port.transmit(15, time + 20, 4)
    assert port.status() & 0x7 == 0b101
    port.cfg_write(0x006, ~(1 << 2))
    assert port.status() & 0x7 == 0b100
    port.cfg_write(0x006, 1 << 2)
    assert port.status() & 0x7 == 0
    time += 48

    # clip in the cycle of the clearing write
    port.transmit(1, time, 4)
    assert not saturated(time + nlec.LATENCY - 1)
    assert saturated(time + nlec.LATENCY)
    port.cfg_write(0x006, 1 << 2, time + nlec.LATENCY + 1)
    assert not saturated(time + nlec.LATENCY + 1)
    for offset, kept in ((-1, True), (0, True), (1, False)):
        time += 48
        port.transmit(1, time, 4)
        port.cfg_write(0x006, 1 << 2, time + nlec.LATENCY + offset)
        assert saturated(time + nlec.LATENCY + 2) == kept, offset
        port.cfg_write(0x006, 1 << 2)

    # ENABLE at the pass start
    time += 48
    port.transmit(1, time, 4)
    port.cfg_write(0x000, 0, time + 5)
    assert saturated(time + nlec.LATENCY)
    port.cfg_write(0x006, 1 << 2)
    assert port.transmit(1, time + 16, 4) == 0
    port.cfg_write(0x000, 1, time + 21)
    assert port.transmit(0, time + 32, 4) == 0
    assert not saturated()
    assert port.transmit(1, time + 48, 4) == 8191
    assert saturated()

    # core reset, with a clip in the pipeline
    port.transmit(1, time + 64, 4)
    port.core_reset()
    assert port.status() == 0x7 << 16 and port.banks[0][0] == nlec.bank_word(8192 << 8, 0)

    top = nlec.Top()
    top.ports[2].saturated = True
    assert top.ahb_read(nlec.partition_address(2, nlec.STATUS)) == (True, 0x70004)
    assert top.ahb_read(nlec.partition_address(1, nlec.STATUS)) == (True, 0x70000)
    assert top.ahb_write(nlec.partition_address(2, nlec.STATUS), 0xFFFFFFFB)
    assert top.ports[2].saturated
    assert top.ahb_write(nlec.partition_address(2, nlec.STATUS), 4)
    assert not top.ports[2].saturated


# CONFIGURATION AND COMMANDS

@test
def list_write_refuses_duplicate_address():
    port = nlec.Port()
    word = nlec.term_list_word(nlec.term_index(SECOND, 0, 1))
    assert not port.cfg_write(0x050, word)
    assert port.cfg_write(0x053, word)
    assert not port.cfg_write(0x050, word)
    assert port.cfg_read(0x050) == (False, word | 1 << 30)
    assert not port.cfg_write(0x050, 0)
    assert not port.cfg_write(0x053, word)
    port.enable = True
    assert port.cfg_write(0x041, word)
    assert port.cfg_read(0x400)[0]


@test
def list_and_bank_addresses():
    port = nlec.Port()
    for lane in range(3):
        for slot in range(16):
            word = nlec.list_word(THIRD, lane, slot % 14, 13, 16 * lane + slot)
            assert not port.cfg_write(0x40 + 16 * lane + slot, word)
            assert port.entries[lane][slot].addr == 16 * lane + slot
            assert port.cfg_read(0x40 + 16 * lane + slot) == (False, word | 1 << 30)
    for bank in range(3):
        for word in (0, 221, 255):
            assert not port.cfg_write(0x400 + 256 * bank + word, 0x1000 * bank + word)
            assert port.banks[bank][word] == 0x1000 * bank + word
            assert port.cfg_read(0x400 + 256 * bank + word) == (False, 0x1000 * bank + word)

    # lane 3 and bank 3 are unmapped
    for addr in (0x070, 0x07F, 0x700, 0x7FF):
        assert port.cfg_write(addr, 0x80000001)
        assert port.cfg_read(addr) == (True, 0)
    assert port.status() >> 4 & 0x7F == 48
    assert port.status() >> 16 & 7 == 0


@test
def promote_command_outcomes():
    port = nlec.Port()
    assert port.command(2, 10, (1, 2, 3), THIRD) == port.CMD_DISABLED
    port.enable = True
    assert port.command(2, 10, (1, 2, 3), THIRD) == port.CMD_ACCEPTED
    entry = port.entries[2][0]
    assert entry.valid and entry.new and (entry.order, entry.i, entry.j, entry.k) == (THIRD, 1, 2, 3)
    assert port.command(2, 10, (4, 4, 4), THIRD) == port.CMD_DUPLICATE
    for addr in range(11, 26):
        assert port.command(2, addr, (0, addr & 15, 9), SECOND) == port.CMD_ACCEPTED
    assert port.entries[2][15].k == 0
    assert port.command(2, 30, (0, 0, 0), SECOND) == port.CMD_FULL
    assert port.free_mask() == 0b011
    assert port.status() >> 4 & 0x7F == 16 and port.status() >> 16 & 7 == 0b011
    port.entries[2][7].valid = False
    port.entries[2][3].valid = False
    assert port.free_mask() == 0b111
    assert port.command(2, 30, (0, 0, 0), SECOND) == port.CMD_ACCEPTED
    assert port.entries[2][3].addr == 30 and not port.entries[2][7].valid
    assert port.command(3, 40, (0, 0, 0), SECOND) == port.CMD_FULL
    assert port.command(3, 10, (1, 2, 3), THIRD) == port.CMD_FULL
    assert sum(entry.valid for lane in port.entries for entry in lane) == 15
    port.enable = False
    assert port.free_mask() == 0
    assert port.command(3, 40, (0, 0, 0), SECOND) == port.CMD_DISABLED


@test
def global_registers():
    top = nlec.Top()
    assert top.ahb_read(0x0000) == (True, 0x4E4C4543)
    assert not top.ahb_write(0x0004, 2)
    assert top.ahb_read(0x0004) == (True, 4)
    assert top.ahb_write(0x0004, 8)
    assert top.ahb_read(0x0004) == (True, 8)
    assert not top.ahb_write(0x0006, 3)
    assert not top.ahb_write(0x2000, 0)
    assert top.ahb_write(0x8000 + 0x2000 * 3 + 4 * 0x001, 0xFFFF)
    assert top.ports[3].mu == 31
    assert top.ahb_read(0x8000 + 4 * 0x008) == (False, 0)
    assert top.ahb_write(0x8000 + 0x2000 * 1 + 4 * 0x06F, 0x80000005)
    assert not top.ahb_write(0x8000 + 0x2000 * 1 + 4 * 0x070, 0x80000005)
    assert top.ahb_write(0x8000 + 0x2000 * 2 + 4 * 0x6FF, 0x12345678)
    assert not top.ahb_write(0x8000 + 0x2000 * 2 + 4 * 0x700, 0x12345678)
    assert top.ahb_write(0x4000 + 0x800 * 2 + 8 * 237 + 4, 0x8000FFFF)
    assert top.scorer.tables[2][237][2:4] == [-1, -32768]
    assert top.ahb_read(0x4000 + 0x800 * 2 + 8 * 237 + 4) == (True, 0x8000FFFF)


# SCORER

@test
def scorer_choice():
    scores = [0] * 665
    scores[16] = 3000
    scores[19] = -3000
    scores[401] = 2500
    assert nlec.choose_candidate(scores, 0b111, 2048) == 16
    assert nlec.choose_candidate(scores, 0b101, 2048) == 401
    assert nlec.choose_candidate(scores, 0b101, 2500) is None
    scores[5] = -32768
    scores[9] = 32767
    assert nlec.choose_candidate(scores, 0b111, 2048) == 5
    scores[2] = 32767
    assert nlec.choose_candidate(scores, 0b111, 2048) == 2
    scores[664] = -32768
    assert nlec.choose_candidate(scores, 0b010, 2048) == 664
    assert nlec.choose_candidate(scores, 0b100, 2048) == 2


@test
def scorer_sweep_and_promotion():
    top = nlec.Top()
    port = top.ports[1]
    port.enable = True
    scorer = top.scorer
    scorer.tables[1][0][3] = 1234
    scorer.clear()
    assert not any(any(fields) for fields in scorer.tables[1])
    window = [16, 8] + [0] * 12
    scorer.sweep(1, [(100, window)] * nlec.POOL_WORDS)
    assert scorer.tables[1][0] == [(100 * 256) >> 8, (100 * 128) >> 8, 0, 0]
    scorer.promote_level = 10
    assert scorer.promote(1, port) == (0, port.CMD_ACCEPTED)
    assert scorer.tables[1][0][0] == 0 and scorer.promotions == 1
    scorer.tables[1][0][1] = 50
    port.cfg_write(0x000, 0)
    assert scorer.promote(1, port) is None
    port.enable = True
    port.command(1, 0, (0, 1, 0), SECOND)
    assert scorer.promote(1, port) == (1, port.CMD_DUPLICATE)
    assert scorer.tables[1][0][1] == 0 and scorer.promotions == 1


@test
def score_words_without_terms():
    top = nlec.Top()
    scorer = top.scorer
    word_221 = 0x4000 + 8 * 221
    assert top.ahb_write(word_221 + 4, 0xBEEF1234)
    assert top.ahb_write(0x4000 + 8 * 240 + 4, 0xCAFE0001)
    assert top.ahb_read(word_221 + 4) == (True, 0xBEEF1234)

    # third-order products of 16s are 16, second-order ones 256
    scorer.sweep(0, [(100, [16] * 14)] * nlec.POOL_WORDS)
    assert top.ahb_read(word_221) == (True, 6 | 6 << 16)
    assert top.ahb_read(word_221 + 4) == (True, 0x1234)   # bits 63:48 written 0, the empty slot kept
    assert top.ahb_read(0x4000 + 8 * 4 + 4) == (True, 100)
    assert top.ahb_read(0x4000 + 8 * 240 + 4) == (True, 0xCAFE0001)

    port = top.ports[0]
    port.enable = True
    scorer.tables[0][221][1] = -30000
    assert scorer.promote(0, port) == (664, port.CMD_ACCEPTED)
    entry = port.entries[1][0]
    assert (entry.order, entry.i, entry.j, entry.k, entry.addr) == (THIRD, 13, 13, 13, 221)


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
