"""Reference model of the LZHC match selector's compression rules and output beats."""

from collections import namedtuple

# BLOCK AND FORMAT CONSTANTS
N = 4096
MIN_MATCH = 4
LAST_LITERALS = 5
LAST_MATCH_START = N - 12
LAST_INSERT = N - 4
HEAD_ENTRIES = 1024
HASH_MULTIPLIER = 40543
BEAT_BYTES = 16
BLOCK_BEATS = N // BEAT_BYTES
RAW_SIZE = 4096
DEFAULT_DEPTH = 8

Sequence = namedtuple("Sequence", "literal_length match_length offset end")
Match = namedtuple("Match", "length offset")
Link = namedtuple("Link", "dist has_pred check")
Beat = namedtuple("Beat", "first last raw count data")

NO_MATCH = Match(0, 0)
NO_LINK = Link(0, 0, 0)


# HASH

def hash_key(block, p):
    return (block[p] << 12) ^ (block[p + 1] << 8) ^ (block[p + 2] << 4) ^ block[p + 3]


def hash_index(key):
    return ((key * HASH_MULTIPLIER) >> 4) & 0x3FF


def check_bits(key):
    return ((key * HASH_MULTIPLIER) >> 14) & 3


# HEAD AND CHAIN TABLES

def build_links(block):
    """Return the chain table as a list of Link, one entry per position."""
    head = [None] * HEAD_ENTRIES
    links = [NO_LINK] * N

    for p in range(LAST_INSERT + 1):
        key = hash_key(block, p)
        h = hash_index(key)
        entry = head[h]
        if entry is None:
            head[h] = (0, check_bits(key), p)
        else:
            entry_has_pred, entry_check, entry_pos = entry
            links[p] = Link(p - entry_pos, entry_has_pred, entry_check)
            head[h] = (1, check_bits(key), p)

    return links


def link_word(links, p):
    """Packed 16-bit link as stored in the chain banks."""
    link = links[p]
    return (link.check << 13) | (link.has_pred << 12) | link.dist


# SEARCH

def walk(links, p, depth):
    """Candidates of the search at p in walk order, nearest first."""
    return [candidate for candidate, check in walk_checks(links, p, depth)]


def walk_checks(links, p, depth):
    """Candidates with the check bits of the link that points to each."""
    link = links[p]
    if link.dist == 0:
        return []

    candidates = [(p - link.dist, link.check)]
    while len(candidates) < depth and link.has_pred:
        candidate = candidates[-1][0]
        link = links[candidate]
        assert link.dist != 0, "has_pred set on a link whose target ends the chain"
        candidates.append((candidate - link.dist, link.check))
    return candidates


def compared_candidates(block, links, p, depth):
    """Candidates in walk order, each with whether its check bits let it be compared."""
    check = check_bits(hash_key(block, p))
    return [(candidate, candidate_check == check)
            for candidate, candidate_check in walk_checks(links, p, depth)]


def match_length(block, candidate, p):
    limit = N - LAST_LITERALS - p
    n = 0

    # Whole 16-byte steps first, then byte by byte. The candidate may overlap p.
    while n + 16 <= limit and block[candidate + n:candidate + n + 16] == block[p + n:p + n + 16]:
        n += 16
    while n < limit and block[candidate + n] == block[p + n]:
        n += 1
    return n


def search(block, links, p, depth, skip_checks=False):
    """Best match at p. With skip_checks the candidates that the partition skips are left out."""
    if p > LAST_MATCH_START:
        return NO_MATCH

    best = NO_MATCH
    for candidate, compared in compared_candidates(block, links, p, depth):
        if skip_checks and not compared:
            continue
        length = match_length(block, candidate, p)
        if length >= MIN_MATCH and length > best.length:
            best = Match(length, p - candidate)
    return best


# PARSE AND OVERLAP RESOLVER

def extra_length_bytes(value):
    """Bytes that follow a token nibble holding value, saturated at 15."""
    if value < 15:
        return 0
    return 1 + (value - 15) // 255


def match_cost(length):
    return 3 + extra_length_bytes(length - MIN_MATCH)


class Parser:
    """Parse of one block, with every search result kept for the cycle estimate."""

    def __init__(self, block, depth=DEFAULT_DEPTH):
        assert len(block) == N
        assert 1 <= depth <= 8
        self.block = bytes(block)
        self.depth = depth
        self.links = build_links(self.block)
        self.results = {}
        self.decisions = []
        self.sequences = self._parse()

    def match(self, p):
        if p not in self.results:
            self.results[p] = search(self.block, self.links, p, self.depth)
        return self.results[p]

    def _parse(self):
        sequences = []
        p = 0
        anchor = 0

        while p <= LAST_MATCH_START:
            a = self.match(p)
            if a.length == 0:
                self.decisions.append((p, p + 1))
                p += 1
                continue

            b = self.match(p + 1)
            c = self.match(p + 2)
            end_a = p + a.length
            end_b = p + 1 + b.length if b.length else None
            end_c = p + 2 + c.length if c.length else None
            end = max(e for e in (end_a, end_b, end_c) if e is not None)

            # Splits in table order, each as (cost, [(match start, match)])
            splits = []
            if end_a == end:
                splits.append((match_cost(a.length), [(p, a)]))
            else:
                tail = end - end_a
                tail_source = b if end_b == end else c
                if tail >= MIN_MATCH and end_a <= LAST_MATCH_START:
                    cost = match_cost(a.length) + match_cost(tail)
                    splits.append((cost, [(p, a), (end_a, Match(tail, tail_source.offset))]))
            if end_b == end:
                splits.append((1 + match_cost(b.length), [(p + 1, b)]))
            if end_c == end:
                splits.append((2 + match_cost(c.length), [(p + 2, c)]))

            # Lowest cost wins, and of equal costs the one earlier in the table
            best_cost, best_matches = splits[0]
            for cost, matches in splits[1:]:
                if cost < best_cost:
                    best_cost, best_matches = cost, matches

            for start, m in best_matches:
                sequences.append(Sequence(start - anchor, m.length, m.offset, 0))
                anchor = start + m.length
            self.decisions.append((p, end))
            p = end

        sequences.append(Sequence(N - anchor, 0, 0, 1))
        return sequences


def parse(block, depth=DEFAULT_DEPTH):
    return Parser(block, depth).sequences


# LZ4 BLOCK ENCODING

def append_length(out, value):
    while value >= 255:
        out.append(255)
        value -= 255
    out.append(value)


def sequence_size(sequence):
    size = 1 + extra_length_bytes(sequence.literal_length) + sequence.literal_length
    if not sequence.end:
        size += 2 + extra_length_bytes(sequence.match_length - MIN_MATCH)
    return size


def encode(block, sequences):
    out = bytearray()
    position = 0

    for sequence in sequences:
        literal_nibble = min(sequence.literal_length, 15)
        match_nibble = 0 if sequence.end else min(sequence.match_length - MIN_MATCH, 15)
        out.append((literal_nibble << 4) | match_nibble)
        if sequence.literal_length >= 15:
            append_length(out, sequence.literal_length - 15)
        out += block[position:position + sequence.literal_length]
        position += sequence.literal_length

        if sequence.end:
            break
        out.append(sequence.offset & 0xFF)
        out.append(sequence.offset >> 8)
        if sequence.match_length - MIN_MATCH >= 15:
            append_length(out, sequence.match_length - MIN_MATCH - 15)
        position += sequence.match_length

    assert position == len(block)
    return bytes(out)


# RAW RULE

def is_raw(compressed):
    return len(compressed) >= RAW_SIZE


def raw_sequence_index(sequences):
    """Index of the sequence at which the formatter turns the block raw, or None."""
    count = 0
    for index, sequence in enumerate(sequences):
        size = sequence_size(sequence)
        if count + size >= RAW_SIZE:
            return index
        count += size
    return None


# OUTPUT BEATS OF THE TOP

def split_beats(data, raw):
    beats = []
    total = (len(data) + BEAT_BYTES - 1) // BEAT_BYTES
    for index in range(total):
        chunk = data[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]
        padded = chunk + bytes(BEAT_BYTES - len(chunk))
        beats.append(Beat(int(index == 0), int(index == total - 1), int(raw), len(chunk), padded))
    return beats


class BlockResult:
    """Everything the benches check for one full block."""

    def __init__(self, block, depth=DEFAULT_DEPTH):
        self.block = bytes(block)
        self.depth = depth
        self.parser = Parser(self.block, depth)
        self.sequences = self.parser.sequences
        self.compressed = encode(self.block, self.sequences)
        self.raw = is_raw(self.compressed)
        assert self.raw == (raw_sequence_index(self.sequences) is not None)
        self.output = self.block if self.raw else self.compressed
        self.beats = split_beats(self.output, self.raw)


def block_beats(data, depth=DEFAULT_DEPTH):
    """Output beats of the top for one input block of 16 k bytes."""
    assert len(data) % BEAT_BYTES == 0 and 0 < len(data) <= N
    if len(data) < N:
        return split_beats(bytes(data), True)
    return BlockResult(data, depth).beats
