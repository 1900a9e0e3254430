"""Self-checks of the reference model, run by pytest or directly."""

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cashew_model as cm


def nominal_mismatches(word, trials=2000):
    rng = random.Random(7)
    matrix = cm.coefficients(word)
    mismatches = []
    for _ in range(trials):
        i0, i45, i90, i135 = (rng.randint(0, 4095) for _ in range(4))
        result = cm.calibrate(matrix, (i0, i45, i90, i135))
        wanted = ((i0 + i45 + i90 + i135 + 1) >> 1, i0 - i90, i45 - i135)
        if result != wanted:
            mismatches.append(((i0, i45, i90, i135), result, wanted))
    return mismatches


def test_nominal_identities():
    mismatches = nominal_mismatches(cm.NOMINAL_WORD)
    assert not mismatches, f"{len(mismatches)} mismatches, first {mismatches[0]}"


def test_angle_table():
    assert cm.ANGLE_TABLE == (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


def test_black_pixel():
    rng = random.Random(3)
    for _ in range(200):
        word = cm.make_word([[rng.randint(-256, 255) for _ in range(4)] for _ in range(3)])
        assert cm.site_result(word, (0, 0, 0, 0)) == (0, 0, 0)


def test_zero_vector():
    for s0 in (1, 2, 1000, 65535):
        assert cm.polar(s0, 0, 0) == (0, 1136)
    assert cm.polar(0, 0, 0) == (0, 0)
    assert cm.polar(0, 5000, -300) == (0, 0)


def test_dolp_saturates():
    assert cm.polar(100, 32767, 0)[0] == 4095
    assert cm.polar(65535, 0, 0)[0] == 0
    assert 4000 < cm.polar(2000, 2000, 0)[0] <= 4095


def test_aop_quadrants():
    # AoP 1024 is 45 degrees, so the vector angle is 90 degrees
    assert abs(cm.polar(4000, 0, 3000)[1] - 1024) <= 1
    assert abs(cm.polar(4000, -3000, 0)[1] - 2048) <= 1
    assert abs(cm.polar(4000, 0, -3000)[1] - 3072) <= 1
    assert cm.polar(4000, 3000, 0)[1] in (0, 4095)


def test_clamps():
    saturated = (4095, 4095, 4095, 4095)
    low = cm.make_word([[-256] * 4, [255] * 4, [-256] * 4])
    assert cm.calibrate(cm.coefficients(low), saturated) == (0, 32767, -32768)
    high = cm.make_word([[255] * 4, [0] * 4, [0] * 4])
    assert cm.calibrate(cm.coefficients(high), saturated)[0] == (4 * 255 * 4095 + 32) >> 6


def test_parity():
    assert cm.parity_ok(cm.NOMINAL_WORD)
    for bit in range(117):
        assert not cm.parity_ok(cm.NOMINAL_WORD ^ (1 << bit))


def test_interpolation_edges():
    line_a = list(range(100, 100 + cm.COLUMNS))
    line_b = list(range(5000, 5000 + cm.COLUMNS))
    sites = cm.interpolate(line_a, line_b)
    assert sites[0] == (100, 101, 5001, 5000)
    assert sites[1] == ((100 + 102 + 1) >> 1, 101, 5001, (5000 + 5002 + 1) >> 1)
    assert sites[2047] == (2146, 2147, 7047, 7046)


def packet_model(words, **options):
    model = cm.CashewModel(**options)
    for _ in range(32):
        model.step(cm.stimulus_word(0, 0, 0, 0))
    for _ in range(cm.RESET_DROP):
        model.step(cm.stimulus_word(1, 0, 0, 0))
    for word_type, data in words:
        model.step(cm.stimulus_word(1, 1, word_type, data))
    return model


def test_packet_wrap():
    new = [cm.make_word([[k, 0, 0, 0], [0] * 4, [0] * 4]) for k in range(1, 5)]
    words = [(cm.WORD_HEADER, cm.load_header(2046, 4))]
    for word in new:
        words.extend((cm.WORD_PAYLOAD, w) for w in cm.payload_words(word))
    model = packet_model(words)
    assert [model.calibration[c] for c in (2046, 2047, 0, 1)] == new
    assert model.calibration[2045] is None and model.calibration[2] is None
    assert model.load is None and model.flags == 0


def test_cut_load():
    new = [cm.make_word([[k, 0, 0, 0], [0] * 4, [0] * 4]) for k in range(1, 4)]
    words = [(cm.WORD_HEADER, cm.load_header(10, 3))]
    for word in new:
        words.extend((cm.WORD_PAYLOAD, w) for w in cm.payload_words(word))
    words = words[:1 + 5] + [(cm.WORD_HEADER, cm.register_header(cm.REGISTER_CTRL, 1))]
    model = packet_model(words)
    assert model.calibration[10] == new[0] and model.calibration[11] is None
    assert model.flags == cm.FLAG_FRAMING and model.cal_enable == 1


def test_stray_payload_and_clear():
    model = packet_model([(cm.WORD_PAYLOAD, 0)])
    assert model.flags == cm.FLAG_FRAMING
    model.step(cm.stimulus_word(1, 1, cm.WORD_HEADER, cm.register_header(cm.REGISTER_STATUS_CLEAR, 3)))
    assert model.flags == cm.FLAG_FRAMING
    model.step(cm.stimulus_word(1, 1, cm.WORD_HEADER, cm.register_header(cm.REGISTER_STATUS_CLEAR, 4)))
    assert model.flags == 0


def send_line(model, line_a, line_b, blanking=80):
    for k in range(cm.LINE_WORDS):
        data = cm.pixel_data(line_a[2 * k], line_b[2 * k], line_a[2 * k + 1], line_b[2 * k + 1])
        model.step(cm.stimulus_word(1, 1, cm.WORD_START if k == 0 else cm.WORD_PIXEL, data))
    for _ in range(blanking):
        model.step(cm.stimulus_word(1, 0, 0, 0))


def test_priming_and_delayed_line():
    rng = random.Random(11)
    rows = [[rng.randint(0, 4095) for _ in range(cm.COLUMNS)] for _ in range(8)]
    model = packet_model([(cm.WORD_HEADER, cm.register_header(cm.REGISTER_CTRL, 1))])
    model.calibration = [cm.NOMINAL_WORD] * cm.COLUMNS
    for _ in range(40):
        model.step(cm.stimulus_word(1, 0, 0, 0))
    send_line(model, rows[0], rows[1])
    send_line(model, rows[2], rows[3])
    model.step(cm.stimulus_word(1, 1, cm.WORD_PIXEL, 0))
    for _ in range(40):
        model.step(cm.stimulus_word(1, 0, 0, 0))
    send_line(model, rows[4], rows[5])
    send_line(model, rows[6], rows[7])
    assert [record["emit"] for record in model.lines] == [False, True, False, True]
    assert model.beats == cm.line_beats(rows[0], rows[3], model.calibration) + cm.line_beats(rows[4], rows[7], model.calibration)
    assert model.flags == cm.FLAG_FRAMING


def cut_line_model(rows, words, cut):
    """Primes with one line, then sends a line that the given word cuts after `words` words."""
    model = packet_model([(cm.WORD_HEADER, cm.register_header(cm.REGISTER_CTRL, 1))])
    model.calibration = [cm.NOMINAL_WORD] * cm.COLUMNS
    for _ in range(40):
        model.step(cm.stimulus_word(1, 0, 0, 0))
    send_line(model, rows[0], rows[1])
    for k in range(words):
        data = cm.pixel_data(rows[2][2 * k], rows[3][2 * k], rows[2][2 * k + 1], rows[3][2 * k + 1])
        model.step(cm.stimulus_word(1, 1, cm.WORD_START if k == 0 else cm.WORD_PIXEL, data))
    model.step(cut)
    return model


def test_cut_line_beats():
    rng = random.Random(13)
    rows = [[rng.randint(0, 4095) for _ in range(cm.COLUMNS)] for _ in range(4)]
    whole = cm.line_beats(rows[0], rows[3], [cm.NOMINAL_WORD] * cm.COLUMNS)
    valid_low = cm.stimulus_word(1, 0, 0, 0)
    header = cm.stimulus_word(1, 1, cm.WORD_HEADER, cm.register_header(cm.REGISTER_STATUS_CLEAR, 0))

    # even word count: the last column takes its left neighbor for 0 and 135 degrees
    for cut in (valid_low, header):
        model = cut_line_model(rows, 300, cut)
        [line] = model.cut_lines
        assert (len(line["beats"]), line["fewest"], line["most"], line["after"]) == (150, 150, 150, 0)
        assert line["beats"][:149] == whole[:149]
        c = 599
        edge = cm.site_field(*cm.site_result(cm.NOMINAL_WORD, (rows[0][c - 1], rows[0][c], rows[3][c], rows[3][c - 1])))
        assert line["beats"][149] == (whole[149] & ~(((1 << 40) - 1) << 120)) | (edge << 120)
        assert line["beats"][149] != whole[149]
        assert model.beats == [] and model.flags & cm.FLAG_FRAMING

    # odd word count: the last two columns make no beat, so every beat is as in the whole line
    model = cut_line_model(rows, 601, valid_low)
    [line] = model.cut_lines
    assert (len(line["beats"]), line["fewest"], line["most"]) == (300, 300, 300)
    assert line["beats"] == whole[:300]

    # reset: any number of beats, and the beat with the last column is left open
    model = cut_line_model(rows, 500, cm.stimulus_word(0, 0, 0, 0))
    [line] = model.cut_lines
    assert (len(line["beats"]), line["fewest"], line["most"]) == (249, 0, 250)
    assert line["beats"] == whole[:249]


def test_reset_right_after_line_is_refused():
    model = packet_model([(cm.WORD_HEADER, cm.register_header(cm.REGISTER_CTRL, 1))])
    model.calibration = [cm.NOMINAL_WORD] * cm.COLUMNS
    for _ in range(40):
        model.step(cm.stimulus_word(1, 0, 0, 0))
    send_line(model, [0] * cm.COLUMNS, [0] * cm.COLUMNS)
    send_line(model, [0] * cm.COLUMNS, [0] * cm.COLUMNS, blanking=10)
    try:
        model.step(cm.stimulus_word(0, 0, 0, 0))
    except cm.AmbiguousStimulus:
        return
    raise AssertionError("reset 10 cycles after an emitted line was accepted")


def test_dark_site():
    # four intensities of 50 under the nominal word give S0 100 with S1 = S2 = 0
    assert cm.site_result(cm.NOMINAL_WORD, (50, 50, 50, 50)) == (100, 0, 1136)
    assert cm.site_result(cm.NOMINAL_WORD, (50, 50, 50, 50), 100) == (100, 0, 1136)
    assert cm.site_result(cm.NOMINAL_WORD, (50, 50, 50, 50), 101) == (100, 0, 0)
    assert cm.site_result(cm.NOMINAL_WORD, (50, 50, 50, 50), 200) == (100, 0, 0)

    # S0 at the level is sent as computed, one below is dark
    lit = cm.site_result(cm.NOMINAL_WORD, (150, 50, 100, 99), 200)
    assert lit == (200,) + cm.polar(200, 50, -49) and lit[1:] != (0, 0)
    assert cm.site_result(cm.NOMINAL_WORD, (150, 50, 100, 98), 200) == (199, 0, 0)

    # the highest S0 that calibration can give is below 65,535
    high = cm.make_word([[255] * 4, [64, 0, -64, 0], [0, 64, 0, -64]])
    assert cm.site_result(high, (4095,) * 4) == (65264, 0, 1136)
    assert cm.site_result(high, (4095,) * 4, 0xFFFF) == (65264, 0, 0)
    assert cm.site_result(cm.NOMINAL_WORD, (0, 0, 0, 0), 0xFFFF) == (0, 0, 0)


def dark_rows(seed, count):
    rng = random.Random(seed)
    return [[rng.randint(0, 4095) for _ in range(cm.COLUMNS)] for _ in range(count)]


def enabled_model(**options):
    model = packet_model([(cm.WORD_HEADER, cm.register_header(cm.REGISTER_CTRL, 1))], **options)
    model.calibration = [cm.NOMINAL_WORD] * cm.COLUMNS
    for _ in range(40):
        model.step(cm.stimulus_word(1, 0, 0, 0))
    return model


def write_dark_level(model, value, idle):
    model.step(cm.stimulus_word(1, 1, cm.WORD_HEADER, cm.register_header(cm.REGISTER_DARK_LEVEL, value)))
    for _ in range(idle):
        model.step(cm.stimulus_word(1, 0, 0, 0))


def test_dark_level_by_release():
    rows = dark_rows(19, 4)
    beats = {}
    for release in cm.RELEASES:
        model = enabled_model(release=release)
        send_line(model, rows[0], rows[1])
        write_dark_level(model, 0xABCD0000 | 4000, 79)
        send_line(model, rows[2], rows[3])
        beats[release] = model.beats
    table = [cm.NOMINAL_WORD] * cm.COLUMNS
    assert beats["2.1"] == cm.line_beats(rows[0], rows[3], table)
    assert beats["2.2"] == cm.line_beats(rows[0], rows[3], table, dark_level=4000)
    assert beats["2.1"] != beats["2.2"]


def test_dark_level_written_close_to_a_line():
    rows = dark_rows(23, 4)
    for distance, choices in ((9, [4000]), (8, [4000]), (7, [0, 4000]), (1, [0, 4000])):
        for dark_choice in (None, "old", "new"):
            model = enabled_model(dark_choice=dark_choice)
            send_line(model, rows[0], rows[1], blanking=80 - distance)
            write_dark_level(model, 4000, distance - 1)
            try:
                send_line(model, rows[2], rows[3])
            except cm.AmbiguousStimulus:
                assert dark_choice is None and len(choices) == 2
                continue
            assert dark_choice is not None or len(choices) == 1
            record = model.lines[-1]
            assert record["dark_choices"] == choices
            assert record["dark_level"] == (choices[-1] if dark_choice == "new" else choices[0])


def test_dark_level_follows_its_line():
    rows = dark_rows(29, 10)
    table = [cm.NOMINAL_WORD] * cm.COLUMNS

    # a write right after a line, then a start after short blanking, which is not emitted
    model = enabled_model()
    send_line(model, rows[0], rows[1])
    send_line(model, rows[2], rows[3], blanking=0)
    write_dark_level(model, 4000, 3)
    send_line(model, rows[4], rows[5])
    send_line(model, rows[6], rows[7])
    assert [r["emit"] for r in model.lines] == [False, True, False, True]
    assert model.beats == cm.line_beats(rows[0], rows[3], table) + cm.line_beats(rows[4], rows[7], table, dark_level=4000)
    assert model.flags == cm.FLAG_FRAMING

    # the same with exactly 16 blanking cycles, so the next line is emitted with the new value
    model = enabled_model()
    send_line(model, rows[0], rows[1])
    send_line(model, rows[2], rows[3], blanking=0)
    write_dark_level(model, 4000, cm.MIN_BLANKING - 1)
    send_line(model, rows[4], rows[5])
    assert [r["emit"] for r in model.lines] == [False, True, True]
    assert model.beats == cm.line_beats(rows[0], rows[3], table) + cm.line_beats(rows[2], rows[5], table, dark_level=4000)
    assert model.flags == 0

    # a line cut by a low pix_valid keeps its own value
    model = cut_line_model(rows, 700, cm.stimulus_word(1, 0, 0, 0))
    write_dark_level(model, 4000, 2)
    send_line(model, rows[4], rows[5])
    [line] = model.cut_lines
    assert line["beats"] == cut_line_model(rows, 700, cm.stimulus_word(1, 0, 0, 0)).cut_lines[0]["beats"]
    assert [r["emit"] for r in model.lines] == [False, True, False]


def test_dark_level_reset():
    rows = dark_rows(31, 6)
    model = enabled_model()
    write_dark_level(model, 4000, 40)
    send_line(model, rows[0], rows[1])
    for _ in range(32):
        model.step(cm.stimulus_word(0, 0, 0, 0))
    for _ in range(cm.RESET_DROP + 20):
        model.step(cm.stimulus_word(1, 0, 0, 0))
    model.step(cm.stimulus_word(1, 1, cm.WORD_HEADER, cm.register_header(cm.REGISTER_CTRL, 1)))
    for _ in range(40):
        model.step(cm.stimulus_word(1, 0, 0, 0))
    send_line(model, rows[2], rows[3])
    send_line(model, rows[4], rows[5])
    assert model.dark_level == 0
    assert [r["emit"] for r in model.lines] == [False, False, True]
    assert model.beats == cm.line_beats(rows[2], rows[5], [cm.NOMINAL_WORD] * cm.COLUMNS)


def run_all():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_") and callable(item)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(run_all())
