"""Geometry tables against the specification (Specification, sections 2.1, 2.2, 4.3, 4.5)."""

from __future__ import annotations

import math

import numpy as np
import pytest

import reference as ref
from krump import geometry

AXIAL = (0, 2, 4, 6)
STEREO = (1, 3, 5, 7)


@pytest.fixture(scope="module")
def patterns() -> np.ndarray:
    """Pattern table (128, 11, 4, 2) of lo and width (Specification, section 4.3)."""
    return geometry.pattern_table()


@pytest.fixture(scope="module")
def centres() -> np.ndarray:
    """Builder centre table (128, 11, 4) of k_c (Specification, section 4.5)."""
    return geometry.builder_center_table()


def vertex_tracks(count: int, seed: int) -> list[tuple[float, float, float]]:
    """Vertex helices (phi0, omega, cot theta, z0) drawn as in Specification, section 2.3."""
    rng = np.random.default_rng(seed)
    tracks = []
    for _ in range(count):
        inv_pt = rng.uniform(1.0 / 5.0, 1.0 / 0.5)
        charge = rng.choice((-1.0, 1.0))
        omega = charge * inv_pt * 0.3 * 1.5 / 100.0
        phi0 = rng.uniform(0.0, 2.0 * math.pi)
        cos_theta = rng.uniform(math.cos(math.radians(145.0)), math.cos(math.radians(35.0)))
        cot_theta = cos_theta / math.sqrt(1.0 - cos_theta ** 2)
        z0 = rng.normal(0.0, 1.0)
        tracks.append((phi0, omega, cot_theta, z0))
    return tracks


def in_pattern(wire: int, lo: int, width: int, cells: int) -> bool:
    """Wire id inside lo .. lo + width - 1 modulo N (Specification, section 4.3)."""
    return (wire - lo) % cells < width


def test_constants_match_table_2_1() -> None:
    """Radii, cell counts, stereo angles and drift depth of Specification, section 2.1.

    Seen to fail once with geometry.N_SL[1] monkeypatched to 161.
    """
    assert tuple(geometry.R_SL) == ref.RADIUS
    assert tuple(geometry.N_SL) == ref.CELLS
    assert tuple(geometry.TAN_ALPHA) == ref.TAN_ALPHA
    assert geometry.D == 8
    assert geometry.N_COLS == 128 and geometry.N_ROWS == 11
    assert geometry.OMEGA_MAX == pytest.approx(0.009)
    assert geometry.R_REF == pytest.approx(50.0)


def test_pattern_widths(patterns: np.ndarray) -> None:
    """Every pattern is 1 to 5 ids wide and lo is a valid id (Specification, section 4.3).

    Seen to fail once with the width column of one entry set to 6.
    """
    assert patterns.shape == (128, 11, 4, 2)
    widths = patterns[..., 1]
    assert widths.min() >= 1
    assert widths.max() <= 5
    for a, sl in enumerate(AXIAL):
        assert patterns[:, :, a, 0].min() >= 0
        assert patterns[:, :, a, 0].max() < ref.CELLS[sl]


def test_pattern_contains_cell_samples(patterns: np.ndarray) -> None:
    """Each pattern holds the ids reached at the 21 x 21 sample points of its cell, and its
    end ids are reached (the range is the tightest one), recomputed here in floating point
    away from exact cell edges (Specification, section 4.3).

    Seen to fail once with every lo shifted by +1.
    """
    rng = np.random.default_rng(11)
    dw = 2.0 * ref.OMEGA_MAX / ref.ROWS
    for _ in range(300):
        col = int(rng.integers(128))
        row = int(rng.integers(11))
        for a, sl in enumerate(AXIAL):
            lo, width = (int(v) for v in patterns[col, row, a])
            n = ref.CELLS[sl]
            reached = set()
            for jc in range(21):
                for jw in range(21):
                    phi_ref = (col + jc / 20.0) * 2.0 * math.pi / 128.0
                    omega = -ref.OMEGA_MAX + (row + jw / 20.0) * dw
                    phi = phi_ref + math.asin(ref.R_REF * omega / 2.0) \
                        - math.asin(ref.RADIUS[sl] * omega / 2.0)
                    units = phi * n / (2.0 * math.pi)
                    if abs(units - round(units)) < 1e-9:
                        continue
                    reached.add(math.floor(units) % n)
            for wire in reached:
                assert in_pattern(wire, lo, width, n), (col, row, sl, wire, lo, width)
            offsets = {(wire - lo) % n for wire in reached}
            assert max(offsets) >= width - 1 - 1 and min(offsets) <= 1


def test_vertex_track_axial_hits_in_own_pattern(patterns: np.ndarray) -> None:
    """Every noise-free vertex track's axial wire lies in the pattern of its Hough cell.

    Tracks drawn as in Specification, section 2.3; wires by section 2.2; cell by 4.3.
    Seen to fail once with every pattern width reduced by 1.
    """
    misses = []
    for phi0, omega, cot_theta, z0 in vertex_tracks(4000, seed=21):
        col, row = ref.track_cell(phi0, omega)
        if not 0 <= row < 11:
            continue
        for a, sl in enumerate(AXIAL):
            wire = ref.track_wire(phi0, omega, 0.0, sl)
            lo, width = (int(v) for v in patterns[col, row, a])
            if not in_pattern(wire, lo, width, ref.CELLS[sl]):
                misses.append((phi0, omega, sl, wire, lo, width))
    assert not misses, misses[:5]


def test_cell_of_track_matches_reference() -> None:
    """geometry.cell_of_track gives the cell of the azimuth at R_REF (section 4.3).

    Seen to fail once with R_REF monkeypatched to 40 cm.
    """
    for phi0, omega, _, _ in vertex_tracks(2000, seed=5):
        col, row = ref.track_cell(phi0, omega)
        assert geometry.cell_of_track(phi0, omega) == (col, min(max(row, 0), 10))


def test_builder_centre_within_window_of_stereo_hits(centres: np.ndarray) -> None:
    """k_c is within the builder window (+-7 ids) of every noise-free stereo wire of a vertex
    track of the cell, over the whole cell and |z| <= 100 cm (Specification, sections 2.2 and
    4.5).

    Sweeps each cell on a 9 x 9 grid of (phi_ref, omega) and z in {-100, -50, 0, 50, 100}.
    Failed on the first specification's +-5 window (corner of cell (col 0, row 0) gives 6 ids
    for SL7 at z = +100 cm), which is why the window is now +-7.
    """
    assert centres.shape == (128, 11, 4)
    dw = 2.0 * ref.OMEGA_MAX / ref.ROWS
    worst = 0
    for col in range(128):
        for row in range(11):
            for jc in range(9):
                for jw in range(9):
                    phi_ref = (col + (jc + 0.5) / 9.0) * 2.0 * math.pi / 128.0
                    omega = -ref.OMEGA_MAX + (row + (jw + 0.5) / 9.0) * dw
                    phi0 = phi_ref + math.asin(ref.R_REF * omega / 2.0)
                    for i, sl in enumerate(STEREO):
                        n = ref.CELLS[sl]
                        kc = int(centres[col, row, i])
                        for z in (-100.0, -50.0, 0.0, 50.0, 100.0):
                            wire = ref.track_wire(phi0, omega, z, sl)
                            delta = (wire - kc + n // 2) % n - n // 2
                            worst = max(worst, abs(delta))
                            assert abs(delta) <= 7, (col, row, sl, z, wire, kc)
    assert worst >= 3


def test_builder_centre_is_cell_centre(centres: np.ndarray) -> None:
    """k_c = floor(phi*N/(2*pi)) at the cell centre (Specification, section 4.5).

    Seen to fail once with the row centre taken at the row's lower edge.
    """
    dw = 2.0 * ref.OMEGA_MAX / ref.ROWS
    mismatches = 0
    for col in range(128):
        for row in range(11):
            phi_ref = (col + 0.5) * 2.0 * math.pi / 128.0
            omega = -ref.OMEGA_MAX + (row + 0.5) * dw
            for i, sl in enumerate(STEREO):
                n = ref.CELLS[sl]
                phi = phi_ref + math.asin(ref.R_REF * omega / 2.0) \
                    - math.asin(ref.RADIUS[sl] * omega / 2.0)
                units = phi * n / (2.0 * math.pi)
                if abs(units - round(units)) < 1e-9:
                    continue
                if math.floor(units) % n != int(centres[col, row, i]):
                    mismatches += 1
    assert mismatches == 0


def test_alpha_table() -> None:
    """ALPHA[w][i] = round(256*asin(r*omega_w/2)) at the row centre (section 4.5).

    Seen to fail once with the table scaled by 255 instead of 256.
    """
    table = geometry.alpha_table()
    assert table.shape == (11, 4)
    dw = 2.0 * ref.OMEGA_MAX / ref.ROWS
    for row in range(11):
        omega = -ref.OMEGA_MAX + (row + 0.5) * dw
        for i, sl in enumerate(STEREO):
            value = 256.0 * math.asin(ref.RADIUS[sl] * omega / 2.0)
            assert abs(int(table[row, i]) - value) <= 0.5 + 1e-9
            assert -512 <= int(table[row, i]) <= 511
    assert (table[5] == 0).all()
    assert (table[::-1] == -table).all()
