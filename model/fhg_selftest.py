"""Small self-test of the reference model: python3 model/fhg_selftest.py"""

import random
import sys

import fhg_model as m


def check(condition, what):
    if not condition:
        print("FAIL", what)
        sys.exit(1)


def test_gearbox():
    rng = random.Random(1)
    samples = [rng.getrandbits(30) for _ in range(m.READS)]
    check(m.unpack_iq(m.pack_iq(samples)) == samples, "pack and unpack")
    words = m.framer_words(0, 0, 0, samples)
    check(words[0] == (m.K28_5, 1), "K28.5 in word 0 of frame 0")
    check([w for w, _ in words[2:]] == m.pack_iq(samples), "framer words")


def link_words(hyperframes, rng):
    """(data, k, err) of whole hyperframes with random IQ."""
    words = []
    for hfn in range(hyperframes):
        for x in range(m.BF_PER_HF):
            samples = [rng.getrandbits(30) for _ in range(m.READS)]
            words += [(data, k, False) for data, k in m.basic_frame_words(x, hfn, 0, samples)]
    return words


def run_deframer(words, frames=None):
    """Feeds words on 8 of 9 cycles; returns the pointers, the losses and the deframer."""
    deframer = m.Deframer()
    buffer = {}
    pointers = []
    cycle = 0
    index = 0
    while index < len(words) or cycle % 9 or cycle < 9 * len(words) // 8 + 200:
        valid = cycle % 9 != 8 and index < len(words)
        data, k, err = words[index] if valid else (0, 0, False)
        writes, events = deframer.step(valid, data, k, err)
        for axc, address, word in writes:
            buffer[(axc, address)] = word
        for kind, value in events:
            if kind == "pointer":
                pointers.append(value)
                if frames is not None:
                    got = [buffer[(n // 8, ((value % 32) << 3) | (n % 8))] & 0x3FFFFFFF for n in range(m.READS)]
                    check(got == frames[value], f"skew buffer contents of frame {value}")
        index += valid
        cycle += 1
    return pointers, deframer.sync_losses, deframer


def test_deframer():
    rng = random.Random(2)
    frames = [[rng.getrandbits(30) for _ in range(m.READS)] for _ in range(3)]
    confirm = link_words(1, rng)
    stream = []
    for x, samples in enumerate(frames):
        stream += [(data, k, False) for data, k in m.basic_frame_words(x, 1, 0, samples)]
    pointers, losses, deframer = run_deframer(confirm + stream, frames)
    check(pointers == [0, 1, 2], f"pointers after the confirming hyperframe {pointers}")
    check(losses == 1 and not deframer.ul_sync, "sync lost when the words stop")


def test_sync_rules():
    hyperframe = m.WORDS_PER_BF * m.BF_PER_HF
    clean = link_words(7, random.Random(3))
    frames = list(range(m.BF_PER_HF))

    # two bad K28.5 in a row are ridden through, one flagged and one missing
    words = list(clean)
    words[2 * hyperframe] = (m.K28_5, 1, True)
    words[3 * hyperframe] = (0, 0, False)
    pointers, losses, _ = run_deframer(words)
    check(losses == 1 and pointers == frames * 6, f"two bad K28.5: {len(pointers)} frames, {losses} losses")

    # the third drops sync, which returns two hyperframes later, and withdraws the frame before it
    words[4 * hyperframe] = (m.K28_5, 1, True)
    pointers, losses, _ = run_deframer(words)
    check(losses == 2 and pointers == frames * 2 + frames[:255] + frames,
          f"third bad K28.5: {len(pointers)} frames, {losses} losses")

    # a false K28.5 in sync costs the frames up to the true one
    words = list(clean)
    words[2 * hyperframe + 100 * 32 + 5] = (m.K28_5, 1, False)
    pointers, losses, _ = run_deframer(words)
    check(losses == 2 and pointers == frames + frames[:100] + frames * 4,
          f"false K28.5 in sync: {len(pointers)} frames, {losses} losses")

    # a false K28.5 just after a frame's last word withdraws that frame
    words = list(clean)
    words[2 * hyperframe + 100 * 32] = (m.K28_5, 1, False)
    pointers, losses, _ = run_deframer(words)
    check(losses == 2 and pointers == frames + frames[:99] + frames * 4,
          f"false K28.5 after a frame: {len(pointers)} frames, {losses} losses")

    # a slip loses sync at once and takes the new position a hyperframe later
    words = clean[:2 * hyperframe - 4] + clean[2 * hyperframe:]
    pointers, losses, _ = run_deframer(words)
    check(losses == 2 and pointers == frames[:255] + frames * 4, f"slip: {len(pointers)} frames, {losses} losses")

    # a false K28.5 out of sync publishes nothing
    words = list(clean)
    words[50 * 32 + 7] = (m.K28_5, 1, False)
    pointers, losses, _ = run_deframer(words)
    check(losses == 1 and pointers == frames * 5, f"false K28.5 in search: {len(pointers)} frames, {losses} losses")


def run_skew(offsets):
    """Links publish frame k at offset + 36 k; returns the decisions."""
    aligner = m.Aligner()
    pointer = [0] * m.NUM_LINKS
    sync = [False] * m.NUM_LINKS
    decisions = []
    for t in range(36 * 120):
        published = [False] * m.NUM_LINKS
        for n, offset in enumerate(offsets):
            if t >= offset and (t - offset) % 36 == 0:
                pointer[n] = ((t - offset) // 36) % 256
                sync[n] = True
                published[n] = True
        decision = aligner.step([True] * m.NUM_LINKS, sync, pointer, published)
        if decision:
            decisions.append(decision)
    return decisions


def test_alignment():
    steady = run_skew([0, 300, 700, 1076])[-20:]
    check(all(all(d[1]) for d in steady), "29.9 frames of skew: every link summed")
    steady = run_skew([0, 300, 700, 1098])[-20:]
    check(all(d[1] == [False, True, True, False] and d[3][0] and d[2][3] for d in steady),
          "30.5 frames of skew: link 0 early, link 3 late")
    steady = run_skew([1244, 1250, 1262, 1283])[-20:]
    check(all(all(d[1]) for d in steady), "long round trip: every link summed")


def test_combiner():
    top = m.iq30(16383, -16384)
    check(m.combine([top | 1 << 30] * 4, [True] * 4, 0) == (0x7FFF << 16) | 0x8000, "saturation")
    check(m.combine([top | 1 << 30] * 4, [True] * 4, 3) == (16383 << 16) | 0xC000, "shift 3 acts as 2")
    check(m.combine([top] * 4, [True] * 4, 0) == 0, "words without the valid bit add zero")


def test_saturation():
    high = m.iq30(16383, 0) | 1 << 30
    low = m.iq30(0, -16384) | 1 << 30
    edge = m.iq30(16383, -16384) | 1 << 30
    check(m.clipped([high] * 4, [True] * 4, 0) and m.clipped([low] * 4, [True] * 4, 0), "clipped at shift 0")
    check(not any(m.clipped([low] * 4, [True] * 4, shift) for shift in (1, 2, 3)), "no clipping at shift 1 to 3")
    check(not m.clipped([edge] * 2, [True] * 2, 0), "two links at full scale fit in 16 bits")
    check(not m.clipped([high] * 4, [True, True, False, False], 0), "links left out add nothing")
    status = m.Saturation()
    check([status.step(clip, write) for clip, write in
           [(False, False), (True, False), (False, False), (False, True), (True, True), (False, False)]]
          == [False, True, True, False, False, False], "set, held, cleared, and the write wins")


def test_playout():
    def message(seq):
        return m.packetize(seq, [seq << 16 | n for n in range(m.READS)], 0, 0, 0x1234)

    playout = m.Playout(prefill=2, underflow_limit=3)
    check(playout.message(message(10), False, 0x1234) == "accept", "acquire")
    check(playout.message(message(11), False, 0x1234) == "accept", "accept")
    check(playout.message(message(11), False, 0x1234) == "duplicate", "duplicate")
    check(playout.message(message(50), False, 0x1234) == "early", "early")
    check(playout.message(message(12)[:149], False, 0x1234) == "format", "short frame")
    check(playout.frame_start()[0] == m.to_cpri(10 << 16), "first page played")
    check(playout.message(message(10), False, 0x1234) == "late", "late")
    check(playout.message(message(12), False, 0x1234, plays_during=True) == "late", "abandoned")
    playout.frame_start()
    for _ in range(3):
        check(playout.frame_start() == [0] * m.READS, "underflow sends zeros")
    check(not playout.acquired and playout.counts["underflow"] == 3, "reacquire after the underflow limit")


if __name__ == "__main__":
    test_gearbox()
    test_deframer()
    test_sync_rules()
    test_alignment()
    test_combiner()
    test_saturation()
    test_playout()
    print("model self-test passed")
