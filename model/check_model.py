#!/usr/bin/env python3
"""Known-answer and window checks of the reference model"""

import argparse
import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import grebe_model as gm

ROOT = Path(__file__).resolve().parent.parent
misses = 0


def expect(label, got, want):
    global misses
    if got == want:
        print(f"  ok    {label}")
    else:
        misses += 1
        print(f"  MISS  {label}: expected {want}, got {got}")


def check_kat(path):
    print(f"GCM known answers from {path.name}")
    cases = json.loads(path.read_text())["cases"]
    for case in cases:
        h = int(case["h"], 16)
        aad = bytes.fromhex(case["aad"])
        ciphertext = bytes.fromhex(case["ciphertext"])
        digest = gm.gcm_ghash(h, aad, ciphertext)
        expect(f"{case['name']} GHASH", f"{digest:032x}", case["ghash"])
        tag = digest ^ int(case["ek_y0"], 16)
        expect(f"{case['name']} tag", f"{tag:032x}", case["tag"])

        # Check the four-lane unfolding on the same input
        length = ((8 * len(aad)) << 64) | (8 * len(ciphertext))
        blocks = gm.to_blocks(aad) + gm.to_blocks(ciphertext) + [length]
        expect(f"{case['name']} unfolded GHASH", f"{gm.ghash_unfolded(h, blocks):032x}", case["ghash"])
    return len(cases)


def check_unfolding():
    print("Four-lane unfolding against the plain recurrence, 1 to 13 blocks")
    generator = random.Random(1)
    for count in range(1, 14):
        h = generator.getrandbits(128)
        blocks = [generator.getrandbits(128) for _ in range(count)]
        expect(f"{count} blocks", gm.ghash_unfolded(h, blocks), gm.ghash(h, blocks))


def check_window(path):
    print(f"Replay window cases from {path.name}")
    for case in json.loads(path.read_text())["cases"]:
        print(f" {case['name']}")
        association = gm.Association()
        for step, op in enumerate(case["steps"]):
            if op["op"] == "clear":
                association.clear()
            elif op["op"] == "preset":
                association.failures = op.get("failures", association.failures)
                association.drops = op.get("drops", association.drops)
            elif op["op"] == "frame":
                seq = int(str(op["seq"]), 0)
                verdict = association.judge(seq, op.get("good", True))
                expect(f"step {step} seq {seq:#x}", list(verdict), op["expect"])
            elif op["op"] == "counts":
                expect(f"step {step} count word", f"{association.count_word():016x}", op["expect"])
            else:
                raise ValueError(f"unknown step {op}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kat", type=Path, default=ROOT / "tests/cases/gcm_kat.json")
    parser.add_argument("--window", type=Path, default=ROOT / "tests/cases/window_cases.json")
    args = parser.parse_args()

    check_kat(args.kat.resolve())
    check_unfolding()
    check_window(args.window.resolve())
    if misses:
        print(f"MODEL FAIL: {misses} misses")
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
