# Pin placement

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings

config = settings.read(os.environ["SETTINGS"])
build = os.environ["BUILD_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/floorplan_init.odb")
block = design.getBlock()
die = block.getDieArea()
core = block.getCoreArea()
dbu = block.getDbUnitsPerMicron()


def strap_spans(layer_name, start, end):
    """Spans that the grid's straps on this layer will cover, widened by one
    track each side, so that no pin sits under a strap."""
    key = layer_name.lower() + "_strap"
    if key not in config:
        return []
    width, spacing, pitch, offset = (round(float(value) * dbu) for value in config[key])
    margin = tech.getDB().getTech().findLayer(layer_name).getPitch()
    spans = []
    position = start + offset
    while position < end:
        spans.append((position - margin, position + 2 * width + spacing + margin))
        position += pitch
    return spans


def free_tracks(layer, edge):
    grid = block.findTrackGrid(layer)
    if edge in ("south", "north"):
        tracks = grid.getGridX()
        low, high = core.xMin(), core.xMax()
    else:
        tracks = grid.getGridY()
        low, high = core.yMin(), core.yMax()
    spans = strap_spans(layer.getName(), low, high)
    half = layer.getWidth() // 2
    return [track for track in tracks
            if low + half <= track <= high - half
            and not any(a <= track <= b for a, b in spans)], low, high


def place_edge(edge):
    layer = tech.getDB().getTech().findLayer(config[f"pin_layer_{edge}"][0])
    bterms = settings.expand_pins(block, config[f"pins_{edge}"])
    tracks, low, high = free_tracks(layer, edge)
    if len(tracks) < len(bterms):
        raise SystemExit(f"{edge} edge: {len(bterms)} pins for {len(tracks)} free tracks")

    # Spread the pins evenly, in order, each on the nearest free track
    step = (high - low) / len(bterms)
    length = round(settings.number(config, "pin_length") * dbu)
    half = layer.getWidth() // 2
    index = 0
    for number, bterm in enumerate(bterms):
        target = low + (number + 0.5) * step
        last = len(tracks) - (len(bterms) - number)
        while index < last and abs(tracks[index + 1] - target) < abs(tracks[index] - target):
            index += 1
        track = tracks[index]
        index += 1
        for pin in list(bterm.getBPins()):
            odb.dbBPin_destroy(pin)
        pin = odb.dbBPin_create(bterm)
        if edge == "south":
            box = (track - half, die.yMin(), track + half, die.yMin() + length)
        elif edge == "north":
            box = (track - half, die.yMax() - length, track + half, die.yMax())
        elif edge == "west":
            box = (die.xMin(), track - half, die.xMin() + length, track + half)
        else:
            box = (die.xMax() - length, track - half, die.xMax(), track + half)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")
    print(f"Pins: {len(bterms)} on the {edge} edge, {layer.getName()}, "
          f"{(high - low) / len(bterms) / dbu:.3f} um apart")
    return bterms


placed = []
for edge in config["pin_edges"]:
    placed.extend(place_edge(edge))

# Every signal port must have exactly one place
supplies = {"POWER", "GROUND"}
names = [bterm.getName() for bterm in placed]
missing = [bterm.getName() for bterm in block.getBTerms()
           if bterm.getSigType() not in supplies and bterm.getName() not in names]
if missing:
    raise SystemExit(f"ports without a place: {' '.join(missing)}")
if len(set(names)) != len(names):
    raise SystemExit("a port is listed twice")

design.writeDb(f"{build}/floorplan.odb")
