"""Hit times are kept relative to the base of the hit block that carries them,
because the absolute timebase is only known to the testbench.  Every word
that carries a time is produced for a base of 0 together with the block it
belongs to, and the testbench adds that block's base.
"""

TYPE_HEADER0 = 0x1
TYPE_HEADER1 = 0x2
TYPE_RECORD = 0x3
TYPE_REGISTER = 0x4
TYPE_HISTORY = 0x5
TYPE_RESTART = 0xF

OP_WRITE = 1
OP_READ = 2
OP_HISTORY = 3
OP_SNAPSHOT = 4
OP_RESUME = 5

CTRL = 0x000
STATUS = 0x001
WINDOW = 0x002
MAJORITY = 0x003
REQUIRED = 0x004
VETO = 0x005
ENABLE = 0x006
RESTART = 0x007
ACTIVE_BASE = 0x012
HITS_BASE = 0x020
DROPS_BASE = 0x028
ACCEPTS = 0x030
REJECTS = 0x031
WORDS = 0x032
TIME_LOW = 0x033
TIME_HIGH = 0x034
SNAP_BASE = 0x040

STAGED_RESET = {WINDOW: 0x0040, MAJORITY: 2, REQUIRED: 0, VETO: 0, ENABLE: 0xFF}
STAGED_MASK = {WINDOW: 0xFFFF, MAJORITY: 0xF, REQUIRED: 0xFF, VETO: 0xFF, ENABLE: 0xFF}

BUFFER_DEPTH = 512
MASK32 = 0xFFFFFFFF


def header(opcode, tag=0, argument=0):
    return (1 << 31) | ((opcode & 7) << 28) | ((tag & 0xFF) << 20) | (argument & 0xFFFF)


def data(value):
    return value & 0xFFFF


def buffer_record(rel_time, energy):
    coarse = (rel_time >> 4) & 0x3FFF
    return (coarse << 18) | ((rel_time & 0xF) << 14) | (energy & 0x3FFF)


class Hit:
    def __init__(self, block, rel_time, channel, energy):
        self.block = block
        self.time = rel_time
        self.channel = channel
        self.energy = energy

    def key(self):
        return (self.time, self.channel)


def match(hits, window, majority, required, veto):
    """Decide the taken hits of one run in candidate order.

    Returns the accepted events as (candidate, records) and the number of
    rejected candidates.
    """
    ordered = sorted(hits, key=Hit.key)
    claimed = [False] * len(ordered)
    events = []
    rejects = 0
    for index, candidate in enumerate(ordered):
        if claimed[index]:
            continue
        members = [j for j, hit in enumerate(ordered)
                   if not claimed[j] and candidate.time <= hit.time <= candidate.time + window]
        mask = 0
        for j in members:
            mask |= 1 << ordered[j].channel
        accept = (bin(mask).count("1") >= majority
                  and mask & required == required
                  and mask & veto == 0)
        if accept:
            for j in members:
                claimed[j] = True
            events.append((candidate, [ordered[j] for j in members]))
        else:
            rejects += 1
    return events, rejects


def event_words(number, candidate, records):
    mask = 0
    for hit in records:
        mask |= 1 << hit.channel
    words = [(TYPE_HEADER0 << 60) | (mask << 48) | ((len(records) & 0x3F) << 40) | (number & MASK32),
             (TYPE_HEADER1 << 60) | (candidate.channel << 56) | (candidate.time & ((1 << 52) - 1))]
    for hit in records:
        words.append((TYPE_RECORD << 60) | (hit.channel << 56) | buffer_record(hit.time, hit.energy))
    return words


class Output:
    """One expected link word: kind tells the testbench how to compare it."""

    EVENT = 1
    REGISTER = 2
    HISTORY = 3
    HISTORY_UNDEFINED = 4
    TIMEBASE = 5
    RESTART = 6

    def __init__(self, kind, word, block=0xFFFF, reference=0):
        self.kind = kind
        self.word = word
        self.block = block
        self.reference = reference


class CebModel:
    def __init__(self):
        self.buffers = [[None] * BUFFER_DEPTH for _ in range(8)]
        self.output = []
        self.command_count = 0
        self.clear_evt()
        self.discard = True
        self.pending = None

    # resets and flushes

    def reset_evt(self):
        self.clear_evt()
        self.flush()

    def reset_link(self):
        self.flush()

    def clear_evt(self):
        self.staged = dict(STAGED_RESET)
        self.active = dict(STAGED_RESET)
        self.run = 0
        self.running = False
        self.hits = [0] * 8
        self.drops = [0] * 8
        self.accepts = 0
        self.rejects = 0
        self.words = 0
        self.event_number = 0
        self.restart = 0
        self.write_pointer = [0] * 8
        self.snapshot = None

    def flush(self):
        self.restart = (self.restart + 1) & 0xFFFF
        self.discard = True
        self.pending = None
        self.emit(Output(Output.RESTART, (TYPE_RESTART << 60) | self.restart))

    def emit(self, item):
        self.output.append(item)
        self.words = (self.words + 1) & MASK32

    # command stream

    def command(self, word):
        index = self.command_count
        self.command_count += 1
        if word >> 31 & 1:
            opcode = word >> 28 & 7
            tag = word >> 20 & 0xFF
            argument = word & 0xFFFF
            self.pending = None
            if opcode in (OP_WRITE, OP_RESUME):
                self.pending = (opcode, tag, argument)
                return
            if self.discard:
                return
            if opcode == OP_READ:
                self.read(tag, argument, index)
            elif opcode == OP_HISTORY:
                self.history(tag, argument)
            elif opcode == OP_SNAPSHOT:
                self.take_snapshot(index)
            return
        if self.pending is None:
            return
        opcode, tag, argument = self.pending
        self.pending = None
        value = word & 0xFFFF
        if opcode == OP_RESUME:
            if self.discard and value == self.restart:
                self.discard = False
        elif not self.discard:
            self.write(argument, value)

    def write(self, address, value):
        if address == CTRL:
            self.run = value & 1
            if self.run and not self.running:
                self.active = dict(self.staged)
                self.running = True
            elif not self.run:
                self.running = False
        elif address in STAGED_MASK:
            self.staged[address] = value & STAGED_MASK[address]

    def counters(self):
        values = {}
        for k in range(8):
            values[HITS_BASE + k] = self.hits[k]
            values[DROPS_BASE + k] = self.drops[k]
        values[ACCEPTS] = self.accepts
        values[REJECTS] = self.rejects
        values[WORDS] = self.words
        return values

    def take_snapshot(self, index):
        self.snapshot = (self.counters(), index)

    def read(self, tag, address, index):
        prefix = (TYPE_REGISTER << 60) | (tag << 48) | (address << 32)
        value = None
        timebase_reference = None
        if address == CTRL:
            value = self.run
        elif address == STATUS:
            value = 2 if self.running else 1
        elif address in STAGED_MASK:
            value = self.staged[address]
        elif address == RESTART:
            value = self.restart
        elif ACTIVE_BASE <= address <= ACTIVE_BASE + 4:
            value = self.active[address - ACTIVE_BASE + WINDOW]
        elif HITS_BASE <= address <= WORDS:
            value = self.counters()[address]
        elif address == TIME_LOW:
            timebase_reference = index
        elif address == TIME_HIGH:
            value = 0
        elif SNAP_BASE <= address <= SNAP_BASE + 0x12:
            if self.snapshot is None:
                value = 0
            else:
                value = self.snapshot[0][address - SNAP_BASE + HITS_BASE]
        elif address == SNAP_BASE + 0x13:
            if self.snapshot is None:
                value = 0
            else:
                timebase_reference = self.snapshot[1]
        elif address == SNAP_BASE + 0x14:
            value = 0
        else:
            value = 0
        if timebase_reference is not None:
            self.emit(Output(Output.TIMEBASE, prefix, reference=timebase_reference))
        else:
            self.emit(Output(Output.REGISTER, prefix | (value & MASK32)))

    def history(self, tag, argument):
        channel = argument >> 9 & 7
        address = argument & 0x1FF
        prefix = (TYPE_HISTORY << 60) | (tag << 48) | (argument << 32)
        entry = self.buffers[channel][address]
        if entry is None:
            self.emit(Output(Output.HISTORY_UNDEFINED, prefix))
        else:
            self.emit(Output(Output.HISTORY, prefix | buffer_record(entry.time, entry.energy), entry.block))

    # hits

    def hit_block(self, block, hits):
        """Present a block of hits to a quiet block and decide them.

        hits holds (cycle, channel, fine, energy) relative to the block base.
        Returns a list with True for every hit that is taken.
        """
        taken = []
        outcome = [False] * len(hits)
        order = sorted(range(len(hits)), key=lambda i: (hits[i][0], hits[i][1]))
        for i in order:
            cycle, channel, fine, energy = hits[i]
            if self.running and self.active[ENABLE] >> channel & 1:
                hit = Hit(block, cycle * 16 + fine, channel, energy)
                taken.append(hit)
                self.hits[channel] = (self.hits[channel] + 1) & MASK32
                self.buffers[channel][self.write_pointer[channel]] = hit
                self.write_pointer[channel] = (self.write_pointer[channel] + 1) % BUFFER_DEPTH
                outcome[i] = True
            else:
                self.drops[channel] = (self.drops[channel] + 1) & MASK32
        events, rejects = match(taken, self.active[WINDOW], self.active[MAJORITY],
                                self.active[REQUIRED], self.active[VETO])
        self.rejects = (self.rejects + rejects) & MASK32
        for candidate, records in events:
            words = event_words(self.event_number, candidate, records)
            self.event_number = (self.event_number + 1) & MASK32
            self.accepts = (self.accepts + 1) & MASK32
            for word in words:
                self.emit(Output(Output.EVENT, word, block))
        return outcome
