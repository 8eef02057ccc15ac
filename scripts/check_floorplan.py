#!/usr/bin/env python3
"""Hold a placed level of Chancel-PYR to its floorplan and scan targets.

The settings come from the level's setup.tcl, read by tclsh; the design from its DEF,
with cell sizes and pin directions from the kit's LEF files and the tile's abstract.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SETTINGS = [
    "level", "plan_utilization", "plan_channel", "signal_layers", "core_margin",
    "scan_chains", "scan_tile_chains", "scan_ring_chain", "macro_halo", "tile_master",
    "bank_master", "notch_layers", "kit_dir", "kit_vts", "pin_reach", "macro_lefs",
]
LAYER_LIMIT = {"pyr_tile": 5, "chancel_pyr": 7}


def read_settings(setup):
    script = (
        f"source {{{setup}}}\n"
        "set out {}\n"
        f"foreach name {{{' '.join(SETTINGS)}}} {{\n"
        "  if {[info exists $name]} { lappend out $name [set $name] }\n"
        "}\n"
        "puts [join $out \\x1f]\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise SystemExit(f"cannot read {setup}: {result.stderr.strip()}")
    words = result.stdout.strip().split("\x1f")
    return dict(zip(words[0::2], words[1::2]))


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 0


class Library:
    def __init__(self):
        self.size = {}
        self.pins = {}

    def read(self, path):
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                self.pins[macro] = {}
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                self.pins[macro][pin] = "INOUT"
            elif macro and pin and words[0] == "DIRECTION":
                self.pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                 text, re.M):
            x, y, count, _, step, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units,
                            place.group(4), place.group(1))
            self.components[words[0]] = (words[1], location)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            words = statement.split()
            net = re.search(r"\+ NET (\S+)", statement).group(1)
            use = re.search(r"\+ USE (\S+)", statement)
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            self.pins[words[0]] = {"net": net, "use": use.group(1) if use else "SIGNAL",
                                   "layers": layers, "location": location,
                                   "direction": direction.group(1) if direction else "INPUT"}
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            match = re.search(r"LAYER (\S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                rect = tuple(int(v) / self.units for v in match.groups()[1:])
                self.blockages.append((match.group(1), rect))
        self.nets = {}
        for statement in self.section(text, "NETS"):
            name = statement.split()[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        self.special_layers = set(re.findall(r"\+ (?:ROUTED|NEW|FIXED) (M\d+)",
                                             "\n".join(self.section(text, "SPECIALNETS"))))
        self.special_layers |= set(re.findall(r"\bNEW (M\d+)", "\n".join(self.section(text, "SPECIALNETS"))))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            return []
        return [s.strip().lstrip("-").strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


class Checker:
    def __init__(self, settings, design, library):
        self.settings = settings
        self.design = design
        self.library = library
        self.failures = []
        self.level = settings["level"]

    def result(self, title, faults):
        if faults:
            self.failures.append(title)
            print(f"FAIL {title}: {len(faults)}")
            for fault in faults[:12]:
                print(f"  {fault}")
        else:
            print(f"pass {title}")

    def box(self, name):
        master, location = self.design.components[name]
        width, height = self.library.size[master]
        x, y, orient, _ = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def macros(self):
        return [name for name, (master, _) in self.design.components.items()
                if master in (self.settings.get("tile_master"), self.settings.get("bank_master"))]

    def std_cells(self):
        for name, (master, location) in self.design.components.items():
            if location and master in self.library.size and master not in (
                    self.settings.get("tile_master"), self.settings.get("bank_master")):
                yield name, master

    def check_utilization(self, start):
        design = start or self.design
        core = sum(right - left for left, _, right in design.rows) * self.row_height()
        area = sum(self.library.size[m][0] * self.library.size[m][1]
                   for m, location in design.components.values()
                   if m in self.library.size and not PHYSICAL.match(m)
                   and m not in (self.settings.get("tile_master"), self.settings.get("bank_master")))
        target = float(self.settings["plan_utilization"])
        share = area / core if core else 0.0
        print(f"  cell area {area:.1f} um2 over {core:.1f} um2 of rows: {100 * share:.1f}%")
        faults = []
        low, high = target - 0.03, target + 0.005
        if self.level == "pyr_tile" and not low <= share <= high:
            faults.append(f"utilization {100 * share:.1f}% is outside {100 * low:.1f}% to {100 * high:.1f}%, "
                          f"the band of the planned {100 * target:.0f}%")
        if self.level != "pyr_tile" and share > target:
            faults.append(f"utilization {100 * share:.1f}% is above the planned {100 * target:.0f}%")
        self.result("starting utilization", faults)

    def row_height(self):
        ys = sorted({round(y, 3) for _, y, _ in self.design.rows})
        steps = [b - a for a, b in zip(ys, ys[1:]) if b - a > 0]
        return min(steps) if steps else 0.27

    def notch(self):
        for layer, rect in self.design.blockages:
            if layer == "M5":
                return rect
        return None

    def check_keepouts(self):
        faults = []
        halo = float(self.settings.get("macro_halo", 0) or 0)
        macros = [self.box(name) for name in self.macros()]
        for name, master in self.std_cells():
            if PHYSICAL.match(master):
                continue
            cx0, cy0, cx1, cy1 = self.box(name)
            for mx0, my0, mx1, my1 in macros:
                if cx0 < mx1 + halo - 1e-3 and mx0 - halo + 1e-3 < cx1 and \
                        cy0 < my1 + halo - 1e-3 and my0 - halo + 1e-3 < cy1:
                    faults.append(f"{name} lies within {halo} um of a macro")
                    break
        if self.level == "chancel_pyr":
            notch = self.notch()
            if notch is None:
                faults.append("the notch has no blockage on M5")
            else:
                nx0, ny0, nx1, ny1 = notch
                covered = {layer for layer, rect in self.design.blockages
                           if rect[0] <= nx0 + 0.1 and rect[1] <= ny0 + 0.1 and rect[2] >= nx1 and rect[3] >= ny1}
                for layer in self.settings["notch_layers"].split():
                    if layer not in covered:
                        faults.append(f"the notch is open on {layer}")
                for x, y, right in self.design.rows:
                    if y >= ny0 - 1e-3 and right > nx0 + 1e-3:
                        faults.append(f"a row at {x} {y} reaches into the notch")
                        break
                for name, master in self.std_cells():
                    cx0, cy0, cx1, cy1 = self.box(name)
                    if cx1 > nx0 + 1e-3 and cy1 > ny0 + 1e-3:
                        faults.append(f"{name} lies in the notch")
        self.result("keep-outs", faults)

    def check_pins(self):
        faults = []
        x0, y0, x1, y1 = self.design.die
        signal = {name: pin for name, pin in self.design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
        for name, pin in signal.items():
            if pin["location"] is None:
                faults.append(f"{name} is not placed")
        if faults:
            self.result("pin sides", faults)
            return
        if self.level == "pyr_tile":
            reach = float(self.settings.get("pin_reach", 1.0))
            for name, pin in signal.items():
                x, y = pin["location"]
                if abs(y - y0) < 0.2:
                    if x - x0 > reach * (x1 - x0):
                        faults.append(f"{name} is {x - x0:.1f} um along the south edge")
                elif abs(x - x0) < 0.2:
                    if y - y0 > reach * (y1 - y0):
                        faults.append(f"{name} is {y - y0:.1f} um up the west edge")
                else:
                    faults.append(f"{name} at {x:.2f} {y:.2f} is on neither the south nor the west edge")
        else:
            notch = self.notch()
            nx0, ny0 = (notch[0], notch[1]) if notch else (None, None)
            for name, pin in signal.items():
                x, y = pin["location"]
                if name == "clk" or name.startswith("ring_"):
                    if notch is None:
                        faults.append(f"{name} has no notch to sit on")
                    elif name == "clk" and (abs(x - nx0) > 2.0 or abs(y - ny0) > 2.0):
                        faults.append(f"clk at {x:.2f} {y:.2f} is not at the inner corner")
                    elif not ((abs(y - ny0) < 0.5 and x >= nx0 - 0.5) or (abs(x - nx0) < 0.5 and y >= ny0 - 0.5)):
                        faults.append(f"{name} at {x:.2f} {y:.2f} is not on a notch edge")
                elif name.startswith("in_") or name in ("rst_n", "test_mode", "scan_en") or name.startswith("scan_in"):
                    if abs(y - y0) > 0.2:
                        faults.append(f"{name} at {x:.2f} {y:.2f} is not on the south edge")
                elif name.startswith("out_") or name == "irq" or name.startswith("scan_out"):
                    if abs(x - x0) > 0.2:
                        faults.append(f"{name} at {x:.2f} {y:.2f} is not on the west edge")
                else:
                    faults.append(f"{name} has no planned side")
        self.result("pin sides", faults)

    def check_macros(self):
        faults = []
        if self.level == "pyr_tile":
            if self.macros():
                faults.append("the tile holds macros")
            self.result("macro orientation", faults)
            return
        banks = [n for n in self.macros() if self.design.components[n][0] == self.settings["bank_master"]]
        tiles = [n for n in self.macros() if self.design.components[n][0] == self.settings["tile_master"]]
        channel = float(self.settings["plan_channel"])
        for name in tiles:
            if self.design.components[name][1][2] != "N":
                faults.append(f"{name} is turned {self.design.components[name][1][2]}")
        for name in banks:
            orient = self.design.components[name][1][2]
            if orient not in ("N", "FN"):
                faults.append(f"{name} is turned {orient}")
                continue
            x0, y0, x1, y1 = self.box(name)
            # a mirrored bank has its pins on the east edge, facing its partner across the channel
            partners = []
            for other in banks:
                ox0, oy0, ox1, oy1 = self.box(other)
                if other == name or abs(oy0 - y0) > 1e-3:
                    continue
                gap = ox0 - x1 if orient == "FN" else x0 - ox1
                if 0 < gap <= channel + 1e-3 and self.design.components[other][1][2] != orient:
                    partners.append(other)
            if len(partners) != 1:
                faults.append(f"{name} ({orient}) has no partner facing it across a channel of at most {channel} um")
        self.result("macro orientation", faults)

    def check_channels(self):
        faults = []
        if self.level == "pyr_tile":
            self.result("top channels", faults)
            return
        channel = float(self.settings["plan_channel"])
        tiles = [self.box(n) for n in self.macros() if self.design.components[n][0] == self.settings["tile_master"]]
        for i, a in enumerate(tiles):
            for b in tiles[i + 1:]:
                overlap_x = min(a[2], b[2]) - max(a[0], b[0])
                overlap_y = min(a[3], b[3]) - max(a[1], b[1])
                if overlap_y > 0:
                    gap = max(b[0] - a[2], a[0] - b[2])
                elif overlap_x > 0:
                    gap = max(b[1] - a[3], a[1] - b[3])
                else:
                    continue
                if channel + 1e-3 < gap < 3 * channel:
                    faults.append(f"tiles at {a[0]:.1f} {a[1]:.1f} and {b[0]:.1f} {b[1]:.1f} are {gap:.3f} um apart")
        print(f"  {len(tiles)} tiles")
        self.result("top channels", faults)

    def check_layers(self):
        faults = []
        limit = LAYER_LIMIT.get(self.level, 7)
        top = max(layer_number(name) for name in re.findall(r"M\d+", self.settings["signal_layers"]))
        if top > limit:
            faults.append(f"signals may route up to M{top}, above M{limit}")
        for name, pin in self.design.pins.items():
            for layer in pin["layers"]:
                if pin["use"] not in ("POWER", "GROUND") and layer_number(layer) > limit:
                    faults.append(f"pin {name} is on {layer}")
        if self.level == "pyr_tile":
            high = [l for l in self.design.special_layers if layer_number(l) > limit]
            if high:
                faults.append(f"the grid uses {' '.join(sorted(high))}")
        elif not {"M8", "M9"} <= self.design.special_layers:
            faults.append("the grid has no straps on M8 and M9")
        self.result("routing layers", faults)

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
                continue
            master = self.design.components.get(inst, (None,))[0]
            if self.library.pins.get(master, {}).get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_port(self, inst):
        net = self.pin_net(inst, "CLK")
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.design.components[source[0]][0]
            inputs = [p for p, d in self.library.pins.get(master, {}).items() if d == "INPUT"]
            follow = "CLK" if "CLK" in inputs else ("A" if inputs == ["A"] else None)
            if follow is None:
                return None
            net = self.pin_net(source[0], follow)
        return None

    def build_pin_index(self):
        self.pin_index = {}
        self.loads = {}
        for net, connections in self.design.nets.items():
            for inst, pin in connections:
                self.pin_index[(inst, pin)] = net
                self.loads.setdefault(net, []).append((inst, pin))

    def pin_net(self, inst, pin):
        return self.pin_index.get((inst, pin))

    def next_link(self, net, flops, tile):
        """The next scan input behind a net, through the buffer and inverter trees of repair."""
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop(0)
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out["):
                    return pin, None, 0
                if pin == "SI" and inst in flops:
                    return None, (inst, "QN"), 0
                if tile and self.design.components.get(inst, (None,))[0] == tile and pin.startswith("scan_in["):
                    return None, (inst, pin.replace("scan_in", "scan_out")), 1
            for inst, pin in self.loads.get(current, []):
                pins = self.library.pins.get(self.design.components.get(inst, (None,))[0], {})
                inputs = [p for p, d in pins.items() if d == "INPUT"]
                outputs = [p for p, d in pins.items() if d == "OUTPUT"]
                if inst not in flops and inputs == [pin] and len(outputs) == 1:
                    queue.append(self.pin_net(inst, outputs[0]))
        return None, None, 0

    def check_chains(self):
        self.build_pin_index()
        faults = []
        scan_masters = {m for m, pins in self.library.pins.items() if "SI" in pins and "SE" in pins}
        flops = {n for n, (m, _) in self.design.components.items() if m in scan_masters}
        tile = self.settings.get("tile_master")
        seen = set()
        chains = int(self.settings["scan_chains"])
        ring = self.settings.get("scan_ring_chain")
        ports = list(range(chains)) + ([int(ring)] if ring not in (None, "") else [])
        lengths = {}
        for index in ports:
            net = self.design.pins.get(f"scan_in[{index}]", {}).get("net")
            length = 0
            tiles = 0
            domains = set()
            last = None
            end = None
            for _ in range(len(flops) + 100):
                end, step, crossed = self.next_link(net, flops, tile)
                tiles += crossed
                if end or step is None:
                    break
                inst, out = step
                if inst in flops:
                    if inst in seen:
                        faults.append(f"chain {index} meets {inst} a second time")
                        break
                    seen.add(inst)
                    length += 1
                    domains.add(self.clock_port(inst))
                    last = inst
                net = self.pin_net(inst, out)
            lengths[index] = length
            if end != f"scan_out[{index}]":
                faults.append(f"chain {index} from scan_in[{index}] ends at {end or 'nothing'} after {length} flops")
            if len(domains) > 1:
                faults.append(f"chain {index} mixes clocks {sorted(d or '?' for d in domains)}")
            expected = "ring_clk" if ring not in (None, "") and index == int(ring) else "clk"
            if domains and domains != {expected}:
                faults.append(f"chain {index} is clocked by {sorted(d or '?' for d in domains)}, not {expected}")
            expected_tiles = 0 if expected == "ring_clk" or not tile else 3
            if tiles != expected_tiles:
                faults.append(f"chain {index} passes {tiles} tile chains, not {expected_tiles}")
            if last and re.search(r"sync\.stage", last):
                faults.append(f"chain {index} ends on the synchronizer stage {last}")
            print(f"  chain {index}: {length} flops, {tiles} tile chains, clock {' '.join(sorted(d or '?' for d in domains))}")
        missing = sorted(flops - seen)
        if missing:
            faults.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
        unscanned = [n for n, (m, _) in self.design.components.items() if re.match(r"DFFHQN", m)]
        if unscanned:
            faults.append(f"{len(unscanned)} flops were not swapped, such as {unscanned[0]}")
        core = [lengths[i] for i in range(chains)]
        if core and min(core) and max(core) > 1.1 * min(core) + 2:
            faults.append(f"chains 0-{chains - 1} range from {min(core)} to {max(core)} flops")
        self.result("scan chains", faults)

    def run(self, start=None):
        print(f"{self.level}: die {self.design.die[2]:.3f} x {self.design.die[3]:.3f} um, "
              f"{len(self.design.components)} components")
        self.check_utilization(start)
        self.check_keepouts()
        self.check_pins()
        self.check_macros()
        self.check_channels()
        self.check_layers()
        self.check_chains()
        return not self.failures


def check(setup, def_path, lefs, start_path=None):
    settings = read_settings(setup)
    library = Library()
    kit = Path(settings["kit_dir"])
    library.read(kit / "lef" / "fakeram_256x128.lef")
    for vt in settings["kit_vts"].split():
        library.read(kit / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
    for lef in settings.get("macro_lefs", "").split() + lefs:
        library.read(lef)
    checker = Checker(settings, Design(def_path), library)
    if start_path is None:
        beside = Path(def_path).with_name("floorplan.def")
        start_path = beside if beside.exists() and beside != Path(def_path) else None
    start = Design(start_path) if start_path else None
    return checker.run(start), checker.failures


def self_test(folder):
    passed = 0
    failed = 0
    for case in sorted(Path(folder).glob("*/case.json")):
        spec = json.loads(case.read_text())
        root = case.parent
        lefs = [str(root / lef) for lef in spec.get("lefs", [])]
        print(f"== {root.name}")
        start = str(root / spec["start_def"]) if "start_def" in spec else None
        ok, failures = check(str(root / spec["setup"]), str(root / spec["def"]), lefs, start)
        expected = spec.get("fails", [])
        if sorted(failures) == sorted(expected):
            passed += 1
            print(f"== {root.name}: as expected ({', '.join(expected) or 'clean'})")
        else:
            failed += 1
            print(f"== {root.name}: expected {expected or 'clean'}, got {failures or 'clean'}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0 and passed > 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", help="the level's setup.tcl")
    parser.add_argument("--def", dest="def_path", help="the placed DEF")
    parser.add_argument("--start-def", dest="start_def", help="the floorplan's DEF, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, such as a test macro")
    parser.add_argument("--level", help="the level's name, checked against its setup")
    parser.add_argument("--build", help="the build folder that setup.tcl reads as FLOW_BUILD")
    parser.add_argument("--self-test", dest="self_test", help="a folder of cases, each with case.json")
    args = parser.parse_args()
    if args.build:
        os.environ["FLOW_BUILD"] = args.build
    if args.self_test:
        sys.exit(0 if self_test(args.self_test) else 1)
    if not args.setup or not args.def_path:
        parser.error("--setup and --def are needed")
    ok, _ = check(args.setup, args.def_path, args.lef, args.start_def)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
