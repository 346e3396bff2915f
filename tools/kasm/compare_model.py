#!/usr/bin/env python3
# Program against reference model

import sys


def load_results(path, columns):
    results = {}
    with open(path) as handle:
        for number, text in enumerate(handle, start=1):
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                results[int(fields[0])] = tuple(int(fields[index]) for index in columns)
            except (ValueError, IndexError):
                sys.exit(f"compare: {path}:{number} cannot be parsed")
    return results


def load_image(path):
    words = {}
    with open(path) as handle:
        for number, text in enumerate(handle, start=1):
            text = text.split("#")[0].strip()
            if not text:
                continue
            try:
                address, data = text.split()
                words[int(address, 16)] = int(data, 16)
            except ValueError:
                sys.exit(f"compare: {path}:{number} cannot be parsed")
    return {address: data for address, data in words.items() if data}


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: compare_model.py ISASIM MODEL ISASIM_SRAM MODEL_SRAM "
                 "ISASIM_POLICERS MODEL_POLICERS")
    isasim_file, model_file, isasim_sram, model_sram, isasim_policers, model_policers = sys.argv[1:]

    # Compare verdict and rule frame by frame
    program = load_results(isasim_file, (1, 2))
    model = load_results(model_file, (2, 3))
    passed = failed = 0
    if not program or set(program) != set(model):
        print(f"compare: frame sets differ ({len(program)} against {len(model)})")
        failed += 1
    for index in sorted(set(program) & set(model)):
        if program[index] == model[index]:
            passed += 1
        else:
            failed += 1
            if failed <= 10:
                print(f"compare: frame {index} program {program[index]} model {model[index]}")

    # Compare the final flow and host tables
    program_words = load_image(isasim_sram)
    model_words = load_image(model_sram)
    if program_words == model_words:
        passed += 1
    else:
        failed += 1
        for address in sorted(set(program_words) | set(model_words))[:10]:
            if program_words.get(address) != model_words.get(address):
                print(f"compare: SRAM {address:05x} program {program_words.get(address, 0):08x}"
                      f" model {model_words.get(address, 0):08x}")
    # Compare the final policer states
    program_policers = load_results(isasim_policers, (1, 2, 3, 4))
    model_policers = load_results(model_policers, (1, 2, 3, 4))
    if len(program_policers) == 16 and program_policers == model_policers:
        passed += 1
    else:
        failed += 1
        print(f"compare: policers program {program_policers} model {model_policers}")

    # Count the policed frames, which must not be none
    policed = sum(1 for _, rule in program.values() if rule == 14)
    arp = sum(1 for _, rule in program.values() if rule == 4)
    if policed and arp:
        passed += 1
    else:
        failed += 1
        print("compare: the frames exercise no ARP policing")
    print(f"compare: {len(program)} frames, {len(program_words)} SRAM words, "
          f"{arp} ARP frames forwarded, {policed} policed")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
