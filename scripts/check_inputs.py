"""Readers of the routed views and reports for the project's own sign-off checks."""
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import read_lef_masters, read_settings  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
PARTITIONS = ("qm_slice", "qm_egress")
LEVELS = PARTITIONS + ("thika_qm",)


class InputFault(Exception):
    """An input that is missing, incomplete or not understood."""


def run(main):
    """Runs a check. A fault in its inputs fails it like a missed limit."""
    try:
        status = main()
    except InputFault as fault:
        print(f"FAIL input: {fault}")
        status = 1
    sys.exit(status)


def existing(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputFault(f"{path} is missing")
    return path


def read_masters(extra_lefs=()):
    """Sizes and classes of the kit's cells and macros and of the partitions' abstracts. A LEF
    given here takes the place of a master of the same name."""
    masters = read_lef_masters()
    for lef in extra_lefs:
        name = None
        for number, line in enumerate(existing(lef).read_text().splitlines(), 1):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
                masters[name] = {"class": "", "width": 0.0, "height": 0.0}
            elif name and fields[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif name and fields[:1] == ["SIZE"]:
                if len(fields) < 4 or fields[2] != "BY":
                    raise InputFault(f"{lef}:{number}: unparsed SIZE line: {line.strip()}")
                masters[name]["width"] = float(fields[1])
                masters[name]["height"] = float(fields[3])
    return masters


def core_margin(level):
    value, _, _ = read_settings(level)
    return float(value("core_margin"))


# One component statement: name, master, then the attributes that the layout writes
COMPONENT = re.compile(
    r"- (\S+) (\S+)"
    r"((?: \+ (?:SOURCE \S+|WEIGHT \d+|UNPLACED|(?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) [NSEWF]{1,2}"
    r"|HALO (?:SOFT )?-?\d+ -?\d+ -?\d+ -?\d+|ROUTEHALO \d+ \S+ \S+))*) ;$")
PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}


def read_def(path):
    """Units, die outline and components of a DEF. Reading stops at the end of the
    components, since nets and wires are not needed."""
    path = existing(path)
    design = Design(path)
    declared = None
    statement = ""
    start = 0
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if declared is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design.units = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = re.fullmatch(r"DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text)
                    if not points:
                        raise InputFault(f"{path}:{number}: unparsed DIEAREA line: {text}")
                    design.die = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", points.group(1))]
                elif text.startswith("COMPONENTS"):
                    header = re.fullmatch(r"COMPONENTS (\d+) ;", text)
                    if not header:
                        raise InputFault(f"{path}:{number}: unparsed COMPONENTS line: {text}")
                    declared = int(header.group(1))
                continue
            if text == "END COMPONENTS":
                break
            if not text:
                continue
            if not statement:
                start = number
                if not text.startswith("- "):
                    raise InputFault(f"{path}:{number}: unparsed line in COMPONENTS: {text}")
            statement = f"{statement} {text}" if statement else text
            if not statement.endswith(";"):
                continue
            match = COMPONENT.fullmatch(statement)
            if not match:
                raise InputFault(f"{path}:{start}: unparsed component: {statement[:120]}")
            place = PLACE.search(match.group(3))
            name, master = match.group(1), match.group(2)
            if place:
                status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
            else:
                status, x, y, orient = "UNPLACED", 0, 0, "N"
            design.components[name] = (master, status, x, y, orient)
            statement = ""
        else:
            if declared is None:
                raise InputFault(f"{path} has no COMPONENTS section")
            raise InputFault(f"{path} ends inside COMPONENTS, without END COMPONENTS")
    if design.units is None:
        raise InputFault(f"{path} has no UNITS DISTANCE MICRONS line")
    if design.die is None:
        raise InputFault(f"{path} has no DIEAREA line")
    if statement:
        raise InputFault(f"{path}:{start}: component without its closing semicolon")
    if len(design.components) != declared:
        raise InputFault(f"{path} declares {declared} components and holds {len(design.components)}")
    return design


def master_of(masters, design, name):
    master = design.components[name][0]
    if master not in masters:
        raise InputFault(f"{design.path}: {name} is a {master}, which no LEF describes")
    return masters[master]


def area(master):
    return master["width"] * master["height"]


def physical(master):
    """Fill and decap cells, which count as no cells"""
    return master["class"] == "CORE SPACER"


def block(master):
    return master["class"].startswith("BLOCK")
