"""Cycle estimate of one LZHC partition, and of the top that rotates blocks over four of them."""

from bisect import bisect_left
from collections import Counter, deque

import lzhc_model as model

N = model.N
LAST_WORD = N // 8 - 1
HEAD_CLEAR_CYCLES = 128
INSERT_START = HEAD_CLEAR_CYCLES + 2
LOAD_BEATS = 256
CHAIN_BANKS = 4
WRITE_BUFFER_WORDS = 2
LINK_LATENCY = 2
READ_LATENCY = 2
CANDIDATE_QUEUE = 4
RESULT_SLOTS = 4
BUFFER_BYTES = 32
PAIR_BYTES = 16


def loaded_words(cycle):
    """Window words readable in this cycle: beat j is written in cycle j."""
    return min(2 * cycle, N // 8)


def pair_top(word):
    return min(word + 1, LAST_WORD)


def chain_bank(p):
    return (p >> 2) % CHAIN_BANKS


def chain_word(p):
    return p >> 2


def bytes_needed(q):
    return q, min(q + PAIR_BYTES, N)


# SEARCH PLANS

class SearchPlan:
    """Chain walk and window reads of the search at one position."""

    def __init__(self, parser, p):
        block = parser.block
        links = parser.links
        self.position = p
        self.first_dist = links[p].dist
        walked = model.compared_candidates(block, links, p, parser.depth)
        self.candidates = [candidate for candidate, compared in walked]
        self.read_banks = [chain_bank(p)] + [chain_bank(c) for c in self.candidates[:-1]]
        self.compares = [self._compare_steps(block, candidate, p) if compared else None
                         for candidate, compared in walked]

    @staticmethod
    def _compare_steps(block, candidate, p):
        """Window reads of one candidate, as a list of steps of (top word of each read)."""
        limit = N - model.LAST_LITERALS - p
        length = model.match_length(block, candidate, p)
        compared = min(16 - (candidate & 7), limit)
        steps = [[pair_top(candidate >> 3)]]

        while length >= compared and compared < limit:
            steps.append([pair_top((candidate + compared) >> 3), pair_top((p + compared) >> 3)])
            compared += min(16 - ((p + compared) & 7), limit - compared)
        return steps


class Context:
    def __init__(self, number):
        self.number = number
        self.clear()

    def clear(self):
        self.position = None
        self.plan = None
        self.started = False
        self.first_known_at = None
        self.walk_index = 0
        self.next_read_at = None
        self.queue = deque()
        self.compare = None
        self.compare_ready_at = 0
        self.last_result_at = 0

    @property
    def busy(self):
        return self.position is not None


# POSITION BUFFER

class PositionBuffer:
    """The resolver's 32 bytes of the window, in two halves of one pair read each."""

    def __init__(self):
        self.base = 0
        self.ready = {}
        self.pending = deque()

    def reload(self, p):
        self.base = p & ~7
        self.ready = {}
        self.pending = deque(a for a in (self.base, self.base + PAIR_BYTES) if a < N)

    def covers(self, p):
        """The buffer is kept across a jump when it already spans p to p + 3."""
        last = min(p + 3, model.LAST_MATCH_START)
        return (p & ~7) >= self.base and bytes_needed(last)[1] <= self.base + BUFFER_BYTES

    def holds(self, q, cycle):
        first, end = bytes_needed(q)
        if first < self.base or end > self.base + BUFFER_BYTES:
            return False
        for half in (self.base, self.base + PAIR_BYTES):
            if half < end and first < half + PAIR_BYTES:
                if half not in self.ready or self.ready[half] > cycle:
                    return False
        return True

    def request(self, p, started):
        """Address of the pair read that the buffer wants, or None.

        A shift drops the lower half, so it waits until every position in it
        that still needs a search has copied its bytes.
        """
        if self.pending:
            return self.pending[0]
        if p > model.LAST_MATCH_START or self.base + BUFFER_BYTES >= N:
            return None
        last = min(p + 3, model.LAST_MATCH_START)
        if bytes_needed(last)[1] <= self.base + BUFFER_BYTES:
            return None
        for q in range(p, min(last + 1, self.base + PAIR_BYTES)):
            if q not in started:
                return None
        return self.base + BUFFER_BYTES

    def grant(self, address, cycle):
        if self.pending:
            self.pending.popleft()
        else:
            del self.ready[self.base]
            self.base += PAIR_BYTES
        self.ready[address] = cycle + READ_LATENCY


# PARTITION

class PartitionSchedule:
    """Cycle by cycle schedule of one block, from the start to the end marker."""

    def __init__(self, parser, contexts):
        assert 1 <= contexts <= 3
        self.parser = parser
        self.contexts = [Context(k) for k in range(contexts)]
        self.turns = 2
        self.third_bank = None
        self.plans = {}
        self.stats = dict(
            searches=0, dropped=0, chain_reads=0, first_link_reads=0, cache_hits=0,
            candidates=0, skipped=0, insert_reads=0, buffer_reads=0, compare_reads=0,
            extension_reads=0, read_denied=0, stalled_loaded=0, insert_stalls=0,
            write_waits=0, decision_wait=0)
        self.waits = Counter()
        self.emit_cycles = []
        self.cycles = self._run()

    def plan(self, p):
        if p not in self.plans:
            self.plans[p] = SearchPlan(self.parser, p)
        return self.plans[p]

    # CONTEXT STEPS

    def _start(self, context, p):
        context.clear()
        context.position = p
        context.plan = self.plan(p)
        self.stats["searches"] += 1

    def _walk(self, context, cycle):
        """Chain reads in the context's own turn, and the first-link cache. Returns the bank read."""
        plan = context.plan
        if context.number == 2:
            my_turn = True
        else:
            my_turn = cycle % self.turns == context.number and self.third_bank != self._next_bank(context)
        if context.first_known_at is None:
            if self.word_ready.get(chain_word(context.position), cycle + 1) > cycle:
                return None
            bank = None
            if self.cache_word == chain_word(context.position) and self.cache_valid_at <= cycle:
                self.stats["cache_hits"] += 1
            elif my_turn:
                self.stats["chain_reads"] += 1
                self.stats["first_link_reads"] += 1
                self.cache_word = chain_word(context.position)
                self.cache_valid_at = cycle + 1
                bank = plan.read_banks[0]
            else:
                return None
            context.first_known_at = cycle + LINK_LATENCY
            if plan.first_dist:
                context.queue.append([0, cycle + LINK_LATENCY, 0])
                context.walk_index = 1
                context.next_read_at = cycle + LINK_LATENCY
            return bank

        if context.walk_index == 0 or context.walk_index >= len(plan.candidates):
            return None
        if cycle < context.next_read_at or not my_turn:
            return None
        if len(context.queue) + (context.compare is not None) >= CANDIDATE_QUEUE:
            return None
        self.stats["chain_reads"] += 1
        bank = plan.read_banks[context.walk_index]
        context.queue.append([context.walk_index, cycle + LINK_LATENCY, 0])
        context.walk_index += 1
        context.next_read_at = cycle + LINK_LATENCY
        return bank

    def _next_bank(self, context):
        plan = context.plan
        if context.first_known_at is None:
            return plan.read_banks[0]
        if context.walk_index < len(plan.read_banks):
            return plan.read_banks[context.walk_index]
        return None

    def _drop_skipped(self, context, cycle):
        """A known candidate whose check bits differ leaves the queue without a read."""
        for entry in list(context.queue):
            if entry[1] <= cycle and context.plan.compares[entry[0]] is None:
                context.queue.remove(entry)
                context.last_result_at = max(context.last_result_at, entry[1])
                self.stats["skipped"] += 1

    def _window_request(self, context, cycle):
        """Top word of the pair read that the context wants in this cycle, or None."""
        if not context.started or cycle < context.compare_ready_at:
            return None
        if context.compare is None:
            if not context.queue or context.queue[0][1] > cycle:
                return None
            context.compare = context.queue.popleft()
            self.stats["candidates"] += 1
        index, known, done = context.compare
        steps = context.plan.compares[index]
        flat = [top for step in steps for top in step]
        return flat[done]

    def _window_grant(self, context, cycle):
        compare = context.compare
        steps = context.plan.compares[compare[0]]
        compare[2] += 1
        if compare[2] == 1:
            self.stats["compare_reads"] += 1
        else:
            self.stats["extension_reads"] += 1

        # A step's reads end its compare: its result is known two cycles later.
        ends = []
        total = 0
        for step in steps:
            total += len(step)
            ends.append(total)
        if compare[2] in ends:
            if compare[2] == total:
                context.compare = None
                context.compare_ready_at = cycle + 1
                context.last_result_at = max(context.last_result_at, cycle + READ_LATENCY)
            else:
                context.compare_ready_at = cycle + READ_LATENCY

    def _done_at(self, context):
        """Cycle at which the search result is known, or None while it runs."""
        plan = context.plan
        if context.first_known_at is None:
            return None
        if not plan.first_dist:
            return context.first_known_at
        if context.walk_index < len(plan.candidates) or context.queue or context.compare:
            return None
        return context.last_result_at

    def _wait_reason(self, q, cycle, denied):
        """What the decision waits on at position q."""
        context = next((c for c in self.contexts if c.position == q), None)
        if context is None:
            return "no free context"
        if not context.started:
            return "position bytes"
        if context.first_known_at is None:
            if self.word_ready.get(chain_word(q), cycle + 1) > cycle:
                return "insert"
            return "first link"
        if context.compare is not None or any(e[1] <= cycle for e in context.queue):
            if cycle < context.compare_ready_at:
                return "compare latency"
            return "window port denied" if context in denied else "compare reads"
        if context.walk_index < len(context.plan.candidates) or context.queue:
            return "chain walk"
        return "compare latency"

    # INSERT

    def _insert_step(self, cycle, banks_read):
        """The insert's chain word write and hash. Returns True if it wants a window read."""
        if self.write_buffer:
            word, writable = self.write_buffer[0]
            if writable <= cycle:
                if word % CHAIN_BANKS in banks_read:
                    self.stats["write_waits"] += 1
                else:
                    self.write_buffer.popleft()
                    self.word_ready[word] = cycle + 1

        wants_read = False
        group = self.insert_group
        if cycle >= HEAD_CLEAR_CYCLES and group <= model.LAST_INSERT // 8:
            if self.insert_next - max(0, INSERT_START - cycle) + 2 >= 8 * group:
                wants_read = True
                self.insert_group += 1

        q = self.insert_next
        if cycle >= INSERT_START and q <= model.LAST_INSERT:
            completes = q % 4 == 3 or q == model.LAST_INSERT
            if completes and len(self.write_buffer) >= WRITE_BUFFER_WORDS:
                self.stats["insert_stalls"] += 1
            else:
                if completes:
                    self.write_buffer.append((chain_word(q), cycle + 1))
                self.insert_next += 1
        return wants_read

    # MAIN LOOP

    def _run(self):
        decisions = deque(self.parser.decisions)
        results = {}
        p = 0
        cycle = 0
        self.cache_word = None
        self.cache_valid_at = 0
        self.word_ready = {}
        self.write_buffer = deque()
        self.insert_next = 0
        self.insert_group = 0
        buffer = PositionBuffer()
        buffer.reload(0)
        last_decision = -1
        match_starts = self._match_starts()

        while True:
            waiting_for = None

            # Resolver decision, one a cycle
            if not decisions:
                if cycle > last_decision:
                    end_at = max(cycle, self.emit_cycles[-1] + 1) if self.emit_cycles else cycle
                    self.emit_cycles.append(end_at)
                    return end_at + 1
            elif cycle > last_decision:
                position, next_p = decisions[0]
                assert position == p
                needed = [p] if self.parser.match(p).length == 0 else [p, p + 1, p + 2]
                waiting = [q for q in needed
                           if q <= model.LAST_MATCH_START and (q not in results or results[q] > cycle)]
                if not waiting:
                    decisions.popleft()
                    last_decision = cycle
                    for _ in range(bisect_left(match_starts, next_p) - bisect_left(match_starts, p)):
                        emit_at = cycle + 1
                        if self.emit_cycles:
                            emit_at = max(emit_at, self.emit_cycles[-1] + 1)
                        self.emit_cycles.append(emit_at)
                    if next_p > p + 1 and next_p <= model.LAST_MATCH_START and not buffer.covers(next_p):
                        buffer.reload(next_p)
                    p = next_p
                    for q in [q for q in results if q < p]:
                        del results[q]
                    for context in self.contexts:
                        if context.busy and context.position < p:
                            self.stats["dropped"] += 1
                            context.clear()
                else:
                    self.stats["decision_wait"] += 1
                    waiting_for = waiting[0]

            # Free contexts take the lowest unsearched position of the four slots
            taken = {c.position for c in self.contexts if c.busy} | set(results)
            for context in self.contexts:
                if context.busy:
                    continue
                for q in range(p, min(p + RESULT_SLOTS, model.LAST_MATCH_START + 1)):
                    if q not in taken:
                        self._start(context, q)
                        taken.add(q)
                        break

            # Searches start on their bytes
            for context in self.contexts:
                if context.busy and not context.started and buffer.holds(context.position, cycle):
                    context.started = True

            # Chain reads, then the insert
            # The third context reads first, and the others give way on its bank
            banks_read = set()
            self.third_bank = None
            for context in self.contexts[::-1]:
                if context.busy and context.started:
                    bank = self._walk(context, cycle)
                    if context.number == 2:
                        self.third_bank = bank
                    if bank is not None:
                        banks_read.add(bank)
            insert_wants_read = self._insert_step(cycle, banks_read)

            for context in self.contexts:
                if context.busy:
                    self._drop_skipped(context, cycle)

            # One window pair read
            granted = insert_wants_read
            if insert_wants_read:
                self.stats["insert_reads"] += 1

            started = {c.position for c in self.contexts if c.busy and c.started} | set(results)
            address = buffer.request(p, started)
            if address is not None:
                if pair_top(address >> 3) >= loaded_words(cycle):
                    self.stats["stalled_loaded"] += 1
                elif granted:
                    self.stats["read_denied"] += 1
                else:
                    buffer.grant(address, cycle)
                    self.stats["buffer_reads"] += 1
                    granted = True

            denied = set()
            for context in sorted((c for c in self.contexts if c.busy), key=lambda c: c.position):
                top = self._window_request(context, cycle)
                if top is None:
                    continue
                if top >= loaded_words(cycle):
                    self.stats["stalled_loaded"] += 1
                    continue
                if granted:
                    self.stats["read_denied"] += 1
                    denied.add(context)
                    continue
                self._window_grant(context, cycle)
                granted = True

            if waiting_for is not None:
                self.waits[self._wait_reason(waiting_for, cycle, denied)] += 1

            # Finished searches post their results
            for context in self.contexts:
                if context.busy and context.started:
                    done = self._done_at(context)
                    if done is not None and done <= cycle + 1:
                        results[context.position] = done
                        context.clear()

            cycle += 1
            assert cycle < 200000, "partition schedule does not finish"

    def _match_starts(self):
        starts = []
        position = 0
        for sequence in self.parser.sequences[:-1]:
            position += sequence.literal_length
            starts.append(position)
            position += sequence.match_length
        return starts


def partition_cycles(parser, contexts):
    return PartitionSchedule(parser, contexts)


# TOP

PARTITIONS = 4
STAGING_SLOTS = 2
MAX_IN_FLIGHT = 16
PAGES = 32
PAGE_BYTES = 256
FIFO_LATENCY = 1
ABANDON_LATENCY = 2


def ceil_div(a, b):
    return -(-a // b)


class TopBlock:
    def __init__(self, number, result, schedule):
        self.number = number
        self.sequences = result.sequences
        self.sizes = [model.sequence_size(s) for s in result.sequences]
        self.spans = [s.literal_length + s.match_length for s in result.sequences]
        self.emit = schedule.emit_cycles
        self.partition_cycles = schedule.cycles
        self.partition = number % PARTITIONS
        self.slot = (number // PARTITIONS) % STAGING_SLOTS
        self.in_beats = 0
        self.staged_at = None
        self.started_at = None
        self.partition_end = None
        self.next_sequence = 0
        self.bytes_left = 0
        self.written = 0
        self.committed = 0
        self.covered = 0
        self.formatted = False
        self.raw = False
        self.pages_taken = 0
        self.pages_held = 0
        self.drain_started = False
        self.drained_beats = 0
        self.done = False

    def remaining(self):
        return N - self.covered

    def bound(self):
        r = self.remaining()
        return min(r + ceil_div(r, 255) + 16, 4095 - self.written)

    def need(self):
        return ceil_div(self.written + self.bound(), PAGE_BYTES) - self.pages_taken

    def sequence_ready(self, cycle):
        index = self.next_sequence
        if index >= len(self.sequences) or self.started_at is None:
            return False
        return self.started_at + self.emit[index] + FIFO_LATENCY <= cycle


class TopSchedule:
    """Four partitions in rotation behind staging, the formatter, the output buffer and the drain."""

    def __init__(self, results, schedules):
        self.blocks = [TopBlock(n, r, s) for n, (r, s) in enumerate(zip(results, schedules))]
        self.stats = dict(page_refusals=0, input_stalls=0, formatter_idle=0, max_pages_held=0)
        self.first_in, self.last_out = self._run()
        self.cycles = self.last_out - self.first_in + 1
        self.throughput_mbps = N * len(self.blocks) * 850 / self.cycles

    def _in_flight(self):
        return [b for b in self.blocks if b.in_beats and not b.done]

    def _grant(self, block):
        unfinished = [b for b in self._in_flight() if not b.formatted and not b.raw]
        free = PAGES - sum(b.pages_held for b in self.blocks) - 1
        if free < 0:
            return False
        block.pages_taken += 1
        block.pages_held += 1
        older_held = 0
        ok = True
        for other in sorted(self._in_flight(), key=lambda b: b.number):
            if other in unfinished and other.need() > free + older_held:
                ok = False
                break
            older_held += other.pages_held
        if not ok:
            block.pages_taken -= 1
            block.pages_held -= 1
        return ok

    def _format(self, block, cycle):
        """Write up to the next beat boundary of one block. Returns True if it made progress."""
        budget = 16 - block.written % 16
        progress = False

        while budget and not block.formatted and not block.raw:
            if block.bytes_left == 0:
                if not block.sequence_ready(cycle):
                    break
                size = block.sizes[block.next_sequence]
                if block.committed + size >= model.RAW_SIZE:
                    block.raw = True
                    block.pages_held = 0
                    if block.partition_end is None or block.partition_end > cycle + ABANDON_LATENCY:
                        block.partition_end = cycle + ABANDON_LATENCY
                    return True
                block.committed += size
                block.bytes_left = size
            if block.written // PAGE_BYTES >= block.pages_taken:
                if not self._grant(block):
                    self.stats["page_refusals"] += 1
                    break
            chunk = min(budget, block.bytes_left, PAGE_BYTES - block.written % PAGE_BYTES)
            block.written += chunk
            block.bytes_left -= chunk
            budget -= chunk
            progress = True
            if block.bytes_left == 0:
                block.covered += block.spans[block.next_sequence]
                if block.sequences[block.next_sequence].end:
                    block.formatted = True
                block.next_sequence += 1
        return progress

    def _run(self):
        blocks = self.blocks
        next_in = 0
        partition_block = [None] * PARTITIONS
        next_for_partition = list(range(PARTITIONS))
        first_in = None
        cycle = 0

        while not all(b.done for b in blocks):
            # Input, one beat a cycle
            if next_in < len(blocks):
                block = blocks[next_in]
                slot_busy = any(b.partition == block.partition and b.slot == block.slot
                                and b.in_beats and not b.done and not b.formatted
                                for b in blocks[:next_in])
                if block.in_beats == 0 and (slot_busy or len(self._in_flight()) >= MAX_IN_FLIGHT):
                    self.stats["input_stalls"] += 1
                else:
                    if first_in is None:
                        first_in = cycle
                    block.in_beats += 1
                    if block.in_beats == model.BLOCK_BEATS:
                        block.staged_at = cycle
                        next_in += 1

            # Partitions start a staged block once idle
            for k in range(PARTITIONS):
                current = partition_block[k]
                if current is not None and cycle >= current.partition_end:
                    partition_block[k] = None
                number = next_for_partition[k]
                if partition_block[k] is None and number < len(blocks):
                    block = blocks[number]
                    if block.staged_at is not None and block.staged_at < cycle:
                        block.started_at = cycle
                        if block.partition_end is None:
                            block.partition_end = cycle + block.partition_cycles
                        partition_block[k] = block
                        next_for_partition[k] += PARTITIONS

            # Formatter, oldest block that can make progress
            served = False
            for block in blocks:
                if block.in_beats and not block.formatted and not block.raw and block.started_at is not None:
                    if self._format(block, cycle):
                        served = True
                        break
            if not served:
                self.stats["formatter_idle"] += 1
            self.stats["max_pages_held"] = max(self.stats["max_pages_held"],
                                               sum(b.pages_held for b in blocks))

            # Drain, strictly in block order, one beat a cycle
            oldest = next((b for b in blocks if not b.done), None)
            if oldest is not None:
                self._drain(oldest, cycle)
                if oldest.done:
                    last_out = cycle

            cycle += 1
            assert cycle < 2000000, "top schedule does not finish"
        return first_in, last_out

    def _drain(self, block, cycle):
        if block.raw:
            if block.staged_at is not None and block.staged_at < cycle:
                block.drained_beats += 1
                if block.drained_beats == model.BLOCK_BEATS:
                    block.done = True
            return

        if not block.drain_started:
            r = block.remaining()
            if block.started_at is None or block.written + r + ceil_div(r, 255) + 16 >= 4096:
                return
            block.drain_started = True
        beat = block.drained_beats
        total = ceil_div(block.written, 16) if block.formatted else None
        if (beat + 1) * 16 <= block.written or (total is not None and beat < total):
            block.drained_beats += 1
            if block.drained_beats % 16 == 0 or block.drained_beats == total:
                block.pages_held -= 1
            if block.drained_beats == total:
                block.done = True


# ESTIMATES FOR A SET OF BLOCKS

CONTEXT_CHOICES = (1, 2, 3)
TARGET_CYCLES = 12288

SIMPLIFICATIONS = """\
The cycle figures are estimates from model/lzhc_cycles.py, not from the RTL.
Partition: load beat j is written in cycle j from the start, the head clear takes
cycles 0 to 127, and the insert hashes one position a cycle from cycle 130, with
its pair read two cycles before the first of each eight positions. A chain word
goes to a two-word buffer one cycle after its last link is hashed and is written
in a cycle in which no context reads its bank; the insert stalls while the
buffer is full. Contexts 0 and 1 issue chain reads in even and odd cycles, and
context 2 in any cycle, ahead of the others, which give way on its bank. A link
read in cycle t gives its candidate at t + 2. A first-link cache hit takes the
same two cycles without a read. A pair read returns its data two cycles later.
The position buffer is loaded by two pair reads at the start of the block and
after a match whose end lies outside it, and shifts by 16 bytes once every position in
its lower half that still needs a search has copied its bytes. A search starts
when its bytes are in the buffer and its chain word is written. Candidate queues
hold four entries counting candidates whose link read is in flight, and a
context issues the next candidate's read while the last compare settles. The
sequence output is always ready and the end marker is counted as one cycle.
Top: one input beat a cycle from cycle 0, four partitions in rotation with two
staging slots each, at most 16 blocks in flight, a formatter that writes up to
one 16-byte beat a cycle for one block, 32 pages of 16 beats under the
page-grant rule, and a drain of one beat a cycle with out_ready always high.
Staging port conflicts, the eight-entry sequence FIFO limit and register traffic
are not modelled."""


def estimate_set(results):
    """Partition cycles per block for every CONTEXTS choice, and the top estimate."""
    cycles = {}
    schedules = {}
    for contexts in CONTEXT_CHOICES:
        schedules[contexts] = [PartitionSchedule(r.parser, contexts) for r in results]
        cycles[contexts] = [s.cycles for s in schedules[contexts]]
    top = {contexts: TopSchedule(results, schedules[contexts]) for contexts in CONTEXT_CHOICES}
    return cycles, schedules, top


def summary_lines(cycles, schedules, top):
    lines = []
    for contexts in CONTEXT_CHOICES:
        values = cycles[contexts]
        verdict = "meets" if max(values) <= TARGET_CYCLES else "misses"
        lines.append("CONTEXTS={}: block_cycles max {}, mean {:.0f} ({} the {}-cycle target)".format(
            contexts, max(values), sum(values) / len(values), verdict, TARGET_CYCLES))
    for contexts, schedule in top.items():
        lines.append("CONTEXTS={}: top throughput_mbps {:.0f} over {} cycles".format(
            contexts, schedule.throughput_mbps, schedule.cycles))

    lines.append("")
    lines.append("Totals over the set for each CONTEXTS:")
    keys = ["searches", "dropped", "candidates", "skipped", "chain_reads", "first_link_reads",
            "cache_hits", "insert_reads", "buffer_reads", "compare_reads", "extension_reads",
            "read_denied", "insert_stalls", "write_waits", "decision_wait"]
    lines.append("{:<18}".format("") + "".join("{:>10}".format(c) for c in CONTEXT_CHOICES))
    for key in keys:
        totals = [sum(s.stats[key] for s in schedules[c]) for c in CONTEXT_CHOICES]
        lines.append("{:<18}".format(key) + "".join("{:>10}".format(t) for t in totals))

    lines.append("")
    lines.append("Decision waits in the slowest block for each CONTEXTS, by what the oldest search waits on:")
    worst = {c: max(schedules[c], key=lambda s: s.cycles) for c in CONTEXT_CHOICES}
    reasons = sorted(set().union(*(worst[c].waits for c in CONTEXT_CHOICES)))
    lines.append("{:<18}".format("") + "".join("{:>10}".format(c) for c in CONTEXT_CHOICES))
    for reason in reasons:
        lines.append("{:<18}".format(reason) + "".join("{:>10}".format(worst[c].waits[reason])
                                                       for c in CONTEXT_CHOICES))
    return lines


if __name__ == "__main__":
    import os
    import sys

    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    import gen_workload

    for name, blocks, depth in gen_workload.make_sets():
        if name not in ("workload", "incompressible"):
            continue
        results = [model.BlockResult(block, depth) for kind, block in blocks]
        cycles, schedules, top = estimate_set(results)
        print("set {}".format(name))
        for index, (kind, block) in enumerate(blocks):
            print("{:>5} {:<7}".format(index, kind)
                  + "".join("{:>8}".format(cycles[c][index]) for c in CONTEXT_CHOICES))
        print("\n".join(summary_lines(cycles, schedules, top)))
        print()
