"""Fit arithmetic of one mesh cell, bit-exact with the fit engine."""

PASSES = 3
WEIGHT_ONE = 256
TARGET_LIMIT = 1 << 15
PIVOT_MIN = 1 << 14
DEN_MIN = 1 << 20
SOLUTION_FRACTION = 22
COEFFICIENT_FRACTION = 24
QUOTIENT_BITS = 31

# Upper triangle of the augmented 9x9 system, without the zero block
MATRIX_TERMS = [
    (0, 0), (0, 1), (0, 2), (0, 6), (0, 7), (0, 8),
    (1, 1), (1, 2), (1, 6), (1, 7), (1, 8),
    (2, 2), (2, 6), (2, 7), (2, 8),
    (3, 3), (3, 4), (3, 5), (3, 6), (3, 7), (3, 8),
    (4, 4), (4, 5), (4, 6), (4, 7), (4, 8),
    (5, 5), (5, 6), (5, 7), (5, 8),
    (6, 6), (6, 7), (6, 8),
    (7, 7), (7, 8),
    (8, 8),
]
ADDRESS = {term: address for address, term in enumerate(MATRIX_TERMS)}
SOLUTION_BASE = len(MATRIX_TERMS)


def structural_zero(row, column):
    """Return True for the block that couples the x and y unknowns."""
    low, high = min(row, column), max(row, column)
    return low <= 2 and 3 <= high <= 5


def saturate(value, bits):
    """Clamp a value to a signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def shift(value, amount):
    """Shift left for a positive amount and right (floor) for a negative one."""
    if amount >= 0:
        return value << amount
    return value >> -amount


def divide(numerator, denominator, bits):
    """Restoring division of magnitudes with a saturated quotient, then floor."""
    assert denominator > 0
    magnitude = abs(numerator)
    quotient = min(magnitude // denominator, (1 << bits) - 1)
    remainder = magnitude - quotient * denominator
    if numerator >= 0:
        return quotient
    return -quotient - (1 if remainder else 0)


def scale_exponent(diagonal):
    """Power-of-two scale that brings a diagonal term into [2**28, 2**30)."""
    return (diagonal.bit_length() - 29) >> 1


def fallback(mean_x, mean_y, cell_log2, i, j):
    """Corners of a translation by the mean displacement (1/256 pixel)."""
    size = 256 << cell_log2
    corners = []
    for corner_j in (j, j + 1):
        for corner_i in (i, i + 1):
            corners.append((saturate(corner_i * size + mean_x, 32),
                            saturate(corner_j * size + mean_y, 32)))
    return [corners[0], corners[1], corners[2], corners[3]]


def rows_of(u, v, target_x, target_y):
    """Design rows of the x and y equations, Q12, with their targets."""
    p_x = (u * target_x) >> 12
    q_x = (v * target_x) >> 12
    p_y = (u * target_y) >> 12
    q_y = (v * target_y) >> 12
    row_x = [u, v, 4096, 0, 0, 0, -p_x, -q_x, target_x]
    row_y = [0, 0, 0, u, v, 4096, -p_y, -q_y, target_y]
    return row_x, row_y


def residual(coefficients, row):
    """Algebraic residual of one equation, Q12."""
    total = -(row[8] << COEFFICIENT_FRACTION)
    for index in range(8):
        total += coefficients[index] * row[index]
    return total >> COEFFICIENT_FRACTION


def huber_weight(error_x, error_y, threshold):
    """Weight of one correspondence in 1/256 from its residual."""
    if threshold == 0:
        return WEIGHT_ONE
    large = max(abs(error_x), abs(error_y))
    small = min(abs(error_x), abs(error_y))
    norm = large + (small >> 1)
    if norm <= threshold:
        return WEIGHT_ONE
    return divide(threshold << 8, norm, 8)


def accumulate(samples, weights):
    """Normal equations of the augmented system as exact integers."""
    matrix = [0] * len(MATRIX_TERMS)
    for (row_x, row_y), weight in zip(samples, weights):
        for address, (row, column) in enumerate(MATRIX_TERMS):
            if 3 <= row <= 5 and column <= 5:
                continue
            term = weight * (row_x[row] * row_x[column] + row_y[row] * row_y[column])
            matrix[address] += term
    # Copy the x block into the y block
    for row in range(3):
        for column in range(row, 3):
            matrix[ADDRESS[(row + 3, column + 3)]] = matrix[ADDRESS[(row, column)]]
    for value in matrix:
        assert -(1 << 63) <= value < (1 << 63)
    return matrix


def solve(matrix):
    """Scaled LDL elimination and back substitution; None when singular."""
    word = list(matrix)
    exponent = [scale_exponent(word[ADDRESS[(index, index)]]) for index in range(9)]

    # Scale every term to Q30
    for address, (row, column) in enumerate(MATRIX_TERMS):
        scaled = shift(word[address], -(exponent[row] + exponent[column]))
        assert -(1 << 31) <= scaled < (1 << 31)
        word[address] = scaled

    # Eliminate, storing each multiplier over the term it came from
    for pivot_index in range(8):
        pivot = word[ADDRESS[(pivot_index, pivot_index)]]
        if pivot <= PIVOT_MIN:
            return None
        length = pivot.bit_length()
        reciprocal = divide(1 << 62, pivot << (32 - length), QUOTIENT_BITS)
        for row in range(pivot_index + 1, 9):
            if structural_zero(pivot_index, row):
                continue
            source = word[ADDRESS[(pivot_index, row)]]
            multiplier = saturate((source * reciprocal) >> (8 + length), 32)
            if row < 8:
                for column in range(row, 9):
                    if structural_zero(row, column):
                        continue
                    target = ADDRESS[(row, column)]
                    product = multiplier * word[ADDRESS[(pivot_index, column)]]
                    word[target] = saturate(word[target] - (product >> SOLUTION_FRACTION), 32)
            word[ADDRESS[(pivot_index, row)]] = multiplier

    # Substitute back
    solution = [0] * 8
    for row in range(7, -1, -1):
        value = word[ADDRESS[(row, 8)]]
        for column in range(row + 1, 8):
            if structural_zero(row, column):
                continue
            product = word[ADDRESS[(row, column)]] * solution[column]
            value = saturate(value - (product >> SOLUTION_FRACTION), 32)
        solution[row] = value

    # Return coefficients in Q24
    return [saturate(shift(solution[index], exponent[8] - exponent[index] + 2), 32)
            for index in range(8)]


def corner_value(origin, mean, numerator, denominator, cell_log2):
    """Absolute corner coordinate in 1/256 pixel."""
    local = divide(numerator << (cell_log2 + 8), denominator, QUOTIENT_BITS)
    return saturate(origin + 16 * mean + local, 32)


def fit_cell(correspondences, cell_log2, huber, i, j):
    """Fit one cell and return its four corner positions and the error flag."""
    count = len(correspondences)
    span = 16 << cell_log2
    size = 256 << cell_log2

    if count == 0:
        return fallback(0, 0, cell_log2, i, j), True

    # Mean displacement, 1/256 pixel and 1/16 pixel
    mean_x = divide(16 * sum(item[2] for item in correspondences), count, 24)
    mean_y = divide(16 * sum(item[3] for item in correspondences), count, 24)
    if count < 4:
        return fallback(mean_x, mean_y, cell_log2, i, j), True
    centre_x = mean_x >> 4
    centre_y = mean_y >> 4

    # Cell-local coordinates and centred targets, Q12
    up = 8 - cell_log2
    samples = []
    for x, y, dx, dy in correspondences:
        x %= span
        y %= span
        target_x = saturate((x + dx - centre_x) << up, 16)
        target_y = saturate((y + dy - centre_y) << up, 16)
        samples.append(rows_of(x << up, y << up, target_x, target_y))

    # Three Huber passes
    threshold = huber << up
    weights = [WEIGHT_ONE] * count
    coefficients = None
    for pass_index in range(PASSES):
        if pass_index > 0:
            weights = [huber_weight(residual(coefficients, row_x),
                                    residual(coefficients, row_y), threshold)
                       for row_x, row_y in samples]
        coefficients = solve(accumulate(samples, weights))
        if coefficients is None:
            return fallback(mean_x, mean_y, cell_log2, i, j), True

    # Evaluate the corners
    h = coefficients
    one = 1 << COEFFICIENT_FRACTION
    corners = []
    for corner_v in (0, 1):
        for corner_u in (0, 1):
            numerator_x = h[0] * corner_u + h[1] * corner_v + h[2]
            numerator_y = h[3] * corner_u + h[4] * corner_v + h[5]
            denominator = one + h[6] * corner_u + h[7] * corner_v
            if denominator <= DEN_MIN:
                return fallback(mean_x, mean_y, cell_log2, i, j), True
            corners.append((numerator_x, numerator_y, denominator))
    result = []
    for numerator_x, numerator_y, denominator in corners:
        result.append((corner_value(i * size, centre_x, numerator_x, denominator, cell_log2),
                       corner_value(j * size, centre_y, numerator_y, denominator, cell_log2)))
    return result, False
