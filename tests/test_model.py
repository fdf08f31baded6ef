import collections
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

from model import rtr_model as m  # noqa: E402

RADIUS = 5
NODES = m.surface_nodes(RADIUS)


def crc32_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def bfs_distances(target):
    seen = {target: 0}
    queue = collections.deque([target])
    while queue:
        node = queue.popleft()
        for port in range(6):
            nxt = m.neighbour(node, port, RADIUS)
            if nxt not in seen:
                seen[nxt] = seen[node] + 1
                queue.append(nxt)
    return seen


@pytest.fixture(scope="module")
def distances():
    return {t: bfs_distances(t) for t in NODES}


# crc

def test_crc_check_value():
    assert m.zlib.crc32(b"123456789") == 0xCBF43926


@pytest.mark.parametrize("words, crc", [
    ([], 0x00000000),
    ([0x00000000], 0x2144DF1C),
    ([0xFFFFFFFF], 0xFFFFFFFF),
])
def test_crc_known_words(words, crc):
    assert m.crc32_words(words) == crc


def test_crc_byte_order_against_bitwise():
    rng = random.Random(5)
    for _ in range(50):
        words = [rng.getrandbits(32) for _ in range(rng.randint(1, 39))]
        data = b"".join(w.to_bytes(4, "little") for w in words)
        assert m.crc32_words(words) == crc32_bitwise(data)


# packets

def test_build_and_check():
    words = m.build_packet((1, -2, 1), (0, 0, 0), list(range(5)), prio=1, seq=1,
                           credits=3, hops=9)
    assert len(words) == 8
    assert m.check_packet(words)
    f = m.fields(words)
    assert f["dest"] == (1, -2, 1) and f["sender"] == (0, 0, 0)
    assert (f["prio"], f["seq"], f["length"], f["credits"], f["hops"]) == (1, 1, 8, 3, 9)


def test_check_rejects_bit_error_length_and_inverted_crc():
    words = m.build_packet((2, 0, -2), (0, 1, -1), [7] * 20)
    flipped = list(words)
    flipped[10] ^= 1 << 13
    assert not m.check_packet(flipped)
    assert not m.check_packet(words[:-2] + [words[-1]])
    assert not m.check_packet(words[:-1] + [words[-1] ^ 0xFFFFFFFF])
    assert not m.check_packet(m.seal(words[:-1], bad=True))


def test_length_limits():
    with pytest.raises(ValueError):
        m.build_packet((0, 0, 0), (0, 0, 0), [0] * 4)
    with pytest.raises(ValueError):
        m.build_packet((0, 0, 0), (0, 0, 0), [0] * 38)
    long = m.build_packet((0, 0, 0), (0, 0, 0), [0] * 37)
    assert len(long) == 40 and m.check_packet(long)


def test_coordinate_encoding():
    for node in NODES:
        assert m.decode_node(m.encode_node(node)) == node
    assert m.encode_coord(-1) == 0x1F and m.encode_coord(5) == 0x05


# surface

def test_wrap_vectors():
    assert m.wrap_vectors(5) == ((11, -5, -6), (6, -11, 5), (-5, -6, 11),
                                 (-11, 5, 6), (-6, 11, -5), (5, 6, -11))
    for radius in range(1, 6):
        vectors = m.wrap_vectors(radius)
        for i in range(6):
            assert m.sub(vectors[i], vectors[(i + 1) % 6]) in vectors


@pytest.mark.parametrize("radius", [1, 2, 3, 4, 5])
def test_node_count(radius):
    assert len(m.surface_nodes(radius)) == 3 * radius * radius + 3 * radius + 1


def test_every_pair_reduces_uniquely():
    for s in NODES:
        for t in NODES:
            assert len(m.reduce_candidates(m.sub(t, s), RADIUS)) == 1


def test_neighbours_are_symmetric():
    for s in NODES:
        seen = set()
        for port in range(6):
            n = m.neighbour(s, port, RADIUS)
            assert n in NODES and n != s
            assert m.neighbour(n, (port + 3) % 6, RADIUS) == s
            seen.add(n)
        assert len(seen) == 6


def test_distance_matches_wrapped_graph(distances):
    for s in NODES:
        for t in NODES:
            distance, _, _ = m.route_sets(s, t, RADIUS)
            assert distance == distances[t][s]


def test_best_and_nofar_sets(distances):
    single = 0
    for s in NODES:
        for t in NODES:
            distance, best, nofar = m.route_sets(s, t, RADIUS)
            if distance == 0:
                assert best == {m.LOCAL} and nofar == set()
                continue
            d = m.reduce(m.sub(t, s), RADIUS)
            on_axis = any(d == tuple(distance * c for c in e) for e in m.DIRECTIONS)
            assert len(best) == (1 if on_axis else 2)
            assert len(nofar) == 2
            single += on_axis
            true_best = {p for p in range(6)
                         if distances[t][m.neighbour(s, p, RADIUS)] == distance - 1}
            true_nofar = {p for p in range(6)
                          if distances[t][m.neighbour(s, p, RADIUS)] == distance}
            if distance < RADIUS:
                assert best == true_best and nofar == true_nofar
            else:
                assert best <= true_best and nofar <= true_nofar
    assert single == len(NODES) * 6 * RADIUS


@pytest.mark.parametrize("node, dest, reduced, distance, best, nofar", [
    ((0, 0, 0), (3, -1, -2), (3, -1, -2), 3, {0, 5}, {1, 4}),
    ((0, 0, 0), (5, -5, 0), (5, -5, 0), 5, {0}, {4, 5}),
    ((5, 0, -5), (-5, 0, 5), (1, -5, 4), 5, {0, 4}, {2, 5}),
    ((2, -3, 1), (-4, 1, 3), (5, -1, -4), 5, {0, 5}, {1, 4}),
])
def test_route_examples(node, dest, reduced, distance, best, nofar):
    assert m.reduce(m.sub(dest, node), RADIUS) == reduced
    assert m.route_sets(node, dest, RADIUS) == (distance, best, nofar)


@pytest.mark.parametrize("pick", ["lowest", "highest", "random"])
def test_best_paths_reach_destination(pick):
    rng = random.Random(11)
    for s in NODES:
        for t in NODES:
            distance, _, _ = m.route_sets(s, t, RADIUS)
            node = s
            for _ in range(distance):
                _, best, _ = m.route_sets(node, t, RADIUS)
                ports = sorted(best)
                port = {"lowest": ports[0], "highest": ports[-1]}.get(pick) or rng.choice(ports)
                node = m.neighbour(node, port, RADIUS)
            assert node == t


# route decision

def header(dest, prio=0, credits=2, hops=10, eject=0, suspect=0, sender=(0, 0, 0)):
    return m.make_word0(dest, sender, prio), m.make_word1(16, credits, hops, eject, suspect)


def test_eject_flag():
    w0, w1 = header((2, -1, -1), eject=1)
    assert m.route_decision((0, 0, 0), RADIUS, w0, w1) == m.ejected()


def test_arrival_with_zero_hops_is_not_an_exception():
    w0, w1 = header((1, 2, -3), hops=0)
    assert m.route_decision((1, 2, -3), RADIUS, w0, w1) == m.Decision(best=1 << m.LOCAL)


def test_hop_limit_ejects():
    w0, w1 = header((2, -1, -1), hops=0)
    assert m.route_decision((0, 0, 0), RADIUS, w0, w1) == m.ejected()


@pytest.mark.parametrize("dest", [(1, 0, 0), (6, -3, -3), (-8, 4, 4)])
def test_illegal_destination_ejects(dest):
    w0, w1 = header(dest)
    assert m.route_decision((0, 0, 0), RADIUS, w0, w1) == m.ejected()


def test_normal_routing_sets():
    w0, w1 = header((2, -1, -1))
    d = m.route_decision((0, 0, 0), RADIUS, w0, w1)
    assert d == m.Decision(best=0b100001, nofar=0b010010)


def test_priority_and_zero_credits_use_best_only():
    for w0, w1 in (header((2, -1, -1), prio=1), header((2, -1, -1), credits=0)):
        assert m.route_decision((0, 0, 0), RADIUS, w0, w1) == m.Decision(best=0b100001)


def test_unusable_best_path_removed():
    w0, w1 = header((2, -1, -1))
    d = m.route_decision((0, 0, 0), RADIUS, w0, w1, usable=0x7F & ~0b000001)
    assert d == m.Decision(best=0b100000, nofar=0b010010)


def test_fault_rule_takes_nofar_and_marks_suspect():
    w0, w1 = header((2, -1, -1), credits=0)
    d = m.route_decision((0, 0, 0), RADIUS, w0, w1, usable=0x7F & ~0b100001)
    assert d == m.Decision(nofar=0b010010, fault=True)


def test_fault_rule_ejects_suspect_or_dead_end():
    w0, w1 = header((2, -1, -1), suspect=1)
    assert m.route_decision((0, 0, 0), RADIUS, w0, w1, usable=0x7F & ~0b100001) == m.ejected()
    w0, w1 = header((2, -1, -1))
    assert m.route_decision((0, 0, 0), RADIUS, w0, w1, usable=0x7F & ~0b110011) == m.ejected()


def test_present_order():
    d = m.Decision(best=0b100001, nofar=0b010010)
    assert m.present(d, 0x7F) == (0, False)
    assert m.present(d, 0b1111110) == (5, False)
    assert m.present(d, 0b0010010) == (1, False)
    assert m.present(d, 0) == (0, True)


# header update

def test_header_update_on_best_path():
    words = m.build_packet((2, -1, -1), (0, 0, 0), [1] * 10, credits=2, hops=7, reserved=0x1234)
    d = m.Decision(best=0b100001, nofar=0b010010)
    out = m.forward(words, 5, d, seq=1)
    f = m.fields(out)
    assert (f["hops"], f["credits"], f["suspect"], f["seq"], f["reserved"]) == (6, 2, 0, 1, 0x1234)
    assert out[2:-1] == words[2:-1] and m.check_packet(out)


def test_header_update_on_nofar_and_fault():
    words = m.build_packet((2, -1, -1), (0, 0, 0), [1] * 10, credits=2, hops=7)
    f = m.fields(m.forward(words, 1, m.Decision(best=0b100001, nofar=0b010010), seq=0))
    assert (f["hops"], f["credits"], f["suspect"]) == (6, 1, 0)
    f = m.fields(m.forward(words, 4, m.Decision(nofar=0b010010, fault=True), seq=0))
    assert (f["hops"], f["credits"], f["suspect"]) == (6, 2, 1)


def test_local_output_unchanged_and_bad_copy_inverted():
    words = m.build_packet((0, 0, 0), (1, -1, 0), [3] * 6, hops=4)
    assert m.forward(words, m.LOCAL, m.Decision(best=1 << m.LOCAL), seq=1) == words
    bad = m.forward(words, 0, m.Decision(best=1), seq=0, bad=True)
    assert not m.check_packet(bad)
    assert bad[-1] ^ 0xFFFFFFFF == m.crc32_words(bad[:-1])


# node

def test_nack_when_no_slot_of_the_class():
    node = m.Node((0, 0, 0), slots=8)
    for i in range(7):
        words = m.build_packet((1, -1, 0), (0, 1, -1), [i] * 5)
        assert node.receive(0, words)[0] == "ack"
    assert node.receive(1, m.build_packet((1, -1, 0), (2, 0, -2), [9] * 5)) == ("nack", "full")
    priority = m.build_packet((1, -1, 0), (2, 0, -2), [9] * 5, prio=1)
    assert node.receive(1, priority)[0] == "ack"
    assert node.receive(2, priority) == ("nack", "full")


def test_nack_only_after_stalled():
    node = m.Node((0, 0, 0))
    first = m.build_packet((1, -1, 0), (0, 1, -1), [1] * 5)
    second = m.build_packet((1, -1, 0), (0, 1, -1), [2] * 5, seq=1, prio=1)
    _, slot = node.receive(0, first)
    assert node.receive(1, second)[0] == "ack"
    node.lose(slot)
    assert node.receive(2, second) == ("nack", "stalled")
    other = m.build_packet((1, -1, 0), (0, 2, -2), [2] * 5)
    assert node.receive(2, other)[0] == "ack"
    node.grant(slot)
    assert node.receive(3, second)[0] == "ack"


def test_late_nack_on_crc_error_and_disabled_input():
    node = m.Node((0, 0, 0))
    words = m.build_packet((1, -1, 0), (0, 1, -1), [1] * 5)
    assert node.receive(0, words[:-1] + [words[-1] ^ 4]) == ("nack", "crc")
    node.enabled &= ~(1 << 3)
    assert node.receive(3, words) == ("nack", "disabled")


def test_generator_runs(capsys):
    assert m.main(["--count", "2"]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert len(lines) == 4 and lines[0].startswith("packet ")
