# Expected AXI frames from the partition symbol streams

import sys
from pathlib import Path

MASK256 = (1 << 256) - 1
SUBCARRIERS = 4
GROUP_PAIRS = 4


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def symbol_field(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


# build one 768-bit read group
def group_bits(streams, firsts, group):
    bits = 0
    index = 0
    for word in (0, 1):
        for sc in range(SUBCARRIERS):
            base = firsts[sc] + GROUP_PAIRS * group + 2 * word
            for pair in (base, base + 1):
                _, y1i, y1q, y2i, y2q = streams[sc][pair]
                bits |= symbol_field(y1i, y1q) << (24 * index)
                bits |= symbol_field(y2i, y2q) << (24 * (index + 1))
                index += 2
    return bits


# split a frame into beats
def frame_beats(streams, firsts, length):
    if length % GROUP_PAIRS:
        raise ValueError("frame length must be a multiple of 4 pairs")
    data = []
    for group in range(length // GROUP_PAIRS):
        bits = group_bits(streams, firsts, group)
        data += [(bits >> (256 * beat)) & MASK256 for beat in range(3)]
    last = len(data) - 1
    return [(word, 1 if n == 0 else 0, 1 if n == last else 0) for n, word in enumerate(data)]


def axi_frames(streams, frames):
    return [frame_beats(streams, firsts, length) for firsts, length in frames]


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def read_symbols(path):
    symbols = []
    for word in read_hex(path):
        fields = [signed((word >> (12 * k)) & 0xFFF, 12) for k in range(4)]
        symbols.append(((word >> 48) & 1, fields[0], fields[1], fields[2], fields[3]))
    return symbols


def read_frames(path):
    frames = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("//"):
            numbers = [int(text) for text in line.split()]
            frames.append((numbers[1:1 + SUBCARRIERS], numbers[1 + SUBCARRIERS]))
    return frames


def load_scenario(folder):
    folder = Path(folder)
    streams = [read_symbols(folder / f"sc{sc}_sym.hex") for sc in range(SUBCARRIERS)]
    return streams, read_frames(folder / "frames.txt")


# print a scenario's beats
def main():
    folder = Path(sys.argv[1])
    streams, frames = load_scenario(folder)
    beats = axi_frames(streams, frames)
    print(f"{folder.name}: {len(beats)} frames, {sum(len(frame) for frame in beats)} beats")
    for index, frame in enumerate(beats[:int(sys.argv[2]) if len(sys.argv) > 2 else 2]):
        data, tuser, tlast = frame[0]
        print(f"frame {index}: {len(frame)} beats, first beat tuser={tuser} tdata={data:064x}")


if __name__ == "__main__":
    main()
