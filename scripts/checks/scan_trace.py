# ------------------------------------------------------------------------------
# scan_trace.py    Scan chains and shift clock roots from DEF nets
# ------------------------------------------------------------------------------

import re

BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_MUX = re.compile(r"^AO22")
FLOP = re.compile(r"^(DFF|SDF)")
ASYNC_FLOP = re.compile(r"^DFFASR")


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        for net, terms in design.nets.items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design.pins.get(pin) and design.pins[pin].direction == "OUTPUT":
                        self.loads.setdefault(net, []).append((inst, pin))
                    else:
                        self.driver[net] = (inst, pin)
                elif self.is_output(inst, pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        component = self.design.components.get(inst)
        return component.master if component else ""

    def is_output(self, inst, pin):
        macro = self.macros.get(self.master(inst))
        if macro is None:
            return False
        return macro.pin_direction.get(pin, "") == "OUTPUT"

    def is_scan_flop(self, inst):
        macro = self.macros.get(self.master(inst))
        return bool(macro and "SI" in macro.pins and "SE" in macro.pins)

    def flops(self):
        return sorted(name for name, component in self.design.components.items()
                      if FLOP.match(component.master))

    def scan_flops(self):
        return sorted(name for name in self.design.components if self.is_scan_flop(name))

    def input_pins(self, inst):
        macro = self.macros.get(self.master(inst))
        if macro is None:
            return []
        return [pin for pin, direction in macro.pin_direction.items()
                if direction == "INPUT" and macro.pin_use.get(pin, "SIGNAL") == "SIGNAL"]

    def output_pins(self, inst):
        macro = self.macros.get(self.master(inst))
        if macro is None:
            return []
        return [pin for pin, direction in macro.pin_direction.items() if direction == "OUTPUT"]

    # --------------------------------------------------------------------------
    # Chains
    # --------------------------------------------------------------------------

    def scan_successors(self, net, end_pin):
        # Scan inputs and the end port reached from a net through buffers and
        # inverters, as repair leaves them on the scan path
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or len(seen) > 64:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst == "PIN":
                    if pin == end_pin:
                        found.append(("PIN", pin))
                elif pin == "SI" and self.is_scan_flop(inst):
                    found.append((inst, pin))
                elif pin == "A" and BUFFER.match(self.master(inst)):
                    for output in self.output_pins(inst):
                        if self.net_of.get((inst, output)):
                            pending.append(self.net_of[(inst, output)])
        return found

    def follow_scan(self, start_net, end_pin, limit):
        # Walks from a scan input net through flops (SI to QN) to a scan
        # output port. Returns the flops in order and how the walk ended.
        flops = []
        seen = set()
        net = start_net
        while len(flops) <= limit + 1:
            found = self.scan_successors(net, end_pin)
            if ("PIN", end_pin) in found and len(found) == 1:
                return flops, "ends at %s" % end_pin
            if len(found) != 1:
                names = ["%s/%s" % term for term in found]
                return flops, "%s after %s" % ("forks to " + ", ".join(names[:3]) if found else "stops",
                                               flops[-1] if flops else net)
            inst = found[0][0]
            if inst in seen:
                return flops, "loops at %s" % inst
            seen.add(inst)
            flops.append(inst)
            net = self.net_of.get((inst, "QN")) or self.net_of.get((inst, "Q"))
            if net is None:
                return flops, "stops at %s with no output net" % inst
        return flops, "longer than %d flops" % limit

    # --------------------------------------------------------------------------
    # Shift clock roots
    # --------------------------------------------------------------------------

    def clock_root(self, inst, pin="CLK"):
        # Shift mode: muxes pass clk1 (B1), clock gates pass CLK. The root is
        # a port, a register (a divider stage) or a block's output pin.
        net = self.net_of.get((inst, pin))
        for _ in range(200):
            if net is None:
                return "unconnected"
            driver = self.driver.get(net)
            if driver is None:
                return "undriven net %s" % net
            source, source_pin = driver
            if source == "PIN":
                return "port %s" % source_pin
            master = self.master(source)
            if BUFFER.match(master):
                net = self.net_of.get((source, "A"))
            elif CLOCK_GATE.match(master):
                net = self.net_of.get((source, "CLK"))
            elif CLOCK_MUX.match(master):
                net = self.net_of.get((source, "B1"))
            else:
                return "%s/%s" % (source, source_pin)
        return "clock path too long at %s" % inst
