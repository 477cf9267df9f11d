import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import mwl_model as mwl  # noqa: E402


def vertex_value(launch, local, half):
    return launch.desc << 20 | launch.index << 8 | local << 1 | half


def finish(model, launch, vertex_count, prim_count, entry=None):
    """Write the workgroup's output the way a core does and complete it."""
    port = launch.core // 2
    for local in range(vertex_count):
        position = (launch.vertex_base + local) % mwl.VERTICES
        for half in range(2):
            model.write(port, False, 2 * position + half, vertex_value(launch, local, half))
    for row in range((prim_count + 3) // 4):
        data = 0
        for lane in range(4):
            number = 4 * row + lane
            value = entry(number) if entry else mwl.prim_entry(number % 3, (number + 1) % 3, (number + 2) % 3, number)
            data |= value << (32 * lane)
        quad_row = (launch.prim_base // 4 + row) % mwl.QUAD_ROWS
        model.write(port, True, quad_row, data)
    model.complete(port, launch.desc, vertex_count, prim_count)


def launch_all(model):
    launches = []
    while (launch := model.launch()) is not None:
        launches.append(launch)
    return launches


def error_flags(model):
    model.apb_write(mwl.ADDR_SNAPSHOT, 1)
    return model.apb_read(mwl.ADDR_ERROR)[0]


def test_comes_out_of_reset_enabled():
    model = mwl.MwlModel()
    assert model.apb_read(mwl.ADDR_ID) == (mwl.ID_VALUE, False)
    assert model.apb_read(mwl.ADDR_CTRL) == (1, False)
    assert model.apb_read(mwl.ADDR_CORE_ENABLE) == (0xFFFF, False)
    assert model.apb_read(mwl.ADDR_SLOT_LIMIT) == (4, False)
    assert model.task_ready()
    assert model.push_task(mwl.task_word(0x1234, 1, 8, 8))
    assert model.launch() is not None


def test_launch_word_fields():
    model = mwl.MwlModel()
    model.push_task(mwl.task_word(0xCAFEF00D, 3, 10, 9))
    launches = launch_all(model)
    assert [launch.index for launch in launches] == [0, 1, 2]
    assert [launch.desc for launch in launches] == [0, 1, 2]
    assert [launch.core for launch in launches] == [0, 1, 2]
    assert [launch.vertex_base for launch in launches] == [0, 10, 20]
    assert [launch.prim_base for launch in launches] == [0, 12, 24]
    word = launches[1].word
    assert word & 0xFFFFFFFF == 0xCAFEF00D
    assert word >> 32 & 0xFFF == 1
    assert word >> 76 & 0x7F == 10
    assert word >> 83 & 0xFF == 9
    assert word >> 91 == 0
    assert mwl.Launch.from_word(word) == launches[1]


def test_tasks_launch_in_order_without_gap():
    model = mwl.MwlModel()
    model.push_task(mwl.task_word(1, 2, 4, 4))
    model.push_task(mwl.task_word(2, 3, 4, 4))
    launches = launch_all(model)
    assert [(launch.argument, launch.index) for launch in launches] == [(1, 0), (1, 1), (2, 0), (2, 1), (2, 2)]


def test_vertex_ring_wraps():
    model = mwl.MwlModel()
    model.push_task(mwl.task_word(0, 21, 48, 4))
    first = launch_all(model)
    assert len(first) == 21
    assert first[-1].vertex_base == 20 * 48
    for launch in first:
        finish(model, launch, 48, 4)
    vertices, _ = model.drain()
    assert len(vertices) == 21 * 48

    model.push_task(mwl.task_word(0, 1, 48, 4))
    wrapped = model.launch()
    assert wrapped.vertex_base == 1008
    finish(model, wrapped, 40, 4)
    vertices, _ = model.drain()
    positions = [beat.position for beat in vertices]
    assert positions == [(1008 + local) % 1024 for local in range(40)]
    assert positions[16] == 0
    for local, beat in enumerate(vertices):
        assert beat.data == vertex_value(wrapped, local, 0) | vertex_value(wrapped, local, 1) << 128
    assert [beat.last for beat in vertices] == [False] * 39 + [True]


def test_primitive_ring_wraps():
    model = mwl.MwlModel()
    model.push_task(mwl.task_word(0, 9, 1, 120))
    launches = launch_all(model)
    assert len(launches) == 8
    for launch in launches:
        finish(model, launch, 1, 120)
    model.drain()
    wrapped = model.launch()
    assert wrapped.prim_base == (8 * 30 * 4) % mwl.PRIM_ENTRIES
    finish(model, wrapped, 1, 120)
    _, prims = model.drain()
    assert len(prims) == 120
    assert prims[-1].last and not any(beat.last for beat in prims[:-1])


def test_capacity_sixteen_workgroups_of_64_vertices():
    model = mwl.MwlModel()
    model.push_task(mwl.task_word(0, 17, 64, 64))
    launches = launch_all(model)
    assert len(launches) == 16
    assert sum(launch.max_vertices for launch in launches) * 32 == 32768
    assert model.launch() is None

    for launch in launches:
        finish(model, launch, 64, 64)
    assert model.launch() is None
    for _ in range(64):
        assert model.vertex_beat() is not None
    for _ in range(60):
        assert model.prim_beat() is not None
    assert model.launch() is None

    # space is freed once the last beats are read into the three east entries
    assert model.prim_beat() is not None
    late = model.launch()
    assert late is not None
    assert late.vertex_base == 0 and late.prim_base == 0 and late.desc == 16


def test_drain_of_a_full_workgroup():
    model = mwl.MwlModel()
    model.push_task(mwl.task_word(0, 2, 64, 126))
    first, second = launch_all(model)
    finish(model, first, 64, 126)
    finish(model, second, 64, 126)
    vertices, prims = model.drain()
    assert len(vertices) == 128 and len(prims) == 252
    assert [beat.last for beat in vertices].count(True) == 2
    assert [index for index, beat in enumerate(prims) if beat.last] == [125, 251]


def test_rebase_to_ring_positions():
    model = mwl.MwlModel()
    model.push_task(mwl.task_word(0, 16, 63, 4))
    for launch in launch_all(model):
        finish(model, launch, 0, 0)
    model.drain()
    model.push_task(mwl.task_word(0, 1, 63, 4))
    target = model.launch()
    assert target.vertex_base == 1008

    def entry(number):
        return mwl.prim_entry(0, 63, 14 + number, 0x2AAA + number)

    finish(model, target, 3, 4, entry)
    _, prims = model.drain()
    assert [beat.positions for beat in prims] == [
        (1008, 47, 1022), (1008, 47, 1023), (1008, 47, 0), (1008, 47, 1)]
    assert [beat.attributes for beat in prims] == [0x2AAA, 0x2AAB, 0x2AAC, 0x2AAD]
    assert all(beat.core == target.core for beat in prims)


def test_workgroups_retire_in_launch_order():
    model = mwl.MwlModel()
    model.push_task(mwl.task_word(0, 3, 2, 2))
    first, second, third = launch_all(model)
    finish(model, third, 2, 2)
    finish(model, second, 1, 1)
    assert model.vertex_beat() is None and model.prim_beat() is None
    finish(model, first, 1, 2)
    vertices, prims = model.drain()
    assert [beat.position for beat in vertices] == [0, 2, 4, 5]
    assert [beat.last for beat in vertices] == [True, True, False, True]
    assert [beat.positions[0] for beat in prims] == [0, 1, 2, 4, 5]
    assert [beat.last for beat in prims] == [False, True, True, False, True]
    assert model.in_flight() == 0 and model.idle()


def test_vertex_stream_stays_one_workgroup_ahead():
    model = mwl.MwlModel()
    model.push_task(mwl.task_word(0, 4, 2, 2))
    launches = launch_all(model)
    for launch in launches:
        finish(model, launch, 2, 2)
    vertices = []
    while (beat := model.vertex_beat()) is not None:
        vertices.append(beat)
    assert [beat.position for beat in vertices] == [0, 1, 2, 3, 4, 5]
    assert model.prim_beat() is not None
    assert model.vertex_beat().position == 6


def test_primitive_stream_never_leads():
    model = mwl.MwlModel()
    model.push_task(mwl.task_word(0, 3, 2, 2))
    launches = launch_all(model)
    for launch in launches:
        finish(model, launch, 2, 2)
    prims = []
    while (beat := model.prim_beat()) is not None:
        prims.append(beat)
    assert [beat.positions[0] for beat in prims] == [0, 1, 2, 3]
    assert model.vertex_beat() is not None
    assert model.vertex_beat() is not None
    assert model.prim_beat() is not None


def test_empty_workgroups_send_nothing():
    model = mwl.MwlModel()
    model.push_task(mwl.task_word(0, 2, 8, 8))
    first, second = launch_all(model)
    finish(model, first, 0, 0)
    finish(model, second, 1, 0)
    vertices, prims = model.drain()
    assert vertices == [] and prims == []
    assert model.idle()
    assert error_flags(model) == 0


def test_zero_count_on_one_stream_keeps_the_streams_paired():
    model = mwl.MwlModel()
    model.push_task(mwl.task_word(0, 5, 8, 8))
    no_prims, no_vertices, at_maximum, both_empty, full = launch_all(model)
    finish(model, no_prims, 3, 0)
    assert error_flags(model) == 0
    finish(model, no_vertices, 0, 5)
    assert error_flags(model) == mwl.ERROR_CPL_COUNT
    model.apb_write(mwl.ADDR_ERROR_CLEAR, mwl.ERROR_CPL_COUNT)
    finish(model, at_maximum, 8, 0)
    finish(model, both_empty, 0, 0)
    finish(model, full, 2, 3)
    vertices, prims = model.drain()
    assert [beat.position for beat in vertices] == [32, 33]
    assert [beat.last for beat in vertices] == [False, True]
    assert [beat.positions[0] for beat in prims] == [32, 33, 34]
    assert [beat.last for beat in prims] == [False, False, True]
    assert model.idle()
    model.apb_write(mwl.ADDR_SNAPSHOT, 1)
    assert model.apb_read(mwl.ADDR_RETIRE_COUNT) == (5, False)
    assert model.apb_read(mwl.ADDR_ERROR) == (0, False)


def test_count_above_maximum_with_no_primitives():
    model = mwl.MwlModel()
    model.push_task(mwl.task_word(0, 2, 8, 8))
    first, second = launch_all(model)
    finish(model, first, 8, 0)
    model.complete(second.core // 2, second.desc, 9, 0)
    assert error_flags(model) == mwl.ERROR_CPL_COUNT
    assert model.drain() == ([], [])
    assert model.idle()


def test_core_round_robin_skips_disabled_cores():
    model = mwl.MwlModel()
    model.apb_write(mwl.ADDR_CORE_ENABLE, 0b1000_0000_0010_0100)
    model.apb_write(mwl.ADDR_SLOT_LIMIT, 2)
    model.push_task(mwl.task_word(0, 8, 1, 1))
    launches = launch_all(model)
    assert [(launch.core, launch.slot) for launch in launches] == [
        (2, 0), (5, 0), (15, 0), (2, 1), (5, 1), (15, 1)]
    assert model.launch() is None

    finish(model, launches[4], 0, 0)
    again = model.launch()
    assert (again.core, again.slot) == (5, 1)


def test_slot_freed_at_completion_and_lowest_slot_first():
    model = mwl.MwlModel()
    model.apb_write(mwl.ADDR_CORE_ENABLE, 0b1)
    model.push_task(mwl.task_word(0, 6, 1, 1))
    launches = launch_all(model)
    assert [launch.slot for launch in launches] == [0, 1, 2, 3]
    finish(model, launches[2], 1, 1)
    finish(model, launches[0], 1, 1)
    assert [model.launch().slot, model.launch().slot] == [0, 2]


def test_slot_limit_values():
    model = mwl.MwlModel()
    model.apb_write(mwl.ADDR_CORE_ENABLE, 0b11)
    model.apb_write(mwl.ADDR_SLOT_LIMIT, 0)
    model.push_task(mwl.task_word(0, 20, 1, 1))
    assert model.launch() is None
    model.apb_write(mwl.ADDR_SLOT_LIMIT, 7)
    assert model.apb_read(mwl.ADDR_SLOT_LIMIT) == (7, False)
    assert len(launch_all(model)) == 8
    model.apb_write(mwl.ADDR_SLOT_LIMIT, 1)
    assert model.launch() is None


def test_disable_stops_launches():
    model = mwl.MwlModel()
    model.apb_write(mwl.ADDR_CTRL, 0)
    model.push_task(mwl.task_word(0, 1, 1, 1))
    assert model.launch() is None
    model.apb_write(mwl.ADDR_CTRL, 1)
    assert model.launch() is not None


def test_descriptor_limit():
    model = mwl.MwlModel()
    model.push_task(mwl.task_word(0, 65, 1, 1))
    launches = launch_all(model)
    assert len(launches) == 64
    assert model.launch() is None
    finish(model, launches[0], 1, 1)
    assert model.launch().desc == 0
    assert model.vertex_beat().position == 0


def test_task_field_error_drops_the_task():
    model = mwl.MwlModel()
    for max_vertices, max_prims in [(0, 4), (65, 4), (4, 0), (4, 129)]:
        assert model.push_task(mwl.task_word(0, 1, max_vertices, max_prims))
    assert model.launch() is None
    assert error_flags(model) == mwl.ERROR_TASK_FIELD
    model.push_task(mwl.task_word(0, 1, 64, 128))
    assert model.launch() is not None


def test_completion_errors():
    model = mwl.MwlModel()
    model.push_task(mwl.task_word(0, 2, 4, 4))
    first, second = launch_all(model)

    model.complete(7, 40, 1, 1)
    assert error_flags(model) == mwl.ERROR_CPL_DESC
    model.apb_write(mwl.ADDR_ERROR_CLEAR, mwl.ERROR_CPL_DESC)
    assert error_flags(model) == 0

    model.complete(second.core // 2 + 1, second.desc, 1, 1)
    assert error_flags(model) == mwl.ERROR_CPL_DESC
    model.apb_write(mwl.ADDR_ERROR_CLEAR, 0xF)

    finish(model, first, 1, 1)
    model.complete(first.core // 2, first.desc, 1, 1)
    assert error_flags(model) == mwl.ERROR_CPL_DESC
    model.apb_write(mwl.ADDR_ERROR_CLEAR, 0xF)

    model.complete(second.core // 2, second.desc, 9, 5)
    assert error_flags(model) == mwl.ERROR_CPL_COUNT
    vertices, prims = model.drain()
    assert len(vertices) == 1 + 4 and len(prims) == 1 + 4


@pytest.mark.parametrize("revision, stored", [(1, 0xDEADBEEF), (2, 0)])
def test_primitive_write_address_error(revision, stored):
    model = mwl.MwlModel(revision=revision)
    model.write(0, True, 0x305, 0xDEADBEEF)
    assert error_flags(model) == mwl.ERROR_WR_ADDR
    assert model.prim_ring[4 * 5] == stored


def bad_write_into_live_row(revision):
    """Workgroup 0 sends its only quad row with wr_addr[10:8] set, aimed at workgroup 1's row."""
    model = mwl.MwlModel(revision=revision)
    model.push_task(mwl.task_word(0, 2, 2, 4))
    faulty, victim = launch_all(model)
    victim_row = victim.prim_base // 4

    finish(model, victim, 2, 4)
    assert error_flags(model) == 0

    port = faulty.core // 2
    for local in range(2):
        for half in range(2):
            model.write(port, False, 2 * (faulty.vertex_base + local) + half, vertex_value(faulty, local, half))
    stray = 0
    for lane in range(4):
        stray |= mwl.prim_entry(1, 1, 1, 0x3F00 + lane) << (32 * lane)
    model.write(port, True, 0x400 | victim_row, stray)
    model.complete(port, faulty.desc, 2, 4)

    vertices, prims = model.drain()
    return model, faulty, victim, vertices, prims


def victim_prims(prims):
    return [(beat.positions, beat.attributes) for beat in prims[4:]]


def expected_victim_prims(victim):
    expected = []
    for number in range(4):
        corners = (number % 3, (number + 1) % 3, (number + 2) % 3)
        expected.append((tuple(victim.vertex_base + corner for corner in corners), number))
    return expected


def test_dropped_write_leaves_other_workgroup_intact():
    model, faulty, victim, vertices, prims = bad_write_into_live_row(2)
    assert error_flags(model) == mwl.ERROR_WR_ADDR
    assert len(vertices) == 4 and len(prims) == 8
    assert victim_prims(prims) == expected_victim_prims(victim)
    assert model.in_flight() == 0 and model.idle()
    model.apb_write(mwl.ADDR_SNAPSHOT, 1)
    assert model.apb_read(mwl.ADDR_RETIRE_COUNT) == (2, False)


def test_dropped_write_leaves_its_own_rows_as_the_ring_held():
    model, faulty, _, _, prims = bad_write_into_live_row(2)
    base = faulty.vertex_base
    assert [(beat.positions, beat.attributes) for beat in prims[:4]] == [((base, base, base), 0)] * 4
    assert [beat.last for beat in prims[:4]] == [False, False, False, True]


def test_revision_1_write_overwrites_other_workgroup():
    model, faulty, victim, _, prims = bad_write_into_live_row(1)
    assert error_flags(model) == mwl.ERROR_WR_ADDR
    assert victim_prims(prims) == [
        (tuple(victim.vertex_base + 1 for _ in range(3)), 0x3F00 + lane) for lane in range(4)]
    assert model.in_flight() == 0 and model.idle()


@pytest.mark.parametrize("revision, value", [(1, 0x4D574C01), (2, 0x4D574C02)])
def test_id_reads_layout_revision(revision, value):
    model = mwl.MwlModel(revision=revision)
    assert model.apb_read(mwl.ADDR_ID) == (value, False)
    assert model.apb_read(mwl.ADDR_ID)[0] & 0xFF == revision


def test_release_model_is_revision_2():
    assert mwl.MwlModel().apb_read(mwl.ADDR_ID) == (0x4D574C02, False)
    assert mwl.ID_VALUE == 0x4D574C02


def test_unknown_revision_is_refused():
    with pytest.raises(ValueError):
        mwl.MwlModel(revision=3)


def test_register_access_rules():
    model = mwl.MwlModel()
    assert model.apb_read(0x02C) == (0, True)
    assert model.apb_write(0x100, 5) is True
    assert model.apb_write(mwl.ADDR_ID, 0) is False
    assert model.apb_read(mwl.ADDR_ID) == (mwl.ID_VALUE, False)


def test_snapshot_counters_and_status():
    model = mwl.MwlModel()
    model.push_task(mwl.task_word(0, 3, 4, 4))
    first, _, _ = launch_all(model)
    finish(model, first, 1, 1)
    model.drain()
    model.apb_write(mwl.ADDR_SNAPSHOT, 1)
    assert model.apb_read(mwl.ADDR_LAUNCH_COUNT) == (3, False)
    assert model.apb_read(mwl.ADDR_RETIRE_COUNT) == (1, False)
    assert model.apb_read(mwl.ADDR_STATUS) == (0b10 | 2 << 6, False)


def test_core_reset_clears_work_and_keeps_registers():
    model = mwl.MwlModel()
    model.apb_write(mwl.ADDR_CORE_ENABLE, 0x00F0)
    model.push_task(mwl.task_word(0, 5, 4, 4))
    model.launch()
    model.write(0, True, 0x700, 0)
    model.core_reset()
    assert model.idle()
    assert error_flags(model) == 0
    assert model.apb_read(mwl.ADDR_CORE_ENABLE) == (0x00F0, False)
    model.push_task(mwl.task_word(0, 1, 4, 4))
    launch = model.launch()
    assert (launch.core, launch.desc, launch.vertex_base) == (4, 0, 0)


def test_apb_reset_restores_control_and_keeps_work():
    model = mwl.MwlModel(manual_crossing=True)
    model.apb_write(mwl.ADDR_CORE_ENABLE, 0x0002)
    model.deliver_control()
    model.push_task(mwl.task_word(0, 3, 4, 4))
    assert model.launch().core == 1
    model.apb_reset()
    assert not model.task_ready()
    assert model.launch() is None
    assert model.apb_read(mwl.ADDR_CORE_ENABLE) == (0xFFFF, False)
    model.deliver_control()
    assert model.launch().core == 2
    assert model.in_flight() == 2


def test_control_reaches_core_domain_only_after_transfer():
    model = mwl.MwlModel(manual_crossing=True)
    assert not model.task_ready()
    model.deliver_control()
    model.apb_write(mwl.ADDR_CTRL, 0)
    model.push_task(mwl.task_word(0, 1, 4, 4))
    assert model.launch() is not None
    model.push_task(mwl.task_word(0, 1, 4, 4))
    model.deliver_control()
    assert model.launch() is None


def test_snapshot_pending_until_delivered():
    model = mwl.MwlModel(manual_crossing=True)
    model.apb_write(mwl.ADDR_SNAPSHOT, 1)
    assert model.apb_read(mwl.ADDR_SNAPSHOT) == (1, False)
    model.core_reset()
    assert model.apb_read(mwl.ADDR_SNAPSHOT) == (1, False)
    model.deliver_snapshot()
    assert model.apb_read(mwl.ADDR_SNAPSHOT) == (0, False)
    model.apb_write(mwl.ADDR_SNAPSHOT, 1)
    model.apb_reset()
    assert model.apb_read(mwl.ADDR_SNAPSHOT) == (0, False)


def test_task_store_fills():
    model = mwl.MwlModel()
    model.apb_write(mwl.ADDR_CTRL, 0)
    for _ in range(mwl.TASK_CAPACITY):
        assert model.push_task(mwl.task_word(0, 1, 1, 1))
    assert not model.task_ready()
    assert not model.push_task(mwl.task_word(0, 1, 1, 1))


@pytest.mark.parametrize("max_prims, rows", [(1, 1), (4, 1), (5, 2), (126, 32), (128, 32)])
def test_primitive_reservation_in_quad_rows(max_prims, rows):
    model = mwl.MwlModel()
    model.push_task(mwl.task_word(0, 2, 1, max_prims))
    first, second = launch_all(model)
    assert second.prim_base - first.prim_base == 4 * rows
