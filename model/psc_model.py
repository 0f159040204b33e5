#!/usr/bin/env python3
# Scan converter reference model

import argparse
import math
import sys
import time
from typing import NamedTuple

import numpy as np

# geometry
TILE_W = 64
TILE_H = 32
TILE_BYTES = TILE_W * TILE_H
TILE_WORDS = 256
LINK_BEATS = 128
VIEW_TILES_X = 60
VIEW_TILES_Y = 68
NUM_VIEWS = 8

# spokes and window
SPOKES = 4096
SPOKE_CELLS = 512
SPOKE_WORDS = 64
WINDOW_SLOTS = 32
MAX_RANGE_CELL = 510

# polar arithmetic
SEED_STEP = 4
SEEDS_PER_ROW = TILE_W // SEED_STEP + 1
CORDIC_W = 23
ANGLE_W = 20
POLAR_W = 18
POLAR_MAX = (1 << POLAR_W) - 1
GAIN_INV = 39797
EXACT_NEAR = 8
ATAN_TABLE = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
              652, 326, 163, 81, 41, 20, 10, 5)

# packets and configuration
PKT_SPOKE = 1
PKT_VIEW = 2
PKT_GLOBAL = 3
PKT_WORDS = {PKT_SPOKE: 65, PKT_VIEW: 3, PKT_GLOBAL: 2}
CFG_POSITION = 0
CFG_RENDER = 1
CFG_BASE = 2
CFG_GLOBAL = 3
PACE_RESET = 3840
EXPIRY_RESET = 343
ADDRESS_MASK = (1 << 32) - 1
BASE_MASK = ADDRESS_MASK & ~0x7FF

# frame-memory port
NUM_SLICES = 4
BURST_BEATS = 16
RESP_OKAY = 0
RESP_SLVERR = 2

CORDIC_LIMIT = 1 << (CORDIC_W - 1)
ANGLE_MASK = (1 << ANGLE_W) - 1
POLAR_MASK = (1 << POLAR_W) - 1


class ViewConfig(NamedTuple):
    """Committed registers of one view."""
    origin_x: int = 0
    origin_y: int = 0
    scale: int = 0
    decay: int = 0
    enable: int = 0
    base: int = 0


class TileHeader(NamedTuple):
    """Fields of a down-link header beat."""
    view: int
    tx: int
    ty: int
    dx0: int
    dy0: int
    scale: int
    decay: int
    expiry: int = EXPIRY_RESET


def signed(value, bits):
    """Read the low bits of value as a two's-complement number."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(value, low, bits):
    """Return bits [low + bits - 1 : low] of value."""
    return (value >> low) & ((1 << bits) - 1)


# Exact point


def _check_cordic(x, y):
    """Fail when X or Y leaves the 23-bit signed range."""
    assert -CORDIC_LIMIT <= x < CORDIC_LIMIT, f"CORDIC X out of range: {x}"
    assert -CORDIC_LIMIT <= y < CORDIC_LIMIT, f"CORDIC Y out of range: {y}"


def cordic(dx, dy):
    """Return the final (X, Z) of the vectoring CORDIC for one point."""
    x = -dy * 64
    y = dx * 64
    z = 0
    _check_cordic(x, y)

    # turn points south of the origin by half a turn
    if x < 0:
        x = -x
        y = -y
        z = 1 << (ANGLE_W - 1)
    _check_cordic(x, y)

    for i, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        z &= ANGLE_MASK
        _check_cordic(x, y)
    return x, z


def exact_point(dx, dy, scale):
    """Return (R, T) of the pixel at offset (dx, dy) from the origin."""
    x, z = cordic(dx, dy)
    distance = (x * GAIN_INV) >> 16
    return min((distance * scale) >> 12, POLAR_MAX), z >> 2


def exact_points(dx, dy, scale):
    """Return (R, T) arrays for arrays of offsets, bit-exact with exact_point."""
    dx, dy = np.broadcast_arrays(np.asarray(dx, dtype=np.int64),
                                 np.asarray(dy, dtype=np.int64))
    x = -dy * 64
    y = dx * 64
    z = np.zeros(x.shape, dtype=np.int64)
    assert np.all(np.abs(x) < CORDIC_LIMIT) and np.all(np.abs(y) < CORDIC_LIMIT), \
        "CORDIC input out of range"

    # turn points south of the origin by half a turn
    left = x < 0
    x = np.where(left, -x, x)
    y = np.where(left, -y, y)
    z = np.where(left, 1 << (ANGLE_W - 1), z)

    for i, angle in enumerate(ATAN_TABLE):
        up = y >= 0
        x_next = np.where(up, x + (y >> i), x - (y >> i))
        y = np.where(up, y - (x >> i), y + (x >> i))
        x = x_next
        z = np.where(up, z + angle, z - angle) & ANGLE_MASK
        assert np.all((x >= -CORDIC_LIMIT) & (x < CORDIC_LIMIT)), "CORDIC X out of range"
        assert np.all((y >= -CORDIC_LIMIT) & (y < CORDIC_LIMIT)), "CORDIC Y out of range"

    distance = (x * GAIN_INV) >> 16
    r = np.minimum((distance * int(scale)) >> 12, POLAR_MAX)
    return r, z >> 2


# Seeds and steps


def interpolate_segment(ra, ta, rb, tb, k):
    """Return (R, T) of pixel k (0 to 3) of a normal segment between two seeds."""
    r = ra + ((k * (rb - ra)) >> 2)
    step = signed(tb - ta, POLAR_W)
    t = (ta + ((k * step) >> 2)) & POLAR_MASK
    return r, t


def exact_segments(dx0, dy0):
    """Return a [32][16] boolean array of the exact segments of a tile."""
    dy = dy0 + np.arange(TILE_H)[:, None]
    start = dx0 + SEED_STEP * np.arange(TILE_W // SEED_STEP)[None, :]
    near_row = np.abs(dy) <= EXACT_NEAR
    near_column = (start >= -EXACT_NEAR - SEED_STEP) & (start <= EXACT_NEAR)
    return near_row & near_column


def tile_polar(dx0, dy0, scale):
    """Return the (R, T) arrays [32][64] of every pixel of a tile."""
    rows = np.arange(TILE_H)[:, None]
    columns = np.arange(TILE_W)

    # seeds at columns 0, 4, ... 64 of every row
    seed_columns = SEED_STEP * np.arange(SEEDS_PER_ROW)[None, :]
    seed_r, seed_t = exact_points(dx0 + seed_columns, dy0 + rows, scale)

    # normal segments
    segment = columns // SEED_STEP
    k = columns % SEED_STEP
    ra = seed_r[:, segment]
    rb = seed_r[:, segment + 1]
    ta = seed_t[:, segment]
    tb = seed_t[:, segment + 1]
    r = ra + ((k * (rb - ra)) >> 2)
    step = (tb - ta) & POLAR_MASK
    step = np.where(step >> (POLAR_W - 1), step - (1 << POLAR_W), step)
    t = (ta + ((k * step) >> 2)) & POLAR_MASK

    # exact segments near the origin
    exact = exact_segments(dx0, dy0)[:, segment]
    if exact.any():
        row_index, column_index = np.nonzero(exact)
        exact_r, exact_t = exact_points(dx0 + column_index, dy0 + row_index, scale)
        r[row_index, column_index] = exact_r
        t[row_index, column_index] = exact_t
    return r, t


def tile_polar_reference(dx0, dy0, scale):
    """Return tile_polar's result computed pixel by pixel with Python integers."""
    r = np.zeros((TILE_H, TILE_W), dtype=np.int64)
    t = np.zeros((TILE_H, TILE_W), dtype=np.int64)
    for j in range(TILE_H):
        dy = dy0 + j
        seeds = [exact_point(dx0 + SEED_STEP * m, dy, scale) for m in range(SEEDS_PER_ROW)]
        for i in range(TILE_W):
            m, k = divmod(i, SEED_STEP)
            start = dx0 + SEED_STEP * m
            if -EXACT_NEAR <= dy <= EXACT_NEAR and -EXACT_NEAR - SEED_STEP <= start <= EXACT_NEAR:
                r[j, i], t[j, i] = exact_point(dx0 + i, dy, scale)
            else:
                r[j, i], t[j, i] = interpolate_segment(*seeds[m], *seeds[m + 1], k)
    return r, t


# Samples and interpolation


def sample_fields(r, t):
    """Split R and T into (c, fr, b, ft)."""
    return r >> 6, (r >> 2) & 15, t >> 6, (t >> 2) & 15


def interpolate(s00, s01, s10, s11, fr, ft):
    """Return the bilinear interpolation of four samples."""
    h0 = s00 * (16 - fr) + s01 * fr
    h1 = s10 * (16 - fr) + s11 * fr
    return (h0 * (16 - ft) + h1 * ft + 128) >> 8


def decay_merge(old, decay, new):
    """Return max(old - decay, new) with the subtraction saturating at 0."""
    return np.maximum(np.maximum(np.asarray(old, dtype=np.int64) - decay, 0), new)


# Spoke window


def empty_window():
    """Return a window of 32 incomplete slots."""
    return [(slot, False, bytes(SPOKE_CELLS)) for slot in range(WINDOW_SLOTS)]


def window_from_spokes(spokes):
    """Return the window after spokes (azimuth, samples[, complete]) arrive in order."""
    window = empty_window()
    for spoke in spokes:
        azimuth, samples = spoke[0], spoke[1]
        complete = spoke[2] if len(spoke) > 2 else True
        assert len(samples) == SPOKE_CELLS
        window[azimuth % WINDOW_SLOTS] = (azimuth % SPOKES, bool(complete), bytes(samples))
    return window


def _window_arrays(window):
    """Return (azimuths, complete, cells) arrays of a window snapshot."""
    assert len(window) == WINDOW_SLOTS
    azimuths = np.zeros(WINDOW_SLOTS, dtype=np.int64)
    complete = np.zeros(WINDOW_SLOTS, dtype=bool)
    cells = np.zeros((WINDOW_SLOTS, SPOKE_CELLS), dtype=np.int64)
    for slot, entry in enumerate(window):
        if entry is None:
            continue
        azimuth, done, samples = entry
        assert azimuth % WINDOW_SLOTS == slot, f"slot {slot} holds azimuth {azimuth}"
        azimuths[slot] = azimuth
        complete[slot] = done
        cells[slot] = np.frombuffer(bytes(samples), dtype=np.uint8)
    return azimuths, complete, cells


def new_samples(r, t, window):
    """Return (new, inside) arrays for pixels of given R and T against a window."""
    azimuths, complete, cells = _window_arrays(window)
    c, fr, b, ft = sample_fields(np.asarray(r, dtype=np.int64), np.asarray(t, dtype=np.int64))
    b1 = (b + 1) % SPOKES
    slot0 = b % WINDOW_SLOTS
    slot1 = b1 % WINDOW_SLOTS

    # window test
    inside = (c <= MAX_RANGE_CELL)
    inside &= complete[slot0] & (azimuths[slot0] == b)
    inside &= complete[slot1] & (azimuths[slot1] == b1)

    # four samples, clamped to a legal cell where unused
    q = np.minimum(c, MAX_RANGE_CELL)
    s00 = cells[slot0, q]
    s01 = cells[slot0, q + 1]
    s10 = cells[slot1, q]
    s11 = cells[slot1, q + 1]
    new = interpolate(s00, s01, s10, s11, fr, ft)
    return np.where(inside, new, 0), inside


# Tiles


def as_header(header):
    """Return a TileHeader from a TileHeader, a tuple or a 128-bit beat."""
    if isinstance(header, TileHeader):
        return header
    if isinstance(header, (int, np.integer)):
        return unpack_header(int(header))
    return TileHeader(*header)


def tile_samples(header, window):
    """Return the (new, inside) arrays [32][64] of a tile against a window snapshot."""
    header = as_header(header)
    r, t = tile_polar(header.dx0, header.dy0, header.scale)
    return new_samples(r, t, window)


def tile_bearings(header):
    """Return the sorted integer bearings b that pixels of a tile within cell 510 read."""
    header = as_header(header)
    r, t = tile_polar(header.dx0, header.dy0, header.scale)
    c, _, b, _ = sample_fields(r, t)
    return sorted(int(bearing) for bearing in np.unique(b[c <= MAX_RANGE_CELL]))


def merged_tile(header, old_tile, window):
    """Return the 2,048 merged bytes of a tile from its old bytes and a window snapshot."""
    header = as_header(header)
    assert len(old_tile) == TILE_BYTES
    old = np.frombuffer(bytes(old_tile), dtype=np.uint8).reshape(TILE_H, TILE_W)
    new, _ = tile_samples(header, window)
    out = decay_merge(old, header.decay, new)
    return out.astype(np.uint8).tobytes()


def tile_words(tile):
    """Return the 256 words of 64 bits of a tile."""
    data = bytes(tile)
    return [int.from_bytes(data[8 * n:8 * n + 8], "little") for n in range(TILE_WORDS)]


def words_tile(words):
    """Return the bytes of a tile from its 256 words."""
    return b"".join(int(word).to_bytes(8, "little") for word in words)


def link_beats(tile):
    """Return the 128 link data beats of 128 bits of a tile."""
    data = bytes(tile)
    return [int.from_bytes(data[16 * n:16 * n + 16], "little") for n in range(LINK_BEATS)]


def beats_tile(beats):
    """Return the bytes of a tile from its 128 link data beats."""
    return b"".join(int(beat).to_bytes(16, "little") for beat in beats)


def axi_beats(tile):
    """Return the 64 AXI data beats of 256 bits of a tile, lowest address first."""
    data = bytes(tile)
    return [int.from_bytes(data[32 * n:32 * n + 32], "little") for n in range(TILE_BYTES // 32)]


# Tile header beat


def pack_header(header):
    """Return the 128-bit header beat of a tile."""
    header = as_header(header)
    beat = header.view & 0x7
    beat |= (header.tx & 0x3F) << 3
    beat |= (header.ty & 0x7F) << 9
    beat |= (header.dx0 & 0xFFFF) << 16
    beat |= (header.dy0 & 0xFFFF) << 32
    beat |= (header.scale & 0xFFFF) << 48
    beat |= (header.decay & 0xFF) << 64
    beat |= (header.expiry & 0xFFFF) << 72
    return beat


def unpack_header(beat):
    """Return the TileHeader of a 128-bit header beat."""
    return TileHeader(view=field(beat, 0, 3),
                      tx=field(beat, 3, 6),
                      ty=field(beat, 9, 7),
                      dx0=signed(field(beat, 16, 16), 16),
                      dy0=signed(field(beat, 32, 16), 16),
                      scale=field(beat, 48, 16),
                      decay=field(beat, 64, 8),
                      expiry=field(beat, 72, 16))


# Packets


def packet_header(kind, low=0):
    """Return a packet header word of a type with its low header field."""
    return (kind << 60) | low


def spoke_packet(azimuth, samples):
    """Return the 65 words of a spoke packet."""
    data = bytes(samples)
    assert len(data) == SPOKE_CELLS
    words = [packet_header(PKT_SPOKE, azimuth & 0xFFF)]
    words += [int.from_bytes(data[8 * w:8 * w + 8], "little") for w in range(SPOKE_WORDS)]
    return words


def view_packet(view, config):
    """Return the 3 words of a view configuration packet."""
    word1 = config.origin_x & 0x3FFF
    word1 |= (config.origin_y & 0x3FFF) << 16
    word1 |= (config.scale & 0xFFFF) << 32
    word1 |= (config.decay & 0xFF) << 48
    word1 |= (config.enable & 1) << 56
    return [packet_header(PKT_VIEW, view & 0x7), word1, config.base & ADDRESS_MASK]


def global_packet(pace=PACE_RESET, expiry=EXPIRY_RESET):
    """Return the 2 words of a global settings packet."""
    return [packet_header(PKT_GLOBAL), (pace & 0xFFFF) | ((expiry & 0xFFFF) << 16)]


def packet_type(words):
    """Return the type of a packet from its header word."""
    return field(words[0], 60, 4)


def parse_spoke_packet(words):
    """Return (azimuth, samples) of a spoke packet."""
    assert packet_type(words) == PKT_SPOKE and len(words) == PKT_WORDS[PKT_SPOKE]
    data = b"".join(int(word).to_bytes(8, "little") for word in words[1:])
    return field(words[0], 0, 12), data


def parse_view_packet(words):
    """Return (view, ViewConfig) of a view configuration packet."""
    assert packet_type(words) == PKT_VIEW and len(words) == PKT_WORDS[PKT_VIEW]
    word1 = words[1]
    config = ViewConfig(origin_x=signed(field(word1, 0, 14), 14),
                        origin_y=signed(field(word1, 16, 14), 14),
                        scale=field(word1, 32, 16),
                        decay=field(word1, 48, 8),
                        enable=field(word1, 56, 1),
                        base=words[2] & BASE_MASK)
    return field(words[0], 0, 3), config


def parse_global_packet(words):
    """Return (pace, expiry) of a global settings packet."""
    assert packet_type(words) == PKT_GLOBAL and len(words) == PKT_WORDS[PKT_GLOBAL]
    return field(words[1], 0, 16), field(words[1], 16, 16)


def config_writes(words):
    """Return the (cfg_view, cfg_field, cfg_data, cfg_last) writes of a committed packet."""
    kind = packet_type(words)
    if kind == PKT_GLOBAL:
        return [(0, CFG_GLOBAL, words[1] & 0xFFFFFFFF, 1)]
    assert kind == PKT_VIEW
    view = field(words[0], 0, 3)
    position = words[1] & 0x3FFF3FFF
    render = field(words[1], 32, 25)
    base = words[2] & ADDRESS_MASK
    return [(view, CFG_POSITION, position, 0),
            (view, CFG_RENDER, render, 0),
            (view, CFG_BASE, base, 1)]


# Sweep


def tile_address(base, tx, ty):
    """Return the frame-memory address of a tile."""
    return ((base & BASE_MASK) + TILE_BYTES * (VIEW_TILES_X * ty + tx)) & ADDRESS_MASK


def tile_header(view, tx, ty, config, expiry=EXPIRY_RESET):
    """Return the TileHeader of a tile of a view."""
    return TileHeader(view=view,
                      tx=tx,
                      ty=ty,
                      dx0=TILE_W * tx - config.origin_x,
                      dy0=TILE_H * ty - config.origin_y,
                      scale=config.scale,
                      decay=config.decay,
                      expiry=expiry)


def tile_position(tx, ty):
    """Return the position index of a tile, which sets its pace slot."""
    return VIEW_TILES_X * ty + tx


def sweep(views, expiry=EXPIRY_RESET):
    """Yield (position, TileHeader, address) for every tile of a sweep in dealing order."""
    for ty in range(VIEW_TILES_Y):
        for tx in range(VIEW_TILES_X):
            for view, config in enumerate(views):
                if config.enable:
                    header = tile_header(view, tx, ty, config, expiry)
                    yield tile_position(tx, ty), header, tile_address(config.base, tx, ty)


def earliest_deal(position, pace):
    """Return the first cycle after the sweep start at which tiles of a position may be dealt."""
    return position * pace


def is_late(position, dealt, pace):
    """Return whether a tile of a position dealt at cycle dealt counts in status_late."""
    return pace != 0 and dealt >= (position + 1) * pace


def revisit_bounds(start1, start2, pace, position=0, next_pace=None):
    """Return the (least, greatest) revisit interval of a position over two sweeps without late tiles.

    The first sweep runs at pace and the second at next_pace, by default the
    same. A change of pace moves the position by position * (next_pace - pace).
    """
    if next_pace is None:
        next_pace = pace
    centre = start2 - start1 + position * (next_pace - pace)
    return centre - pace, centre + next_pace


# Frame-memory responses


def read_beat_errors(read_beats):
    """Return, for each R beat (id, rlast, rresp), whether it sets status_axi_error.

    Beats are counted per ID, the slice number in the two low bits of the ID,
    and every 16 beats of an ID make one burst, whatever RLAST says.
    """
    counts = [0] * NUM_SLICES
    errors = []
    for rid, rlast, rresp in read_beats:
        slice_number = rid & (NUM_SLICES - 1)
        last_expected = counts[slice_number] == BURST_BEATS - 1
        counts[slice_number] = (counts[slice_number] + 1) % BURST_BEATS
        errors.append(rresp != RESP_OKAY or bool(rlast) != last_expected)
    return errors


def axi_error(read_beats, write_responses=()):
    """Return whether status_axi_error is set after R beats (id, rlast, rresp) and B responses."""
    return any(read_beat_errors(read_beats)) or any(bresp != RESP_OKAY for bresp in write_responses)


def read_burst(rid, rresp=RESP_OKAY, fault_beat=0, fault_resp=None):
    """Return the 16 R beats (id, rlast, rresp) of one burst of an ID.

    RLAST is inverted on beat fault_beat (1 to 16, none for 0), which also
    carries fault_resp when given.
    """
    beats = []
    for beat in range(1, BURST_BEATS + 1):
        rlast = (beat == BURST_BEATS) != (beat == fault_beat)
        resp = fault_resp if beat == fault_beat and fault_resp is not None else rresp
        beats.append((rid, rlast, resp))
    return beats


# Accuracy against exact geometry


def accuracy(r, t, dx, dy, scale):
    """Return per-pixel (range error in cells, bearing error in spokes, position error in pixels)."""
    distance = np.hypot(dx, dy)
    cells_per_pixel = scale / 4096.0
    range_error = r / 64.0 - cells_per_pixel * distance
    bearing = np.degrees(np.arctan2(dx, -dy)) * SPOKES / 360.0
    bearing_error = np.mod(t / 64.0 - bearing + SPOKES / 2, SPOKES) - SPOKES / 2
    radial = range_error / cells_per_pixel
    tangential = bearing_error * 2 * math.pi / SPOKES * distance
    return range_error, bearing_error, np.hypot(radial, tangential)


def random_tile(rng, near_origin=False):
    """Return (dx0, dy0, scale) of a random legal tile, optionally near its origin."""
    scale = int(round(4096 * math.exp(rng.uniform(math.log(0.05), math.log(65535 / 4096)))))
    if near_origin:
        return int(rng.integers(-72, 9)), int(rng.integers(-40, 9)), scale
    origin_x = int(rng.integers(-8192, 8192))
    origin_y = int(rng.integers(-8192, 8192))
    tx = int(rng.integers(0, VIEW_TILES_X))
    ty = int(rng.integers(0, VIEW_TILES_Y))
    return TILE_W * tx - origin_x, TILE_H * ty - origin_y, scale


def measure_accuracy(tiles=400, near_tiles=200, seed=1):
    """Return the largest errors against exact geometry over random tiles."""
    rng = np.random.default_rng(seed)
    figures = dict.fromkeys(("position_px", "position_px_all", "radial_px", "tangential_px",
                             "range_cells_64", "bearing_spokes_64",
                             "range_cells_1024", "bearing_spokes_1024"), 0.0)
    figures.update(pixels=0, pixels_all=0, left_out=0)
    rows = np.arange(TILE_H)[:, None]
    columns = np.arange(TILE_W)[None, :]
    segment = np.arange(TILE_W) // SEED_STEP

    def update(key, values, selected):
        if selected.any():
            figures[key] = max(figures[key], float(np.abs(values[selected]).max()))

    for index in range(tiles + near_tiles):
        dx0, dy0, scale = random_tile(rng, near_origin=index >= tiles)
        r, t = tile_polar(dx0, dy0, scale)
        dx = (dx0 + columns + 0 * rows).astype(float)
        dy = (dy0 + rows + 0 * columns).astype(float)
        distance = np.hypot(dx, dy)
        cells_per_pixel = scale / 4096.0
        range_error, bearing_error, position = accuracy(r, t, dx, dy, scale)

        # leave out pixels interpolated from a saturated seed
        seed_r, _ = exact_points(dx0 + SEED_STEP * np.arange(SEEDS_PER_ROW)[None, :], dy0 + rows, scale)
        unsaturated = (seed_r[:, segment] < POLAR_MAX) & (seed_r[:, segment + 1] < POLAR_MAX)
        in_range = unsaturated & (distance * cells_per_pixel < MAX_RANGE_CELL + 1)
        figures["pixels"] += int(in_range.sum())
        figures["pixels_all"] += int(unsaturated.sum())
        figures["left_out"] += int((~unsaturated).sum())

        update("position_px", position, in_range)
        update("position_px_all", position, unsaturated)
        update("radial_px", range_error / cells_per_pixel, in_range)
        update("tangential_px", bearing_error * 2 * math.pi / SPOKES * distance, in_range)
        update("range_cells_64", range_error, unsaturated & (distance > 64))
        update("bearing_spokes_64", bearing_error, unsaturated & (distance > 64))
        update("range_cells_1024", range_error, unsaturated & (distance > 1024))
        update("bearing_spokes_1024", bearing_error, unsaturated & (distance > 1024))
    return figures


def scan_row(job):
    """Return the worst pixels of row offset dy at a scale, over every legal dx and seed phase."""
    dy, scale = job
    seeds_dx = np.arange(-8191, 12033)
    r, t = exact_points(seeds_dx, np.full(seeds_dx.size, dy), scale)
    cells_per_pixel = scale / 4096.0
    start = seeds_dx[:-SEED_STEP]
    worst = {"in_range": (0.0, 0, dy), "unsaturated": (0.0, 0, dy)}
    for k in range(SEED_STEP):
        ra = r[:-SEED_STEP]
        rb = r[SEED_STEP:]
        rp = ra + ((k * (rb - ra)) >> 2)
        step = (t[SEED_STEP:] - t[:-SEED_STEP]) & POLAR_MASK
        step = np.where(step >> (POLAR_W - 1), step - (1 << POLAR_W), step)
        tp = (t[:-SEED_STEP] + ((k * step) >> 2)) & POLAR_MASK
        dx = start + k

        # take exact segments from the exact points
        if abs(dy) <= EXACT_NEAR:
            exact = (start >= -EXACT_NEAR - SEED_STEP) & (start <= EXACT_NEAR)
            rp = np.where(exact, r[k:k + start.size], rp)
            tp = np.where(exact, t[k:k + start.size], tp)

        legal = (dx <= 12031) & (ra < POLAR_MAX) & (rb < POLAR_MAX)
        position = accuracy(rp, tp, dx.astype(float), float(dy), scale)[2]
        in_range = legal & (np.hypot(dx, dy) * cells_per_pixel < MAX_RANGE_CELL + 1)
        for key, selected in (("in_range", in_range), ("unsaturated", legal)):
            if selected.any():
                index = int(np.argmax(np.where(selected, position, 0.0)))
                if position[index] > worst[key][0]:
                    worst[key] = (float(position[index]), int(dx[index]), dy)
    return worst


def scan_accuracy(scale, workers=4):
    """Return the worst position errors over every legal pixel and seed phase at a scale."""
    import multiprocessing

    rows = range(-8191, 10368)
    progress = len(rows) // 10
    worst = {"in_range": (0.0, 0, 0), "unsaturated": (0.0, 0, 0)}
    with multiprocessing.Pool(workers) as pool:
        for count, result in enumerate(pool.imap_unordered(scan_row, [(dy, scale) for dy in rows], 64)):
            for key in worst:
                worst[key] = max(worst[key], result[key])
            if (count + 1) % progress == 0:
                print(f"scan: {count + 1} of {len(rows)} rows, worst {worst['in_range'][0]:.3f} pixels "
                      f"within cell 511", flush=True)
    return worst


# Self-check


def selftest():
    """Run a quick self-check and return 0 when it passes."""
    print("selftest: arctangent table")
    for i, angle in enumerate(ATAN_TABLE):
        assert angle == round(math.atan(2.0 ** -i) * (1 << ANGLE_W) / (2 * math.pi))

    print("selftest: one point worked by hand")
    assert cordic(1, 0) == (116, 259672)
    assert exact_point(1, 0, 4096) == (70, 64918)

    print("selftest: vector CORDIC against scalar CORDIC")
    rng = np.random.default_rng(7)
    dx = rng.integers(-8191, 12033, 2000)
    dy = rng.integers(-8191, 10368, 2000)
    r, t = exact_points(dx, dy, 4096)
    for n in range(0, 2000, 50):
        assert (int(r[n]), int(t[n])) == exact_point(int(dx[n]), int(dy[n]), 4096)

    print("selftest: tile with the origin inside, vector against pixel by pixel")
    r, t = tile_polar(-20, -10, 3000)
    r_ref, t_ref = tile_polar_reference(-20, -10, 3000)
    assert np.array_equal(r, r_ref) and np.array_equal(t, t_ref)

    print("selftest: packets and header beat")
    header = TileHeader(5, 59, 67, -1, 2, 0x1000, 3, 343)
    assert unpack_header(pack_header(header)) == header
    config = ViewConfig(-1, 100, 0x1000, 3, 1, 0x12345800)
    assert parse_view_packet(view_packet(5, config)) == (5, config)

    print("selftest: merged tile")
    spokes = [(a, bytes([a % 256]) * SPOKE_CELLS) for a in range(1000, 1032)]
    window = window_from_spokes(spokes)
    old = bytes(range(256)) * 8
    start = time.perf_counter()
    merged = merged_tile(header, old, window)
    elapsed = time.perf_counter() - start
    assert len(merged) == TILE_BYTES
    print(f"selftest: merged tile in {elapsed * 1000:.1f} ms")

    print("selftest: accuracy on 60 tiles")
    figures = measure_accuracy(tiles=40, near_tiles=20, seed=3)
    print(f"selftest: largest position error {figures['position_px']:.3f} pixels")
    assert figures["position_px"] < 1.0

    print("selftest: PASS")
    return 0


def main(argv=None):
    """Parse the command line and run the self-check."""
    parser = argparse.ArgumentParser(description="Scan converter reference model")
    parser.add_argument("--selftest", action="store_true", help="run a quick self-check")
    parser.add_argument("--scan", type=int, metavar="SCALE",
                        help="measure the position error of every legal pixel at a range scale")
    parser.add_argument("--workers", type=int, default=4, help="processes for --scan")
    arguments = parser.parse_args(argv)
    if arguments.selftest:
        return selftest()
    if arguments.scan is not None:
        print(f"scan: range scale {arguments.scan} ({arguments.scan / 4096:.4f} cells a pixel)")
        worst = scan_accuracy(arguments.scan, arguments.workers)
        for key, label in (("in_range", "within cell 511"), ("unsaturated", "below the range limit")):
            error, dx, dy = worst[key]
            print(f"scan: {label}, largest position error {error:.3f} pixels at dx {dx}, dy {dy}")
        return 0 if worst["in_range"][0] < 1.0 else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
