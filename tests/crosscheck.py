import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import mbf_model as model


def read_hex_lines(path, digits):
    values = []
    for number, line in enumerate(open(path), 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        if len(text) != digits:
            raise SystemExit(f"{path}:{number}: expected {digits} hex digits")
        values.append(text)
    return values


def read_front_end(path):
    rows = read_hex_lines(path, 64)
    raw = np.frombuffer(bytes.fromhex("".join(rows)), dtype=np.uint8).reshape(len(rows), 32)
    # bit 255 is leftmost, so byte 31 of a row holds bits 7 to 0
    return np.unpackbits(raw[:, ::-1], axis=1, bitorder="little").astype(bool)


def read_trace(path, log):
    downlink = {}
    uplink = {}
    resets = set()
    vectors = {}
    last = 0
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if log and fields[0] not in ("DL", "UL", "RST", "FE"):
            continue
        try:
            if fields[0] == "DL" and len(fields) == 3:
                cycle, value = int(fields[1]), int(fields[2], 16)
                downlink[cycle] = value
            elif fields[0] == "UL" and len(fields) == 3:
                cycle, value = int(fields[1]), int(fields[2], 16)
                uplink[cycle] = value
            elif fields[0] == "RST" and len(fields) in (2, 3):
                cycle = int(fields[1])
                resets.update(range(cycle, int(fields[-1]) + 1))
                cycle = int(fields[-1])
            elif fields[0] == "FE" and len(fields) == 3 and len(fields[2]) == 64:
                cycle, value = int(fields[1]), int(fields[2], 16)
                vectors[cycle] = value
            else:
                raise ValueError
        except ValueError:
            print(f"{path}:{number}: cannot parse: {line.rstrip()}")
            sys.exit(1)
        last = max(last, cycle)
    return downlink, uplink, resets, vectors, last


def describe(word):
    if not word:
        return "idle"
    flags = [name for bit, name in ((16, "sequence bit"), (17, "first frame"), (18, "word 0")) if word >> bit & 1]
    text = f"sample 0x{word & 0xFFFF:04x}"
    if not word >> 19 & 1:
        text = f"malformed 0x{word:05x}"
    return text + (f" ({', '.join(flags)})" if flags else "")


def main():
    parser = argparse.ArgumentParser(description="Compare a tile bench trace with the reference model.")
    parser.add_argument("trace")
    parser.add_argument("fe", nargs="?", help="front-end vectors, one 64-digit hex line per sample")
    parser.add_argument("--log", action="store_true", help="take the records out of a bench log")
    parser.add_argument("--flags-only", action="store_true",
                        help="without front-end data, compare only which words are sent and bits 19 to 16")
    parser.add_argument("--base", action="store_true", help="bit 16 at 0, as in the base function")
    parser.add_argument("--lanes", type=int, default=32)
    parser.add_argument("--no-wrap", action="store_true", help="fail on a sample past the end of the file")
    parser.add_argument("--expected", help="write the model's uplink words to this file")
    arguments = parser.parse_args()

    downlink, uplink, resets, vectors, last = read_trace(arguments.trace, arguments.log)
    sequence = not arguments.base
    if vectors:
        tile = model.TileModel(lanes=arguments.lanes, by_cycle=vectors, frame_sequence=sequence)
    elif arguments.fe:
        tile = model.TileModel(read_front_end(arguments.fe), lanes=arguments.lanes, wrap=not arguments.no_wrap,
                               frame_sequence=sequence)
    elif arguments.flags_only:
        tile = model.TileModel(np.zeros((1, 256), dtype=bool), lanes=arguments.lanes, frame_sequence=sequence)
    else:
        print("no front-end data: give the vectors file or FE records in the trace")
        sys.exit(1)
    mask = 0xF0000 if arguments.flags_only else 0xFFFFF
    try:
        expected = tile.run(downlink, resets, last)
    except model.ModelError as error:
        print(f"model: {error}")
        sys.exit(1)

    if arguments.expected:
        with open(arguments.expected, "w") as out:
            for cycle in sorted(expected):
                out.write(f"UL {cycle} {expected[cycle]:05x}\n")

    cycles = sorted(set(range(0, last + 1)) | set(uplink))
    samples = 0
    for cycle in cycles:
        want = expected.get(cycle, 0) & mask if cycle >= 0 else 0
        got = uplink.get(cycle, 0) & mask
        if want != got:
            print(f"MISMATCH in cycle {cycle}: expected {describe(want)}, trace has {describe(got)}")
            if cycle in tile.word_source:
                print(f"  expected word is {tile.word_source[cycle]}")
            for line in tile.log:
                print(f"  {line}")
            sys.exit(1)
        samples += bool(want)
    scope = "flags of " if arguments.flags_only else ""
    print(f"MATCH {scope}{len(cycles)} words compared, {samples} sample words")


if __name__ == "__main__":
    main()
