#!/usr/bin/env python3
# Mixed frame file for program and model comparison

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import framegen  # noqa: E402
import isa  # noqa: E402
import isasim  # noqa: E402
import traffic  # noqa: E402


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write a mixed frame file and its SRAM image.")
    parser.add_argument("--hosts", required=True, help="SRAM image with the host entries")
    parser.add_argument("--frames", required=True, help="frame file to write")
    parser.add_argument("--sram", required=True, help="SRAM image to write, hosts plus seeded flows")
    parser.add_argument("--count", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=20261220)
    parser.add_argument("--hash-key", help="hash key file, default key when absent")
    arguments = parser.parse_args(argv)
    try:
        hosts = isasim.read_sram(arguments.hosts)
        key = isa.read_hash_key(arguments.hash_key) if arguments.hash_key else None
    except (OSError, ValueError) as error:
        print(f"make_frames: {error}", file=sys.stderr)
        return 1
    stream = traffic.Traffic(key).stream(arguments.seed, arguments.count, hosts)
    isasim.write_sram(arguments.sram, next(stream))
    with open(arguments.frames, "w") as handle:
        handle.write(f"# {arguments.count} mixed frames, seed {arguments.seed}\n")
        for port, stamp, frame in stream:
            handle.write(framegen.frame_line(port, frame, stamp) + "\n")
    print(f"make_frames: {arguments.count} frames in {arguments.frames}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
