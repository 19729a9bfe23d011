"""Physics figures of the shipping and upgrade decisions on the test seeds."""

from __future__ import annotations

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

from krump import generator, model, network, seeds, train

REPOSITORY = Path(__file__).resolve().parents[2]
DEFAULT_OUT = REPOSITORY / "runs" / "physics"
COMMAND = "python -m krump.physics"
BASELINE_NAME = "figures_release_1_0.json"

# Upgrade bars (Requirements; Specification, section 9)
KEEP_BAR = 0.97
REJECT_BAR = 0.40

# Tracks this close to either end of a run are left out, so every counted
# track has had its whole pipeline inside the run
EDGE_SLOTS = 64

WIDTH_QUANTILE = 0.95


def _ratio(numerator: int, denominator: int) -> dict:
    """Fraction with its binomial standard error."""
    if denominator == 0:
        return {"n": 0, "k": 0, "value": float("nan"), "error": float("nan")}
    value = numerator / denominator
    return {"n": denominator, "k": numerator, "value": value,
            "error": float(np.sqrt(value * (1.0 - value) / denominator))}


def _spread(residual: np.ndarray) -> dict:
    """RMS, mean and the half width holding 95% of the residuals (95th percentile of |r|)."""
    if residual.size == 0:
        return {"n": 0, "rms": float("nan"), "mean": float("nan"), "width95": float("nan")}
    return {"n": int(residual.size), "rms": float(np.sqrt(np.mean(residual ** 2))),
            "mean": float(np.mean(residual)),
            "width95": float(np.quantile(np.abs(residual), WIDTH_QUANTILE))}


def run_seed(seed: int, s_cut: int, upgrade_weights=None) -> dict[str, np.ndarray]:
    """Model one test run through both images; per-track and per-candidate arrays.

    The windows, finders and builders run once; each image then runs its own networks
    (the release-1.0 fitter in the shipping image, the 13-input fitter and classifier in the
    upgrade image) and its decision (section 4.9).
    """
    run = generator.generate(train.RUN_SLOTS, train.OCCUPANCY, seed)
    params = model.ModelParams(S_CUT=s_cut, upgrade_weights=upgrade_weights)
    shipping_trace, upgrade_trace = model.both_images(run.records, params)
    built = [c for c in upgrade_trace.candidates if c.built]
    shipped = [c for c in shipping_trace.candidates if c.built]
    if [(c.quadrant, c.event_slot) for c in built] != [(c.quadrant, c.event_slot) for c in shipped]:
        raise RuntimeError(f"seed {seed}: the images built different candidates")
    upgrade_pass = np.array([c.passed for c in built], dtype=bool)
    shipping_pass = np.array([c.passed for c in shipped], dtype=bool)

    match = model.match_hits(built, run.records, run.source)
    n_tracks = len(run.truth)
    kinds = np.array([t.kind for t in run.truth], dtype=np.int64).reshape(n_tracks)
    slots = np.array([t.event_slot for t in run.truth], dtype=np.int64).reshape(n_tracks)
    counted = (slots >= EDGE_SLOTS) & (slots < run.n_slots - EDGE_SLOTS)
    found = np.zeros(n_tracks, dtype=bool)
    track_shipping = np.zeros(n_tracks, dtype=bool)
    track_upgrade = np.zeros(n_tracks, dtype=bool)
    for index, m in enumerate(match):
        if m >= 0:
            found[m] = True
            track_shipping[m] |= shipping_pass[index]
            track_upgrade[m] |= upgrade_pass[index]

    z0 = np.array([c.z0 for c in shipped], dtype=np.float64) * network.Z0_LSB_CM
    theta = (np.array([c.theta for c in shipped], dtype=np.float64) * network.THETA_LSB_DEG
             + network.THETA_OFFSET_DEG)
    upgrade_z0 = np.array([c.z0 for c in built], dtype=np.float64) * network.Z0_LSB_CM
    upgrade_theta = (np.array([c.theta for c in built], dtype=np.float64) * network.THETA_LSB_DEG
                     + network.THETA_OFFSET_DEG)
    truth_z0 = np.array([run.truth[m].z0 if m >= 0 else np.nan for m in match])
    truth_theta = np.array([np.degrees(run.truth[m].theta) if m >= 0 else np.nan for m in match])
    candidate_kind = np.array([kinds[m] if m >= 0 else -1 for m in match], dtype=np.int64)
    candidate_slot = np.array([c.event_slot for c in built], dtype=np.int64)
    candidate_counted = (candidate_slot >= EDGE_SLOTS) & (candidate_slot < run.n_slots - EDGE_SLOTS)
    return {"kind": kinds[counted], "found": found[counted], "shipping": track_shipping[counted],
            "upgrade": track_upgrade[counted],
            "candidate_kind": candidate_kind[candidate_counted],
            "z0_residual": (z0 - truth_z0)[candidate_counted],
            "theta_residual": (theta - truth_theta)[candidate_counted],
            "upgrade_z0_residual": (upgrade_z0 - truth_z0)[candidate_counted],
            "upgrade_theta_residual": (upgrade_theta - truth_theta)[candidate_counted],
            "candidate_shipping": shipping_pass[candidate_counted],
            "candidate_upgrade": upgrade_pass[candidate_counted],
            "slots": np.array([run.n_slots - 2 * EDGE_SLOTS])}


def figures(seed_range: range, s_cut: int, upgrade_weights=None) -> dict:
    """Figures of section 9 over every run of ``seed_range``."""
    parts = []
    start = time.time()
    for count, seed in enumerate(seed_range, start=1):
        parts.append(run_seed(seed, s_cut, upgrade_weights))
        if count % 20 == 0 or count == len(seed_range):
            print(f"physics: {count}/{len(seed_range)} runs ({time.time() - start:.0f} s)", flush=True)
    data = {key: np.concatenate([p[key] for p in parts]) for key in parts[0]}

    vertex = data["kind"] == generator.KIND_VERTEX
    displaced = data["kind"] == generator.KIND_DISPLACED
    fake = data["candidate_kind"] < 0
    vertex_candidate = data["candidate_kind"] == generator.KIND_VERTEX
    shipped_vertex = vertex & data["shipping"]
    shipped_fake = fake & data["candidate_shipping"]
    keep = _ratio(int(np.sum(shipped_vertex & data["upgrade"])), int(np.sum(shipped_vertex)))
    reject = _ratio(int(np.sum(shipped_fake & ~data["candidate_upgrade"])), int(np.sum(shipped_fake)))
    return {
        "command": COMMAND,
        "commit": source_state(),
        "test_seeds": [seed_range.start, seed_range.stop - 1],
        "run_slots": train.RUN_SLOTS,
        "occupancy": train.OCCUPANCY,
        "counted_slots": int(data["slots"].sum()),
        "Z_CUT": model.ModelParams().Z_CUT,
        "S_CUT": s_cut,
        "vertex_tracks_found": _ratio(int(np.sum(vertex & data["found"])), int(vertex.sum())),
        "shipping_vertex_efficiency": _ratio(int(shipped_vertex.sum()), int(vertex.sum())),
        "shipping_pass_of_found_vertex": _ratio(int(shipped_vertex.sum()),
                                                int(np.sum(vertex & data["found"]))),
        "upgrade_vertex_efficiency": _ratio(int(np.sum(vertex & data["upgrade"])), int(vertex.sum())),
        "shipping_displaced_pass": _ratio(int(np.sum(displaced & data["shipping"])), int(displaced.sum())),
        "upgrade_displaced_pass": _ratio(int(np.sum(displaced & data["upgrade"])), int(displaced.sum())),
        "z0_resolution_vertex_cm": _spread(data["z0_residual"][vertex_candidate]),
        "theta_resolution_vertex_deg": _spread(data["theta_residual"][vertex_candidate]),
        "z0_resolution_displaced_cm": _spread(data["z0_residual"][data["candidate_kind"] == generator.KIND_DISPLACED]),
        "theta_resolution_displaced_deg": _spread(data["theta_residual"][data["candidate_kind"] == generator.KIND_DISPLACED]),
        "upgrade_z0_resolution_vertex_cm": _spread(data["upgrade_z0_residual"][vertex_candidate]),
        "upgrade_theta_resolution_vertex_deg": _spread(data["upgrade_theta_residual"][vertex_candidate]),
        "shipping_fake_pass": _ratio(int(shipped_fake.sum()), int(fake.sum())),
        "upgrade_fake_pass": _ratio(int(np.sum(fake & data["candidate_upgrade"])), int(fake.sum())),
        "upgrade_keep": keep,
        "upgrade_fake_rejection": reject,
        "keep_bar_met": bool(keep["value"] >= KEEP_BAR),
        "reject_bar_met": bool(reject["value"] >= REJECT_BAR),
    }


def source_state() -> str:
    """The commit of the checkout, or the working tree on it when model files differ from it."""
    def git(*args: str) -> subprocess.CompletedProcess:
        return subprocess.run(["git", *args], cwd=REPOSITORY, capture_output=True, text=True)

    head = git("rev-parse", "--short", "HEAD")
    if head.returncode != 0:
        return "unknown"
    changed = git("status", "--porcelain", "--", "model", "rtl/gen")
    commit = head.stdout.strip()
    return f"working tree on {commit}" if changed.stdout.strip() else commit


def _percent(entry: dict) -> str:
    """A fraction as 'value +- error % (k/n)'."""
    return f"{100 * entry['value']:.1f} +- {100 * entry['error']:.1f} % ({entry['k']}/{entry['n']})"


def _resolution(entry: dict, unit: str) -> str:
    """RMS and 95% half width of a residual."""
    return (f"{entry['rms']:.2f} / {entry['width95']:.2f} {unit} "
            f"(mean {entry['mean']:+.2f}, {entry['n']} candidates)")


def rows(result: dict) -> list[tuple[str, str, str]]:
    """(figure, value, bar) rows of one result."""
    def resolution(key: str, unit: str) -> str:
        return _resolution(result[key], unit) if key in result else ""

    percent_rows = [
        ("vertex tracks with a matched candidate", "vertex_tracks_found"),
        ("shipping vertex-track efficiency", "shipping_vertex_efficiency"),
        ("shipping pass of vertex tracks with a candidate", "shipping_pass_of_found_vertex"),
        ("upgrade vertex-track efficiency", "upgrade_vertex_efficiency"),
        ("shipping displaced-track pass", "shipping_displaced_pass"),
        ("upgrade displaced-track pass", "upgrade_displaced_pass"),
    ]
    table_rows = [(name, _percent(result[key]), "") for name, key in percent_rows]
    table_rows += [
        ("shipping z0 resolution, RMS / 95% half width", resolution("z0_resolution_vertex_cm", "cm"), ""),
        ("shipping theta resolution, RMS / 95% half width",
         resolution("theta_resolution_vertex_deg", "deg"), ""),
        ("shipping z0 (displaced) resolution, RMS / 95% half width",
         resolution("z0_resolution_displaced_cm", "cm"), ""),
        ("shipping theta (displaced) resolution, RMS / 95% half width",
         resolution("theta_resolution_displaced_deg", "deg"), ""),
        ("upgrade z0 resolution, RMS / 95% half width",
         resolution("upgrade_z0_resolution_vertex_cm", "cm"), ""),
        ("upgrade theta resolution, RMS / 95% half width",
         resolution("upgrade_theta_resolution_vertex_deg", "deg"), ""),
        ("shipping fake pass rate", _percent(result["shipping_fake_pass"]), ""),
        ("upgrade fake pass rate", _percent(result["upgrade_fake_pass"]), ""),
        ("(a) upgrade keeps of shipped vertex tracks", _percent(result["upgrade_keep"]),
         f">= {100 * KEEP_BAR:.0f} %"),
        ("(b) upgrade rejects of shipped fakes", _percent(result["upgrade_fake_rejection"]),
         f">= {100 * REJECT_BAR:.0f} %"),
        ("S_CUT of the upgrade image", str(result["S_CUT"]), ""),
    ]
    return table_rows


def table(result: dict, baseline: dict | None = None) -> list[str]:
    """Markdown table of the figures, beside those of the baseline run when given."""
    current = rows(result)
    if baseline is None:
        lines = ["| figure | value | bar |", "|---|---|---|"]
        lines += [f"| {name} | {value} | {bar} |" for name, value, bar in current]
        return lines
    before = {name: value for name, value, _ in rows(baseline)}
    lines = ["| figure | release 1.0 | release 1.1 | bar |", "|---|---|---|---|"]
    lines += [f"| {name} | {before.get(name, '')} | {value} | {bar} |" for name, value, bar in current]
    return lines


def _verdict(result: dict) -> str:
    """Which bars a result meets."""
    missed = [name for name, key in (("(a)", "keep_bar_met"), ("(b)", "reject_bar_met"))
              if not result[key]]
    return ("upgrade bars missed: " + ", ".join(missed)) if missed else "both upgrade bars met"


def write(result: dict, out: Path) -> None:
    """Write figures.md and figures.json into ``out``, beside the release-1.0 figures."""
    out.mkdir(parents=True, exist_ok=True)
    (out / "figures.json").write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")
    baseline_path = out / BASELINE_NAME
    baseline = json.loads(baseline_path.read_text()) if baseline_path.exists() else None
    seeds_text = f"{result['test_seeds'][0]}..{result['test_seeds'][1]}"
    lines = [
        f"<!-- generated by {COMMAND}; do not edit -->",
        "# Physics figures",
        "",
        f"The release-1.1 column comes from `{COMMAND}` on the {result['commit']}. The "
        f"upgrade image runs its 13-input fitter and classifier with S_CUT {result['S_CUT']}, "
        f"and the shipping image the 12-input fitter of release 1.0. The test seeds "
        f"{seeds_text} were not used for training or for the choice of S_CUT. Each seed is one "
        f"run of {result['run_slots']} slots at {result['occupancy']} occupancy; tracks and "
        f"candidates within {EDGE_SLOTS} slots of either end are left out, which leaves "
        f"{result['counted_slots']} slots. Z_CUT is {result['Z_CUT']}.",
        "",
    ]
    if baseline is not None:
        lines += [
            f"The release-1.0 column is the release run of `{baseline['command']}` at commit "
            f"`{baseline['commit']}` ({BASELINE_NAME}), in which both images used one 12-input "
            f"fitter and the upgrade image a 12-input classifier with S_CUT "
            f"{baseline['S_CUT']}: {_verdict(baseline)}.",
            "",
        ]
    lines += [
        "A candidate belongs to a track when the track made at least two of its counted axial "
        "records, and is a fake otherwise. A track is accepted when a candidate that belongs "
        "to it passes. Both bars compare the upgrade image with the shipping image of release "
        "1.0: (a) is counted per track and (b) per candidate. "
        "Resolutions are taken over candidates matched to a track. The 95% half width is the "
        "95th percentile of the absolute residual. Errors are binomial standard errors.",
        "",
    ]
    lines += table(result, baseline)
    lines += ["", f"Release 1.1: {_verdict(result)} on this sample."]
    (out / "figures.md").write_text("\n".join(lines) + "\n")


def main(argv: list[str] | None = None) -> int:
    """Command line entry point; exits 1 when an upgrade bar is missed."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
    parser.add_argument("--upgrade-weights", type=Path, default=None,
                        help="judge these upgrade weights and their S_CUT instead of the committed ones")
    args = parser.parse_args(argv)
    if args.upgrade_weights is None:
        upgrade_weights, s_cut = None, network.upgrade_s_cut()
    else:
        fitter, classifier, s_cut = network.load_weights(args.upgrade_weights)
        upgrade_weights = (fitter, classifier)
    result = figures(seeds.TEST_SEEDS, s_cut, upgrade_weights)
    for line in table(result):
        print(line)
    write(result, args.out)
    print(f"physics: wrote {args.out / 'figures.md'} and {args.out / 'figures.json'}")
    return 0 if result["keep_bar_met"] and result["reject_bar_met"] else 1


if __name__ == "__main__":
    sys.exit(main())
