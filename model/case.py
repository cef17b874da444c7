"""Test cases: from a case file to model inputs."""

import json
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from . import chain, synth
from .frame import FrameInput, Registers

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
FRAME_REGISTERS = {"LOG_OFFSET": "log_offset", "LOG_SCALE": "log_scale", "AVG_WEIGHT": "avg_weight"}
CASE_KEYS = {"name", "description", "probe", "scan", "phantom", "registers", "features", "frames",
             "link", "reload", "control"}
FRAME_KEYS = {"transmits", "restart", "registers", "blank", "dropped", "error_flags", "frame_number",
              "frame_sync", "early_lines", "extra_lines", "missing_line", "lost", "store_reset", "ignored"}


@dataclass
class Acquisition:
    name: str
    spec: dict
    probe: synth.Probe
    tables: object
    registers: Registers
    frames: list
    first_transmit: int
    full_scale: float
    reload: object = None


def case_path(name):
    path = Path(name)
    if path.suffix == ".json" and path.exists():
        return path
    path = CASE_DIR / f"{name}.json"
    if not path.exists():
        raise FileNotFoundError(f"no case {name} in {CASE_DIR}")
    return path


def load_case(name):
    with open(case_path(name)) as handle:
        spec = json.load(handle)
    unknown = set(spec) - CASE_KEYS
    if unknown:
        raise ValueError(f"unknown case keys {sorted(unknown)}")
    return spec


def seeded(seed, *stream):
    return np.random.default_rng([seed, *stream])


def frame_registers_of(values):
    unknown = set(values) - set(FRAME_REGISTERS)
    if unknown:
        raise ValueError(f"registers {sorted(unknown)} cannot change between frames")
    return {FRAME_REGISTERS[name]: value for name, value in values.items()}


def probe_tables(probe, features, seed, samples, lag):
    """Delay, apodization and filter tables of one probe, and the lag they need."""
    knots = synth.delay_knots(probe)
    if lag == "auto":
        lag = synth.auto_lag(knots, samples)
    if features.get("last_knots"):
        knots = synth.perturb_last_knots(knots, lag, seeded(seed, 101), features["last_knots"])
    if features.get("forced_knots"):
        knots = synth.force_knots(knots, features["forced_knots"])
    weights = synth.apodization(probe, features.get("apodization", "fnumber"), seeded(seed, 102))
    tables = synth.build_tables(probe, knots, weights)
    if features.get("distinct_beam_filters"):
        distinct_beam_filters(tables, seeded(seed, 103))
    return tables, lag


def scene(probe, phantom_spec, seed, first_transmit, transmits, samples, lag):
    centres = synth.transmit_x_mm(probe, np.array([first_transmit, first_transmit + transmits - 1]))
    margin = synth.LATERAL_WINDOW_MM
    depth = synth.sample_depth_mm(probe, samples + lag + 64)
    return synth.make_phantom(
        probe, phantom_spec.get("targets", []), phantom_spec.get("speckle_density", 0.0),
        phantom_spec.get("speckle_amplitude", 0.0), (centres[0] - margin, centres[1] + margin),
        depth, seeded(seed, 1))


def build(spec):
    probe = synth.Probe.from_dict(spec.get("probe", {}))
    scan = spec["scan"]
    phantom_spec = spec.get("phantom", {})
    features = spec.get("features", {})
    register_spec = spec.get("registers", {})
    seed = phantom_spec.get("seed", 1)

    samples = scan["samples_per_line"]
    transmits = scan["transmits_per_frame"]
    first_transmit = scan.get("first_transmit", 0)
    if first_transmit + transmits > probe.elements // 2:
        raise ValueError("transmits run past the end of the array")

    # delay tables, lag, apodization and filters
    tables, lag = probe_tables(probe, features, seed, samples, scan.get("lag", "auto"))

    # registers
    scale = register_spec.get("LOG_SCALE", {"dynamic_range_db": 60})
    if isinstance(scale, dict):
        scale = synth.log_scale(scale["dynamic_range_db"])
    target_level = phantom_spec.get("target_level", 0.5)
    offset = register_spec.get("LOG_OFFSET", "auto")
    if offset == "auto":
        offset = synth.log_offset(probe, tables, samples, target_level, scale)
    registers = Registers(
        lag=lag, samples_per_line=samples, transmits_per_frame=transmits,
        decim_phase=register_spec.get("DECIM_PHASE", 0),
        conv_latency=register_spec.get("CONV_LATENCY", 16),
        log_offset=offset, log_scale=scale, avg_weight=register_spec.get("AVG_WEIGHT", 16))
    registers.check()

    # phantom covering every transmit beam and the whole receive window
    phantom = scene(probe, phantom_spec, seed, first_transmit, transmits, samples, lag)
    reload = build_reload(spec, probe, phantom_spec, seed, first_transmit, transmits, samples, lag,
                          target_level, scale)

    frame_specs = spec.get("frames", [{}])
    motion = phantom_spec.get("motion_mm", None)
    length = samples + lag
    full_scale = target_level * 2047
    still = {}
    frames = []
    for index, frame_spec in enumerate(frame_specs):
        unknown = set(frame_spec) - FRAME_KEYS
        if unknown:
            raise ValueError(f"frame {index}: unknown keys {sorted(unknown)}")
        reloaded = reload is not None and index > reload.after_frame
        frame_probe = reload.probe if reloaded else probe
        frame_phantom = reload.phantom if reloaded else phantom
        received = frame_spec.get("transmits", transmits)
        moved = synth.moved(frame_phantom, np.asarray(motion) * index) if motion else frame_phantom
        noise = seeded(seed, 2, index)
        data = np.empty((received, chain.CHANNELS, length), dtype=np.int64)
        for transmit in range(received):
            position = first_transmit + transmit
            if motion:
                signals = synth.echoes(frame_probe, moved, position, length)
            else:
                key = (reloaded, position)
                if key not in still:
                    still[key] = synth.echoes(frame_probe, frame_phantom, position, length)
                signals = still[key]
            data[transmit] = synth.quantize(signals, full_scale, phantom_spec.get("noise_lsb", 0.0), noise)
        frame_registers = dict(reload.registers) if reloaded else {}
        frame_registers.update(frame_spec.get("registers", {}))
        frames.append(FrameInput(
            samples=data, restart=frame_spec.get("restart", False),
            registers=frame_registers_of(frame_registers),
            blank=[tuple(item) for item in frame_spec.get("blank", [])],
            dropped=frame_spec.get("dropped", 0), error_flags=frame_spec.get("error_flags", 0),
            frame_number=frame_spec.get("frame_number"),
            # a datapath reset keeps every table, so only a reload changes them
            tables=reload.tables if reloaded else None,
            acquired=frame_spec.get("frame_sync", True) and not frame_spec.get("ignored", False),
            ignored=frame_spec.get("ignored", False),
            early_lines=list(frame_spec.get("early_lines", [])),
            extra_lines=frame_spec.get("extra_lines", 0),
            lost=frame_spec.get("lost", False), store_reset=frame_spec.get("store_reset", False)))

    return Acquisition(name=spec.get("name", "case"), spec=spec, probe=probe, tables=tables,
                       registers=registers, frames=frames, first_transmit=first_transmit,
                       full_scale=full_scale, reload=reload)


@dataclass
class Reload:
    after_frame: int
    probe: synth.Probe
    tables: object
    phantom: object
    registers: dict


def build_reload(spec, probe, phantom_spec, seed, first_transmit, transmits, samples, lag, target_level, scale):
    """A second probe's tables, loaded between two scans after frame after_frame."""
    reload_spec = spec.get("reload")
    if reload_spec is None:
        return None
    unknown = set(reload_spec) - {"after_frame", "probe", "features", "registers"}
    if unknown:
        raise ValueError(f"unknown reload keys {sorted(unknown)}")
    second = synth.Probe.from_dict(reload_spec.get("probe", {}))
    tables, needed = probe_tables(second, reload_spec.get("features", {}), seed + 1, samples, "auto")
    if needed > lag:
        raise ValueError(f"the second probe needs LAG_D {needed}, the scan has {lag}")
    registers = dict(reload_spec.get("registers", {}))
    if registers.get("LOG_OFFSET", "auto") == "auto":
        registers["LOG_OFFSET"] = synth.log_offset(second, tables, samples, target_level, scale)
    phantom = scene(second, phantom_spec, seed, first_transmit, transmits, samples, lag)
    return Reload(after_frame=reload_spec["after_frame"], probe=second, tables=tables,
                  phantom=phantom, registers=registers)


def distinct_beam_filters(tables, rng, spread=64):
    """Give every beam its own filter and mixer tables, a few LSB apart."""
    for name in ("bandpass", "lowpass", "cosine", "sine"):
        table = getattr(tables, name)
        bumped = table + rng.integers(-spread, spread + 1, size=table.shape)
        setattr(tables, name, np.clip(bumped, -(1 << 17), (1 << 17) - 1))


def expected_targets(acquisition):
    """Line and pixel at which each point target should peak."""
    probe = acquisition.probe
    registers = acquisition.registers
    first_line = 4 * acquisition.first_transmit
    chain_delay = (chain.BANDPASS_TAPS - 1) / 2 + (chain.LOWPASS_TAPS - 1) / 2
    found = []
    for x, z, amplitude in acquisition.spec.get("phantom", {}).get("targets", []):
        line = (x - synth.array_left_mm(probe)) / synth.line_spacing_mm(probe) - 0.5 - first_line
        k = z / probe.mm_per_sample()
        pixel = (k + chain_delay - registers.decim_phase) / chain.DECIMATION
        found.append((line, pixel, amplitude))
    return found
