"""Reference model of Lapwing-FHG, written from the interface manual."""

AXC_PER_LINK = 4
NUM_LINKS = 4
SAMPLES_PER_AXC = 8
READS = SAMPLES_PER_AXC * AXC_PER_LINK
WORDS_PER_BF = 32
CYCLES_PER_BF = 36
BF_PER_HF = 256
K28_5 = 0xBC
FRAME_BYTES = 22 + 4 * READS
FRAME_BEATS = (FRAME_BYTES + 7) // 8
PAYLOAD_SIZE = 4 + 4 * READS
EARLY_DISTANCE = 30
PAGES = 32


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def iq30(i, q):
    return ((i & 0x7FFF) << 15) | (q & 0x7FFF)


def split30(sample):
    return signed(sample >> 15, 15), signed(sample, 15)


# iq block: 32 samples of 30 bits as one 960-bit string, msb first

def pack_iq(samples):
    string = 0
    for sample in samples:
        string = (string << 30) | (sample & 0x3FFFFFFF)
    return [(string >> (32 * (29 - w))) & 0xFFFFFFFF for w in range(30)]


def unpack_iq(words):
    string = 0
    for word in words:
        string = (string << 32) | word
    return [(string >> (30 * (31 - n))) & 0x3FFFFFFF for n in range(32)]


# control word of basic frame x

def control_words(x, hfn, bfn):
    if x == 0:
        return [(K28_5, 0x1), (0, 0)]
    if x == 1:
        return [(hfn & 0xFF, 0), (0, 0)]
    if x == 2:
        return [(bfn & 0xFF, 0), (0, 0)]
    if x == 3:
        return [((bfn >> 8) & 0xF, 0), (0, 0)]
    return [(0, 0), (0, 0)]


def basic_frame_words(x, hfn, bfn, samples):
    """The 32 words (data, k) of one basic frame."""
    return control_words(x, hfn, bfn) + [(w, 0) for w in pack_iq(samples)]


class Deframer:
    """Deframer and unpacker of one link, one call per core cycle.

    Returns the skew-buffer writes of the cycle as (axc, address, word) and
    the published pointer events. Sample n of IQ word w is written in the
    cycle its last bit arrives; IQ words 14 and 29 complete two samples and
    the second is written one cycle later. The pointer changes four cycles
    after the frame's last word, and a loss of sync before then withdraws
    the frame, as in the unpacker.

    Out of sync the deframer searches for a clean K28.5, confirms it at the
    same position one hyperframe later and only then publishes. In sync it
    rides through two bad expected K28.5 and loses sync on the third. A
    misplaced K28.5 in sync stops publishing at once; the old count runs on
    beside a confirm of the new position, and a clean K28.5 at the old
    position returns to sync there.
    """

    def __init__(self):
        self.in_sync = False
        self.ul_sync = False
        self.word = 0
        self.frame = 0
        self.confirming = False
        self.old_position = False
        self.confirm_count = 0
        self.bad = 0
        self.since_frame = 0
        self.bits = 0
        self.nbits = 0
        self.sample = 0
        self.held = None
        self.publish = None
        self.publish_wait = 0
        self.wr_frame = 0
        self.sync_losses = 0
        self.rx_errors = 0
        self.measured = 0

    def lose(self):
        self.in_sync = False
        self.ul_sync = False
        self.sync_losses += 1
        self.held = None
        self.publish = None

    def advance(self):
        self.word += 1
        if self.word == WORDS_PER_BF:
            self.word = 0
            self.frame = (self.frame + 1) % BF_PER_HF

    def step(self, valid, data, k, err):
        writes = []
        events = []
        if self.held is not None:
            writes.append(self.held)
            self.held = None
        if self.publish is not None and self.publish_wait:
            self.publish_wait -= 1
        elif self.publish is not None:
            self.wr_frame = self.publish
            self.ul_sync = True
            events.append(("pointer", self.publish))
            self.publish = None
        if self.in_sync:
            self.since_frame += 1
            if self.since_frame > 2 * CYCLES_PER_BF:
                self.lose()
                events.append(("loss", None))
        if not valid:
            return writes, events
        if err:
            self.rx_errors += 1
        comma = (data & 0xFF) == K28_5 and (k & 1) and not err
        at_old = self.word == 0 and self.frame == 0
        if not self.in_sync:
            confirm_point = self.confirming and self.confirm_count == 0
            if comma and (confirm_point or (self.old_position and at_old)):
                self.in_sync = True
                self.confirming = False
                self.old_position = False
                self.bad = 0
                self.since_frame = 0
                self.word = 1
                self.frame = 0
                self.bits = 0
                self.nbits = 0
                self.sample = 0
                return writes, events
            if confirm_point:
                self.confirming = False
            elif comma:
                self.confirming = True
                self.confirm_count = 0
            self.confirm_count = (self.confirm_count + 1) % (WORDS_PER_BF * BF_PER_HF)
            if self.old_position:
                self.old_position = not at_old
                self.advance()
            return writes, events
        if at_old and comma:
            self.bad = 0
            self.measured += 1
        elif at_old:
            self.bad += 1
            if self.bad == 3:
                self.lose()
                events.append(("loss", None))
                return writes, events
        elif comma:
            self.lose()
            events.append(("loss", None))
            self.confirming = True
            self.confirm_count = 1
            self.old_position = True
            self.advance()
            return writes, events
        if self.word == 0:
            self.bits = 0
            self.nbits = 0
            self.sample = 0
        if self.word >= 2:
            self.bits = (self.bits << 32) | data
            self.nbits += 32
            done = []
            while self.nbits >= 30:
                value = (self.bits >> (self.nbits - 30)) & 0x3FFFFFFF
                self.nbits -= 30
                self.bits &= (1 << self.nbits) - 1
                n = self.sample
                self.sample += 1
                done.append((n // 8, ((self.frame % 32) << 3) | (n % 8), (1 << 30) | value))
            writes.append(done[0])
            if len(done) > 1:
                self.held = done[1]
        self.word += 1
        if self.word == WORDS_PER_BF:
            self.publish = self.frame
            self.publish_wait = 3
            self.since_frame = 0
            self.word = 0
            self.frame = (self.frame + 1) % BF_PER_HF
        return writes, events


class Aligner:
    """Alignment controller, one call per core cycle with the registered
    link states. Returns a decision (R, links in sum, late, early) or None."""

    def __init__(self, late_limit=30):
        self.limit = min(max(late_limit, 1), 30)
        self.joined = [False] * NUM_LINKS
        self.caught = [False] * NUM_LINKS
        self.join_frame = [0] * NUM_LINKS
        self.last = [None] * NUM_LINKS
        self.active = False
        self.read = 0
        self.burst = 0
        self.late = [0] * NUM_LINKS
        self.early = [0] * NUM_LINKS

    def step(self, enable, sync, pointer, published=None):
        for n in range(NUM_LINKS):
            if published is not None:
                changed = published[n]
            else:
                changed = self.last[n] is not None and pointer[n] != self.last[n]
            if not (enable[n] and sync[n]):
                self.joined[n] = False
            elif changed:
                if not self.joined[n]:
                    self.joined[n] = True
                    self.caught[n] = False
                    self.join_frame[n] = pointer[n]
                    if not self.active:
                        self.active = True
                        self.read = pointer[n]
            self.last[n] = pointer[n]
        if not any(self.joined):
            self.active = False
        if self.burst:
            self.burst -= 1
            return None
        if not self.active:
            return None
        # once R has reached J the link stays eligible while it is joined
        eligible = [self.joined[n] and (self.caught[n] or (self.read - self.join_frame[n]) % 256 < 128)
                    for n in range(NUM_LINKS)]
        self.caught = eligible[:]
        distance = [(pointer[n] - self.read) % 256 for n in range(NUM_LINKS)]
        holds = [eligible[n] and distance[n] < 128 for n in range(NUM_LINKS)]
        all_hold = all(holds[n] or not eligible[n] for n in range(NUM_LINKS))
        far = any(holds[n] and distance[n] >= self.limit for n in range(NUM_LINKS))
        if not any(eligible) or not (all_hold or far):
            return None
        in_sum = [holds[n] and distance[n] < EARLY_DISTANCE for n in range(NUM_LINKS)]
        late = [eligible[n] and not holds[n] for n in range(NUM_LINKS)]
        early = [holds[n] and distance[n] >= EARLY_DISTANCE for n in range(NUM_LINKS)]
        for n in range(NUM_LINKS):
            self.late[n] += late[n]
            self.early[n] += early[n]
        decision = (self.read, in_sum, late, early)
        self.read = (self.read + 1) % 256
        self.burst = READS - 1
        return decision


def shifted_sums(words, in_sum, shift):
    """The I and Q sums of the links in the sum whose word is valid, shifted."""
    shift = min(shift, 2)
    total_i = 0
    total_q = 0
    for word, used in zip(words, in_sum):
        if used and (word >> 30) & 1:
            i, q = split30(word)
            total_i += i
            total_q += q
    return total_i >> shift, total_q >> shift


def combine(words, in_sum, shift):
    """One combined sample from the skew-buffer words of the four links."""
    out = [max(-32768, min(32767, value)) & 0xFFFF for value in shifted_sums(words, in_sum, shift)]
    return (out[0] << 16) | out[1]


def clipped(words, in_sum, shift):
    """True when combine saturates the I or the Q of the sample."""
    return any(not -32768 <= value <= 32767 for value in shifted_sums(words, in_sum, shift))


class Saturation:
    """ALIGN_STATUS.saturated of release 2.1, one call per core cycle with
    whether the combiner delivers a clipped sample and whether a register
    write to ALIGN_STATUS arrives. The write wins over a clipped sample in
    the same cycle, and a core reset starts a new instance."""

    def __init__(self):
        self.saturated = False

    def step(self, clip, write):
        self.saturated = not write and (self.saturated or clip)
        return self.saturated


def packetize(seq_id, samples, dst_mac, src_mac, pc_id):
    frame = dst_mac.to_bytes(6, "big") + src_mac.to_bytes(6, "big")
    frame += bytes([0xAE, 0xFE, 0x10, 0x00]) + PAYLOAD_SIZE.to_bytes(2, "big")
    frame += pc_id.to_bytes(2, "big") + bytes([seq_id & 0xFF, 0x80])
    for sample in samples:
        frame += sample.to_bytes(4, "big")
    return frame


def beats(frame):
    """AXI4-Stream beats as (tdata, tkeep, tlast)."""
    out = []
    for k in range(0, len(frame), 8):
        chunk = frame[k:k + 8]
        out.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, k + 8 >= len(frame)))
    return out


def format_ok(frame, tuser, dl_pc_id):
    return (len(frame) == FRAME_BYTES and not tuser
            and frame[12:14] == b"\xAE\xFE" and frame[14] >> 4 == 1 and frame[15] == 0
            and int.from_bytes(frame[16:18], "big") == PAYLOAD_SIZE
            and int.from_bytes(frame[18:20], "big") == dl_pc_id)


class Playout:
    """Depacketizer window checks, page table and playout.

    Messages and frame starts are applied in time order by the caller.
    """

    def __init__(self, prefill=4, underflow_limit=8):
        self.prefill = max(prefill, 1)
        self.limit = underflow_limit
        self.counts = dict(ok=0, format=0, late=0, early=0, duplicate=0, underflow=0)
        self.reacquire()

    def reacquire(self):
        self.valid = [False] * PAGES
        self.seq = [0] * PAGES
        self.samples = [None] * PAGES
        self.acquired = False
        self.playing = False
        self.play = 0
        self.run = 0

    def window(self, seq_id):
        e = (seq_id - self.play) % 256
        if e == 0 or e >= 128:
            return "late"
        if e >= PAGES:
            return "early"
        if self.valid[seq_id % PAGES]:
            return "duplicate"
        return "accept"

    def message(self, frame, tuser, dl_pc_id, plays_during=False):
        """A whole message; plays_during marks one whose frame starts playing
        while it still arrives."""
        if not format_ok(frame, tuser, dl_pc_id):
            self.counts["format"] += 1
            return "format"
        seq_id = frame[20]
        if not self.acquired:
            self.acquired = True
            self.play = (seq_id - 1) % 256
        verdict = self.window(seq_id)
        if verdict == "accept" and plays_during:
            verdict = "late"
        if verdict != "accept":
            self.counts[verdict] += 1
            return verdict
        page = seq_id % PAGES
        self.valid[page] = True
        self.seq[page] = seq_id
        self.samples[page] = [int.from_bytes(frame[22 + 4 * n:26 + 4 * n], "big") for n in range(READS)]
        self.counts["ok"] += 1
        return "accept"

    def frame_start(self):
        """One transmit basic frame; returns its 32 samples of 30 bits."""
        if not self.playing:
            if self.acquired and sum(self.valid) >= self.prefill:
                self.playing = True
            else:
                return [0] * READS
        self.play = (self.play + 1) % 256
        page = self.play % PAGES
        if self.valid[page] and self.seq[page] == self.play:
            out = [to_cpri(s) for s in self.samples[page]]
            self.run = 0
        else:
            out = [0] * READS
            self.counts["underflow"] += 1
            self.run += 1
        self.valid[page] = False
        if self.limit and self.run >= self.limit:
            self.reacquire()
        return out


def to_cpri(sample):
    return (((sample >> 17) & 0x7FFF) << 15) | ((sample >> 1) & 0x7FFF)


def framer_words(x, hfn, bfn, samples30):
    """Transmit words of one basic frame from the framer's bit buffer."""
    schedule = [c for c in range(36) if c <= 7 or 9 <= c <= 25 or 27 <= c <= 33]
    buffer = 0
    nbits = 0
    loaded = 0
    out = []
    for c in range(36):
        if c in schedule:
            buffer = (buffer << 30) | samples30[loaded]
            nbits += 30
            loaded += 1
        if c % 9 == 8:
            continue
        index = c - c // 9
        if index < 2:
            out.append(control_words(x, hfn, bfn)[index])
            continue
        assert nbits >= 32
        out.append(((buffer >> (nbits - 32)) & 0xFFFFFFFF, 0))
        nbits -= 32
        buffer &= (1 << nbits) - 1
    assert nbits == 0 and loaded == READS
    return out
