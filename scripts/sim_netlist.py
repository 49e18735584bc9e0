import re
import sys

INSTANCE = re.compile(r"^ (?P<cell>[A-Za-z_]\w*) (?P<name>\\\S+ |[A-Za-z_]\w*) \((?P<pins>.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(?P<pin>\w+)\((?P<net>[^()]*)\)")


def fail(text):
    print(f"FAIL {text}", file=sys.stderr)
    sys.exit(2)


def bare(name):
    """Instance or net name without the escape and its closing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        if self.text.count("\nmodule ") + self.text.startswith("module ") != 1:
            fail(f"{path} is not a flat netlist of one module")
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            pins = {pin.group("pin"): bare(pin.group("net")) for pin in PIN.finditer(match.group("pins"))}
            self.instances[bare(match.group("name"))] = (match.group("cell"), pins)
        if not self.instances:
            fail(f"no instances read from {path}")

    def instance(self, name):
        if name not in self.instances:
            fail(f"no instance {name}")
        return self.instances[name]

    def find(self, pattern):
        """The one instance whose name matches the regular expression."""
        names = [name for name in self.instances if re.fullmatch(pattern, name)]
        if len(names) != 1:
            fail(f"{len(names)} instances match {pattern}")
        return names[0]

    def drivers(self, pins):
        """Net to (instance, pin) for every instance output among the given pin names."""
        found = {}
        for name, (cell, connections) in self.instances.items():
            for pin in pins:
                if pin in connections and connections[pin]:
                    found[connections[pin]] = (name, pin)
        return found

    def _block(self, name):
        escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name)
        match = re.search(r"^ [A-Za-z_]\w* " + escaped + r" \(.*?\);\n", self.text, re.M | re.S)
        if not match:
            fail(f"no instance text for {name}")
        return match

    def connect(self, name, pin, net):
        """Connects pin of an instance to net, an expression written as is ('' leaves it open)."""
        match = self._block(name)
        block, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", match.group(0))
        if count != 1:
            fail(f"instance {name} has no pin {pin}")
        self.text = self.text[:match.start()] + block + self.text[match.end():]

    def replace(self, name, text):
        """Replaces the whole instance with the given text."""
        match = self._block(name)
        self.text = self.text[:match.start()] + text + self.text[match.end():]

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(self.text)


def net_text(net):
    """A net name as written in the netlist."""
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else "\\" + net + " "
