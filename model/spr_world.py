# Block state across crossings, updates and resets

from dataclasses import dataclass, replace

import spr_model as m

# Bench timing in ps
CLOCK_PS = 12500
RING_RATIO = 8
RING_PS = CLOCK_PS * RING_RATIO
RESET_DELAY_PS = 1875

# Uncertainty allowed by the specification, in clk cycles from the update edge
ACT_FIRST = 1
ACT_LAST = 10
FIRST_CROSSING_FROM = -4
FIRST_CROSSING_TO = 16
COMMAND_PASS = 20
WRITE_SPAN = 8
COUNT_QUIET = (-20, 12)
CONFIG_QUIET = (-20, 14)

ALL_OUTCOMES = (1 << 128) - 1
MAX_BRANCHES = 128


class ModelError(Exception):
    pass


def clk_edge_ps(k):
    return CLOCK_PS // 2 + CLOCK_PS * k


def ring_edge_ps(r):
    return clk_edge_ps(4) + 3 * CLOCK_PS // 10 + RING_PS * r


def ring_edge_cycle(r):
    return 4 + RING_RATIO * r


def reset_ps(k):
    return clk_edge_ps(k) + RESET_DELAY_PS


def first_ring_edge_after(ps):
    r = max(0, (ps - ring_edge_ps(0)) // RING_PS)
    while ring_edge_ps(r) <= ps:
        r += 1
    return r


class Resets:
    """Reset waveforms of a run, from (stamp, kind, level) entries."""

    def __init__(self, entries):
        self.low = {"main": [], "ring": []}
        start = {}
        for stamp, kind, level in sorted(entries):
            if level == 0 and kind not in start:
                start[kind] = stamp
            elif level == 1 and kind in start:
                self.low[kind].append((reset_ps(start.pop(kind)), reset_ps(stamp)))
        for kind, stamp in start.items():
            self.low[kind].append((reset_ps(stamp), 1 << 62))

    def is_low(self, kind, ps):
        return any(a < ps <= b for a, b in self.low[kind])

    def clk_low(self, kind, k):
        return self.is_low(kind, clk_edge_ps(k))

    def ring_low(self, kind, r):
        return self.is_low(kind, ring_edge_ps(r))

    def main_accepts(self, cycle):
        return not any(self.clk_low("main", cycle + 1 - i) for i in range(3))

    def ring_accepts(self, r):
        return not any(self.ring_low("ring", r - i) for i in range(3))

    # Main domain blocked at clk edge k: True, False or None (either)
    def main_blocked(self, k):
        if not self.main_accepts(k - 1):
            return True
        if self.clk_low("ring", k - 2):
            return True
        if self.clk_low("ring", k - 1) or self.clk_low("ring", k):
            return None
        return False

    # Ring domain blocked for updates at ring edge r
    def ring_blocked(self, r):
        if not self.ring_accepts(r):
            return True
        if self.ring_low("main", r - 2):
            return True
        if self.ring_low("main", r - 1) or self.ring_low("main", r):
            return None
        return False


@dataclass
class State:
    mask: int
    story: str
    tables: list
    config: m.Config
    counts: m.Counts
    counts_known: bool = True
    dropped: int = 0
    command: tuple = None
    pending: tuple = ()
    snapshot: tuple = None
    acted: bool = False
    ring: int = 0
    ring_known: int = 0
    last_update: int = None
    reset_since: bool = True
    held: int = 0
    capture: tuple = ()
    owned: bool = False

    def clone(self, story=None):
        copy = replace(self, config=self.config.copy(), counts=self.counts.copy(), owned=False)
        if story is not None:
            copy.story = story
        return copy

    def key(self):
        """Fields that must agree for two outcomes to merge; counters and
        status bits may differ and then become unknown."""
        return (tuple(tuple(t) for t in self.tables),
                self.config.margin, tuple(self.config.enable), tuple(self.config.narrow_max),
                self.dropped, self.command, self.pending,
                self.snapshot[1] & ~m.COUNTER_MASK if self.snapshot else None,
                self.snapshot[0] & ~m.COUNTER_MASK if self.snapshot else None,
                self.acted, self.ring & m.CONFIG_MASK, self.ring_known & m.CONFIG_MASK,
                self.last_update, self.reset_since, self.held, len(self.capture))

    def absorb(self, other):
        """Merge another outcome's soft fields into this one."""
        self.mask |= other.mask
        if not (self.counts_known and other.counts_known and self.counts == other.counts):
            self.counts_known = False
        if self.snapshot and other.snapshot:
            (va, ka), (vb, kb) = self.snapshot, other.snapshot
            known = ka & kb & ~(va ^ vb)
            self.snapshot = (va & known, known)
        known = self.ring_known & other.ring_known & ~(self.ring ^ other.ring)
        self.ring_known = known
        self.ring &= known
        self.capture = tuple((a if ka and kb and a == b else 0, 1 if ka and kb and a == b else 0)
                             for (a, ka), (b, kb) in zip(self.capture, other.capture))

    def own_tables(self):
        if not self.owned:
            self.tables = [list(t) for t in self.tables]
            self.owned = True

    def advance(self, cycle):
        if self.command is not None and self.command[2] < cycle:
            self.command = None
        if not self.pending or self.pending[0][0] > cycle:
            return
        self.own_tables()
        index = 0
        while index < len(self.pending) and self.pending[index][0] <= cycle:
            _, p, w, value = self.pending[index]
            self.tables[p][w] = value
            index += 1
        self.pending = self.pending[index:]

    def running(self, lo, hi):
        """Whether the command runs at every or no edge in [lo, hi]: True, False or None."""
        if self.command is None:
            return False
        start_hi, end_lo, end_hi = self.command
        if lo > end_hi:
            return False
        if start_hi < lo and hi < end_lo:
            return True
        return None


class World:
    """Expected behaviour of the block, with one branch per outcome that the
    specification leaves open (update timing, resets near a transfer)."""

    def __init__(self, resets):
        self.resets = resets
        self.phase = 0
        self.event = 0
        self.events = []
        unknown = [[None] * m.TABLE_WORDS for _ in range(m.PAIRS)]
        self.branches = [State(ALL_OUTCOMES, "start", unknown, m.Config(), m.Counts())]

    # Branch bookkeeping
    def outcome(self, st):
        return (self.event, st.mask if self.event else ALL_OUTCOMES)

    def split(self, function):
        result = []
        grew = False
        for st in self.branches:
            st.story = ""
            variants = function(st)
            if len(variants) > 1:
                grew = True
            result.extend(variants)
        if grew:
            if len(result) > MAX_BRANCHES:
                raise ModelError("more than %d open outcomes" % MAX_BRANCHES)
            self.events.append([st.story.strip(", ") or "no change" for st in result])
            self.event = len(self.events)
            for i, st in enumerate(result):
                st.mask = 1 << i
        self.branches = result
        self.merge()

    def merge(self):
        if len(self.branches) == 1:
            return
        groups = {}
        for st in self.branches:
            key = st.key()
            if key in groups:
                groups[key].absorb(st)
            else:
                groups[key] = st
        self.branches = list(groups.values())
        if len(self.branches) == 1:
            self.event = 0
            self.branches[0].mask = ALL_OUTCOMES

    def each(self, function):
        for st in self.branches:
            function(st)
        self.merge()

    # Crossings
    def crossing(self, cycle, slots):
        """Expected (event, mask, points) alternatives of an accepted crossing."""
        results = {}
        for st in self.branches:
            st.advance(cycle)
            for p, w in m.table_reads(slots):
                if st.tables[p][w] is None:
                    raise ModelError("crossing at cycle %d reads word %d of pair %d, which is not known" % (cycle, w, p))
            result = m.crossing(slots, st.config, st.tables)
            st.counts.add(result.counts)
            value = result.encode()
            results[value] = results.get(value, 0) | st.mask
        self.merge()
        if self.event == 0:
            return [(0, ALL_OUTCOMES, value) for value in results]
        return [(self.event, mask, value) for value, mask in results.items()]

    def advance(self, cycle):
        self.each(lambda st: st.advance(cycle))

    def forget(self, words):
        """Stop tracking words whose value depends on the outcome; no crossing reads them later."""
        def clear(st):
            st.own_tables()
            for p, w in words:
                st.tables[p][w] = None
        self.each(clear)

    # Ring shift register
    def shift_edge(self, r, bit, first):
        accepted = self.resets.ring_accepts(r)

        def edge(st):
            if first:
                st.capture = ()
            st.capture = st.capture + ((st.ring & 1, st.ring_known & 1),)
            if accepted:
                st.ring = st.ring >> 1 | (bit & 1) << (m.RING_BITS - 1)
                st.ring_known = st.ring_known >> 1 | 1 << (m.RING_BITS - 1)
        self.each(edge)

    def shift_result(self):
        """Expected (event, mask, value, care) alternatives of a finished shift."""
        results = {}
        for st in self.branches:
            value = sum(bit << i for i, (bit, _) in enumerate(st.capture))
            care = sum(known << i for i, (_, known) in enumerate(st.capture))
            results[(value, care)] = results.get((value, care), 0) | st.mask
            st.capture = ()
        self.merge()
        if self.event == 0:
            return [(0, ALL_OUTCOMES, v, c) for (v, c) in results]
        return [(self.event, mask, v, c) for (v, c), mask in results.items()]

    # Resets
    def ring_reset(self):
        def clear(st):
            st.ring = 0
            st.ring_known = m.RING_MASK
            st.reset_since = True
        self.each(clear)

    def main_reset(self, stamp):
        def reset(st):
            st.advance(stamp - WRITE_SPAN - 1)
            done = [e for e in st.pending if e[0] + WRITE_SPAN < stamp]
            later = [e for e in st.pending if e[0] >= stamp]
            near = [e for e in st.pending if stamp - WRITE_SPAN <= e[0] < stamp]
            base = st.clone()
            base.config = m.Config()
            base.counts = m.Counts()
            base.counts_known = True
            base.dropped = 0
            base.command = None
            base.snapshot = None
            base.reset_since = True
            base.pending = tuple(done)
            base.advance(1 << 40)
            if not near:
                return [base]
            if len(near) + len(later) > m.PAIRS:
                # Fill stopped by the reset: words near the stop are unknown
                base.own_tables()
                for _, p, w, _ in near:
                    base.tables[p][w] = None
                return [base]
            written = base.clone(base.story + ", write done before reset")
            written.pending = tuple(near)
            written.advance(1 << 40)
            base.story += ", write stopped by reset"
            return [base, written]
        self.split(reset)

    # Ring updates
    def update(self, r, crossings):
        c = ring_edge_cycle(r)
        self.advance(c - WRITE_SPAN)
        blocked = self.resets.ring_blocked(r)
        if blocked is True:
            return "ignored"
        acts = [self.resets.main_blocked(k) for k in range(c + ACT_FIRST, c + ACT_LAST + 1)]
        if all(a is True for a in acts):
            main = "dropped"
        elif all(a is False for a in acts):
            main = "acted"
        else:
            main = "either"

        def variants(st):
            out = []
            if blocked is None:
                out.append(st.clone(st.story + ", update ignored"))
                st = st.clone(st.story + ", update accepted")
            if main in ("dropped", "either"):
                dropped = st.clone(st.story + (", update dropped" if main == "either" else ""))
                self.ring_accept(dropped, r, acted=False, unsure=blocked is None)
                out.append(dropped)
            if main in ("acted", "either"):
                acted = st.clone(st.story + (", update acted" if main == "either" else ""))
                self.ring_accept(acted, r, acted=True, unsure=blocked is None)
                out.extend(self.act(acted, r, crossings))
            return out
        self.split(variants)
        return main

    def ring_accept(self, st, r, acted, unsure=False):
        # Find the snapshot ready four ring edges after an acted update with no reset since.
        # An update in the two ring edges after a main reset falls is unsure, so it is not checked.
        ready = (st.last_update is not None and not st.reset_since and st.acted
                 and r - st.last_update >= 4)
        status_known = m.STATUS_MASK
        if ready:
            value, known = st.snapshot if st.snapshot else (m.ring_status(m.Counts(), 0, 0, 1), m.STATUS_MASK)
            status_known = known
        else:
            value = 0
        if unsure:
            value, status_known = 0, 0
        st.ring = (st.ring & m.CONFIG_MASK) | (value & m.STATUS_MASK)
        st.ring_known = (st.ring_known & m.CONFIG_MASK) | (status_known & m.STATUS_MASK)
        if (st.ring_known & m.CONFIG_MASK) != m.CONFIG_MASK:
            raise ModelError("update at ring edge %d with unknown configuration bits" % r)
        st.held = st.ring & m.CONFIG_MASK
        st.last_update = r
        st.acted = acted
        st.reset_since = False

    def act(self, st, r, crossings):
        c = ring_edge_cycle(r)
        fields = m.decode_ring(st.ring)
        noisy = any(crossings.get(x) for x in range(c + COUNT_QUIET[0], c + COUNT_QUIET[1] + 1))
        config_noisy = any(crossings.get(x) for x in range(c + CONFIG_QUIET[0], c + CONFIG_QUIET[1] + 1))
        new_config = fields["config"]
        if config_noisy and new_config != st.config:
            raise ModelError("configuration changes at ring edge %d while clusters arrive" % r)

        # Snapshot before the update's own command
        st.advance(c)
        busy = st.running(c + ACT_FIRST, c + ACT_LAST)
        known = m.STATUS_MASK
        if busy is None:
            known &= ~(1 << m.BUSY_BIT)
        if noisy or not st.counts_known:
            known &= ~m.COUNTER_MASK
        value = m.ring_status(st.counts, st.dropped, 1 if busy else 0, 1)
        st.snapshot = (value & known, known)
        if fields["clear"]:
            st.counts = m.Counts()
            st.counts_known = not noisy
            st.dropped = 0
        st.config = new_config.copy()
        if st.command is not None and st.command[2] < c:
            st.command = None

        # Table command
        op = fields["op"]
        if op not in (m.OP_WRITE, m.OP_FILL):
            return [st]
        if fields["pairs"] == 0:
            raise ModelError("table command without pairs at ring edge %d" % r)
        running = st.running(c + ACT_FIRST, c + ACT_LAST)
        if running is None:
            raise ModelError("table command at ring edge %d may or may not find a command running" % r)
        if running:
            if fields["clear"]:
                raise ModelError("ignored command together with clear at ring edge %d" % r)
            st.dropped = 1
            st.story += ", command ignored"
            return [st]
        words = m.TABLE_WORDS if op == m.OP_FILL else 1
        out = []
        for first in range(c + FIRST_CROSSING_FROM, c + FIRST_CROSSING_TO + 1):
            if first % 2 != self.phase % 2:
                continue
            branch = st.clone(st.story + ", command from crossing %+d" % (first - c))
            writes = []
            for p in range(m.PAIRS):
                if not fields["pairs"] >> p & 1:
                    continue
                for w in range(words):
                    address = w if op == m.OP_FILL else fields["address"]
                    writes.append((first + 2 * w, p, address, fields["data"]))
            writes.sort()
            branch.pending = tuple(sorted(branch.pending + tuple(writes)))
            last = first + 2 * (words - 1)
            branch.command = (c + ACT_LAST, last, last + COMMAND_PASS)
            out.append(branch)
        return out
