"""Bit-exact reference model of Moleson-SWB at strobe level."""

from dataclasses import dataclass, field

WINDOW = 512
PARTITIONS = 4
CHANNELS = 8
FRAME_PIXELS = 1024
FRAME_WORDS = 512

# top registers
CTRL = 0x001
PUSH_COUNT = 0x003
TRACK_COUNT = 0x004
TRACK_START = 0x005
TRACK_INTERVAL = 0x006
ACQ_DELAY = 0x007
ANGLE_COUNT = 0x008
DEMOD_SHIFT = 0x009
PUSH_START = 0x010
PUSH_LENGTH = 0x018
PUSH_FOCUS = 0x020

TOP_RESET = {ACQ_DELAY: 1, ANGLE_COUNT: 1}

# partition registers
LINES = 0x001
A0 = 0x002
A_STEP = 0x003
G_STEP = 0x004
TX0 = 0x008
TX_PIXEL = 0x00C
TX_LINE = 0x010
R0 = 0x020
E0 = 0x028
G0 = 0x030
WEIGHT = 0x038

# strobe-level stand-in for the cycle timing of a half's release
FREE_DELAY = 280
FREE_MARGIN = 120


class TimingDependent(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def top_field(regs, address, bits):
    return unsigned(regs.get(address, TOP_RESET.get(address, 0)), bits)


# rf stimulus

def rf_word(seed, strobe, channel):
    x = (seed + strobe * 0x9E3779B1 + channel * 0x85EBCA77) & 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x ^= x >> 16
    return x


def rf_sample(seed, strobe, channel):
    return signed(rf_word(seed, max(strobe, 0), channel) >> 18, 14)


# scheduler

@dataclass
class Settings:
    push_count: int
    track_count: int
    track_start: int
    track_interval: int
    acq_delay: int
    angle_count: int
    demod_shift: int
    push_start: list
    push_length: list
    push_focus: list


def settings(top):
    angle_count = top_field(top, ANGLE_COUNT, 3)
    return Settings(
        push_count=min(top_field(top, PUSH_COUNT, 4), 8),
        track_count=top_field(top, TRACK_COUNT, 16),
        track_start=top_field(top, TRACK_START, 20),
        track_interval=top_field(top, TRACK_INTERVAL, 20),
        acq_delay=max(top_field(top, ACQ_DELAY, 12), 1),
        angle_count=min(max(angle_count, 1), 4),
        demod_shift=top_field(top, DEMOD_SHIFT, 4),
        push_start=[top_field(top, PUSH_START + p, 20) for p in range(8)],
        push_length=[max(top_field(top, PUSH_LENGTH + p, 20), 1) for p in range(8)],
        push_focus=[top_field(top, PUSH_FOCUS + p, 4) for p in range(8)],
    )


@dataclass
class Push:
    index: int
    strobe: int
    focus: int
    end: int


@dataclass
class Shot:
    number: int
    strobe: int
    angle: int
    decided: int = -1
    recorded: bool = False
    reason: str = ""


@dataclass
class Frame:
    shot: int
    angle: int
    first: int
    last: int


@dataclass
class Schedule:
    pushes: list = field(default_factory=list)
    shots: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    shot_drop: int = 0
    last_strobe: int = 0


def schedule(top, free_delay=FREE_DELAY, margin=FREE_MARGIN):
    """Run the scheduler strobe by strobe until every push and shot is settled.

    A half counts as busy from the deciding strobe of its window until
    free_delay strobes after the window's last strobe. A decision that the
    half count can change and that lies within margin strobes of a release
    raises TimingDependent, because the hardware outcome then rests on
    cycle timing.
    """
    run = settings(top)
    result = Schedule()
    push = 0
    shot = 0
    pending = None
    recording_last = -1
    releases = []
    strobe = 0

    while push < run.push_count or shot < run.track_count or pending is not None:
        pushed = False
        if push < run.push_count and strobe >= run.push_start[push]:
            end = strobe + run.push_length[push]
            result.pushes.append(Push(push, strobe, run.push_focus[push], end))
            push += 1
            pushed = True

        due = run.track_start + shot * run.track_interval
        if push == run.push_count and not pushed and shot < run.track_count and strobe >= due:
            if pending is not None:
                pending.reason = "not decided before the next shot"
                result.shot_drop += 1
            pending = Shot(shot, strobe, shot % run.angle_count)
            result.shots.append(pending)
            shot += 1

        if pending is not None and strobe == pending.strobe + run.acq_delay - 1:
            pending.decided = strobe

            # the deciding strobe may be the last strobe of the window before
            recording = strobe < recording_last
            if recording:
                pending.reason = "window recording"
                result.shot_drop += 1
            else:
                for release in releases:
                    if abs(strobe - release) <= margin:
                        raise TimingDependent(
                            f"shot {pending.number} decided on strobe {strobe}, "
                            f"a half is released near strobe {release}")
                busy = sum(1 for release in releases if release > strobe)
                if busy >= 2:
                    pending.reason = "both halves in use"
                    result.shot_drop += 1
                else:
                    pending.recorded = True
                    recording_last = strobe + WINDOW
                    releases.append(recording_last + free_delay)
                    result.frames.append(
                        Frame(pending.number, pending.angle, strobe + 1, strobe + WINDOW))
            pending = None

        strobe += 1

    result.last_strobe = strobe - 1
    if result.frames:
        result.last_strobe = max(result.last_strobe, result.frames[-1].last)
    return result


# delay generation

def fit(radius, error, step):
    if error < 0:
        for m in range(1, 9):
            candidate_error = signed(error + 2 * step * m * radius + step * step * m * m, 24)
            if candidate_error >= 0:
                return unsigned(radius + step * m, 14), candidate_error
        return unsigned(radius + 8 * step, 14), candidate_error
    for m in range(-8, 1):
        candidate = radius + step * m
        if candidate < 0:
            continue
        candidate_error = signed(error + 2 * step * m * radius + step * step * m * m, 24)
        if candidate_error >= 0:
            return candidate, candidate_error
    raise AssertionError("m = 0 always qualifies")


def up(radius, error):
    if error >= 0:
        return radius, error
    for m in range(1, 9):
        candidate_error = signed(error + 2 * m * radius + m * m, 24)
        if candidate_error >= 0:
            return unsigned(radius + m, 14), candidate_error
    return unsigned(radius + 8, 14), candidate_error


def line_count(part):
    return (8, 16, 32, 32)[unsigned(part.get(LINES, 0), 2)]


def receive_delays(part, beyond=False):
    """R of every channel at every pixel, indexed [line][pixel][channel]. With beyond, each line
    also holds pixel N, which the delay tracker reaches after the line's last pixel but which is
    never issued."""
    lines = line_count(part)
    pixels = FRAME_PIXELS // lines + int(beyond)
    a_first = signed(part.get(A0, 0), 20)
    a_step = unsigned(part.get(A_STEP, 0), 8)
    g_step = signed(part.get(G_STEP, 0), 24)
    delays = [[[0] * CHANNELS for _ in range(pixels)] for _ in range(lines)]

    for channel in range(CHANNELS):
        radius_line = unsigned(part.get(R0 + channel, 0), 14)
        error_line = signed(part.get(E0 + channel, 0), 24)
        increment = signed(part.get(G0 + channel, 0), 24)
        radius_line, error_line = fit(*fit(radius_line, error_line, 8), 1)

        for line in range(lines):
            if line:
                error_line = signed(error_line - increment, 24)
                increment = signed(increment + g_step, 24)
                radius_line, error_line = fit(*fit(radius_line, error_line, 8), 1)

            radius, error = radius_line, error_line
            growth = a_first
            delays[line][0][channel] = radius
            for pixel in range(1, pixels):
                radius, error = up(radius, signed(error - growth, 24))
                growth = signed(growth + a_step, 20)
                delays[line][pixel][channel] = radius
    return delays


def transmit_delays(part, angle, beyond=False):
    """T >>> 4 at every pixel for one angle, indexed [line][pixel], with pixel N as above."""
    lines = line_count(part)
    pixels = FRAME_PIXELS // lines + int(beyond)
    line_start = signed(part.get(TX0 + angle, 0), 20)
    pixel_step = unsigned(part.get(TX_PIXEL + angle, 0), 12)
    line_step = signed(part.get(TX_LINE + angle, 0), 16)
    delays = []

    for line in range(lines):
        if line:
            line_start = signed(line_start + line_step, 20)
        accumulator = line_start
        row = []
        for pixel in range(pixels):
            if pixel:
                accumulator = signed(accumulator + pixel_step, 20)
            row.append(accumulator >> 4)
        delays.append(row)
    return delays


# partition datapath

def first_word(tau):
    """First word of the window that a delay tau needs, 128 beyond sample 511."""
    index = tau >> 4
    return 0 if index < 0 else min(index, WINDOW) >> 2


def muted_from(receive, transmit):
    """First muted pixel of every channel in every line, indexed [line][channel], None where the
    channel is not muted in that line."""
    result = []
    for line, rows in enumerate(receive):
        first = [None] * CHANNELS
        previous = None
        for pixel, radii in enumerate(rows):
            words = [first_word(signed(transmit[line][pixel] + radius, 17)) for radius in radii]
            if previous is not None:
                for channel in range(CHANNELS):
                    if first[channel] is None and words[channel] < previous[channel]:
                        first[channel] = pixel
            previous = words
        result.append(first)
    return result


def hold_bits(muted):
    """DELAY_HOLD bits that one frame sets."""
    bits = 0
    for first in muted:
        for channel, pixel in enumerate(first):
            if pixel is not None:
                bits |= 1 << channel
    return bits


def partial_sums(part, window, receive, transmit, muted=None):
    """ps_data of every pixel of a frame in issue order.

    window holds the 512 recorded samples of each of the eight channels.
    """
    if muted is None:
        muted = muted_from(receive, transmit)
    weights = [unsigned(part.get(WEIGHT + channel, 0), 8) for channel in range(CHANNELS)]
    sums = []
    for line, rows in enumerate(receive):
        for pixel, radii in enumerate(rows):
            total = 0
            for channel in range(CHANNELS):
                first = muted[line][channel]
                if first is not None and pixel >= first:
                    continue
                tau = signed(transmit[line][pixel] + radii[channel], 17)
                index = tau >> 4
                fraction = tau & 15
                samples = window[channel]
                early = samples[index] if 0 <= index < WINDOW else 0
                late = samples[index + 1] if 0 <= index + 1 < WINDOW else 0
                v = signed(early * (16 - fraction) + late * fraction, 19)
                total += signed((v * weights[channel]) >> 6, 20)
            sums.append(signed(total, 24))
    return sums


# combination and demodulation

def round_saturate(value, shift):
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    return max(-32768, min(32767, value))


def demodulate_line(values, shift):
    mixed_i = []
    mixed_q = []
    for pixel, value in enumerate(values):
        phase = pixel & 3
        mixed_i.append((value, 0, -value, 0)[phase])
        mixed_q.append((0, -value, 0, value)[phase])

    taps = (1, 4, 6, 4, 1)
    result = []
    for pixel in range(len(values)):
        y_i = 0
        y_q = 0
        for delay, tap in enumerate(taps):
            if pixel - delay >= 0:
                y_i += tap * mixed_i[pixel - delay]
                y_q += tap * mixed_q[pixel - delay]
        result.append((round_saturate(signed(y_i, 30), shift),
                       round_saturate(signed(y_q, 30), shift)))
    return result


def pack(pixels):
    words = []
    for index in range(FRAME_WORDS):
        first_i, first_q = pixels[2 * index]
        second_i, second_q = pixels[2 * index + 1]
        words.append(unsigned(first_i, 16)
                     | unsigned(first_q, 16) << 16
                     | unsigned(second_i, 16) << 32
                     | unsigned(second_q, 16) << 48)
    return words


# whole frame

class Beamformer:
    """Frame computation for one register setting; delays are computed once."""

    def __init__(self, top, parts):
        self.parts = parts
        self.shift = settings(top).demod_shift
        self.lines = line_count(parts[0])
        self.receive = [receive_delays(part) for part in parts]
        self.transmit = {}
        self.muted = {}

    def transmit_for(self, partition, angle):
        key = (partition, angle)
        if key not in self.transmit:
            self.transmit[key] = transmit_delays(self.parts[partition], angle)
        return self.transmit[key]

    def muted_for(self, partition, angle):
        key = (partition, angle)
        if key not in self.muted:
            self.muted[key] = muted_from(self.receive[partition], self.transmit_for(partition, angle))
        return self.muted[key]

    def holds(self, angle):
        """DELAY_HOLD bits that a frame of this angle sets in each partition."""
        return [hold_bits(self.muted_for(partition, angle)) for partition in range(len(self.parts))]

    def combined(self, seed, first, angle):
        total = [0] * FRAME_PIXELS
        markers = []
        for partition, part in enumerate(self.parts):
            window = [[rf_sample(seed, first + sample, CHANNELS * partition + channel)
                       for sample in range(WINDOW)] for channel in range(CHANNELS)]
            sums = partial_sums(part, window, self.receive[partition],
                                self.transmit_for(partition, angle), self.muted_for(partition, angle))
            for pixel, value in enumerate(sums):
                total[pixel] += value
            markers.append(line_count(part))
        if len(set(markers)) != 1:
            raise ValueError("partitions differ in LINES, markers would disagree")
        return [signed(value, 26) for value in total]

    def frame(self, seed, first, angle):
        combined = self.combined(seed, first, angle)
        pixels_per_line = FRAME_PIXELS // self.lines
        pixels = []
        for line in range(self.lines):
            start = line * pixels_per_line
            pixels += demodulate_line(combined[start:start + pixels_per_line], self.shift)
        return pack(pixels)


# iq buffers

@dataclass
class Timing:
    first_pixel: int
    complete: int
    cycles_per_strobe: float
    latency: int


# bounds of the cycle timing in strobes after a window's last strobe
MOST_DROPS = Timing(first_pixel=0, complete=FREE_DELAY, cycles_per_strobe=5.0, latency=20)
FEWEST_DROPS = Timing(first_pixel=60, complete=170, cycles_per_strobe=6.0, latency=0)


def iq_buffer_outcome(frames, readout_mode, hold, timing):
    """Shots whose frames arrive at the read-out under one timing assumption."""
    queue = sorted((frame.last + timing.first_pixel, frame.last + timing.complete, frame.shot)
                   for frame in frames)
    horizon = (queue[-1][1] if queue else 0) + 20000
    rate = timing.cycles_per_strobe / (3 if readout_mode == 2 else 1)
    buffers = []
    arrived = []
    progress = 0.0
    strobe = 0

    while strobe < horizon and (queue or buffers):
        while queue and queue[0][0] <= strobe:
            _, complete, shot = queue.pop(0)
            if len(buffers) < 2:
                buffers.append((shot, complete + timing.latency))

        held = readout_mode == 1 and hold[0] <= strobe < hold[1]
        if not held and buffers and buffers[0][1] <= strobe:
            progress += rate
            if progress >= FRAME_WORDS:
                arrived.append(buffers.pop(0)[0])
                progress = 0.0
        strobe += 1
    return arrived


def iq_buffer_drops(frames, readout_mode, hold=(0, 0)):
    """Frames dropped at the IQ buffers, and the shots whose frames arrive.

    The count is None when the two timing bounds disagree.
    """
    most = iq_buffer_outcome(frames, readout_mode, hold, MOST_DROPS)
    fewest = iq_buffer_outcome(frames, readout_mode, hold, FEWEST_DROPS)
    if most != fewest:
        return None, most, fewest
    return len(frames) - len(most), most, fewest


# complete run

@dataclass
class Result:
    schedule: Schedule
    frames: list
    words: list
    receive: list
    holds: list
    beamformer: Beamformer


def run(top, parts, seed, free_delay=FREE_DELAY):
    plan = schedule(top, free_delay)
    beamformer = Beamformer(top, parts)
    words = [beamformer.frame(seed, frame.first, frame.angle) for frame in plan.frames]
    holds = [beamformer.holds(frame.angle) for frame in plan.frames]
    return Result(plan, plan.frames, words, beamformer.receive, holds, beamformer)
