"""Training of the fitter and classifier networks."""

from __future__ import annotations

import argparse
import json
import os
import sys
import time
from dataclasses import dataclass
from pathlib import Path

# Pin BLAS to one thread before NumPy loads, so training is reproducible
for _variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_variable, "1")

import numpy as np  # noqa: E402

from krump import generator, model, network, seeds  # noqa: E402
from krump.network import ClassifierWeights, FitterWeights  # noqa: E402

PLACEHOLDER_S_CUT = 128

# Generator runs (Specification, sections 2.3 and 9)
RUN_SLOTS = 2000
OCCUPANCY = "nominal"

# Activation table scales, address units per unit of tanh argument
FIT_TABLE_SCALES = (64.0, 64.0)
CLS_TABLE_SCALES = (32.0, 32.0)

# Score units per unit of classifier logit
SCORE_PER_LOGIT = 16.0

# Optimiser
BATCH = 256
FLOAT_EPOCHS = {"fitter": 150, "classifier": 100}
QUANTISED_EPOCHS = {"fitter": 30, "classifier": 20}
LEARNING_RATE = (2.0, 0.05)
ADAM_BETAS = (0.9, 0.999)
ADAM_EPSILON = 1e-8

# Classifier initialisations tried; the small network lands in unequal optima
CLASSIFIER_RESTARTS = 4

# Cut tuning: keep fraction aimed for on the tuning seeds, above the 97% bar
KEEP_TARGET = 0.985
Z_CUT = 60
Z_CUT_SCAN = (40, 50, 60, 70, 80)

WEIGHT_LIMIT = (network.WEIGHT_MIN - 0.49, network.WEIGHT_MAX + 0.49)


# Truth of a candidate
FAKE, VERTEX, DISPLACED = 0, 1, 2
KIND_CODES = {"fake": FAKE, "vertex": VERTEX, "displaced": DISPLACED}


@dataclass
class Samples:
    """Built candidates with truth: x (N, 12 or 13) int, kind (N,), z0_cm, theta_deg (NaN for fakes)."""

    x: np.ndarray
    kind: np.ndarray
    z0_cm: np.ndarray
    theta_deg: np.ndarray


def collect(seed_range: range, label: str, inputs: int = network.INPUTS) -> Samples:
    """Built candidates of one generator run per seed, with truth (Specification, section 9).

    A candidate is true when one truth track made at least two of its counted
    axial records, and a fake otherwise; its targets are that track's z0 and
    theta. ``inputs`` is 12 for the shipping networks and 13 for the upgrade's.
    """
    parts = []
    start = time.time()
    for count, seed in enumerate(seed_range, start=1):
        run = generator.generate(RUN_SLOTS, OCCUPANCY, seed)
        built = model.features(run)
        kind = np.where(built.track < 0, FAKE,
                        np.where(built.kind == generator.KIND_DISPLACED, DISPLACED, VERTEX))
        z0 = built.z0_true
        theta = np.degrees(built.theta_true)
        parts.append(Samples(x=built.inputs(inputs).astype(np.int64), kind=kind, z0_cm=z0,
                             theta_deg=theta))
        if count % 25 == 0 or count == len(seed_range):
            print(f"train: {label}: {count}/{len(seed_range)} runs ({time.time() - start:.0f} s)",
                  flush=True)
    return Samples(x=np.concatenate([p.x for p in parts]),
                   kind=np.concatenate([p.kind for p in parts]),
                   z0_cm=np.concatenate([p.z0_cm for p in parts]),
                   theta_deg=np.concatenate([p.theta_deg for p in parts]))


@dataclass
class Layers:
    """Float parameters in integer weight units, one (m, n + 1) array per layer."""

    params: list[np.ndarray]
    scales: tuple[float, float]


def _weights(param: np.ndarray, quantised: bool) -> np.ndarray:
    """Effective weights: rounded and clipped in the quantised phase."""
    if quantised:
        return np.clip(np.round(param), network.WEIGHT_MIN, network.WEIGHT_MAX)
    return param


def _hidden(u: np.ndarray, scale: float, quantised: bool) -> tuple[np.ndarray, np.ndarray]:
    """Activation and its straight-through derivative (Specification, section 4.7).

    The quantised phase reads the integer table at ``sat10(floor(u))``; the
    gradient is that of ``256 * tanh(u / scale)``, zero where the address
    saturates.
    """
    if quantised:
        address = np.clip(np.floor(u), network.INPUT_MIN, network.INPUT_MAX)
        value = np.clip(np.round(256.0 * np.tanh(address / scale)), network.TABLE_MIN, network.TABLE_MAX)
        inside = (u >= network.INPUT_MIN) & (u < network.INPUT_MAX + 1)
    else:
        value = 256.0 * np.tanh(u / scale)
        inside = np.ones_like(u, dtype=bool)
    slope = (256.0 / scale) * (1.0 - np.tanh(u / scale) ** 2) * inside
    return value, slope


def forward(layers: Layers, x: np.ndarray, quantised: bool) -> tuple[np.ndarray, list]:
    """Float forward with the engine's scaling; returns the output and a cache."""
    cache = []
    h = x.astype(np.float64)
    for index, param in enumerate(layers.params):
        weight = _weights(param, quantised)
        u = h @ weight[:, :-1].T / network.BIAS_INPUT + weight[:, -1]
        cache.append((h, weight))
        if index < len(layers.params) - 1:
            h, slope = _hidden(u, layers.scales[index], quantised)
            cache[-1] = (cache[-1][0], weight, slope)
        else:
            out = np.floor(u) if quantised else u
    return out, cache


def backward(layers: Layers, cache: list, grad_out: np.ndarray) -> list[np.ndarray]:
    """Gradients of the parameters for the output gradient ``grad_out``."""
    grads: list[np.ndarray] = [np.zeros(0)] * len(layers.params)
    grad_u = grad_out
    for index in range(len(layers.params) - 1, -1, -1):
        entry = cache[index]
        h, weight = entry[0], entry[1]
        grad = np.empty_like(layers.params[index])
        grad[:, :-1] = grad_u.T @ h / network.BIAS_INPUT
        grad[:, -1] = grad_u.sum(axis=0)
        grads[index] = grad
        if index > 0:
            grad_h = grad_u @ weight[:, :-1] / network.BIAS_INPUT
            grad_u = grad_h * cache[index - 1][2]
    return grads


def _initial(shape_list: list[tuple[int, int]], x: np.ndarray, scales: tuple[float, float],
             rng: np.random.Generator) -> list[np.ndarray]:
    """Initial parameters that put each hidden layer's addresses near its table scale."""
    params = []
    spread = float(np.sqrt(np.sum(np.var(x, axis=0))))
    hidden_spread = 256.0 * 0.6 * np.sqrt(shape_list[0][0])
    for index, (outputs, inputs) in enumerate(shape_list):
        input_spread = spread if index == 0 else hidden_spread
        target = scales[index] if index < len(scales) else 1.0
        sigma = network.BIAS_INPUT * target / input_spread
        param = rng.normal(0.0, sigma, (outputs, inputs + 1))
        param[:, -1] = 0.0
        params.append(np.clip(param, *WEIGHT_LIMIT))
    return params


def fit(layers: Layers, x: np.ndarray, loss_grad, rng: np.random.Generator, label: str,
        first_epoch: int = 0) -> None:
    """Adam over minibatches: float epochs, then quantisation-aware epochs.

    ``first_epoch`` skips the start of the schedule, for a network that starts trained.
    """
    moments = [np.zeros_like(p) for p in layers.params]
    squares = [np.zeros_like(p) for p in layers.params]
    step = 0
    float_epochs = FLOAT_EPOCHS[label]
    total = float_epochs + QUANTISED_EPOCHS[label]
    start = time.time()
    for epoch in range(first_epoch, total):
        quantised = epoch >= float_epochs
        rate = LEARNING_RATE[0] * (LEARNING_RATE[1] / LEARNING_RATE[0]) ** (epoch / (total - 1))
        order = rng.permutation(len(x))
        losses = []
        for first in range(0, len(x), BATCH):
            batch = order[first:first + BATCH]
            out, cache = forward(layers, x[batch], quantised)
            loss, grad_out = loss_grad(out, batch)
            losses.append(loss)
            grads = backward(layers, cache, grad_out)
            step += 1
            for p, g, m, v in zip(layers.params, grads, moments, squares):
                m *= ADAM_BETAS[0]
                m += (1 - ADAM_BETAS[0]) * g
                v *= ADAM_BETAS[1]
                v += (1 - ADAM_BETAS[1]) * g * g
                m_hat = m / (1 - ADAM_BETAS[0] ** step)
                v_hat = v / (1 - ADAM_BETAS[1] ** step)
                p -= rate * m_hat / (np.sqrt(v_hat) + ADAM_EPSILON)
                np.clip(p, *WEIGHT_LIMIT, out=p)
        if epoch % 10 == 0 or epoch == total - 1:
            phase = "quantised" if quantised else "float"
            print(f"train: {label} epoch {epoch:3d} {phase:9s} loss {np.mean(losses):.4f} "
                  f"({time.time() - start:.0f} s)", flush=True)


def _integer_layers(layers: Layers) -> list[np.ndarray]:
    """Two identical pages of each rounded weight array."""
    return [np.stack([_weights(p, True)] * network.PAGES).astype(np.int16) for p in layers.params]


def _tables(scales: tuple[float, float]) -> list[np.ndarray]:
    """Two identical pages of each activation table."""
    return [np.stack([network.tanh_table(s)] * network.PAGES) for s in scales]


def fitter_targets(data: Samples) -> np.ndarray:
    """Targets in output LSB: z0 in 0.25 cm, theta - 90 deg in 0.25 deg (Specification, section 4.7)."""
    z0 = data.z0_cm / network.Z0_LSB_CM
    theta = (data.theta_deg - network.THETA_OFFSET_DEG) / network.THETA_LSB_DEG
    return np.clip(np.stack([z0, theta], axis=1), network.INPUT_MIN, network.INPUT_MAX)


def widened(fitter: FitterWeights, inputs: int) -> list[np.ndarray]:
    """Page 0 of a trained fitter as float parameters, with zero weights for the inputs it
    lacks inserted before the bias column."""
    w1 = fitter.W1[0].astype(np.float64)
    extra = np.zeros((w1.shape[0], inputs - fitter.inputs))
    w1 = np.concatenate([w1[:, :-1], extra, w1[:, -1:]], axis=1)
    return [w1, fitter.W2[0].astype(np.float64), fitter.W3[0].astype(np.float64)]


def train_fitter(data: Samples, start: FitterWeights | None = None) -> FitterWeights:
    """Regress z0 and theta of candidates matched to a true track.

    With ``start`` the fitter begins as that trained fitter, zero weights on the inputs it
    lacks, and takes only the quantisation-aware epochs.
    """
    rng = np.random.default_rng(seeds.FITTER_INIT_SEED)
    true = data.kind != FAKE
    x = data.x[true]
    target = fitter_targets(data)[true]
    spread = target.std(axis=0)
    shapes = [(network.FIT_HIDDEN, data.x.shape[1]), (network.FIT_HIDDEN, network.FIT_HIDDEN),
              (network.FIT_OUTPUTS, network.FIT_HIDDEN)]
    layers = Layers(_initial(shapes, x, FIT_TABLE_SCALES, rng), FIT_TABLE_SCALES)
    layers.params[-1][:, -1] = target.mean(axis=0)
    first_epoch = 0
    if start is not None:
        layers.params = widened(start, data.x.shape[1])
        first_epoch = FLOAT_EPOCHS["fitter"]

    def loss_grad(out: np.ndarray, batch: np.ndarray) -> tuple[float, np.ndarray]:
        error = (out - target[batch]) / spread
        return float(np.mean(np.sum(error ** 2, axis=1))), 2.0 * error / spread / len(batch)

    fit(layers, x, loss_grad, np.random.default_rng(seeds.SHUFFLE_SEED), "fitter", first_epoch)
    w1, w2, w3 = _integer_layers(layers)
    act1, act2 = _tables(FIT_TABLE_SCALES)
    weights = FitterWeights(W1=w1, W2=w2, W3=w3, ACT1=act1, ACT2=act2)
    weights.check()
    return weights


def train_classifier(data: Samples, restart: int) -> ClassifierWeights:
    """Score candidates: 1 for a match to a true track, 0 for a fake.

    ``restart`` picks the initialisation and minibatch order.
    """
    rng = np.random.default_rng(seeds.CLASSIFIER_INIT_SEED + restart)
    label = (data.kind != FAKE).astype(np.float64)
    balance = np.where(label > 0, 0.5 / label.mean(), 0.5 / (1.0 - label.mean()))
    shapes = [(network.CLS_HIDDEN, data.x.shape[1]), (network.CLS_HIDDEN, network.CLS_HIDDEN),
              (network.CLS_OUTPUTS, network.CLS_HIDDEN)]
    layers = Layers(_initial(shapes, data.x, CLS_TABLE_SCALES, rng), CLS_TABLE_SCALES)

    def loss_grad(out: np.ndarray, batch: np.ndarray) -> tuple[float, np.ndarray]:
        logit = out[:, 0] / SCORE_PER_LOGIT
        probability = 1.0 / (1.0 + np.exp(-logit))
        y = label[batch]
        weight = balance[batch]
        loss = -np.mean(weight * (y * np.log(probability + 1e-12) + (1 - y) * np.log(1 - probability + 1e-12)))
        grad = (weight * (probability - y) / SCORE_PER_LOGIT / len(batch))[:, None]
        return float(loss), grad

    fit(layers, data.x, loss_grad, np.random.default_rng(seeds.SHUFFLE_SEED + 1 + restart),
        "classifier")
    w1, w2, w3 = _integer_layers(layers)
    act1, act2 = _tables(CLS_TABLE_SCALES)
    weights = ClassifierWeights(W1=w1, W2=w2, W3=w3, CACT1=act1, CACT2=act2)
    weights.check()
    return weights


def tune_s_cut(data: Samples, fitter: FitterWeights, classifier: ClassifierWeights,
               shipping_fitter: FitterWeights | None = None) -> dict:
    """Choose S_CUT on the tuning seeds (Specification, sections 4.9 and 9).

    S_CUT is the largest value that keeps KEEP_TARGET of the vertex candidates
    the shipping cut accepts; candidates are judged with the integer networks.
    With ``shipping_fitter`` the shipping image has a fitter of its own (12 inputs,
    release 1.0), and a candidate is kept when it passes the upgrade's own |z0| cut
    and the score cut.
    """
    z0, _ = network.fitter_forward(data.x, fitter)
    score = network.classifier_forward(data.x, classifier)
    if shipping_fitter is None:
        shipping = np.abs(z0) <= Z_CUT
        gate = np.ones(len(z0), dtype=bool)
    else:
        shipping_z0, _ = network.fitter_forward(data.x[:, :shipping_fitter.inputs], shipping_fitter)
        shipping = np.abs(shipping_z0) <= Z_CUT
        gate = np.abs(z0) <= Z_CUT
    vertex = shipping & (data.kind == VERTEX)
    fake = shipping & (data.kind == FAKE)
    best = 0
    for cut in range(network.SCORE_MAX + 1):
        if np.mean(gate[vertex] & (score[vertex] >= cut)) >= KEEP_TARGET:
            best = cut
    keep = float(np.mean(gate[vertex] & (score[vertex] >= best)))
    reject = float(np.mean(~gate[fake] | (score[fake] < best)))
    print(f"train: S_CUT {best}: tuning keep {keep:.4f}, fake rejection {reject:.4f}")
    record = {"s_cut": best, "tuning_keep": keep, "tuning_fake_rejection": reject,
              "tuning_vertex_candidates": int(vertex.sum()), "tuning_fake_candidates": int(fake.sum())}
    if shipping_fitter is not None:
        record["tuning_keep_z0_alone"] = float(np.mean(gate[vertex]))
        record["tuning_keep_score_alone"] = float(np.mean(score[vertex] >= best))
    return record


def z_cut_scan(data: Samples, fitter: FitterWeights) -> dict:
    """Fraction of vertex and displaced candidates within |z0| <= Z_CUT for a few Z_CUT values.

    A check of the register default Z_CUT = 60 on the tuning seeds
    (Specification, section 4.9); the default is not changed here.
    """
    z0, _ = network.fitter_forward(data.x, fitter)
    scan = {}
    for name, kind in (("vertex", VERTEX), ("displaced", DISPLACED)):
        scan[name] = {str(cut): round(float(np.mean(np.abs(z0[data.kind == kind]) <= cut)), 4)
                      for cut in Z_CUT_SCAN}
    print(f"train: Z_CUT scan on the tuning seeds {scan}")
    return scan


def write_placeholder(upgrade: bool) -> None:
    """Write deterministic untrained weights to one image's default weight file."""
    inputs = network.UPGRADE_INPUTS if upgrade else network.INPUTS
    path = network.UPGRADE_WEIGHTS if upgrade else network.DEFAULT_WEIGHTS
    fitter, classifier = network.placeholder_weights(seeds.PLACEHOLDER_SEED, inputs)
    command = "python -m krump.train --placeholder" + (" --upgrade" if upgrade else "")
    network.save_weights(path, fitter, classifier, PLACEHOLDER_S_CUT, "placeholder: " + command)
    print(f"train: wrote placeholder weights to {path}")


def main(argv: list[str] | None = None) -> int:
    """Command line entry point."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--placeholder", action="store_true", help="write untrained weights")
    parser.add_argument("--upgrade", action="store_true",
                        help="train the upgrade image's 13-input networks")
    parser.add_argument("--out", type=Path, default=None)
    args = parser.parse_args(argv)
    if args.placeholder:
        write_placeholder(args.upgrade)
        return 0
    out = args.out or (network.UPGRADE_WEIGHTS if args.upgrade else network.DEFAULT_WEIGHTS)
    inputs = network.UPGRADE_INPUTS if args.upgrade else network.INPUTS
    shipping_fitter = network.load_default_weights()[0] if args.upgrade else None

    start = time.time()
    train = collect(seeds.TRAIN_SEEDS, "train", inputs)
    tune = collect(seeds.TUNE_SEEDS, "tune", inputs)
    print(f"train: {len(train.x)} training and {len(tune.x)} tuning candidates with {inputs} "
          f"inputs ({time.time() - start:.0f} s)", flush=True)
    # The upgrade fitter starts as the shipping fitter. Trained from a random start it disagreed
    # with the shipping |z0| cut on 2.6% of the shipped vertex candidates, more than the keep
    # target leaves, so no S_CUT met the tuning rule.
    fitter = train_fitter(train, shipping_fitter)
    # keep the restart that rejects most fakes at the keep target on the tuning seeds
    best: tuple[ClassifierWeights, dict] | None = None
    rejections = []
    for restart in range(CLASSIFIER_RESTARTS):
        candidate = train_classifier(train, restart)
        tuned = tune_s_cut(tune, fitter, candidate, shipping_fitter)
        rejections.append(round(tuned["tuning_fake_rejection"], 4))
        if best is None or tuned["tuning_fake_rejection"] > best[1]["tuning_fake_rejection"]:
            best = (candidate, tuned)
    assert best is not None
    classifier, record = best
    record["restart_fake_rejections"] = rejections
    record["z_cut_scan"] = z_cut_scan(tune, fitter)
    print(f"train: restarts reject {rejections}, kept S_CUT {record['s_cut']}")
    record["training_candidates"] = {name: int(np.sum(train.kind == code))
                                     for name, code in KIND_CODES.items()}
    record["seconds"] = round(time.time() - start)
    command = "python -m krump.train" + (" --upgrade" if args.upgrade else "")
    network.save_weights(out, fitter, classifier, record["s_cut"], command)
    record_path = out.with_name("training_upgrade.json" if args.upgrade else "training.json")
    record_path.write_text(json.dumps(record, indent=1, sort_keys=True) + "\n")
    print(f"train: wrote {out} and {record_path} ({record['seconds']} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
