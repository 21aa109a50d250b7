import pytest

import sines_dtm_model as model
from sines_dtm_model import (
    BD0, CFG, CFG_VALUE, CSW, CSW_RESET, DRW, IDR, IDR_VALUE, BASE_HIGH, BASE_LOW, BASE_LOW_VALUE, TAR_HIGH,
    TAR_LOW, STATUS_LINK_DOWN, STATUS_OK, STATUS_SLVERR, STATUS_TIMEOUT,
)


# CRC
def test_crc16_catalog_check_value():
    # CRC-16 with polynomial 0x1021 and initial value 0xFFFF, unreflected, gives 0x29B1 for "123456789".
    assert model.crc_bytes(b"123456789", 0x1021, 16, 0xFFFF) == 0x29B1


def test_crc8_catalog_check_value():
    # CRC-8 with polynomial 0x07 and initial value 0 gives 0xF4 for "123456789".
    assert model.crc_bytes(b"123456789", 0x07, 8, 0x00) == 0xF4


@pytest.mark.parametrize("seq, data, expected", [
    (0x00, 0x0000_0000_0000_0000, 0x0C39),
    (0x15, 0x0123_4567_89AB_CDEF, 0x815E),
    (0x7F, 0xFFFF_FFFF_FFFF_FFFF, 0x9957),
])
def test_crc16_vectors(seq, data, expected):
    # Also the values of crc16() in the RTL package.
    assert model.crc16(seq, data) == expected


@pytest.mark.parametrize("fields, expected", [
    ((1, 0, 0x00, 0x00, 0x00), 0x16),
    ((0, 1, 0x15, 0x10, 0x20), 0xDE),
    ((1, 1, 0x7F, 0xFF, 0xFF), 0x19),
])
def test_crc8_vectors(fields, expected):
    # Also the values of crc8() in the RTL package.
    assert model.crc8(*fields) == expected


def test_crc16_covers_seq_and_every_data_bit():
    base = model.crc16(0x15, 0x0123_4567_89AB_CDEF)
    for position in range(64):
        assert model.crc16(0x15, 0x0123_4567_89AB_CDEF ^ (1 << position)) != base
    for position in range(7):
        assert model.crc16(0x15 ^ (1 << position), 0x0123_4567_89AB_CDEF) != base


def test_crc16_takes_seq_ahead_of_data():
    message = (0x15 << 64) | 0x0123_4567_89AB_CDEF
    assert model.crc16(0x15, 0x0123_4567_89AB_CDEF) == model.crc_bits(message, 71, 0x1021, 16, 0xFFFF)
    assert model.crc16(0x95, 0) == model.crc16(0x15, 0)


def test_abort_mark_is_the_inverted_crc():
    good = model.crc16(3, 0xDEAD_BEEF)
    assert model.crc16_abort(3, 0xDEAD_BEEF) == good ^ 0xFFFF
    assert model.crc16_abort(3, 0xDEAD_BEEF) != good


def test_crc8_field_order():
    assert model.crc8(1, 0, 0, 0, 0) == model.crc_bits(1 << 24, 25, 0x07, 8, 0)
    assert model.crc8(0, 1, 0, 0, 0) == model.crc_bits(1 << 23, 25, 0x07, 8, 0)
    assert model.crc8(0, 0, 0x7F, 0, 0) == model.crc_bits(0x7F << 16, 25, 0x07, 8, 0)
    assert model.crc8(0, 0, 0, 0xFF, 0) == model.crc_bits(0xFF << 8, 25, 0x07, 8, 0)
    assert model.crc8(0, 0, 0, 0, 0x01) == model.crc_bits(0x01, 25, 0x07, 8, 0)
    assert model.crc8(0, 0, 0, 0, 0) == 0


# SWD AND JTAG FRAMES
@pytest.mark.parametrize("ap, read, address, expected", [
    (0, 1, 0x0, 0xA5),
    (0, 0, 0x0, 0x81),
    (0, 1, 0x4, 0x8D),
    (0, 0, 0x8, 0xB1),
    (0, 1, 0xC, 0xBD),
    (1, 1, 0xC, 0x9F),
    (1, 0, 0xC, 0xBB),
])
def test_swd_request_bytes(ap, read, address, expected):
    assert model.swd_request(ap, read, address) == expected


def test_swd_data_parity_is_even():
    assert model.swd_data_parity(0x5D70_0477) == 1
    assert model.swd_data_parity(0x0000_0003) == 0
    assert model.swd_data_parity(0x0000_0001) == 1


def test_jtag_access_register_layout():
    assert model.jtag_access_register(1, 0xC, 0) == 0b111
    assert model.jtag_access_register(0, 0x4, 0x8000_0001) == (0x8000_0001 << 3) | 0b010


# HEADER AND PACKETS
def test_ap_write_header_fields():
    packet = model.ap_write_packet(dest=3, tag=17, size=2, prot=0x43, address=0x2000_0004, data=0x1111_1111 << 32,
                                   strb=0xF0)
    header = packet[0]
    assert header >> 60 == model.TYPE_AP_WRITE
    assert (header >> 59) & 1 == model.CLASS_CMD
    assert (header >> 55) & 0xF == 3
    assert (header >> 51) & 0xF == 15
    assert (header >> 46) & 0x1F == 17
    assert (header >> 42) & 0xF == 2
    assert (header >> 39) & 0x7 == 2
    assert (header >> 32) & 0x7F == 0x43
    assert (header >> 38) & 1 == 1
    assert header & 0xFF == 0xF0
    assert model.unused_header_bits(header) == 0
    assert packet[1:] == [0x2000_0004, 0x1111_1111_0000_0000]


def test_packet_lengths_follow_the_body_flits():
    packets = {
        model.TYPE_AP_READ: model.ap_read_packet(1, 0, 2, 0x43, 0x100),
        model.TYPE_AP_WRITE: model.ap_write_packet(1, 0, 2, 0x43, 0x100, 5, 0x0F),
        model.TYPE_DL_WRITE: model.download_packet(1, 0, 4, list(range(8))),
        model.TYPE_READ_RSP: model.read_response_packet(1, 0, STATUS_OK, 7),
        model.TYPE_WRITE_RSP: model.write_response_packet(1, 0, STATUS_OK),
    }
    for packet_type, packet in packets.items():
        header = model.Header.decode(packet[0])
        assert header.type == packet_type
        assert header.length == model.BODY_FLITS[packet_type] == len(packet) - 1


def test_header_round_trip():
    header = model.Header(model.TYPE_READ_RSP, model.CLASS_RSP, 15, 6, 9, 1, status=STATUS_TIMEOUT)
    word = header.encode()
    assert model.Header.decode(word) == header
    assert (word >> 40) & 0x3 == STATUS_TIMEOUT


def test_unused_header_bits_are_found():
    word = model.ap_read_packet(2, 1, 2, 0x43, 0)[0]
    assert model.unused_header_bits(word | 0x5) == 0x5


def test_download_header_holds_address_bits_45_to_6():
    byte_address = 0x3FFF_FFFF_FFC0
    header = model.Header.decode(model.download_packet(4, 2, byte_address >> 6, [0] * 8)[0])
    assert header.line == byte_address >> 6
    assert header.line < 1 << 40


def test_routing():
    def header(dest, cls):
        return model.Header(model.TYPE_READ_RSP if cls else model.TYPE_AP_READ, cls, dest, 0).encode()

    assert model.route(header(0, 0)) == model.PORT_LAP
    assert model.route(header(1, 0)) == 2
    assert model.route(header(8, 1)) == 9
    assert model.route(header(15, 1)) == model.PORT_HOST
    assert model.route(header(15, 0)) is None
    for dest in range(9, 15):
        assert model.route(header(dest, 0)) is None


def test_strobes_and_lanes():
    assert model.byte_strobes(0x4003, 0) == 0x08
    assert model.byte_strobes(0x4006, 1) == 0xC0
    assert model.byte_strobes(0x4007, 1) == 0xC0
    assert model.byte_strobes(0x4004, 2) == 0xF0
    assert model.apply_strobes(0x0123_4567_89AB_CDEF, 0xAB00_0000, 0x08) == 0x0123_4567_ABAB_CDEF


# ACCESS PORT REGISTERS
def make_bank():
    dies = [model.DieMemory() for _ in range(model.NUM_DIES)]
    bank = model.AccessPortBank(lambda access: dies[access.die](access))
    return bank, dies


def ap_select(bank, apsel, register):
    bank.write_select((apsel << 24) | ((register >> 4) << 4))


def ap_write(bank, apsel, register, value):
    ap_select(bank, apsel, register)
    return bank.ap_write(register & 0xC, value)


def ap_read(bank, apsel, register):
    ap_select(bank, apsel, register)
    bank.ap_read(register & 0xC)
    return bank.read_rdbuff()


def test_identification_registers():
    bank, _ = make_bank()
    for die in range(9):
        assert ap_read(bank, die, IDR) == IDR_VALUE
        assert ap_read(bank, die, CFG) == CFG_VALUE
        assert ap_read(bank, die, BASE_HIGH) == 0
        assert ap_read(bank, die, BASE_LOW) == BASE_LOW_VALUE
        assert ap_read(bank, die, CSW) == CSW_RESET


def test_cfg_register_fields_from_the_reference():
    # LA is bit 1 and LD is bit 2 (MEM-AP register model, section 2.5).
    assert CFG_VALUE >> 1 & 1 == 1
    assert CFG_VALUE >> 2 & 1 == 0


@pytest.mark.parametrize("written, expected", [
    (0xFFFF_FFFF, 0xFF00_0042),
    (0x0000_0000, 0x0000_0040),
    (0xC300_0021, 0xC300_0041),
    (0x8100_0013, 0x8100_0052),
    (0x7F80_00C6, 0x7F00_0042),
])
def test_csw_write_rules(written, expected):
    bank, _ = make_bank()
    ap_write(bank, 2, CSW, written)
    assert ap_read(bank, 2, CSW) == expected


def test_csw_sdevice_en_and_dbg_en_follow_ctrl():
    bank, _ = make_bank()
    ap_write(bank, 0, CSW, 0x4300_0002)
    bank.write_ctrl(0x3)
    assert ap_read(bank, 0, CSW) == 0xC380_0042
    bank.write_ctrl(0x0)
    assert ap_read(bank, 5, CSW) == 0x4300_0042


def test_tar_halves():
    bank, _ = make_bank()
    ap_write(bank, 1, TAR_HIGH, 0x1234_5678)
    ap_write(bank, 1, TAR_LOW, 0x9ABC_DEF0)
    assert ap_read(bank, 1, TAR_HIGH) == 0x1234_5678
    assert ap_read(bank, 1, TAR_LOW) == 0x9ABC_DEF0
    assert ap_read(bank, 2, TAR_LOW) == 0


@pytest.mark.parametrize("size, start, after", [
    (2, 0x33F8, 0x33FC),
    (2, 0x33FC, 0x3000),
    (1, 0x3BFE, 0x3800),
    (0, 0x1_0000_37FF, 0x1_0000_3400),
    (0, 0xFFFF_FFFF_FFFF_FFFF, 0xFFFF_FFFF_FFFF_FC00),
])
def test_auto_increment_wraps_within_1kb(size, start, after):
    port = model.AccessPort(0, addr_inc=1, size=size, tar=start)
    port.data_access(DRW, True, 0, sdevice_en=0)
    assert port.tar == after


def test_no_increment_without_addr_inc_or_on_bd():
    port = model.AccessPort(0, addr_inc=0, size=2, tar=0x3000)
    port.data_access(DRW, False, 0, sdevice_en=0)
    assert port.tar == 0x3000
    port.addr_inc = 1
    port.data_access(BD0 + 8, False, 0, sdevice_en=0)
    assert port.tar == 0x3000


def test_reference_drw_sequence():
    # Four incrementing word writes from 0x20000000, with a CSW that enables debug access and is non-secure
    # here, then TAR is set back and BD0 to BD3 read the four words (MEM-AP register model, section 5.3).
    bank, dies = make_bank()
    ap_write(bank, 4, CSW, 0xC300_0052)
    ap_write(bank, 4, TAR_LOW, 0x2000_0000)
    for value in (0x1111_1111, 0x2222_2222, 0x3333_3333, 0x4444_4444):
        ap_write(bank, 4, DRW, value)
    assert ap_read(bank, 4, TAR_LOW) == 0x2000_0010
    ap_write(bank, 4, TAR_LOW, 0x2000_0000)
    assert [ap_read(bank, 4, BD0 + 4 * n) for n in range(4)] == [0x1111_1111, 0x2222_2222, 0x3333_3333,
                                                                 0x4444_4444]
    assert dies[4].words[0x2000_0000] == 0x2222_2222_1111_1111
    assert dies[4].words[0x2000_0008] == 0x4444_4444_3333_3333


def test_reference_csw_example_is_refused():
    # CSW = 0x23000052 of the MEM-AP register model, section 5.3, clears DbgSwEnable and asks for a secure access.
    bank, dies = make_bank()
    ap_write(bank, 4, CSW, 0x2300_0052)
    assert ap_read(bank, 4, CSW) == 0x2300_0052
    ap_write(bank, 4, TAR_LOW, 0x2000_0000)
    ap_write(bank, 4, DRW, 0x1111_1111)
    assert bank.read_ctrl_stat() == 0x20
    assert dies[4].words == {}
    bank.abort(0x4)
    assert ap_read(bank, 4, TAR_LOW) == 0x2000_0000


def test_bd_addresses_use_tar_63_to_4():
    # BDn is at (TAR[63:4] << 4) + 4n (MEM-AP register model, section 2.2).
    port = model.AccessPort(0, tar=0x1234_5678_2000_0006, size=0)
    addresses = [port.data_access(BD0 + 4 * n, False, 0, 0).address for n in range(4)]
    assert addresses == [0x1234_5678_2000_0000, 0x1234_5678_2000_0004, 0x1234_5678_2000_0008,
                         0x1234_5678_2000_000C]
    assert port.data_access(BD0, False, 0, 0).size == 2


def test_sized_write_lanes_and_strobes():
    port = model.AccessPort(0, size=0, tar=0x4003)
    access = port.data_access(DRW, True, 0xAB12_3456, 0)
    assert access.strb == 0x08
    assert access.data == 0xAB00_0000
    port = model.AccessPort(0, size=1, tar=0x4006)
    access = port.data_access(DRW, True, 0xBEEF_7788, 0)
    assert access.strb == 0xC0
    assert access.data == 0xBEEF_0000_0000_0000


def test_read_returns_the_half_selected_by_address_bit_2():
    assert model.read_result(0x4005, 0xBEEF_4567_ABAB_CDEF) == 0xBEEF_4567
    assert model.read_result(0x4002, 0xBEEF_4567_ABAB_CDEF) == 0xABAB_CDEF


def test_posted_reads_and_rdbuff():
    bank, dies = make_bank()
    dies[0].words[0x6000] = 0x1111_2222_3333_4444
    dies[0].words[0x6008] = 0x5555_6666_7777_8888
    ap_write(bank, 0, TAR_LOW, 0x6000)
    ap_select(bank, 0, DRW)
    bank.ap_read(DRW & 0xC)
    ap_select(bank, 0, BD0)
    assert bank.ap_read(0x8) == 0x3333_4444
    assert bank.ap_read(0x4) == 0x7777_8888
    commands = len(bank.commands)
    assert bank.read_rdbuff() == 0x1111_2222
    assert bank.read_rdbuff() == 0x1111_2222
    assert len(bank.commands) == commands


def test_apsel_above_8_reads_zero_and_sends_nothing():
    bank, _ = make_bank()
    ap_write(bank, 12, CSW, 0xFFFF_FFFF)
    ap_write(bank, 12, DRW, 0x1234)
    assert ap_read(bank, 12, CSW) == 0
    assert ap_read(bank, 12, IDR) == 0
    assert bank.commands == []


def test_secure_access_needs_sdevice_en():
    # HNONSEC 0 with SDeviceEn 0 has no access (AP CSW register for AHB5 and APB5, section 2.3).
    bank, dies = make_bank()
    ap_write(bank, 3, CSW, 0x8300_0002)
    ap_write(bank, 3, TAR_LOW, 0x8000)
    ap_write(bank, 3, DRW, 0xBAD0_0002)
    assert bank.sticky_error == 1
    assert bank.commands == []
    assert not ap_write(bank, 3, DRW, 0xBAD0_0003)
    bank.abort(0x4)
    bank.write_ctrl(0x3)
    ap_write(bank, 3, CSW, 0x8300_0002)
    ap_write(bank, 3, DRW, 0x5EC0_0003)
    assert bank.sticky_error == 0
    assert bank.commands[-1].prot == 0x03
    assert dies[3].words[0x8000] == 0x5EC0_0003


def test_dbg_sw_enable_clear_refuses_and_keeps_tar():
    bank, _ = make_bank()
    ap_write(bank, 0, CSW, 0x4300_0012)
    ap_write(bank, 0, TAR_LOW, 0x8000)
    ap_write(bank, 0, DRW, 1)
    assert bank.sticky_error == 1
    assert bank.read_rdbuff() is None
    bank.abort(0x4)
    assert ap_read(bank, 0, TAR_LOW) == 0x8000


def test_error_response_sets_sticky_and_returns_zero():
    bank, dies = make_bank()
    dies[6].words[0x100] = 0x1234
    dies[6].status = STATUS_SLVERR
    ap_write(bank, 6, TAR_LOW, 0x100)
    ap_select(bank, 6, DRW)
    bank.ap_read(0xC)
    assert bank.sticky_error == 1
    assert bank.read_buffer == 0
    assert bank.read_rdbuff() is None


def test_ctrl_stat_fields_and_power_up_handshake():
    bank, _ = make_bank()
    assert bank.read_ctrl_stat() == 0
    bank.write_ctrl_stat(0xFFFF_FFFF)
    assert bank.read_ctrl_stat() == 0xF000_0001
    bank.write_ctrl_stat(0x1000_0000)
    assert bank.read_ctrl_stat() == 0x3000_0000
    bank.write_ctrl_stat(0x4000_0000)
    assert bank.read_ctrl_stat() == 0xC000_0000
    bank.write_ctrl_stat(0)
    assert bank.read_ctrl_stat() == 0


def test_wait_sets_stickyorun_only_with_orundetect():
    bank, dies = make_bank()
    dies[2].words[0x40] = 0x5555_0000_0000_7777
    ap_write(bank, 2, TAR_LOW, 0x40)
    bank.answer_wait()
    assert bank.read_ctrl_stat() == 0
    bank.write_ctrl_stat(0x1)
    bank.answer_wait()
    assert bank.read_ctrl_stat() == 0x3

    # AP accesses are not performed while STICKYORUN is set.
    commands = len(bank.commands)
    ap_select(bank, 2, DRW)
    assert bank.ap_read(0xC) is None
    assert not bank.ap_write(0xC, 0x1234)
    assert bank.read_rdbuff() is None
    assert len(bank.commands) == commands
    assert dies[2].words[0x40] == 0x5555_0000_0000_7777
    bank.abort(0xC)
    assert bank.read_ctrl_stat() == 0x3
    bank.abort(0x10)
    assert bank.read_ctrl_stat() == 0x1
    assert ap_read(bank, 2, DRW) == 0x7777


def test_write_data_parity_error_sets_wdataerr():
    bank, dies = make_bank()
    ap_write(bank, 7, TAR_LOW, 0x80)
    assert bank.check_write_parity(0x0000_0003, 0)
    assert bank.read_ctrl_stat() == 0
    assert not bank.check_write_parity(0x0000_0003, 1)
    assert bank.read_ctrl_stat() == 0x80

    # AP accesses are not performed while WDATAERR is set.
    ap_select(bank, 7, DRW)
    assert not bank.ap_write(0xC, 0x0000_0003)
    assert bank.ap_read(0xC) is None
    assert bank.commands == []
    assert dies[7].words == {}
    bank.abort(0x14)
    assert bank.read_ctrl_stat() == 0x80
    bank.abort(0x8)
    assert bank.read_ctrl_stat() == 0
    assert bank.ap_write(0xC, 0x0000_0003)
    assert dies[7].words[0x80] == 0x0000_0003


def test_each_abort_bit_clears_its_own_flag():
    bank, _ = make_bank()
    ap_write(bank, 0, CSW, 0x0300_0002)
    ap_write(bank, 0, DRW, 1)
    bank.write_ctrl_stat(0x1)
    bank.answer_wait()
    bank.check_write_parity(0x0000_0001, 0)
    assert bank.read_ctrl_stat() == 0xA3
    bank.abort(0x4)
    assert bank.read_ctrl_stat() == 0x83
    bank.abort(0x10)
    assert bank.read_ctrl_stat() == 0x81
    bank.abort(0x8)
    assert bank.read_ctrl_stat() == 0x01


# TAGS AND RESPONSES
def test_response_store_entries():
    assert model.response_store_entry(0, 0) == (0, 0)
    assert model.response_store_entry(4, 15) == (0, 79)
    assert model.response_store_entry(5, 0) == (1, 0)
    assert model.response_store_entry(8, 15) == (1, 63)
    assert model.response_store_entry(4, 23, outstanding=24) == (0, 119)


def test_tags_in_order_and_ring_full():
    ring = model.TagRing(die=2, outstanding=8)
    assert [ring.take("ap") for _ in range(8)] == list(range(8))
    assert ring.take("ap") is None
    ring.respond(0, STATUS_OK, 5)
    assert [r.tag for r in ring.retire()] == [0]
    assert ring.take("ap") == 0


def test_out_of_order_responses_retire_in_order():
    ring = model.TagRing(die=1)
    for _ in range(4):
        ring.take("download")
    ring.respond(2, STATUS_OK)
    ring.respond(1, STATUS_OK)
    assert ring.retire() == []
    ring.respond(0, STATUS_SLVERR)
    assert [(r.tag, r.status) for r in ring.retire()] == [(0, STATUS_SLVERR), (1, STATUS_OK), (2, STATUS_OK)]
    ring.respond(3, STATUS_OK, 0xABC)
    assert ring.retire()[0].data == 0xABC


def test_timeout_quarantines_until_the_late_response():
    ring = model.TagRing(die=3, outstanding=4, response_timeout=100)
    ring.take("ap")
    ring.take("ap")
    assert ring.tick(99) == []
    retired = ring.tick(1)
    assert [(r.tag, r.status) for r in retired] == [(0, STATUS_TIMEOUT)]
    assert ring.state[0] == model.SLOT_QUARANTINED

    # The second slot became oldest at the expiry and has its own full timeout.
    ring.respond(1, STATUS_OK)
    assert [(r.tag, r.status) for r in ring.retire()] == [(1, STATUS_OK)]
    assert [ring.take("ap") for _ in range(4)] == [2, 3, 1, None]
    assert ring.discarded == 0
    assert not ring.respond(0, STATUS_OK)
    assert ring.state[0] == model.SLOT_FREE
    assert ring.discarded == 1
    for tag in (2, 3, 1):
        ring.respond(tag, STATUS_OK)
    assert [r.tag for r in ring.retire()] == [2, 3, 1]
    assert [ring.take("ap") for _ in range(4)] == [2, 3, 0, 1]


def test_timeout_counts_from_becoming_oldest():
    ring = model.TagRing(die=3, response_timeout=10)
    ring.take("ap")
    ring.tick(8)
    ring.take("ap")
    ring.respond(0, STATUS_OK)
    assert [r.tag for r in ring.tick(1)] == [0]
    assert ring.tick(8) == []
    assert [(r.tag, r.status) for r in ring.tick(1)] == [(1, STATUS_TIMEOUT)]


def test_response_to_a_free_tag_is_discarded():
    ring = model.TagRing(die=1)
    assert not ring.respond(5, STATUS_OK)
    assert ring.discarded == 1


def test_link_down_retires_in_order_and_frees_quarantine():
    ring = model.TagRing(die=7, outstanding=4, response_timeout=5)
    for _ in range(3):
        ring.take("ap")
    ring.tick(5)
    ring.respond(2, STATUS_OK)
    retired = ring.link_down()
    assert [(r.tag, r.status) for r in retired] == [(1, STATUS_LINK_DOWN), (2, STATUS_LINK_DOWN)]
    assert all(state == model.SLOT_FREE for state in ring.state)
    assert not ring.respond(0, STATUS_OK)


def test_take_passes_over_quarantined_slots_and_retires_in_taking_order():
    ring = model.TagRing(die=6, outstanding=4, response_timeout=10)
    assert [ring.take("ap") for _ in range(4)] == [0, 1, 2, 3]
    assert [(r.tag, r.status) for r in ring.tick(10)] == [(0, STATUS_TIMEOUT)]
    ring.respond(1, STATUS_OK)
    assert [r.tag for r in ring.retire()] == [1]
    assert ring.take("download") == 1
    assert ring.take("ap") is None
    ring.respond(1, STATUS_OK, 0x11)
    ring.respond(3, STATUS_OK)
    assert ring.retire() == []
    ring.respond(2, STATUS_OK)
    assert [(r.tag, r.owner) for r in ring.retire()] == [(2, "ap"), (3, "ap"), (1, "download")]
    assert ring.take("ap") == 2


def test_ring_of_quarantined_slots_gives_no_tag():
    ring = model.TagRing(die=2, outstanding=2, response_timeout=5)
    ring.take("ap")
    ring.take("ap")
    ring.tick(10)
    assert ring.state == [model.SLOT_QUARANTINED] * 2
    assert ring.take("ap") is None
    assert not ring.respond(1, STATUS_OK)
    assert ring.take("ap") == 1


def test_command_without_a_free_slot_is_discarded_after_the_response_timeout():
    ring = model.TagRing(die=5, outstanding=2, response_timeout=10)
    ring.take("ap")
    ring.take("ap")
    assert len(ring.tick(20)) == 2
    assert ring.take("download") is None
    assert ring.wait("download", 9) == []
    retired = ring.wait("download", 10)
    assert [(r.die, r.tag, r.owner, r.status) for r in retired] == [(5, None, "download", STATUS_TIMEOUT)]

    # Later commands toward the die are discarded at once until a slot is free.
    assert ring.take("ap") is None
    assert [(r.owner, r.status) for r in ring.wait("ap", 0)] == [("ap", STATUS_TIMEOUT)]
    assert ring.timeouts == 4
    assert not ring.respond(1, STATUS_OK)
    assert ring.take("ap") == 1
    assert ring.take("ap") is None
    assert ring.wait("ap", 9) == []


def test_command_that_finds_a_free_slot_in_time_is_not_discarded():
    ring = model.TagRing(die=3, outstanding=2, response_timeout=10)
    ring.take("ap")
    ring.take("ap")
    assert ring.take("ap") is None
    assert ring.wait("ap", 9) == []
    ring.respond(0, STATUS_OK)
    assert [r.tag for r in ring.retire()] == [0]
    assert ring.wait("ap", 10) == []
    assert ring.take("ap") == 0
    assert ring.timeouts == 0


# DOWNLOAD
def test_full_bank_sends_32_packets_of_9_flits():
    download = model.Download()
    base = 0x0000_1000
    sent = []
    for word in range(256):
        sent += download.beat(3, base + 8 * word, word)
    assert len(sent) == 32
    assert all(len(packet) == 9 for packet in sent)
    for index, packet in enumerate(sent):
        header = model.Header.decode(packet[0])
        assert (header.type, header.cls, header.dest, header.src, header.length) == (3, 0, 3, 15, 8)
        assert header.line == (base >> 6) + index
        assert packet[1:] == list(range(8 * index, 8 * index + 8))


def test_commit_sends_a_partial_bank_with_zero_fill():
    download = model.Download()
    for word in range(10):
        assert download.beat(1, 0x2_0000 + 8 * word, 0x100 + word) == []
    sent = download.commit()
    assert len(sent) == 2
    assert sent[1][1:] == [0x108, 0x109, 0, 0, 0, 0, 0, 0]
    assert download.commit() == []


def test_beat_out_of_sequence_closes_the_bank():
    download = model.Download()
    download.beat(2, 0x4000, 1)
    sent = download.beat(2, 0x8000, 2)
    assert len(sent) == 1
    assert model.Header.decode(sent[0][0]).line == 0x4000 >> 6
    sent = download.beat(5, 0x8008, 3)
    assert model.Header.decode(sent[0][0]).dest == 2
    assert download.bank.die == 5


def test_first_beat_may_start_inside_a_line():
    download = model.Download()
    download.beat(1, 0x1018, 7)
    sent = download.commit()
    assert sent[0][1:] == [0, 0, 0, 7, 0, 0, 0, 0]


def test_download_address_map():
    assert model.download_address(8, 0x3FFF_FFFF_FFF8) == (8 << 46) | 0x3FFF_FFFF_FFF8
