"""Whole acquisitions: lines, frames, averaging and bridge packets."""

from dataclasses import dataclass, field, replace

import numpy as np

from . import chain

IMAGE_SYNC = 0xA5
FRAME_PACKET = 0x1
HEADER_WORDS = 7
EARLY_LINE_FLAG = 1 << 0
CUT_PREVIOUS_FLAG = 1 << 1
DELAY_CLAMP_FLAG = 1 << 2
EXTRA_LINE_FLAG = 1 << 3
STAGES = ("beam", "bp", "mi", "mq", "i", "q", "env", "log", "pix")


@dataclass(frozen=True)
class Registers:
    lag: int
    samples_per_line: int
    transmits_per_frame: int
    decim_phase: int = 0
    conv_latency: int = 16
    log_offset: int = 0
    log_scale: int = 409
    avg_weight: int = 16

    NAMES = ("LAG_D", "SAMPLES_PER_LINE", "TRANSMITS_PER_FRAME", "DECIM_PHASE",
             "CONV_LATENCY", "LOG_OFFSET", "LOG_SCALE", "AVG_WEIGHT")

    def values(self):
        return (self.lag, self.samples_per_line, self.transmits_per_frame, self.decim_phase,
                self.conv_latency, self.log_offset, self.log_scale, self.avg_weight)

    def check(self):
        n = self.samples_per_line
        if n % 128 or not 256 <= n <= chain.KNOTS * chain.KNOT_SAMPLES:
            raise ValueError("SAMPLES_PER_LINE must be a multiple of 128 in 256..4096")
        if not 1 <= self.transmits_per_frame <= 64:
            raise ValueError("TRANSMITS_PER_FRAME outside 1..64")
        if not 0 <= self.lag <= 1023:
            raise ValueError("LAG_D outside 0..1023")


@dataclass
class Tables:
    delay: np.ndarray        # [beam][channel][knot]
    apodization: np.ndarray  # [beam][zone][channel]
    bandpass: np.ndarray     # [beam][i], 12 unique taps
    cosine: np.ndarray       # [beam][n]
    sine: np.ndarray         # [beam][n]
    lowpass: np.ndarray      # [beam][i], 24 taps

    def check(self):
        shapes = {
            "delay": (chain.BEAMS, chain.CHANNELS, chain.KNOTS),
            "apodization": (chain.BEAMS, chain.ZONES, chain.CHANNELS),
            "bandpass": (chain.BEAMS, chain.BANDPASS_TAPS // 2),
            "cosine": (chain.BEAMS, chain.TRIG_ENTRIES),
            "sine": (chain.BEAMS, chain.TRIG_ENTRIES),
            "lowpass": (chain.BEAMS, chain.LOWPASS_TAPS),
        }
        for name, shape in shapes.items():
            if getattr(self, name).shape != shape:
                raise ValueError(f"table {name} has shape {getattr(self, name).shape}, expected {shape}")


@dataclass
class FrameInput:
    samples: np.ndarray                     # [transmit][channel][i], i = 0 .. N + D - 1
    restart: bool = False                   # scan enable or unfreeze before this frame
    registers: dict = field(default_factory=dict)
    blank: list = field(default_factory=list)   # (transmit, converter, first sample)
    dropped: int = 0
    error_flags: int = 0                    # line-timing flags the model cannot see (bits 0 and 3)
    frame_number: int = None
    tables: object = None                   # a reloaded probe's tables, else the case's own
    acquired: bool = True                   # False: line syncs without a frame sync, all extra
    ignored: bool = False                   # line syncs ignored without a flag, as while frozen
    early_lines: list = field(default_factory=list)  # transmits followed by an early line sync
    extra_lines: int = 0                    # line syncs after the last transmit, no frame sync
    lost: bool = False                      # taken by the sequencer, then lost to a reset
    store_reset: bool = False               # the frame store was reset before this frame


@dataclass
class FrameResult:
    index: int
    received: int
    completed: bool
    first: bool
    registers: Registers
    stages: dict
    clamp: np.ndarray
    average: np.ndarray
    average_words: np.ndarray
    iq_words: np.ndarray
    blanked: int
    error_flags: int
    header: list = None
    packet: np.ndarray = None
    acquired: bool = True
    lost: bool = False
    store_reset: bool = False


def line_offsets(tables, registers):
    """Delay interpolation."""
    return chain.delay_offsets(tables.delay, registers.lag, registers.samples_per_line)


def apply_blanking(samples, blank):
    samples = np.array(samples, dtype=np.int64)
    mask = 0
    for transmit, converter, first_sample in blank:
        if transmit < samples.shape[0]:
            samples[transmit, 8 * converter:8 * converter + 8, first_sample:] = 0
            # only a blank among the line's N + D input samples flags the frame
            if first_sample < samples.shape[2]:
                mask |= 1 << converter
    return samples, mask


def run_lines(samples, tables, registers, offsets=None):
    n = registers.samples_per_line
    transmits = samples.shape[0]
    if samples.shape[1:] != (chain.CHANNELS, n + registers.lag):
        raise ValueError(f"samples shape {samples.shape[1:]}, expected {(chain.CHANNELS, n + registers.lag)}")
    if offsets is None:
        offsets, clamp = line_offsets(tables, registers)
    else:
        offsets, clamp = offsets

    beam = np.empty((transmits, chain.BEAMS, n), dtype=np.int64)
    for transmit in range(transmits):
        beam[transmit] = chain.beam_sum(samples[transmit], offsets, tables.apodization)

    # per-beam tables broadcast over the transmits, then lines l = 4t + b
    bp = chain.bandpass(beam, tables.bandpass)
    mi, mq = chain.demodulate(bp, tables.cosine, tables.sine)
    in_phase = chain.lowpass_decimate(mi, tables.lowpass, registers.decim_phase)
    quadrature = chain.lowpass_decimate(mq, tables.lowpass, registers.decim_phase)
    env = chain.envelope(in_phase, quadrature)
    log_value = chain.log_compress(env)
    pix = chain.pixel_map(log_value, registers.log_offset, registers.log_scale)

    stages = dict(beam=beam, bp=bp, mi=mi, mq=mq, i=in_phase, q=quadrature, env=env, log=log_value, pix=pix)
    lines = {name: value.reshape((transmits * chain.BEAMS,) + value.shape[2:]) for name, value in stages.items()}
    return lines, clamp


def header_words(frame_number, dropped, blanked, error_flags, registers, first):
    """Bridge packets."""
    geometry = (registers.transmits_per_frame & 0x7F) << 13 | (registers.samples_per_line & 0x1FFF)
    averaging = chain.effective_weight(registers.avg_weight) | int(first) << 8
    return [frame_number & 0xFFFFFFFF, dropped & 0xFFFFFFFF, blanked & 0xF, error_flags & 0xFFFFFFFF,
            geometry, averaging, 0]


def frame_packet(header, average_words):
    """Bridge packets."""
    length = HEADER_WORDS + average_words.size
    start = IMAGE_SYNC << 24 | FRAME_PACKET << 20 | length
    return np.concatenate([np.array([start] + list(header), dtype=np.int64),
                           average_words.reshape(-1)])


def run_acquisition(frames, tables, registers):
    """Frame averaging."""
    tables.check()
    registers.check()
    n = registers.samples_per_line
    lines_per_frame = chain.BEAMS * registers.transmits_per_frame
    offsets = {id(tables): line_offsets(tables, registers)}

    average = np.zeros((lines_per_frame, n // 4), dtype=np.int64)
    first = True
    completed_count = 0
    cut_before = False
    after_lost = False
    pending_flags = 0
    results = []

    for index, frame in enumerate(frames):
        frame_tables = frame.tables if frame.tables is not None else tables
        if id(frame_tables) not in offsets:
            frame_tables.check()
            offsets[id(frame_tables)] = line_offsets(frame_tables, registers)
        frame_registers = replace(registers, **frame.registers)
        if frame.store_reset:
            first = True
            completed_count = 0
        if frame.restart:
            first = True
        received = frame.samples.shape[0]
        if received > registers.transmits_per_frame:
            raise ValueError("more transmits than TRANSMITS_PER_FRAME")
        completed = received == registers.transmits_per_frame

        samples, blanked = apply_blanking(frame.samples, frame.blank)
        stages, clamp = run_lines(samples, frame_tables, frame_registers, offsets[id(frame_tables)])

        # Line syncs without a frame sync after a whole frame are extra lines:
        # nothing is acquired, and the next frame carries the flag. Syncs
        # while frozen are ignored without a flag.
        if not frame.acquired:
            if not frame.ignored:
                pending_flags |= EXTRA_LINE_FLAG
            results.append(FrameResult(
                index=index, received=received, completed=False, first=first,
                registers=frame_registers, stages=stages, clamp=clamp,
                average=average[:0].copy(), average_words=np.zeros(0, dtype=np.int64),
                iq_words=chain.pack_iq(stages["i"], stages["q"]), blanked=blanked, error_flags=0,
                acquired=False))
            continue
        if after_lost and not (frame.restart or frame.store_reset):
            raise ValueError("the frame after a lost frame must be a first frame")

        # a frame sync that cut the previous frame short starts this one, unless scanning restarted
        flags = frame.error_flags | pending_flags
        pending_flags = EXTRA_LINE_FLAG if frame.extra_lines else 0
        if frame.early_lines:
            flags |= EARLY_LINE_FLAG
        if cut_before and not frame.restart:
            flags |= CUT_PREVIOUS_FLAG
        if clamp.any():
            flags |= DELAY_CLAMP_FLAG
        cut_before = not completed and not frame.lost
        after_lost = frame.lost

        rows = slice(0, chain.BEAMS * received)
        updated = chain.average(average[rows], stages["pix"], frame_registers.avg_weight, first)
        if not frame.lost:
            average[rows] = updated
        result = FrameResult(
            index=index, received=received, completed=completed and not frame.lost, first=first,
            registers=frame_registers, stages=stages, clamp=clamp,
            average=updated.copy(), average_words=chain.pack_pixels(updated),
            iq_words=chain.pack_iq(stages["i"], stages["q"]), blanked=blanked, error_flags=flags,
            lost=frame.lost, store_reset=frame.store_reset)

        if result.completed:
            completed_count += 1
            number = completed_count if frame.frame_number is None else frame.frame_number
            result.header = header_words(number, frame.dropped, blanked, flags, frame_registers, first)
            result.packet = frame_packet(result.header, result.average_words)
            first = False
        results.append(result)
    return results


def last_complete_iq(results):
    for result in reversed(results):
        if result.completed:
            return result
        if result.store_reset:
            return None
    return None


def iq_readback(result, first_point, count):
    """Bridge packets."""
    n = result.registers.samples_per_line
    points = np.arange(first_point, first_point + count)
    line, point = points >> 10, points & 1023
    if (point >= n // 4).any() or (line >= result.stages["i"].shape[0]).any():
        raise ValueError("readback outside the captured frame")
    return chain.iq_bridge_words(result.stages["i"][line, point], result.stages["q"][line, point])
