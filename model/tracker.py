"""Event-level model of the retry tracker and same-line order.

We feed it the returns of each subchannel in DRAM order and it gives the host
answers, the reissues and the scrub completions that the ports must show. It
follows the Maoming-RRB interface, sections Retries and same-line order,
Scrubbing and Subchannel abort.
"""

from rs import CLEAN, CORRECTED, UNCORRECTABLE

POISON = 1 << 0
STATUS_CORRECTED = 1 << 1
EXHAUSTED = 1 << 2
FRAMING = 1 << 3
ABORT = 1 << 4
SUBCHANNEL = 1 << 5

DEMAND = 0
RETRY = 1
SCRUB = 2

TRACKER_ENTRIES = 32
MAX_REISSUES = 2


def status_byte(sub, flags, reissues):
    return flags | (SUBCHANNEL if sub else 0) | (reissues << 6)


class Item:
    def __init__(self, tag, outcome):
        self.tag = tag
        self.outcome = outcome
        self.reissues = 0


class Tracker:
    def __init__(self):
        self.chains = {}
        self.answers = []
        self.reissues = []
        self.scrub_commands = []
        self.retries_dropped = 0

    def entries_in_use(self):
        return sum(len(chain) for chain in self.chains.values())

    def _answer(self, sub, item, flags):
        if item.outcome == CORRECTED and not flags & POISON:
            flags |= STATUS_CORRECTED
        self.answers.append((sub, item.tag, status_byte(sub, flags, item.reissues)))

    def _reissue(self, sub, addr, item):
        item.reissues += 1
        self.reissues.append((sub, item.tag, addr))

    def _release(self, sub, addr):
        """Deliver held returns after a delivered head, up to the next failure."""
        key = (sub, addr)
        chain = self.chains[key]
        chain.pop(0)
        while chain:
            item = chain[0]
            if item.outcome == UNCORRECTABLE:
                self._reissue(sub, addr, item)
                return
            self._answer(sub, item, 0)
            chain.pop(0)
        del self.chains[key]

    # returns

    def demand_return(self, sub, tag, addr, outcome):
        key = (sub, addr)
        item = Item(tag, outcome)
        if key in self.chains:
            self.chains[key].append(item)
        elif outcome == UNCORRECTABLE:
            self.chains[key] = [item]
            self._reissue(sub, addr, item)
        else:
            self._answer(sub, item, 0)
        if self.entries_in_use() > TRACKER_ENTRIES:
            raise RuntimeError("more tracker entries than the block holds")

    def retry_return(self, sub, tag, addr, outcome):
        key = (sub, addr)
        if key not in self.chains or self.chains[key][0].tag != tag:
            self.retries_dropped += 1
            return
        head = self.chains[key][0]
        head.outcome = outcome
        if outcome != UNCORRECTABLE:
            self._answer(sub, head, 0)
            self._release(sub, addr)
        elif head.reissues < MAX_REISSUES:
            self._reissue(sub, addr, head)
        else:
            self._answer(sub, head, POISON | EXHAUSTED)
            self._release(sub, addr)

    def scrub_return(self, sub, tag, addr, outcome):
        operation = "write" if outcome == CORRECTED else "done"
        self.scrub_commands.append((operation, sub, tag, addr))

    # subchannel abort

    def abort(self, sub, queued=()):
        """Answer the queued commands in order, then end every head of sub."""
        for kind, tag, addr in queued:
            if kind == DEMAND:
                self._answer(sub, Item(tag, UNCORRECTABLE), POISON | ABORT)
            elif kind == RETRY:
                self._end_head(sub, addr)
            else:
                self.scrub_commands.append(("done", sub, tag, addr))
        for key in sorted(k for k in self.chains if k[0] == sub):
            self._end_head(sub, key[1])

    def _end_head(self, sub, addr):
        key = (sub, addr)
        if key not in self.chains:
            return
        chain = self.chains.pop(key)

        # held returns cannot be retried while the subchannel is aborted
        for item in chain:
            if item is chain[0] or item.outcome == UNCORRECTABLE:
                self._answer(sub, item, POISON | ABORT)
            else:
                self._answer(sub, item, 0)
