#!/usr/bin/env python3
"""Write the top-level testbench plan for a model export."""
import argparse
import json
import pathlib

REGISTERS = {"LAG_D": 0x10, "SAMPLES_PER_LINE": 0x11, "TRANSMITS_PER_FRAME": 0x12,
             "DECIM_PHASE": 0x13, "CONV_LATENCY": 0x14, "LOG_OFFSET": 0x18,
             "LOG_SCALE": 0x19, "AVG_WEIGHT": 0x1A}
REG_CONTROL, REG_STATUS, REG_LINK_ENABLE = 0x02, 0x03, 0x20
TABLE_FILES = {"delay": "delay", "apodization": "apodization", "bandpass": "bandpass",
               "cosine": "cosine", "sine": "sine", "lowpass": "lowpass"}
PIPE_MARGIN = 200


# link suite: converter settings, events on the converter pins and the
# outcomes that the link monitor and the registers must show
REG_ERROR_FLAGS, REG_ADC_PDWN = 0x04, 0x28
REG_LINK_TRAIN, REG_LINK_STATUS, REG_LINK_CUT = 0x21, 0x22, 0x23
ERR_LINK_WINDOW = 1 << 9
CONVERTER_KNOBS = {"delay_ps": "link_delay", "shift_ps": "link_shift"}


def ready_bit(converter):
    return 1 << (28 + converter)


def add_link_options(parser):
    parser.add_argument("--power-up", type=int,
                        help="converter settings of power-up N from the case's link section")
    parser.add_argument("--align-only", metavar="D0,D1,D2,D3",
                        help="only align the links with these converter output delays (ps) and report")


def link_align_only(manifest, args):
    delays = [int(value) for value in args.align_only.split(",")]
    lines = [f"geometry {manifest['input_samples_per_line']} {manifest['input_samples_per_line'] + PIPE_MARGIN}"]
    lines += [f"link_delay {k} {delay}" for k, delay in enumerate(delays)]
    lines += ["wait_lock", f"reg {REG_LINK_ENABLE:04x} f 0", "wait_us 70", "link_report", "end"]
    return lines


def link_setup(manifest, args):
    link = manifest.get("link", {})
    converters = link.get("converters", [])
    if args.power_up is not None:
        converters = link["power_ups"][args.power_up]
    lines = []
    for k, setting in enumerate(converters):
        for knob, command in CONVERTER_KNOBS.items():
            if knob in setting:
                lines.append(f"{command} {k} {setting[knob]}")
        for lane, skew in enumerate(setting.get("lane_skew_ps", [])):
            lines.append(f"link_skew {k} {lane} {skew}")
        if "drift_slope_fs" in setting:
            lines.append(f"link_drift {k} {setting['drift_limit_ps']} {setting['drift_slope_fs']}")
    return lines


def link_train(manifest):
    link = manifest.get("link")
    if not link:
        return ["train"]
    lines = []
    if "cut" in link:
        lines.append(f"reg {REG_LINK_CUT:04x} {link['cut']:x} 0")
    mask = link.get("train", 15)
    loss = link.get("train_loss")
    if loss is None:
        return lines + [f"link_train {mask:x}"]

    # The bit clock of one converter stops while every link trains. The
    # others finish, that link ends neither done nor in error, realigns once
    # its clock is back and is trained again on its own.
    k = loss["converter"]
    others = mask & ~(1 << k)
    lines += [f"poll {REG_LINK_STATUS:04x} {mask << 28:x} {mask << 28:x} 200",
              "link_test_mode 1", "wait_us 5",
              f"reg {REG_LINK_TRAIN:04x} {mask:x} 0",
              f"link_stop_in {k} {loss['after_us']} {loss['stop_cycles']}",
              f"poll {REG_LINK_STATUS:04x} {others << 4:x} {others << 4:x} 300",
              f"read {REG_LINK_STATUS:04x} {others << 4:x} ff0",
              "link_report",
              f"poll {REG_LINK_STATUS:04x} {ready_bit(k):x} {ready_bit(k):x} 200",
              f"link_train {1 << k:x}"]
    return lines


def link_watch(manifest):
    lines = [f"link_watch {manifest['input_samples_per_line']} "
             f"{sum(frame['transmits'] for frame in manifest['frames'])}"]
    for number, frame in enumerate(manifest["frames"]):
        for transmit, converter, first in frame["blank"]:
            lines.append(f"link_blank {number} {transmit} {converter} {first}")
    return lines


def link_arming(manifest):
    link = manifest.get("link")
    if not link:
        return []
    lines = link_watch(manifest)
    for event in link.get("events", []):
        where = f"{event['converter']} {event['frame']} {event.get('transmit', 0)} {event.get('sample', 0)}"
        if "stop_cycles" in event:
            lines.append(f"link_stop {where} {event['stop_cycles']}")
        elif "move_ps" in event:
            lines.append(f"link_move {where} {event['move_ps']}")
    return lines


def link_before_frame(manifest, number):
    lines = []
    for event in manifest.get("link", {}).get("events", []):
        if event["frame"] != number or not ("settle_us" in event or "until" in event):
            continue
        # between scans: stop scanning, power the converter down and up, and
        # wait a fixed time, or poll for the link's ready bit or for a window
        # error, before the next scan
        k = event["converter"]
        lines += ["wait_transmits", f"reg {REG_CONTROL:04x} 0 0", "wait_us 20",
                  f"read {REG_STATUS:04x} 0 1"]
        if "power_down_us" in event:
            lines += [f"reg {REG_ADC_PDWN:04x} {1 << k:x} 0",
                      f"wait_us {event['power_down_us']}", "link_report",
                      f"read {REG_LINK_STATUS:04x} 0 {ready_bit(k):x}"]
            if "align_move_ps" in event:
                lines.append(f"link_align_move {k} {event['align_move_ps']}")
            lines.append(f"reg {REG_ADC_PDWN:04x} 0 0")
        until = event.get("until")
        if until == "ready":
            lines.append(f"poll {REG_LINK_STATUS:04x} {ready_bit(k):x} {ready_bit(k):x} {event['within_us']}")
        elif until == "window":
            lines.append(f"poll {REG_ERROR_FLAGS:04x} {ERR_LINK_WINDOW:x} {ERR_LINK_WINDOW:x} {event['within_us']}")
        else:
            lines.append(f"wait_us {event['settle_us']}")
        if "ready" in event:
            lines.append(f"read {REG_LINK_STATUS:04x} {ready_bit(k) if event['ready'] else 0:x} {ready_bit(k):x}")
        lines += ["link_report", f"reg {REG_CONTROL:04x} 1 0"]
    return lines


def link_closing(manifest):
    link = manifest.get("link")
    if not link:
        return []
    lines = ["wait_us 20"]
    # W1C, so a sticky flag seen afterwards was set again during the hold
    if "clear_errors" in link:
        lines.append(f"reg {REG_ERROR_FLAGS:04x} {link['clear_errors']:x} 0")
    if "hold_us" in link:
        lines.append(f"wait_us {link['hold_us']}")
    lines.append("link_report")
    for address, value, mask in link.get("registers", []):
        lines.append(f"read {address:04x} {value:x} {mask:x}")
    lines.append("link_check")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vectors")
    parser.add_argument("plan")
    parser.add_argument("--tables", choices=["full", "used"], default="full",
                        help="'used' loads only the delay knots that a short line reads")
    parser.add_argument("--period", type=int, default=0,
                        help="encode cycles between line syncs (default N + D + 200)")
    parser.add_argument("--host-pause", nargs=2, type=int, metavar=("FRAME", "US"),
                        help="host stops reading for US microseconds when frame FRAME starts")
    parser.add_argument("--no-readback", action="store_true")
    parser.add_argument("--freeze-cut", action="store_true",
                        help="freeze during the last frame, then cut it with one more frame sync")
    add_link_options(parser)
    args = parser.parse_args()
    vectors = pathlib.Path(args.vectors)
    manifest = json.loads((vectors / "manifest.json").read_text())
    if args.align_only:
        pathlib.Path(args.plan).write_text("\n".join(link_align_only(manifest, args)) + "\n")
        return
    n = manifest["samples_per_line"]
    d = manifest["lag"]
    if "control" in manifest:
        pathlib.Path(args.plan).write_text("\n".join(control_plan(manifest, args)) + "\n")
        return
    lines = []
    put = lines.append

    put(f"geometry {n + d} {args.period or n + d + PIPE_MARGIN}")
    lines += link_setup(manifest, args)
    put("wait_lock")
    put(f"reg {REG_LINK_ENABLE:04x} f 0")
    lines += link_train(manifest)
    for name, value in manifest["registers"].items():
        put(f"reg {REGISTERS[name]:04x} {value:x} 0")

    knots_used = min(512, n // 8 + 1)
    for load in manifest["table_loads"]:
        select = load["select"]
        beam = select & 15
        suffix = "b0" if beam == 15 else f"b{beam}"
        file = f"tables/{TABLE_FILES[load['table']]}_{suffix}.hex"
        if load["table"] == "delay" and args.tables == "used":
            for channel in range(32):
                put(f"table {select:02x} {channel * 512} {knots_used} {file} {channel * 512}")
        else:
            put(f"table {select:02x} 0 {load['entries']} {file} 0")

    lines += link_arming(manifest)
    put(f"reg {REG_CONTROL:04x} 1 0")
    expected = []
    previous = None
    for number, frame in enumerate(manifest["frames"]):
        registers = frame["registers"]
        if previous is not None:
            changed = [(n, v) for n, v in registers.items() if previous.get(n) != v]
            if changed:
                # frame registers take effect at the next frame start, so write
                # them once the frame before has started
                put(f"wait_frames_started {number}")
            for name, value in changed:
                put(f"reg {REGISTERS[name]:04x} {value:x} 0")
        lines += link_before_frame(manifest, number)
        put(f"frame {frame['transmits']} {frame['folder']}/samples.hex")
        if args.host_pause and args.host_pause[0] == number:
            put(f"wait_frames_started {number + 1}")
            put(f"host_pause {args.host_pause[1]}")
        previous = registers
        if frame["completed"]:
            words = 8 + frame["lines"] * n // 16
            expected.append(f"expect_frame {frame['folder']}/packet.hex {words}")
    frozen = False
    if args.freeze_cut:
        last = manifest["frames"][-1]
        put(f"wait_frames_started {len(manifest['frames'])}")
        put(f"reg {REG_CONTROL:04x} 3 0")
        put(f"frame 1 {last['folder']}/samples.hex")
        frozen = True
    lines += expected
    put("wait_transmits")

    if frozen:
        points = n // 4
        put("wait_us 20")
        put(f"read {REG_STATUS:04x} 2 2")
        for line in range(4 * manifest["transmits_per_frame"]):
            put(f"readback {line * 1024} {points} readback/iq_bridge.hex {2 * line * points} 0")
    elif manifest.get("readback_frame") is not None and not args.no_readback:
        points = n // 4
        put(f"readback 0 {points} readback/iq_bridge.hex 0 4")
        put(f"reg {REG_CONTROL:04x} 3 0")
        put("wait_us 20")
        put(f"read {REG_STATUS:04x} 2 2")
        for line in range(4 * manifest["transmits_per_frame"]):
            put(f"readback {line * 1024} {points} readback/iq_bridge.hex {2 * line * points} 0")
    lines += link_closing(manifest)
    put("end")
    pathlib.Path(args.plan).write_text("\n".join(lines) + "\n")


# Control suite: the case file lists the plan steps. Frame, expect and
# readback steps name a frame of the export, register names stand for their
# addresses and {NAME} for the value last written to a register. Any other
# step goes to the testbench as written.
CONTROL_REGISTERS = dict(REGISTERS, ID=0x00, VERSION=0x01, CONTROL=0x02, STATUS=0x03, ERROR_FLAGS=0x04,
                         LINK_ENABLE=0x20, LINK_TRAIN=0x21, LINK_STATUS=0x22, LINK_COUNT_0=0x24,
                         LINK_COUNT_1=0x25, LINK_COUNT_2=0x26, LINK_COUNT_3=0x27, ADC_PDWN=0x28,
                         SPI_COMMAND=0x29, SPI_READ=0x2A, FRAME_COUNT=0x30, DROPPED_COUNT=0x31)
LIVE_REGISTERS = ("LOG_OFFSET", "LOG_SCALE", "AVG_WEIGHT")


def table_steps(loads, folder, n, tables):
    knots_used = min(512, n // 8 + 1)
    steps = []
    for load in loads:
        select = load["select"]
        beam = select & 15
        suffix = "b0" if beam == 15 else f"b{beam}"
        file = f"{folder}/{TABLE_FILES[load['table']]}_{suffix}.hex"
        if load["table"] == "delay" and tables == "used":
            steps += [f"table {select:02x} {c * 512} {knots_used} {file} {c * 512}" for c in range(32)]
        else:
            steps.append(f"table {select:02x} 0 {load['entries']} {file} 0")
    return steps


def frame_options(frame, extra):
    # A frame that is not acquired is sent without its frame sync, unless the
    # step asks for the sync ("sync"), as for syncs that a reset hides.
    send_sync = "sync" in extra
    extra = [option for option in extra if option != "sync"]
    options = [] if frame["acquired"] or send_sync else ["nosync"]
    options += [f"early:{t}" for t in frame["early_lines"]]
    if frame["extra_lines"]:
        options.append(f"extra:{frame['extra_lines']}")
    if frame["missing_line"] is not None:
        options.append(f"gap:{frame['missing_line']}")
    return options + extra


def register_address(token):
    return f"{CONTROL_REGISTERS[token]:04x}" if token in CONTROL_REGISTERS else token


def control_plan(manifest, args):
    n = manifest["samples_per_line"]
    d = manifest["lag"]
    frames = manifest["frames"]
    written = {}
    lines = []
    put = lines.append

    def write(name, value):
        put(f"reg {register_address(name)} {value:x} 0")
        written[name] = value

    for step in manifest["control"]:
        word, *rest = step.split()
        if word == "setup":
            put(f"geometry {n + d} {args.period or n + d + PIPE_MARGIN}")
            put("wait_lock")
            write("LINK_ENABLE", 0xF)
            put("train")
            for name, value in manifest["registers"].items():
                write(name, value)
            lines += table_steps(manifest["table_loads"], "tables", n, args.tables)
        elif word == "scan_setup":
            # setup without the lock, link enable and training, for a case
            # that brings the links up itself
            put(f"geometry {n + d} {args.period or n + d + PIPE_MARGIN}")
            for name, value in manifest["registers"].items():
                write(name, value)
            lines += table_steps(manifest["table_loads"], "tables", n, args.tables)
        elif word == "link_watch":
            lines += link_watch(manifest)
        elif word == "registers":
            for name, value in manifest["registers"].items():
                write(name, value)
        elif word == "tables":
            reload = manifest["reload"]
            lines += table_steps(reload["table_loads"], reload["folder"], n, args.tables)
            for name, value in reload["registers"].items():
                write(name, value)
        elif word == "frame":
            frame = frames[int(rest[0])]
            stale = {name: (written.get(name), frame["registers"][name]) for name in LIVE_REGISTERS
                     if written.get(name) != frame["registers"][name]}
            if stale:
                raise SystemExit(f"{step}: registers written and modelled differ: {stale}")
            options = frame_options(frame, rest[1:])
            put(f"ctrl_frame {frame['transmits']} {frame['folder']}/samples.hex {len(options)} {' '.join(options)}".rstrip())
        elif word in ("expect", "expect_padded"):
            frame = frames[int(rest[0])]
            if not frame["completed"]:
                raise SystemExit(f"{step}: frame {rest[0]} has no packet")
            words = 8 + frame["lines"] * n // 16
            command = "ctrl_expect" if word == "expect" else "ctrl_expect_padded"
            put(f"{command} {frame['folder']}/packet.hex {words}")
        elif word == "readback":
            frame = frames[int(rest[0])]
            points = n // 4
            for line in range(frame["lines"]):
                put(f"readback {line * 1024} {points} {frame['folder']}/iq_bridge.hex {2 * line * points} 0")
        elif word == "reg":
            name, value, status = rest
            put(f"reg {register_address(name)} {value} {status}")
            if status == "0" and name in CONTROL_REGISTERS:
                written[name] = int(value, 16)
        else:
            tokens = [f"{written[t[1:-1]]:x}" if t.startswith("{") else register_address(t) for t in rest]
            put(" ".join([word] + tokens))
    put("end")
    return lines


if __name__ == "__main__":
    main()
