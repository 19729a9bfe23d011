"""Bit-exact fitter and classifier networks."""

from __future__ import annotations

from dataclasses import dataclass
from pathlib import Path
from typing import Union

import numpy as np

# Formats of section 4.7
INPUTS = 12
UPGRADE_INPUTS = 13
INPUT_COUNTS = (INPUTS, UPGRADE_INPUTS)
FIT_HIDDEN = 14
FIT_OUTPUTS = 2
CLS_HIDDEN = 8
CLS_OUTPUTS = 1
PAGES = 2
TABLE_SIZE = 1024
TABLE_OFFSET = 512
INPUT_MIN, INPUT_MAX = -512, 511
WEIGHT_MIN, WEIGHT_MAX = -256, 255
TABLE_MIN, TABLE_MAX = -256, 255
BIAS_INPUT = 256
SHIFT = 8
SCORE_OFFSET = 128
SCORE_MAX = 255

# Output units
Z0_LSB_CM = 0.25
THETA_LSB_DEG = 0.25
THETA_OFFSET_DEG = 90.0

DATA_DIR = Path(__file__).resolve().parent / "data"
DEFAULT_WEIGHTS = DATA_DIR / "weights.npz"
UPGRADE_WEIGHTS = DATA_DIR / "weights_upgrade.npz"

PageSelect = Union[int, np.ndarray]


@dataclass
class FitterWeights:
    """Fitter tables, page axis first (Specification, sections 4.7 and 8.3).

    W1 (2, 14, N + 1) with N = 12 (shipping) or 13 (upgrade) inputs: column N is the bias.
    W2 (2, 14, 15): column 14 is the bias. W3 (2, 2, 15): row 0 z0, row 1 theta, column 14
    the bias. ACT1, ACT2 (2, 1024): entry ``addr + 512`` is the output for address ``addr``.
    """

    W1: np.ndarray
    W2: np.ndarray
    W3: np.ndarray
    ACT1: np.ndarray
    ACT2: np.ndarray

    @property
    def inputs(self) -> int:
        """Number of network inputs N, without the bias."""
        return int(self.W1.shape[-1]) - 1

    def check(self) -> None:
        """Raise when a shape or a value does not fit the formats of section 4.7."""
        _check_count("W1", self.inputs)
        _check("W1", self.W1, (PAGES, FIT_HIDDEN, self.inputs + 1), WEIGHT_MIN, WEIGHT_MAX)
        _check("W2", self.W2, (PAGES, FIT_HIDDEN, FIT_HIDDEN + 1), WEIGHT_MIN, WEIGHT_MAX)
        _check("W3", self.W3, (PAGES, FIT_OUTPUTS, FIT_HIDDEN + 1), WEIGHT_MIN, WEIGHT_MAX)
        _check("ACT1", self.ACT1, (PAGES, TABLE_SIZE), TABLE_MIN, TABLE_MAX)
        _check("ACT2", self.ACT2, (PAGES, TABLE_SIZE), TABLE_MIN, TABLE_MAX)

    def equal(self, other: "FitterWeights") -> bool:
        """True when every table of both pages is identical."""
        return all(np.array_equal(getattr(self, n), getattr(other, n))
                   for n in ("W1", "W2", "W3", "ACT1", "ACT2"))


@dataclass
class ClassifierWeights:
    """Classifier tables, page axis first (Specification, sections 4.8 and 8.3).

    W1 (2, 8, N + 1) with N = 13 inputs (12 in the release-1.0 set), W2 (2, 8, 9),
    W3 (2, 1, 9), the last column of each the bias; CACT1, CACT2 (2, 1024) as the fitter's
    tables.
    """

    W1: np.ndarray
    W2: np.ndarray
    W3: np.ndarray
    CACT1: np.ndarray
    CACT2: np.ndarray

    @property
    def inputs(self) -> int:
        """Number of network inputs N, without the bias."""
        return int(self.W1.shape[-1]) - 1

    def check(self) -> None:
        """Raise when a shape or a value does not fit the formats of section 4.8."""
        _check_count("W1", self.inputs)
        _check("W1", self.W1, (PAGES, CLS_HIDDEN, self.inputs + 1), WEIGHT_MIN, WEIGHT_MAX)
        _check("W2", self.W2, (PAGES, CLS_HIDDEN, CLS_HIDDEN + 1), WEIGHT_MIN, WEIGHT_MAX)
        _check("W3", self.W3, (PAGES, CLS_OUTPUTS, CLS_HIDDEN + 1), WEIGHT_MIN, WEIGHT_MAX)
        _check("CACT1", self.CACT1, (PAGES, TABLE_SIZE), TABLE_MIN, TABLE_MAX)
        _check("CACT2", self.CACT2, (PAGES, TABLE_SIZE), TABLE_MIN, TABLE_MAX)

    def equal(self, other: "ClassifierWeights") -> bool:
        """True when every table of both pages is identical."""
        return all(np.array_equal(getattr(self, n), getattr(other, n))
                   for n in ("W1", "W2", "W3", "CACT1", "CACT2"))


def _check(name: str, array: np.ndarray, shape: tuple[int, ...], low: int, high: int) -> None:
    """Raise ValueError when ``array`` has the wrong shape, type or range."""
    if array.shape != shape:
        raise ValueError(f"{name}: shape {array.shape}, expected {shape}")
    if not np.issubdtype(array.dtype, np.integer):
        raise ValueError(f"{name}: dtype {array.dtype} is not an integer type")
    if array.min() < low or array.max() > high:
        raise ValueError(f"{name}: values outside {low}..{high}")


def _check_count(name: str, inputs: int) -> None:
    """Raise when a layer-1 table is for neither 12 nor 13 inputs."""
    if inputs not in INPUT_COUNTS:
        raise ValueError(f"{name}: {inputs} inputs, expected one of {INPUT_COUNTS}")


def sat10(value: np.ndarray) -> np.ndarray:
    """Saturate to signed 10 bits, -512..511 (Specification, section 4.7)."""
    return np.clip(value, INPUT_MIN, INPUT_MAX)


def layer(inputs: np.ndarray, weights: np.ndarray) -> np.ndarray:
    """Exact accumulator of one dense layer with the bias on input 256.

    ``inputs`` (..., n), ``weights`` (..., m, n + 1); returns (..., m) int64,
    ``sum_i W[m][i] * in[i] + W[m][n] * 256`` (Specification, section 4.7).
    """
    inputs64 = inputs.astype(np.int64)
    weights64 = weights.astype(np.int64)
    products = np.matmul(weights64[..., :-1], inputs64[..., :, None])[..., 0]
    return products + weights64[..., -1] * BIAS_INPUT


def address(accumulator: np.ndarray) -> np.ndarray:
    """Activation address ``sat10(acc >>> 8)`` (Specification, section 4.7)."""
    return sat10(accumulator >> SHIFT)


def activate(accumulator: np.ndarray, table: np.ndarray, page: PageSelect) -> np.ndarray:
    """Look up ``table[page][sat10(acc >>> 8) + 512]`` (Specification, section 4.7).

    ``table`` has shape (2, 1024); ``page`` is an int or an array broadcast
    against the candidate axes of ``accumulator``.
    """
    page_array = np.asarray(page, dtype=np.int64)
    index = page_array[..., None] * TABLE_SIZE + address(accumulator) + TABLE_OFFSET
    return table.reshape(-1).astype(np.int64)[index]


def _page_weights(weights: np.ndarray, page: PageSelect) -> np.ndarray:
    """Weights of one page, or per candidate when ``page`` is an array."""
    return weights[np.asarray(page, dtype=np.int64)]


def _check_inputs(x: np.ndarray, count: int) -> np.ndarray:
    """Return ``x`` as int64 after checking its shape and the signed 10-bit range."""
    x = np.asarray(x)
    if x.shape[-1] != count:
        raise ValueError(f"inputs: last axis {x.shape[-1]}, expected {count}")
    if not np.issubdtype(x.dtype, np.integer):
        raise ValueError(f"inputs: dtype {x.dtype} is not an integer type")
    if x.size and (x.min() < INPUT_MIN or x.max() > INPUT_MAX):
        raise ValueError("inputs: values outside the signed 10-bit range")
    return x.astype(np.int64)


def _check_page(page: PageSelect) -> None:
    """Raise when a page number is not 0 or 1 (Specification, section 8.3)."""
    page_array = np.asarray(page)
    if page_array.size and (page_array.min() < 0 or page_array.max() >= PAGES):
        raise ValueError("page must be 0 or 1")


def fitter_trace(x: np.ndarray, w: FitterWeights, page: PageSelect = 0) -> dict[str, np.ndarray]:
    """Every intermediate value of the fitter (Specification, section 4.7).

    Returns a1, h1 (..., 14), a2, h2 (..., 14), a3 (..., 2), z0, theta (...).
    """
    x64 = _check_inputs(x, w.inputs)
    _check_page(page)
    a1 = layer(x64, _page_weights(w.W1, page))
    h1 = activate(a1, w.ACT1, page)
    a2 = layer(h1, _page_weights(w.W2, page))
    h2 = activate(a2, w.ACT2, page)
    a3 = layer(h2, _page_weights(w.W3, page))
    out = sat10(a3 >> SHIFT)
    return {"a1": a1, "h1": h1, "a2": a2, "h2": h2, "a3": a3,
            "z0": out[..., 0], "theta": out[..., 1]}


def fitter_forward(x: np.ndarray, w: FitterWeights, page: PageSelect = 0) -> tuple[np.ndarray, np.ndarray]:
    """Fitter outputs z0 (0.25 cm) and theta - 90 deg (0.25 deg), signed 10 bit.

    ``x`` (..., N) integer inputs, N that of the weights; vectorised over the leading axes
    (Specification, section 4.7).
    """
    trace = fitter_trace(x, w, page)
    return trace["z0"], trace["theta"]


def classifier_trace(x: np.ndarray, w: ClassifierWeights, page: PageSelect = 0) -> dict[str, np.ndarray]:
    """Every intermediate value of the classifier (Specification, section 4.8).

    Returns a1, h1 (..., 8), a2, h2 (..., 8), a3 (..., 1) and score (...).
    """
    x64 = _check_inputs(x, w.inputs)
    _check_page(page)
    a1 = layer(x64, _page_weights(w.W1, page))
    h1 = activate(a1, w.CACT1, page)
    a2 = layer(h1, _page_weights(w.W2, page))
    h2 = activate(a2, w.CACT2, page)
    a3 = layer(h2, _page_weights(w.W3, page))
    score = np.clip((a3[..., 0] >> SHIFT) + SCORE_OFFSET, 0, SCORE_MAX)
    return {"a1": a1, "h1": h1, "a2": a2, "h2": h2, "a3": a3, "score": score}


def classifier_forward(x: np.ndarray, w: ClassifierWeights, page: PageSelect = 0) -> np.ndarray:
    """Classifier score, unsigned 8 bit (Specification, section 4.8)."""
    return classifier_trace(x, w, page)["score"]


def tanh_table(scale: float) -> np.ndarray:
    """Activation table ``clamp(round(256 * tanh(addr / scale)), -256, 255)``.

    Returns 1024 entries, entry ``addr + 512`` for ``addr`` = -512..511
    (Specification, section 4.7). The table is a free choice of the trainer;
    this is the shape every trained and placeholder set uses.
    """
    addresses = np.arange(INPUT_MIN, INPUT_MAX + 1, dtype=np.float64)
    values = np.round(256.0 * np.tanh(addresses / scale))
    return np.clip(values, TABLE_MIN, TABLE_MAX).astype(np.int16)


def placeholder_weights(seed: int, inputs: int = INPUTS) -> tuple[FitterWeights, ClassifierWeights]:
    """Deterministic untrained weights for benches before training exists.

    Weights are drawn from a seeded generator and include both extremes of the
    signed 9-bit range, so the benches see every bit of the format; page 1
    equals page 0 (Specification, sections 4.7 and 8.3).
    """
    rng = np.random.default_rng(seed)

    def draw(shape: tuple[int, ...], sigma: float) -> np.ndarray:
        values = np.clip(np.round(rng.normal(0.0, sigma, shape)), WEIGHT_MIN, WEIGHT_MAX)
        values.reshape(-1)[0] = WEIGHT_MIN
        values.reshape(-1)[-1] = WEIGHT_MAX
        return np.stack([values, values]).astype(np.int16)

    def table(scale: float) -> np.ndarray:
        return np.stack([tanh_table(scale), tanh_table(scale)])

    fitter = FitterWeights(W1=draw((FIT_HIDDEN, inputs + 1), 24.0),
                           W2=draw((FIT_HIDDEN, FIT_HIDDEN + 1), 40.0),
                           W3=draw((FIT_OUTPUTS, FIT_HIDDEN + 1), 60.0),
                           ACT1=table(128.0), ACT2=table(96.0))
    classifier = ClassifierWeights(W1=draw((CLS_HIDDEN, inputs + 1), 24.0),
                                   W2=draw((CLS_HIDDEN, CLS_HIDDEN + 1), 40.0),
                                   W3=draw((CLS_OUTPUTS, CLS_HIDDEN + 1), 60.0),
                                   CACT1=table(128.0), CACT2=table(96.0))
    fitter.check()
    classifier.check()
    return fitter, classifier


def save_weights(path: Path, fitter: FitterWeights, classifier: ClassifierWeights,
                 s_cut: int, info: str) -> None:
    """Write both networks, the default S_CUT and a provenance line to one .npz."""
    fitter.check()
    classifier.check()
    path.parent.mkdir(parents=True, exist_ok=True)
    np.savez_compressed(
        path,
        fit_W1=fitter.W1.astype(np.int16), fit_W2=fitter.W2.astype(np.int16),
        fit_W3=fitter.W3.astype(np.int16), fit_ACT1=fitter.ACT1.astype(np.int16),
        fit_ACT2=fitter.ACT2.astype(np.int16),
        cls_W1=classifier.W1.astype(np.int16), cls_W2=classifier.W2.astype(np.int16),
        cls_W3=classifier.W3.astype(np.int16), cls_CACT1=classifier.CACT1.astype(np.int16),
        cls_CACT2=classifier.CACT2.astype(np.int16),
        s_cut=np.int16(s_cut), info=np.array(info))


def load_weights(path: Path) -> tuple[FitterWeights, ClassifierWeights, int]:
    """Read a weight file written by :func:`save_weights`."""
    with np.load(path) as data:
        fitter = FitterWeights(W1=data["fit_W1"], W2=data["fit_W2"], W3=data["fit_W3"],
                               ACT1=data["fit_ACT1"], ACT2=data["fit_ACT2"])
        classifier = ClassifierWeights(W1=data["cls_W1"], W2=data["cls_W2"], W3=data["cls_W3"],
                                       CACT1=data["cls_CACT1"], CACT2=data["cls_CACT2"])
        s_cut = int(data["s_cut"])
    fitter.check()
    classifier.check()
    return fitter, classifier, s_cut


def load_default_weights() -> tuple[FitterWeights, ClassifierWeights]:
    """The committed release-1.0 weights: the shipping fitter's EBR initial values.

    The classifier of this file has 12 inputs and is used by no image since release 1.1.
    """
    fitter, classifier, _ = load_weights(DEFAULT_WEIGHTS)
    return fitter, classifier


def load_upgrade_weights() -> tuple[FitterWeights, ClassifierWeights]:
    """The committed 13-input weights of the upgrade image (Specification, section 9)."""
    fitter, classifier, _ = load_weights(UPGRADE_WEIGHTS)
    return fitter, classifier


def load_image_weights(upgrade: bool) -> tuple[FitterWeights, ClassifierWeights]:
    """The committed weights of one image."""
    return load_upgrade_weights() if upgrade else load_default_weights()


def default_s_cut() -> int:
    """Reset value of S_CUT in the shipping image (Specification, sections 4.9 and 9)."""
    return load_weights(DEFAULT_WEIGHTS)[2]


def upgrade_s_cut() -> int:
    """Reset value of S_CUT in the upgrade image, tuned for its networks (section 9)."""
    return load_weights(UPGRADE_WEIGHTS)[2]
