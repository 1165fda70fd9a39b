"""Register ring packets and the register map of Kiviuq-AMC, as the interface document gives them."""

from dataclasses import dataclass

RING_NODE = 1
PACKET_BYTES = 7
BLOCK_ID = 0x4B414D43

MEM_TREE = 0
MEM_POWER = 1
MEM_ENVELOPE = 2
MEM_AMPLITUDE = 3
MEM_PHASE = 4

FEATURE_NAMES = [
    "TOTAL_POWER", "CENTRE", "BANDWIDTH", "WIDTH_3DB", "ROLLOFF", "RATE_BIN", "LINE_STRENGTH",
    "RING_RATIO_1", "RING_RATIO_2", "RING_RATIO_3", "HARM_2", "HARM_4", "HARM_8", "AMP_SPREAD",
]

STATUS_BITS = {
    "BUSY": 0,
    "DONE": 1,
    "ABORTED": 2,
    "CORE_IN_RESET": 3,
    "START_REFUSED": 4,
    "DISCARDED": 5,
    "WIN_ERROR": 6,
}

WIN_STATUS_BITS = {"BUSY": 0, "DONE": 1, "ERROR": 2}


@dataclass(frozen=True)
class Register:
    name: str
    address: int
    access: str
    reset: int
    mask: int


def _registers():
    table = [
        Register("ID", 0x0000, "RO", BLOCK_ID, 0xFFFFFFFF),
        Register("CONTROL", 0x0001, "RW", 0x0, 0x2),
        Register("STATUS", 0x0002, "RO", 0x0, 0x7F),
        Register("ENV_SHIFT", 0x0003, "RW", 32, 0x3F),
        Register("AMP_SCALE", 0x0004, "RW", 0x400, 0xFFF),
        Register("PHASE_STEP", 0x0005, "RW", 0x0, 0xFFFF),
        Register("FIT_CONFIG", 0x0006, "RW", 0x48, 0x7F),
        Register("LINE_GUARD", 0x0007, "RW", 2, 0xFF),
        Register("CLASS", 0x0010, "RO", 0x0, 0xFFFF),
        Register("CYCLES", 0x0011, "RO", 0x0, 0xFFFFFFFF),
    ]
    for index, name in enumerate(FEATURE_NAMES):
        table.append(Register("FEATURE%d" % index, 0x0012 + index, "RO", 0x0, 0xFFFFFFFF))
    table += [
        Register("RING_RADII", 0x0020, "RO", 0x0, 0xFFFFFFFF),
        Register("FLAGS", 0x0021, "RO", 0x0, 0xF),
        Register("WIN_ADDR", 0x0030, "RW", 0x0, 0x7FF),
        Register("WIN_DATA_HI", 0x0031, "RW", 0x0, 0xFFFFFFFF),
        Register("WIN_DATA_LO", 0x0032, "RW", 0x0, 0xFFFFFFFF),
        Register("WIN_CMD", 0x0033, "WO", 0x0, 0x0),
        Register("WIN_STATUS", 0x0034, "RO", 0x0, 0x7),
    ]
    return table


REGISTERS = _registers()
BY_NAME = {register.name: register for register in REGISTERS}
BY_ADDRESS = {register.address: register for register in REGISTERS}



def command_byte(write, node=RING_NODE):
    return (0x80 if write else 0x00) | (node & 0xF)


def encode(write, address, data=0, node=RING_NODE):
    """Seven packet bytes, most significant first."""
    return [
        command_byte(write, node),
        (address >> 8) & 0xFF,
        address & 0xFF,
        (data >> 24) & 0xFF,
        (data >> 16) & 0xFF,
        (data >> 8) & 0xFF,
        data & 0xFF,
    ]


def decode(packet):
    """(write, node, address, data) of seven bytes as they leave the node."""
    if len(packet) != PACKET_BYTES:
        raise ValueError("a packet is %d bytes, not %d" % (PACKET_BYTES, len(packet)))
    write = bool(packet[0] & 0x80)
    node = packet[0] & 0xF
    address = (packet[1] << 8) | packet[2]
    data = (packet[3] << 24) | (packet[4] << 16) | (packet[5] << 8) | packet[6]
    return write, node, address, data


class RegisterFile:
    """The ring-side registers seen by software, without the core behind them."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {register.address: register.reset for register in REGISTERS}

    def read(self, address):
        register = BY_ADDRESS.get(address)
        if register is None or register.access == "WO":
            return 0
        return self.values[address] & register.mask

    def write(self, address, data):
        register = BY_ADDRESS.get(address)
        if register is None or register.access != "RW":
            return
        self.values[address] = data & register.mask

    def access(self, packet):
        """The packet as it leaves the node, applying a write that hits."""
        write, node, address, data = decode(packet)
        hit = node == RING_NODE and (packet[0] & 0x70) == 0
        if not hit:
            return list(packet)
        if write:
            self.write(address, data)
            return list(packet)
        return encode(False, address, self.read(address), node)


def fit_config_counts(value):
    """Ring-fit iterations and rings as the core uses them."""
    iterations = min(max(value & 0xF, 1), 8)
    rings = min(max((value >> 4) & 0x7, 1), 4)
    return iterations, rings
