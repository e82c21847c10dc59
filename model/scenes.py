import math
import random

import numpy as np

from placer_dhr_model import bit_reverse

PITCH = 3.45e-6                      # sensor pixel pitch in m
WAVELENGTH = 532e-9
DEPTH_UNIT = 1.28e-6                 # propagation of one depth code in m
BAND = 31                            # object band, true bins -31 to 30

COLUMN_OFFSET = 1
ROW_OFFSET = 1


def round_half_up(values):
    """floor(x + 0.5), refusing values so near a tie that the platform's last bit could decide."""
    shifted = np.asarray(values, dtype=float) + 0.5
    if np.abs(shifted - np.rint(shifted)).min() < 1e-9:
        raise ValueError("value within 1e-9 of a rounding tie")
    return np.floor(shifted).astype(np.int64)


def true_frequencies():
    """True frequency bins (fx, fy) of spectrum samples n = col * 64 + jy.

    The reference wave arrives at bin (c + 32, r + 32) for SIDEBAND offsets c
    and r, so after the carrier the object term has its zero frequency at
    shifted bin 32, and shifted bin k is true bin k - 32.
    """
    column = np.repeat(np.arange(64), 64)
    row = np.tile(np.arange(64), 64)
    reverse = np.array([bit_reverse(j, 6) for j in range(64)])
    return reverse[column] - 32, reverse[row] - 32


def kz_lag(fx, fy):
    """Phase lag per depth code in turns, as float, for frequency bins."""
    scale = 1.0 / (128 * PITCH)
    radial = (np.asarray(fx) * scale) ** 2 + (np.asarray(fy) * scale) ** 2
    lag = (1.0 - np.sqrt(1.0 - WAVELENGTH ** 2 * radial)) / WAVELENGTH
    return lag * DEPTH_UNIT


def kz_table():
    """Wavenumber codes in stored order.

    A code is the phase lag of its bin behind the axial wave over one depth
    code, in units of 2^-24 turn, so the engine's index ((kz * d) >> 16) mod
    256 back-propagates the sensor field by d codes (d * 1.28 um). The largest
    code, about 60,000 at the window corners, gives about 230 waves of defocus
    there over the whole depth range (84 mm), and one depth of focus (about
    380 um) is some 300 codes.
    """
    fx, fy = true_frequencies()
    codes = round_half_up(kz_lag(fx, fy) * 2.0 ** 24)
    if codes.max() > 0xFFFF:
        raise ValueError("wavenumber code above 16 bits")
    return codes


def phasor_table(start=0):
    """Entry i holds the phasor of step i + start, 256 steps a turn."""
    steps = [i + start for i in range(256)]
    cosine = [math.floor(16384 * math.cos(2 * math.pi * step / 256) + 0.5) for step in steps]
    sine = [math.floor(16384 * math.sin(2 * math.pi * step / 256) + 0.5) for step in steps]
    return np.array(cosine, dtype=np.int64), np.array(sine, dtype=np.int64)


def object_field(points, depth, background=0.0, band=BAND):
    """Sensor field on the 128 x 128 grid of amplitude points focused at depth.

    points: (x, y, amplitude) in sensor pixels. background: amplitude of the
    unscattered wave, which has no depth dependence. The band keeps the twin
    image and the zero order out of the kept window.
    """
    bins = np.arange(-64, 64)
    fx, fy = np.meshgrid(bins, bins)
    inside = (fx >= -band) & (fx <= band - 1) & (fy >= -band) & (fy <= band - 1)
    spectrum = np.zeros((128, 128), dtype=complex)
    for x, y, amplitude in points:
        spectrum += amplitude * np.exp(-2j * np.pi * (fx * x + fy * y) / 128)
    spectrum *= inside
    spectrum *= np.exp(-2j * np.pi * kz_lag(fx, fy) * depth)
    field = np.fft.ifft2(np.fft.ifftshift(spectrum)) * (128 * 128) / inside.sum()
    return field + background


def hologram(field, column_offset=COLUMN_OFFSET, row_offset=ROW_OFFSET):
    """|1 + O R*|^2 as 12-bit pixels, row-major, the brightest near 4000."""
    y, x = np.mgrid[0:128, 0:128]
    carrier = np.exp(2j * np.pi * ((column_offset + 32) * x + (row_offset + 32) * y) / 128)
    intensity = np.abs(1.0 + field * carrier) ** 2
    gain = math.floor(4000.0 / intensity.max())
    return np.clip(round_half_up(gain * intensity), 0, 4095).reshape(16384)


# SCENES

def scattered_points(count, seed, low=0.3, high=1.0):
    """Points on even pixels, spread over the sensor, from a fixed seed."""
    generator = random.Random(seed)
    points = []
    for _ in range(count):
        x = 16 + 2 * int(generator.random() * 48)
        y = 16 + 2 * int(generator.random() * 48)
        amplitude = low + (high - low) * generator.random()
        points.append((x, y, round(amplitude, 3)))
    return points


def point_frame(depth):
    return hologram(object_field([(64, 64, 1.0)], depth))


def field_frame(depth):
    return hologram(object_field(scattered_points(40, 11), depth))


def bright_frame(depth):
    return hologram(object_field(scattered_points(20, 23, 0.5, 1.0), depth, background=0.3))


def grating_frame(depth):
    """Points on a background and a wave tilted to the window edge, whose two
    strong bins meet in the first inverse-FFT stage and saturate it."""
    y = np.arange(128)[:, None]
    tilt = 0.5 * np.exp(-2j * np.pi * 32 * y / 128)
    return hologram(object_field(scattered_points(12, 29, 0.2, 0.4), depth, background=0.5) + tilt)


def dark_frame():
    return np.zeros(16384, dtype=np.int64)
