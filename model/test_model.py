# Reference model tests

import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import psc_model as model  # noqa: E402


def uniform_window(first, value):
    """Return a window of 32 complete spokes from azimuth first, every cell at value."""
    spokes = [((first + n) % model.SPOKES, bytes([value]) * model.SPOKE_CELLS) for n in range(32)]
    return model.window_from_spokes(spokes)


# Exact point


def test_atan_table():
    for i, angle in enumerate(model.ATAN_TABLE):
        assert angle == round(math.atan(2.0 ** -i) * 2 ** 20 / (2 * math.pi))


def test_cordic_worked_by_hand():
    # (1, 0) starts at X = 0, Y = 64. Y reaches -1 at step 6 and stays there, because
    # -1 >>> i is -1, so X gains 1 on each later step and ends at 116.
    assert model.cordic(1, 0) == (116, 259672)
    assert model.exact_point(1, 0, 4096) == (70, 64918)
    assert model.exact_point(1, 0, 8192) == (140, 64918)


def test_cordic_origin():
    r, t = model.exact_point(0, 0, 65535)
    assert r == 0
    assert t == sum(model.ATAN_TABLE) >> 2


def test_cordic_cardinal_bearings():
    for dx, dy, spoke in ((0, -1000, 0), (1000, 0, 1024), (0, 1000, 2048), (-1000, 0, 3072)):
        r, t = model.exact_point(dx, dy, 4096)
        error = (t - spoke * 64 + 2 ** 17) % 2 ** 18 - 2 ** 17
        assert abs(error) <= 4, (dx, dy, t)
        assert abs(r - 64000) <= 16, (dx, dy, r)


def test_cordic_range_saturates():
    assert model.exact_point(12032, 10367, 65535)[0] == model.POLAR_MAX


def test_cordic_stays_in_23_bits():
    # offsets at the corners of the legal box, seed column 64 included
    for dx in (-8191, 12032):
        for dy in (-8191, 10367):
            model.cordic(dx, dy)
    dx = np.array([-8191, 12032, -8191, 12032, 0, 12032, -8191, 0])
    dy = np.array([-8191, -8191, 10367, 10367, 10367, 0, 0, -8191])
    model.exact_points(dx, dy, 65535)


def test_vector_matches_scalar():
    rng = np.random.default_rng(11)
    dx = rng.integers(-8191, 12033, 3000)
    dy = rng.integers(-8191, 10368, 3000)
    scale = 1234
    r, t = model.exact_points(dx, dy, scale)
    for n in range(0, 3000, 7):
        assert (int(r[n]), int(t[n])) == model.exact_point(int(dx[n]), int(dy[n]), scale)


# Seeds and steps


def test_segment_worked_by_hand():
    # falling range rounds toward minus infinity
    assert model.interpolate_segment(1000, 500, 990, 500, 1) == (997, 500)
    assert model.interpolate_segment(1000, 500, 990, 500, 3) == (992, 500)

    # bearing steps across north by the short way
    ta = 2 ** 18 - 10
    assert model.interpolate_segment(0, ta, 0, 6, 3) == (0, 2)
    assert model.interpolate_segment(0, 6, 0, ta, 1) == (0, 2)


def test_exact_segments():
    exact = model.exact_segments(-20, -10)
    rows, segments = np.nonzero(exact)
    assert set(rows) == set(range(2, 19))
    assert set(segments) == {2, 3, 4, 5, 6, 7}
    assert not model.exact_segments(-20, 9).any()
    assert not model.exact_segments(9, 0).any()
    assert model.exact_segments(8, 0)[:, 0].any()
    assert model.exact_segments(-12, 0)[:, 0].any()
    assert not model.exact_segments(-13, 0)[:, 0].any()


def test_tile_polar_matches_reference():
    rng = np.random.default_rng(5)
    tiles = [(-20, -10, 3000), (-1000, 500, 4096), (5, -8, 65535), (-70, -40, 205)]
    tiles += [model.random_tile(rng, near_origin=n % 2 == 0) for n in range(16)]
    for dx0, dy0, scale in tiles:
        r, t = model.tile_polar(dx0, dy0, scale)
        r_ref, t_ref = model.tile_polar_reference(dx0, dy0, scale)
        assert np.array_equal(r, r_ref)
        assert np.array_equal(t, t_ref)


def test_tile_polar_exact_pixels():
    r, t = model.tile_polar(-30, -16, 4096)
    for j, i in ((16, 30), (10, 25), (24, 38)):
        assert (r[j, i], t[j, i]) == model.exact_point(i - 30, j - 16, 4096)


def test_seeds_shared_with_next_tile():
    r, t = model.tile_polar(640, -300, 4096)
    r_next, t_next = model.tile_polar(704, -300, 4096)
    seed = model.exact_points(np.full(32, 704), -300 + np.arange(32), 4096)
    assert np.array_equal(r_next[:, 0], seed[0])
    assert np.array_equal(t_next[:, 0], seed[1])
    assert np.all(np.abs(r[:, 63] - r_next[:, 0]) < 64)


# Samples and interpolation


def test_interpolation_worked_by_hand():
    # h0 = 100 * 12 + 200 * 4 = 2000, h1 = 50 * 4 = 200, (16000 + 1600 + 128) >> 8 = 69
    assert model.interpolate(100, 200, 0, 50, 4, 8) == 69
    assert model.interpolate(255, 255, 255, 255, 15, 15) == 255
    assert model.interpolate(7, 99, 99, 99, 0, 0) == 7


def test_decay_merge_worked_by_hand():
    assert model.decay_merge(10, 20, 5) == 5
    assert model.decay_merge(200, 20, 5) == 180
    assert model.decay_merge(200, 20, 190) == 190
    assert model.decay_merge(0, 255, 0) == 0


def test_sample_fields():
    c, fr, b, ft = model.sample_fields(np.int64((510 << 6) | 0b110111), np.int64((4095 << 6) | 0b101011))
    assert (c, fr, b, ft) == (510, 13, 4095, 10)


def test_window_test():
    window = uniform_window(4080, 100)
    bearing = 4090 * 64

    # inside, range limit at cell 510
    for cell, inside in ((0, True), (510, True), (511, False), (4095, False)):
        new, flag = model.new_samples(np.array([cell << 6]), np.array([bearing]), window)
        assert bool(flag[0]) == inside
        assert new[0] == (100 if inside else 0)

    # spoke b + 1 wraps past north to spoke 0
    wrapped = uniform_window(4080, 100)
    inside = model.new_samples(np.array([64]), np.array([4095 * 64]), wrapped)[1]
    assert inside[0]

    # outside the window, incomplete and stale slots
    assert not model.new_samples(np.array([64]), np.array([4079 * 64]), window)[1][0]
    incomplete = list(window)
    incomplete[4091 % 32] = (4091, False, bytes(512))
    assert not model.new_samples(np.array([64]), np.array([bearing]), incomplete)[1][0]
    assert not model.new_samples(np.array([64]), np.array([4091 * 64]), incomplete)[1][0]
    assert model.new_samples(np.array([64]), np.array([4089 * 64]), incomplete)[1][0]


def test_sample_positions():
    spokes = []
    for n in range(32):
        cells = bytearray(512)
        cells[200] = 4 * n
        cells[201] = 4 * n + 2
        spokes.append((1000 + n, bytes(cells)))
    window = model.window_from_spokes(spokes)

    # bearing 1010.5, cell 200.25: S00 = 40, S01 = 42, S10 = 44, S11 = 46
    r = np.array([(200 << 6) | (4 << 2)])
    t = np.array([(1010 << 6) | (8 << 2)])
    new, inside = model.new_samples(r, t, window)
    assert inside[0]
    assert new[0] == (((40 * 12 + 42 * 4) * 8 + (44 * 12 + 46 * 4) * 8 + 128) >> 8)


def test_window_from_spokes_keeps_latest():
    window = model.window_from_spokes([(5, bytes(512)), (37, bytes([1]) * 512), (6, bytes(512), False)])
    assert window[5][0] == 37 and window[5][1]
    assert window[6] == (6, False, bytes(512))


# Tiles


def test_merged_tile_far_from_radar():
    header = model.TileHeader(0, 3, 3, 5000, 5000, 4096, 10)
    old = bytes(range(256)) * 8
    merged = model.merged_tile(header, old, uniform_window(0, 255))
    assert merged == bytes(max(value - 10, 0) for value in old)


def test_merged_tile_uniform_spokes():
    # origin 2,000 pixels west of the tile at 0.125 cells a pixel, bearings 1019 to 1029
    header = model.TileHeader(0, 0, 0, 2000, -16, 512, 1)
    window = uniform_window(1008, 77)
    old = bytes([200]) * 1024 + bytes([50]) * 1024
    merged = model.merged_tile(header, old, window)
    assert merged[:1024] == bytes([199]) * 1024
    assert merged[1024:] == bytes([77]) * 1024


def test_tile_bearings():
    header = model.TileHeader(0, 0, 0, 2000, -16, 512, 1)
    bearings = model.tile_bearings(header)
    assert bearings[0] >= 1018 and bearings[-1] <= 1030
    assert model.tile_bearings(model.TileHeader(0, 0, 0, 5000, 5000, 4096, 1)) == []


def test_merged_tile_header_forms():
    header = model.TileHeader(2, 7, 9, -30, -16, 3000, 4, 343)
    window = uniform_window(0, 90)
    old = bytes(2048)
    expected = model.merged_tile(header, old, window)
    assert model.merged_tile(model.pack_header(header), old, window) == expected
    assert model.merged_tile(tuple(header), old, window) == expected


def test_merged_tile_speed():
    header = model.TileHeader(0, 0, 0, -30, -16, 3000, 4)
    window = uniform_window(0, 90)
    start = time.perf_counter()
    for _ in range(10):
        model.merged_tile(header, bytes(2048), window)
    elapsed = (time.perf_counter() - start) / 10
    print(f"merged tile: {elapsed * 1000:.1f} ms")
    assert elapsed < 0.5


def test_tile_data_formats():
    tile = bytes((n * 7) % 256 for n in range(2048))
    words = model.tile_words(tile)
    assert words[0] == int.from_bytes(tile[0:8], "little")
    assert (words[8 * 3 + 2] >> 40) & 0xFF == tile[64 * 3 + 8 * 2 + 5]
    beats = model.link_beats(tile)
    assert beats[5] == words[10] | (words[11] << 64)
    assert model.words_tile(words) == tile
    assert model.beats_tile(beats) == tile
    axi = model.axi_beats(tile)
    assert len(axi) == 64 and axi[1] == beats[2] | (beats[3] << 128)


# Header beat and packets


def test_header_worked_by_hand():
    header = model.TileHeader(view=5, tx=59, ty=67, dx0=-1, dy0=2, scale=0x1000, decay=3, expiry=343)
    beat = 0x0157_03_1000_0002_FFFF_87DD
    assert model.pack_header(header) == beat
    assert model.unpack_header(beat) == header
    assert model.pack_header(header) >> 88 == 0


def test_view_packet_worked_by_hand():
    config = model.ViewConfig(origin_x=-1, origin_y=100, scale=0x1000, decay=3, enable=1, base=0x12345FFF)
    words = model.view_packet(5, config)
    assert words == [0x2000000000000005, 0x0103100000643FFF, 0x12345FFF]
    view, parsed = model.parse_view_packet(words)
    assert view == 5
    assert parsed == config._replace(base=0x12345800)


def test_view_packet_limits():
    for origin in (-8192, 8191):
        config = model.ViewConfig(origin, origin, 65535, 255, 1, 0xFFFFF800)
        assert model.parse_view_packet(model.view_packet(7, config)) == (7, config)


def test_global_packet_worked_by_hand():
    words = model.global_packet(480, 343)
    assert words == [0x3000000000000000, 0x015701E0]
    assert model.parse_global_packet(words) == (480, 343)


def test_spoke_packet():
    samples = bytes(range(256)) * 2
    words = model.spoke_packet(4095, samples)
    assert len(words) == 65
    assert words[0] == 0x1000000000000FFF
    assert words[1] == 0x0706050403020100
    assert model.parse_spoke_packet(words) == (4095, samples)


def test_config_writes():
    config = model.ViewConfig(origin_x=-1, origin_y=100, scale=0x1000, decay=3, enable=1, base=0x12345800)
    writes = model.config_writes(model.view_packet(5, config))
    assert writes == [(5, model.CFG_POSITION, 0x00643FFF, 0),
                      (5, model.CFG_RENDER, 0x01031000, 0),
                      (5, model.CFG_BASE, 0x12345800, 1)]
    assert model.config_writes(model.global_packet(96, 20)) == [(0, model.CFG_GLOBAL, 0x00140060, 1)]


# Sweep


def test_tile_address():
    assert model.tile_address(0x10000000, 0, 0) == 0x10000000
    assert model.tile_address(0x10000000, 1, 0) == 0x10000800
    assert model.tile_address(0x10000000, 59, 67) == 0x10000000 + 2048 * 4079
    assert model.tile_address(0x100007FF, 0, 1) == 0x10000000 + 2048 * 60


def test_sweep_order():
    views = [model.ViewConfig()] * 8
    views[1] = model.ViewConfig(100, 200, 4096, 2, 1, 0x1000000)
    views[6] = model.ViewConfig(-5, 7, 2048, 1, 1, 0x2000000)
    tiles = list(model.sweep(views, expiry=99))
    assert len(tiles) == 2 * 60 * 68
    position, header, address = tiles[0]
    assert (position, header, address) == (0, model.TileHeader(1, 0, 0, -100, -200, 4096, 2, 99), 0x1000000)
    assert tiles[1][0] == 0
    assert tiles[1][1].view == 6 and tiles[1][1].dx0 == 5 and tiles[1][1].dy0 == -7
    assert tiles[2][0] == 1 and tiles[2][1][:3] == (1, 1, 0)
    assert tiles[120][0] == 60 and tiles[120][1][:3] == (1, 0, 1)
    assert tiles[-1][0] == 4079
    assert tiles[-1][2] == 0x2000000 + 2048 * 4079


def test_pace_slots():
    assert model.PACE_RESET == 3840
    assert model.tile_position(7, 2) == 127
    assert model.earliest_deal(10, 3840) == 38400
    assert not model.is_late(10, 42239, 3840)
    assert model.is_late(10, 42240, 3840)
    assert not model.is_late(10, 10 ** 9, 0)
    assert model.revisit_bounds(1000, 20000, 480) == (18520, 19480)
    assert model.revisit_bounds(1000, 20000, 400, position=10, next_pace=3840) == (53000, 57240)


def paced_deals(views, pace, start, service):
    """Return {(view, position): cycle} of a sweep whose slices take service cycles a tile."""
    deals = {}
    free = start
    for position, header, _ in model.sweep(views):
        dealt = max(start + model.earliest_deal(position, pace), free)
        deals[(header.view, position)] = dealt
        free = dealt + service
    return deals


def test_revisit_views_change():
    # one view in the first sweep, seven more enabled before the next tick
    one = [model.ViewConfig(0, 0, 4096, 1, 1, 0x1000000)] + [model.ViewConfig()] * 7
    eight = [one[0]._replace(base=0x1000000 * (view + 1)) for view in range(8)]
    pace = model.PACE_RESET
    start1 = 0
    start2 = 4080 * pace + 100
    first = paced_deals(one, pace, start1, service=300)
    second = paced_deals(eight, pace, start2, service=300)
    for (view, position), dealt in second.items():
        assert not model.is_late(position, dealt - start2, pace), f"view {view} position {position} late"
    for position in range(4080):
        least, greatest = model.revisit_bounds(start1, start2, pace, position)
        interval = second[(0, position)] - first[(0, position)]
        assert least < interval < greatest, f"position {position} revisited after {interval}"

    # a slot per tile would deal view 0 of position 100 as tile 800
    position = 100
    least, greatest = model.revisit_bounds(start1, start2, pace, position)
    assert start2 + 8 * position * pace - position * pace > greatest


def test_revisit_pace_change():
    config = model.ViewConfig(0, 0, 4096, 1, 1, 0x1000000)
    start2 = 4080 * 400 + 37
    first = paced_deals([config], 400, 0, service=250)
    second = paced_deals([config] * 8, 3840, start2, service=250)
    for position in (0, 1, 59, 60, 63):
        least, greatest = model.revisit_bounds(0, start2, 400, position, next_pace=3840)
        interval = second[(0, position)] - first[(0, position)]
        assert least < interval < greatest


# Frame-memory errors


def interleaved(*bursts):
    """Return the beats of several bursts taken one beat from each in turn."""
    beats = []
    for group in zip(*bursts):
        beats.extend(group)
    return beats


def test_axi_error_clean_bursts():
    beats = []
    for _ in range(3):
        beats += interleaved(*(model.read_burst(rid) for rid in range(4)))
    assert not model.axi_error(beats, [model.RESP_OKAY] * 12)


def test_axi_error_clean_random_interleave():
    # Any order that keeps each ID's own beats in order is clean.
    rng = np.random.default_rng(5)
    queues = {rid: model.read_burst(rid) * 5 for rid in range(4)}
    beats = []
    while any(queues.values()):
        rid = int(rng.choice([rid for rid, queue in queues.items() if queue]))
        beats.append(queues[rid].pop(0))
    assert not model.axi_error(beats)


def test_axi_error_rlast_early():
    for fault_beat in range(1, 16):
        beats = model.read_burst(1, fault_beat=fault_beat)
        assert [beat[1] for beat in beats].count(True) == 2
        assert model.axi_error(beats), fault_beat
        assert model.read_beat_errors(beats) == [beat == fault_beat for beat in range(1, 17)]


def test_axi_error_rlast_missing():
    beats = model.read_burst(3, fault_beat=16)
    assert not any(beat[1] for beat in beats)
    assert model.axi_error(beats)
    assert model.read_beat_errors(beats) == [False] * 15 + [True]


def test_axi_error_count_frames_after_fault():
    # A misplaced RLAST neither restarts nor stops the count, so the bursts
    # after it are clean.
    for fault_beat in (1, 8, 15, 16):
        beats = model.read_burst(0, fault_beat=fault_beat) + model.read_burst(0) * 3
        errors = model.read_beat_errors(beats)
        assert errors.index(True) == fault_beat - 1
        assert errors.count(True) == 1


def test_axi_error_counted_per_id():
    # ID 2 loses its RLAST while ID 0's clean burst interleaves with it. The
    # error is ID 2's beat alone.
    beats = interleaved(model.read_burst(2, fault_beat=16), model.read_burst(0))
    beats += interleaved(model.read_burst(0), model.read_burst(2))
    errors = model.read_beat_errors(beats)
    assert [index for index, error in enumerate(errors) if error] == [30]
    assert beats[30] == (2, False, model.RESP_OKAY)


def test_axi_error_worked_by_hand():
    # Half of ID 0's burst, all of ID 1's, then the rest of ID 0's. Counted
    # across IDs, ID 1's last beat would be the 24th and ID 0's the 32nd.
    first = model.read_burst(0)
    beats = first[:8] + model.read_burst(1) + first[8:]
    assert not model.axi_error(beats)
    shifted = first[:8] + model.read_burst(1)[:15] + [(1, False, model.RESP_OKAY)] + first[8:]
    assert model.read_beat_errors(shifted).index(True) == 23


def test_axi_error_upper_id_bits():
    # Only the two low ID bits name the slice, so ID 6 continues ID 2's count.
    beats = model.read_burst(2)[:8] + [(6, False, model.RESP_OKAY)] * 7 + [(6, True, model.RESP_OKAY)]
    assert not model.axi_error(beats)


def test_axi_error_rlast_with_slverr():
    beats = model.read_burst(1, fault_beat=8, fault_resp=model.RESP_SLVERR)
    assert beats[7] == (1, True, model.RESP_SLVERR)
    assert model.read_beat_errors(beats).count(True) == 1
    assert model.axi_error(beats)


def test_axi_error_responses():
    assert model.axi_error(model.read_burst(0, rresp=model.RESP_SLVERR))
    assert model.axi_error([], [model.RESP_OKAY, model.RESP_SLVERR])
    assert not model.axi_error([], [model.RESP_OKAY])
    assert not model.axi_error([])


# Accuracy


def test_accuracy():
    seed = 1
    tiles = 2000
    near_tiles = 1000
    figures = model.measure_accuracy(tiles=tiles, near_tiles=near_tiles, seed=seed)
    print(f"accuracy: seed {seed}, {tiles} random tiles and {near_tiles} tiles near the origin")
    print(f"accuracy: {figures['pixels']} pixels within cell 511, "
          f"{figures['pixels_all']} with both seeds below the range limit, "
          f"{figures['left_out']} left out")
    print(f"accuracy: within cell 511, largest position error {figures['position_px']:.3f} pixels "
          f"(radial {figures['radial_px']:.3f}, tangential {figures['tangential_px']:.3f})")
    print(f"accuracy: below the range limit, largest position error {figures['position_px_all']:.3f} pixels")
    for distance in (64, 1024):
        print(f"accuracy: beyond {distance} pixels, largest range error "
              f"{figures[f'range_cells_{distance}']:.4f} cells, largest bearing error "
              f"{figures[f'bearing_spokes_{distance}']:.4f} spokes")
    assert figures["position_px"] < 1.0


def main():
    """Run every test of this file and report each result."""
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} of {len(tests)} tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
