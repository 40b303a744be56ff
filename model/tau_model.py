#!/usr/bin/env python3
# Vavau-TAU reference model

import sys
from dataclasses import dataclass, field, replace

ETA_TOWERS = 64
PHI_ROWS = 72
TOWER_BITS = 10
TOWER_MAX = (1 << TOWER_BITS) - 1
BEAT_TOWERS = 32
BEATS_PER_EVENT = 144
REGION_SIZE = 8
MEDIAN_ENTRY = 35
DENSITY_FRACTION_BITS = 6
ET_MAX = 4095
OUTPUT_WORDS = 12

CONE_AREAS = {1: 5, 2: 13, 3: 29}
ANNULUS_AREAS = {1: 44, 2: 36, 3: 20}
RING_SIZES = (1, 4, 8, 16, 20)
RING_RADIUS = 4

# throughput contract of the built lane count
LANES = 2
START_SPACING = 672 // LANES
BEAT_SPREAD = 168

# configuration registers
SEED_THRESHOLD = 0x008
CONE_THRESHOLD_1 = 0x00C
CONE_THRESHOLD_2 = 0x010
ISO_FRACTION = 0x014
COMMIT = 0x028

# Neighbours a seed must exceed, then those it must not be below
STRICT_NEIGHBOURS = ((-1, -1), (-1, 0), (-1, 1), (0, -1))
EQUAL_NEIGHBOURS = ((0, 1), (1, -1), (1, 0), (1, 1))


@dataclass
class Config:
    seed_threshold: int = 8
    cone_threshold_1: int = 200
    cone_threshold_2: int = 400
    iso_fraction: int = 0x33

    # Keep only the register fields, as a write to the register does
    def __post_init__(self):
        self.seed_threshold &= 0x3FF
        self.cone_threshold_1 &= 0xFFFF
        self.cone_threshold_2 &= 0xFFFF
        self.iso_fraction &= 0xFF


CONFIG_FIELDS = {
    SEED_THRESHOLD: "seed_threshold",
    CONE_THRESHOLD_1: "cone_threshold_1",
    CONE_THRESHOLD_2: "cone_threshold_2",
    ISO_FRACTION: "iso_fraction",
}


class ConfigRegisters:
    """Staging registers as the AXI slave sees them, and the active set that readouts sample."""

    def __init__(self):
        self.staging = Config()
        self.active = Config()

    def write(self, address, data, strobe=0xF):
        bytes_written = sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)
        if address in CONFIG_FIELDS:
            name = CONFIG_FIELDS[address]
            old = getattr(self.staging, name)
            self.staging = replace(self.staging, **{name: (old & ~bytes_written) | (data & bytes_written)})
        elif address == COMMIT and strobe & 1 and data & 1:
            self.active = replace(self.staging)

    def read(self, address):
        if address in CONFIG_FIELDS:
            return getattr(self.staging, CONFIG_FIELDS[address])
        return 0


@dataclass
class EventFlags:
    short: bool = False
    long: bool = False
    beats: int = 0
    first: int = 0


@dataclass
class Framing:
    events: list = field(default_factory=list)
    early: int = 0
    short: int = 0
    long: int = 0


def ring_of(deta, dphi):
    distance_squared = deta * deta + dphi * dphi
    if distance_squared == 0:
        return 0
    for ring in range(1, RING_RADIUS + 1):
        if (ring - 1) ** 2 < distance_squared <= ring ** 2:
            return ring
    return None


def ring_members():
    members = [[] for _ in RING_SIZES]
    for dphi in range(-RING_RADIUS, RING_RADIUS + 1):
        for deta in range(-RING_RADIUS, RING_RADIUS + 1):
            ring = ring_of(deta, dphi)
            if ring is not None:
                members[ring].append((dphi, deta))
    return members


RING_MEMBERS = ring_members()


def tower(grid, phi, eta):
    if eta < 0 or eta >= ETA_TOWERS:
        return 0
    return grid[phi % PHI_ROWS][eta]


def empty_grid():
    return [[0] * ETA_TOWERS for _ in range(PHI_ROWS)]


# Pileup density

def region_sums(grid):
    sums = []
    for band in range(PHI_ROWS // REGION_SIZE):
        for column in range(ETA_TOWERS // REGION_SIZE):
            total = 0
            for phi in range(band * REGION_SIZE, (band + 1) * REGION_SIZE):
                for eta in range(column * REGION_SIZE, (column + 1) * REGION_SIZE):
                    total += grid[phi][eta]
            sums.append(total)
    return sums


def density(grid):
    return sorted(region_sums(grid))[MEDIAN_ENTRY]


def offsets(density_value):
    scale = 1 << DENSITY_FRACTION_BITS
    cone = [-(-density_value * CONE_AREAS[radius] // scale) for radius in (1, 2, 3)]
    annulus = [-(-density_value * ANNULUS_AREAS[radius] // scale) for radius in (1, 2, 3)]
    return tuple(cone + annulus)


# Seed finding

def is_seed(grid, phi, eta, config):
    centre = grid[phi][eta]
    if centre <= config.seed_threshold:
        return False
    for dphi, deta in STRICT_NEIGHBOURS:
        if not centre > tower(grid, phi + dphi, eta + deta):
            return False
    for dphi, deta in EQUAL_NEIGHBOURS:
        if centre < tower(grid, phi + dphi, eta + deta):
            return False
    return True


def ring_sums(grid, phi, eta):
    sums = []
    for members in RING_MEMBERS:
        sums.append(sum(tower(grid, phi + dphi, eta + deta) for dphi, deta in members))
    return sums


def cone_radius(rings, config):
    core = rings[0] + rings[1] + rings[2]
    if core >= config.cone_threshold_2:
        return 1
    if core >= config.cone_threshold_1:
        return 2
    return 3


def correct(raw, offset):
    return min(max(raw - offset, 0), ET_MAX)


# Candidate words

def pack_word(et, phi, eta, isolated, radius):
    return (et << 20) | (phi << 13) | (eta << 7) | (int(isolated) << 6) | (radius << 4)


def unpack_word(word):
    return {
        "et": (word >> 20) & 0xFFF,
        "phi": (word >> 13) & 0x7F,
        "eta": (word >> 7) & 0x3F,
        "isolated": (word >> 6) & 1,
        "radius": (word >> 4) & 3,
    }


def candidate(grid, phi, eta, config, pileup):
    rings = ring_sums(grid, phi, eta)
    radius = cone_radius(rings, config)
    cone = correct(sum(rings[:radius + 1]), pileup[radius - 1])
    annulus = correct(sum(rings[radius + 1:]), pileup[radius + 2])
    isolated = 256 * annulus <= config.iso_fraction * cone
    return pack_word(cone, phi, eta, isolated, radius)


def order_key(word):
    fields = unpack_word(word)
    return (-fields["et"], fields["phi"], fields["eta"])


def candidates(grid, config=None):
    config = config or Config()
    pileup = offsets(density(grid))
    words = []
    for phi in range(PHI_ROWS):
        for eta in range(ETA_TOWERS):
            if is_seed(grid, phi, eta, config):
                words.append(candidate(grid, phi, eta, config, pileup))
    return sorted(words, key=order_key)


def event_words(grid, config=None):
    best = candidates(grid, config)[:OUTPUT_WORDS]
    return best + [0] * (OUTPUT_WORDS - len(best))


# Tower beats

def beats_from_grid(grid):
    beats = []
    for index in range(BEATS_PER_EVENT):
        phi = index // 2
        first_eta = (index % 2) * BEAT_TOWERS
        data = 0
        for position in range(BEAT_TOWERS):
            data |= (grid[phi][first_eta + position] & TOWER_MAX) << (TOWER_BITS * position)
        beats.append((index == 0, data))
    return beats


def place_beat(grid, index, data):
    phi = index // 2
    first_eta = (index % 2) * BEAT_TOWERS
    for position in range(BEAT_TOWERS):
        grid[phi][first_eta + position] = (data >> (TOWER_BITS * position)) & TOWER_MAX


def frame_beats(beats, enable=True, cycles=None):
    """Frame valid beats into events and count what the status register counts.

    enable is one value or one per beat. cycles, when given, holds the clk edge at which each beat
    is sampled, and brings in the start spacing and the time-out. Without cycles every start is
    taken, and an event still short of 144 beats at the end of the list has not been closed and is
    left out. With cycles the time-out closes it.
    """
    if isinstance(enable, bool):
        enable = [enable] * len(beats)
    timed = cycles is not None
    framing = Framing()
    grid = None
    flags = None
    count = 0
    opened = None
    accepted = None
    last = None

    def close_short():
        flags.short = True
        flags.beats = count
        framing.events.append((grid, flags))
        framing.short += 1

    for index, ((start, data), enabled) in enumerate(zip(beats, enable)):
        cycle = cycles[index] if timed else None

        # Close an event whose beats ran out of time
        if timed and grid is not None and cycle - opened >= BEAT_SPREAD:
            close_short()
            grid = None
            flags = None
            last = None

        # Take a start that comes too soon after the last one as a plain beat
        if timed and start:
            if accepted is not None and cycle - accepted < START_SPACING:
                start = False
                framing.early += 1
            else:
                accepted = cycle

        # Handle a start
        if start:
            last = None
            if grid is not None:
                close_short()
                grid = None
                flags = None
            if not enabled:
                continue
            grid = empty_grid()
            flags = EventFlags(first=index)
            count = 0
            opened = cycle

        # Drop beats outside an event, flag the first beyond the 144th
        if grid is None:
            if last is not None and not last[1].long:
                last[1].long = True
                framing.long += 1
            continue

        place_beat(grid, count, data)
        count += 1
        if count == BEATS_PER_EVENT:
            flags.beats = count
            last = (grid, flags)
            framing.events.append(last)
            grid = None
            flags = None

    if timed and grid is not None:
        close_short()
    return framing


def events_from_beats(beats, enable=True, cycles=None):
    return frame_beats(beats, enable, cycles).events


# Self-check

def selftest():
    failures = 0

    # Check ring sizes
    sizes = tuple(len(members) for members in RING_MEMBERS)
    print(f"ring sizes {sizes}")
    if sizes != RING_SIZES or sum(sizes) != 49:
        print("FAIL ring sizes")
        failures += 1
    if ring_of(0, 0) != 0 or ring_of(4, 1) is not None or ring_of(0, 4) != 4:
        print("FAIL ring_of at the centre or beyond radius 4")
        failures += 1

    # Check areas against the rings
    for radius in (1, 2, 3):
        cone = sum(RING_SIZES[:radius + 1])
        annulus = sum(RING_SIZES[radius + 1:])
        if cone != CONE_AREAS[radius] or annulus != ANNULUS_AREAS[radius]:
            print(f"FAIL areas at radius {radius}")
            failures += 1

    # Check a lone tower
    grid = empty_grid()
    grid[30][30] = 50
    words = event_words(grid)
    expected = [pack_word(50, 30, 30, True, 3)] + [0] * 11
    print(f"lone tower word 0x{words[0]:08x}")
    if words != expected:
        print("FAIL lone tower")
        failures += 1

    # Check the beat round trip
    grid = [[(phi * 37 + eta * 11) % 1024 for eta in range(ETA_TOWERS)] for phi in range(PHI_ROWS)]
    events = events_from_beats(beats_from_grid(grid))
    if len(events) != 1 or events[0][0] != grid or events[0][1] != EventFlags(beats=144):
        print("FAIL beat round trip")
        failures += 1

    # Check the start spacing on one event with a stray start inside it
    beats = beats_from_grid(grid)
    beats[40] = (True, beats[40][1])
    framing = frame_beats(beats, cycles=list(range(BEATS_PER_EVENT)))
    if framing.early != 1 or len(framing.events) != 1 or framing.events[0][0] != grid:
        print("FAIL stray start inside an event")
        failures += 1

    # Check that thresholds wait for the commit
    registers = ConfigRegisters()
    registers.write(CONE_THRESHOLD_2, 500)
    if registers.active != Config() or registers.read(CONE_THRESHOLD_2) != 500:
        print("FAIL staging write before the commit")
        failures += 1
    registers.write(COMMIT, 1)
    if registers.active != Config(cone_threshold_2=500):
        print("FAIL commit")
        failures += 1

    print("SELFTEST PASS" if failures == 0 else f"SELFTEST FAIL ({failures})")
    return failures == 0


def main(arguments):
    if arguments == ["selftest"]:
        return 0 if selftest() else 1
    print("usage: tau_model.py selftest", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
