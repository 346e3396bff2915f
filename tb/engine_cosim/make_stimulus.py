#!/usr/bin/env python3
# Engine co-simulation stimulus

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tools" / "kasm"))
import framegen  # noqa: E402
import isa  # noqa: E402
import isasim  # noqa: E402
import traffic  # noqa: E402

SLOT_BYTES = 128
FLOW_STATE_ESTABLISHED = 3


def descriptor(port, parse):
    value = (port & 1) << 4
    value |= parse.length << 11
    value |= parse.dclass << 54
    value |= parse.vid << 59
    value |= parse.proto << 71
    value |= parse.payload_length << 79
    value |= parse.l3_base << 90
    value |= parse.l4_base << 97
    return value


def header_words(frame):
    body = bytes(2) + frame[:SLOT_BYTES - 2]
    body += bytes(-len(body) % 4)
    return body.hex()


def write_stimulus(path, frames, engine):
    with open(path, "w") as handle:
        for index, (port, frame) in enumerate(frames):
            try:
                issued = engine.run(port, frame).issued if engine else 0
            except isasim.UndefinedRead as error:
                raise ValueError(f"frame {index}: {error}") from error
            parse = isasim.parse(frame)
            handle.write(f"{port} {issued} {descriptor(port, parse):026x} "
                         f"{header_words(frame)} {frame.hex()}\n")
    print(f"make_stimulus: {len(frames)} frames in {path}")


def hash_key(arguments):
    return isa.read_hash_key(arguments.hash_key) if arguments.hash_key else None


def isa_engine(arguments, sram_path):
    if not arguments.program:
        return None
    if not arguments.rules:
        raise ValueError("--program needs --rules")
    return isasim.Engine(isasim.read_program(arguments.program),
                         isasim.read_rules(arguments.rules), isasim.read_sram(sram_path),
                         key=hash_key(arguments))


def link_frames(arguments):
    frames = []
    for port, frame in isasim.read_frames(arguments.frames):
        if arguments.remap:
            frames.append((2 * arguments.engine + (port & 1), frame))
        elif port // 2 == arguments.engine:
            frames.append((port, frame))
    if arguments.count:
        frames = frames[:arguments.count]
    write_stimulus(arguments.output, frames, isa_engine(arguments, arguments.sram))
    return 0


def established(arguments):
    rng = random.Random(arguments.seed)
    link_base = arguments.engine * isasim.LINK_WORDS

    # Pick flows with distinct indices so that every frame matches its entry.
    flows = []
    sram = dict(isasim.read_sram(arguments.hosts)) if arguments.hosts else {}
    while len(flows) < arguments.flows:
        client = f"10.{rng.randrange(256)}.{rng.randrange(256)}.{rng.randrange(1, 255)}"
        server = f"10.{rng.randrange(256)}.{rng.randrange(256)}.{rng.randrange(1, 255)}"
        client_port = rng.randrange(32768, 61000)
        service, rule = rng.choice([(502, 30), (20000, 32)])
        h = traffic.flow_hash(traffic.ip(client), traffic.ip(server), client_port, service, 6,
                              hash_key(arguments))
        address = link_base + (h & 0xFFFF)
        if client == server or address in sram:
            continue
        sram[address] = (h >> 16) << 16 | FLOW_STATE_ESTABLISHED << 12 | rule
        flows.append((client, server, client_port, service))

    # Repeat the last flow now and then so that frames queue for one lock.
    frames = []
    flow = flows[0]
    for _ in range(arguments.count):
        if rng.random() >= arguments.repeat:
            flow = rng.choice(flows)
        client, server, client_port, service = flow
        flags = rng.choice([framegen.ACK, framegen.ACK | framegen.PSH])
        if rng.random() < 0.5:
            frame = framegen.tcp4(client, server, client_port, service, flags)
            port = 2 * arguments.engine
        else:
            frame = framegen.tcp4(server, client, service, client_port, flags)
            port = 2 * arguments.engine + 1
        assert len(frame) == 64
        frames.append((port, frame))

    isasim.write_sram(arguments.sram, sram)
    print(f"make_stimulus: {len(flows)} established flows in {arguments.sram}")
    write_stimulus(arguments.output, frames, isa_engine(arguments, arguments.sram))
    return 0


def conversation(arguments):
    rng = random.Random(arguments.seed)
    flows = []
    for _ in range(arguments.flows):
        client = f"10.1.{rng.randrange(256)}.{rng.randrange(1, 255)}"
        server = f"10.2.{rng.randrange(256)}.{rng.randrange(1, 255)}"
        flows.append((client, server, rng.randrange(32768, 61000), rng.choice([502, 2404, 123])))

    # Mostly SYN, SYN-ACK and ACK, so that flows open, establish and close again.
    flag_choices = [framegen.SYN, framegen.SYN, framegen.SYN | framegen.ACK,
                    framegen.SYN | framegen.ACK, framegen.ACK, framegen.ACK,
                    framegen.FIN | framegen.ACK, framegen.RST]
    frames = []
    for _ in range(arguments.count):
        client, server, client_port, service = rng.choice(flows)
        forward = rng.random() < 0.5
        source, destination = (client, server) if forward else (server, client)
        ports = (client_port, service) if forward else (service, client_port)
        if service == 123:
            frame = framegen.udp4(source, destination, *ports)
        else:
            frame = framegen.tcp4(source, destination, *ports, rng.choice(flag_choices))
        frames.append((2 * arguments.engine + (0 if forward else 1), frame))
    write_stimulus(arguments.output, frames, isa_engine(arguments, arguments.sram))
    return 0


def swap_rules(arguments):
    first, second = arguments.swap
    words = isasim.read_rules(arguments.rules)
    found = {first: 0, second: 0}
    for index, word in enumerate(words):
        rule = word & 0xFFF
        if word >> 31 and rule in found:
            found[rule] += 1
            words[index] = (word & ~0xFFF) | (second if rule == first else first)
    if not all(found.values()):
        print(f"make_stimulus: rule {first} or {second} is not in {arguments.rules}",
              file=sys.stderr)
        return 1
    Path(arguments.output).write_text("".join(f"{word:08x}\n" for word in words))
    print(f"make_stimulus: rules {first} and {second} swapped in {arguments.output}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write stimulus for the engine co-simulation.")
    commands = parser.add_subparsers(dest="command", required=True)

    link = commands.add_parser("link", help="frames of one link from a frame file")
    link.add_argument("--frames", required=True)
    link.add_argument("--engine", type=int, choices=range(4), required=True)
    link.add_argument("--remap", action="store_true", help="move every port onto the link")
    link.add_argument("--count", type=int, default=0)
    link.add_argument("--sram", help="SRAM image, for the ISA simulator's issue count")
    link.set_defaults(handler=link_frames)

    flows = commands.add_parser("established", help="minimum-size TCP on established flows")
    flows.add_argument("--engine", type=int, choices=range(4), required=True)
    flows.add_argument("--flows", type=int, default=64)
    flows.add_argument("--count", type=int, default=2000)
    flows.add_argument("--repeat", type=float, default=0.2)
    flows.add_argument("--seed", type=int, default=1)
    flows.add_argument("--hosts", help="SRAM image to include")
    flows.add_argument("--sram", required=True, help="SRAM image to write")
    flows.set_defaults(handler=established)

    talk = commands.add_parser("conversation", help="a few flows opened and closed at random")
    talk.add_argument("--engine", type=int, choices=range(4), required=True)
    talk.add_argument("--flows", type=int, default=4)
    talk.add_argument("--count", type=int, default=2000)
    talk.add_argument("--seed", type=int, default=1)
    talk.add_argument("--sram", help="SRAM image, for the ISA simulator's issue count")
    talk.set_defaults(handler=conversation)

    for command in (link, flows, talk):
        command.add_argument("--program", help="program.hex, to count issues with the ISA simulator")
        command.add_argument("--rules", help="rules.hex, with --program")
        command.add_argument("--hash-key", help="hash key file, default key when absent")
        command.add_argument("-o", "--output", required=True)

    swap = commands.add_parser("swap-rules", help="copy a rule image with two rule numbers swapped")
    swap.add_argument("--rules", required=True)
    swap.add_argument("--swap", type=int, nargs=2, required=True, metavar="RULE")
    swap.add_argument("-o", "--output", required=True)
    swap.set_defaults(handler=swap_rules)

    arguments = parser.parse_args(argv)
    try:
        return arguments.handler(arguments)
    except (OSError, ValueError) as error:
        print(f"make_stimulus: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
