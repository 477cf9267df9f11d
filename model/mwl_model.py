"""Transaction-level reference model of vanth_mwl, written from the interface specification."""

from collections import deque
from dataclasses import dataclass

VERTICES = 1024
VERTEX_WORDS = 2 * VERTICES
PRIM_ENTRIES = 1024
QUAD_ROWS = PRIM_ENTRIES // 4
DESCRIPTORS = 64
CORES = 16
SLOTS = 4
PORTS = 8
TASK_CAPACITY = 512
EAST_ENTRIES = 3

ID_BASE = 0x4D574C00
REVISION = 2
ID_VALUE = ID_BASE | REVISION

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_CORE_ENABLE = 0x008
ADDR_SLOT_LIMIT = 0x00C
ADDR_ERROR = 0x010
ADDR_ERROR_CLEAR = 0x014
ADDR_SNAPSHOT = 0x018
ADDR_STATUS = 0x01C
ADDR_LAUNCH_COUNT = 0x020
ADDR_RETIRE_COUNT = 0x024
ADDR_WAIT_COUNT = 0x028

ERROR_TASK_FIELD = 1 << 0
ERROR_CPL_DESC = 1 << 1
ERROR_CPL_COUNT = 1 << 2
ERROR_WR_ADDR = 1 << 3

CTRL_RESET = 0x00000001
CORE_ENABLE_RESET = 0x0000FFFF
SLOT_LIMIT_RESET = 0x00000004


def task_word(argument, count, max_vertices, max_prims):
    """Pack a task word; count is the number of workgroups (1 to 4,096)."""
    return (
        (argument & 0xFFFFFFFF)
        | ((count - 1) & 0xFFF) << 32
        | (max_vertices & 0x7F) << 44
        | (max_prims & 0xFF) << 51
    )


def prim_entry(first, second, third, attributes):
    """Pack a primitive ring entry as a core writes it."""
    return (first & 0x3F) | (second & 0x3F) << 6 | (third & 0x3F) << 12 | (attributes & 0x3FFF) << 18


@dataclass(frozen=True)
class Launch:
    argument: int
    index: int
    desc: int
    core: int
    slot: int
    vertex_base: int
    prim_base: int
    max_vertices: int
    max_prims: int

    @property
    def word(self):
        return (
            self.argument
            | self.index << 32
            | self.desc << 44
            | self.core << 50
            | self.slot << 54
            | self.vertex_base << 56
            | self.prim_base << 66
            | self.max_vertices << 76
            | self.max_prims << 83
        )

    @classmethod
    def from_word(cls, word):
        return cls(
            argument=word & 0xFFFFFFFF,
            index=word >> 32 & 0xFFF,
            desc=word >> 44 & 0x3F,
            core=word >> 50 & 0xF,
            slot=word >> 54 & 0x3,
            vertex_base=word >> 56 & 0x3FF,
            prim_base=word >> 66 & 0x3FF,
            max_vertices=word >> 76 & 0x7F,
            max_prims=word >> 83 & 0xFF,
        )


@dataclass(frozen=True)
class VertexBeat:
    data: int
    position: int
    last: bool


@dataclass(frozen=True)
class PrimBeat:
    data: int
    last: bool

    @property
    def positions(self):
        return (self.data & 0x3FF, self.data >> 10 & 0x3FF, self.data >> 20 & 0x3FF)

    @property
    def attributes(self):
        return self.data >> 30 & 0x3FFF

    @property
    def core(self):
        return self.data >> 44 & 0xF


@dataclass
class Task:
    argument: int
    count: int
    max_vertices: int
    max_prims: int
    next_index: int = 0


@dataclass
class Workgroup:
    launch: Launch
    vertex_count: int = 0
    prim_count: int = 0
    done: bool = False

    @property
    def quad_rows(self):
        return quad_rows(self.launch.max_prims)


def quad_rows(max_prims):
    return (max_prims + 3) // 4


class MwlModel:
    """Block state seen at the ports, with one call for each kind of transfer.

    Control writes and snapshot requests reach the core domain at once unless
    manual_crossing is set, in which case deliver_control() and
    deliver_snapshot() stand for the end of each crossing. WAIT_COUNT counts
    cycles, so it reads 0 here. Layout revision 1 writes an out-of-range
    primitive write to quad row wr_addr[7:0], revision 2 drops it.
    """

    def __init__(self, manual_crossing=False, revision=REVISION):
        if revision not in (1, 2):
            raise ValueError(f"unknown layout revision {revision}")
        self.manual_crossing = manual_crossing
        self.revision = revision
        self._apb_registers_reset()
        self._core_domain_reset()
        self._send_control()

    # apb domain

    def _apb_registers_reset(self):
        self.ctrl = CTRL_RESET
        self.core_enable = CORE_ENABLE_RESET
        self.slot_limit = SLOT_LIMIT_RESET
        self.error_snapshot = 0
        self.status_snapshot = 0
        self.launch_count_snapshot = 0
        self.retire_count_snapshot = 0
        self.wait_count_snapshot = 0
        self.clear_pending = 0
        self.snapshot_pending = False
        self.control_pending = False

    def apb_write(self, address, value):
        """Return pslverr."""
        address &= 0xFFC
        value &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            self.ctrl = value & 0x1
        elif address == ADDR_CORE_ENABLE:
            self.core_enable = value & 0xFFFF
        elif address == ADDR_SLOT_LIMIT:
            self.slot_limit = value & 0x7
        elif address == ADDR_ERROR_CLEAR:
            self.clear_pending |= value & 0xF
        elif address == ADDR_SNAPSHOT:
            if value & 1:
                self.snapshot_pending = True
                if not self.manual_crossing:
                    self.deliver_snapshot()
            return False
        elif address in (ADDR_ID, ADDR_ERROR, ADDR_STATUS, ADDR_LAUNCH_COUNT,
                         ADDR_RETIRE_COUNT, ADDR_WAIT_COUNT):
            return False
        else:
            return True
        self._send_control()
        return False

    def apb_read(self, address):
        """Return (prdata, pslverr)."""
        address &= 0xFFC
        registers = {
            ADDR_ID: ID_BASE | self.revision,
            ADDR_CTRL: self.ctrl,
            ADDR_CORE_ENABLE: self.core_enable,
            ADDR_SLOT_LIMIT: self.slot_limit,
            ADDR_ERROR: self.error_snapshot,
            ADDR_ERROR_CLEAR: 0,
            ADDR_SNAPSHOT: int(self.snapshot_pending),
            ADDR_STATUS: self.status_snapshot,
            ADDR_LAUNCH_COUNT: self.launch_count_snapshot,
            ADDR_RETIRE_COUNT: self.retire_count_snapshot,
            ADDR_WAIT_COUNT: self.wait_count_snapshot,
        }
        if address not in registers:
            return 0, True
        return registers[address], False

    def _send_control(self):
        self.control_pending = True
        if not self.manual_crossing:
            self.deliver_control()

    def deliver_control(self):
        """The control set arrives in the core domain."""
        if not self.control_pending:
            return
        self.control_pending = False
        self.core_ctrl = self.ctrl
        self.core_core_enable = self.core_enable
        self.core_slot_limit = min(self.slot_limit, SLOTS)
        self.error &= ~self.clear_pending
        self.clear_pending = 0
        self.control_received = True

    def deliver_snapshot(self):
        """The core domain captures the snapshot registers."""
        if not self.snapshot_pending:
            return
        self.snapshot_pending = False
        self.error_snapshot = self.error
        self.status_snapshot = self.status()
        self.launch_count_snapshot = self.launch_count
        self.retire_count_snapshot = self.retire_count
        self.wait_count_snapshot = 0

    # core domain

    def _core_domain_reset(self):
        self.core_ctrl = 0
        self.core_core_enable = 0
        self.core_slot_limit = 0
        self.control_received = False
        self.tasks = deque()
        self.flight = deque()
        self.by_desc = {}
        self.vertex_head = 0
        self.vertex_used = 0
        self.prim_head = 0
        self.prim_used = 0
        self.next_desc = 0
        self.busy_slots = [[False] * SLOTS for _ in range(CORES)]
        self.pointer = 0
        self.vertex_words = [0] * VERTEX_WORDS
        self.prim_ring = [0] * PRIM_ENTRIES
        self.vertex_read = 0
        self.vertex_index = 0
        self.vertex_out = deque()
        self.prim_read = 0
        self.prim_index = 0
        self.prim_out = deque()
        self.error = 0
        self.launch_count = 0
        self.retire_count = 0

    def core_reset(self):
        self._core_domain_reset()
        self._send_control()

    def apb_reset(self):
        self._apb_registers_reset()
        self.control_received = False
        self._send_control()

    def task_ready(self):
        return self.control_received and len(self.tasks) < TASK_CAPACITY

    def push_task(self, word):
        """Offer a task word; return True when it is taken."""
        if not self.task_ready():
            return False
        max_vertices = word >> 44 & 0x7F
        max_prims = word >> 51 & 0xFF
        if not 1 <= max_vertices <= 64 or not 1 <= max_prims <= 128:
            self.error |= ERROR_TASK_FIELD
            return True
        count = (word >> 32 & 0xFFF) + 1
        self.tasks.append(Task(word & 0xFFFFFFFF, count, max_vertices, max_prims))
        return True

    def _choose_core(self):
        for step in range(CORES):
            core = (self.pointer + step) % CORES
            if not self.core_core_enable >> core & 1:
                continue
            busy = self.busy_slots[core]
            if sum(busy) >= self.core_slot_limit:
                continue
            return core, busy.index(False)
        return None

    def launch(self):
        """Return the next launch, or None while the head workgroup cannot launch."""
        if not self.tasks or not self.control_received or not self.core_ctrl & 1:
            return None
        task = self.tasks[0]
        if VERTICES - self.vertex_used < task.max_vertices:
            return None
        if QUAD_ROWS - self.prim_used < quad_rows(task.max_prims):
            return None
        if len(self.flight) >= DESCRIPTORS:
            return None
        choice = self._choose_core()
        if choice is None:
            return None
        core, slot = choice

        launch = Launch(
            argument=task.argument,
            index=task.next_index,
            desc=self.next_desc,
            core=core,
            slot=slot,
            vertex_base=self.vertex_head,
            prim_base=4 * self.prim_head,
            max_vertices=task.max_vertices,
            max_prims=task.max_prims,
        )
        workgroup = Workgroup(launch)
        self.flight.append(workgroup)
        self.by_desc[launch.desc] = workgroup
        self.busy_slots[core][slot] = True
        self.pointer = (core + 1) % CORES
        self.vertex_head = (self.vertex_head + task.max_vertices) % VERTICES
        self.vertex_used += task.max_vertices
        self.prim_head = (self.prim_head + quad_rows(task.max_prims)) % QUAD_ROWS
        self.prim_used += quad_rows(task.max_prims)
        self.next_desc = (self.next_desc + 1) % DESCRIPTORS
        self.launch_count += 1

        task.next_index += 1
        if task.next_index == task.count:
            self.tasks.popleft()
        return launch

    def write(self, port, prim, address, data):
        if prim:
            if address >> 8 & 0x7:
                self.error |= ERROR_WR_ADDR
                if self.revision >= 2:
                    return
            row = address & 0xFF
            for lane in range(4):
                self.prim_ring[4 * row + lane] = data >> (32 * lane) & 0xFFFFFFFF
        else:
            self.vertex_words[address & 0x7FF] = data & ((1 << 128) - 1)

    def complete(self, port, desc, vertex_count, prim_count):
        workgroup = self.by_desc.get(desc)
        if workgroup is None or workgroup.done or workgroup.launch.core // 2 != port:
            self.error |= ERROR_CPL_DESC
            return
        launch = workgroup.launch
        if vertex_count > launch.max_vertices or prim_count > launch.max_prims:
            self.error |= ERROR_CPL_COUNT
        if vertex_count == 0 and prim_count > 0:
            self.error |= ERROR_CPL_COUNT
        vertices = min(vertex_count, launch.max_vertices)
        prims = min(prim_count, launch.max_prims)
        # raster pairs the streams by their last flags, so a workgroup that is
        # empty on one stream sends nothing on the other either
        if vertices == 0 or prims == 0:
            vertices = prims = 0
        workgroup.vertex_count = vertices
        workgroup.prim_count = prims
        workgroup.done = True
        self.busy_slots[launch.core][launch.slot] = False
        self._advance()

    # raster streams

    def _read_vertex(self):
        if self.vertex_read >= len(self.flight) or self.vertex_read > self.prim_read + 1:
            return False
        workgroup = self.flight[self.vertex_read]
        if not workgroup.done:
            return False
        if workgroup.vertex_count == 0:
            self.vertex_read += 1
            return True
        if len(self.vertex_out) == EAST_ENTRIES:
            return False
        position = (workgroup.launch.vertex_base + self.vertex_index) % VERTICES
        data = self.vertex_words[2 * position] | self.vertex_words[2 * position + 1] << 128
        self.vertex_index += 1
        last = self.vertex_index == workgroup.vertex_count
        if last:
            self.vertex_index = 0
            self.vertex_read += 1
        self.vertex_out.append(VertexBeat(data, position, last))
        return True

    def _read_prim(self):
        if self.prim_read >= len(self.flight) or self.prim_read > self.vertex_read:
            return False
        workgroup = self.flight[self.prim_read]
        if not workgroup.done:
            return False
        if workgroup.prim_count == 0:
            self.prim_read += 1
            return True
        if len(self.prim_out) == EAST_ENTRIES:
            return False
        launch = workgroup.launch
        entry = self.prim_ring[(launch.prim_base + self.prim_index) % PRIM_ENTRIES]
        data = 0
        for corner in range(3):
            local = entry >> (6 * corner) & 0x3F
            data |= (launch.vertex_base + local) % VERTICES << (10 * corner)
        data |= (entry >> 18 & 0x3FFF) << 30
        data |= launch.core << 44
        self.prim_index += 1
        last = self.prim_index == workgroup.prim_count
        if last:
            self.prim_index = 0
            self.prim_read += 1
        self.prim_out.append(PrimBeat(data, last))
        return True

    def _advance(self):
        """Read into the east entries as far as the streams may go, and free what both have read."""
        while self._read_vertex() | self._read_prim():
            pass
        while self.flight and self.vertex_read > 0 and self.prim_read > 0:
            workgroup = self.flight.popleft()
            del self.by_desc[workgroup.launch.desc]
            self.vertex_used -= workgroup.launch.max_vertices
            self.prim_used -= workgroup.quad_rows
            self.vertex_read -= 1
            self.prim_read -= 1
            self.retire_count += 1

    def vertex_beat(self):
        """Return the vertex beat that raster takes next, or None."""
        self._advance()
        if not self.vertex_out:
            return None
        beat = self.vertex_out.popleft()
        self._advance()
        return beat

    def prim_beat(self):
        """Return the primitive beat that raster takes next, or None."""
        self._advance()
        if not self.prim_out:
            return None
        beat = self.prim_out.popleft()
        self._advance()
        return beat

    def drain(self):
        """Take every beat that can be sent now; return (vertex beats, primitive beats)."""
        vertices, prims = [], []
        while True:
            vertex = self.vertex_beat()
            prim = self.prim_beat()
            if vertex:
                vertices.append(vertex)
            if prim:
                prims.append(prim)
            if vertex is None and prim is None:
                return vertices, prims

    # status

    def in_flight(self):
        return len(self.flight)

    def idle(self):
        return not self.tasks and not self.flight and not self.vertex_out and not self.prim_out

    def status(self):
        return int(self.idle()) | int(self.control_received) << 1 | (len(self.flight) & 0x7F) << 6
