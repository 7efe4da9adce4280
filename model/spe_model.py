import collections

import fp32

POINTS = 2048
WORDS = 256
POINTS_PER_WORD = 8
TABLE_ENTRIES = 16
LINKS = ("xm", "xp", "ym", "yp")

COMMAND = 0x00
STATUS = 0x01
SWEEPS = 0x02
BOUND_LO = 0x03
BOUND_HI = 0x04
COEF_LEN = 0x05
COEFFICIENT_TABLE = 0x40

LOAD = 1
SEND = 2
RUN = 3
DISCARD = 4


class ModelError(Exception):
    pass


def beat_points(beat):
    return [(beat >> (32 * i)) & 0xFFFFFFFF for i in range(POINTS_PER_WORD)]


def points_beat(points):
    beat = 0
    for i, value in enumerate(points):
        beat |= value << (32 * i)
    return beat


def column_points(beats):
    points = []
    for beat in beats:
        points.extend(beat_points(beat))
    return points


def column_beats(points):
    return [points_beat(points[POINTS_PER_WORD * w:POINTS_PER_WORD * (w + 1)]) for w in range(WORDS)]


class Element:
    # a command runs to completion when COMMAND is written, so the halo beats that it
    # takes must be pushed before, and its output beats are appended to output

    def __init__(self):
        self.planes = [[None] * POINTS, [None] * POINTS]
        self.output = []
        self.reset_core()

    def reset_core(self):
        self.sweeps = 0
        self.bound_lo = 0
        self.bound_hi = 0
        self.coef_len = 1
        self.c0 = [0] * TABLE_ENTRIES
        self.c1 = [0] * TABLE_ENTRIES
        self.sweep_number = 1
        self.coefficient_index = 0
        self.first_sweep = True
        self.links = {link: collections.deque() for link in LINKS}

    def push_halo(self, link, beat):
        self.links[link].append(beat)

    def write_register(self, address, value):
        value &= 0xFFFFFFFF
        if address == COMMAND:
            self.command(value & 0x7)
        elif address == SWEEPS:
            self.sweeps = value & 0xFFFF
        elif address == BOUND_LO:
            self.bound_lo = value
        elif address == BOUND_HI:
            self.bound_hi = value
        elif address == COEF_LEN:
            length = value & 0x1F
            if 1 <= length <= TABLE_ENTRIES:
                self.coef_len = length
        elif COEFFICIENT_TABLE <= address < COEFFICIENT_TABLE + 2 * TABLE_ENTRIES:
            entry = (address - COEFFICIENT_TABLE) >> 1
            if address & 1:
                self.c1[entry] = value
            else:
                self.c0[entry] = value

    def read_register(self, address):
        if address == STATUS:
            return self.sweep_number << 16
        if address == SWEEPS:
            return self.sweeps
        if address == BOUND_LO:
            return self.bound_lo
        if address == BOUND_HI:
            return self.bound_hi
        if address == COEF_LEN:
            return self.coef_len
        if COEFFICIENT_TABLE <= address < COEFFICIENT_TABLE + 2 * TABLE_ENTRIES:
            entry = (address - COEFFICIENT_TABLE) >> 1
            if address & 1:
                return self.c1[entry]
            return self.c0[entry]
        return 0

    def command(self, operation):
        if operation == LOAD:
            self.load()
        elif operation == SEND:
            self.send()
        elif operation == RUN:
            for _ in range(self.sweeps):
                self.sweep()
        elif operation == DISCARD:
            for link in LINKS:
                self.take(link)

    def take(self, link):
        queue = self.links[link]
        if len(queue) < WORDS:
            raise ModelError(f"link {link} holds {len(queue)} beats, {WORDS} needed")
        return [queue.popleft() for _ in range(WORDS)]

    def read_plane(self, plane):
        points = self.planes[plane]
        if None in points:
            raise ModelError(f"plane {plane} read before it was written")
        return points

    def load(self):
        self.planes[0] = column_points(self.take("xm"))
        self.sweep_number = 1
        self.coefficient_index = 0
        self.first_sweep = True

    def send(self):
        self.output.extend(column_beats(self.read_plane((self.sweep_number - 1) % 2)))

    def next_coefficient_index(self):
        # the index steps at each sweep's start, with the COEF_LEN in force then
        if self.first_sweep:
            return 0
        if self.coefficient_index + 1 >= self.coef_len:
            return 0
        return self.coefficient_index + 1

    def sweep(self):
        self.coefficient_index = self.next_coefficient_index()
        self.first_sweep = False

        # latched at the start of the sweep
        bound_lo = self.bound_lo
        bound_hi = self.bound_hi
        c0 = self.c0[self.coefficient_index]
        c1 = self.c1[self.coefficient_index]

        column = self.read_plane((self.sweep_number - 1) % 2)
        xm, xp, ym, yp = (column_points(self.take(link)) for link in LINKS)
        below = [bound_lo] + column[:-1]
        above = column[1:] + [bound_hi]

        stencil = fp32.stencil
        result = [
            stencil(column[z], xm[z], xp[z], ym[z], yp[z], below[z], above[z], c0, c1)
            for z in range(POINTS)
        ]

        self.planes[self.sweep_number % 2] = result
        self.output.extend(column_beats(result))

        self.sweep_number = (self.sweep_number + 1) & 0xFFFF
