"""Reference model of gunnison_psb at the level of pipeline slots and TSF microseconds."""

STATIONS = 256
NODES = 1024
POOL_CAPACITY = 768
ACTIVE_DEPTH = 20
ARM_LEAD = 4
BUDGET_MAX = (1 << 28) - 1

GRANTED = 0
EMPTY = 1
NO_SP = 2
OVER_BUDGET = 3

STATUS_INIT_DONE = 1 << 0
STATUS_REQ_BUSY = 1 << 1
STATUS_LATE_ARM = 1 << 2
STATUS_FREE_LSB = 16
STATUS_FREE_MASK = 0x3FF << STATUS_FREE_LSB

LINK_LSB = 118
AC_LSB = 116
LEN_LSB = 64
HOST_MASK = (1 << AC_LSB) - 1


def rate_bytes(code):
    return ((code >> 3) & 0x1F) << (code & 0x7)


def rate_code(mantissa, exponent):
    return ((mantissa & 0x1F) << 3) | (exponent & 0x7)


def frame_length(desc):
    return (desc >> LEN_LSB) & 0xFFFF


def interval_us(mantissa, exponent):
    return mantissa << exponent


class ModelError(Exception):
    pass


class Queues:
    """Per-station lists ending in a reserved node, and the free-list stack."""

    def __init__(self):
        self.link = [0] * NODES
        self.data = [0] * NODES
        self.head = list(range(STATIONS))
        self.tail = list(range(STATIONS))
        self.count = [0] * STATIONS
        self.bytes = [0] * STATIONS
        self.ac_count = [[0] * 4 for _ in range(STATIONS)]

        # free list 256 -> 257 -> ... -> 1023
        for node in range(STATIONS, NODES - 1):
            self.link[node] = node + 1
        self.free_head = STATIONS
        self.free_count = POOL_CAPACITY

    def enqueue(self, station, ac, desc):
        if self.free_count == 0:
            raise ModelError("enqueue with no free node")
        reserved = self.tail[station]
        node = self.free_head
        self.free_head = self.link[node]
        self.free_count -= 1

        # The host's bits [127:116] are replaced by the link and the access category.
        self.data[reserved] = (desc & HOST_MASK) | (ac << AC_LSB)
        self.link[reserved] = node
        self.tail[station] = node
        self.count[station] += 1
        self.bytes[station] += frame_length(desc)
        self.ac_count[station][ac] += 1

    def head_frame(self, station):
        if self.count[station] == 0:
            return None
        stored = self.data[self.head[station]]
        return stored & HOST_MASK, (stored >> AC_LSB) & 0x3

    def release(self, station):
        desc, ac = self.head_frame(station)
        node = self.head[station]
        self.head[station] = self.link[node]
        self.link[node] = self.free_head
        self.free_head = node
        self.free_count += 1
        self.count[station] -= 1
        self.bytes[station] -= frame_length(desc)
        self.ac_count[station][ac] -= 1
        return desc, ac, self.count[station] == 0

    def flush(self, station):
        flushed = self.count[station]
        if flushed == 0:
            return 0
        first = self.head[station]
        reserved = self.tail[station]
        old_free = self.free_head
        self.free_head = self.link[first]
        self.link[reserved] = old_free
        self.tail[station] = first
        self.free_count += flushed
        self.count[station] = 0
        self.bytes[station] = 0
        self.ac_count[station] = [0, 0, 0, 0]
        return flushed

    def list_nodes(self, station):
        nodes = []
        node = self.head[station]
        for _ in range(self.count[station]):
            nodes.append(node)
            node = self.link[node]
        if node != self.tail[station]:
            raise ModelError(f"station {station} list does not end at its reserved node")
        return nodes

    def check(self):
        """Every node is in exactly one list, one reserved place or the free list."""
        owner = {}

        def claim(node, who):
            if node in owner:
                raise ModelError(f"node {node} held by {owner[node]} and {who}")
            owner[node] = who

        for station in range(STATIONS):
            for node in self.list_nodes(station):
                claim(node, f"station {station}")
            claim(self.tail[station], f"reserved {station}")
        node = self.free_head
        for _ in range(self.free_count):
            claim(node, "free list")
            node = self.link[node]
        if len(owner) != NODES:
            raise ModelError(f"{NODES - len(owner)} nodes lost")


class Entry:
    """One active-table entry with its byte slack, TXOP budget and owed bytes."""

    def __init__(self, station, start, end, duration_us, rate, txop_limit_us):
        self.station = station
        self.start = start
        self.end = end
        self.rate = rate
        self.slack = min(duration_us * rate, BUDGET_MAX)
        self.txop = min(txop_limit_us * rate, BUDGET_MAX)
        self.owed = 0
        self.time = start

    def is_open(self, tsf):
        return self.start <= tsf < self.end

    def advance(self, tsf):
        """Apply one step for every microsecond after the start up to tsf."""
        while self.time < tsf:
            self.time += 1
            used = min(self.owed, self.rate)
            self.owed -= used
            self.slack = max(0, self.slack - (self.rate - used))

    def admits(self, length):
        return length <= self.slack and length <= self.txop

    def take(self, length):
        self.slack -= length
        self.txop -= length
        self.owed += length


class ActiveTable:
    """Entries by station; at most ACTIVE_DEPTH armed or open at once."""

    def __init__(self, depth=ACTIVE_DEPTH):
        self.depth = depth
        self.entries = {}
        self.dropped = 0
        self.notices = []

    def _retire(self, tsf):
        for station, entry in list(self.entries.items()):
            if tsf >= entry.end:
                del self.entries[station]

    def arm(self, entry, tsf):
        """Arm an entry; a station's old entry is replaced. Returns False when dropped."""
        self._retire(tsf)
        old = self.entries.get(entry.station)
        if old is None and len(self.entries) >= self.depth:
            self.dropped = min(self.dropped + 1, 0xFFFF)
            return False
        if old is not None:
            if old.is_open(tsf):
                self.notices.append((entry.station, 0))
            del self.entries[entry.station]
        self.entries[entry.station] = entry
        return True

    def doze(self, station, tsf):
        old = self.entries.pop(station, None)
        if old is not None and old.is_open(tsf):
            self.notices.append((station, 0))

    def lookup(self, station, tsf):
        entry = self.entries.get(station)
        if entry is None or not entry.is_open(tsf):
            return None
        entry.advance(tsf)
        return entry


def late_arm_next(flag, late_set, clear):
    """STATUS.LATE_ARM after one edge: a set and a clear on the same edge leave it set."""
    return late_set or (flag and not clear)


def next_wake(wake, interval, tsf_at_arming):
    """The wake after an SP at wake: one interval on, or the first multiple after the TSF."""
    candidate = wake + interval
    if candidate > tsf_at_arming:
        return candidate
    steps = (tsf_at_arming - wake) // interval + 1
    return wake + steps * interval


class Station:
    def __init__(self):
        self.mantissa = 0
        self.exponent = 0
        self.duration_units = 0
        self.rate_code = 0
        self.enabled = False
        self.wake = None

    @property
    def duration_us(self):
        return self.duration_units * 256

    @property
    def interval(self):
        return interval_us(self.mantissa, self.exponent)


class Block:
    """Slot-level model: one operation per slot, the yield rule, and the TSF in microseconds.

    The calendar here arms every due SP in the microsecond it falls due, so LATE_ARM follows
    only from wake times already behind the TSF (a past first wake and the skip rule), never
    from many stations due at once. A new Block stands for a core reset.
    """

    def __init__(self, txop_limit=0xFFFF, yield_gap=3):
        self.queues = Queues()
        self.table = ActiveTable()
        self.stations = [Station() for _ in range(STATIONS)]
        self.txop_limit = txop_limit
        self.tsf = 0
        self.slot = 0
        self.yield_gap = yield_gap
        self.yield_slots = set()
        self.waiting_enqueue = None
        self.waiting_flush = []
        self.late_arm = False

    # service periods
    def _arm(self, station, start):
        config = self.stations[station]
        entry = Entry(station, start, start + config.duration_us, config.duration_us,
                      rate_bytes(config.rate_code), self.txop_limit)
        return self.table.arm(entry, self.tsf)

    def _arm_scheduled(self, station, start):
        """Arm a scheduled SP. Returns True when it is late, whether armed or dropped."""
        self._arm(station, start)
        return start < self.tsf

    def enable(self, station, wake):
        config = self.stations[station]
        config.enabled = True
        config.wake = wake

    def disable(self, station):
        self.stations[station].enabled = False

    def trigger(self, station):
        self._arm(station, self.tsf)

    def doze(self, station):
        self.table.doze(station, self.tsf)

    def set_tsf(self, tsf, clear=False):
        """Step the TSF one microsecond at a time, arming SPs ARM_LEAD ahead of their wake.

        clear is a STATUS write of LATE_ARM that falls on the last step, with that step's arms.
        """
        while self.tsf < tsf:
            self.tsf += 1
            late = False
            for number, config in enumerate(self.stations):
                if not config.enabled or config.wake is None:
                    continue
                if self.tsf + ARM_LEAD < config.wake:
                    continue

                # An SP that has ended is skipped for the first one that has not.
                wake = config.wake
                if wake + config.duration_us <= self.tsf and config.interval > 0:
                    wake += ((self.tsf - wake - config.duration_us) // config.interval + 1) * config.interval
                if wake + config.duration_us > self.tsf and wake <= self.tsf + ARM_LEAD:
                    late |= self._arm_scheduled(number, wake)
                elif wake + config.duration_us > self.tsf:
                    config.wake = wake
                    continue
                if config.interval == 0:
                    config.enabled = False
                    config.wake = None
                else:
                    config.wake = next_wake(wake, config.interval, self.tsf)
            for entry in self.table.entries.values():
                if entry.is_open(self.tsf):
                    entry.advance(self.tsf)
            self.table._retire(self.tsf)
            self.late_arm = late_arm_next(self.late_arm, late, clear and self.tsf == tsf)

    # registers
    def write_status(self, value, tsf=None):
        """A STATUS write; only bit 2 acts. With tsf it falls on the step that reaches tsf."""
        clear = bool(value & STATUS_LATE_ARM)
        if tsf is None or tsf <= self.tsf:
            self.late_arm = late_arm_next(self.late_arm, False, clear)
        else:
            self.set_tsf(tsf, clear=clear)

    def read_status(self):
        """STATUS without REQ_BUSY, which the model does not follow."""
        late = STATUS_LATE_ARM if self.late_arm else 0
        return (self.queues.free_count << STATUS_FREE_LSB) | late | STATUS_INIT_DONE

    # operations
    def release(self, station):
        """Decide one release; returns (status, desc, ac, last)."""
        entry = self.table.lookup(station, self.tsf)
        if entry is None:
            return NO_SP, 0, 0, False
        head = self.queues.head_frame(station)
        if head is None:
            return EMPTY, 0, 0, False
        length = frame_length(head[0])
        if not entry.admits(length):
            return OVER_BUDGET, 0, 0, False
        entry.take(length)
        desc, ac, last = self.queues.release(station)
        return GRANTED, desc, ac, last

    def enqueue(self, station, ac, desc):
        self.queues.enqueue(station, ac, desc)

    def flush(self, station):
        return self.queues.flush(station)

    def release_ready(self):
        # A refused release at slot k holds slot k + 3 (edge E6) for a waiting enqueue or flush.
        waiting = self.waiting_enqueue is not None or bool(self.waiting_flush)
        return not (self.slot in self.yield_slots and waiting)

    def run_slot(self, release_station=None, enqueue=None):
        """One accepting edge. A release request goes first unless the yield rule holds the slot.

        Returns (operation, result) for the operation that took the slot, or None.
        """
        outcome = None
        accepted_release = release_station is not None and self.release_ready()
        new_enqueue = None
        if enqueue is not None and self.waiting_enqueue is None and not self.waiting_flush \
                and self.queues.free_count > 0:
            new_enqueue = enqueue

        if accepted_release:
            result = self.release(release_station)
            if result[0] != GRANTED:
                self.yield_slots.add(self.slot + self.yield_gap)
            outcome = ("release", result)
            if new_enqueue is not None:
                self.waiting_enqueue = new_enqueue
        elif self.waiting_enqueue is not None:
            self.queues.enqueue(*self.waiting_enqueue)
            self.waiting_enqueue = None
            outcome = ("enqueue", None)
        elif self.waiting_flush:
            station = self.waiting_flush.pop(0)
            outcome = ("flush", self.queues.flush(station))
        elif new_enqueue is not None:
            self.queues.enqueue(*new_enqueue)
            outcome = ("enqueue", None)
        self.yield_slots.discard(self.slot)
        self.slot += 1
        return outcome


# register words
ID_VALUE = 0x5053_4201
REG_ID = 0x000
REG_CTRL = 0x004
REG_TXOP_LIMIT = 0x008
REG_STATUS = 0x00C
REG_FLUSH = 0x010
REG_SP_DROPPED = 0x014
REG_ACTIVE = 0x018
REG_STA_REQ = 0x01C
REG_WAKE_LO = 0x020
REG_WAKE_HI = 0x024
GLOBAL_NAMES = ["ID", "CTRL", "TXOP_LIMIT", "STATUS", "FLUSH", "SP_DROPPED", "ACTIVE", "STA_REQ", "WAKE_LO", "WAKE_HI"]

STATION_BASE = 0x2000
AGREE, RATE, SCHED, WAKEPOS, QCOUNT, QBYTES, QAC01, QAC23 = range(0, 32, 4)
STATION_NAMES = ["AGREE", "RATE", "SCHED", "WAKEPOS", "QCOUNT", "QBYTES", "QAC01", "QAC23"]
SCHED_ENABLED = 1 << 10

SLOT_SHIFT_RESET = 10
SLOT_SHIFT_MIN = 6
SLOT_SHIFT_MAX = 20
REQ_ENABLE = 1
REQ_DISABLE = 2


def station_word(station, offset):
    return STATION_BASE + 32 * station + offset


def word_addresses():
    """The 2,058 register words: ten global words, then eight for each station."""
    return [4 * word for word in range(len(GLOBAL_NAMES))] + \
        [station_word(station, offset) for station in range(STATIONS) for offset in range(0, 32, 4)]


def word_name(address):
    if address & STATION_BASE:
        return f"{STATION_NAMES[(address & 0x1C) >> 2]} of station {(address >> 5) & 0xFF}"
    if address >> 2 < len(GLOBAL_NAMES):
        return GLOBAL_NAMES[address >> 2]
    return "an unmapped word"


def reset_words():
    """Every register word after a core reset, once the initialization pass has ended."""
    words = dict.fromkeys(word_addresses(), 0)
    words[REG_ID] = ID_VALUE
    words[REG_CTRL] = SLOT_SHIFT_RESET << 8
    words[REG_TXOP_LIMIT] = 0xFFFF
    words[REG_STATUS] = (POOL_CAPACITY << STATUS_FREE_LSB) | STATUS_INIT_DONE
    return words


def enqueue_words(words, station, ac, length):
    """The words after one enqueue: the station's queue registers and STATUS.FREE."""
    after = dict(words)
    after[station_word(station, QCOUNT)] += 1
    after[station_word(station, QBYTES)] += length
    lane = station_word(station, QAC01 if ac < 2 else QAC23)
    after[lane] += 1 << (16 * (ac % 2))
    after[REG_STATUS] -= 1 << STATUS_FREE_LSB
    return after


def register_write(words, address, data):
    """The words after a write carried out in full. A write that the block refuses changes nothing."""
    after = dict(words)
    if address & STATION_BASE:
        offset = address & 0x1C
        if offset == AGREE:
            after[address] = data & 0x1FFF_FFFF
        elif offset == RATE:
            after[address] = data & 0xFF
    elif address == REG_CTRL:
        shift = (data >> 8) & 0x1F
        running = words[REG_CTRL] & 1
        if SLOT_SHIFT_MIN <= shift <= SLOT_SHIFT_MAX and not (running and shift != (words[REG_CTRL] >> 8) & 0x1F):
            after[address] = (shift << 8) | (data & 1)
    elif address == REG_TXOP_LIMIT:
        after[address] = data & 0xFFFF
    elif address == REG_STATUS:
        if data & STATUS_LATE_ARM:
            after[address] &= ~STATUS_LATE_ARM
    elif address == REG_FLUSH:
        station = data & 0xFF
        after[REG_STATUS] += words[station_word(station, QCOUNT)] << STATUS_FREE_LSB
        for offset in (QCOUNT, QBYTES, QAC01, QAC23):
            after[station_word(station, offset)] = 0
    elif address == REG_STA_REQ:
        kind = (data >> 8) & 0x3
        sched = station_word(data & 0xFF, SCHED)
        if kind == REQ_ENABLE:
            after[sched] |= SCHED_ENABLED
        elif kind == REQ_DISABLE:
            after[sched] &= ~SCHED_ENABLED
    elif address in (REG_WAKE_LO, REG_WAKE_HI):
        after[address] = data
    return after


def access_at_ahb_reset(words, write, address, data, answered=False):
    """The register words that may follow an access met by an AHB reset.

    A write is carried out in full, at its own word with its own data, or not at all, and a read
    changes nothing. A write answered OKAY before the reset has been carried out.
    """
    if not write:
        return [dict(words)]
    done = register_write(words, address, data)
    if answered:
        return [done]
    return [dict(words), done]
