"""Toy chamber geometry and Hough grid constants."""

from __future__ import annotations

import math

import numpy as np

# Chamber (Specification, section 2.1)
N_SUPERLAYERS: int = 8
N_SL: tuple[int, ...] = (128, 160, 192, 224, 256, 288, 320, 352)
R_SL: tuple[float, ...] = (20.0, 30.0, 40.0, 50.0, 60.0, 70.0, 80.0, 90.0)
TAN_ALPHA: tuple[float, ...] = (0.0, 0.05, 0.0, -0.05, 0.0, 0.05, 0.0, -0.05)
AXIAL_SL: tuple[int, ...] = (0, 2, 4, 6)
STEREO_SL: tuple[int, ...] = (1, 3, 5, 7)
LINK_OF_SL: tuple[int, ...] = (0, 4, 1, 5, 2, 6, 3, 7)
SL_OF_LINK: tuple[int, ...] = tuple(LINK_OF_SL.index(link) for link in range(N_SUPERLAYERS))
N_LINKS: int = 8
N_LANES: int = 3
Z_HALF_LENGTH_CM: float = 100.0
B_FIELD_T: float = 1.5

# Drift and timing (Specification, sections 1.2, 2.2)
SLOT_NS: float = 40.0
FINE_NS: float = 1.25
FINE_PER_SLOT: int = 32
T_MAX_NS: float = 300.0
D: int = 8

# Hough grid (Specification, section 4.3)
R_REF: float = 50.0
OMEGA_MAX: float = 0.009
N_COLS: int = 128
N_ROWS: int = 11
N_QUADRANTS: int = 4
COLS_PER_QUADRANT: int = N_COLS // N_QUADRANTS
D_OMEGA: float = 2.0 * OMEGA_MAX / N_ROWS
PATTERN_SAMPLES: int = 21
PATTERN_MAX_WIDTH: int = 5

# Builder (Specification, section 4.5)
BUILDER_HALF_SPAN: int = 7
BUILDER_SPAN: int = 2 * BUILDER_HALF_SPAN + 1
ALPHA_SCALE: int = 256

# Slot budget relative to the event slot (Specification, sections 4.2-4.10 and 5)
L_RX: int = 5
MAP_DELAY: int = 6          # hit map of find slot f at local slot f + 6
FIND_DELAY: int = 9         # sel of find slot f at local slot f + 9
ADMIT_DELAY: int = 10       # admission in local slot f + 10
BUILD_DELAY: int = 18       # B: release to the builder at e + 18
BUILT_DELAY: int = 21       # builder output at e + 21
FIT_START_DELAY: int = 22
FIT_DONE_DELAY: int = 34
CUT_DELAY: int = 35          # Z_CUT and S_CUT taken at phase 0 of e + 35
PRESCALE_PHASE: int = 1      # LOW_PRESCALE taken and the count updated in phase 1 of e + 35
MULTIPLICITY_DELAY: int = 36 # W_MULT taken at phase 2 of e + 36
MULTIPLICITY_PHASE: int = 2
DECIDE_DELAY: int = 37
OUTPUT_DELAY: int = 40
ENGINE_SPACING: int = 8     # one candidate per 8 event slots per quadrant
RUN_START_SLOT: int = 1024  # model slot i is local slot 1024 + i (section 7.2)


def _row_omega(w: int, j: np.ndarray | int, n_steps: int) -> np.ndarray:
    """Curvature at fraction j/n_steps of row w, exact 0 at the grid centre (section 4.3)."""
    return OMEGA_MAX * (-1.0 + 2.0 * (w * n_steps + np.asarray(j, dtype=np.float64))
                        / (N_ROWS * n_steps))


def _cell_units(col_numerator: np.ndarray, col_denominator: int, omega: np.ndarray,
                radius: float, n_cells: int) -> np.ndarray:
    """Azimuth of a track at radius r in units of the superlayer's cell pitch.

    phi = phi_ref + asin(R_REF*omega/2) - asin(r*omega/2) (Specification, section 4.3),
    with phi_ref = 2*pi*col_numerator/(col_denominator*128). The phi_ref term is formed from
    integers so that cell edges at zero curvature land exactly on whole numbers.
    """
    ref_term = (col_numerator * n_cells) / float(col_denominator * N_COLS)
    bend = np.arcsin(R_REF * omega / 2.0) - np.arcsin(radius * omega / 2.0)
    return ref_term + bend * n_cells / (2.0 * math.pi)


def pattern_table() -> np.ndarray:
    """Hough patterns, shape (128, 11, 4, 2): (lo, width) per column, row, axial index.

    Specification, section 4.3: the id range of every cell reached for phi_ref and omega in
    the cell, sampled on a 21 x 21 grid including the edges. lo is taken modulo N_s; the
    pattern is the ids lo .. lo + width - 1 modulo N_s. Widths are asserted to be 1..5.
    """
    steps = PATTERN_SAMPLES - 1
    j = np.arange(PATTERN_SAMPLES)
    table = np.zeros((N_COLS, N_ROWS, len(AXIAL_SL), 2), dtype=np.int64)
    for w in range(N_ROWS):
        omega = _row_omega(w, j, steps)[np.newaxis, np.newaxis, :]
        col_num = (np.arange(N_COLS)[:, np.newaxis, np.newaxis] * steps
                   + j[np.newaxis, :, np.newaxis])
        for a, sl in enumerate(AXIAL_SL):
            units = _cell_units(col_num, steps, omega, R_SL[sl], N_SL[sl])
            cells = np.floor(units).astype(np.int64).reshape(N_COLS, -1)
            lo = cells.min(axis=1)
            width = cells.max(axis=1) - lo + 1
            assert width.max() <= PATTERN_MAX_WIDTH, "Hough pattern wider than 5 ids"
            table[:, w, a, 0] = np.mod(lo, N_SL[sl])
            table[:, w, a, 1] = width
    return table


def builder_center_table() -> np.ndarray:
    """Expected stereo id k_c, shape (128, 11, 4) per column, row, stereo index i.

    Specification, section 4.5: k_c = floor(phi*N/(2*pi)) modulo N at the centre of the cell,
    phi = phi_ref,c + asin(R_REF*omega_w/2) - asin(r*omega_w/2).
    """
    col_num = (2 * np.arange(N_COLS) + 1)[:, np.newaxis]
    omega = _row_omega(np.arange(N_ROWS), 1, 2)[np.newaxis, :]
    table = np.zeros((N_COLS, N_ROWS, len(STEREO_SL)), dtype=np.int64)
    for i, sl in enumerate(STEREO_SL):
        units = _cell_units(col_num, 2, omega, R_SL[sl], N_SL[sl])
        table[:, :, i] = np.mod(np.floor(units).astype(np.int64), N_SL[sl])
    return table


def round_half_away(value: np.ndarray) -> np.ndarray:
    """Round to the nearest integer, halves away from zero."""
    value = np.asarray(value, dtype=np.float64)
    return (np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64)


def alpha_table() -> np.ndarray:
    """Crossing-angle inputs ALPHA[w][i] = round(256*asin(r*omega_w/2)), shape (11, 4).

    Specification, section 4.5; omega_w is the row centre, r the stereo superlayer radius.
    """
    omega = _row_omega(np.arange(N_ROWS), 1, 2)[:, np.newaxis]
    radius = np.array([R_SL[sl] for sl in STEREO_SL])[np.newaxis, :]
    return round_half_away(ALPHA_SCALE * np.arcsin(radius * omega / 2.0))


def quadrant_of_column(col: int) -> int:
    """Owning quadrant of a global column (Specification, section 4.3)."""
    return (col % N_COLS) // COLS_PER_QUADRANT


def cell_of_track(phi0: float, omega: float, d0: float = 0.0) -> tuple[int, int]:
    """Hough cell (column, row) of a helix: phi_ref is its azimuth at R_REF.

    Specification, sections 2.3 and 4.3. Rows outside 0..10 are clipped.
    """
    phi_ref = phi0 - math.asin(R_REF * omega / 2.0 + d0 / R_REF)
    col = int(math.floor(phi_ref * N_COLS / (2.0 * math.pi))) % N_COLS
    row = int(math.floor((omega + OMEGA_MAX) / D_OMEGA))
    return col, min(max(row, 0), N_ROWS - 1)
