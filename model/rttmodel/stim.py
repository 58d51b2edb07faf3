from dataclasses import dataclass, field

DOMAINS = {"sys", "eng", "mgmt_rx", "por"} | {f"rx{port}" for port in range(8)}


@dataclass
class Item:
    kind: str
    time: float
    port: object = None
    data: bytes = None
    err_at: int = None
    fix_fcs: bool = True
    state: str = None
    duration: float = 0.0
    ppm: float = 0.0
    drift: float = 0.0
    seed: int = 0
    name: str = None
    value: int = None
    commands: list = None
    line: int = 0


@dataclass
class Stimulus:
    items: list = field(default_factory=list)
    clocks: dict = field(default_factory=dict)
    sram: dict = field(default_factory=dict)
    params: dict = field(default_factory=dict)
    directives: list = field(default_factory=list)
    align_eng_reset: bool = False
    align_pll_unlock: bool = False
    end: float = None

    def frames(self):
        return [item for item in self.items if item.kind == "frame"]


class StimulusError(Exception):
    pass


def parse_port(text, allow_mgmt=False):
    if allow_mgmt and text == "mgmt":
        return "mgmt"
    port = int(text)
    if not 0 <= port <= 7:
        raise StimulusError(f"port {text} out of range")
    return port


def read(path):
    with open(path) as handle:
        return parse(handle.read())


def parse(text):
    stimulus = Stimulus()
    for number, raw in enumerate(text.splitlines(), 1):
        comment = raw.split("#", 1)[1].strip() if "#" in raw else ""
        if comment.startswith("inexact ") or comment.startswith("export lag "):
            stimulus.directives.append(comment)
        elif comment == "tb align_eng_reset":
            stimulus.align_eng_reset = True
        elif comment == "tb align_pll_unlock":
            stimulus.align_pll_unlock = True
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        kind = words[0]
        try:
            item = parse_item(kind, words, number)
        except (IndexError, ValueError) as error:
            raise StimulusError(f"line {number}: {raw.strip()}: {error}") from error
        if item.kind == "clock":
            stimulus.clocks[item.port] = (item.ppm, item.drift)
        elif item.kind == "sram":
            stimulus.sram[item.port] = item.seed
        elif item.kind == "param":
            stimulus.params[item.name] = item.value
        elif item.kind == "end":
            stimulus.end = item.time
        else:
            stimulus.items.append(item)
    stimulus.items.sort(key=lambda item: (item.time, item.line))
    if stimulus.end is None:
        raise StimulusError("no end line")
    return stimulus


def parse_item(kind, words, number):
    if kind == "clock":
        return Item("clock", 0.0, port=parse_port(words[1], True),
                    ppm=float(words[2]), drift=float(words[3]), line=number)
    if kind == "frame":
        item = Item("frame", float(words[2]), port=parse_port(words[1]),
                    data=bytes.fromhex(words[3]), line=number)
        for option in words[4:]:
            if option.startswith("err_at="):
                item.err_at = int(option.split("=", 1)[1])
            elif option == "no_fcs_fix":
                item.fix_fcs = False
            else:
                raise ValueError(f"unknown option {option}")
        return item
    if kind == "link":
        if words[3] not in ("up", "down"):
            raise ValueError("link state must be up or down")
        return Item("link", float(words[2]), port=parse_port(words[1]),
                    state=words[3], line=number)
    if kind in ("clockstop", "clockstart"):
        return Item(kind, float(words[2]), port=parse_port(words[1]), line=number)
    if kind == "reset":
        if words[1] not in DOMAINS:
            raise ValueError(f"unknown domain {words[1]}")
        return Item("reset", float(words[2]), port=words[1],
                    duration=float(words[3]), line=number)
    if kind == "sram":
        if words[2] != "random":
            raise ValueError("sram line must say random")
        return Item("sram", 0.0, port=int(words[1]), seed=int(words[3]),
                    line=number)
    if kind == "pll_unlock":
        duration = float(words[2])
        if duration <= 0:
            raise ValueError("pll_unlock needs a positive duration")
        return Item("pll_unlock", float(words[1]), duration=duration, line=number)
    if kind == "mdio":
        if words[2] not in ("read", "write"):
            raise ValueError("mdio access must be read or write")
        phy, register = int(words[3]), int(words[4])
        if not (0 <= phy <= 31 and 0 <= register <= 31):
            raise ValueError("mdio PHY and register are 0..31")
        data = int(words[5], 0) if words[2] == "write" else None
        if data is not None and not 0 <= data <= 0xFFFF:
            raise ValueError("mdio data is 16 bits")
        if words[2] == "read" and len(words) > 5:
            raise ValueError("mdio read takes no data")
        return Item("mdio", float(words[1]), state=words[2], port=phy, value=register,
                    seed=data or 0, line=number)
    if kind == "register":
        if words[2] not in ("read", "write"):
            raise ValueError("register access must be read or write")
        address = int(words[3], 0)
        rest = words[4:]
        data = 0
        if words[2] == "write":
            data = int(rest.pop(0), 0)
        status = 0
        for option in rest:
            if not option.startswith("status="):
                raise ValueError(f"unknown option {option}")
            status = int(option.split("=", 1)[1])
        if not (0 <= address <= 0xFFFF and 0 <= data <= 0xFFFFFFFF and 0 <= status <= 4):
            raise ValueError("register address, data or status out of range")
        return Item("register", float(words[1]), state=words[2], value=address, seed=data,
                    port=status, line=number)
    if kind == "request":
        return Item("request", float(words[1]), commands=parse_commands(words[2:]), line=number)
    if kind == "snapshot":
        time, read = float(words[1]), float(words[2])
        if read <= time:
            raise ValueError("a snapshot is read after it is taken")
        return Item("snapshot", time, duration=read - time, line=number)
    if kind == "export_stall":
        return Item("export_stall", float(words[1]), duration=float(words[2]),
                    line=number)
    if kind == "param":
        return Item("param", 0.0, name=words[1], value=int(words[2], 0),
                    line=number)
    if kind == "end":
        return Item("end", float(words[1]), line=number)
    raise ValueError(f"unknown item {kind}")


# The commands of one request as (operation, address, data), where data is
# the value a read must return or None
def parse_commands(words):
    commands = []
    words = list(words)
    while words:
        operation = words.pop(0)
        if operation not in ("read", "write"):
            raise ValueError("request command must be read or write")
        address, _, expected = words.pop(0).partition("=")
        if expected and operation == "write":
            raise ValueError("only a read takes an expected value")
        data = int(words.pop(0), 0) if operation == "write" else (int(expected, 0) if expected else None)
        address = int(address, 0)
        if not (0 <= address <= 0xFFFF and (data is None or 0 <= data <= 0xFFFFFFFF)):
            raise ValueError("register address or data out of range")
        commands.append((operation, address, data))
    if not 1 <= len(commands) <= 128:
        raise ValueError("a request carries 1 to 128 commands")
    return commands


class Writer:
    def __init__(self):
        self.lines = []

    def comment(self, text):
        self.lines.append(f"# {text}")

    def param(self, name, value):
        self.lines.append(f"param {name} {value}")

    def clock(self, port, ppm, drift):
        self.lines.append(f"clock {port} {ppm:g} {drift:g}")

    def sram(self, engine, seed):
        self.lines.append(f"sram {engine} random {seed}")

    def frame(self, port, start_ns, data, err_at=None, fix_fcs=True):
        line = f"frame {port} {format_ns(start_ns)} {bytes(data).hex()}"
        if err_at is not None:
            line += f" err_at={err_at}"
        if not fix_fcs:
            line += " no_fcs_fix"
        self.lines.append(line)

    def link(self, port, ns, state):
        self.lines.append(f"link {port} {format_ns(ns)} {state}")

    def clockstop(self, port, ns):
        self.lines.append(f"clockstop {port} {format_ns(ns)}")

    def clockstart(self, port, ns):
        self.lines.append(f"clockstart {port} {format_ns(ns)}")

    def reset(self, domain, ns, duration):
        self.lines.append(f"reset {domain} {format_ns(ns)} {format_ns(duration)}")

    def export_stall(self, ns, duration):
        self.lines.append(f"export_stall {format_ns(ns)} {format_ns(duration)}")

    def mdio(self, ns, access, phy, register, data=None):
        line = f"mdio {format_ns(ns)} {access} {phy} {register}"
        if data is not None:
            line += f" 0x{data:04x}"
        self.lines.append(line)

    def register(self, ns, access, address, data=None, status=0):
        line = f"register {format_ns(ns)} {access} 0x{address:04x}"
        if data is not None:
            line += f" 0x{data:x}"
        if status:
            line += f" status={status}"
        self.lines.append(line)

    def request(self, ns, commands):
        words = []
        for operation, address, data in commands:
            if operation == "write":
                words.append(f"write 0x{address:04x} 0x{data:x}")
            elif data is None:
                words.append(f"read 0x{address:04x}")
            else:
                words.append(f"read 0x{address:04x}=0x{data:x}")
        self.lines.append(f"request {format_ns(ns)} {' '.join(words)}")

    def snapshot(self, ns, read_ns):
        self.lines.append(f"snapshot {format_ns(ns)} {format_ns(read_ns)}")

    def pll_unlock(self, ns, duration):
        self.lines.append(f"pll_unlock {format_ns(ns)} {format_ns(duration)}")

    def end(self, ns):
        self.lines.append(f"end {format_ns(ns)}")

    def text(self):
        return "\n".join(self.lines) + "\n"


def format_ns(value):
    if float(value).is_integer():
        return str(int(value))
    return f"{value:.3f}"
