import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
# Every gate over the limit is listed, and one up to 220 is accepted, as the
# sign-off command's notes on this deck allow (signoff help closing, ihp-sg13g2).
STAND = 220.0

# The kit's deck with one change: a diode protects a gate only from the layer
# at which the metal joins it, so a driver that only a higher metal reaches
# protects nothing below. Each edit must match exactly once.
DECK_EDITS = [
    (re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
    (re.escape("{ var =>"), '{ "d" => diode, var =>'),
    (re.escape("area(#{var})"), r"area(d) > 0.16 ? 0 : area(#{var})"),
]

# Cumulative ratio that the deck writes for each metal's category.
RATIOS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}

# Names the cell under each marker, and for a logic cell every input pin with
# its net; for an SRAM the nearest signal input pin, since the gate lies
# inside the macro.
MAP_TCL = """
read_db {odb}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set markers [open {markers}]
set out [open {cells} w]
while {{ [gets $markers line] >= 0 }} {{
  lassign $line index x y
  set px [expr {{ round($x * $dbu) }}]
  set py [expr {{ round($y * $dbu) }}]
  set found 0
  foreach inst [$block getInsts] {{
    set box [$inst getBBox]
    if {{ $px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax] }} {{
      continue
    }}
    set master [$inst getMaster]
    if {{ [$master getType] eq "CORE_SPACER" || [$master getType] eq "CORE_WELLTAP" }} {{
      continue
    }}
    set pins {{}}
    set best ""
    set best_distance 0
    foreach iterm [$inst getITerms] {{
      set net [$iterm getNet]
      if {{ ![$iterm isInputSignal] || $net eq "NULL" }} {{
        continue
      }}
      set entry "[[$iterm getMTerm] getName]=[$net getName]"
      if {{ [$master getType] ne "BLOCK" }} {{
        lappend pins $entry
        continue
      }}
      set pin_box [$iterm getBBox]
      set distance [expr {{ abs([$pin_box xCenter] - $px) + abs([$pin_box yCenter] - $py) }}]
      if {{ $best eq "" || $distance < $best_distance }} {{
        set best "nearest $entry"
        set best_distance $distance
      }}
    }}
    if {{ $best ne "" }} {{
      set pins [list $best]
    }}
    puts $out "$index\\t[$inst getName]\\t[$master getName]\\t[join $pins {{, }}]"
    set found 1
    break
  }}
  if {{ !$found }} {{
    puts $out "$index\\t-\\t-\\t-"
  }}
}}
close $out
"""


def fail(message):
    print(f"FAIL: {message}")
    print("check_antenna_strict: FAILED")
    sys.exit(1)


def strict_deck(out_dir):
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no antenna deck at {source}")
    with open(source) as handle:
        text = handle.read()
    for pattern, replacement in DECK_EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            fail(f"the kit's antenna deck matched '{pattern}' {count} times, not once")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text)
    if count != 1:
        fail(f"the kit's antenna deck set script_dir {count} times, not once")
    deck = os.path.join(out_dir, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


def run_deck(deck, gds, top, report, threads, timeout, log):
    # KLayout reads a relative report path from the deck's folder.
    command = ["klayout", "-b", "-r", os.path.abspath(deck), "-rd", f"input={os.path.abspath(gds)}",
               "-rd", f"topcell={top}", "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={threads}"]
    print(" ".join(command))
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"the antenna deck ran past {timeout} s")
    if result.returncode != 0:
        fail(f"the antenna deck stopped with exit code {result.returncode} (see {log})")


def read_report(report):
    if not os.path.isfile(report):
        fail(f"the antenna deck wrote no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"{report} does not parse: {error}")
    categories = {element.findtext("name", "").strip("'") for element in root.iter("category")
                  if element.find("name") is not None}
    for metal in RATIOS:
        if f"Ant.b_{metal}" not in categories:
            fail(f"{report} has no category Ant.b_{metal}: the deck did not run the rule")
    items_element = root.find("items")
    if items_element is None:
        fail(f"{report} has no items section")
    items = []
    for item in items_element.findall("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"^polygon: \((.*)\)$", text)
            if match:
                points = [tuple(float(number) for number in point.split(",")) for point in match.group(1).split(";")]
                polygon = points
                continue
            match = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
        items.append((category, cell, polygon, values))
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        fail(f"{arguments.gds} does not exist")
    if arguments.odb and not os.path.isfile(arguments.odb):
        fail(f"{arguments.odb} does not exist")
    os.makedirs(arguments.out, exist_ok=True)
    deck = strict_deck(arguments.out)
    report = os.path.join(arguments.out, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    run_deck(deck, arguments.gds, arguments.top, report, arguments.threads, arguments.timeout,
             os.path.join(arguments.out, "antenna_strict.log"))
    items = read_report(report)

    # GATES OVER THE RATIO
    gates = {}
    other = []
    for category, cell, polygon, values in items:
        match = re.match(r"^Ant\.[be]_(\w+)$", category)
        if not match or match.group(1) not in RATIOS:
            other.append((category, cell, polygon))
            continue
        name = RATIOS[match.group(1)]
        if polygon is None or name not in values:
            fail(f"a {category} marker in {cell} has no gate polygon or no {name} value")
        key = (cell, tuple(polygon))
        ratio = values[name]
        worst = gates.get(key)
        if worst is None or ratio > worst[1]:
            gates[key] = (match.group(1), ratio)

    rows = sorted(gates.items(), key=lambda entry: -entry[1][1])
    cells = {}
    if arguments.odb and rows:
        markers = os.path.join(arguments.out, "antenna_markers.txt")
        cell_file = os.path.join(arguments.out, "antenna_cells.txt")
        with open(markers, "w") as handle:
            for index, ((cell, polygon), _) in enumerate(rows):
                xs = [point[0] for point in polygon]
                ys = [point[1] for point in polygon]
                handle.write(f"{index} {(min(xs) + max(xs)) / 2:.3f} {(min(ys) + max(ys)) / 2:.3f}\n")
        script = os.path.join(arguments.out, "antenna_cells.tcl")
        with open(script, "w") as handle:
            handle.write(MAP_TCL.format(odb=arguments.odb, markers=markers, cells=cell_file))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not os.path.isfile(cell_file):
            fail(f"openroad could not name the cells under the markers:\n{result.stdout[-2000:]}")
        with open(cell_file) as handle:
            for line in handle:
                index, inst, master, pins = line.rstrip("\n").split("\t")
                cells[int(index)] = f"{inst} ({master}) {pins}"

    over = [row for row in rows if row[1][1] > STAND]
    print(f"Gates over the ratio limit of {LIMIT:.0f}: {len(rows)}, over {STAND:.0f}: {len(over)}")
    print(f"Other antenna markers: {len(other)}")
    for index, ((cell, polygon), (metal, ratio)) in enumerate(rows[:50]):
        xs = [point[0] for point in polygon]
        ys = [point[1] for point in polygon]
        place = cells.get(index, f"in cell {cell}")
        print(f"  ratio {ratio:.1f} on {metal} at ({min(xs):.2f}, {min(ys):.2f}) um: {place}")
    for category, cell, polygon in other[:20]:
        print(f"  {category} in cell {cell}")
    if over:
        fail(f"{len(over)} gates over a ratio of {STAND:.0f}, the worst {over[0][1][1]:.1f} on {over[0][1][0]}")
    if other:
        fail(f"{len(other)} markers of other antenna rules")
    print("check_antenna_strict: PASSED")


if __name__ == "__main__":
    main()
