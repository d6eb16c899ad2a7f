"""LZ4 block encoder and 512-byte sub-block decoder."""

from dataclasses import dataclass

SUB_BLOCK_BYTES = 512
LINE_BYTES = 64
MIN_MATCH = 4
LAST_LITERALS = 5
MATCH_FIND_LIMIT = 12
MAX_OFFSET = 65535
RUN_MASK = 15
ML_MASK = 15

HASH_SHIFT = 19
HASH_ENTRIES = 1 << 13
SKIP_TRIGGER = 6

# Decode error kinds
OFFSET_ZERO = "offset_zero"
BEFORE_START = "before_start"
OVERRUN = "overrun"
TRUNCATED = "truncated"
READ_ERROR = "read_error"


def _read32(data, index):
    return int.from_bytes(data[index:index + 4], "little")


def _hash(word):
    return ((word * 2654435761) & 0xFFFFFFFF) >> HASH_SHIFT


def _put_length(out, length):
    while length >= 255:
        out.append(255)
        length -= 255
    out.append(length)


def compress(source):
    """Compress one block the way the standard fast compressor does for inputs below 64 KB."""
    source = bytes(source)
    size = len(source)
    out = bytearray()
    anchor = 0

    if size >= MATCH_FIND_LIMIT + 1:
        table = [0] * HASH_ENTRIES
        search_end = size - MATCH_FIND_LIMIT + 1
        match_end = size - LAST_LITERALS

        table[_hash(_read32(source, 0))] = 0
        ip = 1
        forward_hash = _hash(_read32(source, ip))

        while True:

            # forward search with skip acceleration
            forward_ip = ip
            step = 1
            attempts = 1 << SKIP_TRIGGER
            found = False
            while True:
                h = forward_hash
                current = forward_ip
                match = table[h]
                ip = forward_ip
                forward_ip += step
                step = attempts >> SKIP_TRIGGER
                attempts += 1
                if forward_ip > search_end:
                    break
                forward_hash = _hash(_read32(source, forward_ip))
                table[h] = current
                if _read32(source, match) == _read32(source, ip):
                    found = True
                    break
            if not found:
                break

            # extend backwards over the literals
            while ip > anchor and match > 0 and source[ip - 1] == source[match - 1]:
                ip -= 1
                match -= 1

            literal_count = ip - anchor
            token_index = len(out)
            if literal_count >= RUN_MASK:
                out.append(RUN_MASK << 4)
                _put_length(out, literal_count - RUN_MASK)
            else:
                out.append(literal_count << 4)
            out += source[anchor:ip]

            finished = False
            while True:
                out += (ip - match).to_bytes(2, "little")

                length = 0
                while ip + MIN_MATCH + length < match_end and source[ip + MIN_MATCH + length] == source[match + MIN_MATCH + length]:
                    length += 1
                ip += MIN_MATCH + length

                if length >= ML_MASK:
                    out[token_index] += ML_MASK
                    _put_length(out, length - ML_MASK)
                else:
                    out[token_index] += length
                anchor = ip

                if ip >= search_end:
                    finished = True
                    break

                table[_hash(_read32(source, ip - 2))] = ip - 2

                # immediate next match, no literals
                h = _hash(_read32(source, ip))
                match = table[h]
                table[h] = ip
                if _read32(source, match) == _read32(source, ip):
                    token_index = len(out)
                    out.append(0)
                    continue
                break

            if finished:
                break
            ip += 1
            forward_hash = _hash(_read32(source, ip))

    # last literals
    last_run = size - anchor
    if last_run >= RUN_MASK:
        out.append(RUN_MASK << 4)
        _put_length(out, last_run - RUN_MASK)
    else:
        out.append(last_run << 4)
    out += source[anchor:]
    return bytes(out)


@dataclass
class Sequence:
    literals: bytes
    offset: int = 0
    length: int = 0


def build_block(sequences):
    """Serialize sequences as given, with no check of their meaning (used to craft bad streams)."""
    out = bytearray()
    for sequence in sequences:
        literal_count = len(sequence.literals)
        match_code = sequence.length - MIN_MATCH if sequence.length else 0
        token = (min(literal_count, RUN_MASK) << 4) | min(match_code, ML_MASK)
        out.append(token)
        if literal_count >= RUN_MASK:
            _put_length(out, literal_count - RUN_MASK)
        out += sequence.literals
        if sequence.length:
            out += sequence.offset.to_bytes(2, "little")
            if match_code >= ML_MASK:
                _put_length(out, match_code - ML_MASK)
    return bytes(out)


def parse_block(block):
    """Split a well-formed block into sequences; the last one has no match."""
    sequences = []
    index = 0
    while index < len(block):
        token = block[index]
        index += 1
        literal_count = token >> 4
        if literal_count == RUN_MASK:
            while True:
                extra = block[index]
                index += 1
                literal_count += extra
                if extra != 255:
                    break
        literals = block[index:index + literal_count]
        if len(literals) != literal_count:
            raise ValueError("literal run cut short")
        index += literal_count
        if index == len(block):
            sequences.append(Sequence(literals))
            break
        offset = int.from_bytes(block[index:index + 2], "little")
        index += 2
        length = token & ML_MASK
        if length == ML_MASK:
            while True:
                extra = block[index]
                index += 1
                length += extra
                if extra != 255:
                    break
        sequences.append(Sequence(literals, offset, length + MIN_MATCH))
    return sequences


@dataclass
class DecodeError:
    kind: str
    position: int


@dataclass
class Decoded:
    data: bytes
    error: DecodeError = None

    def error_line(self):
        """First line of the sub-block that completes with an error, or None."""
        if self.error is None:
            return None
        return self.error.position // LINE_BYTES

    def lines(self):
        """The eight 64-byte lines, None for a line that ends in error."""
        first_bad = self.error_line()
        result = []
        for line in range(SUB_BLOCK_BYTES // LINE_BYTES):
            if first_bad is not None and line >= first_bad:
                result.append(None)
            else:
                result.append(bytes(self.data[line * LINE_BYTES:(line + 1) * LINE_BYTES]))
        return result


def decode_sub_block(block, error_from=None):
    """Decode one sub-block to 512 bytes.

    error_from is the first input byte that the memory returned with a read error (the start of the bad
    beat). A failure is placed at the output byte where the failing literal run or match would start,
    except that a literal run cut short by the input keeps the literals that did arrive.
    """
    block = bytes(block)
    stop = len(block) if error_from is None else min(len(block), error_from)
    out = bytearray()
    index = 0

    starved_kind = READ_ERROR if stop < len(block) else TRUNCATED

    def starved(position):
        return Decoded(bytes(out), DecodeError(starved_kind, position))

    while len(out) < SUB_BLOCK_BYTES:
        position = len(out)

        # token and literal length
        if index >= stop:
            return starved(position)
        token = block[index]
        index += 1
        literal_count = token >> 4
        if literal_count == RUN_MASK:
            while True:
                if index >= stop:
                    return starved(position)
                extra = block[index]
                index += 1
                literal_count += extra
                if extra != 255:
                    break
        if position + literal_count > SUB_BLOCK_BYTES:
            return Decoded(bytes(out), DecodeError(OVERRUN, position))

        # literals, kept as far as they arrived
        available = min(literal_count, stop - index)
        out += block[index:index + available]
        index += available
        if available < literal_count:
            return starved(len(out))
        if len(out) == SUB_BLOCK_BYTES:
            break
        position = len(out)

        # offset
        if index + 2 > stop:
            return starved(position)
        offset = block[index] | (block[index + 1] << 8)
        index += 2
        if offset == 0:
            return Decoded(bytes(out), DecodeError(OFFSET_ZERO, position))
        if offset > position:
            return Decoded(bytes(out), DecodeError(BEFORE_START, position))

        # match length
        length = token & ML_MASK
        if length == ML_MASK:
            while True:
                if index >= stop:
                    return starved(position)
                extra = block[index]
                index += 1
                length += extra
                if extra != 255:
                    break
        length += MIN_MATCH
        if position + length > SUB_BLOCK_BYTES:
            return Decoded(bytes(out), DecodeError(OVERRUN, position))

        # byte-serial copy gives overlap replication
        for i in range(length):
            out.append(out[position - offset + i])

    return Decoded(bytes(out))
