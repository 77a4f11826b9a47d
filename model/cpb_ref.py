#!/usr/bin/env python3
"""Transaction-level reference model of one Whirlwind-CPB port."""

import argparse
import json
import random
import sys
from pathlib import Path

NUM_VC = 4
SLOTS = 16
SEQ_MOD = 256
FLIT_BITS = 2048
CRC_LSB = 2016
CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF
MASK32 = 0xFFFFFFFF
PAYLOAD_MASK = (1 << CRC_LSB) - 1
COUNTERS = ("FLITS_IN", "FLITS_OUT", "CRC_ERRORS", "REPLAYS", "LINK_ERRORS")
REPO = Path(__file__).resolve().parents[1]


class ModelError(Exception):
    pass


# flit check value

def crc_serial(flit):
    crc = CRC_INIT
    message = flit & PAYLOAD_MASK
    for bit in range(FLIT_BITS):
        feedback = (crc >> 31) ^ ((message >> bit) & 1)
        crc = (crc << 1) & MASK32
        if feedback:
            crc ^= CRC_POLY
    return crc


def _byte_table():
    table = []
    for index in range(256):
        crc = index << 24
        for _ in range(8):
            crc = ((crc << 1) ^ (CRC_POLY if crc >> 31 else 0)) & MASK32
        table.append(crc)
    return table


CRC_TABLE = _byte_table()
BIT_REVERSE = [int(f"{value:08b}"[::-1], 2) for value in range(256)]


def crc(flit):
    # flit bits go in from bit 0 upwards, so each byte enters msb-first reversed
    value = CRC_INIT
    for byte in (flit & PAYLOAD_MASK).to_bytes(FLIT_BITS // 8, "little"):
        value = ((value << 8) & MASK32) ^ CRC_TABLE[(value >> 24) ^ BIT_REVERSE[byte]]
    return value


def seal(flit):
    flit &= PAYLOAD_MASK
    return flit | crc(flit) << CRC_LSB


def crc_ok(flit):
    return flit >> CRC_LSB == crc(flit)


# flit and word builders

def header(flit):
    return flit & 0xFF, (flit >> 8) & 7, (flit >> 11) & 1


def make_flit(seq, vc=0, shared=0, payload=0, bad=False):
    flit = seal((payload << 12) & PAYLOAD_MASK | shared << 11 | vc << 8 | seq)
    return flit ^ (1 << 1000) if bad else flit


def ack_word(ack=None, nak=None, check=True):
    low = 0
    if ack is not None:
        low |= 1 | ack << 8
    if nak is not None:
        low |= 2 | nak << 16
    high = low ^ MASK32 ^ (0 if check else 1)
    return high << 32 | low


def region_owners(regions):
    owners = [None] * SLOTS
    for channel, (base, size) in enumerate(regions):
        base &= 0xF
        size = (size & 0xF) or 1
        for slot in range(base, min(base + size, SLOTS)):
            if owners[slot] is None:
                owners[slot] = channel
    return owners


class Port:

    def __init__(self, regions=None, credit_init=None, num_vc=NUM_VC, link_seq_init=0):
        self.num_vc = num_vc
        owners = region_owners(regions or [(channel, 1) for channel in range(num_vc)])
        if credit_init is None:
            credit_init = SLOTS - num_vc
        self.out = []
        self.counters = dict.fromkeys(COUNTERS, 0)

        # slot accounting
        self.free_reserved = [owners.count(channel) for channel in range(num_vc)]
        self.free_shared = owners.count(None)
        self.releasing = None

        # die side
        self.expected = 0
        self.failed_live = False

        # far side, committed flits from the oldest outstanding one
        self.queue = []
        self.head_seq = link_seq_init % SEQ_MOD
        self.sent = 0
        self.send = 0

        # initial credits
        for channel in range(num_vc):
            for _ in range(self.free_reserved[channel]):
                self.out.append(("credit", channel, 0))
        for _ in range(min(credit_init & 0x1F, self.free_shared)):
            self.out.append(("credit", 0, 1))

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & MASK32

    def take_slot(self, vc, shared):
        if shared and self.free_shared:
            self.free_shared -= 1
            return True
        if not shared and vc < self.num_vc and self.free_reserved[vc]:
            self.free_reserved[vc] -= 1
            return True
        return False

    def free_slot(self, vc, shared):
        if shared:
            self.free_shared += 1
        else:
            self.free_reserved[vc] += 1

    def release_failed(self):
        if self.releasing:
            self.free_slot(*self.releasing)
        self.releasing = None

    # die flit, early when its header came before the previous verdict

    def die_flit(self, flit, early=False):
        seq, vc, shared = header(flit)
        doomed = early and self.failed_live
        matched = seq == (self.expected + doomed) % SEQ_MOD

        # a failed flit holds its slot until its verdict
        if not early:
            self.release_failed()
        stored = matched and self.take_slot(vc, shared)
        if early:
            self.release_failed()

        bad = not crc_ok(flit) or (matched and not stored)
        committed = matched and stored and not bad and not doomed
        if bad:
            self.count("CRC_ERRORS")
            self.out.append(("retry", self.expected))
        if committed:
            self.count("FLITS_IN")
            self.expected = (self.expected + 1) % SEQ_MOD
            self.queue.append((flit, vc, shared))
            self.out.append(("commit", seq, vc, shared))
        elif stored and doomed:
            # released on the verdict of the flit ahead, so the resend that follows finds it
            self.free_slot(vc, shared)
        elif stored:
            self.releasing = (vc, shared)
        self.failed_live = matched and stored and bad and not doomed

    # far link

    def pcs(self):
        if self.send == len(self.queue):
            raise ModelError("no flit to send")
        flit = self.queue[self.send][0]
        link_seq = (self.head_seq + self.send) % SEQ_MOD
        self.send += 1
        self.sent = max(self.sent, self.send)
        self.count("FLITS_OUT")
        rewritten = seal(flit & ~0xFF | link_seq)
        self.out.append(("pcs", link_seq, rewritten))
        return rewritten

    def far_ack(self, word):
        low = word & MASK32
        if word >> 32 != low ^ MASK32:
            self.count("LINK_ERRORS")
            return
        if low & 2:
            offset = ((low >> 16) - self.head_seq) % SEQ_MOD
            if offset <= self.sent:
                self.count("REPLAYS")
                self.free(offset)
                self.send = 0
        elif low & 1:
            offset = ((low >> 8) - self.head_seq) % SEQ_MOD
            if offset < self.sent:
                self.free(offset + 1)

    def free(self, number):
        for _, vc, shared in self.queue[:number]:
            self.free_slot(vc, shared)
            self.out.append(("credit", vc, shared))
        del self.queue[:number]
        self.head_seq = (self.head_seq + number) % SEQ_MOD
        self.sent -= number
        self.send = max(self.send - number, 0)

    def run(self, events):
        # a flit leaves whole at its pcs event, so an ack word that meets a flit
        # already started or read ahead for the PCS must come after that event
        for kind, *args in events:
            if kind == "die":
                self.die_flit(*args)
            elif kind == "ack":
                self.far_ack(*args)
            elif kind == "pcs":
                self.pcs()
            else:
                raise ModelError(f"unknown event {kind}")
        return self.out


# command line

def _number(value, build):
    if isinstance(value, dict):
        return build(**value)
    return int(value, 0) if isinstance(value, str) else value


def run_file(path):
    scenario = json.loads(Path(path).read_text())
    port = Port(**scenario.get("config", {}))
    events = []
    for kind, *args in scenario["events"]:
        if kind == "die":
            args[0] = _number(args[0], make_flit)
        elif kind == "ack":
            args[0] = _number(args[0], ack_word)
        events.append((kind, *args))
    for record in port.run(events):
        print(json.dumps([f"{field:#x}" if isinstance(field, int) and field > MASK32 else field for field in record]))
    print(json.dumps(["counters", port.counters]))


def crc_vectors(path, count, seed):
    generator = random.Random(seed)
    flits = [0, PAYLOAD_MASK] + [generator.getrandbits(FLIT_BITS) for _ in range(count)]
    lines = [f"// generated by python3 model/cpb_ref.py crc-vectors --count {count} --seed {seed}"]
    lines += [f"{seal(flit):0{FLIT_BITS // 4}x}" for flit in flits]
    Path(path).write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="cpb_ref.py")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("crc-vectors", help="write flits with correct CRC fields for $readmemh")
    vectors.add_argument("--count", type=int, default=64)
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--out", default=REPO / "tests" / "cases" / "crc_vectors.hex")
    scenario = commands.add_parser("run", help="run a JSON event list and print the outputs")
    scenario.add_argument("path", help='{"config": {"regions": [[base, size], ...], "credit_init": n}, '
                          '"events": [["die", flit, early], ["ack", word], ["pcs"]]}, where a flit is a hex string '
                          'or {"seq", "vc", "shared", "payload", "bad"} and a word a hex string or {"ack", "nak", "check"}')
    options = parser.parse_args(argv)
    if options.command == "crc-vectors":
        crc_vectors(options.out, options.count, options.seed)
    else:
        run_file(options.path)


if __name__ == "__main__":
    sys.exit(main())
