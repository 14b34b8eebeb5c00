"""Configuration ring node: packets, registers and the ring-domain side of the node."""

from dataclasses import dataclass, field

NODE_ADDRESS = 0xCA
PACKET_BYTES = 8
LATENCY = 2

READ = 0x01
WRITE = 0x02

DONE = 0x80
UNKNOWN_COMMAND = 0x81
NO_REGISTER = 0x82
READ_ONLY = 0x83
CORE_NOT_READY = 0x84
BUSY = 0x85

ID = 0x43414C31
OUTSIDE = 8

# Reset values of registers 0x01 to 0x13
CONFIG_RESET = [
    0x3F800000, 0x00000000, 0x00000000, 0x00000000,
    0x3F800000, 0x40533333, 0x3F800000, 0x2B8CBCCC,
    0x2B8CBCCC, 0x2EDBE6FF, 0x2B8CBCCC, 0x1AF1C901,
    0x38D1B717, 0x3A83126F, 0x49742400, 0x3089705F,
    0x1E3CE508, 0x00001000, 0x00000001,
]

CONFIG_NAMES = [
    "init_gain", "init_phase", "init_delay", "init_drift",
    "init_var_gain", "init_var_phase", "init_var_delay", "init_var_drift",
    "q_gain", "q_phase", "q_delay", "q_drift",
    "r_prompt", "r_delay", "power_floor", "innov_min",
    "var_floor", "apply_offset", "control",
]

CONFIG_MASK = [0xFFFFFFFF] * 18 + [0x00000003]

REJECTED = 0x1B


def read_packet(register, node=NODE_ADDRESS):
    """Return the eight bytes of a read request."""
    return [node, READ, register, 0, 0, 0, 0, 0]


def write_packet(register, value, node=NODE_ADDRESS):
    """Return the eight bytes of a write request."""
    return [node, WRITE, register] + list(value.to_bytes(4, "big")) + [0]


def packet_value(packet):
    """Return the data word of a packet."""
    return int.from_bytes(bytes(packet[3:7]), "big")


def pack_cfg(config):
    """Return the core copy as one integer, register n in bits 32n - 1 to 32n - 32."""
    vector = 0
    for index, value in enumerate(config):
        vector |= (value & CONFIG_MASK[index]) << (32 * index)
    return vector


def register_kind(register):
    """Return 'id', 'config', 'status', 'chain', 'rb_status', 'word' or None."""
    if register == 0x00:
        return "id"
    if 0x01 <= register <= 0x13:
        return "config"
    if 0x14 <= register <= 0x17 or register == REJECTED:
        return "status"
    if register == 0x18:
        return "chain"
    if register == 0x19:
        return "rb_status"
    if 0x20 <= register <= 0x2F:
        return "word"
    return None


def status_data(dropped, visits, chain_valid, rejected=0):
    """Pack the core status as the node's copy holds it."""
    return ((dropped & 0xFFFF) | ((visits & 0xFFFFFFFF) << 16) | ((chain_valid & (2**64 - 1)) << 48)
            | ((rejected & 0xFFFFFFFF) << 112))


def status_field(status, register):
    """Return the value of status register 0x14 to 0x17 or 0x1B in a packed status."""
    if register == 0x14:
        return status & 0xFFFF
    if register == REJECTED:
        return (status >> 112) & 0xFFFFFFFF
    return (status >> (16 + 32 * (register - 0x15))) & 0xFFFFFFFF


@dataclass
class CoreView:
    """What the ring domain sees of the core in one ring cycle.

    The flags are the outputs of the node's synchronizers, and the data are the held words
    that they qualify. A test takes them from the design, or from its own core model.
    """

    core_up: bool = True
    cfg_done: bool = False
    status_done: bool = False
    status_ok: bool = True
    status_copy_valid: bool = True
    status: int = 0
    rb_done: bool = False
    rb_ok: bool = True
    rb_valid: bool = False
    rb_data: int = 0


@dataclass
class RingNode:
    """The ring domain of ring_node, cycle by cycle, as the RTL builds it."""

    address: int = NODE_ADDRESS
    in_data: int = 0
    port_valid: bool = False
    in_valid: bool = False
    position: int = OUTSIDE
    addressed: bool = False
    is_read: bool = False
    is_write: bool = False
    write_address: int = 0
    read_status: int = 0
    word: int = 0
    out_valid: bool = False
    out_data: int = 0
    config: list = field(default_factory=lambda: list(CONFIG_RESET))
    dirty: bool = True
    cfg_req: bool = False
    status_req: bool = False
    status_fresh: bool = False
    status_loaded: bool = False
    status_good: bool = False
    status_core_valid: bool = False
    status_copy: int = 0
    rb_req: bool = False
    rb_chain: int = 0
    rb_answered: bool = False
    rb_answer_ok: bool = False
    rb_answer_valid: bool = False
    rb_ready: bool = False
    rb_chain_valid: bool = False
    words_loaded: bool = False
    words: list = field(default_factory=lambda: [0] * 16)

    # Register file

    def status_readable(self, core):
        return core.core_up and self.status_loaded and self.status_good

    def rb_idle(self, core):
        return not self.rb_req and not core.rb_done and not self.rb_answered

    def read_value(self, register):
        kind = register_kind(register)
        if kind == "id":
            return ID
        if kind == "config":
            return self.config[register - 1]
        if kind == "status":
            return status_field(self.status_copy, register)
        if kind == "chain":
            return self.rb_chain
        if kind == "rb_status":
            pending = self.rb_req or self.rb_answered
            return int(self.rb_ready) | (int(self.rb_chain_valid) << 1) | (int(pending) << 2)
        if kind == "word" and self.words_loaded:
            return self.words[register - 0x20]
        return 0

    def read_code(self, register, core):
        kind = register_kind(register)
        if kind is None:
            return NO_REGISTER & 7
        if kind == "status" and not self.status_readable(core):
            return CORE_NOT_READY & 7
        return 0

    def write_code(self, register, core):
        kind = register_kind(register)
        if kind is None:
            return NO_REGISTER & 7
        if kind not in ("config", "chain"):
            return READ_ONLY & 7
        if kind == "chain" and not core.core_up:
            return CORE_NOT_READY & 7
        if kind == "chain" and not self.rb_idle(core):
            return BUSY & 7
        return 0

    # One rising edge of clk_ring

    def step(self, rst, ring_in_valid, ring_in_data, core=None):
        """Advance one clk_ring edge and return (ring_out_valid, ring_out_data)."""
        core = core or CoreView()
        node_match = self.in_data == self.address
        data_byte = self.in_valid and self.addressed and 3 <= self.position <= 6
        status_byte = self.in_valid and self.addressed and self.position == 7
        read_code = self.read_code(self.in_data, core)
        write_code = self.write_code(self.write_address, core)
        write_accept = status_byte and self.is_write and write_code == 0
        if self.is_read:
            status_code = self.read_status
        elif self.is_write:
            status_code = write_code
        else:
            status_code = UNKNOWN_COMMAND & 7
        if self.in_valid and self.position == 0:
            packet_active = node_match
        else:
            packet_active = self.in_valid and self.addressed and self.position <= 7

        nxt = dict()

        # Frame
        if rst:
            nxt["out_valid"] = False
            nxt["out_data"] = 0
        else:
            nxt["out_valid"] = self.in_valid
            if not self.in_valid:
                nxt["out_data"] = 0
            elif status_byte:
                nxt["out_data"] = 0x80 | status_code
            elif data_byte and self.is_read:
                nxt["out_data"] = self.word >> 24
            else:
                nxt["out_data"] = self.in_data
        if self.in_valid:
            if self.position == 2:
                nxt["word"] = self.read_value(self.in_data) if read_code == 0 else 0
            else:
                nxt["word"] = ((self.word << 8) | self.in_data) & 0xFFFFFFFF
        if self.in_valid and self.position == 1:
            nxt["is_read"] = self.in_data == READ
            nxt["is_write"] = self.in_data == WRITE
        if self.in_valid and self.position == 2:
            nxt["write_address"] = self.in_data
            nxt["read_status"] = read_code
        if rst:
            nxt["addressed"] = False
        elif self.in_valid and self.position == 0:
            nxt["addressed"] = node_match
        if rst:
            nxt["in_valid"] = False
            nxt["position"] = OUTSIDE
        else:
            nxt["in_valid"] = bool(ring_in_valid)
            if not self.port_valid:
                nxt["position"] = 0
            elif self.position != OUTSIDE:
                nxt["position"] = self.position + 1
        nxt["in_data"] = ring_in_data & 0xFF
        nxt["port_valid"] = bool(ring_in_valid)

        # Configuration registers and their transfer to the core
        config = list(self.config)
        if rst:
            config = list(CONFIG_RESET)
        elif write_accept and 0x01 <= self.write_address <= 0x13:
            index = self.write_address - 1
            config[index] = self.word & CONFIG_MASK[index]
        nxt["config"] = config
        if rst:
            nxt["cfg_req"] = False
            nxt["dirty"] = True
        else:
            dirty = self.dirty
            if not self.cfg_req and not core.cfg_done and self.dirty and core.core_up and not packet_active:
                nxt["cfg_req"] = True
                dirty = False
            elif self.cfg_req and core.cfg_done:
                nxt["cfg_req"] = False
            if write_accept and 0x01 <= self.write_address <= 0x13:
                dirty = True
            if self.status_fresh and (not self.status_good or not self.status_core_valid):
                dirty = True
            nxt["dirty"] = dirty

        # Status refresh
        status_enable = self.status_req and core.status_done
        if rst:
            nxt["status_req"] = False
            nxt["status_fresh"] = False
            nxt["status_loaded"] = False
        else:
            nxt["status_fresh"] = status_enable
            if not self.status_req and not core.status_done:
                nxt["status_req"] = True
            elif status_enable:
                nxt["status_req"] = False
                nxt["status_loaded"] = True
        if status_enable:
            nxt["status_good"] = core.status_ok
            nxt["status_core_valid"] = core.status_copy_valid
            nxt["status_copy"] = core.status

        # Readback
        answer = self.rb_req and core.rb_done
        if rst:
            nxt.update(rb_req=False, rb_chain=0, rb_answered=False, rb_ready=False,
                       rb_chain_valid=False, words_loaded=False)
        else:
            nxt["rb_answered"] = answer
            if write_accept and self.write_address == 0x18:
                nxt.update(rb_req=True, rb_chain=self.word & 0x3F, rb_ready=False, rb_chain_valid=False)
            elif answer:
                nxt["rb_req"] = False
            if self.rb_answered and self.rb_answer_ok:
                nxt.update(rb_ready=True, rb_chain_valid=self.rb_answer_valid, words_loaded=True)
        if answer:
            nxt["rb_answer_ok"] = core.rb_ok
            nxt["rb_answer_valid"] = core.rb_valid
        if self.rb_answered and self.rb_answer_ok:
            nxt["words"] = [(core.rb_data >> (32 * k)) & 0xFFFFFFFF for k in range(16)]

        for name, value in nxt.items():
            setattr(self, name, value)
        return self.out_valid, self.out_data

    def cfg_vector(self):
        """Return the configuration as the core copy holds it once the transfer is done."""
        return pack_cfg(self.config)


@dataclass
class Reply:
    """One packet as it left the node."""

    packet: list
    status: int | None
    value: int


def split_runs(samples):
    """Group (valid, data) samples of ring_out into runs of bytes."""
    runs = []
    current = []
    for valid, data in samples:
        if valid:
            current.append(data)
        elif current:
            runs.append(current)
            current = []
    if current:
        runs.append(current)
    return runs


def decode_reply(run):
    """Return the status and data word of a reply run."""
    status = run[7] if len(run) >= PACKET_BYTES else None
    value = packet_value(run) if len(run) >= 7 else 0
    return Reply(packet=list(run), status=status, value=value)


class Registers:
    """Packet-level view of the node for a testbench that cannot see the crossings.

    It answers a whole packet at once and takes the core as settled: the core is up or
    not, the status copy is fresh and a readback has either completed or not.
    """

    def __init__(self, address=NODE_ADDRESS):
        self.address = address
        self.reset()

    def reset(self):
        self.config = list(CONFIG_RESET)
        self.rb_chain = 0
        self.rb_ready = False
        self.rb_valid = False
        self.rb_pending = False
        self.words = [0] * 16

    def complete_readback(self, record, valid):
        """Record the filter's answer to the pending readback."""
        if self.rb_pending:
            self.words = [(record >> (32 * k)) & 0xFFFFFFFF for k in range(16)]
            self.rb_ready = True
            self.rb_valid = bool(valid)
            self.rb_pending = False

    def abort_readback(self):
        """Record a core reset that cut the pending readback off."""
        self.rb_pending = False

    def answer(self, packet, core_up=True, status=0):
        """Return the reply to an eight-byte request."""
        reply = list(packet)
        if packet[0] != self.address:
            return reply
        command, register = packet[1], packet[2]
        kind = register_kind(register)
        if command == READ:
            code = 0
            if kind is None:
                code = NO_REGISTER
            elif kind == "status" and not core_up:
                code = CORE_NOT_READY
            value = 0
            if code == 0:
                value = self._read(register, status)
            reply[3:7] = list(value.to_bytes(4, "big"))
            reply[7] = code or DONE
        elif command == WRITE:
            reply[7] = self._write(register, packet_value(packet), core_up) or DONE
        else:
            reply[7] = UNKNOWN_COMMAND
        return reply

    def _read(self, register, status):
        kind = register_kind(register)
        if kind == "id":
            return ID
        if kind == "config":
            return self.config[register - 1]
        if kind == "status":
            return status_field(status, register)
        if kind == "chain":
            return self.rb_chain
        if kind == "rb_status":
            return int(self.rb_ready) | (int(self.rb_valid) << 1) | (int(self.rb_pending) << 2)
        return self.words[register - 0x20]

    def _write(self, register, value, core_up):
        kind = register_kind(register)
        if kind is None:
            return NO_REGISTER
        if kind == "config":
            self.config[register - 1] = value & CONFIG_MASK[register - 1]
            return 0
        if kind != "chain":
            return READ_ONLY
        if not core_up:
            return CORE_NOT_READY
        if self.rb_pending:
            return BUSY
        self.rb_chain = value & 0x3F
        self.rb_ready = False
        self.rb_valid = False
        self.rb_pending = True
        return 0

    def cfg_vector(self):
        return pack_cfg(self.config)
