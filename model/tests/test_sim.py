from rttmodel import stim
from rttmodel.frames import ACK, PSH, SYN, build_tcp_frame
from rttmodel.sim import Config, Simulation, age_key, checkpoint_operations
from rttmodel.slot import Status
from rttmodel.descriptor import Descriptor
from rttmodel.gen import CaseWriter, find_key

START = 50000


def simulation(lines, end, **params):
    text = "\n".join([f"param {name} {value}" for name, value in params.items()]
                     + lines + [f"end {end}"])
    return Simulation(stim.parse(text)).run()


def frame_line(port, time, client, seq, ack, flags=ACK, payload=0, window=1000,
               reverse=False):
    source, destination = ("10.9.0.1", client), ("10.9.0.2", 80)
    if reverse:
        source, destination = destination, source
    data = build_tcp_frame(source[0], destination[0], source[1], destination[1],
                           seq, ack, flags, window, payload=bytes(payload))
    return f"frame {port} {time} {data.hex()}"


def counters(run):
    values = {}
    for line in run.expect_lines():
        words = line.split()
        if words[0] == "counter":
            values[(words[1], words[2])] = int(words[3])
    return values


def test_ports_start_after_rejoin_time():
    lines = [frame_line(0, 1000, 5000, 1, 0, SYN), frame_line(0, 40000, 5001, 1, 0, SYN)]
    values = counters(simulation(lines, 60000, REJOIN_SHIFT=12))
    assert values[("frames", "0")] == 1
    assert values[("new_flow", "0")] == 1


def test_oldest_head_first_and_port_ties():
    current = (0, 1000)
    early = Descriptor(time=10)
    late = Descriptor(time=20)
    ordered = sorted([(late, 0), (early, 7), (Descriptor(time=10), 2)],
                     key=lambda pair: age_key(pair[0], pair[1], current))
    assert [pair[1] for pair in ordered] == [2, 7, 0]
    old_epoch = Descriptor(time=900, epoch=3)
    assert age_key(old_epoch, 5, (0, 1000)) < age_key(early, 0, (0, 1000))


def test_single_engine_overload_drops():
    lines = []
    time = START
    case = CaseWriter("overload")
    clients = [find_key(case, engine=0, server_ip="10.9.0.2")[0] for _ in range(8)]
    for index in range(600):
        for port, client in enumerate(clients):
            data = build_tcp_frame(client[0], "10.9.0.2", client[1], 80, 1, 1, ACK, 10)
            lines.append(f"frame {port} {time + port * 20} {data.hex()}")
        time += 672
    run = simulation(lines, time + 100000, REJOIN_SHIFT=12)
    values = counters(run)
    dropped = sum(values.get(("drop", str(port)), 0) for port in range(8))
    assert dropped > 0
    assert values[("new_flow", "0")] == 1
    assert sum(values[("frames", str(port))] for port in range(8)) == 4800


def test_link_loss_flushes_and_sets_loss_time():
    lines = [frame_line(2, START, 7000, 1, 0, SYN), "link 2 60000 down", "link 2 70000 up",
             frame_line(2, 80000, 7000, 2, 0, ACK), frame_line(2, 120000, 7000, 2, 0, ACK)]
    run = simulation(lines, 130000, REJOIN_SHIFT=12)
    values = counters(run)
    assert values[("frames", "2")] == 2
    assert run.ports[2].loss is not None
    assert run.ports[2].notes["ignored_while_down"] == 1


def test_engine_reset_forgets_flows():
    lines = [frame_line(0, START, 7100, 1, 0, SYN), "reset eng 60000 1000",
             frame_line(0, 70000, 7100, 2, 0, ACK)]
    run = simulation(lines, 80000, REJOIN_SHIFT=12)
    values = counters(run)
    assert values[("new_flow", "0")] == 1
    assert sum(len(engine.model.status) for engine in run.engines) == 1


def test_checkpoint_packing():
    assert checkpoint_operations(Status(probe=3)) == 1
    assert checkpoint_operations(Status(probe=3, stall_a=1, cnt_a=1)) == 1
    assert checkpoint_operations(Status(probe=3, stall_a=1, stall_b=1, cnt_a=1, cnt_b=1)) == 2
    assert checkpoint_operations(Status(stall_a=1, stall_b=1, cnt_a=1, cnt_b=1)) == 1
    assert checkpoint_operations(Status(stall_a=1, stall_b=1)) == 2


def test_idle_flow_exported_between_one_and_two_periods():
    lines = [frame_line(0, START, 7200, 1, 0, SYN)]
    period = 8 * (1 << 16)
    run = simulation(lines, START + 3 * period, REJOIN_SHIFT=12, AGING_SHIFT=16,
                     LINGER_SHIFT=15, EXPORT_SHIFT=10)
    frames = run.exporter.frames
    assert len(frames) == 1
    sent = frames[0][0]
    assert START + period <= sent <= START + 2 * period + 8 * 1024 + 2000


def test_pll_lock_loss_restarts_time_with_next_epoch():
    lines = ["# tb pll_unlock 60000 3000",
             frame_line(0, START, 7300, 1, 0, SYN),
             frame_line(0, 61000, 7300, 2, 0, ACK),
             frame_line(0, 70000, 7300, 2, 0, ACK, payload=10)]
    run = simulation(lines, 80000, REJOIN_SHIFT=12)
    values = counters(run)
    assert values[("drop", "0")] == 1
    assert values[("new_flow", "0")] == 1
    engine = next(engine.model for engine in run.engines if engine.model.status)
    (slot,) = engine.status
    words = engine.slots[slot]
    assert words.read("OPT", 0)["epoch"] == 1
    assert words.read("FIRST")["time"] == (70000 + 56 - 63000) // 8
    assert any(line.startswith("trace c") for line in run.expect_lines())
