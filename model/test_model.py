# Reference model directed cases

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mirror_model import ALLOCATED, CANCELLED, CLEAN, MirrorModel, bank_of

cases = []
failures = []


def case(function):
    cases.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def line_of(base):
    return [base + dw for dw in range(4)]


def address(set_number, tag):
    return (tag << 6) | set_number


def allocate(model, port, addr, line=None):
    model.allocate(port, addr, line if line is not None else line_of(addr << 8))
    code, index = model.responses[port][-1]
    check(code == ALLOCATED, "allocation of %#x not answered ALLOCATED" % addr)
    return index


def fill_set(model, set_number, ports=(0, 1, 2, 3)):
    indexes = []
    for way_number, port in enumerate(ports):
        indexes.append(allocate(model, port, address(set_number, 0x100 + way_number)))
    return indexes


def arm_data(model, data_mask, check_mask=0):
    model.ring_write(0x08, data_mask & 0xFFFFFFFF)
    model.ring_write(0x0C, data_mask >> 32)
    model.ring_write(0x10, check_mask)
    model.ring_write(0x18, 1)


def arm_tag(model, mask):
    model.ring_write(0x14, mask)
    model.ring_write(0x18, 2)


# Normal operation

@case
def allocation_store_snoop():
    model = MirrorModel()
    index = allocate(model, 2, 0x12345)
    model.store(2, index, 1, 0xAAAA)
    hit, data, poison = model.snoop(0x12345)
    check(hit == 1 and poison == [0] * 4, "clean hit expected")
    check(data == [0x12345 << 8, 0xAAAA, (0x12345 << 8) + 2, (0x12345 << 8) + 3], "merged line wrong")
    check(model.snoop(0x12345)[0] == 0, "entry not released")
    check(model.counters == [0] * 7, "no counter may move")


@case
def lowest_free_way():
    model = MirrorModel()
    first = allocate(model, 0, address(9, 1))
    second = allocate(model, 1, address(9, 2))
    check((first, second) == (36, 37), "lowest free way not taken")
    model.snoop(address(9, 1))
    check(allocate(model, 3, address(9, 3)) == 36, "released way not reused first")


@case
def bank_rotation():
    check([bank_of(0, dw) for dw in range(4)] == [0, 1, 2, 3], "set 0 banks")
    check([bank_of(0b000111, dw) for dw in range(4)] == [2, 3, 0, 1], "set 7 banks")
    check([bank_of(0b011011, dw) for dw in range(4)] == [0, 1, 2, 3], "set 27 banks")
    check(bank_of(0b010101, 0) == 1, "set 21 bank")


# Snoop against updates

@case
def snoop_merges_buffered_store_over_bad_row():
    model = MirrorModel()
    index = allocate(model, 0, 0x40)
    arm_data(model, 0b11)
    model.store(0, index, 2, 0x1111)
    model.store(0, index, 2, 0x2222, hold=True)
    model.advance()
    hit, data, poison = model.snoop(0x40)
    check(data[2] == 0x2222 and poison[2] == 0, "held store must replace the bad row")
    check(model.counter("data_uncorrectable") == 0, "replaced doubleword must not be counted")


@case
def snoop_takes_store_in_skid_buffer():
    model = MirrorModel()
    index = allocate(model, 1, 0x80)
    model.store(1, index, 0, 0x5555, hold=True)
    model.store(1, index, 0, 0x6666, hold=True)
    hit, data, poison = model.snoop(0x80)
    check(data[0] == 0x6666, "newest held store must win")
    model.advance()
    model.drain()
    check(model.counter("protocol_errors") == 0, "consumed stores are dropped silently")


@case
def late_store_after_snoop():
    model = MirrorModel()
    index = allocate(model, 1, 0x81)
    model.snoop(0x81)
    model.store(1, index, 3, 0x7777)
    check(model.counter("protocol_errors") == 1, "late store must count")


@case
def stale_store_from_other_port_not_merged():
    model = MirrorModel()
    index = allocate(model, 1, 0x82)
    model.store(2, index, 1, 0xDEAD, hold=True)
    hit, data, poison = model.snoop(0x82)
    check(data[1] == (0x82 << 8) + 1, "stale store merged into another core's line")
    model.advance()
    check(model.counter("protocol_errors") == 1, "stale store must count once")


@case
def stale_store_after_reallocation():
    model = MirrorModel()
    index = allocate(model, 1, 0x83)
    model.snoop(0x83)
    again = allocate(model, 2, address(0x83 & 63, 0x77))
    check(again == index, "entry should be reused")
    model.store(1, index, 0, 0xBAD)
    hit, data, poison = model.snoop(address(0x83 & 63, 0x77))
    check(data[0] == (address(0x83 & 63, 0x77) << 8), "stale store reached the new line")
    check(model.counter("protocol_errors") == 1, "stale store must count")


# Snoop against allocations

@case
def snoop_allocation_with_way_complete():
    model = MirrorModel()
    model.allocate(0, 0x90, line_of(0x900), hold=True)
    model.advance()
    hit, data, poison = model.snoop(0x90)
    check(hit == 1 and data == line_of(0x900) and poison == [0] * 4, "allocation with a way")
    check(model.responses[0] == [(ALLOCATED, (0x90 & 63) * 4)], "ALLOCATED still given")


@case
def snoop_allocation_with_way_partial():
    model = MirrorModel()
    model.update(0, True, 0, 0xA0, addr=0x91, hold=True)
    model.update(0, True, 1, 0xA1, hold=True)
    model.advance()
    hit, data, poison = model.snoop(0x91)
    check(hit == 1 and poison == [0, 0, 1, 1], "missing beats must be poisoned")
    check(data[:2] == [0xA0, 0xA1], "accepted beats returned")
    model.update(0, True, 2, 0xA2)
    model.update(0, True, 3, 0xA3)
    check(model.counter("protocol_errors") == 2, "late beats count as dropped stores")


@case
def snoop_allocation_without_way():
    model = MirrorModel()
    indexes = fill_set(model, 5)
    target = address(5, 0x33)
    model.update(3, True, 0, 1, addr=target)
    model.update(3, True, 1, 2)
    check(model.ports[3].queue, "beat 0 must wait on the full set")
    hit, data, poison = model.snoop(target)
    check(hit == 1 and data == [0] * 4 and poison == [1] * 4, "poisoned answer expected")
    check(model.responses[3][-1] == (CANCELLED, None), "allocation must be cancelled")
    model.update(3, True, 2, 3)
    model.update(3, True, 3, 4)
    check(model.counter("protocol_errors") == 1, "one count per cancelled allocation")
    check(all(model.way_of(index).valid for index in indexes), "set must be unchanged")
    check(not model.ports[3].queue, "cancelled beats must be discarded")


@case
def snoop_hit_with_allocation_waiting():
    model = MirrorModel()
    indexes = fill_set(model, 6)
    target = address(6, 0x101)
    model.allocate(3, target, line_of(0x77))
    hit, data, poison = model.snoop(target)
    check(hit == 1 and data == line_of(0x101 << 14 | 6 << 8) and poison == [0] * 4, "answer from the way")
    check(model.responses[3][-1] == (ALLOCATED, indexes[1]), "waiting allocation goes on")
    check(model.counter("protocol_errors") == 0, "nothing counted")


@case
def snoop_allocation_not_yet_served():
    model = MirrorModel()
    model.update(2, True, 0, 1, addr=0x95, hold=True)
    hit, data, poison = model.snoop(0x95)
    check(poison == [1] * 4 and model.responses[2] == [(CANCELLED, None)], "unserved beat 0 cancelled")


@case
def two_snoops_of_one_line():
    model = MirrorModel()
    allocate(model, 0, 0x99)
    first = model.snoop(0x99)
    second = model.snoop(0x99)
    check(first[0] == 1 and second == (0, [0] * 4, [0] * 4), "second snoop must miss")
    check(model.counters == [0] * 7, "nothing counted")


@case
def snoop_other_line_during_allocation():
    model = MirrorModel()
    allocate(model, 0, address(12, 1))
    allocate(model, 1, address(12, 2))
    check(model.snoop(address(12, 3))[0] == 0, "other line must miss")
    check(model.snoop(address(12, 2))[0] == 1, "allocation unaffected")


# Allocation against the set

@case
def allocation_against_release():
    model = MirrorModel()
    indexes = fill_set(model, 7)
    target = address(7, 0x44)
    model.allocate(0, target, line_of(0x4400))
    check(len(model.responses[0]) == 1, "allocation must wait")
    model.store(2, indexes[1], 0, 0x1234)
    model.snoop(address(7, 0x101))
    check(model.responses[0][-1] == (ALLOCATED, indexes[1]), "released way must be taken")
    hit, data, poison = model.snoop(target)
    check(data == line_of(0x4400), "old line leaked into the new allocation")


@case
def full_set_base_other_ports_served():
    model = MirrorModel()
    fill_set(model, 8)
    model.allocate(0, address(8, 0x55), line_of(1))
    other = allocate(model, 1, address(9, 0x55))
    check(other >> 2 == 9, "other port must be served")
    check(all(code != CLEAN for code, _ in sum(model.responses, [])), "base revision sends no CLEAN")


@case
def full_set_final_clean():
    model = MirrorModel(final=True)
    indexes = fill_set(model, 10, ports=(0, 1, 2, 3))
    model.store(0, indexes[0], 0, 1)
    model.store(2, indexes[2], 0, 1)
    model.store(1, indexes[1], 0, 1)
    model.allocate(3, address(10, 0x66), line_of(2))
    cleans = [r for r in model.responses[3] if r[0] == CLEAN]
    check(cleans == [(CLEAN, indexes[3])], "CLEAN must name the oldest way: %r" % (model.responses,))
    model.allocate(2, address(10, 0x67), line_of(3))
    check(sum(r[0] == CLEAN for r in sum(model.responses, [])) == 1, "one CLEAN per set")
    before = [len(responses) for responses in model.responses]
    model.snoop(address(10, 0x103))
    taken = [port for port in (2, 3) if (ALLOCATED, indexes[3]) in model.responses[port][before[port]:]]
    check(len(taken) == 1, "exactly one waiting allocation takes the way")
    check(sum(r[0] == CLEAN for r in sum(model.responses, [])) == 2, "next waiter gets its own CLEAN")


@case
def full_set_final_clean_owner_waits():
    model = MirrorModel(final=True)
    indexes = fill_set(model, 11, ports=(0, 1, 1, 1))
    for way_number in (1, 2, 3):
        model.store(1, indexes[way_number], 0, way_number)
    model.update(0, True, 0, 10, addr=address(11, 0x70))
    model.update(0, True, 1, 11)
    check(model.responses[0][-1] == (CLEAN, indexes[0]), "CLEAN to core 0 for its own line")
    model.snoop(address(11, 0x100))
    model.update(0, True, 2, 12)
    model.update(0, True, 3, 13)
    check(model.responses[0][-1] == (ALLOCATED, indexes[0]), "allocation must proceed")
    hit, data, poison = model.snoop(address(11, 0x70))
    check(data == [10, 11, 12, 13], "allocation data wrong")


@case
def full_set_final_skips_lost_way():
    model = MirrorModel(final=True)
    indexes = fill_set(model, 13)
    model.store(1, indexes[1], 0, 1)
    model.store(2, indexes[2], 0, 1)
    model.store(3, indexes[3], 0, 1)
    model.way_of(indexes[0]).tag_flip = 0b11
    model.ring_write(0x04, 1)
    model.scrub()
    check(model.way_of(indexes[0]).lost, "way 0 must be lost")
    model.allocate(1, address(13, 0x71), line_of(4))
    check(model.responses[1][-1] == (CLEAN, indexes[1]), "CLEAN must name the lost way's sibling")


@case
def full_set_final_all_lost():
    model = MirrorModel(final=True)
    indexes = fill_set(model, 14)
    for index in indexes:
        model.way_of(index).lost = True
    model.allocate(0, address(14, 0x72), line_of(5))
    check(all(r[0] != CLEAN for r in sum(model.responses, [])), "no CLEAN to a lost way")


@case
def all_lost_set_cancels_allocation():
    for final in (False, True):
        model = MirrorModel(final=final)
        indexes = fill_set(model, 15)
        for index in indexes:
            model.way_of(index).lost = True
        errors = model.counter("protocol_errors")
        model.allocate(1, address(15, 0x73), line_of(6))
        check(model.responses[1][-1] == (CANCELLED, None), "allocation into a lost set must be cancelled")
        check(model.counter("protocol_errors") == errors, "a cancel of a lost set is not counted")
        check(not model.ports[1].queue, "every beat of the cancelled allocation is discarded")
        allocate(model, 1, address(16, 0x74), line_of(7))
        check(model.responses[1][-1][0] == ALLOCATED, "the port goes on after the cancel")
        hit, data, poison = model.snoop(address(15, 0x73))
        check(hit == 1 and poison == [1] * 4, "a snoop of the lost set still answers poison")
        check(all(model.way_of(index).valid and model.way_of(index).lost for index in indexes),
              "the lost ways stay valid and lost")


# Scrubber

@case
def scrub_skips_buffered_doubleword():
    model = MirrorModel()
    index = allocate(model, 0, 0x200)
    model.sram[index][1].data_flip = 1
    model.store(0, index, 1, 0x99, hold=True)
    model.advance()
    model.ring_write(0x04, 1)
    model.scrub()
    check(model.counter("scrub_corrected") == 0, "buffered doubleword must be skipped")


@case
def scrub_skips_undrained_allocation():
    model = MirrorModel()
    model.update(0, True, 0, 1, addr=0x201)
    model.update(0, True, 1, 2)
    index = model.responses[0][-1][1]
    model.sram[index][0].data_flip = 1
    model.ring_write(0x04, 1)
    model.scrub()
    check(model.counter("scrub_corrected") == 0, "entry with missing beats must be skipped")


@case
def scrub_corrects_and_poisons():
    model = MirrorModel()
    index = allocate(model, 0, 0x202)
    model.sram[index][0].data_flip = 1 << 40
    model.sram[index][3].check_flip = 0b101
    model.ring_write(0x04, 1)
    model.scrub()
    check(model.counter("scrub_corrected") == 1, "one correction")
    check(model.counter("scrub_uncorrectable") == 1, "one poisoning")
    model.scrub(300)
    check(model.counter("scrub_corrected") == 1 and model.counter("scrub_uncorrectable") == 1,
          "repaired doublewords must not count again")
    hit, data, poison = model.snoop(0x202)
    check(poison == [0, 0, 0, 1] and data[0] == 0x202 << 8, "scrubbed line wrong")
    check(model.counter("data_corrected") == 0 and model.counter("data_uncorrectable") == 1, "snoop counts")


@case
def scrub_write_loses_to_store_in_flight():
    model = MirrorModel()
    index = allocate(model, 0, 0x203)
    model.sram[index][2].data_flip = 1 << 7
    model.store(0, index, 2, 0xFEED, hold=True)
    model.ring_write(0x04, 1)
    read = model.scrub_read()
    model.advance()
    model.drain()
    model.scrub_write(read)
    hit, data, poison = model.snoop(0x203)
    check(data[2] == 0xFEED, "scrub write-back overwrote a newer store")
    check(model.counter("scrub_corrected") == 1, "the read still counts")


@case
def scrub_write_loses_to_later_store():
    model = MirrorModel()
    index = allocate(model, 0, 0x204)
    model.sram[index][2].data_flip = 1
    model.ring_write(0x04, 1)
    read = model.scrub_read()
    model.store(0, index, 2, 0xBEEF)
    model.scrub_write(read)
    check(model.snoop(0x204)[1][2] == 0xBEEF, "scrub write-back overwrote a later store")


@case
def scrub_tag_rewrite_loses_to_allocation():
    model = MirrorModel()
    index = allocate(model, 0, address(20, 5))
    model.way_of(index).tag_flip = 1 << 3
    model.ring_write(0x04, 1)
    read = model.scrub_read()
    model.snoop(address(20, 5))
    allocate(model, 1, address(20, 6))
    arm_tag(model, 0)
    model.scrub_write(read)
    check(model.armed_tag, "dropped tag rewrite must not write")
    check(model.snoop(address(20, 6))[0] == 1, "new tag must survive")


@case
def scrub_lost_way():
    model = MirrorModel()
    index = allocate(model, 1, address(21, 9))
    model.way_of(index).tag_flip = 0b110
    model.ring_write(0x04, 1)
    model.scrub()
    check(model.counter("tag_uncorrectable") == 1, "lost way counted once")
    model.store(1, index, 0, 0x42)
    check(model.counter("protocol_errors") == 0, "store to a lost way still lands")
    hit, data, poison = model.snoop(address(21, 9))
    check((hit, poison) == (1, [1] * 4), "snoop in a set with a lost way must poison")
    check(model.way_of(index).valid, "lost way stays valid")
    model.scrub(300)
    check(model.counter("tag_uncorrectable") == 1, "lost way not counted again")


# Tag errors seen by snoops

@case
def snoop_uncorrectable_tag():
    model = MirrorModel()
    index = allocate(model, 0, address(22, 3))
    model.way_of(index).tag_flip = (1 << 30) | 1
    first = model.snoop(address(22, 3))
    check(first == (1, [0] * 4, [1] * 4), "snoop of the damaged line must poison")
    check(model.way_of(index).lost and model.counter("tag_uncorrectable") == 1, "way marked lost")
    second = model.snoop(address(22, 4))
    check(second[2] == [1] * 4 and model.counter("tag_uncorrectable") == 1, "later miss poisons, no count")


@case
def snoop_corrects_tag_every_lookup():
    model = MirrorModel()
    index = allocate(model, 0, address(23, 3))
    allocate(model, 1, address(23, 4))
    model.way_of(index).tag_flip = 1 << 29
    model.snoop(address(23, 4))
    model.snoop(address(23, 5))
    check(model.counter("tag_corrected") == 2, "corrected tag counted per lookup")
    hit, data, poison = model.snoop(address(23, 3))
    check(hit == 1 and poison == [0] * 4 and model.counter("tag_corrected") == 3, "hit through a corrected tag")


@case
def snoop_two_matching_ways():
    model = MirrorModel()
    first = allocate(model, 0, address(24, 8))
    second = allocate(model, 1, address(24, 8))
    hit, data, poison = model.snoop(address(24, 8))
    check((hit, data, poison) == (1, [0] * 4, [1] * 4), "multiple match must poison")
    check(not model.way_of(first).valid and not model.way_of(second).valid, "every matching way released")
    check(model.counter("protocol_errors") == 1, "one count per snoop")
    model.store(1, second, 0, 1)
    check(model.counter("protocol_errors") == 2, "later store of the new owner dropped")


# Error injection

@case
def injection_granularity():
    model = MirrorModel()
    index = allocate(model, 0, 0x300)
    arm_data(model, 1 << 63)
    model.store(0, index, 0, 0x10)
    arm_data(model, 0, 0b1)
    model.store(0, index, 1, 0x11)
    arm_data(model, 1, 0x80)
    model.store(0, index, 2, 0x12)
    arm_data(model, 0, 0x100)
    model.store(0, index, 3, 0x13)
    check(model.ring_read(0x18) == 0, "injection must disarm itself")
    hit, data, poison = model.snoop(0x300)
    check(data[:2] == [0x10, 0x11] and poison == [0, 0, 1, 0], "single flips corrected, double poisoned")
    check(data[3] == 0x13, "one mark copy must not poison")
    check(model.counter("data_corrected") == 2 and model.counter("data_uncorrectable") == 1, "data counters")

    index = allocate(model, 0, 0x301)
    arm_data(model, 0, 0x600)
    model.store(0, index, 0, 0x20)
    arm_data(model, 0, 0xF800)
    model.store(0, index, 1, 0x21)
    hit, data, poison = model.snoop(0x301)
    check(poison == [1, 0, 0, 0] and data[1] == 0x21, "mark majority, unused bits ignored")


@case
def injection_lowest_bank():
    model = MirrorModel()
    index = allocate(model, 0, 0x302)
    for dw in (3, 2, 1):
        model.store(0, index, dw, 0x50 + dw, hold=True)
    model.advance()
    arm_data(model, 0b11)
    model.drain()
    hit, data, poison = model.snoop(0x302)
    lowest = min((3, 2, 1), key=lambda dw: bank_of(0x302 & 63, dw))
    check(poison == [int(dw == lowest) for dw in range(4)], "lowest bank writing takes the injection")


@case
def tag_injection():
    model = MirrorModel()
    arm_tag(model, 1 << 27)
    allocate(model, 0, address(30, 1))
    model.snoop(address(30, 2))
    check(model.counter("tag_corrected") == 1, "check-bit flip in a tag is corrected")


# Combining buffer

@case
def full_buffer_group():
    model = MirrorModel(combine_depth=8)
    indexes = [allocate(model, 0, address(0, tag)) for tag in (1, 2, 3)]
    other = allocate(model, 1, address(1, 9))
    for index in indexes:
        model.store(0, index, 0, 0x1000 + index, hold=True)
    model.store(1, other, 0, 0x2222, hold=True)
    model.advance()
    check(len(model.ports[0].queue) == 1, "bank 0 group full, port 0 must wait")
    check(not model.ports[1].queue, "port 1 goes to another bank and is served")
    model.drain()
    for index, tag in zip(indexes, (1, 2, 3)):
        check(model.snoop(address(0, tag))[1][0] == 0x1000 + index, "waiting beat lost")
    check(model.snoop(address(1, 9))[1][0] == 0x2222, "other port's store lost")
    check(model.counters == [0] * 7, "nothing counted")


# Registers and resets

@case
def registers():
    for final, identity in ((False, 0x4D420001), (True, 0x4D420002)):
        model = MirrorModel(final=final)
        check(model.ring_read(0x00) == identity, "ID")
    model.ring_write(0x04, 0x12345)
    check(model.ring_read(0x04) == 0x2345, "SCRUB_INTERVAL is 16 bits")
    check(model.ring_read(0x1C) == 0 and model.ring_read(0x3C) == 0, "unmapped reads zero")
    model.counters[6] = 0xFFFF
    model.count("protocol_errors")
    check(model.ring_read(0x38) == 0xFFFF, "counter saturates")
    model.ring_write(0x38, 0)
    check(model.ring_read(0x38) == 0, "write clears")


@case
def ring_write_during_clk_reset():
    model = MirrorModel()
    arm_data(model, 1)
    model.assert_clk_reset()
    check(model.ring_read(0x18) == 0, "clk reset disarms")
    model.ring_write(0x04, 77)
    model.ring_write(0x18, 2)
    check(model.ring_read(0x04) == 77, "ring keeps serving frames")
    model.release_clk_reset()
    check(model.ring_read(0x04) == 77 and model.armed_tag and not model.armed_data, "settings applied after")


@case
def clk_reset_alone():
    model = MirrorModel()
    index = allocate(model, 0, 0x400)
    model.store(0, index, 0, 1, hold=True)
    model.ring_write(0x04, 9)
    model.count("protocol_errors")
    model.assert_clk_reset()
    check(model.ring_read(0x38) == 0, "counters read zero")
    model.release_clk_reset()
    check(model.snoop(0x400)[0] == 0, "every entry free")
    check(model.ring_read(0x04) == 9, "settings kept")
    check(not any(port.queue for port in model.ports), "ports emptied")


@case
def ring_reset_alone():
    model = MirrorModel()
    allocate(model, 0, 0x401)
    model.ring_write(0x04, 9)
    arm_data(model, 1)
    model.count("data_corrected")
    model.assert_ring_reset()
    check(model.ring_read(0x00) is None, "frames dropped during ring reset")
    model.release_ring_reset()
    check(model.ring_read(0x04) == 0 and model.ring_read(0x18) == 0, "settings back to reset")
    check(model.ring_read(0x20) == 1, "counters keep their value")
    check(model.snoop(0x401)[0] == 1, "entries kept")


@case
def both_resets():
    model = MirrorModel()
    allocate(model, 0, 0x402)
    model.ring_write(0x04, 9)
    model.assert_clk_reset()
    model.assert_ring_reset()
    model.release_ring_reset()
    model.release_clk_reset()
    check(model.ring_read(0x04) == 0 and model.counters == [0] * 7, "everything at reset values")
    check(model.snoop(0x402)[0] == 0, "every entry free")


def main():
    print("model: %d directed cases" % len(cases))
    for function in cases:
        try:
            function()
            print("  pass  %s" % function.__name__)
        except Exception as error:
            failures.append(function.__name__)
            print("  FAIL  %s: %s: %s" % (function.__name__, type(error).__name__, error))
    if failures:
        print("MODEL FAIL: %d of %d cases failed" % (len(failures), len(cases)))
        return 1
    print("MODEL PASS: %d cases" % len(cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
