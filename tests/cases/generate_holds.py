#!/usr/bin/env python3
"""Writes the case file of the held-read run, holds.hex, from the model, with the
case builder of generate.py."""
import argparse
import sys
from pathlib import Path

CASES = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES))

from generate import (CMD, CORE, ENABLE, FLAG_THROUGH_RESET, FLAGS, GAIN, ID, MODE_RANDOM,  # noqa: E402
                      RESET_MIN_PS, RING, RING_NS, RING_STATUS, STATE, Access, Case, Frame,
                      channel_delays, chain, crossings, model, random_params)

EPOCH_LEAD = 30
RING_PS = int(RING_NS * 1000)
THROUGH_GAIN = 0x1234
THROUGH_END = 2500               # core cycles after the second epoch, past the ring resets' frames

LATE_PAUSE_PS = 2_000_000        # clk stopped for 40 ring cycles, from B3 of a held write
# Ring cycles from B0 of a held write to B0 of the core read that its response must pass by.
# The response arrives 47 ring cycles after B0 of the held write at every ring phase (seeds 1
# to 60). The read is refused at its B2 and its reply is decided as its B3 leaves; with the
# ring side's in_waiting kept after its frame (tests/faults/late_response_taken.patch), the
# response was given to the read when it arrived from B0 + 2 to B0 + 9 of the read (offsets
# 38 to 45 caught it, 35 to 37 and 46 did not, in a case of one point at seeds 1, 7, 13
# and 29). The three offsets put the arrival at B0 + 7, + 5 and + 3, each of which caught
# it alone, so that one of them still catches it if the arrival moves by five cycles earlier
# or six later.
LATE_READ_OFFSETS = (40, 42, 44)
LATE_GAINS = (0x3A01, 0x3A02, 0x3A03)

# A frame for the slave itself whose bytes, taken from its B0 on, would write 0x000000C9 to
# GAIN: 00 (hop count 0), 00 (write), 0C (GAIN), C9 00 00 00 (data), 5A (status byte)
GAIN_WRITE_BYTES = [0x00, 0x00, GAIN, 0xC9, 0x00, 0x00, 0x00, 0x5A]


def trajectories():
    """Each channel's segments: rates near one sample a clock give runs of advances of 1 or 3,
    in which a bank holds its word for up to three clocks, and channel 2 jumps."""
    return [
        chain(model.segment(60.0, 0.8, length=1100), [(-0.8, 0, 0, 1100), (0.3, 0, 0, 1500)]),
        chain(model.segment(1900.0, -0.9, length=1000), [(0.9, 0, 0, 1000), (-0.2, 0, 0, 1500)]),
        [model.segment(300.0, 0.45, length=700), model.segment(1500.0, -0.6, length=1200),
         model.segment(780.0, 0.6, length=1600)],
        chain(model.segment(1000.0, 0.0, length=900), [(0.25, 0, 0, 1000), (-0.55, 0, 0, 1600)]),
    ]


def check_coverage(epoch, segments, until):
    """Fails unless the channels together cross integers with advances 1 and 3 into every bank,
    and at the ring wrap."""
    covered = set()
    wraps = set()
    for channel_segments in segments:
        delays = channel_delays(epoch, channel_segments, until)
        for word, advance, before, after in crossings(delays):
            if epoch + 20 < word < until - 40 and advance in (1, 3):
                covered.add((advance, after % 4))
                if before // 2048 != after // 2048:
                    wraps.add(advance)
    for advance in (1, 3):
        for bank in range(4):
            if (advance, bank) not in covered:
                raise ValueError(f"holds: no crossing with advance {advance} into bank {bank}")
        if advance not in wraps:
            raise ValueError(f"holds: no crossing with advance {advance} at the ring wrap")


def through_reset(case, data, length, taken_at_release=None):
    """A frame sent through a ring reset, then a read of GAIN, which the frame must leave as it
    was. The reset is asserted at a falling edge of ring_clk (the master's cycle), so it rises
    a few picoseconds after one, between the rising edges R0 and R1, and the slave takes its
    first byte at R3. With `taken_at_release` None the frame starts at the master's first cycle
    after the release, so that its B0 is taken at R2, the last edge in reset; otherwise it
    starts in the reset and byte `taken_at_release` is taken at R3. Every byte taken from R3 on
    must leave unchanged, and none may be read as a B0."""
    case.wait_replies()
    case.wait_ring(16)
    case.reset(RING)
    case.wait_ps(RESET_MIN_PS)
    if taken_at_release is not None:
        frame = case.raw(data, length, [0] * 8)
        frame.flags |= FLAG_THROUGH_RESET
        case.wait_ps((taken_at_release - 2) * RING_PS + 2)
        case.release(RING)
    else:
        case.release(RING)
        frame = case.raw(data, length, [0] * 8)
        frame.flags |= FLAG_THROUGH_RESET
    case.poll()
    case.read(GAIN, expect=THROUGH_GAIN)


def late_responses(case, start):
    """Each point: a write of GAIN is held back by stopping clk, so that its frame leaves with
    err and its response arrives while a later core read passes. That read is refused at its
    B2, as the write is still outstanding, and its reply must be err with no data: the response
    belongs to no frame on the ring (interface specification, Control ring; plan, Clock-domain
    crossings). Should the response come before B2, the read is taken and acknowledged with ID.
    The write still takes effect, and the transfer ends."""
    id_value = model.ID_BASE + case.frac_bits
    for offset, data in zip(LATE_READ_OFFSETS, LATE_GAINS):
        case.at(start)
        held = Frame(model.ring_frame(0, False, GAIN, data))
        held.expect = model.ring_reply(held.data, model.RING_ERR)
        case.place(held)
        late = case.ticks_to_cycles(case.last_start + 5)[1] + 12
        case.phase.accesses.append(Access("write", held.window[0], late, GAIN, data))
        case.wait_ring(3)
        case.pause(LATE_PAUSE_PS)
        case.wait_ring(offset - 4)
        passing = Frame(model.ring_frame(0, True, ID))
        passing.expect = model.ring_reply(passing.data, model.RING_ERR)
        passing.alternate = model.ring_reply(passing.data, model.RING_ACK, id_value)
        case.place(passing)
        if case.last_start != offset:
            raise ValueError(f"holds: read placed {case.last_start} ring cycles after the held "
                             f"write, not {offset}")
        case.wait_ring(30)
        case.read(RING_STATUS, expect=0)
        case.read(GAIN)
        start = case.after(20)


def holds_case():
    case = Case("holds")
    case.power_up()
    for channel in range(4):
        case.source(0, channel, MODE_RANDOM, random_params(131 + channel, 2))

    # PHASE 0: all four channels stream while their delays move at high rates; two are
    # disabled and enabled again, and the ring alone is reset, in mid-stream
    segments = trajectories()
    case.at(40)
    case.identify()
    for channel in range(4):
        for seg in segments[channel][:2]:
            case.push(channel, seg)
    case.write(CMD, 0x0F)
    case.write(ENABLE, 0x0F)
    epoch = case.after(EPOCH_LEAD)
    case.epoch(epoch)

    case.at(epoch + 200)
    for channel in range(4):
        case.push(channel, segments[channel][2])
    case.write(ENABLE, 0x05)
    toggled = case.after(20)
    case.epoch(toggled)
    case.at(toggled + 90)
    case.write(ENABLE, 0x0F)
    enabled = case.after(10)
    case.epoch(enabled)

    case.at(enabled + 300)
    case.wait_ring(3)
    case.reset(RING)
    case.wait_ps(RESET_MIN_PS)
    case.release(RING)
    case.poll()
    case.at(enabled + 600)
    case.read(STATE)
    case.read(FLAGS)

    reset_at = epoch + 2600
    finish = reset_at
    check_coverage(epoch, segments, finish)
    case.reset(CORE, at=reset_at)
    case.wait_ps(RESET_MIN_PS)
    case.release(CORE)

    # PHASE 1: the first reads after the core reset, at a delay that moves from the start
    for channel in range(4):
        case.source(0, channel, MODE_RANDOM, random_params(141 + channel, 2))
    case.poll()
    case.at(300)
    restart = [model.segment(20.0 + 400 * channel, 0.7 - 0.45 * channel, length=900) for channel in range(4)]
    for channel in range(4):
        case.push(channel, restart[channel])
    case.write(CMD, 0x0F)
    case.write(ENABLE, 0x0F)
    second = case.after(EPOCH_LEAD)
    case.epoch(second)
    case.at(second + 100)
    case.read(STATE)

    # PHASE 1, continued: frames through a ring reset (interface specification, Control ring
    # and Resets), each followed by a read of GAIN: an eight-byte frame for another slave (hop
    # count 5) whose B0 is taken at the last edge in reset, and two long frames begun in reset
    # whose bytes from the release on would make a write of GAIN
    case.write(GAIN, THROUGH_GAIN)
    through_reset(case, [0x05] + GAIN_WRITE_BYTES[:7], 8)
    through_reset(case, [0x37, 0x11, 0x22, 0x33] + GAIN_WRITE_BYTES + [0x44, 0x55], 14,
                  taken_at_release=4)
    through_reset(case, [0x37] + list(range(0x61, 0x68)) + GAIN_WRITE_BYTES, 16,
                  taken_at_release=8)

    # PHASE 1, continued: responses that arrive while a refused frame passes
    late_responses(case, second + THROUGH_END)
    finish = case.after(40)
    case.at(finish)
    case.end(finish + 100)
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="write nothing; fail if the case file differs from what the model gives")
    args = parser.parse_args()
    case = holds_case()
    case.build()
    text = case.text()
    path = CASES / "holds.hex"
    print(f"holds: {len(case.phases)} phases, {sum(p.length for p in case.phases)} model cycles")
    if args.check:
        if not path.exists() or path.read_text() != text:
            print("case file out of date: holds; run tests/cases/generate_holds.py")
            sys.exit(1)
    else:
        path.write_text(text)


if __name__ == "__main__":
    main()
