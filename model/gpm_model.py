# Naastra-GPM reference model

SIZE_CODES = {8: 0, 16: 1, 32: 2}

SLOPES = (
    (-4, -3, -2, -1),
    (0, 1, 2, 3),
    (-3, -2, -1, 0),
    (1, 2, 3, 4),
)

HALF_WIDTHS = (1, 2, 4, 8)

PREFIX_ENTRIES = 32

WINDOW = 16

BEAT_SAMPLES = 16

SAMPLE_BITS = 10

RESET_PAIRS = tuple((p0, p1) for p0 in range(5) for p1 in range(5) if p0 != p1)


def size_code(W, H):
    """mc_size of a W x H CU."""
    return SIZE_CODES[W] | (SIZE_CODES[H] << 2)


def shape_of(size):
    """(W, H) of an mc_size, or None for an invalid code."""
    sizes = {code: samples for samples, code in SIZE_CODES.items()}
    if (size & 3) not in sizes or (size >> 2) not in sizes:
        return None
    return sizes[size & 3], sizes[size >> 2]


def latency(W, H, N):
    """D(W, H, N) in clk cycles."""
    return 204 + 32 * N * max(W, H)


def split_number(part, k, o):
    return 16 * part + 4 * k + o


def split_fields(split):
    """(part, k, o) of split s."""
    return split >> 4, (split >> 2) & 3, split & 3


def line_geometry(part, W, H):
    """(n, L) for the lines of a partition."""
    if part < 2:
        return W, H
    return H, W


def sample_edge(part, k, o, line, W, H):
    """Sample edge b of a split on one line."""
    n, L = line_geometry(part, W, H)
    slope = SLOPES[part][k]

    # form the crossing in quarter samples
    offset = (2 * o - 3) * n
    assert offset % 4 == 0
    X = 2 * n + offset // 4 + slope * (line - L // 2)

    # round to the sample edge
    return (X + 2) // 4


def line_samples(array, part, line, W, H):
    """Samples of one line, in order of position i."""
    if part < 2:
        return list(array[line])
    return [array[row][line] for row in range(H)]


def weight(j, h):
    """Weight of P1 at band position j, in 1/32."""
    return 8 * (2 * j + 1) // h


def blend(p0, p1, w):
    return (p0 * (32 - w) + p1 * w + 16) >> 5


def prediction(i, b, h, p0, p1):
    """Predicted sample at position i of a line."""
    if i < b - h:
        return p0[i]
    if i >= b + h:
        return p1[i]
    return blend(p0[i], p1[i], weight(i - (b - h), h))


def predict_cu(p0, p1, W, H, split, code):
    """Predicted H x W array of one (split, width)."""
    part, k, o = split_fields(split)
    n, L = line_geometry(part, W, H)
    h = HALF_WIDTHS[code]
    result = [[0] * W for _ in range(H)]
    for line in range(L):
        b = sample_edge(part, k, o, line, W, H)
        low = line_samples(p0, part, line, W, H)
        high = line_samples(p1, part, line, W, H)
        for i in range(n):
            value = prediction(i, b, h, low, high)
            if part < 2:
                result[line][i] = value
            else:
                result[i][line] = value
    return result


def pair_costs_direct(source, p0, p1, W, H):
    """costs[64][4] summed sample by sample from the definition."""
    costs = [[0] * 4 for _ in range(64)]
    for split in range(64):
        part, k, o = split_fields(split)
        n, L = line_geometry(part, W, H)
        for line in range(L):
            b = sample_edge(part, k, o, line, W, H)
            original = line_samples(source, part, line, W, H)
            low = line_samples(p0, part, line, W, H)
            high = line_samples(p1, part, line, W, H)
            for code, h in enumerate(HALF_WIDTHS):
                total = 0
                for i in range(n):
                    total += abs(original[i] - prediction(i, b, h, low, high))
                costs[split][code] += total
    return costs


def line_prefix(original, candidate, n):
    """Prefix sums of |s - P| over 32 entries, entry i holding positions 0 to i."""
    prefix = []
    total = 0
    for i in range(PREFIX_ENTRIES):
        if i < n:
            total += abs(original[i] - candidate[i])
        prefix.append(total)
    assert total < 1 << 16
    return prefix


def prefix_entry(prefix, index):
    """Prefix entry at index, 0 below the line and the total past it."""
    if index < 0:
        return 0
    return prefix[min(index, PREFIX_ENTRIES - 1)]


def band_sums(original, low, high, n, b):
    """Band sum of each width from the 16-sample window b - 8 to b + 7."""
    # cut the window and mask positions off the line
    window = []
    for q in range(WINDOW):
        i = b - 8 + q
        if 0 <= i < n:
            window.append((original[i], low[i], high[i]))
        else:
            window.append(None)

    # blend each width at fixed window positions
    sums = []
    for h in HALF_WIDTHS:
        total = 0
        for j in range(2 * h):
            sample = window[8 - h + j]
            if sample is None:
                continue
            s, a, c = sample
            total += abs(s - blend(a, c, weight(j, h)))
        sums.append(total)
    return sums


def pair_costs_lines(source, p0, p1, W, H):
    """costs[64][4] built per line from prefix sums and a band window."""
    costs = [[0] * 4 for _ in range(64)]
    for part in range(4):
        n, L = line_geometry(part, W, H)
        for line in range(L):
            original = line_samples(source, part, line, W, H)
            low = line_samples(p0, part, line, W, H)
            high = line_samples(p1, part, line, W, H)

            # load the line into both prefix words
            prefix0 = line_prefix(original, low, n)
            prefix1 = line_prefix(original, high, n)
            total1 = prefix1[PREFIX_ENTRIES - 1]

            # visit the 16 splits of the partition
            for k in range(4):
                for o in range(4):
                    split = split_number(part, k, o)
                    b = sample_edge(part, k, o, line, W, H)
                    bands = band_sums(original, low, high, n, b)
                    for code, h in enumerate(HALF_WIDTHS):
                        outside0 = prefix_entry(prefix0, b - h - 1)
                        outside1 = total1 - prefix_entry(prefix1, b + h - 1)
                        costs[split][code] += outside0 + bands[code] + outside1
    return costs


def pair_costs(source, p0, p1, W, H):
    """costs[64][4] of one pair, checked in both forms."""
    costs = pair_costs_lines(source, p0, p1, W, H)
    reference = pair_costs_direct(source, p0, p1, W, H)
    assert costs == reference, "cost forms disagree"
    return costs


def best_choice(pair_table):
    """(cost, pair, split, code) with ties to the lower pair, split and code."""
    best = None
    for j, costs in enumerate(pair_table):
        for split in range(64):
            for code in range(4):
                cost = costs[split][code]
                if best is None or cost < best[0]:
                    best = (cost, j, split, code)
    return best


def pack_result(cost, split, code, j, p0, p1, size, tag, N, error=0, cause=0, sequence=0):
    """res_data from its fields."""
    assert 0 <= cost < 1 << 20
    word = cost
    word |= split << 20
    word |= code << 26
    word |= j << 28
    word |= p0 << 33
    word |= p1 << 36
    word |= size << 39
    word |= tag << 43
    word |= N << 51
    word |= error << 56
    word |= cause << 57
    word |= sequence << 59
    return word


def unpack_result(word):
    """Fields of res_data, by name."""
    return {
        "cost": word & 0xFFFFF,
        "split": (word >> 20) & 0x3F,
        "width": (word >> 26) & 3,
        "pair": (word >> 28) & 0x1F,
        "p0": (word >> 33) & 7,
        "p1": (word >> 36) & 7,
        "size": (word >> 39) & 0xF,
        "tag": (word >> 43) & 0xFF,
        "count": (word >> 51) & 0x1F,
        "error": (word >> 56) & 1,
        "cause": (word >> 57) & 3,
        "sequence": (word >> 59) & 0x1F,
    }


def cu_costs(arrays, W, H, pairs):
    """costs[64][4] of every pair, arrays[0] the source and arrays[1 + c] candidate c."""
    return [pair_costs(arrays[0], arrays[1 + p0], arrays[1 + p1], W, H) for p0, p1 in pairs]


def cu_result(arrays, W, H, tag, N, pairs):
    """(res_data with sequence 0, D) of one CU."""
    assert 1 <= N <= 20 and len(pairs) >= N
    used = list(pairs[:N])
    cost, j, split, code = best_choice(cu_costs(arrays, W, H, used))
    p0, p1 = used[j]
    word = pack_result(cost, split, code, j, p0, p1, size_code(W, H), tag, N)
    return word, latency(W, H, N)


def error_result(cause, size, tag, N):
    """res_data of an error job, with sequence 0."""
    return pack_result(0, 0, 0, 0, 0, 0, size, tag, N, error=1, cause=cause)


def cu_beats(arrays, W, H):
    """mc_data of every beat of a CU, source first, then C0 to C4."""
    beats = []
    for array in arrays:
        samples = [array[r][c] for r in range(H) for c in range(W)]
        for start in range(0, W * H, BEAT_SAMPLES):
            beat = 0
            for k, value in enumerate(samples[start:start + BEAT_SAMPLES]):
                assert 0 <= value < 1 << SAMPLE_BITS
                beat |= value << (SAMPLE_BITS * k)
            beats.append(beat)
    assert len(beats) == 6 * W * H // BEAT_SAMPLES
    return beats


def beats_to_arrays(beats, W, H):
    """Six H x W arrays from the beats of a CU."""
    samples = []
    for beat in beats:
        for k in range(BEAT_SAMPLES):
            samples.append((beat >> (SAMPLE_BITS * k)) & ((1 << SAMPLE_BITS) - 1))
    count = W * H
    arrays = []
    for a in range(6):
        flat = samples[a * count:(a + 1) * count]
        arrays.append([flat[r * W:(r + 1) * W] for r in range(H)])
    return arrays
