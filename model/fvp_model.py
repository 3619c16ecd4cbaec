import sys

COLUMNS = 1024
BEATS_PER_ROW = 256
FRAME_ROWS = 12
OUT_ROWS = 8
FRAME_BEATS = FRAME_ROWS * BEATS_PER_ROW
WORDS = OUT_ROWS * BEATS_PER_ROW
PIXEL_DIGITS = 24
RESULT_DIGITS = 41
CONFIG_DIGITS = 4


# sharpness

def log_code(sml):
    if sml == 0:
        return 0
    e = sml.bit_length() - 1
    if e >= 6:
        m = (sml >> (e - 6)) & 63
    else:
        m = (sml << (6 - e)) & 63
    return 64 * e + m


def modified_laplacian(luma):
    # rows 1..10 of the frame, columns -1..1024, with the end pixels repeated
    padded = [[row[0]] * 2 + list(row) + [row[-1]] * 2 for row in luma]
    lines = []
    for y in range(1, FRAME_ROWS - 1):
        above = padded[y - 1]
        here = padded[y]
        below = padded[y + 1]
        line = []
        for i in range(1, COLUMNS + 3):
            centre = 2 * here[i]
            line.append(abs(centre - here[i - 1] - here[i + 1]) + abs(centre - above[i] - below[i]))
        lines.append(line)
    return lines


def sharpness(luma):
    lines = modified_laplacian(luma)
    codes = []
    for r in range(OUT_ROWS):
        columns = [a + b + c for a, b, c in zip(lines[r], lines[r + 1], lines[r + 2])]
        codes.append([log_code(columns[x] + columns[x + 1] + columns[x + 2]) for x in range(COLUMNS)])
    return codes


# state update

def update(state, plane, code, color):
    if plane == 0:
        return (code, 0, 0, code, 0, color)
    peak, below, above, last, peak_plane, peak_color = state
    if code > peak:
        return (code, last, 0, code, plane, color)
    if peak_plane == plane - 1:
        above = code
    return (peak, below, above, code, peak_plane, peak_color)


def state_bits(state):
    peak, below, above, last, peak_plane, color = state
    return peak | below << 10 | above << 20 | last << 30 | peak_plane << 40 | color << 48


def strip_states(planes, frames):
    states = None
    for plane, (luma, color) in enumerate(frames[:planes]):
        codes = sharpness(luma)
        updated = []
        for r in range(OUT_ROWS):
            row_codes = codes[r]
            row_colors = color[r + 2]
            base = r * COLUMNS
            for x in range(COLUMNS):
                old = None if plane == 0 else states[base + x]
                updated.append(update(old, plane, row_codes[x], row_colors[x]))
        states = updated
    return states


# fit

def fit(state, planes, z_step):
    peak, below, above, last, peak_plane, color = state
    offset = 0
    confidence = 0
    if 0 < peak_plane < planes - 1:
        curvature = 2 * peak - below - above
        if curvature < 0:
            raise ValueError("negative curvature in state %r" % (state,))
        if curvature > 0:
            n = 32 * (above - below)
            offset = n // curvature if n >= 0 else -(-n // curvature)
            confidence = min(curvature, 255)
    position = 64 * peak_plane + offset
    height = (position * z_step) >> 14
    if not 0 <= position < 1 << 14 or height >= 1 << 16:
        raise ValueError("height out of range for state %r" % (state,))
    return height, color, confidence


def result_pixel(height, texture, confidence):
    return height | texture << 16 | confidence << 32


def result_beats(states, planes, z_step, first_of_stack):
    beats = []
    for w in range(WORDS):
        data = 0
        for k in range(4):
            data |= result_pixel(*fit(states[4 * w + k], planes, z_step)) << (40 * k)
        beats.append((int(first_of_stack and w == 0), int(w == WORDS - 1), data))
    return beats


def run_stack(planes, strips, z_step, frames):
    if not 1 <= planes <= 256 or not 1 <= strips <= 1023 or not 0 <= z_step <= 0xFFFF:
        raise ValueError("configuration out of range")
    if len(frames) != planes * strips:
        raise ValueError("expected %d frames, got %d" % (planes * strips, len(frames)))
    beats = []
    for s in range(strips):
        states = strip_states(planes, frames[s * planes:(s + 1) * planes])
        beats.extend(result_beats(states, planes, z_step, s == 0))
    return beats


# stream packing

def pack_frame(luma, color):
    beats = []
    for y in range(FRAME_ROWS):
        for c in range(BEATS_PER_ROW):
            data = 0
            for k in range(4):
                x = 4 * c + k
                data |= (luma[y][x] | color[y][x] << 8) << (24 * k)
            beats.append(data)
    return beats


def unpack_frames(beats):
    if len(beats) % FRAME_BEATS:
        raise ValueError("beat count %d is not a whole number of frames" % len(beats))
    frames = []
    for start in range(0, len(beats), FRAME_BEATS):
        luma = [[0] * COLUMNS for _ in range(FRAME_ROWS)]
        color = [[0] * COLUMNS for _ in range(FRAME_ROWS)]
        for i in range(FRAME_BEATS):
            data = beats[start + i]
            y, c = divmod(i, BEATS_PER_ROW)
            for k in range(4):
                pixel = (data >> (24 * k)) & 0xFFFFFF
                luma[y][4 * c + k] = pixel & 0xFF
                color[y][4 * c + k] = pixel >> 8
        frames.append((luma, color))
    return frames


def result_word(beat):
    tuser, tlast, data = beat
    return tuser << 161 | tlast << 160 | data


# hex files

def write_hex(path, values, digits, comment):
    with open(path, "w", newline="\n") as out:
        out.write("// %s\n" % comment)
        for value in values:
            out.write("%0*x\n" % (digits, value))


def read_hex(path):
    values = []
    with open(path) as source:
        for line in source:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_config(path):
    planes, strips, z_step = read_hex(path)
    return planes, strips, z_step


# self-test

def check_cases():
    cases = []

    # log code
    for sml, code in ((0, 0), (1, 0), (63, 382), (64, 384), (127, 447), (9180, 839), (1000, 637), (100, 420)):
        cases.append(("log code of %d" % sml, log_code(sml), code))

    # fit on hand-worked states: (peak, below, above, last, plane, color)
    cases.append(("fit peak inside", fit((500, 400, 450, 450, 2, 0x1234), 6, 0x4000), (138, 0x1234, 150)))
    cases.append(("fit peak inside, offset truncates toward zero",
                  fit((500, 450, 400, 400, 2, 0x1234), 6, 0x9E37), (291, 0x1234, 150)))
    cases.append(("fit offset +32", fit((400, 300, 400, 400, 1, 0x0F0F), 3, 0x4000), (96, 0x0F0F, 100)))
    cases.append(("fit on first plane", fit((700, 0, 300, 10, 0, 0xBEEF), 6, 0x4000), (0, 0xBEEF, 0)))
    cases.append(("fit on last plane", fit((700, 300, 0, 700, 5, 0xCAFE), 6, 0x0100), (5, 0xCAFE, 0)))
    cases.append(("fit with D = 0", fit((300, 300, 300, 300, 2, 0x0001), 6, 0x0100), (2, 0x0001, 0)))
    cases.append(("fit confidence 255", fit((600, 345, 600, 600, 1, 0x0002), 4, 0x4000), (96, 0x0002, 255)))
    cases.append(("fit confidence saturates", fit((800, 500, 600, 600, 3, 0x0003), 6, 0x4000), (198, 0x0003, 255)))
    cases.append(("fit with one plane", fit((839, 0, 0, 839, 0, 0x7777), 1, 0xFFFF), (0, 0x7777, 0)))
    cases.append(("fit largest height", fit((895, 800, 895, 895, 254, 0x0004), 256, 0xFFFF), (65151, 0x0004, 95)))

    # state update
    state = update(None, 0, 100, 0x0A0A)
    cases.append(("update fresh", state, (100, 0, 0, 100, 0, 0x0A0A)))
    state = update(state, 1, 90, 0x0B0B)
    cases.append(("update below peak", state, (100, 0, 90, 90, 0, 0x0A0A)))
    state = update(state, 2, 150, 0x0C0C)
    cases.append(("update new peak", state, (150, 90, 0, 150, 2, 0x0C0C)))
    state = update(state, 3, 150, 0x0D0D)
    cases.append(("update tie keeps peak", state, (150, 90, 150, 150, 2, 0x0C0C)))
    state = update(state, 4, 20, 0x0E0E)
    cases.append(("update after above", state, (150, 90, 150, 20, 2, 0x0C0C)))
    cases.append(("state word layout", state_bits(state), 0x0C0C_0205_0961_6896))

    # stream packing
    luma = [[0] * COLUMNS for _ in range(FRAME_ROWS)]
    color = [[0] * COLUMNS for _ in range(FRAME_ROWS)]
    luma[0][0], color[0][0] = 0x12, 0xABCD
    luma[0][3], color[0][3] = 0xFE, 0x0001
    luma[1][9], color[1][9] = 0x5A, 0x8001
    beats = pack_frame(luma, color)
    cases.append(("beat 0 packing", beats[0], 0x0001FE_000000_000000_ABCD12))
    cases.append(("beat 258 packing", beats[258], 0x000000_000000_80015A_000000))
    cases.append(("unpack inverts pack", unpack_frames(beats)[0] == (luma, color), True))

    # clamped column ends: one bright pixel at each end of frame row 5
    luma = [[0] * COLUMNS for _ in range(FRAME_ROWS)]
    luma[5][0] = 100
    luma[5][COLUMNS - 1] = 40
    codes = sharpness(luma)
    expected = {(0, 3): 637, (0, 2): 612, (0, 4): 612, (1, 3): 587, (2, 3): 420, (3, 3): 0, (0, 1): 484, (0, 0): 0, (0, 5): 484,
                (1023, 3): 548, (1022, 3): 504, (1021, 3): 336, (1020, 3): 0}
    for (x, r), code in sorted(expected.items()):
        cases.append(("clamped end, code at column %d row %d" % (x, r), codes[r][x], code))

    # whole stack, one strip of three planes
    frames = []
    for plane, (left, right) in enumerate(((25, 20), (100, 40), (50, 10))):
        luma = [[0] * COLUMNS for _ in range(FRAME_ROWS)]
        luma[5][0] = left
        luma[5][COLUMNS - 1] = right
        color = [[0x1111 * (plane + 1)] * COLUMNS for _ in range(FRAME_ROWS)]
        frames.append((luma, color))
    beats = run_stack(3, 1, 0x4000, frames)
    cases.append(("stack result count", len(beats), 2048))
    cases.append(("stack first beat", beats[0], (1, 0, 0x0011110000 * (1 + (1 << 40) + (1 << 80) + (1 << 120)))))
    cases.append(("stack peak inside, left end", beats[768][2] & 0xFFFFFFFFFF, 0xC02222004A))
    cases.append(("stack peak inside, right end", beats[1023][2] >> 120, 0xC022220036))
    cases.append(("stack last beat flags", beats[2047][:2], (0, 1)))

    # two strips of one plane: fit frames back to back
    frames = []
    for strip in range(2):
        luma = [[(x * 7 + y * 3) % 256 for x in range(COLUMNS)] for y in range(FRAME_ROWS)]
        color = [[0x1111 + 0x2222 * strip] * COLUMNS for _ in range(FRAME_ROWS)]
        frames.append((luma, color))
    beats = run_stack(1, 2, 0xFFFF, frames)
    flags = [(i, beat[0], beat[1]) for i, beat in enumerate(beats) if beat[0] or beat[1]]
    cases.append(("two strips result count", len(beats), 4096))
    cases.append(("two strips flags", flags, [(0, 1, 0), (2047, 0, 1), (4095, 0, 1)]))
    cases.append(("two strips texture", (beats[5][2] >> 56 & 0xFFFF, beats[2048 + 5][2] >> 56 & 0xFFFF),
                  (0x1111, 0x3333)))

    return cases


def self_check():
    passed = failed = 0
    try:
        cases = check_cases()
    except (ValueError, IndexError, TypeError) as error:
        print("FAIL self-test stopped: %s" % error)
        print("0 passed, 1 failed")
        return 1
    for name, got, expected in cases:
        if got == expected:
            passed += 1
        else:
            failed += 1
            print("FAIL %s: got %r, expected %r" % (name, got, expected))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main(arguments):
    if arguments == ["--check"]:
        return self_check()
    if len(arguments) == 3 and arguments[0] == "--results":
        planes, strips, z_step = read_config(arguments[1])
        frames = unpack_frames(read_hex(arguments[2]))
        for beat in run_stack(planes, strips, z_step, frames):
            print("%0*x" % (RESULT_DIGITS, result_word(beat)))
        return 0
    print("usage: fvp_model.py --check | --results CONFIG.hex PIXELS.hex", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
