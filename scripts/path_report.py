import re

PIN = re.compile(r'^(?P<numbers>[-\d.\s]*?)\s(?P<edge>[\^v])\s(?P<pin>\S+)\s\((?P<cell>[^)]*)\)\s*$')
NET = re.compile(r'^\s+(?P<net>\S+) \(net\)\s*$')
LABEL = re.compile(r'^(?P<numbers>[-\d.\s]+?)\s{2,}(?P<label>[a-z][^\d].*?)\s*$')
HEADER = re.compile(r'^(Startpoint|Endpoint|Path Group|Path Type|Corner): (.*)$')


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def instance_of(pin):
    return pin.rsplit('/', 1)[0] if '/' in pin else ''


class Point:
    def __init__(self, pin, edge, cell, numbers):
        self.pin = pin
        self.edge = 'rise' if edge == '^' else 'fall'
        self.cell = cell
        self.instance = instance_of(pin)
        self.net = None
        values = [float(value) for value in numbers.split()]
        self.time = values[-1]
        self.delay = values[-2]
        self.slew = values[-3]
        self.cap = values[-4] if len(values) >= 4 else None
        self.fanout = int(values[-5]) if len(values) >= 5 else None


class Path:
    def __init__(self):
        self.header = {}
        self.launch = []
        self.data = []
        self.capture = []
        self.labels = {}

    @property
    def endpoint(self):
        return self.data[-1].pin

    @property
    def startpoint(self):
        return self.data[0].pin

    @property
    def launch_clock(self):
        return self.launch[-1].time if self.launch else 0.0

    @property
    def capture_clock(self):
        if not self.capture:
            return 0.0
        return self.capture[-1].time - self.labels['capture edge']

    @property
    def slack(self):
        return self.labels['slack']

    @property
    def data_delay(self):
        return self.data[-1].time - self.data[0].time


def read(path):
    """The paths of an OpenSTA full_clock_expanded report, in order."""
    paths = []
    current = None
    section = None
    last_point = None
    with open(path) as report:
        for line in report:
            line = line.rstrip('\n')
            header = HEADER.match(line)
            if header:
                if header.group(1) == 'Startpoint':
                    current = Path()
                    paths.append(current)
                    section = 'launch'
                    last_point = None
                current.header[header.group(1)] = header.group(2).strip()
                continue
            if current is None or section is None:
                continue

            point = PIN.match(line)
            if point:
                entry = Point(point.group('pin'), point.group('edge'), point.group('cell'), point.group('numbers'))
                start = current.header['Startpoint'].split()[0]
                if section == 'launch' and (entry.instance == start or entry.pin == start):
                    # the launching clock pin ends the clock path and starts the data path
                    if entry.cell != 'in':
                        current.launch.append(entry)
                    section = 'data'
                getattr(current, section).append(entry)
                last_point = entry
                continue

            net = NET.match(line)
            if net and last_point is not None:
                last_point.net = net.group('net')
                continue

            label = LABEL.match(line)
            if not label:
                continue
            values = [float(value) for value in label.group('numbers').split()]
            text = label.group('label')
            if text.startswith('clock ') and text.endswith('edge)'):
                edge = 'capture edge' if 'arrival' in current.labels else 'launch edge'
                current.labels[edge] = values[-1]
            elif text == 'data arrival time' and 'arrival' not in current.labels:
                current.labels['arrival'] = values[-1]
                section = 'capture'
            elif text == 'data required time' and 'required' not in current.labels:
                current.labels['required'] = values[-1]
            elif text.startswith('slack'):
                current.labels['slack'] = values[-1]
                section = None
            elif text in ('clock uncertainty', 'clock reconvergence pessimism', 'library setup time',
                          'library hold time', 'input external delay', 'output external delay'):
                current.labels[text] = values[0]
    return [path for path in paths if path.data and 'slack' in path.labels]
