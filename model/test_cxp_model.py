# ---------------------------------------------------------------------------
# test_cxp_model.py  Unit tests of the reference model
# ---------------------------------------------------------------------------

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cxp_model as m  # noqa: E402
import gen_cases  # noqa: E402


def line(tag, set_index):
    return m.line_of(tag, set_index)


def full_set(proxy, set_index, kind=m.FILL_SHARED):
    lines = [line(tag, set_index) for tag in range(1, 9)]
    for item in lines:
        assert proxy.fill(item, kind).victim is None
    return lines


# Address fields

def test_fields():
    address = (0x1ABCDEF12 << 11) | (0x5A << 3) | (1 << 2) | 3
    assert m.slice_of(address) == 3
    assert m.bank_of(address) == 1
    assert (address >> 3) & 0xFF == 0x5A
    assert m.tag_of(address) == 0x1ABCDEF12 & 0x1FFFFFFF


# Fill notices

def test_allocation_takes_lowest_invalid_way():
    proxy = m.Proxy()
    lines = full_set(proxy, 0x123)
    proxy.fill(lines[5], m.EVICT)
    proxy.fill(lines[2], m.EVICT)
    result = proxy.fill(line(77, 0x123), m.FILL_SHARED)
    assert result.way == 2 and result.victim is None


def test_nru_wraps_and_victim_is_lowest_clear_way():
    proxy = m.Proxy()
    lines = full_set(proxy, 0x40)
    ways = proxy.sets[0x40]
    assert [way.nru for way in ways] == [0] * 7 + [1]
    proxy.fill(lines[0], m.FILL_EXCLUSIVE)
    proxy.fill(lines[1], m.FILL_SHARED)
    result = proxy.fill(line(99, 0x40), m.FILL_SHARED)
    assert result.way == 2 and result.victim == lines[2]
    assert proxy.counters.back_inv == 1
    assert ways[2].tag == 99 and ways[2].state == m.SHARED


def test_fill_states_and_evict_clears_way():
    proxy = m.Proxy()
    target = line(5, 7)
    proxy.fill(target, m.FILL_EXCLUSIVE)
    assert proxy.sets[7][0].state == m.EXCLUSIVE
    proxy.fill(target, m.DOWNGRADE)
    assert proxy.sets[7][0].state == m.SHARED
    proxy.fill(target, m.FILL_EXCLUSIVE)
    proxy.fill(target, m.EVICT)
    assert proxy.sets[7][0].word() == 0
    assert proxy.fill(target, m.DOWNGRADE).way is None


# Snoop requests

def test_snoop_outcomes():
    proxy = m.Proxy()
    target = line(3, 9)
    assert proxy.snoop(target, 0).outcome == m.LOCAL
    proxy.fill(target, m.FILL_EXCLUSIVE)
    result = proxy.snoop(target, 0)
    assert result.outcome == m.FORWARD and result.eviction is None
    assert proxy.sets[9][0].state == m.SHARED and proxy.sets[9][0].nru == 1
    result = proxy.snoop(target, 1)
    assert result.outcome == m.FORWARD and result.eviction.kind == "snoop"
    assert proxy.sets[9][0].state == m.INVALID and proxy.sets[9][0].nru == 1
    assert proxy.snoop(target, 0).outcome == m.EITHER
    proxy.drain()
    assert proxy.snoop(target, 0).outcome == m.LOCAL
    proxy.forward_all = 1
    assert proxy.snoop(target, 0).outcome == m.FORWARD


def test_victim_forwarded_until_its_own_ack():
    proxy = m.Proxy()
    proxy.hold_acks = True
    full_set(proxy, 0x2A)
    victim = proxy.fill(line(50, 0x2A), m.FILL_SHARED)
    assert victim.victim == line(1, 0x2A)
    proxy.send(4, m.TX_BACK_INVALIDATE, victim.victim, 1, victim.eviction)
    proxy.send(5, m.TX_SNOOP, victim.victim, 0, None, txn=0x77, src=0x3)
    assert proxy.snoop(victim.victim, 0).outcome == m.FORWARD
    assert proxy.receive(m.RX_ANSWER, 5, 2) == ("response", 0x77, 0x3, 2)
    assert proxy.snoop(victim.victim, 0).outcome == m.FORWARD
    assert proxy.receive(m.RX_ACK, 4) == ("ack", None)
    assert proxy.snoop(victim.victim, 0).outcome == m.LOCAL


# Link order

def victims_in(proxy, set_index, count):
    lines = full_set(proxy, set_index)
    return [proxy.fill(line(100 + tag, set_index), m.FILL_SHARED).victim
            for tag in range(count)], lines


def test_link_lists_back_invalidates_and_forwards():
    proxy = m.Proxy()
    victims, lines = victims_in(proxy, 0x31, 1)
    assert proxy.snoop(lines[3], 0).outcome == m.FORWARD
    assert [(item.kind, item.line) for item in proxy.link] == [
        (m.TX_BACK_INVALIDATE, victims[0]), (m.TX_SNOOP, lines[3])]


def test_back_invalidate_and_snoop_to_one_line_in_either_order():
    proxy = m.Proxy()
    proxy.hold_acks = True
    victims, _ = victims_in(proxy, 0x44, 1)
    assert proxy.snoop(victims[0], 0).outcome == m.FORWARD
    back_invalidate = (m.TX_BACK_INVALIDATE, victims[0])
    snoop = (m.TX_SNOOP, victims[0])
    m.check_link(proxy.link, [back_invalidate, snoop])
    m.check_link(proxy.link, [snoop, back_invalidate])


def test_back_invalidates_of_one_bank_keep_their_order():
    proxy = m.Proxy()
    victims, _ = victims_in(proxy, 0x45, 2)
    observed = [(m.TX_BACK_INVALIDATE, item) for item in victims]
    m.check_link(proxy.link, observed)
    with pytest.raises(AssertionError):
        m.check_link(proxy.link, observed[::-1])


def test_banks_and_slices_interleave_freely():
    proxy = m.Proxy()
    first, _ = victims_in(proxy, 0x48, 1)
    second, _ = victims_in(proxy, 0x4C, 1)
    third, _ = victims_in(proxy, 0x49, 1)
    assert m.bank_of(first[0]) != m.bank_of(second[0])
    assert m.slice_of(first[0]) != m.slice_of(third[0])
    observed = [(m.TX_BACK_INVALIDATE, item) for item in (third[0], second[0], first[0])]
    m.check_link(proxy.link, observed)


def test_wrong_back_invalidate_address_is_rejected():
    proxy = m.Proxy()
    victims, lines = victims_in(proxy, 0x52, 1)
    with pytest.raises(AssertionError):
        m.check_link(proxy.link, [(m.TX_BACK_INVALIDATE, lines[1])])
    with pytest.raises(AssertionError):
        m.check_link(proxy.link, [(m.TX_BACK_INVALIDATE, victims[0] ^ (1 << 20))])


def test_racing_snoop_may_be_missing_but_nothing_else():
    proxy = m.Proxy()
    victims, _ = victims_in(proxy, 0x60, 1)
    assert proxy.snoop(victims[0], 0).outcome == m.EITHER
    assert proxy.snoop(victims[0], 0).outcome == m.EITHER
    back_invalidate = (m.TX_BACK_INVALIDATE, victims[0])
    snoop = (m.TX_SNOOP, victims[0])
    m.check_link(proxy.link, [back_invalidate])
    m.check_link(proxy.link, [snoop, back_invalidate])
    m.check_link(proxy.link, [snoop, back_invalidate, snoop])
    with pytest.raises(AssertionError):
        m.check_link(proxy.link, [snoop, snoop, snoop])
    with pytest.raises(AssertionError):
        m.check_link(proxy.link, [snoop])


def test_forwarded_snoop_after_its_optional_twin():
    proxy = m.Proxy()
    victims, _ = victims_in(proxy, 0x64, 1)
    assert proxy.snoop(victims[0], 0).outcome == m.EITHER
    proxy.forward_all = 1
    assert proxy.snoop(victims[0], 0).outcome == m.FORWARD
    back_invalidate = (m.TX_BACK_INVALIDATE, victims[0])
    snoop = (m.TX_SNOOP, victims[0])
    m.check_link(proxy.link, [snoop, back_invalidate])
    with pytest.raises(AssertionError):
        m.check_link(proxy.link, [back_invalidate])


# Tracker checks

def test_stray_messages_are_dropped():
    proxy = m.Proxy()
    proxy.send(10, m.TX_SNOOP, 0x100, 1)
    proxy.send(11, m.TX_BACK_INVALIDATE, 0x200, 1)
    assert proxy.receive(m.RX_ANSWER, 37) == ("dropped", 37)
    assert proxy.receive(m.RX_ACK, 10) == ("dropped", 10)
    assert proxy.receive(m.RX_ANSWER, 11) == ("dropped", 11)
    assert proxy.receive(0, 10) == ("dropped", 10)
    assert proxy.receive(3, 11) == ("dropped", 11)
    assert proxy.counters.rx_error == 5
    assert proxy.rx_error_entry == 37
    assert proxy.receive(m.RX_ANSWER, 10)[0] == "response"
    assert proxy.receive(m.RX_ANSWER, 10) == ("dropped", 10)
    assert proxy.ahb_write(m.REG_STATUS, 0x8) == m.OKAY
    assert proxy.ahb_read(m.REG_STATUS)[1] == 0x3


# Registers

def test_registers():
    proxy = m.Proxy()
    assert proxy.ahb_read(m.REG_ID) == (m.OKAY, 0x43585001)
    assert proxy.ahb_write(m.REG_CTRL, 0xFFFFFFFF) == m.OKAY
    assert proxy.ahb_read(m.REG_CTRL) == (m.OKAY, 1)
    assert proxy.ahb_write(m.REG_ID, 0) == m.OKAY
    assert proxy.ahb_read(m.REG_ID)[1] == 0x43585001
    assert proxy.ahb_read(m.REG_ID, size=1) == (m.ERROR, None)
    assert proxy.ahb_read(0x024) == (m.ERROR, None)
    assert proxy.ahb_write(0x002, 1) == m.ERROR
    assert proxy.ahb_write(m.REG_CTRL, 0) == m.OKAY
    proxy.snoop(0x55, 0)
    proxy.fill(0x55, m.FILL_SHARED)
    assert proxy.ahb_read(m.REG_SNOOP_COUNT)[1] == 1
    assert proxy.ahb_read(m.REG_LOCAL_COUNT)[1] == 1
    assert proxy.ahb_read(m.REG_FILL_COUNT)[1] == 1


# Directed cases

def test_generated_cases_are_current():
    for name, function in gen_cases.CASES.items():
        path = os.path.join(os.path.dirname(__file__), "..", "tests", "cases", name + ".hex")
        with open(path) as handle:
            assert handle.read() == gen_cases.render(function(random.Random(name))), name


def test_case_check_accepts_model_outcomes():
    build = gen_cases.double_free(random.Random("double_free"))
    observed = []
    for op in build.ops:
        if op.code == m.OP_SNOOP:
            observed.append(m.FORWARD if op.expect == m.EITHER else op.expect)
        elif op.code == m.OP_FILL:
            observed.append(op.victim if op.victim_valid else None)
        else:
            observed.append(None)
    m.check(build.ops, observed)


def test_case_check_rejects_wrong_victim():
    proxy = m.Proxy()
    ops = [m.Op(m.OP_FILL, line=line(tag, 0x10), arg=m.FILL_SHARED) for tag in range(1, 10)]
    m.expect(ops, proxy)
    observed = [None] * 8 + [line(2, 0x10)]
    with pytest.raises(AssertionError):
        m.check(ops, observed)


def test_case_check_rejects_local_answer_for_held_victim():
    build = gen_cases.double_free(random.Random("double_free"))
    observed = [m.LOCAL if op.code == m.OP_SNOOP else
                (op.victim if op.victim_valid else None) if op.code == m.OP_FILL else None
                for op in build.ops]
    with pytest.raises(AssertionError):
        m.check(build.ops, observed)
