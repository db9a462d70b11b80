"""Reference model self-tests"""

import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import loop_law  # noqa: E402
import rtg_model as rtg  # noqa: E402

ONE = loop_law.ONE


def entry(ratio_i, ratio_q, gain):
    return ((gain & 0xFF) << 24) | ((ratio_q & 0xFFF) << 12) | (ratio_i & 0xFFF)


def run_scenario(length, writes, captures, syncs=(), reads=()):
    scenario = rtg.Scenario(length, list(writes), list(captures), list(syncs))
    return rtg.Run(scenario, read_requests=reads)


def dac_parts(run, cycle):
    return rtg.unpack_dac(run.dac[cycle])


def single_target_writes(doppler_pair=False, range_cycles=20, targets=1):
    writes = [
        (200, rtg.AZIMUTH_TABLE, entry(512, 0, 128)),
        (300, rtg.ELEVATION_TABLE, entry(0, 0, 128)),
    ]
    for target in range(targets):
        writes.append((400 + 100 * target, rtg.target_address(target, rtg.RANGE), range_cycles << 15))
    writes.append((900, rtg.CONTROL, (1 << targets) - 1))
    if doppler_pair:
        writes.append((1000, rtg.target_address(0, rtg.DOPPLER_RATE), 0x400000))
        writes.append((1100, rtg.target_address(0, rtg.DOPPLER_RATE), 0))
    return writes


# sine table and rotation

def test_sine_table_rounding():
    print("checking the 1,024-entry sine table")
    table = rtg.SINE_TABLE
    assert table[0] == (2047, 0)
    assert table[256] == (0, 2047)
    assert table[512] == (-2047, 0)
    assert table[768] == (0, -2047)
    for index in range(1024):
        angle = 2 * math.pi * index / 1024
        for value in (2047 * math.cos(angle) + 0.5, 2047 * math.sin(angle) + 0.5):
            if index % 256:
                assert abs(value - round(value)) > 1e-9, f"entry {index} is too close to a tie"


def test_rotation_hand_values():
    print("rotating (100, -50) at 0, 90 and 180 degrees")
    assert rtg.rotate(100, -50, 0) == (799, -400)
    assert rtg.rotate(100, -50, 256 << 14) == (399, 799)
    assert rtg.rotate(100, -50, 512 << 14) == (-800, 399)


def test_sample_at_zero_phase():
    print("replaying one sample with no Doppler")
    writes = single_target_writes()
    capture = rtg.Capture(1300, [rtg.pack_sample(100, -50)])
    run = run_scenario(1400, writes, [capture])
    out_cycle = 1300 + 20 + 14
    assert dac_parts(run, out_cycle) == (199, -100, 99, -50, 0, 0)
    assert run.dac[out_cycle - 1] == 0
    assert run.dac[out_cycle + 1] == 0


def test_sample_at_ninety_degrees():
    print("replaying one sample with a quarter turn per cycle")
    writes = single_target_writes(doppler_pair=True)
    # DOPPLER is 2^22 from cycle 1101, so phi(n)[23:14] is 256 * ((n - 1101) mod 4)
    start = 1300
    while (start + 20 + 2 - 1101) % 4 != 1:
        start += 1
    capture = rtg.Capture(start, [rtg.pack_sample(100, -50), rtg.pack_sample(100, -50)])
    run = run_scenario(start + 100, writes, [capture])
    assert dac_parts(run, start + 20 + 14) == (99, 199, 49, 99, 0, 0)
    assert dac_parts(run, start + 20 + 15) == (-200, 99, -100, 49, 0, 0)


def test_saturating_sum():
    print("summing three full-scale targets")
    writes = [
        (200, rtg.AZIMUTH_TABLE, entry(0, 0, 255)),
        (300, rtg.ELEVATION_TABLE, entry(0, 0, 255)),
    ]
    for target in range(3):
        writes.append((400 + 100 * target, rtg.target_address(target, rtg.RANGE), 20 << 15))
    writes.append((900, rtg.CONTROL, 0x7))
    capture = rtg.Capture(1300, [rtg.pack_sample(2047, 0), rtg.pack_sample(-2048, 0)])
    run = run_scenario(1400, writes, [capture])
    assert dac_parts(run, 1334) == (32767, 0, 0, 0, 0, 0)
    assert dac_parts(run, 1335) == (-32768, 0, 0, 0, 0, 0)
    single = run_scenario(1400, writes[:3] + [(900, rtg.CONTROL, 1)], [capture])
    assert dac_parts(single, 1334) == (16240, 0, 0, 0, 0, 0)
    assert dac_parts(single, 1335) == (-16249, 0, 0, 0, 0, 0)


# timing

def test_frame_and_sync():
    print("checking dac_frame with a dac_sync edge")
    run = run_scenario(500, [], [], syncs=[250])
    frames = [cycle for cycle in range(500) if run.frame[cycle]]
    assert frames == [13, 113, 213, 265, 365, 465]
    assert rtg.microsecond_starts(500, [250], []) == [0, 100, 200, 252, 352, 452]


def test_lookup_takes_effect_at_sixteen():
    print("checking that a table write shows from the next microsecond")
    writes = single_target_writes()
    writes.append((1400, rtg.AZIMUTH_TABLE, entry(512, 0, 64)))
    capture = rtg.Capture(1300, [rtg.pack_sample(100, 0)] * 600)
    scenario = rtg.Scenario(2000, writes, [capture])
    for land_u in (16, 99):
        run = rtg.Run(scenario, land_u=land_u)
        before = dac_parts(run, 1400)
        changed = [cycle for cycle in range(1334, 1934) if dac_parts(run, cycle) != before]
        assert changed and changed[0] == 1516 + 9


# queues

def test_later_entry_falls_due_first_and_drops():
    print("shortening the range while an entry is queued")
    writes = single_target_writes(range_cycles=3000)
    writes.append((1500, rtg.target_address(0, rtg.RANGE), 1500 << 15))
    first = rtg.Capture(1200, [rtg.pack_sample(10, 0)] * 100)
    second = rtg.Capture(2000, [rtg.pack_sample(20, 0)] * 800)
    reads = [(4800, rtg.target_address(0, rtg.REPLAYS)), (4900, rtg.target_address(0, rtg.REPLAY_DROPS))]
    run = run_scenario(5000, writes, [first, second], reads=reads)
    assert run.dac[3500 + 13] == 0 and run.dac[3500 + 14] != 0
    assert run.read_value(*reads[0]) == 1
    assert run.read_value(*reads[1]) == 1


def test_two_entries_due_together():
    print("queueing two entries due in one cycle")
    writes = single_target_writes(range_cycles=2000)
    writes.append((1500, rtg.target_address(0, rtg.RANGE), 1500 << 15))
    first = rtg.Capture(1200, [rtg.pack_sample(10, 0)] * 50)
    second = rtg.Capture(1700, [rtg.pack_sample(20, 0)] * 50)
    reads = [(4000, rtg.target_address(0, rtg.REPLAYS)), (4100, rtg.target_address(0, rtg.REPLAY_DROPS))]
    run = run_scenario(4200, writes, [first, second], reads=reads)
    assert run.read_value(*reads[0]) == 1
    assert run.read_value(*reads[1]) == 1


def test_queue_overflow():
    print("capturing nine pulses into an eight-entry queue")
    writes = single_target_writes(range_cycles=5000)
    captures = [rtg.Capture(1200 + 300 * index, [rtg.pack_sample(5, 5)] * 20) for index in range(9)]
    reads = [(4000, rtg.target_address(0, rtg.QUEUE_OVERFLOWS)), (4100, rtg.CAPTURES)]
    run = run_scenario(4200, writes, captures, reads=reads)
    assert run.read_value(*reads[0]) == 1
    assert run.read_value(*reads[1]) == 9
    assert run.model.units[0].queue_peak == rtg.QUEUE_DEPTH
    assert [event for event in run.model.events if event[2] == "overflow"] == [(1200 + 300 * 8, 0, "overflow")]


def test_discarded_capture():
    print("discarding a capture behind a running replay")
    writes = single_target_writes(range_cycles=2000)
    older = rtg.Capture(1200, [rtg.pack_sample(7, 0)] * 300)
    queued = rtg.Capture(1800, [rtg.pack_sample(9, 0)] * 100)
    cut = rtg.Capture(2900, [rtg.pack_sample(50, 25)] * 800, discard_after=500)
    reads = [(5000 + 100 * index, address) for index, address in enumerate(
        (rtg.target_address(0, rtg.REPLAYS), rtg.target_address(0, rtg.REPLAY_DROPS),
         rtg.DISCARDS, rtg.CAPTURES))]
    run = run_scenario(5500, writes, [older, queued, cut], reads=reads)
    active = [cycle for cycle in range(3000, 5000) if run.dac[cycle]]
    assert active[0] == 3200 + 14 and active[-1] == 3200 + 499 + 14
    assert len(active) == 500
    assert [run.read_value(*read) for read in reads] == [1, 1, 1, 2]


def test_capture_for_no_target_leaves_the_stores():
    print("capturing a short pulse for no target before a longer pulse is replayed")
    writes = single_target_writes(range_cycles=2000)
    writes.append((1600, rtg.CONTROL, 0))
    own = rtg.Capture(1200, [rtg.pack_sample(40, -30)] * 600)
    other = rtg.Capture(1900, [rtg.pack_sample(90, 10)] * 150)
    reads = [(3900, rtg.CAPTURES), (4000, rtg.target_address(0, rtg.REPLAYS))]
    run = run_scenario(4100, writes, [own, other], reads=reads)
    active = [cycle for cycle in range(3000, 4000) if run.dac[cycle]]
    assert active == list(range(3200 + 14, 3200 + 14 + 600))
    assert len(set(run.dac[cycle] for cycle in active)) == 1
    assert [run.read_value(*read) for read in reads] == [2, 1]


def test_replay_due_at_capture_start_waits_a_cycle():
    print("starting a replay due in a capture's first cycle one cycle late")
    writes = single_target_writes(range_cycles=1000)
    older = rtg.Capture(1200, [rtg.pack_sample(7, 0)] * 10)
    newer = rtg.Capture(2200, [rtg.pack_sample(9, 0)] * 10)
    reads = [(3400, rtg.target_address(0, rtg.REPLAYS)), (3500, rtg.target_address(0, rtg.REPLAY_DROPS))]
    run = run_scenario(3600, writes, [older, newer], reads=reads)
    assert (2200, 0, "late replay") in run.model.events
    assert run.dac[2214] == 0
    assert [dac_parts(run, cycle) for cycle in (2215, 2224)] == [(17, 0, 8, 0, 0, 0)] * 2
    assert run.dac[2225] == 0
    assert run.read_value(*reads[0]) == 2
    assert run.read_value(*reads[1]) == 0


def test_replay_due_at_capture_start_for_another_target():
    print("keeping the due cycle for a target that the capture does not write")
    writes = single_target_writes(range_cycles=1000, targets=2)
    writes.append((1500, rtg.CONTROL, 0x2))
    older = rtg.Capture(1200, [rtg.pack_sample(7, 0)] * 10)
    newer = rtg.Capture(2200, [rtg.pack_sample(9, 0)] * 10)
    run = run_scenario(2400, writes, [older, newer])
    assert (2200, 0, "replay") in run.model.events
    assert (2200, 1, "late replay") in run.model.events
    assert dac_parts(run, 2214) == (13, 0, 6, 0, 0, 0)
    assert dac_parts(run, 2215) == (30, 0, 14, 0, 0, 0)
    assert dac_parts(run, 2224) == (17, 0, 8, 0, 0, 0)


def test_entry_freed_when_due():
    print("queueing a ninth capture while the first entry replays")
    writes = single_target_writes(range_cycles=2000)
    captures = [rtg.Capture(1200 + 200 * index, [rtg.pack_sample(5, 5)] * 20) for index in range(8)]
    captures.append(rtg.Capture(3205, [rtg.pack_sample(5, 5)] * 20))
    reads = [(5400, rtg.target_address(0, rtg.QUEUE_OVERFLOWS)), (5500, rtg.target_address(0, rtg.REPLAYS))]
    run = run_scenario(5600, writes, captures, reads=reads)
    assert run.read_value(*reads[0]) == 0
    assert run.read_value(*reads[1]) == 9


def test_full_queue_takes_the_place_freed_as_the_capture_starts():
    print("capturing into a full queue in the cycle its first entry falls due")
    writes = single_target_writes(range_cycles=2000)
    captures = [rtg.Capture(1200 + 200 * index, [rtg.pack_sample(5, 5)] * 20) for index in range(8)]
    captures.append(rtg.Capture(3200, [rtg.pack_sample(40, 0)] * 20))
    reads = [(5400, rtg.target_address(0, rtg.QUEUE_OVERFLOWS)), (5500, rtg.target_address(0, rtg.REPLAYS)),
             (5600, rtg.target_address(0, rtg.REPLAY_DROPS))]
    run = run_scenario(5700, writes, captures, reads=reads)
    assert (3200, 0, "late replay") in run.model.events
    assert (5200, 0, "replay") in run.model.events
    assert run.dac[3214] == 0
    assert dac_parts(run, 3215) == dac_parts(run, 5214) == (79, 0, 39, 0, 0, 0)
    assert [run.read_value(*read) for read in reads] == [0, 9, 0]


def test_full_queue_one_cycle_before_an_entry_falls_due():
    print("capturing into a full queue one cycle before its first entry falls due")
    writes = single_target_writes(range_cycles=2000)
    captures = [rtg.Capture(1200 + 200 * index, [rtg.pack_sample(5, 5)] * 20) for index in range(8)]
    captures.append(rtg.Capture(3199, [rtg.pack_sample(40, 0)] * 20))
    reads = [(5400, rtg.target_address(0, rtg.QUEUE_OVERFLOWS)), (5500, rtg.target_address(0, rtg.REPLAYS))]
    run = run_scenario(5700, writes, captures, reads=reads)
    assert (5199, 0, "replay") not in run.model.events
    assert [run.read_value(*read) for read in reads] == [1, 8]


def test_end_word():
    print("checking the end word of a short capture")
    writes = single_target_writes(range_cycles=100)
    run = run_scenario(1400, writes, [rtg.Capture(1200, [rtg.pack_sample(-1, -1)] * 3)])
    store = run.model.units[0].store
    assert store[:4] == [0xFFFFFF] * 3 + [1 << 24]


# registers

def test_register_fields():
    print("checking widths, signs and unused bits of the registers")
    model = rtg.RtgModel(4)
    cases = [
        (rtg.CONTROL, 0xFFFFFFFF, 0x10F),
        (rtg.BLANK_THRESHOLD, 0xFFFFFFFF, 0xFFFF),
        (rtg.LOOP_DELAY, 0xFFFFFFFF, 0x3FF),
        (rtg.LOOP_CONFIG, 0xFFFFFFFF, 0xFF),
        (rtg.POWER_THRESHOLD, 0xFFFFFFFF, 0xFFFFFFFF),
        (rtg.TRIM_SUM_I, 0x00123456, 0x00123456),
        (rtg.TRIM_AZ_Q, 0xFF800000, 0xFF800000),
        (rtg.TRIM_EL_I, 0x00800000, 0xFF800000),
        (rtg.target_address(1, rtg.RANGE), 0x80000000, 0x80000000),
        (rtg.target_address(1, rtg.RANGE_RATE), 0x80000000, 0x80000000),
        (rtg.target_address(1, rtg.DOPPLER), 0x00800000, 0xFF800000),
        (rtg.target_address(1, rtg.DOPPLER), 0xFF7FFFFF, 0x007FFFFF),
        (rtg.target_address(1, rtg.DOPPLER_RATE), 0x00FFFFFF, 0xFFFFFFFF),
        (rtg.target_address(1, rtg.AZIMUTH), 0xFFFF8000, 0x00008000),
        (rtg.target_address(1, rtg.AZIMUTH_RATE), 0x00008000, 0xFFFF8000),
        (rtg.target_address(1, rtg.ELEVATION), 0x12349ABC, 0x00009ABC),
        (rtg.target_address(1, rtg.ELEVATION_RATE), 0x00007FFF, 0x00007FFF),
        (rtg.ID, 0, 0x52544704),
        (rtg.LOOP_UPDATES, 0xFFFF, 0),
        (0x000E, 0xFFFFFFFF, 0),
        (rtg.target_address(1, rtg.REPLAYS), 0xFFFF, 0),
        (rtg.target_address(4, rtg.RANGE), 0xFFFF, 0),
    ]
    for address, data, expected in cases:
        model.write(address, data)
        assert model.read(address) == expected, f"{address:#06x}"
    two = rtg.RtgModel(2)
    two.write(rtg.CONTROL, 0xFFFFFFFF)
    assert two.read(rtg.CONTROL) == 0x103


def test_unsigned_blank_threshold():
    print("comparing G with a threshold above 0x7FFF")
    params = rtg.synth_params(entry(0, 0, 128), entry(0, 0, 128), 0x9000)
    assert params["gain"] == 16384 and params["blanked"]
    assert not rtg.synth_params(entry(0, 0, 255), entry(0, 0, 255), 0x9000)["blanked"]


def test_write_in_capture_start_cycle():
    print("queueing with the RANGE held before a write in the same cycle")
    writes = single_target_writes(range_cycles=20)
    writes.append((1200, rtg.target_address(0, rtg.RANGE), 500 << 15))
    captures = [rtg.Capture(1216, [rtg.pack_sample(5, 0)] * 4), rtg.Capture(1300, [rtg.pack_sample(5, 0)] * 4)]
    run = rtg.Run(rtg.Scenario(2000, writes, captures), land_u=16)
    replays = [cycle for cycle, target, kind in run.model.events if kind == "replay"]
    assert replays == [1236, 1800]


def test_step_in_capture_start_cycle():
    print("queueing with the RANGE held before the step in the same cycle")
    writes = single_target_writes(range_cycles=20)
    writes.append((1100, rtg.target_address(0, rtg.RANGE_RATE), 100 << 15))
    captures = [rtg.Capture(1200, [rtg.pack_sample(5, 0)]), rtg.Capture(1202, [rtg.pack_sample(5, 0)])]
    run = run_scenario(1400, writes, captures)
    replays = [cycle for cycle, target, kind in run.model.events if kind == "replay"]
    assert replays == [1220, 1322]


# loop law

def test_norm():
    print("normalizing sets")
    assert loop_law.norm([32767, -32768]) == [32767, -32768]
    assert loop_law.norm([40000, 1]) == [20000, 0]
    assert loop_law.norm([-32769, 3]) == [-16385, 1]
    assert loop_law.norm([1 << 40, -(1 << 20)]) == [16384, -1]


def test_sum_channel_steps():
    print("stepping the sum coefficient")
    trims = [ONE, -300, ONE, 0, ONE, 0]
    quiet = [1000, 0, 0, 0, 0]
    out = loop_law.update([2000] + quiet[1:], quiet, trims, 8)
    assert out[:2] == [ONE + 256, -556]
    out = loop_law.update([1000] + quiet[1:], [2000] + quiet[1:], trims, 8)
    assert out[:2] == [ONE - 256, -44]
    out = loop_law.update([1000] + quiet[1:], quiet, trims, 8)
    assert out[:2] == trims[:2]
    top = loop_law.update([2000] + quiet[1:], quiet, [(1 << 23) - 100, 0] + trims[2:], 8)
    assert top[0] == (1 << 23) - 1


def test_small_ratio_holds():
    print("holding a difference channel below p >> 4")
    trims = [ONE, 0, ONE, 0, ONE, 0]
    transmitted = [16000, 999, 0, 0, 0]
    returned = [16000, -999, 0, 0, 0]
    assert loop_law.update(transmitted, returned, trims, 8) == trims
    transmitted[1] = 1000
    moved = loop_law.update(transmitted, returned, trims, 8)
    assert moved[2:4] != trims[2:4]


def test_window_validity():
    print("rejecting windows below the power threshold or with the link down")
    trims = [ONE, 0, ONE, 0, ONE, 0]
    returned = [1000, 0, 0, 0, 0]
    assert loop_law.window_update([0x1000 * 256 - 1, 0, 0, 0, 0], returned, trims, 8, 0x1000) == (trims, False)
    assert loop_law.window_update([0x1000 * 256, 0, 0, 0, 0], returned, trims, 8, 0x1000)[1]
    assert not loop_law.window_update([1 << 30, 0, 0, 0, 0], returned, trims, 8, 0x1000, link_down=True)[1]


def tone(cycles, amplitude, ratio_az, ratio_el, period=3000, duty=0.6):
    n = np.arange(cycles)
    signal = amplitude * np.exp(0.013j * n) * ((n % period) < duty * period)
    summed = np.zeros((cycles, 6), dtype=np.int64)
    for channel, ratio in enumerate((1, ratio_az, ratio_el)):
        values = signal * ratio
        summed[:, 2 * channel] = np.round(values.real)
        summed[:, 2 * channel + 1] = np.round(values.imag)
    return summed


def loop_trial(gain_az, phase_az, ratio, windows=640, sum_gain=(1.0, 0), amplitude=8000, step=15,
               crossing=7, loop_delay=None):
    summed = tone((windows + 2) * 1024, amplitude, ratio, -ratio)
    path = loop_law.Path(gains=[loop_law.gain_word(*sum_gain), loop_law.gain_word(gain_az, phase_az),
                                loop_law.gain_word(1 / gain_az, -phase_az / 2)], delays=[12, 12, 12],
                         crossing=crossing)
    ideal = loop_law.expected_trims(path)
    assert within_claim(summed, ideal), "the trial lies outside the convergence claim"
    result = loop_law.simulate(summed, path, 0, step=step, power_threshold=0x1000, loop_delay=loop_delay)
    distance = [max(abs(a - b) for a, b in zip(trims, ideal)) / (1 << step) for _, trims in result.history]
    return result, ideal, distance


def within_claim(summed, ideal):
    """Converged coefficients inside 24 bits, and trimmed channels below saturation at them"""
    if any(not loop_law.COEFFICIENT_MIN <= part <= loop_law.COEFFICIENT_MAX for part in ideal):
        return False
    for channel in range(3):
        trim = complex(ideal[2 * channel], ideal[2 * channel + 1]) / ONE
        values = (summed[:, 2 * channel] + 1j * summed[:, 2 * channel + 1]) * trim
        if np.max(np.abs(values.real)) >= 32767 or np.max(np.abs(values.imag)) >= 32767:
            return False
    return True


def settles(distance, steps=2.0, hold=3.0, tail=60):
    """Reaches the ideal within steps, and over the last updates stays within hold"""
    return min(distance) <= steps and max(distance[-tail:]) <= hold


GRID = [(gain, phase, ratio) for gain in (0.6, 1.6) for phase in (0, 90, 135, 170, -100, -170)
        for ratio in (0.3, -0.3)]


@pytest.mark.parametrize("gain,phase,ratio", GRID + [(0.51, 90, 0.3), (0.51, -170, -0.3)])
def test_loop_converges(gain, phase, ratio):
    print(f"loop from azimuth gain {gain} at {phase} degrees, target ratio {ratio}")
    result, ideal, distance = loop_trial(gain, phase, ratio)
    print(f"  {result.updates} updates, largest distance over the last 60 in steps {max(distance[-60:]):.2f}")
    assert settles(distance)


@pytest.mark.parametrize("amplitude", [16000, 19000])
def test_loop_converges_below_saturation(amplitude):
    print(f"loop with sum gain 0.6 and a {amplitude} sample amplitude")
    result, ideal, distance = loop_trial(1.0, 0, 0.3, windows=300, sum_gain=(0.6, 0), amplitude=amplitude)
    print(f"  sum trim ends at {result.trims[:2]}, ideal {ideal[:2]}")
    assert settles(distance)


def test_saturating_output_is_outside_the_claim():
    print("checking that a 24,000 sample amplitude at sum gain 0.6 saturates when converged")
    summed = tone(4096, 24000, 0.3, -0.3)
    path = loop_law.Path(gains=[loop_law.gain_word(0.6, 0), loop_law.gain_word(1.0, 0),
                                loop_law.gain_word(1.0, 0)])
    assert not within_claim(summed, loop_law.expected_trims(path))


@pytest.mark.parametrize("crossing", [5, 6, 8, 9, 10])
def test_loop_delay_off_by_a_few_cycles(crossing):
    print(f"loop with LOOP_DELAY 23 and a crossing of {crossing} cycles")
    result, ideal, distance = loop_trial(1.0, 30, 0.3, windows=300, crossing=crossing, loop_delay=4 + 12 + 7)
    print(f"  largest distance over the last 60 in steps {max(distance[-60:]):.2f}")
    assert settles(distance)


def test_loop_at_opposite_phase():
    print("loop from azimuth gain 1.0 at 180 degrees")
    result, ideal, distance = loop_trial(1.0, 180, 0.3)
    reached = next(index for index, (_, trims) in enumerate(result.history) if trims[2:4] == [0, 0])
    print(f"  azimuth coefficient reaches zero after {reached} updates, ideal {ideal[2:4]}")
    assert all(trims[2:4] == [0, 0] for _, trims in result.history[reached:])
    assert max(abs(a - b) for a, b in zip(result.trims[4:], ideal[4:])) <= 3 << 15
    statistics = [1 << 20, 3000, -2000, 1000, 500]
    frozen = loop_law.update(statistics, [1 << 20, 0, 0, 900, 400], [ONE, 0, 0, 0, ONE, 0], 15)
    assert frozen[2:4] == [0, 0]


def test_loop_dither_after_convergence():
    print("loop dither after convergence")
    result, ideal, distance = loop_trial(1.0, 30, 0.3, windows=300)
    first = next(index for index, value in enumerate(distance) if value <= 2.0)
    print(f"  within two steps after {first} updates, largest distance later {max(distance[first:]):.2f}")
    assert max(distance[first:]) <= 3.0
