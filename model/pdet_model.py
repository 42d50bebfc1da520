import numpy as np

OFFSETS = 8
OFFSET_TABLE = ((-1, 0), (0, -1), (-1, -1), (1, -1), (-2, 0), (2, -1), (-2, -1), (-3, 0))
NO_LABEL = 8
LANES = 32
CELL = 8
WINDOW_CELLS_X = 4
WINDOW_CELLS_Y = 8
FIFO_DEPTH = 16
DROP_COUNT_MAX = 0xFFFF

LANE_SUM_BITS = 11
SEGMENT_SUM_BITS = 14
HALF_CELL_LIMIT = 32768
SCORE_LIMIT = 1 << 21
THRESHOLD_BITS = 22


def labels(image, mag_threshold):
    pixels = np.asarray(image, dtype=np.int32)
    height, width = pixels.shape
    x = np.arange(width)
    y = np.arange(height)

    # centred differences, edge replicated
    dx = pixels[:, np.minimum(x + 1, width - 1)] - pixels[:, np.maximum(x - 1, 0)]
    dy = pixels[np.minimum(y + 1, height - 1), :] - pixels[np.maximum(y - 1, 0), :]
    ax = np.abs(dx)
    ay = np.abs(dy)
    magnitude = ax + ay

    # 106/256 stands in for tan(22.5 degrees)
    horizontal = 256 * ay <= 106 * ax
    vertical = ~horizontal & (256 * ax <= 106 * ay)
    diagonal = np.where(dx > 0, np.where(dy > 0, 1, 7), np.where(dy > 0, 3, 5))
    result = np.where(horizontal, np.where(dx > 0, 0, 4),
                      np.where(vertical, np.where(dy > 0, 2, 6), diagonal))

    none = (magnitude < mag_threshold) | (magnitude == 0)
    result[none] = NO_LABEL
    return result.astype(np.int8)


def pairs(label, offsets=OFFSETS, eco=False):
    label = np.asarray(label, dtype=np.int32)
    height, width = label.shape
    x = np.arange(width)
    y = np.arange(height)
    index = np.zeros((offsets, height, width), dtype=np.int32)
    enable = np.zeros((offsets, height, width), dtype=bool)

    for k in range(offsets):
        step_x, step_y = OFFSET_TABLE[k]
        column = x + step_x
        row = y + step_y
        column_inside = (column >= 0) & (column < width)
        row_inside = (row >= 0) & (row < height)
        partner = label[np.clip(row, 0, height - 1)][:, np.clip(column, 0, width - 1)]

        # base pairs with the edge pixel, the eco skips the pair
        usable = row_inside[:, None] & np.ones(width, dtype=bool)[None, :]
        if eco:
            usable &= column_inside[None, :]

        enable[k] = usable & (label < NO_LABEL) & (partner < NO_LABEL)
        index[k] = np.where(enable[k], NO_LABEL * label + partner, 0)
    return index, enable


def lane_sums(index, enable, weights):
    weights = np.asarray(weights, dtype=np.int32)
    offsets, height, width = index.shape
    total = np.zeros((height, width, LANES), dtype=np.int32)
    for k in range(offsets):
        total += np.where(enable[k][:, :, None], weights[k][index[k]], 0)
    limit = 1 << (LANE_SUM_BITS - 1)
    assert total.min(initial=0) >= -limit and total.max(initial=0) < limit, "lane sum overflow"
    return total


def half_cell_sums(lanes):
    height, width, _ = lanes.shape
    cells_y = height // CELL
    cells_x = width // CELL
    block = lanes[:cells_y * CELL, :cells_x * CELL]
    block = block.reshape(cells_y, 2, CELL // 2, cells_x, CELL, LANES)

    segments = block.sum(axis=4)
    limit = 1 << (SEGMENT_SUM_BITS - 1)
    assert segments.min(initial=0) >= -limit and segments.max(initial=0) < limit, "segment sum overflow"

    halves = segments.sum(axis=2)
    assert np.abs(halves).max(initial=0) <= HALF_CELL_LIMIT, "half-cell sum out of range"
    return halves[:, 0], halves[:, 1]


def window_scores(h0, h1):
    cells = h0.astype(np.int64) + h1
    cells_y, cells_x = cells.shape[:2]
    rows = max(cells_y - WINDOW_CELLS_Y + 1, 0)
    columns = max(cells_x - WINDOW_CELLS_X + 1, 0)
    scores = np.zeros((rows, columns), dtype=np.int64)
    if rows == 0 or columns == 0:
        return scores

    for j in range(WINDOW_CELLS_Y):
        for i in range(WINDOW_CELLS_X):
            scores += cells[j:j + rows, i:i + columns, i + WINDOW_CELLS_X * j]
    assert scores.min() >= -SCORE_LIMIT and scores.max() < SCORE_LIMIT, "window score out of range"
    return scores


def threshold_value(word):
    field = word & ((1 << THRESHOLD_BITS) - 1)
    if field >> (THRESHOLD_BITS - 1):
        field -= 1 << THRESHOLD_BITS
    return field


def level_scores(image, weights, mag_threshold, offsets=OFFSETS, eco=False):
    index, enable = pairs(labels(image, mag_threshold), offsets, eco)
    h0, h1 = half_cell_sums(lane_sums(index, enable, weights))
    return window_scores(h0, h1)


def detections(level, scores, threshold_word):
    hits = np.asarray(scores) >= threshold_value(threshold_word)
    rows, columns = np.nonzero(hits)
    return [(level, int(w), int(v), int(scores[v, w])) for v, w in zip(rows, columns)]


def level_detections(image, level, weights, threshold_word, mag_threshold, offsets=OFFSETS, eco=False):
    scores = level_scores(image, weights, mag_threshold, offsets, eco)
    return detections(level, scores, threshold_word)


def det_tdata(detection):
    level, w, v, score = detection
    assert 0 <= w < 256 and 0 <= v < 256 and 0 <= level < 64
    return (score & 0xFFFFFFFF) | (w << 32) | (v << 40) | (level << 48)


def unpack_det_tdata(word):
    score = word & 0xFFFFFFFF
    if score >> 31:
        score -= 1 << 32
    return ((word >> 48) & 0x3F, (word >> 32) & 0xFF, (word >> 40) & 0xFF, score)


def stalled_output(detections, depth=FIFO_DEPTH, drop_count=0):
    # det_tready held low for the whole run
    kept = list(detections[:depth])
    dropped = max(len(detections) - depth, 0)
    return kept, min(drop_count + dropped, DROP_COUNT_MAX)


def pixel_beats(image):
    pixels = np.asarray(image, dtype=np.uint64)
    height, width = pixels.shape
    beats_per_row = -(-width // 8)
    padded = np.zeros((height, beats_per_row * 8), dtype=np.uint64)
    padded[:, :width] = pixels
    lanes = padded.reshape(height, beats_per_row, 8)
    shifts = (np.arange(8, dtype=np.uint64) * np.uint64(8))
    words = np.bitwise_or.reduce(lanes << shifts, axis=2)
    return [int(word) for word in words.reshape(-1)]


def stream_levels(beats):
    # beats as (tdata, tkeep, tlast, tuser); between levels only a beat with
    # tuser[0] starts a level, and any other is dropped
    levels = []
    rows = None
    row = []
    for data, keep, last, user in beats:
        if rows is None:
            if not user & 1:
                continue
            rows = []
            index = user >> 2
        count = keep.bit_length() if last else 8
        row += [(data >> (8 * n)) & 0xFF for n in range(count)]
        if last:
            rows.append(row)
            row = []
            if user & 2:
                levels.append((index, np.array(rows, dtype=np.int32)))
                rows = None
    return levels


def weight_words(weights):
    weights = np.asarray(weights, dtype=np.int64)
    words = []
    for bank in weights:
        for word in bank:
            value = 0
            for lane, weight in enumerate(word):
                value |= (int(weight) & 0xFF) << (8 * lane)
            words.append(value)
    return words
