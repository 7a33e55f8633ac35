import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import prml_model as model  # noqa: E402

BEATS = 61
LAST_KEEP = 0x3
LAST_MASK = (1 << (model.FRAME_BITS - 32 * (BEATS - 1))) - 1
FLYWHEEL_ID = 7
BUCKET = 100


class CheckError(Exception):
    pass


def popcount(words):
    return np.unpackbits(np.ascontiguousarray(words).view(np.uint8), axis=-1).sum(axis=-1)


def read_written(path):
    ids = []
    words = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            try:
                if len(fields) != BEATS + 1:
                    raise ValueError
                ids.append(int(fields[0]))
                words.append([int(field, 16) for field in fields[1:]])
            except ValueError:
                raise CheckError("%s line %d: not an ID and %d words" % (path, number, BEATS))
    if not words:
        raise CheckError("%s holds no frames" % path)
    return np.array(ids), np.array(words, dtype=np.uint32)


def read_stream(path):
    beats = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            try:
                if len(fields) != 4 or fields[3] not in ("0", "1"):
                    raise ValueError
                beats.append((int(fields[0], 16), int(fields[1], 16), int(fields[2], 16), fields[3] == "1"))
            except ValueError:
                raise CheckError("%s line %d: not tdata, tkeep, tuser and tlast" % (path, number))
    if not beats:
        raise CheckError("%s holds no beats" % path)
    return beats


def split_frames(beats):
    """Frames of the stream as (ID, words, cut), and the count of malformed frames.

    A closing beat after a partial frame marks it cut. A closing beat with no
    frame open (after a core reset) carries nothing, and a frame still open at
    the end of the run was not sent in full, so neither is returned.
    """
    frames = []
    malformed = 0
    current = []
    for data, keep, user, last in beats:
        if user & 1:
            if data != 0 or keep != 0x1 or not last:
                malformed += 1
            if current:
                frames.append((current[0][2] >> 1, [beat[0] for beat in current], True))
            current = []
            continue

        current.append((data, keep, user))
        if not last and len(current) < BEATS:
            continue
        full = len(current) == BEATS and last
        keeps_ok = all(beat[1] == 0xF for beat in current[:-1]) and current[-1][1] == LAST_KEEP
        same_id = len({beat[2] for beat in current}) == 1
        if not (full and keeps_ok and same_id and current[-1][0] & ~LAST_MASK == 0):
            malformed += 1
        frames.append((current[0][2] >> 1, [beat[0] for beat in current], not full))
        current = []
    return frames, malformed


def read_log(path):
    figures = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "FIGURE":
                figures[fields[1]] = fields[2]
    values = {}
    for name in ("drift_lock_drops", "drift_lock_lost_count"):
        try:
            values[name] = int(figures[name])
        except (KeyError, ValueError):
            raise CheckError("%s has no FIGURE %s" % (path, name))
    return values


def check(arguments):
    written_ids, written = read_written(arguments.frames)
    frames, malformed = split_frames(read_stream(arguments.stream))
    lock = read_log(arguments.log)
    if not frames:
        raise CheckError("%s holds no frame" % arguments.stream)

    # MATCH AND COUNT
    # Frames are sent in order, so each is looked for in a short window after
    # the last match. A frame found only by the search over the whole run is
    # out of place, and the window moves on from it.
    threshold = model.FRAME_BITS // 4
    matched = 0
    out_of_place = 0
    unmatched = 0
    cut = 0
    wrong_ids = 0
    bit_errors = 0
    bits_compared = 0
    error_frames = 0
    first_error = None
    per_bucket = {}
    last = None
    for frame_id, words, was_cut in frames:
        count = len(words)
        sent = np.zeros(BEATS, dtype=np.uint32)
        sent[:count] = words
        cut += was_cut
        if last is None:
            candidates = np.arange(len(written))
        else:
            candidates = np.arange(last + 1, min(len(written), last + 1 + arguments.window))
        distances = popcount(written[candidates, :count] ^ sent[:count]) if len(candidates) else np.array([])
        in_window = len(distances) > 0 and distances.min() < threshold
        if not in_window and last is not None:
            candidates = np.arange(len(written))
            distances = popcount(written[:, :count] ^ sent[:count])
        if len(distances) == 0 or distances.min() >= threshold:
            unmatched += 1
            continue

        index = int(candidates[int(np.argmin(distances))])
        errors = int(distances.min())
        last = index
        if in_window:
            matched += 1
        else:
            out_of_place += 1
        if frame_id != FLYWHEEL_ID and frame_id != written_ids[index]:
            wrong_ids += 1
        bits_compared += min(32 * count, model.FRAME_BITS)
        bucket = index // BUCKET * BUCKET
        per_bucket[bucket] = per_bucket.get(bucket, 0) + errors
        if errors:
            error_frames += 1
            bit_errors += errors
            if first_error is None:
                difference = written[index, :count] ^ sent[:count]
                beat = int(np.flatnonzero(difference)[0])
                word = int(difference[beat])
                position = 32 * beat + (word & -word).bit_length() - 1
                first_error = (index, index * model.FRAME_BITS + position)

    # FIGURES
    print("FIGURE long_read_frames_sent %d" % len(frames))
    print("FIGURE long_read_frames_matched %d" % matched)
    print("FIGURE long_read_frames_out_of_place %d" % out_of_place)
    print("FIGURE long_read_frames_unmatched %d" % unmatched)
    print("FIGURE long_read_frames_cut %d" % cut)
    print("FIGURE long_read_frames_malformed %d" % malformed)
    print("FIGURE long_read_frames_wrong_id %d" % wrong_ids)
    print("FIGURE long_read_frames_with_errors %d" % error_frames)
    print("FIGURE long_read_bit_errors %d" % bit_errors)
    print("FIGURE long_read_bits_compared %d" % bits_compared)
    if first_error is None:
        print("FIGURE long_read_first_error none")
    else:
        print("FIGURE long_read_first_error frame %d channel_bit %d" % first_error)
    print("FIGURE long_read_errors_per_%d_frames %s" % (
        BUCKET, " ".join("%d:%d" % item for item in sorted(per_bucket.items()))))
    print("FIGURE long_read_lock_drops %d" % lock["drift_lock_drops"])
    print("FIGURE long_read_lock_lost_count %d" % lock["drift_lock_lost_count"])

    # VERDICT
    reasons = []
    if bit_errors:
        reasons.append("%d bit errors in %d frames (first in frame %d at channel bit %d)"
                       % ((bit_errors, error_frames) + first_error))
    for count, text in ((out_of_place, "frames out of place"), (unmatched, "frames unmatched"),
                        (cut, "frames cut"), (malformed, "malformed frames"),
                        (wrong_ids, "frames with a wrong ID"),
                        (lock["drift_lock_drops"], "lock drops"),
                        (lock["drift_lock_lost_count"], "losses of lock")):
        if count:
            reasons.append("%d %s" % (count, text))
    if bits_compared < arguments.min_bits:
        reasons.append("%d bits compared, at least %d needed" % (bits_compared, arguments.min_bits))
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stream", type=pathlib.Path, required=True)
    parser.add_argument("--frames", type=pathlib.Path, required=True)
    parser.add_argument("--log", type=pathlib.Path, required=True)
    parser.add_argument("--min-bits", type=int, default=5_000_000)
    parser.add_argument("--window", type=int, default=8)
    arguments = parser.parse_args()

    try:
        reasons = check(arguments)
    except (CheckError, OSError) as error:
        reasons = ["check could not run, %s" % error]
    if reasons:
        print("FAIL long_read: %s" % ", ".join(reasons))
        return 1
    print("PASS long_read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
