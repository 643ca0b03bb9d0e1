#!/usr/bin/env python3
# ============================================================================
# ctm_model.py    Reference model of the corner-turn address sequence
# ============================================================================

import argparse
import random
import sys
import time

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

PAGE_SIZES = (256, 512, 1024, 2048)
BANKS = 4
COLUMNS = 1024
LINES_PER_BLOCK = 256
WORDS_PER_GROUP = 4
TILE_WORDS = 1024
TILE_SAMPLES = 2048
BURST = 4
FIFO_SAMPLES = 4096

CYCLES_PER_SAMPLE = 2
CYCLES_PER_WORD = 2 * CYCLES_PER_SAMPLE

# Default SDRAM timing of the working copies, in sys_clk cycles
T_RP = 2
T_RFC = 7
CAS_LATENCY = 3
REFRESH_INTERVAL = 780

# A tile's 1,024 read beats share the bus with the writes (0.25 word per
# cycle), so they are taken at 0.75 word per cycle, plus a fixed latency
# from enqueue to the egress buffer write.
READ_CYCLES_PER_TILE = 1366
READ_LATENCY = 16

LAYOUT_R = 0
LAYOUT_A = 1

# DFI read return
TAG_DEPTH = 16
READ_SPACING = 4
READ_RETURN_BOUND = 60


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

COUNTER_BITS = 16

# Byte address: name, access, reset value
REGISTERS = {
    0x00: ("ID",                "RO", 0x43544D01),
    0x04: ("CTRL",              "WO", 0x00000000),
    0x08: ("STATUS",            "RO", 0x00000010),
    0x0C: ("MODE",              "RW", 0x00000000),
    0x10: ("GEOMETRY",          "RW", 0x00000003),
    0x14: ("TIMING0",           "RW", 0x07050202),
    0x18: ("TIMING1",           "RW", 0x03070202),
    0x1C: ("REFRESH",           "RW", 780),
    0x20: ("INIT_WAIT",         "RW", 20000),
    0x24: ("ECC_CORRECTED",     "RO", 0),
    0x28: ("ECC_UNCORRECTABLE", "RO", 0),
    0x2C: ("SAMPLES_DROPPED",   "RO", 0),
    0x30: ("LINES_DAMAGED",     "RO", 0),
    0x34: ("LINES_CUT",         "RO", 0),
    0x38: ("FRAMES",            "RO", 0),
    0x3C: ("APERTURES_IN",      "RO", 0),
    0x40: ("APERTURES_OUT",     "RO", 0),
    0x44: ("STRAY_BEATS",       "RO", 0),
}


def register_reset_read(address):
    """AXI read after all three resets. CTRL and unmapped addresses read 0."""
    if address % 4 or address not in REGISTERS:
        return 0
    name, access, value = REGISTERS[address]
    return 0 if access == "WO" else value


# ----------------------------------------------------------------------------
# Address map
# ----------------------------------------------------------------------------

def page_size(page_code):
    return 256 << page_code


def rows_per_page(n):
    return n * n // 4096


def address_r(page, line, word, n):
    group = word >> 2
    block = line >> 8
    bank = (group + block) % BANKS
    row = page * rows_per_page(n) + block * (n // 16) + (group >> 2)
    column = 4 * (line % LINES_PER_BLOCK) + (word % WORDS_PER_GROUP)
    return bank, row, column


def address(layout, page, line, word, n, fault=None):
    if layout == LAYOUT_R or fault == "layout":
        return address_r(page, line, word, n)
    return address_r(page, word, line, n)


def location(bank, row, column):
    return (row * BANKS + bank) * COLUMNS + column


# ----------------------------------------------------------------------------
# Page sequence
# ----------------------------------------------------------------------------

def page_of(h):
    return h % 2


def layout_of(h):
    # Each page alternates R, A, R, ... from the first half aperture after
    # reset or drain.
    return (h // 2) % 2


# ----------------------------------------------------------------------------
# Output order, for the testbench
# ----------------------------------------------------------------------------

def output_order(n, valid_lines=None):
    """Line and bin of every output sample of one half aperture, in order.

    Lines at or beyond valid_lines come out as zero samples; the third array
    is 1 where the sample is real data.
    """
    groups = n // WORDS_PER_GROUP
    blocks = n // LINES_PER_BLOCK
    group = np.arange(groups).repeat(blocks * LINES_PER_BLOCK * 8)
    block = np.tile(np.arange(blocks).repeat(LINES_PER_BLOCK * 8), groups)
    line_in_block = np.tile(np.arange(LINES_PER_BLOCK).repeat(8), groups * blocks)
    offset = np.tile(np.arange(8), groups * blocks * LINES_PER_BLOCK)
    line = block * LINES_PER_BLOCK + line_in_block
    sample_bin = 8 * group + offset
    if valid_lines is None:
        valid_lines = n
    real = (line < valid_lines).astype(np.int8)
    return line, sample_bin, real


# ----------------------------------------------------------------------------
# Write and read sequences of one half aperture
# ----------------------------------------------------------------------------

def write_sequence(layout, page, n, fault=None):
    """SDRAM location of every word in ingest order (line-major)."""
    line = np.arange(n).repeat(n)
    word = np.tile(np.arange(n), n)
    bank, row, column = address(layout, page, line, word, n, fault)
    return line, word, bank, row, column


def read_sequence(layout, page, n):
    """Every read beat in enqueue order, with its egress tile and buffer address.

    Built from the read side's own description (whole rows in layout R, 64
    rows of four bursts in layout A), not from the write formula.
    """
    groups = n // WORDS_PER_GROUP
    blocks = n // LINES_PER_BLOCK
    tiles = groups * blocks
    tile = np.arange(tiles).repeat(TILE_WORDS)
    group = tile // blocks
    block = tile % blocks
    index = np.tile(np.arange(TILE_WORDS), tiles)

    if layout == LAYOUT_R:
        bank = (group + block) % BANKS
        row = page * rows_per_page(n) + block * (n // 16) + (group >> 2)
        column = index
        buffer_address = index
    else:
        # index = 16 * row_in_tile + 4 * burst + beat
        row_in_tile = index // 16
        burst = (index // 4) % 4
        beat = index % 4
        word = 4 * group + burst
        tile_a = 64 * block + row_in_tile
        block_a = word >> 8
        bank = (tile_a + block_a) % BANKS
        row = page * rows_per_page(n) + block_a * (n // 16) + (tile_a >> 2)
        column = 4 * (word % LINES_PER_BLOCK) + beat
        buffer_address = 16 * row_in_tile + burst + 4 * beat

    return tile, bank, row, column, buffer_address


def read_commands(layout, page, n):
    """Bank and row of every read burst in enqueue order."""
    tile, bank, row, column, buffer_address = read_sequence(layout, page, n)
    return bank[::BURST], row[::BURST]


# ----------------------------------------------------------------------------
# DFI read return
# ----------------------------------------------------------------------------

def read_tag(zero_mask, stride4, tile, base):
    return (zero_mask << 12) | (stride4 << 11) | (tile << 10) | base


class ReadPath:
    """Tag FIFO and beat matching of the read data, one step per sys_clk cycle.

    A READ is outstanding from its own cycle until its fourth beat is taken.
    A beat with none outstanding is dropped and counted as stray. With
    fault="stray" every beat is taken against the FIFO's read slot, stale or
    not, and the checks must fail.
    """

    def __init__(self, fault=None):
        self.fault = fault
        self.reset()

    def reset(self):
        self.memory = [0] * TAG_DEPTH
        self.write_pointer = 0
        self.read_pointer = 0
        self.count = 0
        self.beat = 0
        self.ecc_corrected = 0
        self.ecc_uncorrectable = 0
        self.stray_beats = 0

    def state(self):
        return (tuple(self.memory), self.write_pointer, self.read_pointer, self.count, self.beat)

    def step(self, tag=None, beat=None):
        """tag: a READ on the command pins. beat: (data, error) on the read pins.

        Returns (tile, address, data) of a buffer write, or None.
        """
        if tag is not None:
            if self.count == TAG_DEPTH:
                raise AssertionError("tag FIFO overflow")
            self.memory[self.write_pointer] = tag
            self.write_pointer = (self.write_pointer + 1) % TAG_DEPTH
            self.count += 1
        if beat is None:
            return None

        if self.count == 0 and self.fault != "stray":
            self.stray_beats = (self.stray_beats + 1) % (1 << COUNTER_BITS)
            return None

        data, error = beat
        tag = self.memory[self.read_pointer]
        zero = (tag >> (12 + self.beat)) & 1
        stride = 4 if (tag >> 11) & 1 else 1
        tile = (tag >> 10) & 1
        address = ((tag & 0x3FF) + stride * self.beat) % TILE_WORDS
        if not zero and error == "single":
            self.ecc_corrected = (self.ecc_corrected + 1) % (1 << COUNTER_BITS)
        if not zero and error == "double":
            self.ecc_uncorrectable = (self.ecc_uncorrectable + 1) % (1 << COUNTER_BITS)

        self.beat = (self.beat + 1) % BURST
        if self.beat == 0:
            self.read_pointer = (self.read_pointer + 1) % TAG_DEPTH
            self.count = (self.count - 1) % (2 * TAG_DEPTH)
        return tile, address, 0 if zero else data


def check_read_return(layout, seed, fault=None):
    """One tile of N = 256 through the read path with stray beats.

    READs go out READ_SPACING cycles apart in runs of up to 16, and the PHY
    returns each READ's beats in order within READ_RETURN_BOUND cycles, with
    gaps. Stray beats are sent in idle gaps between bursts, carrying ECC
    errors, and after a reset that lands with beats in flight. Every word of
    the tile must be written once, to its own address, and no stray beat may
    change the tag FIFO or an ECC counter.
    """
    generator = random.Random(seed)
    n = 256
    tile, bank, row, column, buffer_address = read_sequence(layout, 0, n)
    addresses = buffer_address[:TILE_WORDS]
    bursts = [addresses[i:i + BURST] for i in range(0, TILE_WORDS, BURST)]

    path = ReadPath(fault)
    buffer = {}
    strays_sent = 0
    corrected_sent = 0

    def send_stray(error):
        nonlocal strays_sent
        before = path.state()
        path.step(beat=(0xDEAD, error))
        strays_sent += 1
        if path.state() != before and fault is None:
            raise AssertionError(f"layout {'RA'[layout]}: a stray beat changed the tag FIFO")

    # Beats in flight across a reset, then strays in the first cycles after it
    for index in range(3):
        path.step(tag=read_tag(0, layout, 0, int(bursts[index][0])))
    path.step(beat=(0xBAD, None))
    path.reset()
    for index in range(5):
        send_stray("single")

    burst_index = 0
    cycle = 0
    while burst_index < len(bursts):
        group = bursts[burst_index:burst_index + generator.randint(1, TAG_DEPTH)]
        issue = {cycle + READ_SPACING * k: k for k in range(len(group))}
        returns = {}
        last = cycle
        for k in range(len(group)):
            start = max(cycle + READ_SPACING * k + CAS_LATENCY, last + 1)
            finish = cycle + READ_SPACING * k + READ_RETURN_BOUND
            times = sorted(generator.sample(range(start, finish + 1), BURST))
            for beat, when in enumerate(times):
                word = burst_index + k
                error = "single" if generator.random() < 0.05 else None
                corrected_sent += error == "single"
                returns[when] = (word * BURST + beat, error)
            last = times[-1]
        for now in range(cycle, last + 1):
            tag = None
            if now in issue:
                first = group[issue[now]]
                base = int(first[0])
                tag = read_tag(0, layout, 0, base)
            write = path.step(tag=tag, beat=returns.get(now))
            if write is not None:
                written_tile, address, data = write
                if address in buffer:
                    raise AssertionError(f"layout {'RA'[layout]}: buffer word {address} written twice")
                buffer[address] = data
        burst_index += len(group)
        cycle = last + 1

        # Idle gap with no READ outstanding
        for index in range(generator.randint(0, 3)):
            send_stray(generator.choice(("single", "double", None)))

    expected = {int(addresses[i]): i for i in range(TILE_WORDS)}
    wrong = [address for address, data in expected.items() if buffer.get(address) != data]
    if wrong:
        raise AssertionError(f"layout {'RA'[layout]}: {len(wrong)} buffer words wrong, "
                             f"first at address {wrong[0]}")
    if path.count != 0 or path.beat != 0:
        raise AssertionError(f"layout {'RA'[layout]}: tag FIFO holds {path.count} tags at the end")
    if path.stray_beats != strays_sent:
        raise AssertionError(f"layout {'RA'[layout]}: STRAY_BEATS {path.stray_beats}, "
                             f"{strays_sent} stray beats sent")
    if path.ecc_corrected != corrected_sent or path.ecc_uncorrectable != 0:
        raise AssertionError(f"layout {'RA'[layout]}: ECC counters {path.ecc_corrected} and "
                             f"{path.ecc_uncorrectable}, expected {corrected_sent} and 0")
    return strays_sent, corrected_sent


# ----------------------------------------------------------------------------
# Timing of the two streams
# ----------------------------------------------------------------------------

def write_times(arrival, ready):
    """Enqueue cycles of writes, one per cycle at most, in arrival order."""
    start = np.maximum(arrival, ready)
    index = np.arange(len(start), dtype=np.int64)
    return index + np.maximum.accumulate(start - index)


def fifo_peak(arrival, written):
    """Largest ingest FIFO occupancy in samples, seen at each arrival."""
    done = np.searchsorted(written, arrival, side="left")
    held = np.arange(1, len(arrival) + 1) - done
    return 2 * int(held.max())


class Egress:
    """Tile reservation and paced streaming over a run of half apertures."""

    def __init__(self, cycles_per_sample):
        self.cycles_per_sample = cycles_per_sample
        self.free = [0, 0]
        self.last_reserve = -TILE_WORDS
        self.last_end = 0

    def read_half_aperture(self, tiles, start):
        reserve = np.zeros(tiles, dtype=np.int64)
        end = np.zeros(tiles, dtype=np.int64)
        for tile in range(tiles):
            slot = tile % 2
            when = max(start, self.free[slot], self.last_reserve + TILE_WORDS // BURST)
            full = when + READ_CYCLES_PER_TILE + READ_LATENCY
            out = max(full, self.last_end)
            finish = out + TILE_SAMPLES * self.cycles_per_sample
            reserve[tile] = when
            end[tile] = finish
            self.free[slot] = finish
            self.last_reserve = when
            self.last_end = finish
        return reserve, end


def run_sequence(n, half_apertures, stall=None, fault=None, check_data=True):
    """Ingest at one sample every two cycles, egress paced at the same rate.

    stall: (h, cycles) delays the start of the egress reads of half aperture h.
    Returns a dictionary of results and raises AssertionError on a failed check.
    """
    words = n * n
    groups = n // WORDS_PER_GROUP
    blocks = n // LINES_PER_BLOCK
    tiles = groups * blocks
    memory = np.full(2 * words, -1, dtype=np.int64)

    expected_line, expected_bin, unused = output_order(n)
    expected_word = expected_bin[::2] // 2
    expected_line = expected_line[::2]

    group_done = {}
    read_time = {}
    reserve_start = {}
    first_write = {}
    last_write = {}
    egress = Egress(CYCLES_PER_SAMPLE)
    peak = 0
    min_lead_groups = None
    min_lead_cycles = None
    write_line = np.arange(n).repeat(n)

    def check_reads(h):
        layout = layout_of(h)
        page = page_of(h)
        tile, bank, row, column, buffer_address = read_sequence(layout, page, n)
        got = memory[location(bank, row, column)]
        stream = np.empty(words, dtype=np.int64)
        stream[tile * TILE_WORDS + buffer_address] = got
        want = h * words + expected_line * n + expected_word
        bad = np.nonzero(stream != want)[0]
        if len(bad):
            position = int(bad[0])
            raise AssertionError(
                f"N={n} h={h}: output word {position} is tag {int(stream[position])}, "
                f"expected line {int(expected_line[position])} word {int(expected_word[position])}")

    for h in range(half_apertures):
        layout = layout_of(h)
        page = page_of(h)
        line, word, bank, row, column = write_sequence(layout, page, n, fault)
        where = location(bank, row, column)

        # Arrival of each word at the write enqueue, one word per 4 cycles
        arrival = (h * words + np.arange(words, dtype=np.int64)) * CYCLES_PER_WORD

        # Interlock against the reads of h-2 in the same page
        if h >= 2:
            needed = write_line // WORDS_PER_GROUP
            if fault == "interlock":
                needed = np.maximum(needed - 1, 0)
            ready = group_done[h - 2][needed] + 1
        else:
            ready = np.zeros(words, dtype=np.int64)
        written = write_times(arrival, ready)
        peak = max(peak, fifo_peak(arrival, written))
        first_write[h] = int(written[0])
        last_write[h] = int(written[-1])

        # Ownership: every location of h-2 read before this rewrite
        if h >= 2:
            if check_data:
                check_reads(h - 2)
            previous = np.full(2 * words, -1, dtype=np.int64)
            previous[read_time[h - 2][0]] = read_time[h - 2][1]
            before = previous[where]
            early = np.nonzero(written <= before)[0]
            if len(early):
                k = int(early[0])
                raise AssertionError(
                    f"N={n} h={h}: line {int(line[k])} word {int(word[k])} written at cycle "
                    f"{int(written[k])}, before its read at cycle {int(before[k])}")
            lead_cycles = int((written - before).min())
            first_of_line = written[::n]
            done_groups = np.searchsorted(group_done[h - 2], first_of_line, side="left")
            lead_groups = int((done_groups - np.arange(n) // WORDS_PER_GROUP).min())
            min_lead_cycles = lead_cycles if min_lead_cycles is None else min(min_lead_cycles, lead_cycles)
            min_lead_groups = lead_groups if min_lead_groups is None else min(min_lead_groups, lead_groups)

        memory[where] = h * words + line * n + word

        # Egress reads of h start once its last write has been enqueued
        start = last_write[h] + 1
        if stall is not None and stall[0] == h:
            start += stall[1]
        reserve, end = egress.read_half_aperture(tiles, start)
        reserve_start[h] = int(reserve[0])
        tile_index = np.arange(tiles).repeat(TILE_WORDS // BURST)
        burst_time = reserve[tile_index] + np.tile(np.arange(TILE_WORDS // BURST), tiles)
        group_done[h] = burst_time.reshape(groups, -1).max(axis=1)
        tile, rbank, rrow, rcolumn, buffer_address = read_sequence(layout, page, n)
        read_time[h] = (location(rbank, rrow, rcolumn), burst_time.repeat(BURST))

    if check_data:
        for h in range(max(0, half_apertures - 2), half_apertures):
            check_reads(h)

    return {
        "fifo_peak": peak,
        "min_lead_groups": min_lead_groups,
        "min_lead_cycles": min_lead_cycles,
        "reserve_start": reserve_start,
        "first_write": first_write,
        "group_done": group_done,
    }


def required_lead(n, fault=None):
    """Smallest lead of the egress over the ingest of a page rewrite.

    The lead is measured from the egress reserving its first tile of h to the
    first sample of h+2 at the ingest. The egress may be late by the smallest
    slack over the lines of h+2 before the FIFO overflows, slack being the
    FIFO's 4,096 samples of arrivals less the wait for the line's word group.
    """
    result = run_sequence(n, 3, fault=fault, check_data=False)
    words = n * n
    arrival = 2 * words * CYCLES_PER_WORD + np.arange(0, words, 4 * n, dtype=np.int64) * CYCLES_PER_WORD
    ready = result["group_done"][0] + 1
    slack = int((arrival + FIFO_SAMPLES * CYCLES_PER_SAMPLE - 1 - ready).min())
    lead = int(arrival[0] - result["reserve_start"][0])
    return lead, slack, lead - slack


# ----------------------------------------------------------------------------
# SDRAM bus use per pass
# ----------------------------------------------------------------------------

def row_changes(bank, row):
    """Activations of an open-page controller that keeps every bank's row open."""
    order = np.argsort(bank, kind="stable")
    sorted_bank = bank[order]
    sorted_row = row[order]
    change = np.ones(len(order), dtype=bool)
    change[1:] = (sorted_bank[1:] != sorted_bank[:-1]) | (sorted_row[1:] != sorted_row[:-1])
    return int(change.sum())


def bus_use(n, write_layout, read_layout):
    words = n * n
    line, word, write_bank, write_row, column = write_sequence(write_layout, 1, n)
    read_bank, read_row = read_commands(read_layout, 0, n)
    reads = len(read_bank)

    write_acts = row_changes(write_bank, write_row)
    read_acts = row_changes(read_bank, read_row)

    # No reordering: four writes, then one read burst, as the two streams arrive
    write_slot = np.arange(words, dtype=np.int64) * 4
    read_slot = np.arange(reads, dtype=np.int64) * 16 + 2
    merged_bank = np.concatenate([write_bank, read_bank])
    merged_row = np.concatenate([write_row, read_row])
    merged_kind = np.concatenate([np.zeros(words, np.int8), np.ones(reads, np.int8)])
    order = np.argsort(np.concatenate([write_slot, read_slot]), kind="stable")
    merged_acts = row_changes(merged_bank[order], merged_row[order])
    kind = merged_kind[order]
    turnarounds = int(((kind[1:] == 0) & (kind[:-1] == 1)).sum())

    cycles = words * CYCLES_PER_WORD
    refreshes = cycles // REFRESH_INTERVAL
    data = 2 * words
    refresh_idle = refreshes * (T_RP + T_RFC + 1)

    def load(acts):
        slots = words + reads + 2 * acts + 2 * refreshes
        return slots / cycles

    return {
        "cycles": cycles,
        "write_acts": write_acts,
        "read_acts": read_acts,
        "merged_acts": merged_acts,
        "write_commands": words,
        "read_commands": reads,
        "refreshes": refreshes,
        "data_cycles": data,
        "turnarounds": turnarounds,
        "command_load_sorted": load(write_acts + read_acts),
        "command_load_merged": load(merged_acts),
        "data_load": (data + turnarounds + refresh_idle) / cycles,
    }


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Corner-turn address sequence model")
    parser.add_argument("--sizes", type=int, nargs="*", default=list(PAGE_SIZES))
    parser.add_argument("--half-apertures", type=int, default=8)
    parser.add_argument("--fault", choices=["layout", "interlock", "stray"], default=None,
                        help="run with a wrong layout A formula, an interlock one word "
                             "group short, or stray read beats taken as data; the checks "
                             "must fail")
    parser.add_argument("--order", type=int, metavar="N", default=None,
                        help="print the output order of one half aperture of page size N")
    parser.add_argument("--valid-lines", type=int, default=None)
    args = parser.parse_args()

    if args.order is not None:
        line, sample_bin, real = output_order(args.order, args.valid_lines)
        for index in range(len(line)):
            print(f"{line[index]} {sample_bin[index]} {real[index]}")
        return 0

    failures = 0
    began = time.time()
    leads = {}

    # Register map
    print("address  name               access  reset")
    for address in range(0, 0x100, 4):
        if address in REGISTERS:
            name, access, value = REGISTERS[address]
            print(f"0x{address:02X}     {name:<18} {access:<7} 0x{register_reset_read(address):08X}")
    print()

    # Read return with stray beats
    for layout in (LAYOUT_R, LAYOUT_A):
        try:
            strays, corrected = check_read_return(layout, seed=layout + 1, fault=args.fault)
            print(f"read return layout {'RA'[layout]}: 1024 words placed, {strays} stray beats "
                  f"dropped and counted, {corrected} corrected words counted")
        except AssertionError as error:
            print(f"FAIL {error}")
            failures += 1
    print()

    # Transpose, ownership and lead
    print("N      half_apertures  fifo_peak  lead_groups  read_to_rewrite  lead        required_lead  slack")
    for n in args.sizes:
        try:
            result = run_sequence(n, args.half_apertures, fault=args.fault)
            leads[n] = required_lead(n, fault=args.fault)
            lead, slack, need = leads[n]
            print(f"{n:<6} {args.half_apertures:<15} {result['fifo_peak']:<10} "
                  f"{result['min_lead_groups']:<12} {result['min_lead_cycles']:<16} "
                  f"{lead:<11} {need:<14} {slack}")
            if result["fifo_peak"] > FIFO_SAMPLES:
                raise AssertionError(f"N={n}: FIFO reaches {result['fifo_peak']} samples")
            if result["min_lead_groups"] < 1:
                raise AssertionError(f"N={n}: ingest reached a word group still being read")
        except AssertionError as error:
            print(f"FAIL {error}")
            failures += 1

    # Forced lag: the egress of h=0 starts late by the slack, then by one
    # cycle more. The interlock must hold the ingest with the data still
    # right, and the FIFO must fill exactly at the slack.
    print()
    for n in args.sizes:
        if n not in leads:
            continue
        try:
            lead, slack, need = leads[n]
            late = run_sequence(n, 4, stall=(0, slack), fault=args.fault)
            over = run_sequence(n, 3, stall=(0, slack + 1), fault=args.fault, check_data=False)
            print(f"N={n} egress held {slack} cycles: lead {late['min_lead_groups']} word group, "
                  f"FIFO peak {late['fifo_peak']}; held one cycle more: FIFO peak {over['fifo_peak']}")
            if late["min_lead_groups"] != 1:
                raise AssertionError(f"N={n}: interlock did not bind under lag")
            if late["fifo_peak"] > FIFO_SAMPLES or over["fifo_peak"] <= FIFO_SAMPLES:
                raise AssertionError(f"N={n}: FIFO bound is not at the computed slack")
        except AssertionError as error:
            print(f"FAIL {error}")
            failures += 1

    # Bus use per pass
    print()
    print("N      write  read  write_acts  read_acts  merged_acts  turnarounds  "
          "command_load  merged_load  data_load")
    for n in args.sizes:
        for write_layout, read_layout in ((0, 0), (1, 0), (1, 1), (0, 1)):
            use = bus_use(n, write_layout, read_layout)
            print(f"{n:<6} {'RA'[write_layout]:<6} {'RA'[read_layout]:<5} "
                  f"{use['write_acts']:<11} {use['read_acts']:<10} {use['merged_acts']:<12} "
                  f"{use['turnarounds']:<12} {use['command_load_sorted']:<13.3f} "
                  f"{use['command_load_merged']:<12.3f} {use['data_load']:.3f}")

    print()
    print(f"time {time.time() - began:.1f} s")
    if failures:
        print(f"REFERENCE FAIL ({failures})")
        return 1
    print("REFERENCE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
