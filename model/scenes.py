"""Synthetic RAW10 scenes"""

import numpy as np

TILE_SIZE = 32
WINDOW_SIZE = 40
BLACK_LEVEL = 64
WHITE_LEVEL = 1023

# Keep room around the tile grid for global shifts and window margins
MARGIN = 48

# RGGB channel gains on scene luminance
CHANNEL_GAINS = np.array([[0.55, 1.0], [1.0, 0.45]])

MASK64 = (1 << 64) - 1


def hash_uniform(seed, shape):
    """Uniform values in [0, 1) from a splitmix64 hash of each position.

    The hash keeps the streams identical on every numpy version, which the
    generated case files rely on.
    """
    count = int(np.prod(shape))
    state = np.arange(count, dtype=np.uint64)
    state += np.uint64((seed * 0x9E3779B97F4A7C15) & MASK64)
    state ^= state >> np.uint64(30)
    state *= np.uint64(0xBF58476D1CE4E5B9)
    state ^= state >> np.uint64(27)
    state *= np.uint64(0x94D049BB133111EB)
    state ^= state >> np.uint64(31)
    return ((state >> np.uint64(11)).astype(np.float64) / float(1 << 53)).reshape(shape)


def hash_normal(seed, shape):
    """Approximately standard normal values (sum of four uniforms)."""
    total = np.zeros(shape)
    for k in range(4):
        total += hash_uniform(seed * 4 + k + 1, shape)
    return (total - 2.0) * np.sqrt(3.0)


def value_noise(seed, shape, cell):
    """Smooth random field in [0, 1): a random grid interpolated bilinearly."""
    height, width = shape
    grid = hash_uniform(seed, (height // cell + 2, width // cell + 2))
    y = np.arange(height) / cell
    x = np.arange(width) / cell
    y0 = np.floor(y).astype(int)
    x0 = np.floor(x).astype(int)
    fy = (y - y0)[:, None]
    fx = (x - x0)[None, :]
    top = grid[y0][:, x0] * (1 - fx) + grid[y0][:, x0 + 1] * fx
    bottom = grid[y0 + 1][:, x0] * (1 - fx) + grid[y0 + 1][:, x0 + 1] * fx
    return top * (1 - fy) + bottom * fy


def bayer(luminance):
    """Sample scene luminance through the RGGB mosaic, above the black level."""
    height, width = luminance.shape
    gains = np.tile(CHANNEL_GAINS, (height // 2 + 1, width // 2 + 1))[:height, :width]
    return BLACK_LEVEL + luminance * gains


class Scene:
    """A mosaic scene of tiles_x by tiles_y output tiles, with texture, flat and saturated areas.

    Luminance can exceed the white level, so saturated areas stay at 1023 after
    noise, as on a sensor.
    """

    def __init__(self, seed, tiles_x=8, tiles_y=4, flat_tiles=(), saturated_tiles=()):
        self.seed = seed
        self.tiles_x = tiles_x
        self.tiles_y = tiles_y
        height = tiles_y * TILE_SIZE + 2 * MARGIN
        width = tiles_x * TILE_SIZE + 2 * MARGIN

        # Shading, structure and fine texture
        shading = 150 + 350 * value_noise(seed * 16 + 1, (height, width), 48)
        structure = 220 * (value_noise(seed * 16 + 2, (height, width), 9) - 0.5)
        texture = 120 * (value_noise(seed * 16 + 3, (height, width), 3) - 0.5)
        luminance = shading + structure + texture

        # Add a few sharp-edged objects
        for k in range(6):
            corner = hash_uniform(seed * 16 + 4 + k, (4,))
            top = int(corner[0] * (height - 30))
            left = int(corner[1] * (width - 30))
            size = 8 + int(corner[2] * 20)
            luminance[top:top + size, left:left + size] += 300 * (corner[3] - 0.5)

        # Flatten and saturate the chosen tiles with some spill around them
        for tx, ty in flat_tiles:
            top, left = self.tile_origin(tx, ty)
            luminance[top - 6:top + TILE_SIZE + 6, left - 6:left + TILE_SIZE + 6] = 320.0
        for tx, ty in saturated_tiles:
            top, left = self.tile_origin(tx, ty)
            luminance[top - 8:top + TILE_SIZE + 8, left - 8:left + TILE_SIZE + 8] = 2400.0

        self.luminance = np.clip(luminance, 0, None)

    @staticmethod
    def tile_origin(tx, ty):
        return MARGIN + TILE_SIZE * ty, MARGIN + TILE_SIZE * tx


class MovingPattern:
    """A striped square that moves by its own velocity, in raw samples a frame."""

    def __init__(self, top, left, size, velocity, level=700.0):
        self.top = top
        self.left = left
        self.size = size
        self.velocity = velocity
        self.level = level

    def paint(self, luminance, frame_index):
        top = self.top + self.velocity[0] * frame_index
        left = self.left + self.velocity[1] * frame_index
        rows = np.arange(self.size)[:, None]
        stripes = np.where(((rows // 3) % 2) == 0, self.level, self.level * 0.4)
        luminance[top:top + self.size, left:left + self.size] = np.broadcast_to(
            stripes, (self.size, self.size))


class Burst:
    """Frames of a scene, each shifted by an even raw displacement, with noise.

    Frame k shows the scene content moved by shifts[k] = (down, right) raw
    samples, plus the moving patterns and signal-dependent noise scaled by
    noise_scale[k].
    """

    def __init__(self, scene, shifts, noise_scale=None, patterns=(), seed=1):
        if any(down % 2 or right % 2 for down, right in shifts):
            raise ValueError("global shifts must be even to keep the Bayer phase")
        self.scene = scene
        self.shifts = list(shifts)
        self.noise_scale = list(noise_scale) if noise_scale is not None else [1.0] * len(shifts)
        self.patterns = list(patterns)
        self.seed = seed
        self._frames = {}

    def frame(self, k):
        if k not in self._frames:
            down, right = self.shifts[k]
            luminance = np.roll(self.scene.luminance, (down, right), axis=(0, 1))
            for pattern in self.patterns:
                pattern.paint(luminance, k)
            signal = bayer(luminance)

            # Add shot and read noise, then clip to RAW10
            sigma = np.sqrt(4.0 + 0.08 * np.minimum(signal, WHITE_LEVEL)) * self.noise_scale[k]
            noisy = signal + sigma * hash_normal(self.seed * 1000 + k, signal.shape)
            self._frames[k] = np.clip(np.rint(noisy), 0, WHITE_LEVEL).astype(np.int64)
        return self._frames[k]

    def window(self, k, tx, ty, dx=0, dy=0):
        """The 40x40 window of tile (tx, ty) in frame k with true displacement (dx, dy).

        The fetcher is assumed to have compensated the global shift, so the
        window is placed 2 (dy, dx) raw samples against the content, and the
        aligned tile at (dx, dy) is frame 0's tile content.
        """
        if not (-2 <= dx <= 2 and -2 <= dy <= 2):
            raise ValueError("the true displacement must lie in -2 to 2")
        down, right = self.shifts[k]
        top, left = self.scene.tile_origin(tx, ty)
        top += down - 2 * dy - 4
        left += right - 2 * dx - 4
        return self.frame(k)[top:top + WINDOW_SIZE, left:left + WINDOW_SIZE].copy()


def unrelated_window(seed, level=500.0, contrast=400.0):
    """A window of strong texture unrelated to any scene, for a rejected frame."""
    field = value_noise(seed, (WINDOW_SIZE, WINDOW_SIZE), 2)
    checker = ((np.arange(WINDOW_SIZE)[:, None] // 4 + np.arange(WINDOW_SIZE)[None, :] // 4) % 2)
    luminance = level + contrast * (field - 0.5) + 0.5 * contrast * (checker - 0.5)
    signal = bayer(np.clip(luminance, 0, None))
    return np.clip(np.rint(signal), 0, WHITE_LEVEL).astype(np.int64)
