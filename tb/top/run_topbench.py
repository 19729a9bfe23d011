#!/usr/bin/env python3
"""Run suites of the krump_top pin bench in parallel.

Each run is one simulation of tb/top/tb_top.sv with its plusargs; it prints 'N passed, N failed'
as its last line and exits non-zero on a failure. A run counts as passed when its outcome is the
expected one: the self-test suite on the loopback stand-in also contains planted faults and bad
vectors that must fail. The script prints one line per run (wall time and simulated slots per
second) and a final 'N passed, N failed' over runs, and exits non-zero unless every run passed.

usage: run_topbench.py SUITE [--build DIR] [--jobs N] [--only TEXT] [--binaries LIST] [--coverage DIR]
Suites: self (loopback stand-in, CI), ci (krump_top, CI), full (krump_top, long runs), release (full-length
readout and engine runs, cases written into the build folder).
Design review DR-10, DR-11, DR-12; Specification, sections 5, 6.2, 6.3 and 7.
"""
from __future__ import annotations

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field

import numpy as np

# First bit of the frame of event slot e after the slot-clock edge of local slot e + 40, in ps.
# The loopback stand-in loads its frame in the cycle after phase 0 and sends from the next
# eclk edge. The krump_top figure is set from the measured value of the first runs and is the
# same for every run (see tb/top/README.md).
LATENCY_OFFSET_PS = {"loopback": 10000, "top": 0, "top_handoff8": 0, "top_upgrade": 0}
SLOT_PS = 40000
CI_SLOTS = 10000
SHORT_SLOTS = 2000
THRESHOLD_SLOTS = 10400          # records and the empty tail
SWEEP_STEP_PS = 100
SWEEP_SPAN_PS = 10000
CI_SWEEP_PHASES_PS = (0, 100, 200, 2500, 5000, 7500, 9700, 9800, 9900)
SYNCHRONISER_JITTER_PS = 150     # clk100 edge jitter: the toggle synchroniser resolves randomly near the edge
# Timing-lane skew of the krump_top runs. The timing lane's receive window is one slot, measured
# from 61 ns after the nominal edge (Specification, section 3.2); the main runs stay inside the
# front-end window too, and the sweep runs every 5 ns from 0 to 95 ns and at both window edges.
TOP_TIMING_WINDOW = ["+timing_skew_min_ps=62000", "+timing_skew_max_ps=78000"]
TIMING_SWEEP_PS = range(0, 100000, 5000)
TIMING_WINDOW_START_PS = 61000
TIMING_WINDOW_END_PS = 101000    # first arrival numbered one slot behind (review case T-1)
TIMING_EDGE_PS = (60500, 100500, 101000)
SWEEP_SHORT_SLOTS = 300
NETLIST_TIMEOUT_US = 12000
LOOPBACK_TIMING_WINDOW = ["+timing_skew_max_ps=30000"]   # the stand-in files timing words by arrival slot
ECHO_FAULTS = ("byte_flipped", "frame_dropped", "fcs_wrong", "short_gap", "setup_violation", "frame_twice")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
SIMULATED = re.compile(r"(\d+) us simulated")
FRAME_FAILURES = re.compile(r"F wrong in (\d+) frames, (\d+) of them not data frames")
# krump_top differs from the model in F; these runs must show no other kind of failure
WINDOW_FAULTS = re.compile(r"(\d+) stop windows checked, (\d+) with faults, (\d+) faults")
# The loopback stand-in stops its edge clock in its PLL step without ending the word on its lanes,
# so its clock-stop runs report their cut words without failing, and planted_cut_word must fail on them
STAND_IN_CUT = ["+link_cut_exempt"]


@dataclass
class Run:
    """One simulation: binary key, case directory, plusargs and the expected outcome."""

    name: str
    binary: str
    case: str
    plusargs: list[str] = field(default_factory=list)
    expect_pass: bool = True
    known_miss: str = ""       # reason: the run is expected to fail until the design is fixed
    f_only: bool = False       # a known miss or planted run may only fail in F (latency, order, recovery pass)
    window_only: bool = False  # a planted run may only fail in the output checker's stop window


def top_runs(binary: str, tag: str, slots: int, extra: list[str] | None = None) -> list[Run]:
    """The three occupancy cases of Specification, section 2.3 on one build."""
    runs = []
    for seed, occupancy in enumerate(("empty", "nominal", "saturated"), start=1):
        runs.append(Run(f"{tag}_{occupancy}", binary, f"tests/cases/top_{occupancy}",
                        [f"+slots={slots}", f"+seed={seed}"] + (extra or [])))
    return runs


def sweep_runs(binary: str, tag: str, phases_ps: list[int] | tuple[int, ...], slots: int) -> list[Run]:
    """clk100 phase sweep of design review DR-10 with a randomly resolving synchroniser."""
    runs = []
    for phase_ps in phases_ps:
        runs.append(Run(f"{tag}_clk100_{phase_ps}ps", binary, "tests/cases/top_nominal",
                        [f"+slots={slots}", f"+seed={100 + phase_ps // SWEEP_STEP_PS}",
                         "+pll_match=pll_slot", f"+pll_clkos_phase_ps={phase_ps}",
                         f"+pll_clkos_jitter_ps={SYNCHRONISER_JITTER_PS}", "+clkdivf_phase=-1"]))
    return runs


def recovery_runs(binary: str, tag: str) -> list[Run]:
    """Clock loss, the 0.4 us gap and both CLKDIVF start phases (Specification, sections 6.2, 7)."""
    case = "tests/cases/top_nominal"
    return [
        Run(f"{tag}_clkdivf_first_phase0", binary, case, [f"+slots={SHORT_SLOTS}", "+clkdivf_phase=0"]),
        Run(f"{tag}_clkdivf_first_phase1", binary, case, [f"+slots={SHORT_SLOTS}", "+clkdivf_phase=1"]),
        Run(f"{tag}_clock_loss", binary, case,
            [f"+slots={SHORT_SLOTS}", "+loss_at=1200", "+loss_count=2", "+loss_ps=3000000",
             "+loss_phase_ps=-1", "+seed=11"]),
        Run(f"{tag}_gap_0u4", binary, case,
            [f"+slots={SHORT_SLOTS}", "+loss_at=1000", "+loss_count=1", "+loss_ps=400000",
             "+loss_phase_ps=0", "+seed=12"]),
    ]


def echo_runs(build: str) -> list[Run]:
    """Ethernet PHY model, driver and checker on the echo stand-in, with planted faults."""
    loop = f"{build}/cases/loopback"
    # the stand-in samples at its pins, with no clock network or input delay
    echo = f"+eth_case={build}/cases/echo +rgmii_rxc_network_ps=0"
    runs = [Run("echo_nominal", "loopback", loop, ["+slots=300"] + echo.split()),
            Run("echo_phy_plus100ppm", "loopback", loop, ["+slots=300", "+phy_ppm=100"] + echo.split()),
            Run("echo_phy_minus100ppm", "loopback", loop, ["+slots=300", "+phy_ppm=-100"] + echo.split()),
            Run("echo_skew_500ps", "loopback", loop, ["+slots=300", "+rgmii_rx_delay_ps=500"] + echo.split()),
            Run("echo_skew_3500ps", "loopback", loop, ["+slots=300", "+rgmii_rx_delay_ps=3500"] + echo.split())]
    for fault, name in enumerate(ECHO_FAULTS, start=1):
        runs.append(Run(f"echo_planted_{name}", "loopback", loop, ["+slots=300", f"+echo_fault={fault}"] + echo.split(),
                        False))
    runs.append(Run("echo_bad_expect", "loopback", loop, ["+slots=300", f"+eth_case={build}/cases/echo_bad"], False))
    runs.append(Run("echo_missing_list", "loopback", loop, ["+slots=300", f"+eth_case={build}/cases/missing"],
                    False))
    return runs


def ethernet_runs(binary: str, tag: str) -> list[Run]:
    """Ethernet, registers, readout, resets and clock offsets at the pins (Specification, sections 7, 8, 10)."""
    cases = "tests/cases/top_pins"
    basic_case = f"{cases}/eth_basic"
    basic = f"+eth_case={basic_case}"

    def own(name: str, slots: int, extra: list[str] | None = None, seed: int = 31) -> Run:
        return Run(f"{tag}_{name}", binary, f"{cases}/{name}",
                   [f"+eth_case={cases}/{name}", f"+slots={slots}", f"+seed={seed}"] + (extra or []))

    runs = [
        Run(f"{tag}_eth_basic", binary, basic_case, [basic, f"+slots={SHORT_SLOTS}", "+seed=31"]),
        Run(f"{tag}_eth_clock_stop", binary, f"{cases}/eth_clock_stop",
            [f"+eth_case={cases}/eth_clock_stop", f"+slots={SHORT_SLOTS}", "+loss_at=1200", "+loss_count=1",
             "+loss_ps=6000000", "+seed=32"]),
        own("readout_20k", CI_SLOTS, seed=33),
        own("readout_burst", CI_SLOTS, seed=34),
        own("readout_loss", 4000, ["+loss_at=2000", "+loss_count=1", "+loss_ps=3000000"], seed=35),
        own("page_switch", CI_SLOTS, seed=36),
        own("reset_clk_rx", 4000, seed=37),
        own("reset_clk_sys", 4000, seed=38),
        own("reset_clk125", 4000, seed=39),
        own("thresholds", THRESHOLD_SLOTS, seed=47),
        own("address_change", SHORT_SLOTS, seed=48),
    ]
    # PHY and slot clock at +100 ppm against the oscillator at -100 ppm
    runs.append(Run(f"{tag}_eth_ppm_apart", binary, basic_case,
                    [basic, "+slots=500", "+seed=41", "+timeout_us=800", "+phy_ppm=100", "+osc_period_ps=40004",
                     "+slot_period_ps=39996"]))
    return runs


def link_stop_runs() -> list[Run]:
    """CONTROL bit 0 in RUN at zero occupancy, in both images: the frame of the HOLD entry must be
    whole and the model's, and the lanes low or sending training words after it (Specification,
    sections 1.5 and 7.2)."""
    folder = "tests/cases/top_pins/link_stop_empty"
    slots = case_meta(folder).get("slots", SHORT_SLOTS)
    common = [f"+eth_case={folder}", f"+slots={slots}", "+seed=53"]
    return [Run("top_link_stop_empty", "top", folder, common),
            Run("upgrade_link_stop_empty", "top_upgrade", folder, common + ["+expect=expect_F_upgrade.hex"])]


def ppm_runs(binary: str, tag: str) -> list[Run]:
    """Every clock 100 ppm fast, and every clock 100 ppm slow."""
    basic_case = "tests/cases/top_pins/eth_basic"
    return [Run(f"{tag}_eth_{name}", binary, basic_case,
                [f"+eth_case={basic_case}", "+slots=500", "+seed=41", "+timeout_us=800"] + extra)
            for name, extra in (("ppm_plus", ["+phy_ppm=100", "+osc_period_ps=39996", "+slot_period_ps=39996"]),
                                ("ppm_minus", ["+phy_ppm=-100", "+osc_period_ps=40004", "+slot_period_ps=40004"]))]


def skew_runs(binary: str, tag: str) -> list[Run]:
    """RGMII receive data at both ends of the PHY's valid window around RXC (Specification, section 8.2)."""
    basic_case = "tests/cases/top_pins/eth_basic"
    return [Run(f"{tag}_eth_{name}", binary, basic_case,
                [f"+eth_case={basic_case}", "+slots=500", "+seed=42", "+timeout_us=800", arg])
            for name, arg in (("rx_skew_early", "+rgmii_rx_delay_ps=1200"), ("rx_skew_late", "+rgmii_rx_delay_ps=2800"),
                              ("tx_sample_early", "+rgmii_tx_delay_ps=1500"),
                              ("tx_sample_late", "+rgmii_tx_delay_ps=2500"))]


# Drift of the slot clock across the specification's +-100 ppm on a 100 us sine, with the oscillator and
# RXC drifting on sines of their own; the PLL loop follows within its 1 us time constant.
DRIFT_ARGS = ["+slot_drift_ppm=100", "+slot_drift_us=100", "+osc_drift_ppm=-100", "+osc_drift_us=73",
              "+phy_drift_ppm=100", "+phy_drift_us=61"]


def clock_runs(binary: str, tag: str) -> list[Run]:
    """Drifting clocks and PLL_RIGHT losing lock alone (Specification, sections 6.1, 7.1 and 7.3)."""
    cases = "tests/cases/top_pins"
    return [
        Run(f"{tag}_drift", binary, f"{cases}/drift",
            [f"+eth_case={cases}/drift", "+slots=3000", "+seed=43"] + DRIFT_ARGS),
        Run(f"{tag}_pll_right_loss", binary, f"{cases}/pll_right_loss",
            [f"+eth_case={cases}/pll_right_loss", "+slots=4000", "+seed=44", "+loss_at=2000",
             "+pll_loss_count=1", "+pll_loss_ps=2000000"]),
    ]


# a first access must reach the register bus in the first clk_sys cycle after the clk125 reset
FIRST_ACCESS_CYCLES = 1
# A first frame must reach the receive MAC within this many clk_rx cycles of the receive reset's
# end: a byte at the pins at the reset's last edge passes the input cell and the byte register
FIRST_FRAME_CYCLES = 3

# Reply bounds in ns, from the end of a request at the pins to the end of its reply, for the
# tester's delay tags: Specification, section 8.7, default READOUT_WINDOW. DR-20's three reads
# each wait for the ones ahead of them, and the read behind DR-22's aimed read for that one; the
# residual case of DR-22 only has to be answered once the clock is back.
REPLY_BOUNDS_NS = {"arp": 25100, "echo": 37600, "sys": 33010, "slot": 33080, "table": 33010, "read120": 58710,
                   "queued": 58710 + 66390 + 58710, "dr22": 33080, "dr22_behind": 33080 + 33010,
                   "residual": 200000, "residual_behind": 200000}
BOUNDS = [f"+bound_{kind}_ns={value}" for kind, value in REPLY_BOUNDS_NS.items()]


def release_12_runs(binary: str, tag: str, names: list[str], expect: str = "expect_F.hex") -> list[Run]:
    """Cases of the release 1.2 control plane (Specification, sections 7.2, 8.2 and 8.5; design
    review DR-19 to DR-23); slot counts and clock stops come from each case."""
    cases = "tests/cases/top_pins"
    runs = []
    for name in names:
        folder = f"{cases}/{name}"
        meta = case_meta(folder)
        extra = [f"+expect={expect}"] if expect != "expect_F.hex" else []
        if name.startswith("dr22_clock_stop") or name.startswith("dr22_pll_stop"):
            extra += [f"+loss_at={meta.get('loss_at', 0)}", f"+loss_count={len(meta.get('offsets_ns', []))}",
                      f"+loss_ps={meta.get('loss_ps', 0)}", "+loss_phase_ps=0"]
            if name.startswith("dr22_pll_stop"):
                # clk125 stops with the slot clock before the output link can end its word
                extra += ["+pll_on_loss=stop", "+link_cut_exempt"]
        elif name.startswith("dr22_outage"):
            extra += [f"+loss_at={meta.get('loss_at', 0)}", "+loss_count=1",
                      f"+loss_ps={meta.get('outage_us', 0) * 1000000}", "+loss_phase_ps=0"]
        elif "reset_queue_clk125" in name:
            extra += ["+sync_delay_slots=80", f"+first_access_cycles={FIRST_ACCESS_CYCLES}"]
        elif "reset_queue_clk_rx" in name or "reset_queue_clk_sys" in name:
            extra += [f"+first_frame_cycles={FIRST_FRAME_CYCLES}"]
        slots = meta.get("slots", 4000 if "reset_queue" in name else CI_SLOTS)
        run_name = f"{tag}_{name}" if not name.startswith("upgrade_") else name
        miss = RELEASE_12_KNOWN_MISSES.get(name.replace("upgrade_", ""), "")
        runs.append(Run(run_name, binary, folder,
                        [f"+eth_case={folder}", f"+slots={slots}", f"+seed={RELEASE_12_SEEDS[run_name]}"] + extra + BOUNDS,
                        known_miss=miss))
    return runs


# Seeds of the release 1.2 runs. The aimed reads of the reset_queue_clk125 cases are set for
# their seeds (tests/cases/top_pins, FIRST_ACCESS_LEAD in tb/top/top_vectors.py).
RELEASE_12_SEEDS = {
    "top_dr19_two_clients": 80, "top_dr20_arp_echo": 81, "top_dr21_sources": 82, "top_dr21_page_load": 83,
    "top_dr22_clock_stop": 84, "top_dr22_outage_short": 85, "top_dr23_rates": 86, "top_service_20k": 87,
    "top_service_120k": 88, "top_reset_queue_clk_sys": 89, "top_reset_queue_clk_rx": 90,
    "top_reset_queue_clk125": 91, "top_dr21_counterexamples": 92, "full_dr21_page_whole": 93,
    "full_dr22_clock_stop_sweep": 94, "full_dr22_outage": 95, "full_dr22_pll_stop": 96, "planted_dr23_rates": 86,
    "upgrade_dr19_two_clients": 100, "upgrade_dr20_arp_echo": 101, "upgrade_dr21_page_load": 102,
    "upgrade_dr21_sources": 103, "upgrade_dr21_counterexamples": 104, "upgrade_dr22_clock_stop": 105,
    "upgrade_dr23_rates": 106, "upgrade_dr21_page_whole": 107, "upgrade_service_20k": 108,
    "upgrade_service_120k": 109, "upgrade_reset_queue_clk_sys": 110, "upgrade_reset_queue_clk_rx": 111,
    "upgrade_reset_queue_clk125": 91,
}
# Runs that fail until their cause is found, by case name without the image prefix
RELEASE_12_KNOWN_MISSES: dict[str, str] = {}
RELEASE_12_CI = ["dr19_two_clients", "dr20_arp_echo", "dr21_sources", "dr21_counterexamples", "dr21_page_load",
                 "dr22_clock_stop",
                 "dr22_outage_short", "dr23_rates", "service_20k", "service_120k", "reset_queue_clk_sys",
                 "reset_queue_clk_rx", "reset_queue_clk125"]
RELEASE_12_UPGRADE_CI = ["upgrade_dr19_two_clients", "upgrade_dr20_arp_echo", "upgrade_dr21_page_load"]
RELEASE_12_BOTH_CI = ["dr21_sources", "dr21_counterexamples", "dr22_clock_stop", "dr23_rates"]
RELEASE_12_FULL = ["dr21_page_whole", "dr22_clock_stop_sweep", "dr22_outage", "dr22_pll_stop"]
RELEASE_12_UPGRADE_FULL = ["upgrade_dr21_page_whole", "upgrade_service_20k", "upgrade_service_120k",
                           "upgrade_reset_queue_clk_sys", "upgrade_reset_queue_clk_rx", "upgrade_reset_queue_clk125"]


def release_12_ci() -> list[Run]:
    runs = release_12_runs("top", "top", RELEASE_12_CI)
    runs += release_12_runs("top_upgrade", "upgrade", RELEASE_12_UPGRADE_CI, "expect_F_upgrade.hex")
    runs += release_12_runs("top_upgrade", "upgrade", RELEASE_12_BOTH_CI, "expect_F_upgrade.hex")
    return runs


def release_12_full() -> list[Run]:
    runs = release_12_runs("top", "full", RELEASE_12_FULL)
    runs += release_12_runs("top_upgrade", "upgrade", RELEASE_12_UPGRADE_FULL, "expect_F_upgrade.hex")
    # the rate check against the counts of the frames 40 slots later must fail
    planted = release_12_runs("top", "planted", ["dr23_rates"])[0]
    runs.append(Run("planted_dr23_rates_wrong", planted.binary, planted.case,
                    planted.plusargs + ["+rates=rates_wrong.txt"], False))
    return runs


def case_meta(case: str) -> dict:
    """meta.json of a case, empty when it has none; a missing case fails in its run."""
    path = os.path.join(case, "meta.json")
    if not os.path.exists(path):
        return {}
    with open(path) as handle:
        return json.load(handle)


def upgrade_runs(binary: str = "top_upgrade") -> list[Run]:
    """Low-threshold bit, page of layout 1 and first access of the upgrade image (Specification,
    sections 4.9, 7.3, 8.1 and 8.3). Slot counts and the stop slot come from each case."""
    cases = "tests/cases/top_pins"

    def own(name: str, seed: int, slots: int = 0, extra: list[str] | None = None) -> Run:
        folder = f"{cases}/{name}"
        slots = slots or case_meta(folder).get("slots", CI_SLOTS)
        return Run(name, binary, folder, [f"+eth_case={folder}", f"+slots={slots}", f"+seed={seed}",
                                          "+expect=expect_F_upgrade.hex"] + (extra or []))

    stop = case_meta(f"{cases}/upgrade_low_clock_stop").get("loss_at", 0)
    return [
        own("upgrade_low_threshold", 71),
        own("upgrade_low_clock_stop", 72, extra=[f"+loss_at={stop}", "+loss_count=1", "+loss_ps=3000000",
                                                 "+expect_first=expect_F_upgrade_first.hex"]),
        own("upgrade_first_access", 73, 4000, ["+sync_delay_slots=80", f"+first_access_cycles={FIRST_ACCESS_CYCLES}"]),
        own("upgrade_page_switch", 74),
    ]


def upgrade_full_runs(binary: str = "top_upgrade") -> list[Run]:
    """The whole upgrade page, and the clock-stop case against the count kept over the stop, which
    must fail."""
    cases = "tests/cases/top_pins"
    whole = f"{cases}/upgrade_page_whole"
    stop_case = f"{cases}/upgrade_low_clock_stop"
    stop = case_meta(stop_case).get("loss_at", 0)
    return [
        Run("upgrade_page_whole", binary, whole,
            [f"+eth_case={whole}", f"+slots={case_meta(whole).get('slots', CI_SLOTS)}", "+seed=75",
             "+links_repeat=1", "+expect=expect_F_upgrade.hex"]),
        Run("planted_low_count_kept", binary, stop_case,
            [f"+eth_case={stop_case}", f"+slots={case_meta(stop_case).get('slots', CI_SLOTS)}", "+seed=72",
             f"+loss_at={stop}", "+loss_count=1", "+loss_ps=3000000", "+expect=expect_F_upgrade_kept.hex",
             "+expect_first=expect_F_upgrade_first.hex"], False, f_only=True),
    ]


def release_runs(build: str) -> list[Run]:
    """Full-length runs: readout at 20 kHz, at fixed spacings and a sweep of rates, engines over 100,000 slots."""
    cases = os.path.join(build, "cases", "release")
    runs = []
    names = sorted(os.listdir(cases)) if os.path.isdir(cases) else []
    for index, name in enumerate(names):
        folder = os.path.join(cases, name)
        if name.startswith("release_engines"):
            runs.append(Run(name, "top", folder, ["+slots=100000", "+seed=70", "+timeout_us=5000",
                                                  "+expect_counts=expect_counts.txt"]))
            runs.append(Run(name + "_upgrade", "top_upgrade", folder,
                            ["+slots=100000", "+seed=71", "+timeout_us=5000", "+expect_counts=expect_counts.txt",
                             "+expect=expect_F_upgrade.hex"]))
            continue
        extra = ["+expect_accepts=expect_accepts.txt"] if os.path.exists(os.path.join(folder, "expect_accepts.txt")) \
            else []
        runs.append(Run(name, "top", folder, [f"+eth_case={folder}", f"+slots={CI_SLOTS}", f"+seed={60 + index}",
                                              "+timeout_us=3000"] + extra))
    if not runs:
        runs.append(Run("release_cases_missing", "top", cases, []))
    return runs


def prepare_release(build: str) -> None:
    """Write the release cases, which are too large to keep in the tree (about 20 minutes), unless
    the generator, the model and the source cases are unchanged since the last time."""
    out = os.path.join(build, "cases", "release")
    sources = sorted(str(path) for path in pathlib.Path("model/krump").glob("*.py")) + ["model/krump/data"]
    subprocess.run(["scripts/stamp.sh", f"{out}.stamp", "tb/top/top_vectors.py", *sources, "tests/cases/top_empty",
                    "tests/cases/top_saturated", "--", "sh", "-c",
                    f"rm -rf {out} && {sys.executable} tb/top/top_vectors.py release --out {out}"], check=True)


def suites(build: str) -> dict[str, list[Run]]:
    """Every suite by name."""
    loop = f"{build}/cases/loopback"
    bad = f"{build}/cases/loopback_bad_vector"
    self_test = [
        Run("loopback_nominal", "loopback", loop, ["+slots=3000"]),
        Run("loopback_clock_loss", "loopback", loop,
            ["+slots=1500", "+loss_at=700", "+loss_count=2", "+loss_ps=3000000", "+seed=5"] + STAND_IN_CUT),
        Run("loopback_gap_0u4", "loopback", loop,
            ["+slots=1500", "+loss_at=700", "+loss_count=1", "+loss_ps=400000", "+loss_phase_ps=0"] + STAND_IN_CUT),
        Run("planted_cut_word", "loopback", loop,
            ["+slots=1500", "+loss_at=700", "+loss_count=1", "+loss_ps=400000", "+loss_phase_ps=0"], False,
            window_only=True),
        Run("loopback_clkdivf_first_phase1", "loopback", loop, ["+slots=1500", "+clkdivf_phase=1"]),
        Run("planted_f_bit", "loopback", loop, ["+slots=1500", "+loopback_fault=1"], False),
        # the full suite's whole-page run as it stood: it ended before its switch changed a frame
        Run("planted_switch_unchecked", "top", "tests/cases/top_pins/page_switch_whole",
            ["+eth_case=tests/cases/top_pins/page_switch_whole", "+slots=16000"], False),
        Run("planted_late_bit", "loopback", loop, ["+slots=1500", "+loopback_fault=2"], False),
        Run("planted_early_data", "loopback", loop, ["+slots=1500", "+loopback_fault=3"], False),
        Run("planted_slot_shift", "loopback", loop, ["+slots=1500", "+loopback_fault=4"], False),
        Run("planted_no_recovery", "loopback", loop,
            ["+slots=1500", "+loss_at=700", "+loss_count=1", "+loss_ps=400000", "+loss_phase_ps=0",
             "+loopback_fault=5"], False),
        Run("bad_vector", "loopback", bad, ["+slots=1500"], False),
        Run("wrong_latency_offset", "loopback", loop, ["+slots=500", "+latency_offset_ps=8000"], False),
        Run("missing_vectors", "loopback", f"{build}/cases/missing", ["+slots=100"], False),
    ] + echo_runs(build)
    # timing-lane sweep and dead lanes (Specification, sections 3.2 and 7.2)
    nominal = "tests/cases/top_nominal"
    early = [Run(f"timing_skew_{skew}ps", "top", nominal,
                 [f"+slots={SWEEP_SHORT_SLOTS}", f"+timing_skew_ps={skew}"],
                 known_miss="" if TIMING_WINDOW_START_PS <= skew < TIMING_WINDOW_END_PS else
                 "before the one-slot timing window: slots numbered one or two ahead"
                 if skew < TIMING_WINDOW_START_PS else
                 "after the one-slot timing window: slots numbered one behind")
             for skew in list(TIMING_SWEEP_PS) + list(TIMING_EDGE_PS)]
    early += [
        Run("lane_down_stuck_low_4", "top", nominal,
            [f"+slots={SHORT_SLOTS}", "+dead_lane=4", "+dead_kind=stuck_low", "+expect=expect_F_down4.hex",
             "+timeout_us=1500"]),
        Run("lane_down_random_14", "top", nominal,
            [f"+slots={SHORT_SLOTS}", "+dead_lane=14", "+dead_kind=random", "+expect=expect_F_down14.hex",
             "+seed=4", "+timeout_us=1500"]),
        Run("lane_down_stuck_high_21", "top", nominal,
            [f"+slots={SHORT_SLOTS}", "+dead_lane=21", "+dead_kind=stuck_high", "+expect=expect_F_down21.hex",
             "+seed=5", "+timeout_us=1500"]),
        Run("lane_rejoin_0", "top", nominal,
            [f"+slots={SHORT_SLOTS}", "+dead_lane=0", "+dead_kind=random", f"+dead_return={SHORT_SLOTS + 100}",
             "+rejoins=1", "+expect_first=expect_F_down0.hex", "+seed=6",
             "+timeout_us=3000"]),
    ]
    marked = (top_runs("top", "top", CI_SLOTS) + recovery_runs("top", "top")
              + sweep_runs("top", "dr10", CI_SWEEP_PHASES_PS, SHORT_SLOTS)
              + [Run("dr12_handoff8_nominal", "top_handoff8", "tests/cases/top_nominal", [f"+slots={SHORT_SLOTS}"])]
              + sweep_runs("top_handoff8", "dr12_handoff8", (0, 5000), SHORT_SLOTS))
    ci = (marked + early + ethernet_runs("top", "top") + link_stop_runs() + clock_runs("top", "top")
          + upgrade_runs() + release_12_ci())
    phases = list(range(0, SWEEP_SPAN_PS, SWEEP_STEP_PS))
    full = (top_runs("top", "full", CI_SLOTS, ["+jitter_ps=200"])
            + sweep_runs("top", "dr10_full", phases, CI_SLOTS)
            + sweep_runs("top_handoff8", "dr12_full", phases, CI_SLOTS)
            + top_runs("top_handoff8", "dr12_full", CI_SLOTS)
            + [Run("upgrade_nominal", "top_upgrade", "tests/cases/top_nominal",
                   [f"+slots={CI_SLOTS}", "+expect=expect_F_upgrade.hex"]),
               Run("upgrade_saturated", "top_upgrade", "tests/cases/top_saturated",
                   [f"+slots={CI_SLOTS}", "+expect=expect_F_upgrade.hex"]),
               Run("dr11_restarts", "top", "tests/cases/top_nominal",
                   [f"+slots={SHORT_SLOTS}", "+loss_at=1500", "+loss_count=6", "+loss_ps=3000000",
                    "+loss_phase_ps=-1", "+seed=21"]),
               *skew_runs("top", "full"), *ppm_runs("top", "full"),
               Run("page_switch_whole", "top", "tests/cases/top_pins/page_switch_whole",
                   ["+eth_case=tests/cases/top_pins/page_switch_whole", "+slots=20000", "+seed=52"]),
               Run("pll_right_loss_long", "top", "tests/cases/top_pins/pll_right_loss",
                   ["+eth_case=tests/cases/top_pins/pll_right_loss", "+slots=4000", "+seed=45", "+loss_at=2000",
                    "+pll_loss_count=1", "+pll_loss_ps=300000000", "+timeout_us=2500"]),
               Run("readout_sustained", "top", "tests/cases/top_pins/readout_sustained",
                   ["+eth_case=tests/cases/top_pins/readout_sustained", f"+slots={CI_SLOTS}", "+seed=51",
                    "+timeout_us=3000"])]
            + [Run(run.name, run.binary, run.case, run.plusargs + ["+expect=expect_F_upgrade.hex"])
               for run in ethernet_runs("top_upgrade", "upgrade")
               if "readout" not in run.name and "reset" not in run.name and "thresholds" not in run.name
               and "page_switch" not in run.name]
            + upgrade_full_runs()
            + [Run("upgrade_thresholds", "top_upgrade", "tests/cases/top_pins/thresholds_upgrade",
                   ["+eth_case=tests/cases/top_pins/thresholds_upgrade", f"+slots={THRESHOLD_SLOTS}", "+seed=49",
                    "+expect=expect_F_upgrade.hex"])]
            + release_12_full())
    # Netlist smoke runs: training, sync, 300 slots of nominal traffic and one register read. A
    # synthesised netlist keeps krump_top's time-outs, so the PHY leaves reset only after 10 ms.
    smoke = "tests/cases/top_pins/netlist_smoke"
    netlist = [Run(f"netlist_{image}_smoke", f"netlist_{image}", smoke,
                   [f"+eth_case={smoke}", "+slots=300", "+seed=61", f"+timeout_us={NETLIST_TIMEOUT_US}"] + expect)
               for image, expect in (("ship", []), ("upgrade", ["+expect=expect_F_upgrade.hex"]))]
    return {"self": self_test, "ci": ci, "full": full, "release": release_runs(build), "netlist": netlist}


def prepare_self_test(build: str) -> None:
    """Write the loopback vectors and a copy with one corrupted expected frame."""
    loop = os.path.join(build, "cases", "loopback")
    subprocess.run([sys.executable, "tb/top/loopback_vectors.py", loop, "--slots", "3000"], check=True)
    bad = os.path.join(build, "cases", "loopback_bad_vector")
    os.makedirs(bad, exist_ok=True)
    for name in ("links.hex", "timing.hex"):
        shutil.copy(os.path.join(loop, name), os.path.join(bad, name))
    with open(os.path.join(loop, "expect_F.hex")) as source:
        lines = source.readlines()
    corrupt_line = 1 + 1000   # header line, then output slot 1000
    value = int(lines[corrupt_line], 16) ^ (1 << 40)
    lines[corrupt_line] = f"{value:017x}\n"
    with open(os.path.join(bad, "expect_F.hex"), "w") as target:
        target.writelines(lines)
    cases = os.path.join(build, "cases")
    subprocess.run([sys.executable, "tb/top/top_vectors.py", "echo", "--out", cases], check=True)
    echo_bad = os.path.join(cases, "echo_bad")
    os.makedirs(echo_bad, exist_ok=True)
    shutil.copy(os.path.join(cases, "echo", "eth_requests.txt"), echo_bad)
    with open(os.path.join(cases, "echo", "eth_expect.txt")) as source:
        lines = source.readlines()
    lines[3] = lines[3][:-3] + ("0" if lines[3][-3] != "0" else "1") + lines[3][-2:]
    with open(os.path.join(echo_bad, "eth_expect.txt"), "w") as target:
        target.writelines(lines)


def only_f_failures(lines: list[str], summary: str) -> bool:
    """True when every failure of a run is a frame whose F differs, not latency or recovery."""
    match = SUMMARY.match(summary)
    counts = [FRAME_FAILURES.search(line) for line in lines]
    counts = [c for c in counts if c]
    return bool(match and counts) and int(match.group(2)) == int(counts[-1].group(1))


def only_window_failures(lines: list[str], summary: str) -> bool:
    """True when a run failed and every failure is a fault of the stop window."""
    match = SUMMARY.match(summary)
    counts = [WINDOW_FAULTS.search(line) for line in lines]
    counts = [c for c in counts if c]
    faults = int(counts[-1].group(3)) if counts else 0
    return bool(match) and faults > 0 and int(match.group(2)) == faults


def switch_unchecked(run: Run) -> str:
    """A page-switch run that ends before the first frame its switch changes checks nothing of it."""
    meta = os.path.join(run.case, "meta.json")
    slots = [int(arg[len("+slots="):]) for arg in run.plusargs if arg.startswith("+slots=")]
    if not os.path.exists(meta) or not slots:
        return ""
    with open(meta) as handle:
        first = json.load(handle).get("first_changed_output_slot")
    if first is None or slots[0] > first:
        return ""
    return f"+slots={slots[0]} ends before output slot {first}, the first frame that the page switch changes"


def execute(run: Run, build: str, coverage: str = "") -> tuple[Run, bool, str, float, float]:
    """Run one simulation; return its outcome, summary line, wall time and slots per second."""
    unchecked = switch_unchecked(run)
    if unchecked:
        return run, False, unchecked, 0.0, 0.0
    binary = os.path.join(build, run.binary, "Vtb_top")
    offset = LATENCY_OFFSET_PS.get(run.binary, 0)
    # a run's own plusargs come first, because the first match of a plusarg is taken
    window = LOOPBACK_TIMING_WINDOW if run.binary == "loopback" else TOP_TIMING_WINDOW
    args = [binary, f"+case={run.case}"] + run.plusargs + [f"+latency_offset_ps={offset}"] + window
    if coverage:
        args.append(f"+verilator+coverage+file+{os.path.join(coverage, run.name + '.dat')}")
    start = time.monotonic()
    if not os.path.exists(binary):
        return run, False, f"binary {binary} missing", 0.0, 0.0
    result = subprocess.run(args, capture_output=True, text=True)
    wall = time.monotonic() - start
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    summary = ""
    for line in reversed(lines):
        if SUMMARY.match(line):
            summary = line
            break
    simulated = [int(m.group(1)) for line in lines for m in [SIMULATED.search(line)] if m]
    slots_per_second = (simulated[-1] * 1e6 / SLOT_PS) / wall if simulated and wall > 0 else 0.0
    match = SUMMARY.match(summary)
    passed = bool(match) and result.returncode == 0 and int(match.group(2)) == 0
    if not summary:
        summary = f"no summary line, exit {result.returncode}"
    elif run.name.startswith("release_"):
        summary += "".join(f"; {line[len('bench: '):]}" for line in lines
                           if line.startswith(("bench: readout counters", "bench: quadrant")))
    if run.f_only and not passed and not only_f_failures(lines, summary):
        summary += ", and failures other than F"
        run = Run(run.name, run.binary, run.case, run.plusargs, True, "")
    if run.window_only and not passed and not only_window_failures(lines, summary):
        summary += ", and failures outside the stop window"
        run = Run(run.name, run.binary, run.case, run.plusargs, True, "")
    log = os.path.join(build, "logs", f"{run.name}.log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as out:
        out.write(" ".join(args) + "\n" + result.stdout + result.stderr)
    return run, passed, summary, wall, slots_per_second


def main() -> int:
    """Run one suite and print the per-run and total results."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("suite", choices=("self", "ci", "full", "release", "netlist"))
    parser.add_argument("--build", default="build/topbench")
    parser.add_argument("--jobs", type=int, default=max(1, (os.cpu_count() or 2) - 1))
    parser.add_argument("--only", default="", help="run only runs whose name contains this text")
    parser.add_argument("--binaries", default="", help="run only runs on these builds, comma-separated")
    parser.add_argument("--coverage", default="", help="write each run's coverage file to this folder")
    args = parser.parse_args()
    if args.suite == "self":
        prepare_self_test(args.build)
    if args.suite == "release":
        prepare_release(args.build)
    runs = [run for run in suites(args.build)[args.suite] if args.only in run.name]
    if args.binaries:
        kept = [run for run in runs if run.binary in args.binaries.split(",")]
        print(f"topbench {args.suite}: {len(runs) - len(kept)} runs on other builds left out", flush=True)
        runs = kept
    if args.coverage:
        os.makedirs(args.coverage, exist_ok=True)
    print(f"topbench {args.suite}: {len(runs)} runs on {args.jobs} cores", flush=True)
    good = 0
    bad = 0
    misses = 0
    rates: list[float] = []
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(execute, run, args.build, args.coverage) for run in runs]
        for future in concurrent.futures.as_completed(futures):
            run, passed, summary, wall, rate = future.result()
            if rate > 0:
                rates.append(rate)
            if run.known_miss:
                # strict: a known miss that passes is reported, so that its mark is removed
                miss = not passed
                misses += miss
                bad += not miss
                print(f"{'MISS' if miss else 'FAIL'} {run.name}: {summary} (known miss: {run.known_miss}"
                      f"{'' if miss else '; it passed, remove the mark'}), {wall:.0f} s, {rate:.0f} slots/s",
                      flush=True)
                continue
            ok = passed == run.expect_pass
            good += ok
            bad += not ok
            expectation = "pass" if run.expect_pass else "fail"
            print(f"{'ok  ' if ok else 'FAIL'} {run.name}: {summary} (expected to {expectation}), "
                  f"{wall:.0f} s, {rate:.0f} slots/s", flush=True)
    if rates:
        print(f"topbench {args.suite}: {time.monotonic() - start:.0f} s wall, "
              f"median {float(np.median(rates)):.0f} simulated slots/s per run")
    if misses:
        print(f"topbench {args.suite}: {misses} known misses (marked MISS above)")
    print(f"{good} passed, {bad} failed")
    return 0 if bad == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
