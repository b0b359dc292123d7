"""Reference model tests"""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import reference as ref  # noqa: E402


# PRBS7

def test_prbs7_follows_its_recurrence():
    bits = ref.prbs7_bits(0x7F, 300)
    assert all(bits[n] == bits[n - 6] ^ bits[n - 7] for n in range(7, 300))


def test_prbs7_words_put_the_earlier_bit_in_bit_6():
    assert ref.prbs7_words(0x7F, 3) == [0b1111111, 0b0000001, 0b0000011]


def test_prbs7_word_sequence_repeats_after_127_words():
    words = ref.prbs7_words(0x7F, 254)
    assert words[:127] == words[127:]
    assert len(set(words[:127])) == 127


def test_prbs7_next_word_is_set_by_the_word_alone():
    words = ref.prbs7_words(0x35, 20)
    for previous, word in zip(words, words[1:]):
        assert ref.follows_prbs7(previous, word)
    assert not ref.follows_prbs7(words[0], words[0])


def test_prbs7_rejects_a_zero_seed():
    with pytest.raises(ValueError):
        ref.prbs7_words(0, 1)


# Framing

@pytest.mark.parametrize("shift", range(7))
def test_clock_lane_window_is_found_at_every_shift(shift):
    stream = [ref.CLOCK_LANE_WORD] * 3
    bits = "".join(format(word, "07b") for word in stream)
    rotated = bits[shift:] + bits[:shift]
    words = [int(rotated[i:i + 7], 2) for i in range(0, 21, 7)]
    assert ref.clock_lane_shift(words[0], words[1]) == shift
    assert ref.frame_word(words[0], words[1], shift) == 0b1100011


def test_framer_locks_after_four_words_and_holds_through_three_misses():
    framer = ref.Framer()
    states = [framer.step(ref.CLOCK_LANE_WORD) for _ in range(5)]
    assert states[:3] == [False, False, False]
    assert states[3] is True
    for _ in range(3):
        assert framer.step(0) is True
    assert framer.step(ref.CLOCK_LANE_WORD) is True
    for _ in range(3):
        framer.step(0)
    assert framer.step(0) is False


def test_lane_and_clock_lane_slices():
    bus = 0x55 << ((4 * 1 + 2) * 7)
    assert ref.lane_slice(bus, 1, 2) == 0x55
    assert ref.lane_slice(bus, 1, 1) == 0
    assert ref.clock_lane_bus() == 0b1100011_1100011
    assert ref.clock_lane_slice(ref.clock_lane_bus(), 1) == 0b1100011


# Pixel mapping

def test_vesa_lane_words_of_one_pixel():
    pixel = ref.Pixel(r=0b11000001, g=0b10000011, b=0b01000110, de=1, hs=0, vs=1)
    assert ref.pack_pixel(pixel) == (0b1000001, 0b1000001, 0b1100001, 0b0011011)


def test_jeida_lane_words_of_one_pixel():
    pixel = ref.Pixel(r=0b11000001, g=0b10000011, b=0b01000110, de=1, hs=0, vs=1)
    assert ref.pack_pixel(pixel, jeida=True) == (0b0110000, 0b0110000, 0b1100100, 0b0101101)


@pytest.mark.parametrize("jeida", [False, True])
def test_mapping_round_trip(jeida):
    rng = random.Random(7)
    for _ in range(200):
        pixel = ref.Pixel(rng.randrange(256), rng.randrange(256), rng.randrange(256),
                          rng.randrange(2), rng.randrange(2), rng.randrange(2))
        words = ref.pack_pixel(pixel, jeida)
        assert words[3] >> 6 == 0
        assert ref.unpack_pixel(words, jeida) == pixel
        # Bit 6 of lane 3 is ignored on receive
        assert ref.unpack_pixel(words[:3] + (words[3] | 0x40,), jeida) == pixel


def test_pair_puts_pixel_0_on_link_0():
    pixel0 = ref.Pixel(r=1)
    pixel1 = ref.Pixel(b=0x80)
    assert ref.unpack_pair(ref.pack_pair(pixel0, pixel1)) == (pixel0, pixel1)
    assert ref.lane_slice(ref.pack_pair(pixel0, pixel1), 0, 0) == 1


def test_live_vsync_needs_lock_and_no_training():
    vs = [0, 1, 1, 0, 1, 0, 1]
    assert ref.live_vsyncs(vs) == [1, 4, 6]
    assert ref.live_vsyncs(vs, locked=[True] * 4 + [False] * 3) == [1]
    assert ref.live_vsyncs(vs, training=[True] * 2 + [False] * 5) == [4, 6]


# Ring entry

def test_entry_fields():
    pixel0 = ref.Pixel(r=0x11, g=0x22, b=0x33, de=1, hs=0, vs=1)
    pixel1 = ref.Pixel(r=0x44, g=0x55, b=0x66, de=0, hs=1, vs=0)
    entry = ref.pack_entry(pixel0, pixel1)
    assert entry == 0x02445566_05112233
    assert ref.unpack_entry(entry | 0xF8000000_F8000000) == (pixel0, pixel1)
    assert ref.unpack_entry(ref.BLANK_ENTRY) == (ref.BLANK_PIXEL, ref.BLANK_PIXEL)


# Training

def test_design_review_skews_line_up_on_the_latest_lane():
    result = ref.training_result([2, 3, 2, 2, 1, 1, 1, 1])
    assert result.locked and not result.failed and not result.ambiguous
    assert result.delays == [1, 0, 1, 1, 2, 2, 2, 2]
    assert result.deskew_register(0) == 0x01010001
    assert result.deskew_register(1) == 0x02020202


@pytest.mark.parametrize("window", [8, 16, 24])
def test_training_range_is_lead_below_half_and_lag_up_to_half(window):
    half = window // 2
    others = [0] * 6

    leads = ref.training_result([half - 1, 0] + others, window)
    assert leads.locked and leads.offsets[1] == window - 1
    lags = ref.training_result([0, half] + others, window)
    assert lags.locked and lags.offsets[1] == 0 and lags.delays[0] == half

    too_early = ref.training_result([half, 0] + others, window)
    assert too_early.failed and not too_early.locked
    too_late = ref.training_result([0, half + 1] + others, window)
    assert too_late.failed and not too_late.locked


def test_one_bit_in_eight_still_matches():
    assert ref.match_limit(64) == 56
    counts = [[200] * 16 for _ in range(8)]
    for lane in range(8):
        counts[lane][5] = 56
    assert ref.decide(counts, 64).locked
    counts[3][5] = 57
    result = ref.decide(counts, 64)
    assert result.failed and not result.locked


def test_two_matching_offsets_are_ambiguous():
    counts = [[200] * 16 for _ in range(8)]
    for lane in range(8):
        counts[lane][4] = 0
    counts[6][9] = 10
    result = ref.decide(counts, 64)
    assert result.ambiguous and not result.failed and not result.locked


def test_noisy_lane_below_the_limit_locks():
    rng = random.Random(3)
    clean = ref.prbs7_words(0x7F, 200)
    delays = [0, 1, 0, 0, 0, 0, 0, 0]
    noisy = [0] * delays[1] + clean[:199]
    noisy = [word ^ (1 << rng.randrange(7)) if rng.random() < 0.5 else word for word in noisy]
    result = ref.training_result(delays, lane_streams={1: noisy})
    assert result.locked
    assert result.differing[1][result.offsets[1]] <= ref.match_limit(64)


def test_stuck_lane_fails():
    result = ref.training_result([0] * 8, lane_streams={5: [0x7F] * 200})
    assert result.failed and result.offsets[5] is None


def test_burst_length_and_words_field():
    assert ref.minimum_burst_words(16, 64) == 92
    assert ref.train_words(0) == 256
    assert ref.train_words(64) == 64


# Capture

def test_capture_slot_addresses_and_wrap():
    capture = ref.Capture(base=0x1000_0000, stride=0x1000, slots=3)
    capture.enable(True)
    assert capture.pair(1) is None
    starts = []
    for _ in range(4):
        capture.vsync()
        starts.append(capture.pair(1))
        assert capture.pair(2) == starts[-1] + 8
    assert starts == [0x1000_0000, 0x1000_1000, 0x1000_2000, 0x1000_0000]
    assert capture.frames == 4


def test_capture_overflow_discards_the_rest_of_the_frame():
    capture = ref.Capture(base=0, stride=0x100, slots=4)
    capture.enable(True)
    capture.vsync()
    capture.vsync()
    assert capture.pair(1) == 0x100
    assert capture.pair(1, ring_full=True) is None
    assert capture.pair(1) is None
    assert capture.incomplete == 1 and capture.last_incomplete == 1
    capture.vsync()
    assert capture.pair(1) == 0x200


def test_capture_frame_longer_than_stride():
    capture = ref.Capture(base=0x40, stride=16, slots=2)
    capture.enable(True)
    capture.vsync()
    assert [capture.pair(0) for _ in range(3)] == [0x40, 0x48, None]
    assert capture.incomplete == 1 and capture.last_incomplete == 0


def test_capture_enable_restarts_at_slot_0_and_clear_finishes_the_frame():
    capture = ref.Capture(base=0, stride=0x100, slots=8)
    capture.enable(True)
    capture.vsync()
    capture.vsync()
    capture.hs_rise()
    capture.enable(False)
    assert capture.pair(0) == 0x100
    capture.vsync()
    assert capture.pair(0) is None
    capture.enable(True)
    assert capture.frames == 0 and capture.lines == 0
    capture.vsync()
    assert capture.pair(0) == 0


def test_slots_field_limits():
    assert ref.effective_slots(0) == 1
    assert ref.effective_slots(512) == 512
    assert ref.effective_slots(513) == 512
    assert ref.replay_frames(1023) == 512
    assert ref.replay_entries(0) == 1


# Replay release

def test_first_replayed_pair_at_vsync_plus_offset():
    result = ref.release_schedule([0, 10, 20], [True, False, False], 3, 4, 24)
    assert result.slots[9] == ("live",)
    assert result.slots[10:13] == [("blank",)] * 3
    assert result.slots[13:17] == [("replay", 0, entry) for entry in range(4)]
    assert result.slots[17:20] == [("blank",)] * 3
    assert result.slots[20] == ("live",)
    assert result.underruns == 0 and result.slips == 0


def test_offset_0_releases_in_the_vsync_slot():
    result = ref.release_schedule([0, 10], [True, False], 0, 2, 12)
    assert result.slots[10] == ("replay", 0, 0)


def test_underrun_sends_blanking_and_delays_the_pair():
    result = ref.release_schedule([0, 10], [True, False], 3, 4, 20,
                                  available=lambda clock: clock != 14)
    assert result.slots[13:18] == [("replay", 0, 0), ("blank",), ("replay", 0, 1),
                                   ("replay", 0, 2), ("replay", 0, 3)]
    assert result.underruns == 1


def test_long_frame_slips_the_next_release():
    result = ref.release_schedule([0, 10, 20, 30, 40], [True, True, False, False, False],
                                  3, 12, 45)
    assert result.slots[24] == ("replay", 0, 11)
    assert result.slots[25] == ("replay", 1, 0)
    assert result.slips == 1
    # Return to live: the frame playing at VSYNC 30 ends, blanking until 40
    assert result.slots[36] == ("replay", 1, 11)
    assert result.slots[37:40] == [("blank",)] * 3
    assert result.slots[40] == ("live",)


def test_return_to_live_never_cuts_into_a_live_frame():
    result = ref.release_schedule([0, 10, 20, 30], [True, False, False, False], 3, 10, 32)
    assert result.slots[20:23] == [("replay", 0, entry) for entry in range(7, 10)]
    assert result.slots[23:30] == [("blank",)] * 7
    assert result.slots[30] == ("live",)
    assert result.slips == 0


# Replay refill, from the Murphi counterexamples

def fetch(engine, count):
    beats = []
    for _ in range(count):
        beats.append(engine.issue())
        engine.accept()
    return beats


def test_guard_holds_back_the_third_request_of_a_two_entry_ring():
    engine = ref.RefillEngine(ring_size=2, frame_entries=3, recorded_frames=2)
    engine.replay_sample()
    beats = fetch(engine, 2)
    assert not engine.can_issue()
    for beat in beats:
        engine.response(beat)
    assert not engine.can_issue()
    assert engine.read() == ((0, 0), True, False)
    assert engine.can_issue()
    assert engine.issue() == (0, 2)


def test_held_request_owns_a_slot():
    engine = ref.RefillEngine(ring_size=2, frame_entries=3)
    engine.replay_sample()
    engine.response(fetch(engine, 1)[0])
    engine.issue()
    assert engine.outstanding + engine.entries == 2
    assert not engine.can_issue()


def test_guard_off_by_one_would_overwrite_an_unread_entry():
    engine = ref.RefillEngine(ring_size=2, frame_entries=3)
    engine.replay_sample()
    for beat in fetch(engine, 2):
        engine.response(beat)
    engine.outstanding += 1
    with pytest.raises(ref.ProtocolError, match="overwritten"):
        engine.response((0, 2))


def test_pointer_difference_wraps():
    assert ref.ring_distance(3, 0, 2) == 1
    assert ref.ring_distance(0, 3, 2) == 3
    assert ref.ring_distance(1, 1, 1024) == 0


def test_response_kept_over_a_core_reset_is_unexpected():
    engine = ref.RefillEngine(ring_size=2, frame_entries=3)
    engine.replay_sample()
    stale = fetch(engine, 1)[0]
    engine.core_reset()
    with pytest.raises(ref.ProtocolError, match="no request outstanding"):
        engine.response(stale)


def test_abort_keeps_the_held_beat_and_discards_its_response():
    engine = ref.RefillEngine(ring_size=2, frame_entries=3)
    engine.replay_sample()
    engine.issue()
    engine.abort()
    assert engine.discard == 1 and engine.held is not None
    engine.replay_sample()
    assert not engine.can_issue()
    stale = engine.accept()
    assert engine.response(stale) is False
    assert engine.can_issue()
    assert engine.issue() == (0, 0)


def test_second_abort_does_not_count_the_held_beat_twice():
    engine = ref.RefillEngine(ring_size=2, frame_entries=3)
    engine.replay_sample()
    engine.issue()
    engine.abort()
    engine.abort()
    assert engine.discard == 1 and engine.outstanding == 0


def test_live_sample_lets_granted_frames_finish_and_restarts_at_frame_0():
    engine = ref.RefillEngine(ring_size=4, frame_entries=3, recorded_frames=2)
    engine.replay_sample()
    engine.replay_sample()
    engine.live_sample()
    engine.replay_sample()
    seen = []
    while not engine.idle():
        while engine.can_issue():
            engine.response(fetch(engine, 1)[0])
        seen.append(engine.read())
    frames = [data[0] for data, _, _ in seen]
    assert frames == [0] * 3 + [1] * 3 + [0] * 3
    assert [first for _, first, _ in seen] == [True, False, False] * 3
    assert [last for _, _, last in seen] == [False, False, True] * 3
    assert engine.entries == 0 and engine.outstanding == 0


def test_session_wraps_after_the_recorded_frames():
    engine = ref.RefillEngine(ring_size=8, frame_entries=1, recorded_frames=2)
    for _ in range(3):
        engine.replay_sample()
    assert [fetch(engine, 1)[0][0] for _ in range(3)] == [0, 1, 0]


def test_read_before_write_is_an_error():
    engine = ref.RefillEngine(ring_size=2, frame_entries=3)
    engine.replay_sample()
    fetch(engine, 1)
    with pytest.raises(ref.ProtocolError, match="read before"):
        engine.read()


def test_read_credit_counts_reads_in_flight():
    assert ref.read_credit(0, 2, 3)
    assert not ref.read_credit(1, 2, 3)
    assert not ref.read_credit(2, 1, 3)


def test_replay_addresses():
    assert ref.replay_address(0x8000_0000, 0x10_0000, 2, 5) == 0x8020_0028


# Registers

def test_register_reset_values():
    registers = ref.RegisterFile()
    assert registers.read(0x000) == (0x444C4931, ref.OKAY)
    assert registers.read(0x008) == (64, ref.OKAY)
    for offset, register in ref.REGISTERS.items():
        if register.name not in ("ID", "TRAIN"):
            assert registers.read(offset) == (0, ref.OKAY)


@pytest.mark.parametrize("address", [0x01C, 0x03C, 0x05C, 0x100, 0xFFC])
def test_unmapped_address_gets_slverr_and_reads_0(address):
    registers = ref.RegisterFile()
    assert registers.read(address) == (0, ref.SLVERR)
    assert registers.write(address, 0xFFFFFFFF) == ref.SLVERR


def test_read_only_and_reserved_bits():
    registers = ref.RegisterFile()
    assert registers.write(0x000, 0) == ref.OKAY
    assert registers.read(0x000)[0] == 0x444C4931
    registers.write(0x004, 0xFFFFFFFF)
    assert registers.read(0x004)[0] == 0x7
    registers.write(0x020, 0xFFFFFFFF)
    assert registers.read(0x020)[0] == 0xFFFFFFF8
    registers.write(0x00C, 0xFFFFFFFF)
    assert registers.read(0x00C)[0] == 0


def test_train_start_reads_0():
    registers = ref.RegisterFile()
    registers.write(0x008, ref.TRAIN_START | 32)
    assert registers.read(0x008)[0] == 32
    assert registers.train_starts == 1


def test_write_strobes_select_bytes():
    registers = ref.RegisterFile()
    registers.write(0x018, 0x00ABCDEF)
    registers.write(0x018, 0x00123456, strobe=0b0010)
    assert registers.read(0x018)[0] == 0x00AB34EF


def test_counters_saturate():
    registers = ref.RegisterFile()
    registers.set("REPLAY_UNDERRUNS", 1 << 40)
    assert registers.read(0x050)[0] == 0xFFFFFFFF
    registers.set("CAPTURE_LINES", 70000)
    assert registers.read(0x030)[0] == 0xFFFF
