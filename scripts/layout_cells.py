import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef",
)]

# Physical cells that carry no logic
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
FILL_PREFIXES = ("FILLER", "DECAP")


class Layout:
    """Rows, die and placed components of one DEF, read without the wiring."""

    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = []
        section = None
        pending = ""
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section == "COMPONENTS":
                    if words[0] == "END":
                        section = None
                        continue
                    pending += " " + line.strip()
                    if pending.rstrip().endswith(";"):
                        parts = pending.split()
                        if parts and parts[0] == "-":
                            self.components.append((parts[1].replace("\\", ""), parts[2]))
                        pending = ""
                    continue
                if words[0] == "UNITS":
                    self.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = tuple(numbers[:4])
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    self.rows.append((x, y, x + count * step))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
        if self.dbu is None or self.die is None:
            raise ValueError(f"{path}: no UNITS or DIEAREA line")

    def core_area_um2(self, row_height_um):
        """Bounding box of the rows, which is the core that the floorplan sized."""
        if not self.rows:
            raise ValueError(f"{self.path}: no rows")
        x1 = min(row[0] for row in self.rows)
        x2 = max(row[2] for row in self.rows)
        y1 = min(row[1] for row in self.rows)
        y2 = max(row[1] for row in self.rows) + round(row_height_um * self.dbu)
        return (x2 - x1) * (y2 - y1) / self.dbu ** 2

    def die_area_um2(self):
        x1, y1, x2, y2 = self.die
        return (x2 - x1) * (y2 - y1) / self.dbu ** 2


def read_lef_sizes(paths):
    """Width, height and class of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        cell_class = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    cell_class = None
                elif name and words[0] == "CLASS":
                    cell_class = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]), cell_class)
                elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
    return sizes


def shown(path):
    """A path as given from the project's root where it lies inside it, else in full."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    absolute = os.path.abspath(path)
    return os.path.relpath(absolute, root) if absolute.startswith(root + os.sep) else absolute


def logic_cell(master):
    return not master.startswith(PHYSICAL_PREFIXES)
