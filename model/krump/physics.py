"""Physics figures of the shipping and upgrade decisions on the test seeds."""

from __future__ import annotations

import argparse
import json
import multiprocessing
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

from krump import generator, geometry, model, network, operating_point, seeds, train
from krump.operating_point import ratio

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

# Operating-point runs (architecture, "Release 1.2: operation")
OCCUPANCIES = (0.0, 0.1, 0.25, 0.5, 1.0)
NOMINAL = generator.occupancy_value(train.OCCUPANCY)
THRESHOLDS = (3, 4)
RESET_THRESHOLD = model.ModelParams().FIND_THRESHOLD
OPERATING_THRESHOLD = 4
JOBS = 6


def _spread(residual: np.ndarray) -> dict:
    """RMS, mean and the half width holding 95% of the residuals (95th percentile of |r|)."""
    if residual.size == 0:
        return {"n": 0, "rms": float("nan"), "mean": float("nan"), "width95": float("nan")}
    return {"n": int(residual.size), "rms": float(np.sqrt(np.mean(residual ** 2))),
            "mean": float(np.mean(residual)),
            "width95": float(np.quantile(np.abs(residual), WIDTH_QUANTILE))}


def simulate(job: tuple) -> dict[str, np.ndarray]:
    """Model one run through both images; per-track, per-candidate and per-slot arrays.

    ``job`` is (seed, occupancy, FIND_THRESHOLD, tracks on, S_CUT, upgrade weights). The
    windows, finders and builders run once; each image then runs its own networks (the
    release-1.0 fitter in the shipping image, the 13-input fitter and classifier in the upgrade
    image) and its decision (section 4.9). With tracks off the run holds background alone.
    """
    seed, occupancy, threshold, tracks, s_cut, upgrade_weights = job
    track_rate = generator.DEFAULT_TRACK_RATE if tracks else 0.0
    run = generator.generate(train.RUN_SLOTS, occupancy, seed, track_rate=track_rate)
    params = model.ModelParams(FIND_THRESHOLD=threshold, S_CUT=s_cut,
                               upgrade_weights=upgrade_weights)
    shipping_trace, upgrade_trace = model.both_images(run.records, params)
    built = [c for c in upgrade_trace.candidates if c.built]
    shipped = [c for c in shipping_trace.candidates if c.built]
    if [(c.quadrant, c.event_slot) for c in built] != [(c.quadrant, c.event_slot) for c in shipped]:
        raise RuntimeError(f"seed {seed}: the images built different candidates")

    def column(candidates: list, name: str) -> np.ndarray:
        return np.array([getattr(c, name) for c in candidates], dtype=np.int64).reshape(-1)

    def flags(candidates: list) -> np.ndarray:
        return np.array([c.passed for c in candidates], dtype=bool).reshape(-1)

    n_tracks = len(run.truth)
    return {
        "n_slots": np.int64(run.n_slots),
        "track_kind": np.array([t.kind for t in run.truth], dtype=np.int64).reshape(n_tracks),
        "track_slot": np.array([t.event_slot for t in run.truth], dtype=np.int64).reshape(n_tracks),
        "track_z0": np.array([t.z0 for t in run.truth], dtype=np.float64).reshape(n_tracks),
        "track_theta": np.array([t.theta for t in run.truth], dtype=np.float64).reshape(n_tracks),
        "match": model.match_hits(built, run.records, run.source).reshape(-1),
        "event_slot": column(built, "event_slot"),
        "shipping_z0": column(shipped, "z0"),
        "shipping_theta": column(shipped, "theta"),
        "upgrade_z0": column(built, "z0"),
        "upgrade_theta": column(built, "theta"),
        "score": column(built, "score"),
        "shipping_pass": flags(shipped),
        "upgrade_pass": flags(built),
        "shipping_bit0": shipping_trace.decision[:, 0].astype(bool),
        "upgrade_bit0": upgrade_trace.decision[:, 0].astype(bool),
    }


def run_jobs(jobs: list[tuple], processes: int) -> list[dict]:
    """Simulate every job on up to ``processes`` processes, results in job order."""
    results: list[dict | None] = [None] * len(jobs)
    start = time.time()
    step = max(len(jobs) // 20, 1)
    with multiprocessing.Pool(processes) as pool:
        indexed = pool.imap_unordered(_indexed, list(enumerate(jobs)))
        for count, (index, result) in enumerate(indexed, start=1):
            results[index] = result
            if count % step == 0 or count == len(jobs):
                print(f"physics: {count}/{len(jobs)} runs ({time.time() - start:.0f} s)", flush=True)
    return results


def _indexed(item: tuple[int, tuple]) -> tuple[int, dict]:
    index, job = item
    return index, simulate(job)


def _spread_of(sample: operating_point.Sample, estimate: np.ndarray, truth: np.ndarray,
               kind: int) -> dict:
    """Spread of one residual over the counted candidates matched to tracks of one kind."""
    chosen = sample.candidate_counted & (sample.candidate_kind == kind)
    return _spread((estimate - truth)[chosen])


def figures(sample: operating_point.Sample, seed_range: range, s_cut: int) -> dict:
    """Figures of section 9 on the nominal runs at the reset FIND_THRESHOLD."""
    counted = sample.track_counted
    kind = sample.track_kind
    vertex = counted & (kind == generator.KIND_VERTEX)
    displaced = counted & (kind == generator.KIND_DISPLACED)
    matched = sample.candidate_track >= 0

    def tracks_with(passed: np.ndarray) -> np.ndarray:
        accepted = np.zeros(kind.size, dtype=bool)
        accepted[sample.candidate_track[matched & passed]] = True
        return accepted

    found = tracks_with(np.ones(matched.size, dtype=bool))
    shipping = tracks_with(sample.shipping_pass)
    upgrade = tracks_with(sample.upgrade_pass)
    fake = sample.candidate_counted & ~matched
    shipped_vertex = vertex & shipping
    shipped_fake = fake & sample.shipping_pass
    keep, reject = operating_point.upgrade_bars(sample)

    truth_z0 = np.full(matched.size, np.nan)
    truth_z0[matched] = sample.track_z0[sample.candidate_track[matched]]
    truth_theta = np.full(matched.size, np.nan)
    truth_theta[matched] = np.degrees(sample.track_theta[sample.candidate_track[matched]])

    def z0_cm(z0: np.ndarray) -> np.ndarray:
        return z0.astype(np.float64) * network.Z0_LSB_CM

    def theta_deg(theta: np.ndarray) -> np.ndarray:
        return theta.astype(np.float64) * network.THETA_LSB_DEG + network.THETA_OFFSET_DEG

    return {
        "command": COMMAND,
        "commit": source_state(),
        "test_seeds": [seed_range.start, seed_range.stop - 1],
        "run_slots": train.RUN_SLOTS,
        "occupancy": train.OCCUPANCY,
        "counted_slots": int(sample.slot_counted.sum()),
        "Z_CUT": model.ModelParams().Z_CUT,
        "S_CUT": s_cut,
        "vertex_tracks_found": ratio(int(np.sum(vertex & found)), int(vertex.sum())),
        "shipping_vertex_efficiency": ratio(int(shipped_vertex.sum()), int(vertex.sum())),
        "shipping_pass_of_found_vertex": ratio(int(shipped_vertex.sum()),
                                               int(np.sum(vertex & found))),
        "upgrade_vertex_efficiency": ratio(int(np.sum(vertex & upgrade)), int(vertex.sum())),
        "shipping_displaced_pass": ratio(int(np.sum(displaced & shipping)), int(displaced.sum())),
        "upgrade_displaced_pass": ratio(int(np.sum(displaced & upgrade)), int(displaced.sum())),
        "z0_resolution_vertex_cm": _spread_of(sample, z0_cm(sample.shipping_z0), truth_z0,
                                              generator.KIND_VERTEX),
        "theta_resolution_vertex_deg": _spread_of(sample, theta_deg(sample.shipping_theta),
                                                  truth_theta, generator.KIND_VERTEX),
        "z0_resolution_displaced_cm": _spread_of(sample, z0_cm(sample.shipping_z0), truth_z0,
                                                 generator.KIND_DISPLACED),
        "theta_resolution_displaced_deg": _spread_of(sample, theta_deg(sample.shipping_theta),
                                                     truth_theta, generator.KIND_DISPLACED),
        "upgrade_z0_resolution_vertex_cm": _spread_of(sample, z0_cm(sample.upgrade_z0), truth_z0,
                                                      generator.KIND_VERTEX),
        "upgrade_theta_resolution_vertex_deg": _spread_of(sample, theta_deg(sample.upgrade_theta),
                                                          truth_theta, generator.KIND_VERTEX),
        "shipping_fake_pass": ratio(int(shipped_fake.sum()), int(fake.sum())),
        "upgrade_fake_pass": ratio(int(np.sum(fake & sample.upgrade_pass)), int(fake.sum())),
        "upgrade_keep": keep,
        "upgrade_fake_rejection": reject,
        "keep_bar_met": bool(keep["value"] >= KEEP_BAR),
        "reject_bar_met": bool(reject["value"] >= REJECT_BAR),
    }


def point(tracks: operating_point.Sample, background: operating_point.Sample, upgrade: bool,
          s_cut: int | None) -> dict:
    """Collision, isolated-collision and track efficiency and the background rate of F bit 0."""
    passed = tracks.passes(upgrade, s_cut)
    fired = operating_point.bit0(tracks.candidate_slot, passed, tracks.slot_counted.size)
    every, alone = operating_point.collision_efficiency(
        tracks.track_slot, tracks.track_kind, tracks.candidate_track, tracks.candidate_slot,
        fired, tracks.slot_counted)
    quiet = operating_point.bit0(background.candidate_slot, background.passes(upgrade, s_cut),
                                 background.slot_counted.size)
    return {"collision_efficiency": every, "isolated_collision_efficiency": alone,
            "vertex_track_efficiency": operating_point.track_efficiency(tracks, passed),
            "background_bit0": operating_point.background_rate(quiet, background.slot_counted)}


def operation(samples: dict, s_cut: int, shipping_s_cut: int) -> dict:
    """Occupancy scan of both images and the operating point at FIND_THRESHOLD 4."""
    scan = []
    for threshold in THRESHOLDS:
        for occupancy in OCCUPANCIES:
            tracks = samples[("test", occupancy, threshold, True)]
            background = samples[("test", occupancy, threshold, False)]
            for image, upgrade, cut in (("shipping", False, shipping_s_cut),
                                        ("upgrade", True, s_cut)):
                entry = {"image": image, "find_threshold": threshold, "occupancy": occupancy,
                         "S_CUT": cut}
                entry.update(point(tracks, background, upgrade, cut))
                scan.append(entry)

    # S_CUT at threshold 4 by the rule of section 9 on the tuning runs
    tuning = samples[("tune", NOMINAL, OPERATING_THRESHOLD, True)]
    chosen, tuning_scan = operating_point.tune_s_cut(tuning)
    tuned_reset, _ = operating_point.tune_s_cut(samples[("tune", NOMINAL, RESET_THRESHOLD, True)])
    print(f"physics: S_CUT {chosen} at FIND_THRESHOLD {OPERATING_THRESHOLD} on the tuning runs "
          f"(the rule gives {tuned_reset} at FIND_THRESHOLD {RESET_THRESHOLD})", flush=True)

    table_rows = []
    for threshold, cuts in ((RESET_THRESHOLD, (s_cut,)), (OPERATING_THRESHOLD, (s_cut, chosen))):
        tracks = samples[("test", NOMINAL, threshold, True)]
        background = samples[("test", NOMINAL, threshold, False)]
        row = {"image": "shipping", "find_threshold": threshold, "S_CUT": shipping_s_cut}
        row.update(point(tracks, background, False, None))
        table_rows.append(row)
        for cut in sorted(set(cuts)):
            keep, reject = operating_point.upgrade_bars(tracks, cut)
            row = {"image": "upgrade", "find_threshold": threshold, "S_CUT": cut,
                   "reset": cut == s_cut, "upgrade_keep": keep, "upgrade_fake_rejection": reject,
                   "keep_bar_met": bool(keep["value"] >= KEEP_BAR),
                   "reject_bar_met": bool(reject["value"] >= REJECT_BAR)}
            row.update(point(tracks, background, True, cut))
            table_rows.append(row)
    return {
        "occupancies": list(OCCUPANCIES),
        "find_thresholds": list(THRESHOLDS),
        "isolation_slots": operating_point.ISOLATION_SLOTS,
        "slot_rate_khz": operating_point.SLOT_RATE_KHZ,
        "scan": scan,
        "operating_point": {
            "find_threshold": OPERATING_THRESHOLD,
            "S_CUT": chosen,
            "tuning_seeds": [seeds.TUNE_SEEDS.start, seeds.TUNE_SEEDS.stop - 1],
            "tuning_occupancy": NOMINAL,
            "tuning_rule_at_reset_threshold": tuned_reset,
            "tuning": {str(cut): tuning_scan[cut] for cut in sorted({chosen, s_cut})},
            "rows": table_rows,
        },
    }


def self_checks(runs: list[dict], s_cut: int, result: dict) -> list[tuple[str, bool]]:
    """Checks of the run: F bit 0 rebuilt from the candidates, the tuning rule and the bars."""
    tuned_reset = result["operation"]["operating_point"]["tuning_rule_at_reset_threshold"]
    rebuilt = True
    for run in runs:
        for image in ("shipping", "upgrade"):
            slot = np.where((run["event_slot"] >= 0) & (run["event_slot"] < run["n_slots"]),
                            run["event_slot"], -1)
            passed = run[f"{image}_pass"]
            if image == "upgrade":
                recomputed = ((np.abs(run["upgrade_z0"]) <= operating_point.Z_CUT)
                              & (run["score"] >= s_cut))
                rebuilt &= bool(np.array_equal(recomputed, passed))
            # compare the event slots whose frames leave within the run
            fired = operating_point.bit0(slot, passed, int(run["n_slots"]))
            sent = int(run["n_slots"]) - geometry.OUTPUT_DELAY
            rebuilt &= bool(np.array_equal(fired[:sent], run[f"{image}_bit0"][:sent]))
    return [
        ("pass flags and F bit 0 rebuilt from the candidates equal the model's in every run",
         rebuilt),
        (f"the S_CUT rule gives the reset value {s_cut} at FIND_THRESHOLD {RESET_THRESHOLD} "
         f"(got {tuned_reset})", tuned_reset == s_cut),
        ("(a) upgrade keeps of shipped vertex tracks, reset values", result["keep_bar_met"]),
        ("(b) upgrade rejects of shipped fakes, reset values", result["reject_bar_met"]),
    ]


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


def _rate(entry: dict) -> str:
    """Background F bit 0 as a rate with its fraction of slots."""
    return (f"{entry['khz']:.0f} +- {entry['khz_error']:.0f} kHz "
            f"({100 * entry['value']:.2f} % of {entry['n']} slots)")


def operating_table(result: dict) -> list[str]:
    """Operating-point rows at nominal occupancy."""
    lines = ["| image | FIND_THRESHOLD | S_CUT | collisions | isolated collisions | vertex tracks "
             "| background F bit 0 | (a) | (b) |", "|---|---|---|---|---|---|---|---|---|"]
    for row in result["operation"]["operating_point"]["rows"]:
        cut = str(row["S_CUT"]) + (" (no score cut)" if row["image"] == "shipping" else
                                   " (reset)" if row["reset"] else " (tuned)")
        bars = (["", ""] if row["image"] == "shipping" else
                [_percent(row["upgrade_keep"]), _percent(row["upgrade_fake_rejection"])])
        cells = [row["image"], str(row["find_threshold"]), cut,
                 _percent(row["collision_efficiency"]), _percent(row["isolated_collision_efficiency"]),
                 _percent(row["vertex_track_efficiency"]), _rate(row["background_bit0"])] + bars
        lines.append("| " + " | ".join(cells) + " |")
    return lines


def scan_table(result: dict) -> list[str]:
    """Occupancy scan of both images at both thresholds."""
    lines = ["| image | FIND_THRESHOLD | occupancy | collisions | isolated collisions "
             "| vertex tracks | background F bit 0 |", "|---|---|---|---|---|---|---|"]
    for entry in result["operation"]["scan"]:
        cells = [entry["image"], str(entry["find_threshold"]), f"{entry['occupancy']:g}",
                 _percent(entry["collision_efficiency"]),
                 _percent(entry["isolated_collision_efficiency"]),
                 _percent(entry["vertex_track_efficiency"]), _rate(entry["background_bit0"])]
        lines.append("| " + " | ".join(cells) + " |")
    return lines


def operation_lines(result: dict) -> list[str]:
    """Operating-point section of figures.md."""
    operation = result["operation"]
    chosen = operation["operating_point"]
    tuning = chosen["tuning"][str(chosen["S_CUT"])]
    rows = [row for row in chosen["rows"] if row["image"] == "upgrade"
            and row["find_threshold"] == chosen["find_threshold"] and row["S_CUT"] == chosen["S_CUT"]]
    verdict = ("meets both upgrade bars" if rows[0]["keep_bar_met"] and rows[0]["reject_bar_met"]
               else "misses " + ", ".join(name for name, key in (("(a)", "keep_bar_met"),
                                                                  ("(b)", "reject_bar_met"))
                                         if not rows[0][key]))
    seeds_text = f"{chosen['tuning_seeds'][0]}..{chosen['tuning_seeds'][1]}"
    return [
        "## Operating point",
        "",
        "A collision is the set of tracks that the generator makes in one slot, and a candidate "
        "belongs to it when the candidate belongs to one of its tracks. The collision efficiency "
        "is the fraction of counted collisions with at least one vertex track for which F bit 0 "
        "is set in the event slot of at least one of its candidates, whichever candidate set it. "
        f"A collision is isolated when no other collision lies within "
        f"{operation['isolation_slots']} slots. Vertex tracks are counted as in the table above. "
        "The background rate is the fraction of counted slots with F bit 0 in runs of the same "
        f"test seeds with the tracks turned off, times {operation['slot_rate_khz']:.0f} kHz. "
        "Slots of one run are not independent, so the binomial error of the rate is a lower "
        "bound. The shipping decision has no score term, so its S_CUT has no effect.",
        "",
        f"At FIND_THRESHOLD {chosen['find_threshold']}, S_CUT {chosen['S_CUT']} is the largest cut "
        f"that keeps {100 * operating_point.KEEP_TARGET:.1f} % of the shipped vertex candidates "
        f"on the tuning seeds {seeds_text} at nominal occupancy (section 9 rule, which gives "
        f"{chosen['tuning_rule_at_reset_threshold']} at FIND_THRESHOLD {RESET_THRESHOLD}). On the "
        f"tuning seeds it keeps {_percent(tuning['keep'])} of the shipped vertex tracks and "
        f"rejects {_percent(tuning['reject'])} of the shipped fakes. On the test seeds it "
        f"{verdict} against the shipping image at the same threshold. The rows below are at "
        f"nominal occupancy ({NOMINAL:g}).",
        "",
    ] + operating_table(result) + [
        "",
        "## Occupancy scan",
        "",
        "Both images at their reset S_CUT over the test seeds. Occupancy is the probability of "
        "each of the three background records per link and data slot (1.0 fills every lane "
        "that the tracks leave free).",
        "",
    ] + scan_table(result) + [
        "",
        f"The operating-point runs took {operation['seconds']} s on {operation['processes']} "
        "processes.",
    ]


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
    if "operation" in result:
        lines += [""] + operation_lines(result)
    (out / "figures.md").write_text("\n".join(lines) + "\n")


def main(argv: list[str] | None = None) -> int:
    """Command line entry point; exits 1 when a check or an upgrade bar at reset values fails."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
    parser.add_argument("--upgrade-weights", type=Path, default=None,
                        help="judge these upgrade weights and their S_CUT instead of the committed ones")
    parser.add_argument("--jobs", type=int, default=JOBS, help="processes")
    args = parser.parse_args(argv)
    if args.upgrade_weights is None:
        upgrade_weights, s_cut = None, network.upgrade_s_cut()
    else:
        fitter, classifier, s_cut = network.load_weights(args.upgrade_weights)
        upgrade_weights = (fitter, classifier)
    shipping_s_cut = network.default_s_cut()

    # test runs with and without tracks, tuning runs with tracks; the fullest runs go first
    keys: list[tuple] = []
    jobs: list[tuple] = []
    for occupancy in sorted(OCCUPANCIES, reverse=True):
        for threshold in THRESHOLDS:
            for tracks in (True, False):
                for seed in seeds.TEST_SEEDS:
                    keys.append(("test", occupancy, threshold, tracks))
                    jobs.append((seed, occupancy, threshold, tracks, s_cut, upgrade_weights))
    for threshold in THRESHOLDS:
        for seed in seeds.TUNE_SEEDS:
            keys.append(("tune", NOMINAL, threshold, True))
            jobs.append((seed, NOMINAL, threshold, True, s_cut, upgrade_weights))
    start = time.time()
    print(f"physics: {len(jobs)} runs of {train.RUN_SLOTS} slots on {args.jobs} processes",
          flush=True)
    runs = run_jobs(jobs, args.jobs)
    grouped: dict[tuple, list[dict]] = {}
    for key, run in zip(keys, runs):
        grouped.setdefault(key, []).append(run)
    samples = {key: operating_point.combine(parts, EDGE_SLOTS) for key, parts in grouped.items()}

    result = figures(samples[("test", NOMINAL, RESET_THRESHOLD, True)], seeds.TEST_SEEDS, s_cut)
    result["operation"] = operation(samples, s_cut, shipping_s_cut)
    result["operation"]["processes"] = args.jobs
    result["operation"]["seconds"] = round(time.time() - start)
    for line in table(result) + [""] + operating_table(result) + [""] + scan_table(result):
        print(line)
    write(result, args.out)
    print(f"physics: wrote {args.out / 'figures.md'} and {args.out / 'figures.json'} "
          f"({time.time() - start:.0f} s)")

    checks = self_checks(runs, s_cut, result)
    for name, passed in checks:
        print(f"physics: {'pass' if passed else 'FAIL'}: {name}")
    failed = sum(not passed for _, passed in checks)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
