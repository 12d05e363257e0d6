"""Candidate path model: event pairing, duplicate finder, group order and the track invariant.

The finder is modelled step by step in the order that the hardware takes its decisions,
because the order of a merged group's members (and with it the union's tie-break) depends
on the order of the merges. Cycle timing is not modelled: it never changes a result.

Rules of the duplicate finder, per event, with W = WINDOW_DEPTH and T = the event's threshold:

- A candidate word whose layer mask is empty (a mask bit with stub ID 127 counts as clear)
  carries no candidate. With the end-of-event bit it only closes the event, without it the
  word is discarded and not counted.
- Candidates are numbered 0..255 in arrival order within the event. The 257th and later
  candidates are discarded and counted as overflow; an end-of-event bit on such a word
  still closes the event.
- Two candidates match in layer L when both carry the same stub ID there (ID 127 never
  matches). A candidate is compared with the W candidates before it in the event.
- Every candidate first opens a group of its own. Its layer mask towards every open group g
  is the OR of its layer matches with the members of g among those W candidates.
- Every pair of open groups keeps such a layer mask. It holds the layer matches of every
  pair of members (one from each group) that arrived within W of each other, and on a
  merge the masks of the two groups are ORed.
- After each candidate c, let A be its group. While some open group g has a mask with A of
  at least T layers, A merges with the youngest such g (the one whose head arrived last).
  If g's head is older than A's, the merged list is g's members followed by A's. Otherwise
  g's members go in just before c. Either way the head is the oldest member and c stays
  the tail, so the tail of every group is its newest member. The merged group becomes A.
  Merges finish before the next candidate is compared, so when a candidate matches several
  groups they are chained oldest head first with the candidate last.
- The candidate W places before the newest one is no longer compared, but it stays
  linkable until the merges of the newest one are done. It leaves when the next candidate
  arrives, and if it is the last member (the tail) of its group, that group closes.
- At the end of the event the remaining members leave oldest first, closing their groups.
- Groups are dispatched in the order in which they close, each with its leader (head)
  first and then the members in group order.

A merge can still happen after one of the groups that it would have to include has closed
(a group whose tail has left cannot be linked any more). The guarantee is therefore stated
at the moment a group closes: no group then open shares matching stubs with it in T or more
layers, counting pairs of members that arrived within W of each other. check_invariant()
tests this on the output tracks, counting only layers that both tracks fitted.
"""

import os
import re

from . import lane

LAYERS = 8
EMPTY_ID = 127
TAG_MODULO = 16
MAX_EVENT_CANDIDATES = 256

_RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "rtl")


def _read_rtl(name):
    with open(os.path.join(_RTL, name)) as source:
        return source.read()


def _window_depth():
    found = re.search(r"localparam\s+int\s+WINDOW_DEPTH\s*=\s*(\d+)\s*;", _read_rtl("opaleye_pkg.sv"))
    if found is None:
        raise RuntimeError("WINDOW_DEPTH not found in opaleye_pkg.sv")
    return int(found.group(1))


def _config_reset():
    """Reset values of the 20 configuration words, in cfg_addr order, from kf_config_pkg.sv."""
    source = _read_rtl("kf_config_pkg.sv")
    names = (["VAR_RPHI_%d" % layer for layer in range(8)] + ["VAR_RZ_%d" % layer for layer in range(8)]
             + ["P0_CURV", "P0_PHI0", "P0_TANL", "P0_Z0"])
    values = []
    for name in names:
        found = re.search(r"CFG_RESET_%s\s*=\s*16'd(\d+)\s*;" % name, source)
        if found is None:
            raise RuntimeError("CFG_RESET_%s not found in kf_config_pkg.sv" % name)
        values.append(int(found.group(1)))
    return values


WINDOW_DEPTH = _window_depth()
CFG_RESET = _config_reset()


class Config:
    """Configuration of one event: threshold and the lane configuration words."""

    def __init__(self, threshold=4, words=None):
        self.threshold = min(max(threshold, 1), 8)
        self.words = list(CFG_RESET if words is None else words)

    @property
    def cfg(self):
        words = self.words
        return {"var_rphi": words[0:8], "var_rz": words[8:16],
                "p0_curv": words[16], "p0_phi0": words[17],
                "p0_tanl": words[18], "p0_z0": words[19]}

    def packed(self):
        """The 320-bit cfg_words value, word i at [16i+15:16i]."""
        return sum((word & 0xFFFF) << (16 * index) for index, word in enumerate(self.words))


class EventResult:
    def __init__(self, tag):
        self.tag = tag
        self.tracks = []
        self.groups = []
        self.members = []
        self.merges = 0
        self.counters = {"candidates": 0, "groups": 0, "tracks": 0, "missing": 0, "overflow": 0}


class InvariantError(Exception):
    pass


# stream words

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_events(words, eoe_bit):
    """Group stream words into events; an unfinished last event is left out."""
    events = []
    current = []
    for word in words:
        current.append(word)
        if word >> eoe_bit & 1:
            events.append(current)
            current = []
    return events


def stub_table(words):
    """Stub ID -> (layer, r, phi, z) of one stub event; ID 127 writes nothing, a later stub wins."""
    stubs = {}
    for word in words:
        stub_id = word >> 49 & 0x7F
        if stub_id == EMPTY_ID:
            continue
        stubs[stub_id] = (word >> 56 & 0x7, word >> 35 & 0x3FFF,
                          signed(word >> 15, 20), signed(word, 15))
    return stubs


def pairing(stub_events, cand_events):
    """Pair events by tag. The stream that is behind (1..7 modulo 16) drops whole events.
    Returns the pairs and the dropped stub and candidate events, each list in stream order."""
    pairs = []
    stub_drops = []
    cand_drops = []
    stub_index = 0
    cand_index = 0
    while stub_index < len(stub_events) and cand_index < len(cand_events):
        stub_tag = stub_events[stub_index][0] >> 59 & 0xF
        cand_tag = cand_events[cand_index][0] >> 123 & 0xF
        difference = (stub_tag - cand_tag) % TAG_MODULO
        if difference == 0:
            pairs.append((stub_tag, stub_events[stub_index], cand_events[cand_index]))
            stub_index += 1
            cand_index += 1
        elif difference < 8:
            cand_drops.append(cand_events[cand_index])
            cand_index += 1
        else:
            stub_drops.append(stub_events[stub_index])
            stub_index += 1
    return pairs, stub_drops, cand_drops


def pair_events(stub_events, cand_events):
    """The pairs and the number of events dropped by pairing."""
    pairs, stub_drops, cand_drops = pairing(stub_events, cand_events)
    return pairs, len(stub_drops) + len(cand_drops)


def event_candidates(words):
    """Candidates of one candidate event (decoded, in order) and the overflow count."""
    members = []
    overflow = 0
    for word in words:
        member = lane.decode_candidate(word)
        if all(stub_id == EMPTY_ID for stub_id in member["ids"]):
            continue
        if len(members) == MAX_EVENT_CANDIDATES:
            overflow += 1
            continue
        member["index"] = len(members)
        members.append(member)
    return members, overflow


# duplicate finder

def layer_match(first, second):
    mask = 0
    for layer in range(LAYERS):
        if first[layer] != EMPTY_ID and first[layer] == second[layer]:
            mask |= 1 << layer
    return mask


def popcount(value):
    return bin(value).count("1")


class _Group:
    def __init__(self, index):
        self.members = [index]
        self.masks = {}

    @property
    def head(self):
        return self.members[0]

    @property
    def tail(self):
        return self.members[-1]


class Finder:
    """Groups of one event. closed holds the groups in dispatch order (member indices)."""

    def __init__(self, threshold, depth=WINDOW_DEPTH):
        self.threshold = threshold
        self.depth = depth
        self.ids = []
        self.window = []
        self.retire = None
        self.group_of = {}
        self.open = []
        self.closed = []
        self.snapshots = []
        self.merges = 0

    def _close_if_tail(self, index):
        group = self.group_of[index]
        if group.tail != index:
            return
        self.open.remove(group)
        for other in self.open:
            other.masks.pop(group, None)
        snapshot = [tuple(other.members) for other in self.open]
        self.snapshots.append((tuple(group.members), snapshot))
        self.closed.append(list(group.members))

    def add(self, ids):
        index = len(self.ids)
        self.ids.append(list(ids))

        # the linkable entry leaves
        if self.retire is not None:
            self._close_if_tail(self.retire)
            self.retire = None

        # compare with the window
        matches = {}
        for entry in self.window:
            group = self.group_of[entry]
            matches[group] = matches.get(group, 0) | layer_match(ids, self.ids[entry])

        # own group and window shift
        group = _Group(index)
        for other, mask in matches.items():
            if mask:
                group.masks[other] = mask
                other.masks[group] = mask
        self.open.append(group)
        self.group_of[index] = group
        if len(self.window) == self.depth:
            self.retire = self.window.pop()
        self.window.insert(0, index)

        self._resolve(group)

    def _resolve(self, active):
        while True:
            partners = [other for other in self.open
                        if other is not active and popcount(active.masks.get(other, 0)) >= self.threshold]
            if not partners:
                return
            partner = max(partners, key=lambda other: other.head)
            newest = active.members[-1]
            if partner.head < active.head:
                older, younger = partner, active
                older.members.extend(younger.members)
            else:
                older, younger = active, partner
                older.members[-1:] = younger.members + [newest]
            for member in younger.members:
                self.group_of[member] = older
            older.masks.pop(younger, None)
            for other, mask in younger.masks.items():
                if other is older:
                    continue
                merged = older.masks.get(other, 0) | mask
                older.masks[other] = merged
                other.masks[older] = merged
                other.masks.pop(younger, None)
            self.open.remove(younger)
            self.merges += 1
            active = older

    def finish(self):
        """End of event: the linkable entry and then the window leave, oldest first."""
        if self.retire is not None:
            self._close_if_tail(self.retire)
            self.retire = None
        while self.window:
            self._close_if_tail(self.window.pop())
        return self.closed


def check_invariant(finder, stub_masks=None):
    """Raise InvariantError if a group shares T or more layers with a group open at its closure.

    stub_masks maps a group's head index to its track's stub mask; a layer then counts only
    when both tracks fitted a stub there. Without it every layer counts.
    """
    final_of = {}
    for members in finder.closed:
        for index in members:
            final_of[index] = members[0]
    for closing, open_groups in finder.snapshots:
        for other in open_groups:
            shared = 0
            for first in closing:
                for second in other:
                    if abs(first - second) <= finder.depth:
                        shared |= layer_match(finder.ids[first], finder.ids[second])
            if stub_masks is not None:
                shared &= stub_masks[closing[0]] & stub_masks[final_of[other[0]]]
            if popcount(shared) >= finder.threshold:
                raise InvariantError("groups headed by %d and %d share layers %#04x (threshold %d)"
                                     % (closing[0], other[0], shared, finder.threshold))


# whole engine

def run_event(tag, stub_words, cand_words, config):
    result = EventResult(tag)
    stubs = stub_table(stub_words)
    members, overflow = event_candidates(cand_words)
    finder = Finder(config.threshold)
    for member in members:
        finder.add(member["ids"])
    groups = finder.finish()
    check_invariant(finder)

    stub_masks = {}
    for group in groups:
        fields = lane.refit([members[index] for index in group], stubs, config.cfg)
        stub_masks[group[0]] = fields["stub_mask"]
        result.tracks.append(lane.track_word(fields, tag))
        result.counters["missing"] += popcount(fields["missing"])
    check_invariant(finder, stub_masks)

    result.groups = groups
    result.members = members
    result.merges = finder.merges
    result.counters["candidates"] = len(members)
    result.counters["groups"] = len(groups)
    result.counters["tracks"] = len(groups)
    result.counters["overflow"] = overflow
    return result


def dropped_event_counters(cand_words, config):
    """Counters of a candidate event dropped by pairing. Its candidates pass the finder
    like any others, so they count in CANDIDATES, GROUPS and OVERFLOW, but no track
    leaves."""
    members, overflow = event_candidates(cand_words)
    finder = Finder(config.threshold)
    for member in members:
        finder.add(member["ids"])
    return {"candidates": len(members), "groups": len(finder.finish()), "overflow": overflow}


def run(stub_words, cand_words, configs):
    """Results of the paired events in order. configs: one Config, or one per paired event."""
    results, _ = run_with_drops(stub_words, cand_words, configs)
    return results


def run_with_drops(stub_words, cand_words, configs):
    """As run(), and also the number of events dropped by pairing."""
    pairs, dropped = pair_events(split_events(stub_words, 63), split_events(cand_words, 127))
    results = []
    for number, (tag, stub_event, cand_event) in enumerate(pairs):
        if isinstance(configs, Config):
            config = configs
        else:
            config = configs[min(number, len(configs) - 1)]
        results.append(run_event(tag, stub_event, cand_event, config))
    return results, dropped


def framed(result):
    """Top-level track words of one event: the last carries bit 127, an empty event gives one word."""
    if not result.tracks:
        return [1 << 127 | (result.tag & 0xF) << 123]
    words = list(result.tracks)
    words[-1] |= 1 << 127
    return words
