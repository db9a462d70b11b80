"""Alignment loop law and looped-back simulation"""

import math
from dataclasses import dataclass, field

import numpy as np

COEFFICIENT_MAX = (1 << 23) - 1
COEFFICIENT_MIN = -(1 << 23)
ONE = 1 << 22


def norm(values):
    """Shift a set right by the least amount that fits every member in 16 bits"""
    shift = 0
    while any(not -32768 <= (value >> shift) <= 32767 for value in values):
        shift += 1
    return [value >> shift for value in values]


def sign(value):
    return (value > 0) - (value < 0)


def saturate(value):
    return max(COEFFICIENT_MIN, min(COEFFICIENT_MAX, value))


def update(transmitted, returned, trims, step):
    """New trims (six signed parts) after one valid window

    transmitted and returned are (P, Ca.I, Ca.Q, Ce.I, Ce.Q) as exact sums.
    """
    size = 1 << step
    trims = list(trims)

    # sum channel from the exact powers
    power, power_returned = transmitted[0], returned[0]
    direction = sign(power - power_returned)
    for part in (0, 1):
        trims[part] = saturate(trims[part] + direction * size * sign(trims[part]))

    # difference channels from the normalized sets
    p, *products = norm(transmitted)
    p_returned, *products_returned = norm(returned)
    for channel in (1, 2):
        c_i, c_q = products[2 * channel - 2:2 * channel]
        r_i, r_q = products_returned[2 * channel - 2:2 * channel]
        if abs(c_i) + abs(c_q) < p >> 4:
            continue
        x_i, x_q = norm([c_i * p_returned - r_i * p, c_q * p_returned - r_q * p])
        y_i, y_q = norm([x_i * r_i + x_q * r_q, x_q * r_i - x_i * r_q])
        k_i, k_q = trims[2 * channel] >> 8, trims[2 * channel + 1] >> 8
        z_i = y_i * k_i - y_q * k_q
        z_q = y_i * k_q + y_q * k_i
        trims[2 * channel] = saturate(trims[2 * channel] + size * sign(z_i))
        trims[2 * channel + 1] = saturate(trims[2 * channel + 1] + size * sign(z_q))
    return trims


def window_update(transmitted, returned, trims, step, power_threshold, link_down=False):
    """Trims after one window, and whether the window was valid and counts in LOOP_UPDATES"""
    if link_down or transmitted[0] < power_threshold * 256:
        return list(trims), False
    return update(transmitted, returned, trims, step), True


@dataclass
class Path:
    """Looped-back analog path: gain per channel (2^14 is 1.0) and delay in cycles"""
    gains: list = field(default_factory=lambda: [(1 << 14, 0)] * 3)
    delays: list = field(default_factory=lambda: [12] * 3)
    crossing: int = 7

    def loop_delay(self):
        return 4 + self.delays[0] + self.crossing


def trim_block(summed, trims):
    """dac_data parts for a block of summed samples (int64 arrays, shape (n, 6))"""
    out = np.empty_like(summed)
    for channel in range(3):
        scale_i = trims[2 * channel] >> 8
        scale_q = trims[2 * channel + 1] >> 8
        y_i = summed[:, 2 * channel]
        y_q = summed[:, 2 * channel + 1]
        out[:, 2 * channel] = np.clip((y_i * scale_i - y_q * scale_q) >> 14, -32768, 32767)
        out[:, 2 * channel + 1] = np.clip((y_i * scale_q + y_q * scale_i) >> 14, -32768, 32767)
    return out


def dac_span(summed, changes, first, width, cycles):
    """dac_data parts for width cycles from first, with the trims in force in each cycle"""
    block = np.zeros((width, 6), dtype=np.int64)
    for index, (change_cycle, change_trims) in enumerate(changes):
        following = changes[index + 1][0] if index + 1 < len(changes) else cycles
        low = max(first, change_cycle, 0)
        high = min(first + width, following)
        if low < high:
            block[low - first:high - first] = trim_block(summed[low:high], change_trims)
    return block


def return_block(dac, gain):
    gain_i, gain_q = gain
    d_i, d_q = dac[:, 0], dac[:, 1]
    back_i = np.clip((gain_i * d_i - gain_q * d_q + (1 << 17)) >> 18, -2048, 2047)
    back_q = np.clip((gain_i * d_q + gain_q * d_i + (1 << 17)) >> 18, -2048, 2047)
    return back_i, back_q


def statistics(sum_i, sum_q, az_i, az_q, el_i, el_q):
    """(P, Ca.I, Ca.Q, Ce.I, Ce.Q) as Python integers"""
    power = int(np.sum(sum_i * sum_i + sum_q * sum_q))
    products = []
    for d_i, d_q in ((az_i, az_q), (el_i, el_q)):
        products.append(int(np.sum(d_i * sum_i + d_q * sum_q)))
        products.append(int(np.sum(d_q * sum_i - d_i * sum_q)))
    return [power] + products


@dataclass
class LoopResult:
    trims: list
    history: list
    updates: int
    windows: int
    updated: list = field(default_factory=list)


def simulate(summed, path, enable, trims=None, log2_window=10, step=8, power_threshold=0x1000,
             update_latency=8, end=None, cal_down=(), loop_delay=None):
    """Run the loop on the summed samples (int array (cycles, 6)) from cycle enable on

    The returned samples go through the path with the trims in force when each
    summed sample left the summation. cal_down lists cycle ranges in which the
    calibration link is down. loop_delay is the programmed LOOP_DELAY, by
    default the path's own delay.
    """
    summed = np.asarray(summed, dtype=np.int64)
    cycles = summed.shape[0] if end is None else end
    trims = list(trims or [ONE, 0, ONE, 0, ONE, 0])
    if loop_delay is None:
        loop_delay = path.loop_delay()
    width = 1 << max(10, log2_window)
    changes = [(0, list(trims))]
    history = []
    updated = []
    updates = 0
    windows = 0
    start = enable + 4
    while start + loop_delay + width + update_latency <= cycles:
        transmitted = summed[start:start + width] >> 4
        tx = statistics(*(transmitted[:, part] for part in range(6)))

        # returned part, from the summed samples that each channel's path brings back then
        returned = []
        blocks = {}
        for channel in range(3):
            first = start + loop_delay - (4 + path.delays[channel] + path.crossing)
            if first not in blocks:
                blocks[first] = dac_span(summed, changes, first, width, cycles)
            block = blocks[first][:, 2 * channel:2 * channel + 2]
            returned.extend(return_block(block, path.gains[channel]))
        rx = statistics(*returned)

        windows += 1
        returned_end = start + loop_delay + width
        link_down = any(low < returned_end and high > start + loop_delay for low, high in cal_down)
        trims, valid = window_update(tx, rx, trims, step, power_threshold, link_down)
        if valid:
            updates += 1
            updated.append(returned_end + update_latency)
            changes.append((returned_end + update_latency, list(trims)))
            changes = changes[-4:]
        history.append((returned_end + update_latency, list(trims)))
        start += width
    return LoopResult(trims, history, updates, windows, updated)


def gain_word(magnitude, degrees):
    angle = math.radians(degrees)
    return (round(magnitude * math.cos(angle) * (1 << 14)), round(magnitude * math.sin(angle) * (1 << 14)))


def expected_trims(path, sum_trim=(ONE, 0)):
    """Trims at which every channel's loop gain matches the sum channel's, sum magnitude 1.0"""
    gains = [complex(g_i, g_q) / (1 << 14) for g_i, g_q in path.gains]
    sum_trim = complex(*sum_trim)
    sum_trim = sum_trim * ONE / abs(gains[0] * sum_trim)
    reference = gains[0] * sum_trim
    trims = [sum_trim]
    for gain in gains[1:]:
        trims.append(reference / gain)
    parts = []
    for trim in trims:
        parts += [round(trim.real), round(trim.imag)]
    return parts
