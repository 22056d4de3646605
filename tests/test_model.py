#!/usr/bin/env python3
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
import knn_model as model  # noqa: E402

failures = []
checks = 0


def check(condition, message):
    global checks
    checks += 1
    if not condition:
        failures.append(message)


# DISTANCE
def lane_distance(pixel, reference):
    """Distance formed as the lanes do it, from offset-binary bytes and a 9-bit subtract."""
    total = 0
    for channel in range(model.CHANNELS):
        pixel_byte = ((pixel >> (8 * channel)) & 0xFF) ^ 0x80
        reference_byte = ((reference >> (8 * channel)) & 0xFF) ^ 0x80
        difference = (pixel_byte - reference_byte) & 0x1FF
        magnitude = (-difference) & 0x1FF if difference & 0x100 else difference
        total += magnitude * magnitude
    return total


def test_distance():
    all_high = model.pack([127] * 8)
    all_low = model.pack([-128] * 8)
    check(model.distance(all_high, all_high) == 0, "distance of equal words is not 0")
    check(model.distance(all_low, all_high) == 520_200, "-128 against +127 is not 520,200")
    check(model.distance(all_high, all_low) == 520_200, "+127 against -128 is not 520,200")
    check(model.MAX_DISTANCE == 520_200 and model.MAX_DISTANCE < 1 << 19, "maximum distance does not fit 19 bits")
    check(model.distance(0x0000_0300_0000_0000, 0) == 9, "channel 5 is not in bits 47:40")
    check(model.distance(0xFF, 0x01) == 4, "0xFF is not -1 against +1")
    check(model.unpack(0x8000_0000_0000_007F) == [127, 0, 0, 0, 0, 0, 0, -128], "unpack order or sign is wrong")
    check(model.pack(model.unpack(0x0123_4567_89AB_CDEF)) == 0x0123_4567_89AB_CDEF, "pack does not invert unpack")

    mismatches = 0
    for pixel_byte in range(256):
        for reference_byte in range(256):
            if model.distance(pixel_byte, reference_byte) != lane_distance(pixel_byte, reference_byte):
                mismatches += 1
    check(mismatches == 0, f"single-channel distance differs from the lane form in {mismatches} pairs")

    rng = random.Random(7)
    mismatches = 0
    for _ in range(5000):
        pixel = rng.getrandbits(64)
        reference = rng.getrandbits(64)
        if model.distance(pixel, reference) != lane_distance(pixel, reference):
            mismatches += 1
    check(mismatches == 0, f"distance differs from the lane form in {mismatches} random pairs")


# SCORE
def test_score():
    pixel = model.pack([0] * 8)

    def at(value):
        return model.pack([value] + [0] * 7)

    # Distances 4, 4, 4, 9 and then 100 for the rest, in a shuffled order
    references = [at(2), at(-2), at(2), at(3)] + [at(10)] * 60
    random.Random(3).shuffle(references)
    expected = {1: 4, 2: 4, 3: 4, 4: 9}
    for k, dist in expected.items():
        check(model.kth_distance(pixel, references, k) == dist, f"k = {k} does not count equal distances separately")

    check(model.score(pixel, references, 4, 9) == (9, 0), "distance equal to the threshold is flagged")
    check(model.score(pixel, references, 4, 8) == (9, 1), "distance one above the threshold is not flagged")
    check(model.score(pixel, [pixel] * 64, 1, 0) == (0, 0), "distance 0 at threshold 0 is flagged")

    for bad_k in (0, 5):
        try:
            model.kth_distance(pixel, references, bad_k)
        except ValueError:
            continue
        check(False, f"k = {bad_k} is accepted")


# REGISTERS
def test_segment_register():
    check(model.segment_fields(model.SEGMENT_RESET) == (0x7FFFF, 1), "reset value is not threshold 0x7FFFF, k = 1")
    check(model.segment_value(0, 4) == 0x0300_0000, "k = 4 is not K_MINUS_1 = 3 in bits 25:24")
    check(model.segment_value(520_200, 2) == 0x0107_F008, "threshold 520,200 with k = 2 is encoded wrongly")

    scorer = model.Scorer()
    address = model.segment_address(7)
    check(address == 0x011C, "SEGMENT[7] is not at 0x011C")
    check(scorer.write(address, 0xFFFF_FFFF) == model.OKAY, "SEGMENT write is refused")
    check(scorer.read(address) == (model.OKAY, 0x0307_FFFF), "reserved SEGMENT bits do not read 0")
    scorer.write(address, 0x0000_0000, 0b1000)
    check(scorer.read(address)[1] == 0x0007_FFFF, "byte 3 alone does not write K_MINUS_1")
    scorer.write(address, 0x0102_1234, 0b0100)
    check(scorer.read(address)[1] == 0x0002_FFFF, "byte 2 alone does not write threshold bits 18:16")
    scorer.write(address, 0x0000_0000, 0b0000)
    check(scorer.read(address)[1] == 0x0002_FFFF, "a write without strobes changes SEGMENT")

    scorer.reset_register_port()
    check(scorer.read(address)[1] == model.SEGMENT_RESET, "register-port reset does not restore SEGMENT")


def test_address_map():
    check(model.window_address(0, 0, 0) == 0x8000, "REFERENCE[0][0] half 0 is not at 0x8000")
    check(model.window_address(1, 2, 1) == 0x8214, "REFERENCE[1][2] half 1 is not at 0x8214")
    check(model.window_address(31, 63, 1) == 0xBFFC, "the window does not end at 0xBFFC")

    wrong = 0
    for segment in range(model.SEGMENTS):
        for reference in range(model.REFERENCES):
            for half in range(2):
                target = model.decode_address(model.window_address(segment, reference, half))
                if target != ("window", segment, reference, half):
                    wrong += 1
    check(wrong == 0, f"{wrong} window addresses decode wrongly")

    for address in (0x0002, 0x0008, 0x00FC, 0x0180, 0x7FFC, 0xC000, 0xFFFC, 0x8001):
        check(model.decode_address(address) is None, f"address 0x{address:04X} is inside the map")
    check(model.decode_address(0x0004) == ("status",), "STATUS is not at 0x0004")
    check(model.decode_address(0x017C) == ("segment", 31), "SEGMENT[31] is not at 0x017C")


def test_register_port():
    scorer = model.Scorer()
    check(model.id_value() == 0x4B4E_0803, "ID is not 0x4B4E0803")
    check(model.id_value(4) == 0x4B4E_0403, "ID at four lanes is not 0x4B4E0403")
    check(scorer.read(0x0000) == (model.OKAY, 0x4B4E_0803), "ID read is wrong")
    check(scorer.write(0x0000, 0) == model.SLVERR, "a write to ID is not SLVERR")
    check(scorer.write(0x0004, 0) == model.SLVERR, "a write to STATUS is not SLVERR")
    check(scorer.read(0x0006) == (model.SLVERR, 0), "a misaligned read is not SLVERR with zero data")
    check(scorer.write(0xC000, 1) == model.SLVERR, "a write outside the map is not SLVERR")

    scorer.scores = 0x1_0005
    scorer.busy = True
    check(scorer.read(0x0004) == (model.OKAY, 0x0001_0005), "STATUS does not wrap SCORES or show BUSY")

    low = model.window_address(2, 9, 0)
    high = model.window_address(2, 9, 1)
    check(scorer.read(low) == (model.OKAY, None), "a reference never written does not read unknown")
    scorer.write(high, 0xAABB_CCDD, 0b0011)
    check(scorer.read(high) == (model.OKAY, None), "a half with unwritten bytes does not read unknown")
    scorer.write(high, 0x1122_0000, 0b1100)
    scorer.write(low, 0x5566_7788)
    check(scorer.read(high) == (model.OKAY, 0x1122_CCDD), "byte writes of a half do not merge")
    scorer.write(low, 0x0000_9900, 0b0010)
    check(scorer.references[2][9] == 0x1122_CCDD_5566_9988, "a strobed write changes other bytes of the word")
    check(scorer.read(low) == (model.OKAY, 0x5566_9988), "a read does not return the written half")

    word = model.write_half(0x0011_2233_4455_6677, 1, 0xAABB_CCDD, 0b0101)
    check(word == 0x00BB_22DD_4455_6677, "write_half strobes the wrong bytes")

    scorer.load_references(5, [model.pack([1] * 8)] * 64)
    scorer.write(model.segment_address(5), model.segment_value(7, 1))
    check(scorer.score_pixel(0, 5) == (8, 1, 5), "score_pixel does not use SEGMENT[5]")
    scorer.reset_register_port()
    check(scorer.score_pixel(0, 5) == (8, 0, 5), "references are lost or SEGMENT kept over a register-port reset")
    try:
        scorer.score_pixel(0, 2)
        check(False, "a segment with unwritten references is scored")
    except ValueError:
        pass

    # FLAGGED: reported once, kept over a dropped read and a register-port reset, dropped by a core reset
    scorer.scores = 0
    scorer.busy = False
    scorer.read(0x0004)
    scorer.write(model.segment_address(5), model.segment_value(7, 1))
    check(scorer.score_pixel(0, 5)[1] == 1, "the flagged pixel is not flagged")
    check(scorer.read(0x0006) == (model.SLVERR, 0), "a misaligned read is not SLVERR with zero data")
    check(scorer.read(0x0004, taken=False) == (model.OKAY, 1 << 17), "STATUS does not report FLAGGED")
    scorer.reset_register_port()
    check(scorer.read(0x0004) == (model.OKAY, 1 << 17), "a dropped STATUS read or a port reset loses FLAGGED")
    check(scorer.read(0x0004) == (model.OKAY, 0), "FLAGGED is reported twice")
    scorer.write(model.segment_address(5), model.segment_value(7, 1))
    scorer.score_pixel(0, 5)
    scorer.reset_core()
    check(scorer.read(0x0004) == (model.OKAY, 0), "FLAGGED survives a core reset")


# GENERATED CASES
def read_mem(path):
    lines = path.read_text().splitlines()
    check(lines and lines[0] == gen_cases.HEADER, f"{path.name} does not begin with the generator's comment")
    return lines[1:]


def parse_words(path, count, digits):
    lines = read_mem(path)
    check(count is None or len(lines) == count, f"{path.name} has {len(lines)} lines, not {count}")
    widths = [len(line) for line in lines if len(line) != digits]
    check(not widths, f"{path.name} has lines that are not {digits} hex digits")
    try:
        return [int(line, 16) for line in lines]
    except ValueError as error:
        check(False, f"{path.name} has a line that is not hex: {error}")
        return []


def test_cases(cases_dir):
    names = ("random", "extremes", "clustered")
    expected_files = {f"{name}_{kind}.mem" for name in names for kind in ("refs", "config", "pixels")}
    present = {path.name for path in cases_dir.glob("*.mem")}
    check(expected_files <= present, f"case files missing: {sorted(expected_files - present)}")
    if not expected_files <= present:
        return

    for name in names:
        refs = parse_words(cases_dir / f"{name}_refs.mem", 2048, 16)
        config = parse_words(cases_dir / f"{name}_config.mem", 32, 8)
        pixels = parse_words(cases_dir / f"{name}_pixels.mem", None, 32)
        if len(refs) != 2048 or len(config) != 32 or not pixels:
            continue

        check(pixels[-1] == gen_cases.END_MARKER, f"{name}: the last pixel line is not the end marker")
        body = pixels[:-1]
        check(60 <= len(body) <= 200, f"{name}: {len(body)} pixels, not 60 to 200")
        check(all(value & model.SEGMENT_MASK == value for value in config), f"{name}: config sets reserved bits")

        used = set()
        wrong = []
        for index, line in enumerate(body):
            pixel = line & ((1 << 64) - 1)
            segment = (line >> 64) & 0x1F
            dist = (line >> 80) & 0x7FFFF
            flag = (line >> 99) & 1
            reserved = line & ~((1 << 69) - 1 | 0xFF << 72 | 0xFFFFF << 80)
            used.add(segment)
            threshold, k = model.segment_fields(config[segment])
            expected = model.score(pixel, refs[64 * segment:64 * segment + 64], k, threshold)
            if (dist, flag) != expected or reserved:
                wrong.append(index)
        check(not wrong, f"{name}: pixel lines {wrong[:5]} disagree with the model or set reserved bits")
        check(2 <= len(used) <= 4, f"{name}: {len(used)} segments used, not 2 to 4")

    regenerated = {}
    try:
        for case in gen_cases.all_cases():
            regenerated.update(gen_cases.case_files(case))
    except (AssertionError, ValueError) as error:
        check(False, f"the generator stops: {error}")
        return
    stale = [name for name, text in regenerated.items() if (cases_dir / name).read_text() != text]
    check(not stale, f"case files differ from the generator's output: {stale}")


def main():
    cases_dir = Path(sys.argv[1]) if len(sys.argv) > 1 else gen_cases.CASES_DIR
    for test in (test_distance, test_score, test_segment_register, test_address_map, test_register_port):
        test()
    test_cases(cases_dir)

    for message in failures:
        print(f"FAIL: {message}")
    print(f"{checks} checks, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
