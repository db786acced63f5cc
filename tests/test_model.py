#!/usr/bin/env python3
"""Hand-computed checks of the reference model."""

import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import eps_model as model  # noqa: E402


def window_frame(background, pixels):
    """9 x 9 frame whose centre pixel sees pixels {(dx, dy): value} in its window."""
    frame = np.full((9, 9), background, np.int64)
    for (dx, dy), value in pixels.items():
        frame[4 - dy, 4 + dx] = value
    return frame


def centre_output(frame, gain):
    output, detail = model.filter_frame(frame, gain, detail=True)
    return int(output[4, 4]), {name: value[..., 4, 4] for name, value in detail.items()}


# Tap table

def test_tap_table():
    assert model.TAP_TABLE == model.PRINTED_TAPS
    assert model.ACROSS == model.PRINTED_ACROSS
    assert len(model.POSITIONS) == 57
    assert all(taps[4] == (0, 0) for taps in model.TAP_TABLE)
    assert sum(model.WEIGHTS) == 256


# Frame level

def test_flat_image_gives_itself():
    for value in (0, 1, 100, 255):
        for gain in (0, 16, 63):
            for shape in ((1, 1), (3, 7), (12, 5)):
                frame = np.full(shape, value)
                assert (model.filter_frame(frame, gain) == value).all()


def test_single_bright_pixel():
    # Centre: every direction holds the bright pixel, so all V tie at 80,000 and d0 is taken.
    # N = 256*100 + 70*100 + 16*2*200 = 39,000, out 152.
    # Just above and below: d0 is the lowest direction with V = 0, and its across tap is bright.
    # N = 25,600 + 16*2*(200 - 200 - 100) = 22,400, exactly 87.5, out 88.
    frame = np.full((11, 11), 100)
    frame[5, 5] = 200
    expected = np.full((11, 11), 100)
    expected[5, 5] = 152
    expected[4, 5] = 88
    expected[6, 5] = 88
    assert (model.filter_frame(frame, 2) == expected).all()


def test_single_bright_pixel_variance():
    value, detail = centre_output(window_frame(100, {(0, 0): 200}), 0)
    assert (detail["variance"] == 80000).all()
    assert detail["direction"] == 0
    assert value == 127


def test_tie_goes_to_lower_direction():
    # d0 and d4 each hold one 200 (V = 80,000), the other six one 255 at k = 4 (V = 192,200).
    # d0 gives 25,600 + 28*100 = 28,400, out 111, and d4 would give 26,400, out 103.
    pixels = {(2, 0): 200, (0, 3): 200}
    for d in (1, 2, 3, 5, 6, 7):
        pixels[model.TAP_TABLE[d][8]] = 255
    value, detail = centre_output(window_frame(100, pixels), 16)
    assert detail["variance"].tolist() == [80000, 192200, 192200, 192200, 80000, 192200, 192200, 192200]
    assert detail["direction"] == 0
    assert detail["numerator"][0] == 28400
    assert detail["numerator"][4] == 26400
    assert value == 111


def test_rounding_half_up():
    # Background 1, a 9 just above: d0 wins and N = 256 - 16*1*8 = 128, exactly one half, out 1
    value, detail = centre_output(window_frame(1, {(0, 1): 9}), 1)
    assert detail["direction"] == 0
    assert detail["chosen"] == 128
    assert value == 1

    # Background 100, a 200 just above: N = 25,600 - 1,600*gain
    value, detail = centre_output(window_frame(100, {(0, 1): 200}), 2)
    assert detail["chosen"] == 22400
    assert value == 88
    value, detail = centre_output(window_frame(100, {(0, 1): 200}), 3)
    assert detail["chosen"] == 20800
    assert value == 81


def test_clamp():
    frame = np.full((11, 11), 100)
    frame[5, 5] = 200
    output, detail = model.filter_frame(frame, 63, detail=True)
    assert detail["chosen"][5, 5] == 32600 + 16 * 63 * 200
    assert output[5, 5] == 255
    assert detail["chosen"][4, 5] == 25600 - 16 * 63 * 100
    assert output[4, 5] == 0


def test_extremes():
    # Horizontal stripes of 255 and 0 reach the largest V and both ends of N.
    frame = np.zeros((12, 16), np.int64)
    frame[0::2] = 255
    output, detail = model.filter_frame(frame, 63, detail=True)
    assert detail["variance"].max() == 1300500
    assert detail["chosen"].max() == 579360
    assert detail["chosen"].min() == -514080
    assert (output == frame).all()


def test_output_range_random():
    rng = np.random.default_rng(1)
    for gain in (0, 17, 63):
        frame = rng.integers(0, 256, (20, 30))
        output, detail = model.filter_frame(frame, gain, detail=True)
        assert output.dtype == np.uint8
        assert (output == np.clip((detail["chosen"] + 128) // 256, 0, 255)).all()


# Stream level

def test_stream_single_pixel_frame():
    # Pixel at 0, border slots 1..4, virtual rows 1..4 at 5, 10, 15, 20, each with 4 border slots.
    # Output (0, 0) comes from slot (4, 4), the last border slot of row 4 at cycle 24.
    beats = model.frame_beats(np.array([[7]]), registers=(1, 1, 16))
    outputs, flags = model.expected_stream(beats)
    assert flags == []
    assert outputs == [model.Output(32, 0, 0, 7, 1, 1, 24)]


def test_stream_two_line_frame():
    # Rows of 3 take 7 cycles: rows 0 and 1 at 0 and 7, virtual rows 2 to 5 at 14, 21, 28, 35.
    pixels = np.arange(6).reshape(2, 3) * 40
    beats = model.frame_beats(pixels, start=100, registers=(3, 2, 16))
    outputs, flags = model.expected_stream(beats)
    assert flags == []
    assert [out.slot - 100 for out in outputs] == [32, 33, 34, 39, 40, 41]
    assert all(out.cycle == out.slot + model.LATENCY for out in outputs)
    assert [(out.tuser, out.tlast) for out in outputs] == [(1, 0), (0, 0), (0, 1), (0, 0), (0, 0), (0, 1)]
    image = model.filter_frame(pixels, 16)
    assert [out.data for out in outputs] == image.ravel().tolist()


def test_stream_back_to_back_frames():
    rng = np.random.default_rng(2)
    beats, images, start = [], [], 0
    for rows, columns, gain in ((4, 6, 16), (1, 2, 0), (5, 1, 63)):
        pixels = rng.integers(0, 256, (rows, columns))
        beats += model.frame_beats(pixels, start, registers=(columns, rows, gain))
        images.append(model.filter_frame(pixels, gain))
        start = model.next_frame_start(beats[-1].cycle, columns + 4)
    outputs, flags = model.expected_stream(beats)
    assert flags == []
    assert [out.data for out in outputs] == np.concatenate([image.ravel() for image in images]).tolist()
    assert sum(out.tuser for out in outputs) == 3


def test_stream_rule_breaks():
    line = [model.Beat(c, 10, int(c == 0), int(c == 3), (4, 2, 16) if c == 0 else None) for c in range(4)]

    # tuser in mid-line abandons the frame, and a wrong tlast is flagged
    beats = line[:2] + [model.Beat(2, 10, 1, 0), model.Beat(3, 10, 0, 1)]
    outputs, flags = model.expected_stream(beats)
    assert flags[0] == (2, "SOF_IN_LINE")
    assert (3, "TLAST_ERR") in flags

    # A pixel in a border slot is dropped, and the next one starts row 1 after the border
    beats = line + [model.Beat(5, 10, 0, 0)] + [model.Beat(8 + c, 10, 0, int(c == 3)) for c in range(4)]
    outputs, flags = model.expected_stream(beats)
    assert flags == [(5, "LINE_GAP")]
    assert len(outputs) == 8

    # tuser while waiting for row 1, then a pixel after the flush
    beats = line + [model.Beat(9, 10, 1, 0)]
    outputs, flags = model.expected_stream(beats)
    assert flags[0] == (9, "FRAME_SHORT")
    assert outputs == []
    end = model.next_frame_start(3 + 8, 4 + 4)
    beats = line + [model.Beat(8 + c, 10, 0, int(c == 3)) for c in range(4)] + [model.Beat(end, 10, 0, 0)]
    outputs, flags = model.expected_stream(beats)
    assert flags == [(end, "UNFRAMED")]
    assert len(outputs) == 8
    assert outputs[-1].slot == end - 1

    # Virtual row 2 has pixel slots at 16..19 and border slots at 20..23, all of them FLUSH
    rows = line + [model.Beat(8 + c, 10, 0, int(c == 3)) for c in range(4)]
    outputs, flags = model.expected_stream(rows + [model.Beat(17, 10, 0, 0), model.Beat(21, 10, 0, 0)])
    assert flags == [(17, "UNFRAMED"), (21, "UNFRAMED")]
    assert len(outputs) == 8
    for cut in (16, 20):
        outputs, flags = model.expected_stream(rows + [model.Beat(cut, 10, 1, 0)])
        assert flags[0] == (cut, "FLUSH_CUT")
        assert outputs == []



def test_stream_line_period():
    # With one gap after every line, each output pixel leaves 4P + 12 cycles after its input pixel
    rng = np.random.default_rng(5)
    for gap in (4, 5, 16, 40):
        for rows, columns in ((1, 3), (2, 6), (3, 1), (4, 9), (6, 5)):
            pixels = rng.integers(0, 256, (rows, columns))
            registers = (columns, rows, 16)
            beats = model.frame_beats(pixels, start=50, line_gap=gap, registers=registers)
            period = columns + gap if rows > 1 else columns + 4
            outputs, flags = model.expected_stream(beats)
            assert flags == []
            assert [out.cycle - beat.cycle for out, beat in zip(outputs, beats)] == [4 * period + 12] * len(beats)

            # the next start of frame is free from rule 5's edge on, and cuts the flush one edge before
            end = model.next_frame_start(beats[-1].cycle, period)
            assert end == beats[-1].cycle + 5 + 4 * period
            for at, wanted in ((end - 1, [(end - 1, "FLUSH_CUT")]), (end, [])):
                _, flags = model.expected_stream(beats + [model.Beat(at, 1, 1, int(columns == 1), registers)])
                assert flags == wanted


def test_stream_virtual_row_wait():
    # Rows of 6 every 22 cycles: row 1 takes 22..27 and its border slots 28..31, virtual rows start at 44,
    # 66, 88 and 110, each with its slots in the first 10 cycles
    pixels = np.arange(12).reshape(2, 6)
    beats = model.frame_beats(pixels, line_gap=16, registers=(6, 2, 16))
    outputs, _ = model.expected_stream(beats)
    assert [out.slot for out in outputs] == [88 + c + 4 for c in range(6)] + [110 + c + 4 for c in range(6)]

    # the empty cycles before a virtual row belong to the flush
    for at in (32, 43, 54, 65):
        _, flags = model.expected_stream(beats + [model.Beat(at, 5, 1, 0)])
        assert flags[0] == (at, "FLUSH_CUT")
        stray, flags = model.expected_stream(beats + [model.Beat(at, 5, 0, 0)])
        assert flags == [(at, "UNFRAMED")]
        assert stray == outputs


def test_stream_shortest_period():
    # The virtual rows take the shortest line period of the frame, wherever it is
    for starts, period in (((0, 9, 18, 53), 9), ((0, 30, 39, 74), 9), ((0, 40, 80, 91), 11), ((0, 20, 40, 60), 20)):
        beats = [model.Beat(start + c, 10 * r + c, int(r + c == 0), int(c == 4), (5, 4, 16) if r + c == 0 else None)
                 for r, start in enumerate(starts) for c in range(5)]
        assert model.line_period(starts, 5) == period
        outputs, flags = model.expected_stream(beats)
        assert flags == []
        virtual = max(starts[-1] + period, starts[-1] + 4 + 5)
        assert [out.slot for out in outputs] == [virtual + r * period + c + 4 for r in range(4) for c in range(5)]
        end = model.next_frame_start(beats[-1].cycle, period)
        assert model.expected_stream(beats + [model.Beat(end - 1, 1, 1, 0)])[1] == [(end - 1, "FLUSH_CUT")]
        assert model.expected_stream(beats + [model.Beat(end, 1, 1, 0)])[1] == []


def test_stream_period_limits():
    # a bubble late in the last line delays virtual row 2 to five cycles after the line's end
    beats = model.frame_beats(np.zeros((2, 4)), registers=(4, 2, 16))
    beats[-1] = beats[-1]._replace(cycle=beats[-1].cycle + 3)
    outputs, _ = model.expected_stream(beats)
    assert [out.slot for out in outputs[:4]] == [14 + 5 + 2 * 8 + c + 4 for c in range(4)]

    # with 16 idle cycles after a line a bubble of 3 leaves virtual row 2 at s + P, so the flush ends at
    # s + 87, before rule 5's edge e + 5 + 4P = s + 91, and a start of frame in between is taken without a flag
    beats = model.frame_beats(np.zeros((2, 4)), line_gap=16, registers=(4, 2, 16))
    beats[-1] = beats[-1]._replace(cycle=beats[-1].cycle + 3)
    start = beats[4].cycle
    assert model.next_frame_start(beats[-1].cycle, 20) == start + 91
    outputs, flags = model.expected_stream(beats + [model.Beat(start + 87, 1, 1, 0)])
    assert flags == [(start + 87, "FLUSH_CUT")]
    outputs, flags = model.expected_stream(beats + [model.Beat(start + 88, 1, 1, 0)])
    assert flags == [] and len(outputs) == 8

    # a period beyond 65,535 cycles is taken as 65,535
    beats = model.frame_beats(np.zeros((2, 2)), line_gap=70000, registers=(2, 2, 16))
    outputs, _ = model.expected_stream(beats)
    assert outputs[0].slot == 70002 + 3 * model.MAX_PERIOD + 4


# Smoothing bypass

def test_bypass_frame_is_its_input():
    rng = np.random.default_rng(3)
    for shape in ((1, 1), (1, 5), (5, 1), (2, 2), (7, 12), (20, 30)):
        frame = rng.integers(0, 256, shape)
        for gain in (0, 16, 63):
            assert (model.output_frame(frame, gain, bypass=True) == frame).all()
            assert (model.output_frame(frame, gain) == model.filter_frame(frame, gain)).all()

    # GAIN 0 still smooths along the chosen direction, so it is no bypass
    frame = rng.integers(0, 256, (20, 30))
    assert (model.filter_frame(frame, 0) != frame).mean() > 0.9


def test_stream_bypass():
    # The same beats with BYPASS set give the same transfers, each carrying its own input pixel
    rng = np.random.default_rng(4)
    pixels = [rng.integers(0, 256, shape) for shape in ((3, 4), (2, 3), (5, 2))]

    def beats(bypass):
        result, start = [], 0
        for index, frame in enumerate(pixels):
            rows, columns = frame.shape
            result += model.frame_beats(frame, start, registers=(columns, rows, 20, bypass[index]))
            start = model.next_frame_start(result[-1].cycle, columns + 4)
        return result

    smoothed, flags = model.expected_stream(beats((0, 0, 0)))
    assert flags == []
    passed, flags = model.expected_stream(beats((1, 1, 1)))
    assert flags == []
    assert [(o.cycle, o.row, o.column, o.tuser, o.tlast) for o in passed] == \
        [(o.cycle, o.row, o.column, o.tuser, o.tlast) for o in smoothed]
    assert [o.data for o in passed] == np.concatenate([frame.ravel() for frame in pixels]).tolist()

    # Each frame keeps its own setting, the outputs that leave after the next start of frame included
    mixed, _ = model.expected_stream(beats((1, 0, 1)))
    assert mixed[11].cycle > beats((1, 0, 1))[12].cycle
    assert [o.data for o in mixed[:12]] == pixels[0].ravel().tolist()
    assert [o.data for o in mixed[12:18]] == model.filter_frame(pixels[1], 20).ravel().tolist()
    assert model.filter_frame(pixels[1], 20).ravel().tolist() != pixels[1].ravel().tolist()
    assert [o.data for o in mixed[18:]] == pixels[2].ravel().tolist()

    # Registers given without BYPASS keep the value in force
    frame = rng.integers(0, 256, (2, 3))
    kept = model.frame_beats(frame, 0, registers=(3, 2, 16, 1))
    kept += model.frame_beats(frame, model.next_frame_start(kept[-1].cycle, 3 + 4), registers=(3, 2, 16))
    outputs, _ = model.expected_stream(kept)
    assert [o.data for o in outputs] == frame.ravel().tolist() * 2


def test_bypass_rule_breaks():
    # A bypassed frame cut by a tuser in mid-line sets SOF_IN_LINE as a smoothed one does
    line = [model.Beat(c, 10 + c, int(c == 0), int(c == 3), (4, 2, 16, 1) if c == 0 else None) for c in range(4)]
    beats = line[:2] + [model.Beat(2, 10, 1, 0), model.Beat(3, 10, 0, 1)]
    outputs, flags = model.expected_stream(beats)
    assert flags[0] == (2, "SOF_IN_LINE")
    assert (3, "TLAST_ERR") in flags
    smoothed = [b._replace(registers=(4, 2, 16, 0)) if b.registers else b for b in beats]
    assert model.expected_stream(smoothed)[1] == flags


# Frame settings hold

HOLD = 0x18


def test_hold_register():
    registers = model.Registers()
    assert registers.read(HOLD) == (0, model.OKAY)
    assert registers.write(HOLD, 1, 0xE) == model.OKAY
    assert registers.read(HOLD) == (0, model.OKAY)
    assert registers.write(HOLD + 3, 0xFFFFFFFF, 0x1) == model.OKAY
    assert registers.read(HOLD + 1) == (1, model.OKAY)
    assert registers.write(HOLD, 0xFFFFFFFE, 0xF) == model.OKAY
    assert registers.hold == 0

    # 0x14 stays unmapped, and CONTROL written with every bit set sets BYPASS alone
    for address in range(0x14, 0x18):
        assert registers.read(address) == (0, model.SLVERR)
        assert registers.write(address, 0xFFFFFFFF) == model.SLVERR
    assert registers.write(0x10, 0xFFFFFFFF) == model.OKAY
    assert registers.settings() == (512, 512, 16, 1, 0)
    for address in range(0x1C, 0x100, 4):
        assert registers.read(address) == (0, model.SLVERR)
        assert registers.write(address, 0xFFFFFFFF) == model.SLVERR
    assert registers.settings() == (512, 512, 16, 1, 0)

    # an AXI reset clears HOLD with the other registers
    registers.write(HOLD, 1)
    registers.write(0x00, 7)
    registers.reset()
    assert registers.settings() == model.RESET_REGISTERS


def hold_sequence_frame(offset, first_write):
    """Gain and BYPASS of a frame whose start of frame comes offset edges after a write of the sequence.

    The frame before copies GAIN 20 and BYPASS 0. GAIN 30 is written after it, then HOLD = 1 at T1,
    CONTROL = 1 at T2 = T1 + 6 and HOLD = 0 at T3 = T2 + 6."""
    rng = np.random.default_rng(10 + offset)
    before = rng.integers(0, 256, (3, 6))
    pixels = rng.integers(0, 256, (3, 6))
    beats = model.frame_beats(before, 0, registers=(6, 3, 20, 0, 0))
    start = model.next_frame_start(beats[-1].cycle, 6 + 4) + 20
    t1 = start - offset - 6 * first_write
    writes = [model.Write(t1 - 6, 0x08, 30), model.Write(t1, HOLD, 1), model.Write(t1 + 6, 0x10, 1),
              model.Write(t1 + 12, HOLD, 0)]
    beats += model.frame_beats(pixels, start)
    outputs, flags = model.expected_stream(beats, writes=writes)
    assert flags == []
    data = [out.data for out in outputs[18:]]
    for gain, bypass in ((30, 0), (20, 0), (30, 1)):
        if data == model.output_frame(pixels, gain, bypass).ravel().tolist():
            return start - t1, gain, bypass
    raise AssertionError(f"frame at offset {offset} of write {first_write} took no whole setting")


def test_hold_sequence_edges():
    # T1 or earlier: the registers; T1 + 1 to T3: the frame before's copies; T3 + 1 or later: the registers
    for write in range(3):
        for offset in range(-2, 3):
            since_t1, gain, bypass = hold_sequence_frame(offset, write)
            if since_t1 <= 0:
                assert (gain, bypass) == (30, 0)
            elif since_t1 <= 12:
                assert (gain, bypass) == (20, 0)
            else:
                assert (gain, bypass) == (30, 1)


def test_hold_keeps_line_length():
    # Lines of one pixel kept while LINE_LENGTH is 5, and lines of five kept while it is 1
    rng = np.random.default_rng(11)
    for old, new in ((1, 5), (5, 1)):
        before = rng.integers(0, 256, (3, old))
        pixels = rng.integers(0, 256, (3, old))
        beats = model.frame_beats(before, 0, registers=(old, 3, 20, 0, 1))
        start = model.next_frame_start(beats[-1].cycle, old + 4)
        writes = [model.Write(start - 30, 0x00, new), model.Write(start - 24, 0x04, 2),
                  model.Write(start - 18, 0x08, 40), model.Write(start - 12, 0x10, 1)]
        kept = model.frame_beats(pixels, start)
        outputs, flags = model.expected_stream(beats + kept, writes=writes)
        assert flags == []
        assert [o.data for o in outputs[3 * old:]] == model.filter_frame(pixels, 20).ravel().tolist()
        assert [o.tlast for o in outputs[3 * old:]] == [int(c == old - 1) for _ in range(3) for c in range(old)]

        # the first pixel's tlast is checked against the kept length
        wrong = [kept[0]._replace(tlast=1 - kept[0].tlast)] + kept[1:]
        _, flags = model.expected_stream(beats + wrong, writes=writes)
        assert flags == [(start, "TLAST_ERR")]

        # with HOLD cleared the next frame takes all four new values
        after = rng.integers(0, 256, (2, new))
        later = model.next_frame_start(kept[-1].cycle, old + 4)
        outputs, flags = model.expected_stream(beats + kept + model.frame_beats(after, later),
                                               writes=writes + [model.Write(later - 6, HOLD, 0)])
        assert flags == []
        assert [o.data for o in outputs[6 * old:]] == after.ravel().tolist()


def test_hold_first_frame_after_core_reset():
    # The stream starts after a core reset, so its first start of frame copies the registers with HOLD at 1
    rng = np.random.default_rng(12)
    first, second = rng.integers(0, 256, (2, 3)), rng.integers(0, 256, (2, 3))
    beats = model.frame_beats(first, 0, registers=(3, 2, 25, 1, 1))
    start = model.next_frame_start(beats[-1].cycle, 3 + 4)
    beats += model.frame_beats(second, start, registers=(4, 5, 50, 0))
    outputs, flags = model.expected_stream(beats)
    assert flags == []
    assert [o.data for o in outputs] == first.ravel().tolist() + second.ravel().tolist()


def test_hold_axi_reset():
    # A start of frame at the edge that the AXI reset clears after keeps the copies whole, one edge later
    # it takes the reset values, 512-pixel lines that a 4-pixel line breaks
    rng = np.random.default_rng(13)
    before, pixels = rng.integers(0, 256, (1, 4)), rng.integers(0, 256, (1, 4))
    beats = model.frame_beats(before, 0, registers=(4, 1, 30, 1, 1))
    start = model.next_frame_start(beats[-1].cycle, 4 + 4)
    beats += model.frame_beats(pixels, start)
    written = [model.Write(start - 20, 0x00, 3), model.Write(start - 14, 0x10, 0)]
    outputs, flags = model.expected_stream(beats, writes=written + [model.Write(start, None, 0)])
    assert flags == []
    assert [o.data for o in outputs] == before.ravel().tolist() + pixels.ravel().tolist()
    outputs, flags = model.expected_stream(beats, writes=written + [model.Write(start - 1, None, 0)])
    assert flags == [(start + 3, "TLAST_ERR")]
    assert [o.data for o in outputs] == before.ravel().tolist()


def main():
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
