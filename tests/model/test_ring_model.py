from ring_model import (
    ID_VALUE, RING_BAD_ADDRESS, RING_BUSY, RING_OK, RING_READ, RING_RESPONSE, RING_WRITE,
    Packet, RingNode, run_ring,
)


class ResponseTaker(RingNode):
    """Takes every packet whose hop count is zero, responses included."""

    def _is_passing(self, packet):
        return packet is not None and packet.command == 3

    def _is_own_request(self, packet):
        return packet is not None and packet.hop == 0 and packet.command != 3 and not self._in_progress()

    def _is_busy_request(self, packet):
        return packet is not None and packet.hop == 0 and packet.command != 3 and self._in_progress()


def responses(returned):
    return [p for p in returned if p.command == RING_RESPONSE]


def test_packet_fields():
    packet = Packet(3, RING_WRITE, 0, 0x01, 0xDEADBEEF)
    assert packet.encode() == (3 << 44) | (1 << 42) | (0x01 << 32) | 0xDEADBEEF
    assert Packet.decode(packet.encode()) == packet


def test_request_for_later_node_loses_one_hop():
    node = RingNode()
    assert node.step(Packet(1, RING_READ, address=0)) == Packet(0, RING_READ, address=0)


def test_response_passes_unchanged_whatever_its_hop_count():
    node = RingNode()
    for hop in (0, 5):
        packet = Packet(hop, RING_RESPONSE, RING_OK, 0x03, 7)
        assert node.step(packet) == packet


def test_own_read_is_answered_in_a_free_slot():
    returned = responses(run_ring([RingNode()], [Packet(0, RING_READ, address=0x00)], 10))
    assert returned == [Packet(0, RING_RESPONSE, RING_OK, 0x00, ID_VALUE)]


def test_write_then_read_and_unknown_address():
    packets = [Packet(0, RING_WRITE, address=0x01, data=0x1234)] + [None] * 5
    packets += [Packet(0, RING_READ, address=0x01)] + [None] * 5 + [Packet(0, RING_READ, address=0x40)]
    returned = responses(run_ring([RingNode()], packets, 30))
    assert returned == [Packet(0, RING_RESPONSE, RING_OK, 0x01, 0x1234),
                        Packet(0, RING_RESPONSE, RING_OK, 0x01, 0x1234),
                        Packet(0, RING_RESPONSE, RING_BAD_ADDRESS, 0x40, 0)]


def test_request_while_busy_is_answered_busy_in_its_own_slot():
    node = RingNode(access_cycles=4)
    assert node.step(Packet(0, RING_READ, address=0x00)) is None
    assert node.step(Packet(0, RING_READ, address=0x03)) == Packet(0, RING_RESPONSE, RING_BUSY, 0x03, 0)


def chain_case(nodes):
    packets = [Packet(0, RING_READ, address=0x00), Packet(1, RING_WRITE, address=0x01, data=5)]
    return responses(run_ring(nodes, packets, 20))


def test_case_5_second_node_passes_the_first_nodes_response():
    returned = chain_case([RingNode(), RingNode()])
    assert Packet(0, RING_RESPONSE, RING_OK, 0x00, ID_VALUE) in returned
    assert Packet(0, RING_RESPONSE, RING_OK, 0x01, 5) in returned
    assert len(returned) == 2


def test_case_5_node_taking_responses_loses_them():
    returned = chain_case([RingNode(), ResponseTaker()])
    assert Packet(0, RING_RESPONSE, RING_OK, 0x00, ID_VALUE) not in returned
