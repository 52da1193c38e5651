import itertools
import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import ceiba_spm_model as spm  # noqa: E402
from ceiba_spm_model import (  # noqa: E402
    CORRECTED, ERROR, LOCAL, OKAY, OP_FENCE, OP_READ, OP_RESERVED, OP_WRITE,
    REMOTE, UNCORRECTABLE, CeibaSpmModel, Request,
)

BASE = 0x12_3456
FULL = spm.FULL_LINE


def address(line, base=BASE):
    return base << 16 | line << 5


def make_model():
    model = CeibaSpmModel()
    assert model.ahb_write(spm.REG_BASE, BASE) == OKAY
    return model


def open_window(model, index, first, last, ctrl=3):
    assert model.ahb_write(spm.REG_WIN_BASE + 16 * index, first) == OKAY
    assert model.ahb_write(spm.REG_WIN_LIMIT + 16 * index, last) == OKAY
    assert model.ahb_write(spm.REG_WIN_CTRL + 16 * index, ctrl) == OKAY


def read(model, line, port=LOCAL, tag=1):
    responses = model.submit(port, Request(OP_READ, address(line), tag=tag))
    assert responses is not None and len(responses) == 1
    return responses[0]


def write(model, line, data, be=FULL, port=LOCAL, tag=2):
    responses = model.submit(port, Request(OP_WRITE, address(line), data, be, tag))
    assert responses is not None and len(responses) == 1
    return responses[0]


def fence(model, port=LOCAL, tag=3):
    return model.submit(port, Request(OP_FENCE, tag=tag))


def register(model, offset):
    status, value = model.ahb_read(offset)
    assert status == OKAY
    return value


def bytes_mask(first, count):
    return ((1 << count) - 1) << first


# HSIAO CODE

def test_columns_follow_the_construction():
    columns = spm.DATA_COLUMNS
    assert len(set(columns)) == 64
    assert [c.bit_count() for c in columns] == [3] * 56 + [5] * 8
    assert columns[:3] == (0x07, 0x0B, 0x13)
    assert columns[56] == 0x1F and columns[63] == 0x8F
    for row in range(spm.CHECK_BITS):
        assert sum(c >> row & 1 for c in columns) == 26


def test_row_masks_match_the_specification():
    assert [f"{mask:016X}" for mask in spm.ROW_MASKS] == [
        "F1000000001FFFFF", "E300000FFFE0003F", "C7003FF003E007C1", "8F0FC0F03C207842",
        "1F71C711C4438884", "3EB65926488C9108", "7CDAAA4A91152210", "F8ED348D221A4420",
    ]


def test_known_check_values():
    assert spm.ecc_encode(0) == 0
    assert spm.ecc_encode(1) == 0x07
    assert spm.ecc_encode(1 << 63) == 0x8F
    assert spm.ecc_encode(0x0123_4567_89AB_CDEF) == 0x24


def test_every_single_bit_error_is_corrected():
    data = 0xDEAD_BEEF_0BAD_F00D
    check = spm.ecc_encode(data)
    for bit in range(64):
        assert spm.ecc_decode(data ^ 1 << bit, check) == (data, spm.ECC_SINGLE)
    for bit in range(8):
        assert spm.ecc_decode(data, check ^ 1 << bit) == (data, spm.ECC_SINGLE)


def test_every_double_bit_error_is_flagged():
    data = 0x0F0F_00FF_1234_8001
    codeword = data | spm.ecc_encode(data) << 64
    for first, second in itertools.combinations(range(72), 2):
        bad = codeword ^ (1 << first) ^ (1 << second)
        _, kind = spm.ecc_decode(bad & (1 << 64) - 1, bad >> 64)
        assert kind == spm.ECC_DOUBLE, (first, second)


def test_clean_word_is_not_flagged():
    rng = random.Random(7)
    for _ in range(200):
        data = rng.getrandbits(64)
        assert spm.ecc_decode(data, spm.ecc_encode(data)) == (data, spm.ECC_CLEAN)


def test_poison_decodes_as_double():
    data = 0x5555_AAAA_5555_AAAA
    assert spm.ecc_decode(data, spm.ecc_encode(data) ^ spm.POISON_MASK)[1] == spm.ECC_DOUBLE


# ADDRESS CHECKS

def test_base_mismatch_gets_error_and_no_bank_access():
    model = make_model()
    bad = Request(OP_WRITE, address(5, BASE + 1), 0xAB, FULL, 9)
    assert model.submit(LOCAL, bad)[0].status == ERROR
    model.settle()
    assert read(model, 5).rdata == 0
    assert all(not bank for bank in model.wcb)


def test_reserved_op_gets_error():
    model = make_model()
    response = model.submit(LOCAL, Request(OP_RESERVED, address(3), tag=4))[0]
    assert (response.status, response.op, response.tag) == (ERROR, OP_RESERVED, 4)


def test_remote_window_and_permission():
    model = make_model()
    open_window(model, 0, 16, 31, ctrl=1)
    open_window(model, 2, 40, 40, ctrl=2)
    assert read(model, 16, REMOTE).status == OKAY
    assert read(model, 31, REMOTE).status == OKAY
    assert read(model, 32, REMOTE).status == ERROR
    assert write(model, 20, 1, port=REMOTE).status == ERROR
    assert write(model, 40, 1, port=REMOTE).status == OKAY
    assert read(model, 40, REMOTE).status == ERROR
    assert write(model, 41, 1, port=REMOTE).status == ERROR


def test_remote_fence_needs_no_window():
    model = make_model()
    assert fence(model, REMOTE) == []
    assert [r.op for r in model.advance()] == [OP_FENCE]


# DATA

def test_partial_writes_merge_and_newest_wins():
    model = make_model()
    write(model, 77, 0x1111, be=bytes_mask(0, 2))
    write(model, 77, 0x2200, be=bytes_mask(1, 1))
    assert read(model, 77).rdata == 0x2211
    model.settle()
    response = read(model, 77)
    assert (response.rdata, response.status, response.exact_status) == (0x2211, OKAY, True)


def test_write_without_byte_enables_changes_nothing():
    model = make_model()
    write(model, 8, 0xFF)
    assert write(model, 8, 0x00, be=0).status == OKAY
    assert read(model, 8).rdata == 0xFF


def test_read_from_other_port_sees_acknowledged_write():
    model = make_model()
    open_window(model, 0, 0, spm.SLICE_LINES - 1)
    write(model, 100, 0xCAFE, be=bytes_mask(0, 2), port=REMOTE)
    assert read(model, 100, LOCAL).rdata == 0xCAFE


# FENCES AND FLUSH

def test_fence_waits_for_older_writes_only():
    model = make_model()
    write(model, 9, 0xAA, be=1)
    assert fence(model) == []
    write(model, 10, 0xBB, be=1)
    assert model.fences[LOCAL] and not model.line_settled(address(9))
    responses = model.advance()
    assert [(r.op, r.tag) for r in responses] == [(OP_FENCE, 3)]
    assert model.line_settled(address(9))
    assert not model.line_settled(address(10))
    assert model.sram[9][0][0] == 0xAA


def test_fence_is_not_complete_while_older_write_is_held():
    model = make_model()
    write(model, 9, 0xAA, be=1)
    fence(model)
    assert not model._passed(model.fences[LOCAL][0].epoch)


def test_merged_entry_keeps_its_first_epoch():
    model = make_model()
    write(model, 9, 0xAA, be=1)
    fence(model, tag=1)
    write(model, 9, 0xBB00, be=2)
    assert [r.tag for r in model.advance()] == [1]
    assert model.sram[9][0][0] == 0xBBAA


def test_fifth_fence_waits_and_fences_complete_in_order():
    model = make_model()
    for tag in range(4):
        assert fence(model, tag=tag) == []
    assert fence(model, tag=4) is None
    assert [r.tag for r in model.advance()] == [0, 1, 2, 3]
    assert fence(model, tag=4) == []


def test_fences_in_one_cycle_share_an_epoch():
    model = make_model()
    model.submit_cycle({LOCAL: Request(OP_FENCE, tag=1), REMOTE: Request(OP_FENCE, tag=2)})
    assert model.fences[LOCAL][0].epoch == model.fences[REMOTE][0].epoch == 0
    assert register(model, spm.REG_EPOCH) == 1


def test_write_beside_a_fence_in_one_cycle_is_covered():
    for remote_first in (False, True):
        model = make_model()
        model.submit_cycle(
            {LOCAL: Request(OP_WRITE, address(6), 0x5A, 1, 1), REMOTE: Request(OP_FENCE, tag=2)},
            remote_first=remote_first,
        )
        model.advance()
        assert model.line_settled(address(6))


def test_flush_completes_and_second_flush_takes_new_epoch():
    model = make_model()
    write(model, 12, 0x77, be=1)
    assert model.ahb_write(spm.REG_FLUSH, 1) == OKAY
    assert register(model, spm.REG_FLUSH) == 0x0001
    write(model, 13, 0x78, be=1)
    assert model.ahb_write(spm.REG_FLUSH, 1) == OKAY
    assert register(model, spm.REG_FLUSH) == 0x0101
    assert register(model, spm.REG_EPOCH) == 2
    model.advance()
    assert register(model, spm.REG_FLUSH) == 0x0100
    assert model.line_settled(address(12)) and model.line_settled(address(13))


def test_flush_and_fence_each_complete_on_their_own_epoch():
    model = make_model()
    write(model, 1, 0x1, be=1)
    fence(model, tag=7)
    write(model, 2, 0x2, be=1)
    model.ahb_write(spm.REG_FLUSH, 1)
    assert register(model, spm.REG_FLUSH) == 0x0101
    responses = model.advance()
    assert [r.tag for r in responses] == [7]
    assert register(model, spm.REG_FLUSH) & 1 == 0


def test_epoch_comparison_survives_wrap():
    model = make_model()
    for count in range(300):
        write(model, count % 64, count, be=1)
        fence(model, tag=count & 0xFF)
        assert len(model.advance()) == 1
    assert register(model, spm.REG_EPOCH) == 300 & 0xFF
    assert spm.epoch_after(2, 250) and not spm.epoch_after(250, 2)


def test_bank_epoch_reports_oldest_held_write():
    model = make_model()
    fence(model)
    model.advance()
    write(model, 3, 0x1, be=1)
    fence(model)
    value = register(model, spm.REG_BANK_EPOCH_LO)
    assert (value >> 24) & 0xFF == 1
    assert value & 0xFF == 2


# ECC PATHS

def arm_injection(model, bank, word, mask):
    value = 1 << 31 | bank << 10 | word << 8 | mask
    assert model.ahb_write(spm.REG_ECC_INJECT, value) == OKAY


def test_one_injected_bit_reads_corrected():
    model = make_model()
    arm_injection(model, bank=3, word=2, mask=0x10)
    assert register(model, spm.REG_ECC_INJECT) >> 31 == 1
    write(model, 3, 0x1234 << 128)
    model.settle()
    assert register(model, spm.REG_ECC_INJECT) >> 31 == 0
    response = read(model, 3)
    assert (response.status, response.rdata) == (CORRECTED, 0x1234 << 128)
    assert register(model, spm.REG_ECC_CORRECTED) == 1


def test_two_injected_bits_read_uncorrectable():
    model = make_model()
    arm_injection(model, bank=3, word=0, mask=0x81)
    write(model, 11, 0x42)
    model.settle()
    response = read(model, 11)
    assert response.status == UNCORRECTABLE and response.unknown_words == 0b0001
    assert register(model, spm.REG_ECC_UNCORRECTABLE) == 1


def test_injection_waits_for_its_own_bank():
    model = make_model()
    arm_injection(model, bank=5, word=1, mask=0x01)
    write(model, 4, 0x9)
    model.settle()
    assert read(model, 4).status == OKAY
    write(model, 5, 0x9)
    model.settle()
    assert read(model, 5).status == CORRECTED


def test_partial_write_over_double_error_is_poisoned():
    model = make_model()
    model.corrupt(address(21), word=1, data_flip=0b11)
    write(model, 21, 0xEE << 72, be=bytes_mask(9, 1))
    model.settle()
    assert register(model, spm.REG_ECC_POISONED) == 1
    assert register(model, spm.REG_ECC_POISON_LINE) == 1 << 31 | 21
    assert read(model, 21).status == UNCORRECTABLE
    assert model.sram[21][1][1] == spm.ecc_encode(model.sram[21][1][0]) ^ spm.POISON_MASK


def test_partial_write_corrects_single_error_and_untouched_word_keeps_its_check():
    model = make_model()
    model.corrupt(address(22), word=0, data_flip=1 << 40)
    model.corrupt(address(22), word=3, check_flip=0x04)
    write(model, 22, 0x5, be=bytes_mask(0, 1))
    model.settle()
    assert register(model, spm.REG_ECC_CORRECTED) == 1
    assert model.sram[22][3] == (0, 0x04)
    response = read(model, 22)
    assert (response.status, response.rdata) == (CORRECTED, 0x5)


def test_fully_covered_word_is_encoded_fresh():
    model = make_model()
    model.corrupt(address(23), word=2, data_flip=0b101)
    write(model, 23, 0xAB << 128, be=bytes_mask(16, 8))
    model.settle()
    assert register(model, spm.REG_ECC_POISONED) == 0
    response = read(model, 23)
    assert (response.status, response.rdata) == (OKAY, 0xAB << 128)


def test_word_supplied_by_buffer_hides_sram_error():
    model = make_model()
    model.corrupt(address(24), word=0, data_flip=0b11)
    write(model, 24, 0x1, be=bytes_mask(0, 8))
    response = read(model, 24)
    assert response.status == OKAY and not response.exact_status


def test_corrupted_sram_is_seen_by_a_read():
    model = make_model()
    write(model, 30, 0xFEED)
    model.settle()
    model.corrupt(address(30), word=0, data_flip=1 << 3)
    assert read(model, 30).status == CORRECTED
    model.corrupt(address(30), word=0, data_flip=1 << 4)
    assert read(model, 30).status == UNCORRECTABLE


# RESETS

def test_core_reset_loses_buffer_keeps_sram_and_reloads_shadows():
    model = make_model()
    write(model, 40, 0x11)
    model.settle()
    write(model, 40, 0x22, be=1)
    fence(model, tag=5)
    model.reset_core(True)
    assert model.submit(LOCAL, Request(OP_READ, address(40))) is None
    assert model.ahb_read(spm.REG_EPOCH) == (ERROR, 0)
    assert model.ahb_write(spm.REG_FLUSH, 1) == ERROR
    assert model.ahb_write(spm.REG_WIN_CTRL, 3) == OKAY
    assert register(model, spm.REG_STATUS) & 0b111 == 0b101
    model.reset_core(False)
    assert model.advance() == []
    assert register(model, spm.REG_EPOCH) == 0
    response = read(model, 40)
    assert response.status != ERROR and response.unknown_words == 0b0001
    assert model.shadow.win_ctrl[0] == 3
    assert register(model, spm.REG_STATUS) & 0b111 == 0b010


def test_ahb_reset_returns_settings_to_reset_values():
    model = make_model()
    model.reset_ahb(True)
    assert model.ahb_read(spm.REG_BASE) is None
    assert model.submit(LOCAL, Request(OP_READ, address(1))) is None
    model.reset_ahb(False)
    assert read(model, 1).status == ERROR
    assert read(model, 1 << 3, tag=2).status == ERROR
    response = model.submit(LOCAL, Request(OP_READ, 1 << 5, tag=3))[0]
    assert response.status == OKAY


def test_link_reset_drains_remote_fence_before_link_up():
    model = make_model()
    open_window(model, 0, 0, spm.SLICE_LINES - 1)
    write(model, 50, 0x3, be=1, port=REMOTE)
    fence(model, REMOTE, tag=8)
    model.reset_link(True)
    assert not model.link_up
    assert model.submit(REMOTE, Request(OP_READ, address(50))) is None
    assert read(model, 50, LOCAL).rdata == 0x3
    model.reset_link(False)
    assert not model.link_up
    assert model.advance() == []
    assert model.link_up
    assert read(model, 50, REMOTE).status == OKAY


def test_core_reset_takes_link_down():
    model = make_model()
    model.reset_core(True)
    assert not model.link_up
    model.reset_core(False)
    assert model.link_up


# AHB

@pytest.mark.parametrize("haddr,size", [(0x006, 2), (0x004, 1), (0x01C, 2), (0x100, 2), (0x084, 2)])
def test_ahb_decode_errors(haddr, size):
    model = make_model()
    assert model.ahb_read(haddr, size)[0] == ERROR
    assert model.ahb_write(haddr, 1, size) == ERROR


def test_read_only_registers_ignore_writes():
    model = make_model()
    assert model.ahb_write(spm.REG_ID, 0) == OKAY
    assert register(model, spm.REG_ID) == spm.ID_VALUE
    assert model.ahb_write(spm.REG_EPOCH, 9) == OKAY
    assert register(model, spm.REG_EPOCH) == 0


def test_only_low_address_bits_are_decoded():
    model = make_model()
    assert register(model, 0xABCD_E000 | spm.REG_ID) == spm.ID_VALUE


# FLITS

def test_request_flits_round_trip():
    request = Request(OP_WRITE, address(2047), 1 << 255 | 7, 0x8000_0001, 0xA5)
    flits = spm.encode_request_flits(request)
    assert len(flits) == 2 and flits[0] >> 82 == 0
    assert spm.decode_request_flit(*flits) == request


def test_response_flit_counts():
    read_response = spm.Response(REMOTE, OP_READ, 1, CORRECTED, 0x99)
    flits = spm.encode_response_flits(read_response)
    assert flits == [OP_READ | 1 << 2 | CORRECTED << 10, 0x99]
    assert spm.response_flit_count(OP_WRITE) == 1
    assert spm.response_flit_count(OP_READ) == 2
