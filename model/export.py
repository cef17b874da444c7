"""Testbench files for one case: inputs, tables, registers and expected outputs."""

import argparse
import json
import sys
import time
from pathlib import Path

import numpy as np

from . import chain, frame
from .case import build, load_case
from .tables import LOG_TABLE

HOST_SYNC = 0x5A
TABLE_LOAD = 0x3
ALL_BEAMS = 15

# kind, name, data width, signed, address rule
TABLE_KINDS = (
    (0x1, "delay", 18, False, "c*512 + j"),
    (0x2, "apodization", 16, False, "z*32 + c"),
    (0x3, "bandpass", 18, True, "i"),
    (0x4, "cosine", 18, True, "n"),
    (0x5, "sine", 18, True, "n"),
    (0x6, "lowpass", 18, True, "i"),
)

STAGE_FORMATS = {
    "beam": (17, True), "bp": (18, True), "mi": (18, True), "mq": (18, True),
    "i": (18, True), "q": (18, True), "env": (20, False), "log": (13, False), "pix": (8, False),
}


class Writer:
    def __init__(self, root):
        self.root = Path(root)
        self.files = {}

    def hex(self, name, values, width, signed, order):
        values = np.asarray(values, dtype=np.int64).reshape(-1)
        if values.size:
            low = -(1 << (width - 1)) if signed else 0
            high = (1 << (width - 1)) - 1 if signed else (1 << width) - 1
            if values.min() < low or values.max() > high:
                raise ValueError(f"{name}: value outside its {width}-bit field")
        digits = (width + 3) // 4
        masked = (values & ((1 << width) - 1)).tolist()
        path = self.root / name
        path.parent.mkdir(parents=True, exist_ok=True)
        with open(path, "w") as handle:
            handle.write("".join(f"{value:0{digits}x}\n" for value in masked))
        self.files[name] = {"count": int(values.size), "width": width, "signed": signed, "order": order}


def table_arrays(tables):
    """Tables section: per kind, per beam, the entries in address order."""
    return {
        "delay": tables.delay.reshape(chain.BEAMS, -1),
        "apodization": tables.apodization.reshape(chain.BEAMS, -1),
        "bandpass": tables.bandpass,
        "cosine": tables.cosine,
        "sine": tables.sine,
        "lowpass": tables.lowpass,
    }


def table_loads(tables):
    """Tables section: one load per kind, to beam 15 when every beam holds the same table."""
    arrays = table_arrays(tables)
    loads = []
    for kind, name, width, signed, _ in TABLE_KINDS:
        data = arrays[name]
        if all(np.array_equal(data[0], data[beam]) for beam in range(1, chain.BEAMS)):
            loads.append((kind << 4 | ALL_BEAMS, name, width, data[0]))
        else:
            for beam in range(chain.BEAMS):
                loads.append((kind << 4 | beam, name, width, data[beam]))
    return loads


def load_records(loads):
    records = []
    for select, _, width, data in loads:
        address = np.arange(data.size, dtype=np.int64)
        records.append(select << 40 | address << 24 | (data & ((1 << width) - 1)))
    return np.concatenate(records)


def load_packets(loads):
    """Bridge packets."""
    words = []
    for select, _, width, data in loads:
        words.append(np.array([HOST_SYNC << 24 | TABLE_LOAD << 20 | (data.size + 2), select, 0],
                              dtype=np.int64))
        words.append(data & ((1 << width) - 1))
    return np.concatenate(words)


def write_tables(writer, folder, tables):
    loads = table_loads(tables)
    writer.hex(f"{folder}/load.hex", load_records(loads), 48, False,
               "load record: select in bits 47:40, address in 39:24, data in 17:0, loads in listed order")
    writer.hex(f"{folder}/packets.hex", load_packets(loads), 32, False,
               "host table-load packets: header, select, start address 0, data")
    for kind, name, width, signed, address in TABLE_KINDS:
        for beam, data in enumerate(table_arrays(tables)[name]):
            writer.hex(f"{folder}/{name}_b{beam}.hex", data, width, signed, f"address {address}")
    return loads


def load_list(loads):
    return [{"select": select, "table": name, "entries": int(data.size)} for select, name, _, data in loads]


def export(case_name, outdir):
    started = time.time()
    acquisition = build(load_case(case_name))
    built = time.time()
    results = frame.run_acquisition(acquisition.frames, acquisition.tables, acquisition.registers)
    modelled = time.time()

    registers = acquisition.registers
    n, lag = registers.samples_per_line, registers.lag
    writer = Writer(outdir)

    # registers and tables
    writer.hex("registers.hex", registers.values(), 32, False, "LAG_D, SAMPLES_PER_LINE, TRANSMITS_PER_FRAME, "
               "DECIM_PHASE, CONV_LATENCY, LOG_OFFSET, LOG_SCALE, AVG_WEIGHT")
    loads = write_tables(writer, "tables", acquisition.tables)
    writer.hex("tables/log_table.hex", LOG_TABLE, 8, False, "f")

    offsets, clamp = frame.line_offsets(acquisition.tables, registers)
    for beam in range(chain.BEAMS):
        writer.hex(f"tables/offset_b{beam}.hex", offsets[beam], 10, False, "c*N + k, read offset r after clamp")
        writer.hex(f"tables/clamp_b{beam}.hex", clamp[beam], 1, False, "c*N + k, delay clamp flag")

    # per frame
    frames = []
    for result, frame_input in zip(results, acquisition.frames):
        folder = f"frame_{result.index:02d}"
        lines = result.stages["pix"].shape[0]
        writer.hex(f"{folder}/samples.hex", frame_input.samples.transpose(0, 2, 1), 12, True,
                   "(t*(N+D) + i)*32 + c, before blanking")
        for stage, (width, signed) in STAGE_FORMATS.items():
            count = "N" if stage in ("beam", "bp", "mi", "mq") else "N/4"
            writer.hex(f"{folder}/{stage}.hex", result.stages[stage], width, signed, f"l*{count} + sample, l = 4t + b")
        writer.hex(f"{folder}/pixel_words.hex", chain.pack_pixels(result.stages["pix"]), 32, False,
                   "l*N/16 + w, before averaging")
        writer.hex(f"{folder}/average_words.hex", result.average_words, 32, False,
                   "l*N/16 + w, average after this frame, received lines only")
        writer.hex(f"{folder}/iq_words.hex", result.iq_words, 36, False, "l*N/4 + m")
        entry = {
            "folder": folder, "transmits": result.received, "lines": lines, "completed": result.completed,
            "first": result.first, "restart": frame_input.restart, "blank": [list(b) for b in frame_input.blank],
            "blanked": result.blanked, "clamp": bool(result.clamp.any()), "error_flags": result.error_flags,
            "registers": dict(zip(frame.Registers.NAMES, result.registers.values())),
        }
        spec = acquisition.spec.get("frames", [{}])[result.index]
        entry.update(acquired=result.acquired, lost=result.lost, store_reset=result.store_reset,
                     early_lines=frame_input.early_lines, extra_lines=frame_input.extra_lines,
                     missing_line=spec.get("missing_line"))
        if result.completed:
            writer.hex(f"{folder}/header.hex", result.header, 32, False, "frame header words 0..6")
            writer.hex(f"{folder}/packet.hex", result.packet, 32, False, "frame packet: header word, 7 header words, pixel words")
            writer.hex(f"{folder}/iq_bridge.hex", chain.iq_bridge_words(result.stages["i"], result.stages["q"]),
                       32, False, "(l*N/4 + m)*2 + word, I then Q sign-extended")
            entry["header"] = result.header
        frames.append(entry)

    last = frame.last_complete_iq(results)
    if last is not None:
        writer.hex("readback/iq_bridge.hex", chain.iq_bridge_words(last.stages["i"], last.stages["q"]), 32, False,
                   "(l*N/4 + m)*2 + word, I then Q sign-extended")

    manifest = {
        "case": acquisition.name,
        "generator": "model/export.py",
        "samples_per_line": n, "transmits_per_frame": registers.transmits_per_frame, "lag": lag,
        "input_samples_per_line": n + lag, "channels": chain.CHANNELS, "beams": chain.BEAMS,
        "lines_per_frame": chain.BEAMS * registers.transmits_per_frame, "first_transmit": acquisition.first_transmit,
        "registers": dict(zip(frame.Registers.NAMES, registers.values())),
        "table_loads": load_list(loads),
        "frames": frames,
        "readback_frame": None if last is None else last.index,
        "link": acquisition.spec.get("link", {}),
        "files": writer.files,
        "seconds": {"synthesis": round(built - started, 2), "model": round(modelled - built, 2)},
    }
    if acquisition.reload is not None:
        reload = acquisition.reload
        manifest["reload"] = {"after_frame": reload.after_frame, "folder": "tables_reload",
                              "table_loads": load_list(write_tables(writer, "tables_reload", reload.tables)),
                              "registers": reload.registers}
        manifest["files"] = writer.files
    if "control" in acquisition.spec:
        manifest["control"] = acquisition.spec["control"]
    manifest["seconds"]["export"] = round(time.time() - modelled, 2)
    with open(Path(outdir) / "manifest.json", "w") as handle:
        json.dump(manifest, handle, indent=1)
    return manifest


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.export")
    parser.add_argument("case", help="case name in tests/cases or a path to a case file")
    parser.add_argument("outdir")
    args = parser.parse_args(argv)
    manifest = export(args.case, args.outdir)
    seconds = manifest["seconds"]
    print(f"{manifest['case']}: {len(manifest['frames'])} frames, {len(manifest['files'])} files in {args.outdir}, "
          f"synthesis {seconds['synthesis']} s, model {seconds['model']} s, export {seconds['export']} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
