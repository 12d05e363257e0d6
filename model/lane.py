"""Refit lane model: stub union over a group, fixed-point fit and the track word."""

from . import kalman

LAYERS = 8
EMPTY_ID = 127
MERGED_MAX = 31


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_seed(word, lsb):
    """Seed fields of a candidate word (lsb 64) or a dispatch word (lsb 56)."""
    return {"z0": signed(word >> lsb, 13),
            "tanl": signed(word >> (lsb + 13), 15),
            "phi0": signed(word >> (lsb + 28), 16),
            "curv": signed(word >> (lsb + 44), 15)}


def decode_candidate(word):
    """Candidate word -> member dict; a layer without its mask bit gets the empty ID."""
    member = decode_seed(word, 64)
    mask = (word >> 56) & 0xFF
    member["ids"] = [((word >> (7 * layer)) & 0x7F) if mask >> layer & 1 else EMPTY_ID
                     for layer in range(LAYERS)]
    return member


def decode_dispatch(word):
    """Dispatch word -> member dict plus its flags."""
    member = decode_seed(word, 56)
    member["ids"] = [(word >> (7 * layer)) & 0x7F for layer in range(LAYERS)]
    member["end_of_event"] = word >> 123 & 1
    member["first"] = word >> 122 & 1
    member["last"] = word >> 121 & 1
    member["cfg_copy"] = word >> 120 & 1
    member["buffer"] = word >> 119 & 1
    member["tag"] = word >> 115 & 0xF
    return member


def residuals(seed, stub):
    """|r-phi residual| (2^-20 rad) and |z residual| (2^-6 cm) of a stub against the seed."""
    _, r, phi, z = stub
    phi_predicted = (seed["phi0"] << 4) - ((r * seed["curv"]) >> 9)
    z_predicted = (seed["z0"] << 1) + ((r * seed["tanl"]) >> 12)
    return abs(phi - phi_predicted), abs(z - z_predicted)


def union(members, stubs):
    """Best stub per layer over the members; returns (stub list in layer order, stub mask, missing mask)."""
    seed = members[0]
    best = [None] * LAYERS
    named = 0
    for member in members:
        for layer in range(LAYERS):
            stub_id = member["ids"][layer]
            if stub_id == EMPTY_ID:
                continue
            named |= 1 << layer
            stub = stubs.get(stub_id)
            if stub is None or stub[0] != layer:
                continue
            key = residuals(seed, stub)
            if best[layer] is None or key < best[layer][0]:
                best[layer] = (key, stub)
    chosen = [entry[1] for entry in best if entry is not None]
    stub_mask = sum(1 << layer for layer in range(LAYERS) if best[layer] is not None)
    return chosen, stub_mask, named & ~stub_mask


def refit(members, stubs, cfg, cfg_copy_tag=None):
    """Refit one group. members: decoded candidates in dispatch order, leader first.

    cfg_copy_tag is accepted for the bench's bookkeeping and does not change the result,
    because cfg already is the copy that the group's event uses.
    """
    chosen, stub_mask, missing = union(members, stubs)
    fields = kalman.fit(members[0], chosen, cfg)
    fields["stub_mask"] = stub_mask
    fields["missing"] = missing
    fields["merged"] = min(len(members), MERGED_MAX)
    return fields


def accuracy(members, stubs, cfg):
    """Accuracy report of the fixed-point fit of a group against the double fit (see kalman.accuracy)."""
    chosen, _, _ = union(members, stubs)
    return kalman.accuracy(members[0], chosen, cfg)


def track_word(fields, tag):
    """Pack a track word (bit 127 clear)."""
    word = (tag & 0xF) << 123
    word |= (fields["curv"] & 0x3FFFF) << 105
    word |= (fields["phi0"] & 0x3FFFF) << 87
    word |= (fields["tanl"] & 0x3FFFF) << 69
    word |= (fields["z0"] & 0xFFFF) << 53
    word |= (fields["chi2_rphi"] & 0xFFF) << 41
    word |= (fields["chi2_rz"] & 0xFFF) << 29
    word |= (fields["stub_mask"] & 0xFF) << 21
    word |= (fields["merged"] & 0x1F) << 16
    word |= (fields["missing"] & 0xFF) << 8
    return word


def marker_word(tag):
    """End-of-event marker word of the lane's ret_ port."""
    return 1 << 127 | (tag & 0xF) << 123
