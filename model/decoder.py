from codes import COLUMNS, LANES
from layout import expand

P_MAX = 63
MINIMUM_MAX = 7
ZEROS = [0] * LANES


class Outcome:
    def __init__(self, decoded, passes, per_iteration, limit, posterior, words):
        self.decoded = decoded
        self.passes = passes
        self.per_iteration = per_iteration
        self.limit = limit
        self.iteration = (passes + per_iteration - 1) // per_iteration
        self.posterior = posterior
        self.words = words


def load(code, llrs):
    """Posterior rows of one buffer, value k of column c at row c*S + k mod S, lane k div S."""
    sub_rows = code.sub_rows
    lifting = code.lifting
    rows = [[0] * LANES for _ in range(COLUMNS * sub_rows)]
    for column in range(COLUMNS):
        for value in range(lifting):
            llr = llrs[column * lifting + value]
            rows[column * sub_rows + value % sub_rows][value // sub_rows] = max(-P_MAX, llr)
    return rows


def hard_words(code, rows, info_columns):
    sub_rows = code.sub_rows
    lifting = code.lifting
    bits = []
    for column in range(info_columns):
        for value in range(lifting):
            bits.append(1 if rows[column * sub_rows + value % sub_rows][value // sub_rows] < 0 else 0)
    words = []
    for start in range(0, len(bits), 32):
        chunk = bits[start:start + 32]
        words.append(sum(bit << index for index, bit in enumerate(chunk)))
    return words


def hard_bits(code, rows):
    sub_rows = code.sub_rows
    lifting = code.lifting
    return [1 if rows[column * sub_rows + value % sub_rows][value // sub_rows] < 0 else 0
            for column in range(COLUMNS) for value in range(lifting)]


class Decoder:
    def __init__(self, code, passes, iterations, offset=1):
        self.code = code
        self.passes = [expand(code, pass_) for pass_ in passes]
        self.iterations = iterations
        self.offset = offset
        self.messages = {}

    def decode(self, llrs, late_offset=None):
        """late_offset is (pass, entry, offset): write-backs from that entry of that pass on use offset."""
        code = self.code
        offset = self.offset
        rows = load(code, llrs)
        messages = self.messages
        per_iteration = len(self.passes)
        parity_ok = [None]
        changed = [None]
        number = 0

        for iteration in range(self.iterations):
            for cycles in self.passes:
                number += 1
                zero = iteration == 0

                # READ AND CHECK-NODE UPDATE
                minima = {}
                entries = []
                for entry, cycle in enumerate(cycles):
                    stored = rows[cycle.row]
                    rotation = cycle.rotation
                    posterior = stored[rotation:] + stored[:rotation]
                    message = ZEROS if zero else messages[cycle.message]
                    q = [p - r for p, r in zip(posterior, message)]
                    magnitude = [min(abs(value), MINIMUM_MAX) for value in q]
                    sign = [1 if value < 0 else 0 for value in q]
                    hard = [1 if value < 0 else 0 for value in posterior]
                    state = minima.get(cycle.sub_row)
                    if state is None:
                        minima[cycle.sub_row] = [magnitude[:], [MINIMUM_MAX] * LANES,
                                                 [entry] * LANES, sign[:], hard[:]]
                    else:
                        min1, min2, index, sign_total, parity = state
                        for lane in range(LANES):
                            value = magnitude[lane]
                            if value < min1[lane]:
                                min2[lane] = min1[lane]
                                min1[lane] = value
                                index[lane] = entry
                            elif value < min2[lane]:
                                min2[lane] = value
                            sign_total[lane] ^= sign[lane]
                            parity[lane] ^= hard[lane]
                    entries.append((cycle, q, sign, hard))

                parity_ok.append(all(not any(state[4]) for state in minima.values()))

                # WRITE-BACK
                any_change = False
                for entry, (cycle, q, sign, hard) in enumerate(entries):
                    if late_offset is not None and (number, entry) >= late_offset[:2]:
                        offset = late_offset[2]
                    min1, min2, index, sign_total, _ = minima[cycle.sub_row]
                    message = [0] * LANES
                    updated = [0] * LANES
                    for lane in range(LANES):
                        magnitude = min2[lane] if index[lane] == entry else min1[lane]
                        magnitude = max(magnitude - offset, 0)
                        value = -magnitude if sign_total[lane] ^ sign[lane] else magnitude
                        message[lane] = value
                        posterior = max(-P_MAX, min(P_MAX, q[lane] + value))
                        updated[lane] = posterior
                        if (1 if posterior < 0 else 0) != hard[lane]:
                            any_change = True
                    messages[cycle.message] = message
                    rotation = cycle.rotation
                    shift_back = (LANES - rotation) % LANES
                    rows[cycle.row] = updated[shift_back:] + updated[:shift_back]
                changed.append(any_change)

                # EARLY STOP
                if number >= per_iteration:
                    window = parity_ok[number - per_iteration + 1:number + 1]
                    writes = changed[max(1, number - per_iteration - 1):number + 1]
                    if all(window) and not any(writes):
                        return self._outcome(True, number, rows)

        return self._outcome(False, number, rows)

    def _outcome(self, decoded, number, rows):
        per_iteration = len(self.passes)
        words = hard_words(self.code, rows, self.code.info_columns)
        return Outcome(decoded, number, per_iteration, per_iteration * self.iterations, rows, words)
