POLYNOMIAL = 0x07


def crc8_bits(bits, crc=0):
    for bit in bits:
        feedback = (crc >> 7) ^ (bit & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= POLYNOMIAL
    return crc


def crc8_bytes(data, crc=0):
    for byte in data:
        crc = crc8_bits(((byte >> (7 - i)) & 1 for i in range(8)), crc)
    return crc


def position_bits(position):
    value = position & 0xFFFFFF
    return [(value >> (23 - i)) & 1 for i in range(24)]


def crc8_position(position):
    return crc8_bits(position_bits(position))
