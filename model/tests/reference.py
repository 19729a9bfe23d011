"""Independent re-implementations of specified formats and arithmetic, for the model tests."""

from __future__ import annotations

import math

import numpy as np

WORD_BITS: int = 20
WORD_MASK: int = (1 << WORD_BITS) - 1
TRAINING_KIND: int = 0b01


def parity(value: int) -> int:
    """Parity (0 even, 1 odd) of a non-negative integer."""
    return bin(value).count("1") & 1


def lane_word(tag: int, payload: int) -> int:
    """20-bit lane word with even parity over all 20 bits (Specification, section 1.1)."""
    body = ((tag & 1) << 19) | (payload & 0x3FFFF)
    return body | (parity(body) << 18)


def training_payload(counter: int, flags: int) -> int:
    """Training payload: 01, n[7:0], flags, ~n[3:0] (Specification, section 1.3)."""
    counter &= 0xFF
    return (TRAINING_KIND << 16) | (counter << 8) | ((flags & 0xF) << 4) | (~counter & 0xF)


def training_word(counter: int, lane: int, flags: int = 0) -> int:
    """Training word of lane k: tag = bit k of the counter (Specification, section 1.3)."""
    return lane_word(((counter & 0xFF) >> lane) & 1, training_payload(counter, flags))


def training_counter(word: int, lane: int) -> int:
    """Counter of a word that passes the per-word training check, else -1.

    Specification, section 1.3: parity even, bits 17..16 = 01, bits 3..0 = ~bits 11..8,
    tag = bit k of the counter.
    """
    if parity(word):
        return -1
    if (word >> 16) & 3 != TRAINING_KIND:
        return -1
    counter = (word >> 8) & 0xFF
    if word & 0xF != (~counter) & 0xF:
        return -1
    if (word >> 19) & 1 != (counter >> lane) & 1:
        return -1
    return counter


def training_counter_array(words: np.ndarray, lane: int) -> np.ndarray:
    """Vectorised training_counter over an int64 array (Specification, section 1.3)."""
    x = words.astype(np.int64)
    folded = x ^ (x >> 16)
    folded ^= folded >> 8
    folded ^= folded >> 4
    folded ^= folded >> 2
    folded ^= folded >> 1
    counter = (x >> 8) & 0xFF
    ok = (folded & 1) == 0
    ok &= ((x >> 16) & 3) == TRAINING_KIND
    ok &= (x & 0xF) == ((~counter) & 0xF)
    ok &= ((x >> 19) & 1) == ((counter >> lane) & 1)
    return np.where(ok, counter, -1)


def acquisition_passes(windows: list[int], lane: int) -> bool:
    """Three consecutive words pass the acquisition check (Specification, section 1.3)."""
    counters = [training_counter(w, lane) for w in windows]
    if min(counters) < 0:
        return False
    return all(counters[i] == (counters[0] + i) & 0xFF for i in range(len(counters)))


def window_at(stream: list[int], index: int, offset: int) -> int:
    """20 bits of a serial stream (words sent MSB first) starting `offset` bits into word `index`."""
    pair = (stream[index] << WORD_BITS) | stream[index + 1]
    return (pair >> (WORD_BITS - offset)) & WORD_MASK


def segment_payload(valid: int, seg_id: int, fine: int, lr: int, prio: int) -> int:
    """Segment record payload (Specification, section 1.2)."""
    return ((valid & 1) << 17) | ((seg_id & 0x1FF) << 8) | ((fine & 0x1F) << 3) \
        | ((lr & 3) << 1) | (prio & 1)


def saturate(value: int, bits: int) -> int:
    """Saturate to a signed range of `bits` bits."""
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def quadrant_summary(valid: int, passed: int, z0: int, theta: int, score: int) -> int:
    """13-bit quadrant summary (Specification, section 1.5)."""
    z_field = saturate(z0 >> 3, 6) & 0x3F
    theta_field = saturate(theta >> 7, 3) & 0x7
    return (valid & 1) | ((passed & 1) << 1) | (z_field << 2) | (theta_field << 8) \
        | (((score >> 6) & 3) << 11)


def field_vector(bits: tuple[int, int, int], image: int, event_slot: int,
                 summaries: list[int]) -> int:
    """68-bit output field vector F of a data frame (Specification, section 1.5)."""
    value = (bits[0] & 1) | ((bits[1] & 1) << 1) | ((bits[2] & 1) << 2)
    value |= 1 << 8
    value |= (image & 1) << 9
    value |= (event_slot & 0xF) << 12
    for q, summary in enumerate(summaries):
        value |= (summary & 0x1FFF) << (16 + 13 * q)
    return value


def output_lane_payloads(field: int) -> list[int]:
    """Lane k payload = {1, F[17k+16 : 17k]} (Specification, section 1.5)."""
    return [(1 << 17) | ((field >> (17 * k)) & 0x1FFFF) for k in range(4)]


# Networks (Specification, sections 4.7 and 4.8)
BIAS_INPUT: int = 256
ACT_OFFSET: int = 512


def sat10(value: int) -> int:
    """Saturate to -512..511 (Specification, section 4.7)."""
    return saturate(value, 10)


def dense_layer(weights: list[list[int]], inputs: list[int], table: list[int] | None) -> list[int]:
    """One dense layer: row m is sum_i W[m][i]*x[i] + W[m][n_in]*256, then the table.

    Specification, section 4.7. Without a table the accumulators are returned.
    """
    out = []
    for row in weights:
        acc = 0
        for i, x in enumerate(inputs):
            acc += int(row[i]) * int(x)
        acc += int(row[len(inputs)]) * BIAS_INPUT
        if table is None:
            out.append(acc)
        else:
            out.append(int(table[sat10(acc >> 8) + ACT_OFFSET]))
    return out


def fitter_reference(x: list[int], w1: list[list[int]], w2: list[list[int]],
                     w3: list[list[int]], act1: list[int], act2: list[int]) -> tuple[int, int]:
    """Fitter 12 -> 14 -> 14 -> 2; returns (z0, theta) (Specification, section 4.7)."""
    h1 = dense_layer(w1, x, act1)
    h2 = dense_layer(w2, h1, act2)
    a3 = dense_layer(w3, h2, None)
    return sat10(a3[0] >> 8), sat10(a3[1] >> 8)


def classifier_reference(x: list[int], w1: list[list[int]], w2: list[list[int]],
                         w3: list[list[int]], act1: list[int], act2: list[int]) -> int:
    """Classifier 12 -> 8 -> 8 -> 1; score = clamp((a3 >>> 8) + 128, 0, 255) (section 4.8)."""
    h1 = dense_layer(w1, x, act1)
    h2 = dense_layer(w2, h1, act2)
    a3 = dense_layer(w3, h2, None)
    return min(max((a3[0] >> 8) + 128, 0), 255)


# Chamber (Specification, sections 2.1-2.3 and 4.3)
RADIUS: tuple[float, ...] = (20.0, 30.0, 40.0, 50.0, 60.0, 70.0, 80.0, 90.0)
CELLS: tuple[int, ...] = (128, 160, 192, 224, 256, 288, 320, 352)
TAN_ALPHA: tuple[float, ...] = (0.0, 0.05, 0.0, -0.05, 0.0, 0.05, 0.0, -0.05)
R_REF: float = 50.0
OMEGA_MAX: float = 0.009
COLUMNS: int = 128
ROWS: int = 11


def track_cell(phi0: float, omega: float) -> tuple[int, int]:
    """Hough cell of a vertex track: azimuth at R_REF and curvature row (section 4.3)."""
    phi_ref = phi0 - math.asin(R_REF * omega / 2.0)
    column = math.floor(phi_ref * COLUMNS / (2.0 * math.pi)) % COLUMNS
    row = math.floor((omega + OMEGA_MAX) / (2.0 * OMEGA_MAX / ROWS))
    return column, row


def track_wire(phi0: float, omega: float, z: float, superlayer: int) -> int:
    """Nearest wire id of a vertex track crossing at height z (Specification, section 2.2)."""
    r = RADIUS[superlayer]
    phi_t = phi0 - math.asin(r * omega / 2.0)
    phi_w = phi_t - z * TAN_ALPHA[superlayer] / r
    n = CELLS[superlayer]
    return math.floor(phi_w * n / (2.0 * math.pi)) % n
