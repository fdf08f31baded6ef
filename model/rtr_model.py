"""Reference model of the Kazanlak-RTR packet rules.

Packet build and check, route computation on the wrapped hexagonal surface,
route decision, header update on a fabric output, and the early NACK rules of
one node's shared buffer.
"""

import argparse
import random
import sys
import zlib

LOCAL = 6
FABRIC_PORTS = 6
WORDS_MIN = 8
WORDS_MAX = 40
HOPS_MAX = 31
CREDITS_MAX = 15

DIRECTIONS = (
    (1, -1, 0),
    (0, 1, -1),
    (-1, 0, 1),
    (-1, 1, 0),
    (0, -1, 1),
    (1, 0, -1),
)


# coordinates

def add(a, b):
    return (a[0] + b[0], a[1] + b[1], a[2] + b[2])


def sub(a, b):
    return (a[0] - b[0], a[1] - b[1], a[2] - b[2])


def dist(v):
    return max(abs(v[0]), abs(v[1]), abs(v[2]))


def rotate(v):
    return (-v[2], -v[0], -v[1])


def wrap_vectors(radius):
    # the six rotations of (2R+1, -R, -R-1); mirrored vectors break the unique reduction
    vectors = [(2 * radius + 1, -radius, -radius - 1)]
    for _ in range(5):
        vectors.append(rotate(vectors[-1]))
    return tuple(vectors)


def surface_nodes(radius):
    nodes = []
    for x in range(-radius, radius + 1):
        for y in range(-radius, radius + 1):
            z = -x - y
            if abs(z) <= radius:
                nodes.append((x, y, z))
    return nodes


def reduce_candidates(d, radius):
    candidates = [d] + [sub(d, m) for m in wrap_vectors(radius)]
    return [c for c in candidates if dist(c) <= radius]


def reduce(d, radius):
    """Reduced displacement, or None when no candidate lies inside the hexagon."""
    found = reduce_candidates(d, radius)
    if not found:
        return None
    return found[0]


def legal_destination(t, radius):
    return sum(t) == 0 and dist(t) <= radius


def neighbour(node, port, radius):
    return reduce(add(node, DIRECTIONS[port]), radius)


# route computation

def route_sets(node, dest, radius):
    """Return (D, best, nofar) as sets of output numbers, before port usability."""
    d = reduce(sub(dest, node), radius)
    if d is None:
        return None, set(), set()
    distance = dist(d)
    if distance == 0:
        return 0, {LOCAL}, set()
    best = set()
    nofar = set()
    for port, e in enumerate(DIRECTIONS):
        step = dist(sub(d, e))
        if step == distance - 1:
            best.add(port)
        elif step == distance:
            nofar.add(port)
    return distance, best, nofar


# packet fields

def encode_coord(value):
    return value & 0x1F


def decode_coord(field):
    field &= 0x1F
    return field - 32 if field & 0x10 else field


def encode_node(node):
    return encode_coord(node[0]) | encode_coord(node[1]) << 5 | encode_coord(node[2]) << 10


def decode_node(field):
    return (decode_coord(field), decode_coord(field >> 5), decode_coord(field >> 10))


def make_word0(dest, sender, prio=0, seq=0):
    return encode_node(dest) | (prio & 1) << 15 | encode_node(sender) << 16 | (seq & 1) << 31


def make_word1(length, credits=0, hops=HOPS_MAX, eject=0, suspect=0, reserved=0):
    return ((length & 0x3F) | (credits & 0xF) << 6 | (hops & 0x1F) << 10
            | (eject & 1) << 15 | (suspect & 1) << 16 | (reserved & 0x7FFF) << 17)


def fields(words):
    word0, word1 = words[0], words[1]
    return {
        "dest": decode_node(word0),
        "prio": word0 >> 15 & 1,
        "sender": decode_node(word0 >> 16),
        "seq": word0 >> 31 & 1,
        "length": word1 & 0x3F,
        "credits": word1 >> 6 & 0xF,
        "hops": word1 >> 10 & 0x1F,
        "eject": word1 >> 15 & 1,
        "suspect": word1 >> 16 & 1,
        "reserved": word1 >> 17,
    }


# crc

def crc32_words(words):
    return zlib.crc32(b"".join(w.to_bytes(4, "little") for w in words)) & 0xFFFFFFFF


def seal(words, bad=False):
    """Append the CRC word, inverted for a copy of a failed slot."""
    crc = crc32_words(words)
    if bad:
        crc ^= 0xFFFFFFFF
    return list(words) + [crc]


def build_packet(dest, sender, payload, prio=0, seq=0, credits=0, hops=HOPS_MAX,
                 eject=0, suspect=0, reserved=0):
    length = len(payload) + 3
    if not WORDS_MIN <= length <= WORDS_MAX:
        raise ValueError("payload gives length %d" % length)
    head = [make_word0(dest, sender, prio, seq),
            make_word1(length, credits, hops, eject, suspect, reserved)]
    return seal(head + [w & 0xFFFFFFFF for w in payload])


def check_packet(words):
    """Input check: length field matches and CRC is good."""
    if len(words) < 2:
        return False
    length = words[1] & 0x3F
    if not WORDS_MIN <= length <= WORDS_MAX or length != len(words):
        return False
    return crc32_words(words[:-1]) == words[-1]


# route decision

class Decision:
    def __init__(self, best=0, nofar=0, fault=False, eject=False, exception=False):
        self.best = best
        self.nofar = nofar
        self.fault = fault
        self.eject = eject
        self.exception = exception

    def __eq__(self, other):
        return vars(self) == vars(other)

    def __repr__(self):
        return ("Decision(best=0x%02x, nofar=0x%02x, fault=%d, eject=%d, exception=%d)"
                % (self.best, self.nofar, self.fault, self.eject, self.exception))


def port_mask(ports):
    mask = 0
    for p in ports:
        mask |= 1 << p
    return mask


def ejected():
    return Decision(best=1 << LOCAL, eject=True, exception=True)


def route_decision(node, radius, word0, word1, usable=0x7F):
    """Route unit decision from words 0 and 1 as received.

    usable is a 7-bit mask of outputs that are enabled, not in reset and not faulty.
    """
    usable |= 1 << LOCAL
    dest = decode_node(word0)
    prio = word0 >> 15 & 1
    credits = word1 >> 6 & 0xF
    hops = word1 >> 10 & 0x1F
    eject = word1 >> 15 & 1
    suspect = word1 >> 16 & 1

    if eject:
        return ejected()

    legal = legal_destination(dest, radius)
    distance, best, nofar = route_sets(node, dest, radius) if legal else (None, set(), set())
    if distance == 0:
        return Decision(best=1 << LOCAL)
    if hops == 0 or distance is None:
        return ejected()

    best_mask = port_mask(best) & usable
    nofar_mask = port_mask(nofar) & usable
    if best_mask == 0:
        if suspect or nofar_mask == 0:
            return ejected()
        return Decision(nofar=nofar_mask, fault=True)
    if prio or credits == 0:
        nofar_mask = 0
    return Decision(best=best_mask, nofar=nofar_mask)


def present(decision, free_outputs):
    """Output a waiting slot presents this cycle, and whether it only waits on it."""
    for port in range(7):
        if decision.best >> port & 1 and free_outputs >> port & 1:
            return port, False
    for port in range(7):
        if decision.nofar >> port & 1 and free_outputs >> port & 1:
            return port, False
    for mask in (decision.best, decision.nofar):
        for port in range(7):
            if mask >> port & 1:
                return port, True
    return None, True


def forward(words, port, decision, seq, bad=False):
    """Copy of a stored packet as it leaves on output port."""
    if port == LOCAL:
        return list(words)
    word0 = words[0] & 0x7FFFFFFF | (seq & 1) << 31
    word1 = words[1]
    hops = (word1 >> 10 & 0x1F) - 1
    credits = word1 >> 6 & 0xF
    suspect = word1 >> 16 & 1
    if decision.fault:
        suspect = 1
    elif decision.nofar >> port & 1 and not decision.best >> port & 1:
        credits -= 1
    word1 = (word1 & ~(0x1F << 10 | 0xF << 6 | 1 << 16)
             | (hops & 0x1F) << 10 | (credits & 0xF) << 6 | suspect << 16)
    return seal([word0, word1] + list(words[2:-1]), bad)


# one node's packet handling

class Node:
    def __init__(self, node, radius=5, slots=40):
        self.node = node
        self.radius = radius
        self.normal_slots = slots - slots // 8
        self.priority_slots = slots // 8
        self.slots = {}
        self.next_slot = 0
        self.enabled = 0x7F

    def free(self, prio):
        used = sum(1 for s in self.slots.values() if s["prio"] == prio)
        limit = self.priority_slots if prio else self.normal_slots
        return limit - used

    def stalled_match(self, word0):
        key = word0 & 0x7FFF7FFF
        return any(s["stalled"] and s["word0"] & 0x7FFF7FFF == key for s in self.slots.values())

    def early_answer(self, port, word0):
        """Answer decided at word 0: None (claimed) or the reason for the NACK."""
        prio = word0 >> 15 & 1
        if not self.enabled >> port & 1:
            return "disabled"
        if self.free(prio) == 0:
            return "full"
        if self.stalled_match(word0):
            return "stalled"
        return None

    def receive(self, port, words):
        """Whole packet on one input: ('nack', reason), ('nack', 'crc') or ('ack', slot)."""
        reason = self.early_answer(port, words[0])
        if reason:
            return "nack", reason
        if not check_packet(words):
            return "nack", "crc"
        slot = self.next_slot
        self.next_slot += 1
        decision = route_decision(self.node, self.radius, words[0], words[1])
        self.slots[slot] = {"words": list(words), "prio": words[0] >> 15 & 1,
                            "word0": words[0], "decision": decision, "stalled": False}
        return "ack", slot

    def lose(self, slot):
        self.slots[slot]["stalled"] = True

    def grant(self, slot):
        self.slots[slot]["stalled"] = False

    def release(self, slot):
        del self.slots[slot]


# vector generator

def random_packet(rng, radius):
    nodes = surface_nodes(radius)
    length = rng.randint(WORDS_MIN, WORDS_MAX)
    payload = [rng.getrandbits(32) for _ in range(length - 3)]
    return build_packet(rng.choice(nodes), rng.choice(nodes), payload,
                        prio=rng.randint(0, 1), seq=rng.randint(0, 1),
                        credits=rng.randint(0, CREDITS_MAX), hops=rng.randint(0, HOPS_MAX))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Kazanlak-RTR reference vectors")
    parser.add_argument("--node", type=int, nargs=3, default=(0, 0, 0))
    parser.add_argument("--radius", type=int, default=5)
    parser.add_argument("--usable", type=lambda s: int(s, 0), default=0x7F)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    rng = random.Random(args.seed)
    node = tuple(args.node)
    for _ in range(args.count):
        words = random_packet(rng, args.radius)
        d = route_decision(node, args.radius, words[0], words[1], args.usable)
        print("packet " + " ".join("%08x" % w for w in words))
        print("route best=%02x nofar=%02x fault=%d eject=%d"
              % (d.best, d.nofar, d.fault, d.eject))
    return 0


if __name__ == "__main__":
    sys.exit(main())
