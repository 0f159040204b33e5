#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import psc_model as model  # noqa: E402

# script commands, as decoded by tb/psc_tb.sv
WORD = 0x01
TICK = 0x02
IDLE = 0x03
WAIT_TILES = 0x04
LATENCY = 0x05
STALLS = 0x06
ERRORS = 0x07
INTERLEAVE = 0x08
RESET = 0x09
RESET_ARM = 0x0A
WAIT_RESET = 0x0B
CHECK = 0x0C
VIEW = 0x0D
NO_AXI = 0x0E
MARK = 0x0F
PACE_CHECK = 0x10
WAIT_AR = 0x11
LATE_CHECK = 0x12
MEASURE = 0x13
LIMIT = 0x14
NOTE = 0x15
WAIT_DONE = 0x16
WAIT_BUSY = 0x17
PACE_VIEW = 0x18
BUSY_HOLD = 0x19
WRITE_LATENCY = 0x1A
RLAST_FAULT = 0x1B
WAIT_RLAST = 0x1C
WINDOW = 0x1D
END = 0x1F

# word flags
LAST = 1
WATCH = 2

# entry flags
SECOND = 1
MEASURED = 2
OPTIONAL = 4

# status fields
DROPPED = 0
OVERRUN = 1
LATE = 2
AXI_ERROR = 3
BUSY = 4
FIRST_EDGE = 5

# reset channels
SPOKE_CHANNEL = 0
AR_CHANNEL = 1
R_CHANNEL = 2
AW_CHANNEL = 3
W_CHANNEL = 4
B_CHANNEL = 5

# Tiles whose sweep index is within this many tiles of the write-back count at
# which a spoke is sent may see the window before or after it.
MARGIN = 24


def region_base(region):
    """Return the frame base of a 16 MB region."""
    return region << 24


class Case:
    """Script, expected tiles and spoke window of one bench run."""

    def __init__(self, name, seed, limit):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.lines = []
        self.entries = []
        self.blocks = []
        self.slots = {}
        self.words_seen = set()
        self.cache = {}
        self.block_index = {}
        self.command(LIMIT, argument=limit)

    # script

    def command(self, op, flags=0, argument=0):
        self.lines.append((op, flags, argument & 0xFFFF_FFFF_FFFF_FFFF))

    def word(self, data, last=False, watch=False):
        flags = (LAST if last else 0) | (WATCH if watch else 0)
        self.command(WORD, flags, data)

    def packet(self, words, last_at=None, watch=False):
        """Send words with spoke_last on word last_at, by default the final one, and on none for -1."""
        if last_at is None:
            last_at = len(words) - 1
        for index, data in enumerate(words):
            self.word(data, last=index == last_at, watch=watch and index > 0)

    def sync(self):
        """Send the lone word that ends the discard after reset."""
        self.word(0, last=True)

    def view(self, view, config):
        self.packet(model.view_packet(view, config))
        self.declare(config)

    def declare(self, config):
        """Tell the bench the base and decay step of a view that may write frame memory."""
        self.command(VIEW, argument=((config.base >> 24) << 56) | (config.decay << 48) | config.base)

    def reset(self, edges=8, phase=0):
        """Pulse rst_n now, or at phase percent of the period after the next edge."""
        self.command(RESET, argument=(phase << 16) | edges)
        self.slots.clear()

    def arm_reset(self, channel, count, edges=8, phase=0):
        """Assert rst_n in the cycle of the count-th transfer on a channel from now, at phase percent (40 or more)."""
        self.command(RESET_ARM, argument=(channel << 56) | (count << 32) | (phase << 16) | edges)

    def wait_reset(self):
        self.command(WAIT_RESET)
        self.slots.clear()

    def settings(self, pace=model.PACE_RESET, expiry=model.EXPIRY_RESET):
        self.packet(model.global_packet(pace, expiry))

    def dropped(self, count):
        """Check status_dropped once the last packet has passed the ingest."""
        self.idle(4)
        self.check(DROPPED, count)

    def check(self, field, value):
        self.command(CHECK, argument=(field << 56) | value)

    def tick(self, settle=20):
        """Pulse frame_tick, after enough cycles for a packet just sent to apply."""
        if settle:
            self.idle(settle)
        self.command(TICK)

    def idle(self, cycles):
        self.command(IDLE, argument=cycles)

    def mark(self):
        self.command(MARK)

    def wait_tiles(self, count):
        self.command(WAIT_TILES, argument=count)

    def note(self, step):
        self.command(NOTE, argument=step)

    def rlast_fault(self, rid, beat, slverr=False, inside=False):
        """Invert RLAST on a beat (1 to 16) of the next burst of an ID that reaches it.

        With slverr the beat also carries SLVERR. With inside the burst must
        already hold a beat of another ID when it reaches that beat.
        """
        flags = int(slverr) | (int(inside) << 1)
        self.command(RLAST_FAULT, argument=(rid << 56) | (beat << 48) | (flags << 40))

    def wait_rlast(self, interleaved=False):
        """Wait for the faulty burst to end; with interleaved, another ID's beat must have come inside it."""
        self.command(WAIT_RLAST, argument=int(interleaved))

    def end(self):
        self.command(END)

    # spokes

    def samples(self):
        """Return 512 random samples whose eight-byte words are new to this case."""
        while True:
            data = self.rng.integers(0, 256, model.SPOKE_CELLS, dtype=np.uint8).tobytes()
            words = {data[8 * w:8 * w + 8] for w in range(model.SPOKE_WORDS)}
            if len(words) == model.SPOKE_WORDS and not words & self.words_seen:
                self.words_seen |= words
                return data

    def spoke(self, azimuth, watch=True):
        """Send a well-formed spoke of new samples and record it in the window."""
        data = self.samples()
        self.packet(model.spoke_packet(azimuth, data), watch=watch)
        self.slots[azimuth % model.WINDOW_SLOTS] = (azimuth % model.SPOKES, True, data)

    def invalidate(self, azimuth):
        """Record that a spoke header reached the slices without a complete spoke."""
        self.slots[azimuth % model.WINDOW_SLOTS] = (azimuth % model.SPOKES, False,
                                                     bytes(model.SPOKE_CELLS))

    def window(self):
        """Return a snapshot of the spoke window."""
        window = model.empty_window()
        for slot, entry in self.slots.items():
            window[slot] = entry
        return window

    # expected tiles

    def expect(self, config, view, tx, ty, windows, occurrence=0, measured=False, optional=True):
        """Add the new samples of a tile under each possible window; return each window's inside count."""
        header = model.tile_header(view, tx, ty, config)
        news = []
        inside_counts = []
        for window in windows:
            key = (header, id(window))
            if key not in self.cache:
                new, inside = model.tile_samples(header, window)
                self.cache[key] = (new.astype(np.uint8).reshape(-1).tobytes(), int(inside.sum()), window)
            news.append(self.cache[key][0])
            inside_counts.append(self.cache[key][1])
        distinct = list(dict.fromkeys(news))
        assert len(distinct) <= 2, f"{self.name}: tile ({tx}, {ty}) has more than two outcomes"
        assert not measured or len(distinct) == 1, f"{self.name}: measured tile ({tx}, {ty}) is not fixed"
        if not measured and not any(any(new) for new in distinct):
            return inside_counts
        flags = (SECOND if len(distinct) == 2 else 0) | (MEASURED if measured else 0)
        flags |= OPTIONAL if optional else 0
        address = model.tile_address(config.base, tx, ty)
        block = self.block_of(distinct[0])
        if len(distinct) == 2:
            block = len(self.blocks)
            self.blocks.extend(distinct)
        self.entries.append((occurrence, flags, block, address))
        return inside_counts

    def block_of(self, data):
        """Return the index of a block of new samples, shared between equal tiles."""
        if data not in self.block_index:
            self.block_index[data] = len(self.blocks)
            self.blocks.append(data)
        return self.block_index[data]

    # files

    def write(self, directory):
        stem = os.path.join(directory, self.name)
        header = "// Generated by tests/gen_cases.py from model/psc_model.py; do not edit\n"
        with open(stem + ".script", "w") as file:
            file.write(header)
            for op, flags, argument in self.lines:
                file.write(f"{op:02x}{flags:02x}{argument:016x}\n")
        with open(stem + ".tiles", "w") as file:
            file.write(header)
            file.write(f"{len(self.entries):016x}\n")
            for occurrence, flags, block, address in self.entries:
                file.write(f"{occurrence:02x}{flags:02x}{block:04x}{address:08x}\n")
        with open(stem + ".samples", "w") as file:
            file.write(header)
            for block in self.blocks:
                data = bytes(block)
                for beat in range(64):
                    file.write(data[32 * beat:32 * beat + 32][::-1].hex() + "\n")
        print(f"gen_cases: {self.name}: {len(self.lines)} script lines, {len(self.entries)} expected tiles")


def windows_around(changes, k):
    """Return the windows that tile k may see, from (position, window) changes in order."""
    early = None
    late = None
    for position, window in changes:
        if position + 1 <= k - MARGIN:
            early = window
        if position <= k + MARGIN:
            late = window
    return [early, late] if late is not early else [early]


# workload: eight views, unpaced, 256-cycle reads, every measured pixel inside the window

def workload(name="workload", latency=256):
    case = Case(name, seed=11, limit=120000)
    case.sync()
    case.command(LATENCY, argument=latency)
    case.settings(pace=0)

    # Eight origins about 8,000 pixels south, so tiles 0 to 4 of row 0 lie
    # within bearings -14 to 13, inside spokes 4082 to 14.
    views = []
    for view in range(8):
        config = model.ViewConfig(origin_x=152 + 2 * view, origin_y=7900 + 30 * view,
                                  scale=200 + 7 * view, decay=(0, 1, 7, 16, 40, 80, 128, 255)[view],
                                  enable=1, base=region_base(view + 1) | (0x7FF if view == 3 else 0))
        views.append(config)
        case.view(view, config)
    for azimuth in list(range(4080, 4096)) + list(range(16)):
        case.spoke(azimuth)
    start = case.window()

    # spokes during the measured tiles, into slots that they do not read
    case.tick()
    case.mark()
    changes = [(-1000, start)]
    for position, azimuth in ((8, 16), (16, 17), (24, 4079)):
        case.wait_tiles(position)
        case.spoke(azimuth)
        changes.append((position, case.window()))

    # the measured tiles and those that follow them
    measured = 40
    for k, (_, header, _) in enumerate(model.sweep(views)):
        if k >= measured + 32:
            break
        config = views[header.view]
        if k < measured:
            inside = case.expect(config, header.view, header.tx, header.ty, [start, case.window()],
                                 measured=True, optional=False)
            assert min(inside) == model.TILE_BYTES, f"workload tile {k} has pixels outside the window"
        else:
            case.expect(config, header.view, header.tx, header.ty, windows_around(changes, k))
    case.command(MEASURE, argument=0 if latency == 256 else latency)
    case.command(WAIT_DONE)
    for field in (DROPPED, OVERRUN, LATE, AXI_ERROR):
        case.check(field, 0)
    case.end()
    return case


# paced sweeps: one view, then eight at the reset pace, with ticks after and during dealing

def paced():
    case = Case("paced", seed=12, limit=2_200_000)
    case.sync()
    config = model.ViewConfig(origin_x=1000, origin_y=-600, scale=3000, decay=9, enable=1,
                              base=region_base(1))
    case.view(0, config)
    pace = 400
    case.settings(pace=pace)
    for azimuth in range(2030, 2062):
        case.spoke(azimuth, watch=False)
    window = case.window()
    case.command(LATENCY, argument=64)

    # The first sweep is checked whole. The second, at the reset pace, is
    # checked over its first 64 positions to keep the run short.
    checked = 64
    last = model.VIEW_TILES_X * model.VIEW_TILES_Y
    case.command(PACE_CHECK, argument=(0 << 56) | (last << 32) | pace)
    case.command(PACE_CHECK, argument=(1 << 56) | (checked << 32) | model.PACE_RESET)
    case.command(PACE_VIEW, argument=(0 << 56) | config.base)

    # first sweep, one view
    case.tick()
    case.mark()
    case.command(WAIT_BUSY, argument=1)
    case.command(BUSY_HOLD, argument=1)

    # seven more views and the reset pace, committed for the next sweep
    case.wait_tiles(1000)
    views = [config]
    for view in range(1, model.NUM_VIEWS):
        added = model.ViewConfig(origin_x=1000 + 135 * view, origin_y=-600 + 40 * view,
                                 scale=3000 - 150 * view, decay=9 + 10 * view, enable=1,
                                 base=region_base(view + 1))
        case.view(view, added)
        case.command(PACE_VIEW, argument=(1 << 56) | added.base)
        views.append(added)
    case.settings(pace=model.PACE_RESET)
    case.check(OVERRUN, 0)

    # A tick after the last tile is dealt starts the next sweep at once and
    # is not counted, though the last tiles are still in flight.
    case.command(WAIT_AR, argument=model.tile_address(config.base, model.VIEW_TILES_X - 1,
                                                      model.VIEW_TILES_Y - 1))
    case.command(LATENCY, argument=256)
    case.tick(settle=0)
    case.mark()
    case.idle(4)
    case.check(OVERRUN, 0)
    case.check(BUSY, 1)

    # a tick while the second sweep deals is counted
    case.wait_tiles(24)
    case.tick(settle=0)
    case.idle(4)
    case.check(OVERRUN, 1)
    case.check(BUSY, 1)

    # run the checked positions of the second sweep
    case.command(WAIT_AR, argument=model.tile_address(views[-1].base, (checked - 1) % model.VIEW_TILES_X,
                                                      (checked - 1) // model.VIEW_TILES_X))
    case.idle(200)
    case.command(WAIT_DONE)
    case.check(LATE, 0)
    case.check(OVERRUN, 1)
    for position, header, _ in model.sweep([config]):
        case.expect(config, 0, header.tx, header.ty, [window], optional=False)
    for position, header, _ in model.sweep(views):
        if position >= checked:
            break
        case.expect(views[header.view], header.view, header.tx, header.ty, [window],
                    occurrence=1 if header.view == 0 else 0, optional=False)
    case.end()
    return case


# resets: random start, no configuration, reset at each kind of transfer, access right after release

def resets():
    case = Case("resets", seed=13, limit=200000)

    # no configuration: a tick must start no frame-memory traffic
    case.command(NO_AXI, argument=1)
    case.tick()
    case.idle(3000)
    case.command(NO_AXI, argument=0)
    for field in (DROPPED, OVERRUN, LATE, AXI_ERROR, BUSY):
        case.check(field, 0)

    # Spokes lie west of every view origin, so the tiles near it only decay.
    case.command(LATENCY, argument=32)
    episodes = ((AR_CHANNEL, 1), (R_CHANNEL, 5), (AW_CHANNEL, 2), (W_CHANNEL, 7), (B_CHANNEL, 1),
                (SPOKE_CHANNEL, 21), (R_CHANNEL, 40), (W_CHANNEL, 16))
    for episode, (channel, count) in enumerate(episodes):
        region = episode + 1
        config = model.ViewConfig(origin_x=0, origin_y=0, scale=4096, decay=3 + episode, enable=1,
                                  base=region_base(region))
        case.note(episode)

        # first word in the first cycle after release ends the discard
        case.sync()
        case.view(0, config)
        case.settings(pace=0)
        case.spoke(3000 + episode, watch=False)
        case.tick()
        case.mark()
        case.arm_reset(channel, count, edges=8 if episode % 2 == 0 else 13)
        if channel == SPOKE_CHANNEL:

            # Words 21 and 22 are still taken. The source holds word 23 through
            # the reset and resumes there, and the ingest must discard up to
            # that packet's spoke_last.
            words = model.spoke_packet(3100, case.samples())
            words[count + 1] = model.packet_header(model.PKT_VIEW, 5)
            words[count + 2] = model.view_packet(5, model.ViewConfig(0, 0, 4096, 0, 1, region_base(99)))[1]
            words[count + 3] = region_base(99)
            case.packet(words)
        case.wait_reset()
        for field in (DROPPED, OVERRUN, LATE, AXI_ERROR):
            case.check(field, 0)

    # last episode runs to written tiles after an access in the first cycle
    config = model.ViewConfig(origin_x=0, origin_y=0, scale=4096, decay=20, enable=1, base=region_base(40))
    case.note(len(episodes))
    case.sync()
    case.view(0, config)
    case.settings(pace=0)
    case.tick()
    case.mark()
    case.wait_tiles(8)
    case.reset()
    case.check(BUSY, 0)
    case.end()
    return case


# malformed packets: early, late and missing spoke_last, unknown types, reset in mid-packet

def malformed():
    case = Case("malformed", seed=14, limit=150000)

    # Reset in the cycle of word 21 of a spoke. Word 22 is still taken, and
    # from word 23, where the source resumes, the rest looks like a view packet.
    case.sync()
    case.arm_reset(SPOKE_CHANNEL, 21)
    words = model.spoke_packet(12, case.samples())
    words[22] = model.packet_header(model.PKT_VIEW, 4)
    words[23] = model.view_packet(4, model.ViewConfig(0, 0, 4096, 0, 1, region_base(77)))[1]
    words[24] = region_base(77)
    case.packet(words)
    case.wait_reset()
    case.check(DROPPED, 0)

    # a view, pace 0, and the window; the spoke's own last word ended the discard
    config = model.ViewConfig(origin_x=160, origin_y=8000, scale=250, decay=5, enable=1, base=region_base(1))
    case.view(0, config)
    case.settings(pace=0)
    for azimuth in list(range(4080, 4096)) + list(range(16)):
        case.spoke(azimuth)
    dropped = 0

    # early spoke_last on payload word 30
    words = model.spoke_packet(4090, case.samples())
    case.packet(words[:31])
    case.invalidate(4090)
    dropped += 1
    case.dropped(dropped)

    # Late: no spoke_last on word 64, one more word with it. Slot 2 then
    # holds all 64 new words but must stay out of the window when the next
    # spoke completes another slot.
    words = model.spoke_packet(2, case.samples())
    case.packet(words + [0x1234], last_at=65)
    case.invalidate(2)
    dropped += 1
    case.dropped(dropped)

    # missing: the view packet that follows is discarded with it
    words = model.spoke_packet(9, case.samples())
    case.packet(words, last_at=-1)
    case.invalidate(9)
    moved = config._replace(origin_x=3000, base=region_base(66))
    case.packet(model.view_packet(0, moved))
    dropped += 1
    case.dropped(dropped)

    # unknown types
    for packet in ([model.packet_header(0, 0), 1, 2], [model.packet_header(4, 0)],
                   [model.packet_header(15, 7)] + list(range(69))):
        case.packet(packet)
        dropped += 1
        case.dropped(dropped)

    # view and settings packets of the wrong length
    for packet in (model.view_packet(0, moved)[:2], model.view_packet(0, moved) + [5],
                   model.global_packet(pace=5000) + [0]):
        case.packet(packet)
        dropped += 1
        case.dropped(dropped)

    # a good spoke after all of it
    case.spoke(4081)
    case.tick()
    case.mark()
    for position, header, _ in model.sweep([config]):
        if position >= 24:
            break
        case.expect(config, 0, header.tx, header.ty, [case.window()], optional=position >= 6)
    case.command(WAIT_DONE)
    case.check(DROPPED, dropped)
    case.end()
    return case


# short bad packets, each followed at once by a good one that must be parsed

def framing():
    case = Case("framing", seed=20, limit=100000)
    case.sync()
    dropped = 0
    views = [model.ViewConfig(origin_x=160, origin_y=8000, scale=250, decay=6, enable=1, base=region_base(1)),
             model.ViewConfig(origin_x=154, origin_y=7930, scale=207, decay=11, enable=1, base=region_base(2))]
    moved = views[1]._replace(origin_x=3000, scale=900, base=region_base(66))

    # Every good packet follows a bad one of a word or a few with no gap, and
    # a good packet that the ingest discarded would leave a view disabled, the
    # pace at its reset value or a slot out of the window. A pace of 1 counts
    # every tile late, and the reset pace none.
    bad_view = ([model.packet_header(model.PKT_VIEW, 0)],
                model.view_packet(1, moved)[:2])
    for view, (config, bad) in enumerate(zip(views, bad_view)):
        case.packet(bad)
        case.view(view, config)
        dropped += 1
    case.packet([model.packet_header(model.PKT_GLOBAL)])
    case.settings(pace=1)
    dropped += 1

    # Two bad packets in a row count twice.
    case.packet([model.packet_header(0, 0)])
    case.packet([model.packet_header(7, 3), 0x55])
    dropped += 2
    case.dropped(dropped)

    # Each spoke follows a bad packet. A spoke header alone or a cut spoke
    # takes the next spoke's slot, which that spoke then fills.
    azimuths = list(range(4080, 4096)) + list(range(16))
    for index, azimuth in enumerate(azimuths):
        kind = index % 5
        if kind == 0:
            bad = [model.packet_header(0, azimuth)]
        elif kind == 1:
            bad = [model.packet_header(12, 1), 0x77, 0x88]
        elif kind == 2:
            bad = [model.packet_header(model.PKT_SPOKE, azimuth)]
        elif kind == 3:
            bad = model.spoke_packet(azimuth, case.samples())[:3]
        else:
            bad = model.view_packet(0, moved)[:2]
        case.packet(bad)
        case.spoke(azimuth)
        dropped += 1
    case.dropped(dropped)

    # the sweep of both views
    case.tick()
    case.mark()
    count = 12
    for k, (_, header, _) in enumerate(model.sweep(views)):
        if k >= count + 16:
            break
        case.expect(views[header.view], header.view, header.tx, header.ty, [case.window()],
                    optional=k >= count)
    case.command(WAIT_DONE)
    case.wait_tiles(32)
    case.command(LATE_CHECK, argument=12)
    case.check(DROPPED, dropped)
    case.end()
    return case


# spoke port at reset: the minimum length alone, in mid-traffic, a word at the first edge after

def spokereset():
    case = Case("spokereset", seed=21, limit=120000)
    case.sync()

    # Alone: rst_n falls 42 ps before an edge, inside the spoke source's setup
    # window, and the source offers a word from the first cycle after release.
    case.idle(20)
    case.reset(edges=8, phase=95)
    case.sync()
    case.check(FIRST_EDGE, 6)
    for field in (DROPPED, OVERRUN, LATE, AXI_ERROR, BUSY):
        case.check(field, 0)

    # In mid-traffic: a sweep runs and a spoke streams when rst_n falls. The
    # source is not reset and resumes with the word that it held, which is
    # taken at the first edge at which spoke_ready is high. The words there
    # look like a view packet and must be discarded with the rest.
    case.command(LATENCY, argument=32)
    for episode, (count, phase) in enumerate(((21, 95), (40, 60), (3, 99))):
        config = model.ViewConfig(origin_x=0, origin_y=0, scale=4096, decay=4 + episode, enable=1,
                                  base=region_base(episode + 2))
        case.note(episode)
        case.view(0, config)
        case.settings(pace=0)
        case.spoke(3000 + episode, watch=False)
        case.tick()
        case.mark()
        case.wait_tiles(1)
        case.arm_reset(SPOKE_CHANNEL, count, edges=8, phase=phase)

        # The transfer that the reset meets and the next one are still
        # taken, so the source resumes at word count + 2.
        words = model.spoke_packet(3100 + episode, case.samples())
        words[count + 1] = model.packet_header(model.PKT_VIEW, 5)
        words[count + 2] = model.view_packet(5, model.ViewConfig(0, 0, 4096, 0, 1, region_base(99)))[1]
        words[count + 3] = region_base(99)
        case.packet(words)
        case.wait_reset()
        case.check(FIRST_EDGE, 6)
        for field in (DROPPED, OVERRUN, LATE, AXI_ERROR, BUSY):
            case.check(field, 0)

    # The block works after all of it: the packet's own spoke_last ended the
    # discard, so these packets are taken.
    config = model.ViewConfig(origin_x=160, origin_y=8000, scale=250, decay=5, enable=1, base=region_base(50))
    case.view(0, config)
    case.settings(pace=0)
    for azimuth in list(range(4080, 4096)) + list(range(16)):
        case.spoke(azimuth)
    case.tick()
    case.mark()
    for position, header, _ in model.sweep([config]):
        if position >= 16:
            break
        case.expect(config, 0, header.tx, header.ty, [case.window()], optional=position >= 6)
    case.command(WAIT_DONE)
    case.check(DROPPED, 0)
    case.end()
    return case


# range and origin cases

def range_cases():
    case = Case("range", seed=15, limit=150000)
    case.sync()

    # Each base is offset by a different number of tiles, so that the views'
    # tile addresses differ in bits 22:11 as well as in the region.
    views = [

        # centre origin, cell 510 falls inside row 0 above it, corners far beyond
        model.ViewConfig(origin_x=1920, origin_y=1088, scale=1949, decay=2, enable=1,
                         base=region_base(1) + 2048 * 5),

        # origin inside tile (1, 0), where exact segments are used
        model.ViewConfig(origin_x=100, origin_y=10, scale=3000, decay=4, enable=1,
                         base=region_base(2) + 2048 * 1234),

        # origin off screen to the south-west, row 0 in range
        model.ViewConfig(origin_x=-8192, origin_y=8191, scale=170, decay=6, enable=1,
                         base=region_base(3) + 2048 * 2730),

        # origin off screen, every pixel far beyond cell 510
        model.ViewConfig(origin_x=1950, origin_y=8191, scale=0xFFFF, decay=8, enable=1,
                         base=region_base(4) + 2048 * 3599),
    ]
    for view, config in enumerate(views):
        case.view(view, config)

    # A pace of one cycle never holds a deal back, but every tile counts late.
    case.settings(pace=1)

    # three groups of spokes: north, towards the corner, and north-east
    groups = list(range(4092, 4096)) + list(range(8)) + list(range(3400, 3412)) + list(range(532, 540))
    assert len({azimuth % 32 for azimuth in groups}) == 32
    for azimuth in groups:
        case.spoke(azimuth, watch=False)
    window = case.window()
    case.tick()
    case.mark()
    count = 4 * 34
    inside = 0
    for k, (_, header, _) in enumerate(model.sweep(views)):
        if k >= count + 16:
            break
        inside += case.expect(views[header.view], header.view, header.tx, header.ty, [window],
                              optional=k >= count)[0]
    print(f"gen_cases: range: {inside} inside pixels in the first {count} tiles")
    case.command(WAIT_DONE)

    # Eight views share one origin inside tile (0, 0), so that the tiles of
    # positions 0 and 1 reach every slice. The bench waits for every required
    # tile of the run at once, so the tiles of this part are optional and
    # counted instead.
    case.reset()
    case.sync()
    views = [model.ViewConfig(origin_x=40, origin_y=12, scale=3000, decay=5 + 3 * view, enable=1,
                              base=region_base(view + 9)) for view in range(8)]
    for view, config in enumerate(views):
        case.view(view, config)
    case.settings(pace=0)

    # Spokes north of the origin reach the first column of its exact
    # segments. Spokes a few degrees north of east reach the rows just above
    # the origin, where seeds outside the exact region are interpolated.
    for azimuth in list(range(4090, 4096)) + list(range(10)) + list(range(970, 986)):
        case.spoke(azimuth, watch=False)
    window = case.window()
    case.tick()
    case.mark()
    inside = 0
    for position, header, _ in model.sweep(views):
        if position >= 3:
            break
        inside += case.expect(views[header.view], header.view, header.tx, header.ty, [window])[0]
    print(f"gen_cases: range: {inside} inside pixels near the shared origin")
    case.wait_tiles(2 * len(views))
    case.end()
    return case


# spokes overwriting the oldest slots while lanes read them, with forced bank conflicts

def overwrite():
    case = Case("overwrite", seed=16, limit=100000)
    case.sync()

    # Four far views put one tile of each position on every slice at once,
    # and their tiles 4 and 5 need spokes 8 to 15. Near the fifth view's
    # origin a pixel step crosses four or more spokes, so its two lanes need
    # one bank at different addresses.
    views = [model.ViewConfig(origin_x=160 + 3 * view, origin_y=8000 - 20 * view, scale=250,
                              decay=4 * view + 1, enable=1, base=region_base(view + 1)) for view in range(4)]
    views.append(model.ViewConfig(origin_x=96, origin_y=150, scale=13500, decay=10, enable=1,
                                  base=region_base(5)))
    for view, config in enumerate(views):
        case.view(view, config)
    case.settings(pace=0)

    # slots 8 to 15 start with spokes that no pixel reads
    for azimuth in list(range(4072, 4096)) + list(range(8)):
        case.spoke(azimuth, watch=False)
    start = case.window()
    case.tick()
    case.mark()

    # overwrite them one by one while the slices walk positions 4 and 5
    case.wait_tiles(16)
    for azimuth in range(8, 16):
        case.spoke(azimuth, watch=False)
        case.idle(100)
    final = case.window()
    count = 5 * 9
    for k, (_, header, _) in enumerate(model.sweep(views)):
        if k >= count + 20:
            break
        windows = [start] if k < 12 else [start, final]
        case.expect(views[header.view], header.view, header.tx, header.ty, windows, optional=k >= count)
    case.command(WAIT_DONE)
    case.end()
    return case


# the radar stops: after a short expiry the wedge only decays

def expiry():
    case = Case("expiry", seed=17, limit=150000)
    case.sync()
    config = model.ViewConfig(origin_x=100, origin_y=-1500, scale=566, decay=12, enable=1, base=region_base(1))
    case.view(0, config)
    pace = 300
    case.settings(pace=pace, expiry=1)
    for azimuth in range(2032, 2064):
        case.spoke(azimuth, watch=False)
    window = case.window()

    # The last header reaches the slices about 70 cycles before the tick, so
    # the slots expire about 65,466 cycles after it. A tile merges within
    # about 3,000 cycles of its pace slot.
    case.tick()
    case.mark()
    expire = 65536 - 70
    empty = model.empty_window()
    count = 5 * 60 + 4
    for position, header, _ in model.sweep([config]):
        if position >= count + 16:
            break
        start = model.earliest_deal(position, pace)
        if start + 3000 < expire:
            windows = [window]
        elif start > expire + 500:
            windows = [empty]
        else:
            windows = [window, empty]
        case.expect(config, 0, header.tx, header.ty, windows, optional=position >= count)
    case.command(WAIT_DONE)

    # Carry spoke expiry 0 to every slice in tile headers, with no spoke in
    # the window, so that the tiles only decay.
    case.reset()
    case.sync()
    case.view(0, config._replace(base=region_base(2)))
    case.settings(pace=0, expiry=0)
    case.tick()
    case.mark()
    case.wait_tiles(8)

    # After a reset and a view packet alone, the reset pace and expiry must
    # hold, so the new spokes stay in the window. These tiles are optional and
    # counted, since the bench waits for every required tile of the run at once.
    case.reset()
    case.sync()
    after = config._replace(base=region_base(3))
    case.view(0, after)
    for azimuth in range(2032, 2064):
        case.spoke(azimuth, watch=False)
    window = case.window()
    case.tick()
    case.mark()
    for position, header, _ in model.sweep([after]):
        if position >= 2:
            break
        case.expect(after, 0, header.tx, header.ty, [window])
    case.wait_tiles(2)
    case.end()
    return case


# configuration packets across a tick, and ticks during a sweep

def cfgtick():
    case = Case("cfgtick", seed=18, limit=120000)
    case.command(LATENCY, argument=32)

    # Tick offsets from the B packet's spoke_last: negative ticks come before it
    # (old view), up to 16 cycles after it either, later the new view.
    trials = (-2, -1, 1, 4, 16, 17, 30)
    for trial, offset in enumerate(trials):
        old = model.ViewConfig(origin_x=160, origin_y=8000, scale=250, decay=3, enable=1,
                               base=region_base(2 * trial + 1))
        new = model.ViewConfig(origin_x=180, origin_y=7000, scale=280, decay=9, enable=1,
                               base=region_base(2 * trial + 2))
        third = new._replace(base=region_base(99))
        case.note(trial)
        case.reset()
        case.sync()
        case.packet(model.view_packet(0, old))
        case.settings(pace=0)
        for azimuth in list(range(4080, 4096)) + list(range(16)):
            case.spoke(azimuth, watch=False)
        words = model.view_packet(0, new)
        if offset < 0:
            case.word(words[0])
            if offset == -2:
                case.tick(settle=0)
            case.word(words[1])
            if offset == -1:
                case.tick(settle=0)
            case.word(words[2], last=True)
        else:
            case.packet(words)
            if offset > 1:
                case.idle(offset - 1)
            case.tick(settle=0)
        use_old = offset < 0
        use_new = offset > 16
        if not use_new:
            case.declare(old)
        if not use_old:
            case.declare(new)
        case.mark()
        case.wait_tiles(4)

        # A third configuration and two ticks in mid-sweep count as overruns
        # and leave the sweep's view alone.
        case.packet(model.view_packet(0, third))
        case.tick()
        case.idle(4)
        case.check(OVERRUN, 1)
        case.tick(settle=4)
        case.idle(4)
        case.check(OVERRUN, 2)
        case.check(BUSY, 1)
        case.wait_tiles(12)
        window = case.window()
        for config in (old, new):
            for position, header, _ in model.sweep([config]):
                if position >= 28:
                    break
                case.expect(config, 0, header.tx, header.ty, [window])
    case.end()
    return case


# frame-memory stalls, interleaved read data and error responses

def stalls():
    case = Case("stalls", seed=19, limit=120000)
    case.sync()
    case.command(LATENCY, argument=100)
    case.command(STALLS, argument=30)
    case.command(INTERLEAVE, argument=1)
    case.command(ERRORS, argument=23)
    views = [model.ViewConfig(origin_x=150 + 5 * view, origin_y=7950, scale=240, decay=20 * view + 1,
                              enable=1, base=region_base(view + 1)) for view in range(2)]
    for view, config in enumerate(views):
        case.view(view, config)
    case.settings(pace=2)
    for azimuth in list(range(4080, 4096)) + list(range(16)):
        case.spoke(azimuth)
    case.tick()
    case.mark()
    count = 24
    for k, (_, header, _) in enumerate(model.sweep(views)):
        if k >= count + 16:
            break
        case.expect(views[header.view], header.view, header.tx, header.ty, [case.window()],
                    optional=k >= count)
    case.command(WAIT_DONE)
    case.check(AXI_ERROR, 1)
    case.command(LATE_CHECK, argument=12)

    # Slow write responses, with views that overlap in frame memory. With
    # decay 0 and no spoke in the window every write returns the pixels that
    # its tile read, in whatever order the views reach the tile.
    case.command(STALLS, argument=0)
    case.command(ERRORS, argument=0)
    for part, (view_count, step, pace, latency, tiles) in enumerate(((4, 3, 0, 1500, 64),
                                                                     (3, 2, 1500, 2000, 24))):

        # Unpaced, the write responses hold every slice at its limit of
        # outstanding bursts. Paced, a view reads a tile while the write of
        # the view before it is still outstanding, and must wait for B.
        case.reset()
        case.command(WRITE_LATENCY, argument=latency)
        case.sync()
        region = region_base(5 + part)
        for view in range(view_count):
            config = model.ViewConfig(origin_x=160, origin_y=8000, scale=250, decay=0, enable=1,
                                      base=region + 2048 * step * (view_count - 1 - view))
            case.view(view, config)
        case.settings(pace=pace)
        case.tick()
        case.mark()
        case.wait_tiles(tiles)
        case.check(AXI_ERROR, 0)
    case.end()
    return case


# misplaced RLAST: early on beats 1, 8 and 15, each after a reset of its own

def rlast_expected(rid, beat, slverr=False):
    """Return status_axi_error after clean bursts of every ID and one burst with RLAST inverted on a beat."""
    beats = []
    for slice_number in range(model.NUM_SLICES):
        beats += model.read_burst(slice_number)
    fault_resp = model.RESP_SLVERR if slverr else None
    beats += model.read_burst(rid, fault_beat=beat, fault_resp=fault_resp)
    beats += model.read_burst(rid)
    return int(model.axi_error(beats))


def rlast_episode(case, episode, rid, beat, slverr=False, interleaved=False, after=16):
    """Run one sweep from reset with one RLAST fault, checking the flag before and after it."""
    config = model.ViewConfig(origin_x=0, origin_y=0, scale=4096, decay=2 + episode, enable=1,
                              base=region_base(episode + 1) + 2048 * 7 * episode)
    case.note(episode)
    if episode:
        case.reset()
    case.sync()
    case.view(0, config)
    case.settings(pace=0)
    case.tick()
    case.mark()

    # Every slice has written a tile, so every ID has ended clean bursts.
    case.wait_tiles(6)
    case.check(AXI_ERROR, 0)
    case.rlast_fault(rid, beat, slverr, inside=interleaved)
    case.wait_rlast(interleaved)
    case.idle(8)
    case.check(AXI_ERROR, rlast_expected(rid, beat, slverr))

    # Later bursts of every ID, the faulty one's tile among them, must be
    # written back unshifted while the flag holds.
    case.mark()
    case.wait_tiles(after)
    case.check(AXI_ERROR, 1)


def rlast_early():
    case = Case("rlast_early", seed=22, limit=120000)
    case.command(LATENCY, argument=64)

    # Each view has no spoke in its window, so every written pixel is the
    # decayed pixel that its tile read, and a beat staged in the wrong place
    # shows in the write-back.
    for episode, (rid, beat) in enumerate(((0, 1), (1, 8), (3, 15))):
        rlast_episode(case, episode, rid, beat)
    case.end()
    return case


# RLAST missing and early between interleaved IDs, and with SLVERR on the same beat

def rlast_mixed():
    case = Case("rlast_mixed", seed=23, limit=150000)
    case.command(LATENCY, argument=100)
    case.command(INTERLEAVE, argument=1)

    # Other IDs' clean bursts interleave beat by beat with the faulty one.
    rlast_episode(case, 0, rid=2, beat=16, interleaved=True, after=24)
    rlast_episode(case, 1, rid=1, beat=4, interleaved=True)

    # SLVERR alone would set the flag, so this comes last.
    rlast_episode(case, 2, rid=3, beat=12, slverr=True)
    case.end()
    return case


# spoke packets that end at their header or stop inside their payload, each after a reset

def spoke_end():
    case = Case("spoke_end", seed=24, limit=90000)
    case.command(LATENCY, argument=4)

    # Spokes centred on the bearing of pixel (32, 16), which lies in tile 0.
    origin_x, origin_y, scale = 160, 70, 6000
    centre = model.exact_point(32 - origin_x, 16 - origin_y, scale)[1] >> 6
    wedge = [(centre + n) % model.SPOKES for n in range(-16, 16)]

    # Part 0 sends a spoke header alone with spoke_last, which the ingest
    # drops. Later parts send a header and a few payload words, and the
    # source then stops inside the packet.
    for part, payload in enumerate((0, 1, 2, 31, 62)):
        config = model.ViewConfig(origin_x=origin_x, origin_y=origin_y, scale=scale, decay=200, enable=1,
                                  base=region_base(0x20 + part))
        case.note(part)
        if part:
            case.reset()
        case.sync()
        case.settings(pace=0)
        case.view(0, config)
        for azimuth in wedge:
            case.spoke(azimuth, watch=False)
        if payload == 0:
            cut = centre
            case.packet([model.packet_header(model.PKT_SPOKE, cut)])
        else:
            cut = (wedge[-1] + 1) % model.SPOKES
            case.packet(model.spoke_packet(cut, case.samples())[:payload + 1], last_at=-1)
        case.invalidate(cut)
        window = case.window()
        case.tick()
        case.mark()
        case.check(DROPPED, 1 if payload == 0 else 0)

        # The bench waits for every required tile of the run at once, so
        # only the first part has required tiles, and later parts count
        # theirs. The first part also measures the slices' rate over the
        # tiles of positions 8 to 47.
        count = 48 if part == 0 else 12
        inside = 0
        for position, header, _ in model.sweep([config]):
            if position >= count + 16:
                break
            measured = part == 0 and 8 <= position < count
            inside += case.expect(config, 0, header.tx, header.ty, [window], measured=measured,
                                  optional=part != 0 or position >= count)[0]
        print(f"gen_cases: spoke_end: part {part}, {inside} inside pixels in {count + 16} tiles")
        case.wait_tiles(count)
        if part == 0:
            case.command(MEASURE, argument=1000 << 32)
        case.check(DROPPED, 1 if payload == 0 else 0)
    case.end()
    return case


# spokes spread over their spoke period while eight views sweep unpaced

def spoke_gaps():
    case = Case("spoke_gaps", seed=25, limit=130000)
    case.sync()
    case.command(LATENCY, argument=256)
    case.command(WRITE_LATENCY, argument=20)
    case.settings(pace=0)

    # Origins step south-east across the screen, and the range scales shrink
    # with the distance to row 0, so that most tiles of the first 40
    # positions lie within cell 510 and need the line banks.
    views = []
    for view in range(8):
        origin_y = 300 + 214 * view
        config = model.ViewConfig(origin_x=600 + 371 * view, origin_y=origin_y,
                                  scale=max(1000, min(3000, 440 * 4096 // (origin_y + 200))),
                                  decay=1 + round(29 * view / 7), enable=1, base=region_base(view + 1))
        views.append(config)
        case.view(view, config)

    # a wedge around north, which crosses row 0 above every origin
    wedge = list(range(4080, 4096)) + list(range(16))
    for azimuth in wedge:
        case.spoke(azimuth, watch=False)
    start = case.window()
    case.tick()
    case.mark()

    # At 24 rpm a spoke of 65 words lasts about 724,700 cycles, so the
    # source sends a word every 11,149 cycles. The next spoke starts about
    # 25,000 cycles into the sweep, and its header takes slot 16.
    spacing = 11149
    started = 83
    words = model.spoke_packet(16, case.samples())
    case.wait_tiles(started)
    case.word(words[0])
    case.invalidate(16)
    changes = [(-1000, start), (started, case.window())]
    case.command(WINDOW, argument=1)
    for data in words[1:5]:
        case.idle(spacing - 1)
        case.word(data)
    case.command(WINDOW, argument=0)
    case.command(MEASURE, argument=1000 << 32)

    # Four words of the spoke take about 45,000 cycles, in which the
    # slices write about 160 tiles at their usual rate.
    required = started + 120
    for k, (_, header, _) in enumerate(model.sweep(views)):
        if k >= started + 200:
            break
        case.expect(views[header.view], header.view, header.tx, header.ty, windows_around(changes, k),
                    optional=k >= required)
    case.command(WAIT_DONE)
    for field in (DROPPED, OVERRUN, LATE, AXI_ERROR):
        case.check(field, 0)
    case.end()
    return case


# ticks that start the next sweep at once, with no view and with one

def tick_start():
    case = Case("tick_start", seed=26, limit=60000)
    case.sync()
    case.settings(pace=0)

    # A sweep with no view ends at once, so a tick in the next cycle starts
    # the next sweep and is not counted.
    case.command(NO_AXI, argument=1)
    case.tick()
    case.tick(settle=0)
    case.idle(8)
    case.check(OVERRUN, 0)
    case.check(BUSY, 0)

    # The same for 600 ticks in consecutive cycles
    case.idle(20)
    for _ in range(600):
        case.tick(settle=0)
    case.idle(8)
    case.check(OVERRUN, 0)
    case.check(BUSY, 0)
    case.command(NO_AXI, argument=0)

    # Ticks while a sweep deals tiles are counted, one count a tick, two in
    # consecutive cycles among them. The cycle in which a sweep with tiles
    # deals its last one cannot be seen at the ports, so no tick is placed
    # there.
    config = model.ViewConfig(origin_x=160, origin_y=8000, scale=250, decay=7, enable=1, base=region_base(1))
    case.view(0, config)
    case.command(LATENCY, argument=32)
    case.tick()
    case.mark()
    case.wait_tiles(4)
    case.tick(settle=0)
    case.idle(8)
    case.check(OVERRUN, 1)
    case.tick(settle=0)
    case.tick(settle=0)
    case.idle(8)
    case.check(OVERRUN, 3)
    case.check(BUSY, 1)
    case.wait_tiles(8)
    case.end()
    return case


CASES = {
    "workload": workload,
    "latency700": lambda: workload("latency700", latency=700),
    "paced": paced,
    "resets": resets,
    "malformed": malformed,
    "framing": framing,
    "spokereset": spokereset,
    "range": range_cases,
    "overwrite": overwrite,
    "expiry": expiry,
    "cfgtick": cfgtick,
    "stalls": stalls,
    "rlast_early": rlast_early,
    "rlast_mixed": rlast_mixed,
    "spoke_end": spoke_end,
    "spoke_gaps": spoke_gaps,
    "tick_start": tick_start,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    arguments = parser.parse_args(argv)
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names or CASES:
        print(f"gen_cases: writing {name}")
        CASES[name]().write(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
