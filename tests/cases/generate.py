#!/usr/bin/env python3
"""Generates directed.stim and directed.exp in this folder from the reference model.

Run it from anywhere: python3 tests/cases/generate.py.  Both files are
generated and committed together with this script.

directed.stim holds one step per line, "op a b c d" in hexadecimal:

  1 word          send a command word
  2 n             wait until n read-back words have arrived since the start
  3 n             wait n clk_evt cycles
  4 c f t e       hit of the next block: cycle c, channel and flags f
                  (bit 4 set: the hit must be dropped), fine time t, energy e
  5 b             present the hits as block b from the next free cycle
  6 r n           assert the resets r (1 rst_evt_n, 2 rst_link_n, 3 both)
                  for n cycles of their own clocks
  7               wait for the restart word of the last reset
  8 t             start the next block at timebase t
  9 w m s         the scoreboard's configuration from here on: window w,
                  majority m, s = required << 16 | veto << 8 | enable
  0               end

directed.exp holds one expected link word per line, "kind word block ref"
in hexadecimal, with the kinds of ceb_model.Output.  Words that carry a
time are given for a block base of 0.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", ".."))

from model import ceb_model as m  # noqa: E402


class Case:
    def __init__(self):
        self.model = m.CebModel()
        self.steps = []
        self.readbacks = 0
        self.block = 0
        self.tag = 0
        self.random = random.Random(7)

    def note(self, text):
        self.steps.append("# " + text)

    def step(self, op, *args):
        fields = list(args) + [0] * (4 - len(args))
        self.steps.append(" ".join("%x" % v for v in [op] + fields))

    def count_readbacks(self):
        self.readbacks = sum(1 for item in self.model.output
                             if item.kind not in (m.Output.EVENT, m.Output.RESTART))

    def send(self, word):
        self.model.command(word)
        self.step(1, word)

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFF
        return self.tag

    def write(self, address, value):
        self.send(m.header(m.OP_WRITE, self.next_tag(), address))
        self.send(m.data(value))

    def read(self, address):
        self.send(m.header(m.OP_READ, self.next_tag(), address))

    def history(self, channel, address):
        self.send(m.header(m.OP_HISTORY, self.next_tag(), channel << 9 | address))

    def snapshot(self):
        self.send(m.header(m.OP_SNAPSHOT, self.next_tag()))

    def resume(self, number):
        self.send(m.header(m.OP_RESUME, self.next_tag()))
        self.send(m.data(number))

    def sync(self):
        self.read(m.CTRL)
        self.count_readbacks()
        self.step(2, self.readbacks)

    def wait(self, cycles):
        self.step(3, cycles)

    def reset(self, which, cycles=4):
        if which & 1:
            self.model.reset_evt()
        else:
            self.model.reset_link()
        self.step(6, which, cycles)
        self.step(7)
        self.resume(self.model.restart)
        self.sync()

    def configure(self, window, majority, required=0, veto=0, enable=0xFF):
        self.write(m.WINDOW, window)
        self.write(m.MAJORITY, majority)
        self.write(m.REQUIRED, required)
        self.write(m.VETO, veto)
        self.write(m.ENABLE, enable)

    def start(self):
        self.epoch()
        self.write(m.CTRL, 1)
        self.sync()

    def stop(self):
        self.write(m.CTRL, 0)
        self.sync()

    def epoch(self):
        a = self.model.staged
        self.step(9, a[m.WINDOW], a[m.MAJORITY],
                  a[m.REQUIRED] << 16 | a[m.VETO] << 8 | a[m.ENABLE])

    def hits(self, hits, at=None):
        """hits: (cycle, channel, fine) or (cycle, channel, fine, energy)."""
        full = []
        for hit in hits:
            if len(hit) == 3:
                hit = hit + (self.random.randrange(1 << 14),)
            full.append(hit)
        outcome = self.model.hit_block(self.block, full)
        for (cycle, channel, fine, energy), taken in zip(full, outcome):
            self.step(4, cycle, channel | (0 if taken else 0x10), fine, energy)
        if at is not None:
            self.step(8, at)
        self.step(5, self.block)
        self.block += 1
        last = max(hit[0] for hit in full)
        self.wait(last + (self.model.active[m.WINDOW] >> 4) + 80)

    def read_all(self, addresses):
        for address in addresses:
            self.read(address)
        self.sync()

    def counters(self):
        self.read_all(list(range(m.HITS_BASE, m.TIME_HIGH + 1)))


REGISTERS = [m.CTRL, m.STATUS, m.WINDOW, m.MAJORITY, m.REQUIRED, m.VETO, m.ENABLE, m.RESTART]
ACTIVE = list(range(m.ACTIVE_BASE, m.ACTIVE_BASE + 5))
SNAPSHOT = list(range(m.SNAP_BASE, m.SNAP_BASE + 0x15))
UNUSED = [0x008, 0x011, 0x017, 0x01F, 0x035, 0x03F, 0x055, 0x100, 0x8000, 0xFFFF]


def directed():
    c = Case()

    c.note("power-up reset of both domains")
    c.reset(3, 4)

    c.note("reset values and unused addresses")
    c.read_all(REGISTERS + ACTIVE + list(range(m.HITS_BASE, m.TIME_HIGH + 1)) + SNAPSHOT + UNUSED)

    c.note("register widths, read-only and unused writes")
    c.write(m.WINDOW, 0x1234)
    c.write(m.MAJORITY, 0xFFF3)
    c.write(m.REQUIRED, 0x1A5)
    c.write(m.VETO, 0x35A)
    c.write(m.ENABLE, 0x7C3)
    c.write(m.CTRL, 0xFFFE)
    for address in [m.STATUS, m.RESTART, m.ACTIVE_BASE, m.ACTIVE_BASE + 4, m.HITS_BASE,
                    m.DROPS_BASE + 7, m.ACCEPTS, m.WORDS, m.TIME_LOW, m.SNAP_BASE, 0x008, 0x100]:
        c.write(address, 0x5A5A)
    c.read_all(REGISTERS + ACTIVE + [m.HITS_BASE, m.DROPS_BASE + 7, m.ACCEPTS, m.SNAP_BASE, 0x008, 0x100])

    c.note("packet framing: header in place of data, stray data, unknown opcodes")
    c.send(m.header(m.OP_WRITE, c.next_tag(), m.WINDOW))
    c.read(m.WINDOW)
    c.send(m.data(0x0777))
    c.send(m.header(0, c.next_tag(), m.CTRL))
    c.send(m.header(6, c.next_tag(), m.CTRL))
    c.send(m.data(0x0001))
    c.send(m.header(7, c.next_tag(), m.MAJORITY))
    c.read(m.MAJORITY)
    c.send(m.data(0x0005))
    c.resume(1)
    c.write(m.MAJORITY, 0x0004)
    c.send(m.header(m.OP_WRITE, c.next_tag(), m.VETO))
    c.send(m.header(m.OP_WRITE, c.next_tag(), m.REQUIRED))
    c.send(m.data(0x0011))
    c.read_all(REGISTERS + [m.CTRL])

    c.note("default window, majority 2, equal times and ordering")
    c.configure(0x0040, 2)
    c.start()
    c.hits([(10, 5, 3), (10, 2, 3), (10, 7, 3),
            (30, 7, 1), (30, 0, 9), (31, 3, 0), (30, 4, 1),
            (50, 1, 0), (54, 2, 0), (54, 3, 1),
            (70, 6, 0), (71, 6, 5), (70, 1, 8),
            (90, 0, 4), (90, 1, 4), (90, 2, 4), (90, 3, 4), (90, 4, 4), (90, 5, 4), (90, 6, 4), (90, 7, 4),
            (110, 3, 15), (111, 5, 0), (112, 0, 15), (113, 7, 7)])

    c.note("rejects, veto inside a window, then an accept")
    c.stop()
    c.configure(0x0040, 2, veto=0x20)
    c.start()
    c.hits([(0, 0, 0), (0, 1, 5), (3, 5, 12), (4, 2, 6),
            (20, 3, 0), (20, 4, 1),
            (40, 5, 2), (40, 6, 2),
            (60, 6, 0), (61, 5, 0), (62, 7, 0)])

    c.note("majority 3 with equal-time rejects, required channel 3")
    c.stop()
    c.configure(0x0080, 3, required=0x08)
    c.start()
    c.hits([(0, 1, 2), (0, 2, 2), (2, 4, 0),
            (30, 1, 0), (30, 3, 0), (31, 5, 0),
            (60, 3, 7), (60, 0, 7), (61, 6, 7), (61, 7, 3),
            (90, 2, 0), (90, 3, 0)])

    c.note("channels 4 to 7 disabled, majority 1")
    c.stop()
    c.configure(0x0020, 1, enable=0x0F)
    c.start()
    c.hits([(0, 0, 1), (0, 4, 1), (1, 5, 0), (5, 3, 2), (20, 7, 0), (21, 2, 15), (40, 6, 3), (41, 1, 3)])

    c.note("majority 0 accepts single hits, majority 9 rejects everything")
    c.stop()
    c.configure(0x0010, 0)
    c.start()
    c.hits([(0, 4, 0), (1, 4, 1), (5, 0, 0), (20, 7, 15), (21, 6, 0)])
    c.stop()
    c.configure(0x0040, 9)
    c.start()
    c.hits([(0, ch, 0) for ch in range(8)] + [(20, 1, 3), (21, 2, 3)])

    c.note("majority 8 needs every channel, a window under one cycle")
    c.stop()
    c.configure(0x000C, 8)
    c.start()
    c.hits([(0, ch, ch) for ch in range(8)]
           + [(30, ch, 13) for ch in range(7)] + [(30, 7, 0)]
           + [(60, ch, 2) for ch in range(8)])

    c.note("veto on the candidate's own channel, two required channels")
    c.stop()
    c.configure(0x0030, 2, required=0x41, veto=0x02)
    c.start()
    c.hits([(0, 1, 0), (1, 0, 0), (2, 6, 0),
            (20, 0, 5), (21, 6, 5), (22, 3, 5),
            (40, 0, 0), (40, 3, 0), (41, 2, 0),
            (60, 6, 8), (61, 0, 1), (62, 1, 0)])

    c.note("window 0: only equal times coincide")
    c.stop()
    c.configure(0x0000, 2)
    c.start()
    c.hits([(0, 0, 5), (0, 1, 5), (0, 2, 6), (1, 3, 5), (1, 4, 5),
            (20, 6, 0), (20, 7, 0), (20, 5, 0), (40, 2, 15), (41, 3, 0)])

    c.note("hits while stopped are dropped")
    c.stop()
    c.hits([(0, 0, 0), (0, 3, 0), (2, 7, 1)])

    c.note("counters, snapshot, timebase")
    c.counters()
    c.snapshot()
    c.read_all(SNAPSHOT + [m.TIME_HIGH])

    c.note("history reads of written and unwritten addresses")
    for channel, address in [(0, 0), (0, 3), (1, 2), (2, 0), (4, 0), (4, 1), (6, 1), (7, 3),
                             (3, 5), (5, 0x1FF), (7, 0x100)]:
        c.history(channel, address)
    c.sync()

    c.note("staged writes while running leave the active copy")
    c.configure(0x0050, 2)
    c.start()
    c.write(m.WINDOW, 0x0200)
    c.write(m.MAJORITY, 7)
    c.read_all(REGISTERS + ACTIVE)
    c.hits([(0, 1, 0), (4, 2, 15), (5, 3, 0), (30, 0, 0), (31, 6, 0)])
    c.stop()
    c.read_all([m.STATUS] + ACTIVE)
    c.start()
    c.read_all([m.STATUS] + ACTIVE)
    c.hits([(0, 1, 0), (20, 2, 15), (31, 3, 0), (35, 4, 0),
            (100, 0, 0), (101, 1, 0), (110, 2, 0), (111, 3, 4), (120, 4, 0), (125, 5, 0), (131, 6, 15)])

    c.note("rst_link_n alone at rest: configuration and counters kept, discard until resume")
    c.model.reset_link()
    c.step(6, 2, 4)
    c.step(7)
    c.read(m.CTRL)
    c.write(m.WINDOW, 0x0011)
    c.resume(c.model.restart + 1)
    c.read(m.WINDOW)
    c.resume(c.model.restart)
    c.read_all(REGISTERS + ACTIVE + list(range(m.HITS_BASE, m.WORDS + 1)))
    c.hits([(0, 0, 0), (1, 7, 0), (2, 1, 0), (3, 2, 0), (4, 3, 0), (5, 4, 0), (6, 5, 0), (7, 6, 0),
            (60, 5, 0), (65, 6, 0)])

    c.note("rst_evt_n alone at rest: everything returns to reset")
    c.reset(1, 3)
    c.read_all(REGISTERS + ACTIVE + list(range(m.HITS_BASE, m.WORDS + 1)))
    c.configure(0x0040, 2)
    c.start()
    c.hits([(0, 3, 0), (1, 4, 0), (40, 0, 0), (41, 1, 0)])
    c.history(3, 0)
    c.history(1, 0)
    c.sync()

    c.note("both resets at rest")
    c.reset(3, 2)
    c.read_all(REGISTERS + [m.ACCEPTS, m.WORDS])
    c.configure(0x0400, 2)
    c.start()
    c.hits([(0, 6, 0), (2, 2, 9), (10, 1, 0)])

    c.note("largest window")
    c.stop()
    c.configure(0xFFFF, 2)
    c.start()
    c.hits([(0, 0, 3), (500, 1, 0), (1000, 2, 7), (2999, 3, 15), (3000, 4, 0),
            (3500, 5, 1), (4095, 6, 2), (4096, 7, 3), (4200, 2, 0)])

    c.note("window across the wrap of coarse[13:0]")
    c.stop()
    c.configure(0x0400, 2)
    c.start()
    c.hits([(0, 0, 3), (10, 3, 8), (30, 5, 0), (39, 1, 15), (40, 2, 0), (41, 6, 0), (50, 4, 2),
            (120, 7, 0)], at=0x4000 - 40)
    c.counters()
    c.step(0)
    return c


def write(case, name):
    with open(os.path.join(HERE, name + ".stim"), "w") as stim:
        stim.write("# generated by tests/cases/generate.py from model/ceb_model.py\n")
        for line in case.steps:
            stim.write(line + "\n")
    with open(os.path.join(HERE, name + ".exp"), "w") as exp:
        exp.write("# generated by tests/cases/generate.py from model/ceb_model.py\n")
        for item in case.model.output:
            exp.write("%x %016x %x %x\n" % (item.kind, item.word, item.block, item.reference))


if __name__ == "__main__":
    write(directed(), "directed")
