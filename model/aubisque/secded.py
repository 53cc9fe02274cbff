from itertools import combinations


def hsiao_columns(check_bits, data_bits):
    columns = []
    for weight in range(3, check_bits + 1, 2):
        subsets = sorted(combinations(range(check_bits), weight), key=lambda s: tuple(reversed(s)))
        columns.extend(sum(1 << i for i in subset) for subset in subsets)
    if len(columns) < data_bits:
        raise ValueError("not enough odd-weight columns")
    return columns[:data_bits]


class Code:
    def __init__(self, check_bits, data_bits):
        self.check_bits = check_bits
        self.data_bits = data_bits
        self.width = check_bits + data_bits
        self.columns = hsiao_columns(check_bits, data_bits)
        self.inverted = 0b11
        self.position_of_syndrome = {column: i for i, column in enumerate(self.columns)}
        for i in range(check_bits):
            self.position_of_syndrome[1 << i] = data_bits + i

    def check(self, data):
        check = 0
        for i, column in enumerate(self.columns):
            if (data >> i) & 1:
                check ^= column
        return check

    def encode(self, data):
        data &= (1 << self.data_bits) - 1
        stored_check = self.check(data) ^ self.inverted
        return (stored_check << self.data_bits) | data

    def syndrome(self, word):
        data = word & ((1 << self.data_bits) - 1)
        stored_check = (word >> self.data_bits) ^ self.inverted
        return self.check(data) ^ stored_check

    def decode(self, word):
        """Returns (corrected data, corrected flag, uncorrectable flag)."""
        word &= (1 << self.width) - 1
        syndrome = self.syndrome(word)
        data_mask = (1 << self.data_bits) - 1
        if syndrome == 0:
            return word & data_mask, False, False
        position = self.position_of_syndrome.get(syndrome)
        if position is None:
            return word & data_mask, False, True
        return (word ^ (1 << position)) & data_mask, True, False


RECORD_CODE = Code(7, 57)
LOG_CODE = Code(6, 26)
