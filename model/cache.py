"""Eight-entry neighbor cache"""

ENTRIES = 8


class NeighborCache:
    """Slot-tagged copies of window records, kept in least-recently-used order"""

    def __init__(self, entries=ENTRIES):
        self.entries = entries
        self.order = []
        self.records = {}
        self.holders = {}

    def _touch(self, slot):
        self.order.remove(slot)
        self.order.append(slot)

    def lookup(self, slot):
        if slot not in self.records:
            return None
        self._touch(slot)
        return self.records[slot]

    def update(self, slot, record):
        """Refresh the entry of a written slot, if there is one"""
        if slot in self.records:
            self.records[slot] = record

    def fill(self, slot, record):
        """Write a record in, replacing the oldest entry that no shot holds"""
        if slot in self.records:
            self.records[slot] = record
            self._touch(slot)
            return True
        if len(self.order) >= self.entries:
            victim = next((old for old in self.order if not self.holders.get(old)), None)
            if victim is None:
                return False
            self.order.remove(victim)
            del self.records[victim]
            self.holders.pop(victim, None)
        self.order.append(slot)
        self.records[slot] = record
        return True

    def hold(self, slot, sequence):
        if slot in self.records:
            self.holders.setdefault(slot, set()).add(sequence)

    def release(self, sequence):
        for holders in self.holders.values():
            holders.discard(sequence)
