"""Reference model of one register ring node, slot by slot.

A node sees one slot per ring_clk cycle and sends one slot on. Its rules
decide, from the packet in the slot, whether the packet is taken, passed,
lowered by one hop or answered as busy, and when a waiting response is put
into a free slot.
"""

from dataclasses import dataclass, replace

RING_READ = 0
RING_WRITE = 1
RING_RESPONSE = 2
RING_RESERVED = 3
RING_OK = 0
RING_BUSY = 1
RING_BAD_ADDRESS = 2

ID_VALUE = 0x4A440100
READ_ONLY = {0x00, 0x03, 0x09, 0x0A, 0x0B, 0x0C}
WRITE_ONLY = {0x08}
LAST_REGISTER = 0x0C


@dataclass(frozen=True)
class Packet:
    hop: int
    command: int
    status: int = 0
    address: int = 0
    data: int = 0

    def encode(self):
        return (self.hop << 44) | (self.command << 42) | (self.status << 40) | (self.address << 32) | self.data

    @staticmethod
    def decode(value):
        return Packet(value >> 44 & 0xF, value >> 42 & 0x3, value >> 40 & 0x3,
                      value >> 32 & 0xFF, value & 0xFFFFFFFF)


class RingNode:
    """One node: a request in progress, a response waiting for a free slot, and the registers."""

    def __init__(self, access_cycles=3):
        self.access_cycles = access_cycles
        self.registers = {address: 0 for address in range(LAST_REGISTER + 1)}
        self.registers[0x00] = ID_VALUE
        self.request = None
        self.countdown = 0
        self.response = None
        self.rules = [
            ("pass response", self._is_passing, self._pass),
            ("lower hop count", self._is_for_later, self._lower),
            ("answer busy", self._is_busy_request, self._busy),
            ("take request", self._is_own_request, self._take),
            ("fill free slot", self._is_free, self._fill),
        ]

    def _in_progress(self):
        return self.request is not None or self.response is not None

    # guards on the arriving slot

    def _is_passing(self, packet):
        return packet is not None and packet.command in (RING_RESPONSE, RING_RESERVED)

    def _is_for_later(self, packet):
        return packet is not None and packet.command in (RING_READ, RING_WRITE) and packet.hop > 0

    def _is_own_request(self, packet):
        return (packet is not None and packet.command in (RING_READ, RING_WRITE) and packet.hop == 0
                and not self._in_progress())

    def _is_busy_request(self, packet):
        return (packet is not None and packet.command in (RING_READ, RING_WRITE) and packet.hop == 0
                and self._in_progress())

    def _is_free(self, packet):
        return packet is None

    # actions, each returning the slot sent on

    def _pass(self, packet):
        return packet

    def _lower(self, packet):
        return replace(packet, hop=packet.hop - 1)

    def _busy(self, packet):
        return Packet(0, RING_RESPONSE, RING_BUSY, packet.address, packet.data)

    def _take(self, packet):
        self.request = packet
        self.countdown = self.access_cycles
        return None

    def _fill(self, packet):
        return self._send_waiting()

    def _send_waiting(self):
        if self.response is None:
            return None
        response, self.response = self.response, None
        return response

    def _access(self):
        request = self.request
        self.request = None
        address = request.address
        if address > LAST_REGISTER or (request.command == RING_READ and address in WRITE_ONLY):
            self.response = Packet(0, RING_RESPONSE, RING_BAD_ADDRESS, address, 0)
            return
        if request.command == RING_WRITE:
            if address not in READ_ONLY:
                self.registers[address] = request.data
            self.response = Packet(0, RING_RESPONSE, RING_OK, address, request.data)
        else:
            self.response = Packet(0, RING_RESPONSE, RING_OK, address, self.registers[address])

    def step(self, packet):
        """One ring_clk cycle: the slot that arrives, and the slot sent on."""
        for name, guard, action in self.rules:
            if guard(packet):
                sent = action(packet)
                break
        else:
            raise AssertionError(f"no ring rule for {packet}")
        if self.request is not None:
            self.countdown -= 1
            if self.countdown <= 0:
                self._access()
        return sent


def run_ring(nodes, packets, cycles):
    """Send packets from the ring master into a chain of nodes and collect what returns."""
    returned = []
    queue = list(packets)
    for _ in range(cycles):
        carried = queue.pop(0) if queue else None
        for node in nodes:
            carried = node.step(carried)
        if carried is not None:
            returned.append(carried)
    return returned
