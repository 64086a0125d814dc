"""Dianthus-MFNR reference model"""

from dataclasses import dataclass, field

import numpy as np

WINDOW_SIZE = 40
WINDOW_BEATS = 160
TILE_SIZE = 32
BINNED_SIZE = 16
TILE_BEATS = 128
TABLE_NODES = 17
NODE_MAX = 256
SUM_BITS = 25
TOTAL_BITS = 14
DROP_CAUSES = ("length", "tag", "order", "no_tile")

DISPLACEMENTS = [(d % 5 - 2, d // 5 - 2) for d in range(25)]
NO_MOTION = 12


def rhu(value, shift):
    """Round value / 2**shift half up, for negative values too."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def table_lookup(nodes, x):
    """Evaluate a 17-node Q1.8 table at a 12-bit input (scalar or array)."""
    table = np.asarray(nodes, dtype=np.int64)
    x = np.asarray(x, dtype=np.int64)
    segment = x >> 8
    fraction = x & 0xFF
    low = table[segment]
    high = table[segment + 1]
    return low + rhu((high - low) * fraction, 8)


def default_nodes():
    return tuple(NODE_MAX - 16 * i for i in range(TABLE_NODES))


@dataclass(frozen=True)
class Config:
    noise_gain: int = 0x100
    robust_gain: int = 0x100
    ttile: tuple = field(default_factory=default_nodes)
    trob: tuple = field(default_factory=default_nodes)

    def __post_init__(self):
        for name in ("noise_gain", "robust_gain"):
            value = getattr(self, name)
            if not 0 <= value <= 0xFFFF:
                raise ValueError(f"{name} {value} is not a 16-bit value")
        for name in ("ttile", "trob"):
            nodes = tuple(getattr(self, name))
            if len(nodes) != TABLE_NODES:
                raise ValueError(f"{name} needs {TABLE_NODES} nodes")
            if any(not 0 <= node <= NODE_MAX for node in nodes):
                raise ValueError(f"{name} has a node outside 0 to 256")
            object.__setattr__(self, name, nodes)


# Events of a run
@dataclass
class Window:
    tuser: int
    beats: list


@dataclass
class Configure:
    config: Config


@dataclass
class Disable:
    pass


@dataclass
class ClockReset:
    pass


# Outputs of a run
@dataclass
class Tile:
    tuser: int
    beats: list

    @property
    def tag(self):
        return self.tuser & 0xFFFF

    @property
    def frames(self):
        return (self.tuser >> 16) & 0x1F

    @property
    def incomplete(self):
        return (self.tuser >> 21) & 1


@dataclass
class Epoch:
    pass


@dataclass
class Judgement:
    """What the model decided for one window, for reports and tests."""
    tuser: int
    length: int
    status: str
    cause: str = ""
    displacement: int = NO_MOTION
    sad_min: int = 0
    tile_weight: int = 0
    pair_weight_min: int = 0
    pair_weight_max: int = 0
    closed_before: bool = False
    closed_after: bool = False


# Window decoding
def window_raw(beats):
    """Unpack 160 beats into the 40x40 raw window."""
    raw = np.zeros((WINDOW_SIZE, WINDOW_SIZE), dtype=np.int64)
    for beat_index, beat in enumerate(beats[:WINDOW_BEATS]):
        y, q = divmod(beat_index, 4)
        for i in range(10):
            raw[y, 10 * q + i] = (beat >> (10 * i)) & 0x3FF
    return raw


def window_beats(raw):
    """Pack a 40x40 raw window into 160 beats."""
    raw = np.asarray(raw)
    if raw.shape != (WINDOW_SIZE, WINDOW_SIZE):
        raise ValueError("a window is 40x40 samples")
    if raw.min() < 0 or raw.max() > 1023:
        raise ValueError("raw samples are 10 bits")
    beats = []
    for y in range(WINDOW_SIZE):
        for q in range(4):
            beat = 0
            for i in range(10):
                beat |= int(raw[y, 10 * q + i]) << (10 * i)
            beats.append(beat)
    return beats


def window_tuser(frame, last, tag):
    return (frame & 0xF) | ((1 if last else 0) << 4) | ((tag & 0xFFFF) << 8)


# Luma and matching
def luma(raw):
    """2x2 sums of the raw window, 20x20 samples of 12 bits."""
    raw = np.asarray(raw, dtype=np.int64)
    return raw[0::2, 0::2] + raw[0::2, 1::2] + raw[1::2, 0::2] + raw[1::2, 1::2]


def sad_all(luma_reference, luma_frame):
    """SAD of the 25 displacements, indexed by d = 5 (dy + 2) + (dx + 2)."""
    sads = []
    for dx, dy in DISPLACEMENTS:
        shifted = luma_frame[2 + dy:18 + dy, 2 + dx:18 + dx]
        sads.append(int(np.abs(luma_reference - shifted).sum()))
    return sads


def best_displacement(sads):
    """Least SAD; d = 12 wins a tie it is in, else the lowest index."""
    least = min(sads)
    if sads[NO_MOTION] == least:
        return NO_MOTION
    return sads.index(least)


# Pairs and entries
def _pair_layout():
    rows = []
    columns = []
    entry_rows = []
    entry_columns = []
    for y in range(TILE_SIZE):
        for g in range(4):
            for h in range(2):
                for j in range(2):
                    rows.append(y)
                    columns.append(8 * g + 4 * h + j)
                    entry_rows.append(2 * (y // 4) + (y % 2))
                    entry_columns.append(4 * g + 2 * h + j)
    return (np.array(rows), np.array(columns), np.array(entry_rows), np.array(entry_columns))


PAIR_ROWS, PAIR_COLUMNS, ENTRY_ROWS, ENTRY_COLUMNS = _pair_layout()
FIRST_PAIR = (PAIR_ROWS % 4) < 2


def aligned_tile(raw, displacement):
    dx, dy = DISPLACEMENTS[displacement]
    raw = np.asarray(raw, dtype=np.int64)
    return raw[4 + 2 * dy:36 + 2 * dy, 4 + 2 * dx:36 + 2 * dx]


def pair_sums(tile):
    """The 512 same-colour pair sums of an aligned tile, in row order."""
    return tile[PAIR_ROWS, PAIR_COLUMNS] + tile[PAIR_ROWS, PAIR_COLUMNS + 2]


# Weights
def tile_weight(config, sad_min):
    x = min(4095, rhu(sad_min * config.noise_gain, 12))
    return int(table_lookup(config.ttile, x))


def robustness(config, difference):
    scaled = rhu(np.asarray(difference, dtype=np.int64) * config.robust_gain, 8)
    return table_lookup(config.trob, np.minimum(4095, scaled))


def pair_weight(tile_weight_value, robustness_value):
    return rhu(np.asarray(tile_weight_value, dtype=np.int64) * robustness_value, 8)


# Output packing
def tile_tuser(tag, frames, incomplete):
    return (tag & 0xFFFF) | ((frames & 0x1F) << 16) | ((1 if incomplete else 0) << 21)


def tile_beats(sums, totals):
    beats = []
    for b in range(TILE_BEATS):
        y = b // 8
        x = 2 * (b % 8)
        beat = int(sums[y, x]) | (int(totals[y, x]) << 25)
        beat |= (int(sums[y, x + 1]) | (int(totals[y, x + 1]) << 25)) << 64
        beats.append(beat)
    return beats


class OpenTile:
    def __init__(self, tag, luma_reference, pair_reference):
        self.tag = tag
        self.last_accepted = 0
        self.frames = 0
        self.luma_reference = luma_reference
        self.pair_reference = pair_reference
        self.sums = np.zeros((BINNED_SIZE, BINNED_SIZE), dtype=np.int64)
        self.totals = np.zeros((BINNED_SIZE, BINNED_SIZE), dtype=np.int64)


class DianthusModel:
    def __init__(self):
        self.outputs = []
        self.judgements = []
        self.totals = self._zero_counters()
        self._clear()

    @staticmethod
    def _zero_counters():
        counters = {cause: 0 for cause in DROP_CAUSES}
        counters.update(windows=0, accepted=0, rejected=0, tiles=0, incomplete=0)
        return counters

    def _clear(self):
        self.config = Config()
        self.enabled = False
        self.open_tile = None
        self.counters = self._zero_counters()

    def _count(self, name):
        self.counters[name] += 1
        self.totals[name] += 1

    @property
    def tiles(self):
        return [item for item in self.outputs if isinstance(item, Tile)]

    @property
    def drop_count(self):
        return min(0xFFFF, sum(self.counters[cause] for cause in DROP_CAUSES))

    # Events
    def run(self, events):
        for event in events:
            if isinstance(event, Window):
                self.window(event.tuser, event.beats)
            elif isinstance(event, Configure):
                self.configure(event.config)
            elif isinstance(event, Disable):
                self.disable()
            elif isinstance(event, ClockReset):
                self.clock_reset()
            else:
                raise TypeError(f"unknown event {event!r}")
        return self

    def configure(self, config):
        # Clearing ENABLE to write the registers closes an open tile
        self.disable()
        self.config = config
        self.enabled = True

    def disable(self):
        if self.open_tile is not None:
            self._close(incomplete=True)

    def clock_reset(self):
        self.outputs.append(Epoch())
        self._clear()

    def window(self, tuser, beats):
        if not self.enabled:
            raise RuntimeError("a window was sent while CTRL.ENABLE is 0")
        frame = tuser & 0xF
        last = (tuser >> 4) & 1
        tag = (tuser >> 8) & 0xFFFF
        length_error = len(beats) != WINDOW_BEATS
        judgement = Judgement(tuser=tuser, length=len(beats), status="accepted")
        self._count("windows")

        # Frame 0
        if frame == 0:
            if self.open_tile is not None:
                self._close(incomplete=True)
                judgement.closed_before = True
            if length_error:
                self._drop(judgement, "length")
            else:
                self._open(tag, beats)
                judgement.tile_weight = NODE_MAX
                judgement.pair_weight_min = NODE_MAX
                judgement.pair_weight_max = NODE_MAX
                if last:
                    self._close(incomplete=False)
                    judgement.closed_after = True
            self.judgements.append(judgement)
            return judgement

        # Frames 1 to 15
        tile = self.open_tile
        if length_error:
            self._drop(judgement, "length")
        elif tile is None:
            self._drop(judgement, "no_tile")
        elif tag != tile.tag:
            self._drop(judgement, "tag")
        elif frame <= tile.last_accepted:
            self._drop(judgement, "order")
        else:
            tile.last_accepted = frame
            self._count("accepted")
            self._accumulate(tile, beats, judgement)
        if last and tile is not None and tag == tile.tag:
            self._close(incomplete=judgement.status == "dropped")
            judgement.closed_after = True
        self.judgements.append(judgement)
        return judgement

    # Tile sequencer
    def _drop(self, judgement, cause):
        judgement.status = "dropped"
        judgement.cause = cause
        self._count(cause)

    def _open(self, tag, beats):
        raw = window_raw(beats)
        pairs = pair_sums(aligned_tile(raw, NO_MOTION))
        tile = OpenTile(tag, luma(raw)[2:18, 2:18], pairs)
        self._count("accepted")

        # Load the first pair of each entry, add the second
        for k in range(len(pairs)):
            entry = (ENTRY_ROWS[k], ENTRY_COLUMNS[k])
            if FIRST_PAIR[k]:
                tile.sums[entry] = NODE_MAX * pairs[k]
                tile.totals[entry] = NODE_MAX
            else:
                tile.sums[entry] += NODE_MAX * pairs[k]
                tile.totals[entry] += NODE_MAX
        tile.frames = 1
        self.open_tile = tile

    def _accumulate(self, tile, beats, judgement):
        raw = window_raw(beats)
        sads = sad_all(tile.luma_reference, luma(raw))
        displacement = best_displacement(sads)
        weight = tile_weight(self.config, sads[displacement])
        judgement.displacement = displacement
        judgement.sad_min = sads[displacement]
        judgement.tile_weight = weight
        if weight == 0:
            judgement.status = "rejected"
            self._count("rejected")
            return

        # Weight and add every pair
        pairs = pair_sums(aligned_tile(raw, displacement))
        factors = robustness(self.config, np.abs(pairs - tile.pair_reference))
        weights = pair_weight(weight, factors)
        np.add.at(tile.sums, (ENTRY_ROWS, ENTRY_COLUMNS), weights * pairs)
        np.add.at(tile.totals, (ENTRY_ROWS, ENTRY_COLUMNS), weights)
        judgement.pair_weight_min = int(weights.min())
        judgement.pair_weight_max = int(weights.max())
        tile.frames += 1

        # Check the widths that the banks hold
        if tile.sums.max() >= 1 << SUM_BITS or tile.totals.max() >= 1 << TOTAL_BITS:
            raise OverflowError("an entry sum or total exceeds its width")

    def _close(self, incomplete):
        tile = self.open_tile
        self.open_tile = None
        self.outputs.append(Tile(tile_tuser(tile.tag, tile.frames, incomplete),
                                 tile_beats(tile.sums, tile.totals)))
        self._count("tiles")
        if incomplete:
            self._count("incomplete")


def run(events, model=None):
    """Run a list of events through a fresh model and return it."""
    model = model or DianthusModel()
    return model.run(events)
