#!/usr/bin/env python3
# Reference model tests

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import tau_model  # noqa: E402

CASES = ROOT / "tests" / "cases" / "model"


# Pack words from the candidate word table, apart from the model

def word_of(entry):
    if isinstance(entry, str):
        return int(entry, 16)
    return ((entry["et"] << 20) | (entry["phi"] << 13) | (entry["eta"] << 7)
            | (entry["isolated"] << 6) | (entry["radius"] << 4))


def grid_of(case):
    fill = case.get("fill", 0)
    grid = [[fill] * 64 for _ in range(72)]
    for index, value in enumerate(case.get("region_towers", [])):
        grid[8 * (index // 8)][8 * (index % 8)] = value
    for phi, eta, value in case.get("towers", []):
        grid[phi][eta] = value
    return grid


def beat_of(grid, index):
    row = grid[index // 2]
    first = 32 * (index % 2)
    return sum(row[first + position] << (10 * position) for position in range(32))


def show(words):
    return "[" + ", ".join(f"0x{word:08X}" for word in words) + "]"


class Checker:
    def __init__(self):
        self.failures = []
        self.count = 0

    def expect(self, name, got, expected):
        self.count += 1
        if got == expected:
            return True
        self.failures.append(name)
        print(f"  FAIL {name}")
        print(f"    got      {got}")
        print(f"    expected {expected}")
        return False


# Ring sizes and lone tower

def check_rings(checker):
    print("rings: sizes and areas")
    counts = [0] * 5
    for dphi in range(-6, 7):
        for deta in range(-6, 7):
            ring = tau_model.ring_of(deta, dphi)
            if ring is not None:
                counts[ring] += 1
    checker.expect("rings: sizes from ring_of", counts, [1, 4, 8, 16, 20])
    checker.expect("rings: RING_SIZES", list(tau_model.RING_SIZES), [1, 4, 8, 16, 20])
    checker.expect("rings: cone areas", tau_model.CONE_AREAS, {1: 5, 2: 13, 3: 29})
    checker.expect("rings: annulus areas", tau_model.ANNULUS_AREAS, {1: 44, 2: 36, 3: 20})


def check_lone_tower(checker):
    print("lone tower: seed counted in its own cone")
    grid = [[0] * 64 for _ in range(72)]
    grid[40][12] = 77
    words = tau_model.event_words(grid, tau_model.Config())
    expected = [word_of({"et": 77, "phi": 40, "eta": 12, "isolated": 1, "radius": 3})] + [0] * 11
    checker.expect("lone tower: words", show(words), show(expected))


# Grid cases

def check_grid_case(checker, path, case):
    grid = grid_of(case)
    for number, check in enumerate(case["checks"]):
        name = f"{path.stem} check {number}"
        print(f"{name}: {case['title']}")
        config = tau_model.Config(**check.get("config", {}))

        # Compare the pileup figures
        if "region_sums" in check:
            sums = tau_model.region_sums(grid)
            if check["region_sums"] == "region_towers":
                checker.expect(f"{name}: region sums", sums, case["region_towers"])
            else:
                picked = {index: sums[int(index)] for index in check["region_sums"]}
                checker.expect(f"{name}: region sums", picked, check["region_sums"])
        if "density" in check:
            checker.expect(f"{name}: density", tau_model.density(grid), check["density"])
        if "offsets" in check:
            got = list(tau_model.offsets(tau_model.density(grid)))
            checker.expect(f"{name}: offsets", got, check["offsets"])

        # Compare the candidate words
        if "candidates" in check:
            expected = [word_of(entry) for entry in check["candidates"]]
            checker.expect(f"{name}: candidates", show(tau_model.candidates(grid, config)), show(expected))
        if "words" in check or "candidates" in check:
            source = check["words"] if "words" in check else check["candidates"][:12]
            expected = [word_of(entry) for entry in source]
            expected += [0] * (12 - len(expected))
            checker.expect(f"{name}: event words", show(tau_model.event_words(grid, config)), show(expected))


# Framing cases

def build_stream(case, disabled):
    beats = []
    enables = []
    cycles = []
    for number, segment in enumerate(case["stream"]):
        enabled = number not in disabled
        first = len(beats)
        if "stray" in segment:
            data = sum(segment["fill"] << (10 * position) for position in range(32))
            beats += [(False, data)] * segment["stray"]
            enables += [enabled] * segment["stray"]
            if segment.get("start"):
                beats[first] = (True, data)
        else:
            grid = grid_of(segment)
            count = segment["beats"]
            for index in range(min(count, 144)):
                beats.append((index == 0 or index in segment.get("starts", []), beat_of(grid, index)))
                enables.append(enabled)
            extra = sum(segment.get("extra_fill", 0) << (10 * position) for position in range(32))
            for _ in range(max(count - 144, 0)):
                beats.append((False, extra))
                enables.append(enabled)
        cycles += [segment.get("at", 0) + index for index in range(len(beats) - first)]
    return beats, enables, cycles


def check_stream_case(checker, path, case):
    for number, run in enumerate(case["runs"]):
        name = f"{path.stem} run {number}"
        print(f"{name}: {case['title']}")
        beats, enables, cycles = build_stream(case, set(run.get("disabled_segments", [])))
        enable = enables if run["enable"] else False
        timed = case.get("timed", False) and not run.get("untimed", False)
        framing = tau_model.frame_beats(beats, enable, cycles if timed else None)
        if "counts" in run:
            got = {key: getattr(framing, key) for key in run["counts"]}
            checker.expect(f"{name}: counts", got, run["counts"])
        if "events" not in run:
            continue
        events = framing.events
        checker.expect(f"{name}: event count", len(events), len(run["events"]))
        for index, (event, expected) in enumerate(zip(events, run["events"])):
            grid, flags = event
            got = {"short": flags.short, "long": flags.long, "beats": flags.beats}
            want = {key: expected[key] for key in ("short", "long", "beats")}
            checker.expect(f"{name} event {index}: flags", got, want)
            words = [word_of(entry) for entry in expected["words"]]
            words += [0] * (12 - len(words))
            got_words = tau_model.event_words(grid, tau_model.Config())
            checker.expect(f"{name} event {index}: words", show(got_words), show(words))

    # Compare the model's beat packing with the tower input table
    print(f"{path.stem}: beats_from_grid packing")
    grid = [[(phi * 64 + eta) % 1024 for eta in range(64)] for phi in range(72)]
    expected = [(index == 0, beat_of(grid, index)) for index in range(144)]
    checker.expect(f"{path.stem}: beats_from_grid", tau_model.beats_from_grid(grid) == expected, True)


# Register cases

def number_of(value):
    return int(value, 16) if isinstance(value, str) else value


def check_register_case(checker, path, case):
    print(f"{path.stem}: {case['title']}")
    grid = grid_of(case)
    registers = tau_model.ConfigRegisters()
    for number, step in enumerate(case["steps"]):
        name = f"{path.stem} step {number}"
        if "write" in step:
            address, data, *strobe = (number_of(value) for value in step["write"])
            registers.write(address, data, strobe[0] if strobe else 0xF)
        if "read" in step:
            got = {address: registers.read(int(address, 16)) for address in step["read"]}
            want = {address: number_of(value) for address, value in step["read"].items()}
            checker.expect(f"{name}: reads", got, want)
        if "words" in step:
            words = [word_of(entry) for entry in step["words"]]
            words += [0] * (12 - len(words))
            got_words = tau_model.event_words(grid, registers.active)
            checker.expect(f"{name}: words", show(got_words), show(words))


def main(arguments):
    directory = pathlib.Path(arguments[0]) if arguments else CASES
    checker = Checker()

    check_rings(checker)
    check_lone_tower(checker)

    paths = sorted(directory.glob("*.json"))
    if not paths:
        print(f"no cases in {directory}")
        print("MODEL TEST FAIL")
        return 1
    for path in paths:
        case = json.loads(path.read_text())
        if "stream" in case:
            check_stream_case(checker, path, case)
        elif "steps" in case:
            check_register_case(checker, path, case)
        else:
            check_grid_case(checker, path, case)

    print(f"{checker.count} comparisons in {len(paths)} case files, {len(checker.failures)} failed")
    for name in checker.failures:
        print(f"  missed: {name}")
    print("MODEL TEST PASS" if not checker.failures else "MODEL TEST FAIL")
    return 0 if not checker.failures else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
