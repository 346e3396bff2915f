#!/usr/bin/env python3
# Random hash key file

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import isa  # noqa: E402
import traffic  # noqa: E402


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write a hash key of 128 random words.")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--default", action="store_true", help="write the default key instead")
    arguments = parser.parse_args(argv)
    if arguments.default:
        key = isa.default_hash_key()
    else:
        key = traffic.random_key(arguments.seed)
    isa.write_hash_key(arguments.output, key)
    print(f"make_key: {'default' if arguments.default else f'seed {arguments.seed}'} key in "
          f"{arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
