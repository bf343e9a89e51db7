# Mirror buffer reference model

ALLOCATED = 0
CANCELLED = 1
CLEAN = 2

SETS = 64
WAYS = 4
ENTRIES = SETS * WAYS
COUNTER_MAX = 0xFFFF

COUNTER_NAMES = (
    "data_corrected",
    "data_uncorrectable",
    "tag_corrected",
    "tag_uncorrectable",
    "scrub_corrected",
    "scrub_uncorrectable",
    "protocol_errors",
)

REGISTER_RESET = {
    0x04: 0,
    0x08: 0,
    0x0C: 0,
    0x10: 0,
    0x14: 0,
}


class UnspecifiedOutcome(Exception):
    pass


def popcount(value):
    return bin(value).count("1")


def bank_of(set_number, dw):
    return dw ^ (set_number & 3) ^ ((set_number >> 2) & 3) ^ ((set_number >> 4) & 3)


class Beat:
    def __init__(self, port, alloc, dw, addr, index, data):
        self.port = port
        self.alloc = alloc
        self.dw = dw
        self.addr = addr
        self.index = index
        self.data = data


class Stored:
    def __init__(self, value, data_flip=0, check_flip=0, mark=0):
        self.value = value
        self.data_flip = data_flip
        self.check_flip = check_flip
        self.mark = mark

    def poisoned_mark(self):
        return popcount(self.mark & 7) >= 2

    def code_errors(self):
        errors = popcount(self.data_flip) + popcount(self.check_flip)
        if errors > 2:
            raise UnspecifiedOutcome("more than two flipped bits in one code word")
        return errors


class Way:
    def __init__(self):
        self.valid = False
        self.owner = 0
        self.tag = 0
        self.tag_flip = 0
        self.lost = False
        self.generation = 0

    def tag_errors(self):
        errors = popcount(self.tag_flip)
        if errors > 2:
            raise UnspecifiedOutcome("more than two flipped bits in one tag way")
        return errors


class Port:
    def __init__(self):
        self.queue = []
        self.open_index = None
        self.open_generation = None
        self.discard = 0


class ScrubRead:
    def __init__(self, index):
        self.index = index
        self.doublewords = {}
        self.tags = {}


class MirrorModel:
    def __init__(self, final=False, combine_depth=16):
        self.final = final
        self.group_size = combine_depth // 4
        self.registers = dict(REGISTER_RESET)
        self.clk_in_reset = False
        self.ring_in_reset = False
        self.deferred_arms = 0
        self.reset_clk_domain()

    # Clock domain state

    def reset_clk_domain(self):
        self.ways = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.sram = [[None] * 4 for _ in range(ENTRIES)]
        self.generation = [[0] * 4 for _ in range(ENTRIES)]
        self.ports = [Port() for _ in range(4)]
        self.buffer = []
        self.responses = [[] for _ in range(4)]
        self.counters = [0] * 7
        self.age = [0] * SETS
        self.clean_way = [None] * SETS
        self.scrub_pointer = 0
        self.armed_data = False
        self.armed_tag = False

    def count(self, name, amount=1):
        k = COUNTER_NAMES.index(name)
        self.counters[k] = min(COUNTER_MAX, self.counters[k] + amount)

    def counter(self, name):
        return self.counters[COUNTER_NAMES.index(name)]

    def way_of(self, index):
        return self.ways[index >> 2][index & 3]

    # Update ports

    def update(self, port, alloc, dw, data, addr=0, index=0, hold=False):
        if self.clk_in_reset:
            raise UnspecifiedOutcome("no port accepts a transfer during reset")
        state = self.ports[port]

        # Discard the late beats of a cancelled allocation
        if alloc and dw != 0 and state.discard:
            state.discard -= 1
            return
        state.discard = 0

        state.queue.append(Beat(port, alloc, dw, addr, index, data))
        if not hold:
            self.advance()
            self.drain()

    def allocate(self, port, addr, line, hold=False):
        for dw, data in enumerate(line):
            self.update(port, True, dw, data, addr=addr, hold=True)
        if not hold:
            self.advance()
            self.drain()

    def store(self, port, index, dw, data, hold=False):
        self.update(port, False, dw, data, index=index, hold=hold)

    def advance(self):
        progress = True
        while progress:
            progress = False
            for number, port in enumerate(self.ports):
                if port.queue and self.serve(number, port):
                    progress = True

    def serve(self, number, port):
        beat = port.queue[0]

        if beat.alloc and beat.dw == 0:
            return self.serve_first_beat(number, port, beat)

        if beat.alloc:
            index = port.open_index
            owned = index is not None and self.way_of(index).generation == port.open_generation
        else:
            index = beat.index
            owned = True
        way = self.way_of(index) if index is not None else None
        if way is None or not owned or not way.valid or way.owner != number:
            port.queue.pop(0)
            self.count("protocol_errors")
            return True

        if not self.enter_buffer(index, beat.dw, beat.data, beat.alloc):
            return False
        port.queue.pop(0)
        if not beat.alloc:
            self.touch(index >> 2, index & 3)
        return True

    def serve_first_beat(self, number, port, beat):
        set_number = beat.addr & (SETS - 1)
        ways = self.ways[set_number]
        free = [w for w in range(WAYS) if not ways[w].valid]
        if not free and all(way.lost for way in ways):
            self.cancel_lost_set(number, port)
            return True
        if not free:
            self.request_clean(set_number)
            return False

        bank = bank_of(set_number, 0)
        if self.group_full(bank):
            return False

        way_number = free[0]
        way = ways[way_number]
        way.valid = True
        way.owner = number
        way.lost = False
        way.generation += 1
        way.tag = beat.addr >> 6
        way.tag_flip = self.take_tag_injection()
        index = set_number * 4 + way_number
        self.sram[index] = [None] * 4
        port.open_index = index
        port.open_generation = way.generation
        self.responses[number].append((ALLOCATED, index))
        self.touch(set_number, way_number)
        self.enter_buffer(index, 0, beat.data, True)
        port.queue.pop(0)
        return True

    def cancel_lost_set(self, number, port):
        # No release can free a lost way, so the allocation is cancelled without a count
        end = 1
        while end < len(port.queue) and port.queue[end].alloc and port.queue[end].dw != 0:
            end += 1
        tail_beats = end - 1
        at_tail = end == len(port.queue)
        del port.queue[0:end]
        port.discard = 3 - tail_beats if at_tail else 0
        self.responses[number].append((CANCELLED, None))

    # Combining buffer and drain

    def group_full(self, bank):
        return sum(1 for entry in self.buffer if entry["bank"] == bank) >= self.group_size

    def enter_buffer(self, index, dw, data, alloc):
        for entry in self.buffer:
            if entry["index"] == index and entry["dw"] == dw:
                entry["data"] = data
                entry["alloc"] = entry["alloc"] or alloc
                self.generation[index][dw] += 1
                return True

        bank = bank_of(index >> 2, dw)
        if self.group_full(bank):
            return False
        self.buffer.append({"index": index, "dw": dw, "data": data, "alloc": alloc, "bank": bank})
        self.generation[index][dw] += 1
        return True

    def drain(self):
        self.advance()
        while self.buffer:

            # Write the oldest entry of every bank, lowest bank first
            oldest = {}
            for entry in self.buffer:
                oldest.setdefault(entry["bank"], entry)
            for bank in sorted(oldest):
                entry = oldest[bank]
                self.buffer.remove(entry)
                self.write_sram(entry["index"], entry["dw"], entry["data"])

            self.advance()

    def write_sram(self, index, dw, value, mark=0, data_flip=0, check_flip=0):
        stored = Stored(value, data_flip, check_flip, mark)
        if self.armed_data:
            data_mask = (self.registers[0x0C] << 32) | self.registers[0x08]
            check_mask = self.registers[0x10] & 0xFFFF
            stored.data_flip ^= data_mask
            stored.check_flip ^= check_mask & 0xFF
            stored.mark ^= (check_mask >> 8) & 7
            self.armed_data = False
        self.sram[index][dw] = stored

    def take_tag_injection(self):
        if not self.armed_tag:
            return 0
        self.armed_tag = False
        return self.registers[0x14] & 0xFFFFFFFF

    # Final revision

    def touch(self, set_number, way_number):
        age = self.age[set_number]
        if way_number < 2:
            age |= 1
            age = (age | 2) if way_number == 0 else (age & ~2)
        else:
            age &= ~1
            age = (age | 4) if way_number == 2 else (age & ~4)
        self.age[set_number] = age & 7

    def oldest_way(self, set_number):
        age = self.age[set_number]
        ways = self.ways[set_number]
        pair = 2 if age & 1 else 0
        for first_pair in (pair, 2 - pair):
            bit = 2 if first_pair == 0 else 4
            first = first_pair + (1 if age & bit else 0)
            for way_number in (first, first ^ 1):
                if not ways[way_number].lost:
                    return way_number
        return None

    def request_clean(self, set_number):
        if not self.final or self.clean_way[set_number] is not None:
            return
        way_number = self.oldest_way(set_number)
        if way_number is None:
            return
        self.clean_way[set_number] = way_number
        owner = self.ways[set_number][way_number].owner
        self.responses[owner].append((CLEAN, set_number * 4 + way_number))

    def end_clean(self, set_number, way_number):
        if self.clean_way[set_number] == way_number:
            self.clean_way[set_number] = None

    def mark_lost(self, set_number, way_number):
        self.ways[set_number][way_number].lost = True
        self.count("tag_uncorrectable")
        self.end_clean(set_number, way_number)

    def release(self, index):
        set_number = index >> 2
        way = self.way_of(index)
        way.valid = False
        self.end_clean(set_number, index & 3)

    # Snoop channel

    def queued_for(self, index):
        port = self.ports[self.way_of(index).owner]
        open_here = port.open_index == index
        for beat in port.queue:
            if beat.alloc and beat.dw == 0:
                open_here = False
            elif beat.alloc and open_here:
                yield beat
            elif not beat.alloc and beat.index == index:
                yield beat

    def held_updates(self, index):
        held = {}
        for entry in self.buffer:
            if entry["index"] == index:
                held[entry["dw"]] = entry["data"]
        for beat in self.queued_for(index):
            held[beat.dw] = beat.data
        return held

    def consume(self, index):
        self.buffer = [entry for entry in self.buffer if entry["index"] != index]
        port = self.ports[self.way_of(index).owner]
        taken = [id(beat) for beat in self.queued_for(index)]
        port.queue = [beat for beat in port.queue if id(beat) not in taken]

    def snoop(self, addr):
        if self.clk_in_reset:
            raise UnspecifiedOutcome("no port accepts a transfer during reset")
        set_number = addr & (SETS - 1)
        tag = addr >> 6
        ways = self.ways[set_number]

        # Lookup over ways valid at the start
        matches = []
        for way_number, way in enumerate(ways):
            if not way.valid or way.lost:
                continue
            errors = way.tag_errors()
            if errors == 2:
                self.mark_lost(set_number, way_number)
                continue
            if errors == 1:
                self.count("tag_corrected")
            if way.tag == tag:
                matches.append(way_number)

        poison_all = (1, [0] * 4, [1] * 4)

        if len(matches) > 1:
            for way_number in matches:
                index = set_number * 4 + way_number
                self.consume(index)
                self.release(index)
            self.count("protocol_errors")
            self.advance()
            return poison_all

        if not matches:
            cancelled = self.cancel_waiting(addr)
            self.advance()
            if cancelled or any(way.lost for way in ways):
                return poison_all
            return (0, [0] * 4, [0] * 4)

        index = set_number * 4 + matches[0]
        held = self.held_updates(index)
        data = [0] * 4
        poison = [0] * 4
        for dw in range(4):
            if dw in held:
                data[dw] = held[dw]
                continue
            stored = self.sram[index][dw]
            if stored is None:
                poison[dw] = 1
                continue
            if stored.poisoned_mark() or stored.code_errors() == 2:
                poison[dw] = 1
                self.count("data_uncorrectable")
                continue
            if stored.code_errors() == 1:
                self.count("data_corrected")
            data[dw] = stored.value
        self.consume(index)
        self.release(index)
        self.advance()
        return (1, data, poison)

    def cancel_waiting(self, addr):
        cancelled = 0
        for number, port in enumerate(self.ports):
            for position, beat in enumerate(port.queue):
                if not (beat.alloc and beat.dw == 0 and beat.addr == addr):
                    continue

                # Remove the beat and the rest of its allocation
                end = position + 1
                while end < len(port.queue) and port.queue[end].alloc and port.queue[end].dw != 0:
                    end += 1
                tail_beats = end - position - 1
                at_tail = end == len(port.queue)
                del port.queue[position:end]
                port.discard = 3 - tail_beats if at_tail else 0

                self.responses[number].append((CANCELLED, None))
                self.count("protocol_errors")
                cancelled += 1
                break
        return cancelled

    # Scrubber

    def scrub_candidates(self):
        for step in range(ENTRIES):
            index = (self.scrub_pointer + step) % ENTRIES
            way = self.way_of(index)
            if way.valid and not way.lost:
                return index
        return None

    def allocation_undrained(self, index):
        if any(stored is None for stored in self.sram[index]):
            return True
        if any(entry["index"] == index and entry["alloc"] for entry in self.buffer):
            return True
        for port in self.ports:
            if port.open_index == index and any(beat.alloc and beat.dw != 0 for beat in port.queue):
                return True
        return False

    def scrub_read(self):
        if self.registers[0x04] == 0:
            return None
        index = self.scrub_candidates()
        if index is None:
            return None
        self.scrub_pointer = (index + 1) % ENTRIES
        read = ScrubRead(index)
        set_number = index >> 2

        # Check the set's tags
        for way_number, way in enumerate(self.ways[set_number]):
            if not way.valid or way.lost:
                continue
            errors = way.tag_errors()
            if errors == 2:
                self.mark_lost(set_number, way_number)
            elif errors == 1:
                self.count("scrub_corrected")
                read.tags[way_number] = way.generation

        # Check the entry's doublewords
        if self.way_of(index).lost or self.allocation_undrained(index):
            return read
        buffered = {entry["dw"] for entry in self.buffer if entry["index"] == index}
        for dw in range(4):
            if dw in buffered:
                continue
            stored = self.sram[index][dw]
            if stored.poisoned_mark():
                continue
            errors = stored.code_errors()
            if errors == 2:
                self.count("scrub_uncorrectable")
                read.doublewords[dw] = ("poison", self.generation[index][dw], stored)
            elif errors == 1 or stored.mark != 0:
                self.count("scrub_corrected")
                read.doublewords[dw] = ("correct", self.generation[index][dw], stored)
        return read

    def scrub_write(self, read):
        if read is None:
            return
        index = read.index
        set_number = index >> 2
        for way_number, generation in read.tags.items():
            way = self.ways[set_number][way_number]
            if way.generation == generation and way.valid:
                way.tag_flip = self.take_tag_injection()

        buffered = {entry["dw"] for entry in self.buffer if entry["index"] == index}
        for dw, (kind, generation, stored) in read.doublewords.items():
            if dw in buffered or self.generation[index][dw] != generation:
                continue
            if kind == "correct":
                self.write_sram(index, dw, stored.value)
            else:
                self.write_sram(index, dw, stored.value, mark=7,
                                data_flip=stored.data_flip, check_flip=stored.check_flip)

    def scrub(self, reads=1):
        for _ in range(reads):
            self.scrub_write(self.scrub_read())

    # Register ring

    def ring_write(self, address, value):
        if self.ring_in_reset:
            return
        value &= 0xFFFFFFFF
        if address in (0x04, 0x10):
            self.registers[address] = value & 0xFFFF
        elif address in (0x08, 0x0C, 0x14):
            self.registers[address] = value
        elif address == 0x18:
            if self.clk_in_reset:
                self.deferred_arms |= value & 3
            else:
                self.armed_data = self.armed_data or bool(value & 1)
                self.armed_tag = self.armed_tag or bool(value & 2)
        elif 0x20 <= address <= 0x38 and address % 4 == 0:
            self.counters[(address - 0x20) // 4] = 0

    def ring_read(self, address):
        if self.ring_in_reset:
            return None
        if address == 0x00:
            return 0x4D420002 if self.final else 0x4D420001
        if address in self.registers:
            return self.registers[address]
        if address == 0x18:
            return int(self.armed_data) | (int(self.armed_tag) << 1) | self.deferred_arms
        if 0x20 <= address <= 0x38 and address % 4 == 0:
            return 0 if self.clk_in_reset else self.counters[(address - 0x20) // 4]
        return 0

    # Resets

    def assert_clk_reset(self):
        self.clk_in_reset = True
        self.reset_clk_domain()

    def release_clk_reset(self):
        self.clk_in_reset = False
        self.armed_data = bool(self.deferred_arms & 1)
        self.armed_tag = bool(self.deferred_arms & 2)
        self.deferred_arms = 0

    def assert_ring_reset(self):
        self.ring_in_reset = True
        self.registers = dict(REGISTER_RESET)
        self.armed_data = False
        self.armed_tag = False
        self.deferred_arms = 0

    def release_ring_reset(self):
        self.ring_in_reset = False
