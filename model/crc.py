# ----------------------------------------------------------------------------
# crc.py  CRC-32 of a flit, serial and parallel forms
# ----------------------------------------------------------------------------

POLY_REFLECTED      = 0xEDB88320
INIT                = 0xFFFFFFFF
FINAL_XOR           = 0xFFFFFFFF
CRC_OF_ZERO_MESSAGE = 0x10D76EAD

HEADER_BITS  = 32
PAYLOAD_BITS = 512
MESSAGE_BITS = HEADER_BITS + PAYLOAD_BITS
CRC_MASK     = 0xFFFFFFFF


def message(header, payload):
    return header | (payload << HEADER_BITS)


# ---- Serial form -----------------------------------------------------------

def divide(bits, length=MESSAGE_BITS, init=INIT, final_xor=FINAL_XOR):
    remainder = init
    for i in range(length):
        bit = (bits >> i) & 1
        feedback = (remainder ^ bit) & 1
        remainder >>= 1
        if feedback:
            remainder ^= POLY_REFLECTED
    return remainder ^ final_xor


def crc32_serial(header, payload):
    return divide(message(header, payload))


def linear_serial(bits):
    return divide(bits, init=0, final_xor=0)


# ---- Parallel form ---------------------------------------------------------

def build_matrix():
    columns = [linear_serial(1 << i) for i in range(MESSAGE_BITS)]
    rows = []
    for j in range(32):
        row = 0
        for i, column in enumerate(columns):
            row |= ((column >> j) & 1) << i
        rows.append(row)
    return rows


# Row j holds the message bits whose XOR gives CRC bit j.
MATRIX = build_matrix()


def linear_part(bits):
    value = 0
    for j, row in enumerate(MATRIX):
        value |= ((bits & row).bit_count() & 1) << j
    return value


def crc32_parallel(header, payload):
    return linear_part(message(header, payload)) ^ CRC_OF_ZERO_MESSAGE


# ---- Header rewrite --------------------------------------------------------

def rewrite_adjustment(old_header, new_header):
    return linear_part(old_header ^ new_header)
