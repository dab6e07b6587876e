"""Synthetic downlink bursts at two samples per chip, quantized to 4-bit I and Q."""

from dataclasses import dataclass, field

import numpy as np

from codes import FRAME_CHIPS, PSC, SLOT_CHIPS, primary_code_number, scrambling_code, ssc

FRAME_SAMPLES = 2 * FRAME_CHIPS


@dataclass
class Path:
    delay: int  # half chips after the cell's frame start
    gain: complex


@dataclass
class Cell:
    """One base station: group g, code k of the group and its frame timing in the burst.

    Amplitudes are per I or Q component in sample LSBs before the path gain.
    ``frame_start`` is the burst sample at which chip 0 of the frame arrives on
    a path of delay 0.
    """

    group: int
    code: int
    frame_start: int
    paths: list = field(default_factory=lambda: [Path(0, 1.0)])
    primary_sync: float = 0.4
    secondary_sync: float = 0.4
    pilot: float = 0.6
    data: float = 0.0

    @property
    def code_number(self):
        return primary_code_number(self.group, self.code)

    def timing(self, path=0):
        """Burst sample of frame chip 0 on one path."""
        return (self.frame_start + self.paths[path].delay) % FRAME_SAMPLES


def frame_chips(cell, table, random):
    """Complex chips of one frame: sync channels, pilot and optional data-like traffic."""
    chips = np.zeros(FRAME_CHIPS, dtype=np.complex128)

    for slot in range(15):
        begin = slot * SLOT_CHIPS
        sync = cell.primary_sync * PSC + cell.secondary_sync * ssc(int(table[cell.group, slot]))
        chips[begin:begin + 256] += (1 + 1j) * sync

    # pilot symbol 1 + j, channelization code of all ones
    real, imaginary = scrambling_code(cell.code_number)
    scrambling = real.astype(np.float64) + 1j * imaginary.astype(np.float64)
    chips += cell.pilot * (1 + 1j) * scrambling

    # data-like traffic on the same scrambling code
    if cell.data:
        symbols = (1 - 2 * (random.random(FRAME_CHIPS) < 0.5)) + 1j * (1 - 2 * (random.random(FRAME_CHIPS) < 0.5))
        chips += cell.data * symbols * scrambling
    return chips


def frame_samples(chips):
    """Two samples per chip with a triangular pulse, so the on-time sample is the unique peak."""
    samples = np.empty(FRAME_SAMPLES, dtype=np.complex128)
    samples[0::2] = chips
    samples[1::2] = 0.5 * (chips + np.roll(chips, -1))
    return samples


def gaussian(random, count, sigma):
    """Complex Gaussian noise by the Box-Muller method from uniform doubles."""
    radius = sigma * np.sqrt(-2.0 * np.log(1.0 - random.random(count)))
    angle = 2.0 * np.pi * random.random(count)
    return radius * np.cos(angle) + 1j * radius * np.sin(angle)


def quantize(signal):
    in_phase = np.clip(np.floor(signal.real + 0.5), -8, 7).astype(np.int32)
    quadrature = np.clip(np.floor(signal.imag + 0.5), -8, 7).astype(np.int32)
    return in_phase, quadrature


def burst(cells, table, count, sigma, seed):
    """Received burst of ``count`` samples from the given cells plus noise."""
    random = np.random.Generator(np.random.PCG64(seed))
    signal = np.zeros(count, dtype=np.complex128)
    index = np.arange(count)
    for cell in cells:
        samples = frame_samples(frame_chips(cell, table, random))
        for path in cell.paths:
            arrival = cell.frame_start + path.delay
            signal += path.gain * samples[(index - arrival) % FRAME_SAMPLES]
    if sigma:
        signal += gaussian(random, count, sigma)
    return quantize(signal)


def phase_gain(magnitude, degrees):
    return magnitude * np.exp(1j * np.deg2rad(degrees))
